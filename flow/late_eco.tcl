# Late RTL change on the routed layout: the changed RTL's netlist is applied in place
# Only the cells that the change brings are placed and only the nets whose pins change are
# routed again (Jablonec-PRQ floorplan, Late changes).
source flow/settings.tcl
source flow/corners.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS)_func.sdc
    set_propagated_clock [all_clocks]
}

# Timing on extracted wires, read for each corner
proc extracted_timing {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_constraints
}

proc worst_paths {name} {
    report_checks -path_delay max -scene slow -sort_by_slack -group_path_count 5 -fields {fanout slew cap} -digits 1 \
        > $::reports/7_eco_setup_$name.txt
    report_checks -path_delay min -scene fast -sort_by_slack -group_path_count 5 -digits 1 > $::reports/7_eco_hold_$name.txt
}

proc timing_line {label} {
    set line $label
    foreach corner {slow fast} {
        append line [format ", %s setup %.1f ps, hold %.1f ps" $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    return $line
}

set fillers {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# The layout as routed
write_verilog -remove_cells $fillers $results/7_layout.v
extracted_timing $results/7_layout.spef
set summary [open $reports/7_eco_summary.txt w]
puts $summary [timing_line "before"]
worst_paths before

# Changed netlist in the layout's terms
exec python3 flow/eco_netlist.py $results/7_layout.v $::env(ECO_NETLIST) $results/7_eco_in.v \
    --report $reports/7_eco_netlist.json >@ stdout

# The change, made in two ways at most
# The local way places and routes the change and repairs only the paths that it left below the
# aims after routing. Where that still misses the clock, the change is taken back and made again
# with setup repaired on the global routes, before the change is routed. There the router sizes
# every cell whose end fails, most of them on paths that met, so the window pick of the
# eight-bank drop, which the local way left at -568 ps, closes.
# The layout's ECO stage left setup 50 ps and hold 3 ps above their limits, so paths below these
# aims are the change's own. Setup repair leaves out its last steps, which may change the clock
# tree.
set setup_aim 50
set hold_aim 3
source tools/netlist_eco.tcl

# The clock tree stays as routed, but for the nets that lose a load to the change.
set removed [dict create]
set file [open $results/7_eco_in.v.removed]
foreach name [split [string trim [read $file]] "\n"] {
    dict set removed $name 1
}
close $file

# A tree buffer whose loads all go with the change goes too, and so on up the tree.
set changed 1
while {$changed} {
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads 0
        set gone 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
                if {[dict exists $removed [string map {\\ {}} [[$iterm getInst] getName]]]} {
                    incr gone
                }
            }
        }
        if {$driver ne "" && $loads > 0 && $gone == $loads
                && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]
                && ![dict exists $removed [string map {\\ {}} [$driver getName]]]} {
            dict set removed [string map {\\ {}} [$driver getName]] 1
            set changed 1
        }
    }
}
set kept_clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loses 0
    foreach iterm [$net getITerms] {
        if {[dict exists $removed [string map {\\ {}} [[$iterm getInst] getName]]]} {
            set loses 1
        }
    }
    if {!$loses} {
        $net setDoNotTouch 1
        incr kept_clock_nets
    }
}
puts $summary "clock nets under dont_touch: $kept_clock_nets, [dict size $removed] cells removed by the change"

proc repair_change {} {
    set repaired {}
    open_edits
    unset_case_analysis [get_ports scan_en]
    set slew_violations [sta::max_slew_violation_count]
    if {$slew_violations > 0} {
        repair_design
        lappend repaired "slew ($slew_violations pins)"
    }
    set_case_analysis 0 [get_ports scan_en]
    if {[sta::worst_slack -max -scene slow] < $::setup_aim} {
        repair_timing -setup -setup_margin $::setup_aim -skip_last_gasp
        lappend repaired setup
    }
    if {[sta::worst_slack -min -scene fast] < $::hold_aim} {
        repair_timing -hold -hold_margin $::hold_aim
        lappend repaired hold
    }
    if {[llength $repaired]} {
        route_edits
    }
    return $repaired
}

foreach way {local global} {
    begin_change
    open_edits
    apply_netlist $results/7_eco_in.v
    if {$way eq "global"} {
        read_constraints
        estimate_parasitics -global_routing
        puts $summary [timing_line "global way, placed, on global routes"]
        repair_timing -setup -setup_margin $setup_aim -skip_last_gasp
        puts $summary [timing_line "global way, repaired on global routes"]
    }
    route_edits

    # Constraints are read again, since cells that they name may have been made anew.
    extracted_timing $results/7_changed.spef
    puts $summary [timing_line "$way way, after the change"]
    worst_paths changed_$way

    set repaired [repair_change]
    if {[llength $repaired]} {
        extracted_timing $results/7_repaired.spef
        puts $summary [timing_line "$way way, after repair"]
        worst_paths repaired_$way
    }
    puts $summary "$way way, repaired: [expr {[llength $repaired] ? [join $repaired {, }] : {nothing}}]"
    if {[sta::worst_slack -max -scene slow] >= 0 && [sta::worst_slack -min -scene fast] >= 0 || $way eq "global"} {
        keep_change
        puts $summary "kept: the $way way"
        break
    }
    undo_change
    puts $summary "taken back: the $way way"
}
close $summary

write_db $results/5_eco.odb
