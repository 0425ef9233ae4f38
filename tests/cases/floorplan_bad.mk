# Bad flow settings for the floorplan check: an outline sized by utilization
# instead of the frozen one, and signals allowed up to M9. The DEF adds a
# cell 4.05 um from an SRAM's pin edge, inside the keep-out.
export MACRO_ROWS_HALO_X = 2
export CORE_UTILIZATION = 54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
