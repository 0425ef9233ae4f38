# Verilog netlist of a saved stage
read_db $::env(STAGE_DB)

# Taps and fillers have no signal pins and no logic view, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
