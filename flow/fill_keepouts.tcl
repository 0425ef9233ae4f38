# Filler cells go into the keep-outs beside the SRAM pins too. A channel
# with a pin edge at both ends (stub SRAM 2 and the queue SRAM face each
# other) otherwise has n-wells that reach neither end tap.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
