#!/usr/bin/env tclsh
# Copy of the ASAP7 platform without any SLVT view.
# Usage: tclsh scripts/platform_copy.tcl SOURCE_PLATFORM DESTINATION

if {[llength $argv] != 2} {
    puts stderr "usage: platform_copy.tcl SOURCE_PLATFORM DESTINATION"
    exit 2
}
lassign $argv source destination
set source [file normalize $source]
set destination [file normalize $destination]
if {![file isdirectory $source]} {
    puts stderr "platform_copy: no platform at $source"
    exit 1
}

# SLVT files carry SLVT in Liberty names and _SL in LEF, GDS and map names
proc is_slvt {name} {
    return [expr {[string match *SLVT* $name] || [regexp {_SL(_|\.)} $name]}]
}

# Some LEF files hold all flavours of a cell: drop the SLVT macros
proc copy_lef {from to} {
    set input [open $from r]
    set output [open $to w]
    set skipped {}
    set dropping ""
    while {[gets $input line] >= 0} {
        if {$dropping eq "" && [regexp {^MACRO\s+(\S+_ASAP7_75t_SL)\s*$} $line -> macro]} {
            set dropping $macro
            lappend skipped $macro
        }
        if {$dropping eq ""} {
            puts $output $line
        } elseif {[regexp "^END\\s+$dropping\\s*\$" $line]} {
            set dropping ""
        }
    }
    close $input
    close $output
    return $skipped
}

proc copy_tree {from to} {
    file mkdir $to
    set skipped {}
    foreach path [lsort [glob -nocomplain -directory $from *]] {
        set name [file tail $path]
        if {[is_slvt $name]} {
            lappend skipped $name
            continue
        }
        if {[file isdirectory $path]} {
            lappend skipped {*}[copy_tree $path [file join $to $name]]
        } elseif {[string match *.lef $name]} {
            lappend skipped {*}[copy_lef $path [file join $to $name]]
        } else {
            # links are followed, so the copy stands alone
            file copy -force [file normalize $path] [file join $to $name]
        }
    }
    return $skipped
}

set staging $destination.partial
file delete -force $staging
set skipped [copy_tree $source $staging]
puts "platform_copy: left out [llength $skipped] SLVT files and macros"

# No cell of the SLVT flavour may remain in any view
proc file_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

set views [concat \
    [glob -nocomplain -directory $staging/lib/NLDM *] \
    [glob -nocomplain -directory $staging/lef *.lef] \
    [glob -nocomplain -directory $staging/gds *.gds]]
set found 0
foreach view $views {
    if {[string first _ASAP7_75t_SL [file_text $view]] >= 0} {
        puts stderr "platform_copy: SLVT cell in [file tail $view]"
        incr found
    }
}
if {$found > 0} {
    file delete -force $staging
    exit 1
}

file delete -force $destination
file rename $staging $destination
puts "platform_copy: [llength $views] views checked, platform in $destination"
