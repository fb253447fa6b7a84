# ECO stage of prq: the last repairs on the routed database, timed on its extracted wires
source flow/settings.tcl
source flow/corners.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

read_db $results/5_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc constraints/prq_func.sdc
    set_propagated_clock [all_clocks]
}

# scan_en is held at 0 in the functional constraints, but sign-off holds its tree to the slew
# limit in both modes, so the limits are repaired with the case analysis lifted.
proc repair_limits {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

proc timing_line {label} {
    set line $label
    foreach corner {slow fast} {
        append line [format ", %s setup %.1f ps, hold %.1f ps" $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    return $line
}

# Extracted wires, read for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_route.spef
}
read_constraints
report_worst_slack -max -digits 1
set before [timing_line "routed"]
puts $before

# The cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repairs
# The routed tree spreads further than its estimate, so registers late in it miss hold from the
# ports and their neighbours. Setup is repaired to a 50 ps margin, because the routed slack at
# SS moved between +17 and +61 ps from one layout to the next, and here only the resized and
# new cells move.
global_route -start_incremental
repair_timing -setup -setup_margin 50
repair_timing -hold -hold_margin 10
repair_limits

# Only new and resized cells move: every other placed cell is locked while they are legalized.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
        continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
foreach pass {1 2} {
    detailed_route -output_drc $reports/5_eco_drc_$pass.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -verbose 1
}

# Report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_eco.spef
}
read_constraints
set after [timing_line "after the ECO"]
set file [open $reports/5_eco_summary.txt w]
puts $file $before
puts $file "ECO: $added cells added, $resized resized, [llength $locked] kept in place"
puts $file $after
close $file
puts $after

write_db $results/5_eco.odb
