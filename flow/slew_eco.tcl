# Slew stage of a routed layout: faster flavours for the drivers of pins above the aims
source flow/settings.tcl
source flow/corners.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# The layout's own extraction
# The ECO stage sized clock drivers on the wires as first routed, and the hold cells and the
# routes after them can lengthen a leaf net, so the final wires are read again here.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SLEW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# A data net is read at the cells' pins only, since the macros' pins have no slew limit of
# their own, and a clock net at every pin.
proc worst_sink_slew {net clock} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {!$clock && [[[$iterm getInst] getMaster] isBlock]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Faster flavours
# Each flavour of a cell has the same outline and pins, so a swap keeps every placement and
# wire, and only the cell's own delay and drive change. Clock nets are held to the tree's aim
# and the others to the data aim.
set data_slew_aim $::env(DATA_SLEW_AIM)
set flavours {R L SL}
set rows {}
set left {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "CLOCK"} {
        set aim $clock_slew_aim
    } elseif {$type eq "SIGNAL"} {
        set aim $data_slew_aim
    } else {
        continue
    }
    set clock [expr {$type eq "CLOCK"}]
    set before [worst_sink_slew $net $clock]
    if {$before <= $aim} continue
    set inst [driver_of $net]
    if {$inst eq ""} {
        lappend left [format "%s %.1f ps, no driver" [$net getName] $before]
        continue
    }
    set first [[$inst getMaster] getName]
    set after $before
    while {$after > $aim} {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} break
        set next [lsearch $flavours $flavour]
        if {$next == [llength $flavours] - 1} break
        $inst swapMaster [[ord::get_db] findMaster $stem[lindex $flavours $next+1]]
        set after [worst_sink_slew $net $clock]
    }
    set last [[$inst getMaster] getName]
    lappend rows [format "  %-28s %-24s %s -> %s  %.1f -> %.1f ps" [$net getName] [$inst getName] $first $last \
        $before $after]
    if {$after > $aim} {
        lappend left [format "%s %.1f ps" [$net getName] $after]
    }
}

# Fill is placed again by the final stage.
remove_fillers

set file [open $reports/7_slew_summary.txt w]
puts $file "Pins above the aims at SS on the layout's extraction (clock $clock_slew_aim ps, data $data_slew_aim ps):\
    [llength $rows] nets"
foreach row $rows {
    puts $file $row
}
puts $file "nets left above their aim: [llength $left][expr {[llength $left] ? " ([join $left {, }])" : ""}]"
close $file

write_db $results/5_eco.odb
