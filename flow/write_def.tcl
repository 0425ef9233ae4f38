# DEF of a saved stage. Environment: STAGE_DB, STAGE_DEF
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
