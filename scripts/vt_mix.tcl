#!/usr/bin/env tclsh
# Vt mix of a netlist (.v) or a placed design (.def): SLVT instances must be
# zero, registers and clock gates RVT; RVT share of the standard cells,
# filler, tap and decap excluded.
# With -spares, cells named spare_* are counted apart and must all be RVT.
# With -lvt_flops N, up to N flops may be LVT (the faster grade); latches
# and clock gates stay RVT.
# Usage: tclsh scripts/vt_mix.tcl [-min_rvt PERCENT] [-spares] [-lvt_flops N] FILE

set min_rvt ""
set spares 0
set lvt_flops_allowed 0
while {[string match -* [lindex $argv 0]]} {
    switch -- [lindex $argv 0] {
        -min_rvt { set argv [lassign $argv -> min_rvt] }
        -spares { set argv [lrange $argv 1 end]; set spares 1 }
        -lvt_flops { set argv [lassign $argv -> lvt_flops_allowed] }
        default { puts stderr "vt_mix: unknown option [lindex $argv 0]"; exit 2 }
    }
}
if {[llength $argv] != 1} {
    puts stderr "usage: vt_mix.tcl \[-min_rvt PERCENT\] \[-spares\] \[-lvt_flops N\] NETLIST.v|LAYOUT.def"
    exit 2
}
set path [lindex $argv 0]
set channel [open $path r]
set text [read $channel]
close $channel

# Masters of all instances
set masters {}
if {[string match *.def $path]} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} {
        puts stderr "vt_mix: $path has no COMPONENTS section"
        exit 2
    }
    foreach {-> name master} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} [string range $text $start $end]] {
        lappend masters $name $master
    }
} else {
    foreach {-> master name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(} $text] {
        lappend masters $name $master
    }
}

set counts(R) 0
set counts(L) 0
set counts(SL) 0
set counts(other) 0
set physical 0
set lvt_registers 0
set lvt_flops 0
set spare_count 0
set spare_other 0
foreach {name master} $masters {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} continue
    if {$spares && [string match spare_* $name]} {
        incr spare_count
        if {$flavour ne "R"} { incr spare_other }
        continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        incr physical
        continue
    }
    if {$flavour eq "L" && [regexp {^(DFF|SDF)} $master]} {
        incr lvt_flops
    } elseif {$flavour eq "L" && [regexp {^(DHL|DLL|ICG)} $master]} {
        incr lvt_registers
    }
    if {[info exists counts($flavour)]} {
        incr counts($flavour)
    } else {
        incr counts(other)
    }
}

set cells [expr {$counts(R) + $counts(L) + $counts(SL) + $counts(other)}]
if {$cells == 0} {
    puts stderr "vt_mix: no standard cells in $path"
    exit 2
}
set rvt_share [expr {100.0 * $counts(R) / $cells}]
puts [format "vt_mix: %d standard cells (%d filler, tap and decap left out): RVT %d, LVT %d, SLVT %d, other %d; RVT share %.1f%%" \
    $cells $physical $counts(R) $counts(L) $counts(SL) $counts(other) $rvt_share]

set failed 0
if {$spares} {
    puts "vt_mix: $spare_count spare cells counted apart, $spare_other of them not RVT"
    if {$spare_count == 0 || $spare_other > 0} {
        puts "vt_mix: FAIL, spare cells must be present and RVT"
        set failed 1
    }
}
if {$counts(SL) > 0} {
    puts "vt_mix: FAIL, $counts(SL) SLVT instances"
    set failed 1
}
if {$counts(other) > 0} {
    puts "vt_mix: FAIL, $counts(other) instances of neither RVT nor LVT"
    set failed 1
}
if {$lvt_flops > $lvt_flops_allowed} {
    puts "vt_mix: FAIL, $lvt_flops LVT flops, $lvt_flops_allowed allowed"
    set failed 1
} elseif {$lvt_flops > 0} {
    puts "vt_mix: $lvt_flops LVT flops, $lvt_flops_allowed allowed"
}
if {$lvt_registers > 0} {
    puts "vt_mix: FAIL, $lvt_registers LVT latches or clock gates; they stay RVT"
    set failed 1
}
if {$min_rvt ne "" && $rvt_share < $min_rvt} {
    puts [format "vt_mix: FAIL, RVT share %.1f%% under %s%%" $rvt_share $min_rvt]
    set failed 1
}
exit $failed
