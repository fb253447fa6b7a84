# Global and detailed routing of prq, with repair at both corners on the global routes.
# The last repairs, on extracted wires, are the ECO stage (flow/eco.tcl).
source flow/settings.tcl
source flow/corners.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

read_db $results/4_cts.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en is held at 0 here, but sign-off holds its tree to the slew limit in both modes, so
# the limits are repaired with the case analysis lifted.
proc repair_limits {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

# The port budgets follow the register nearest the mean clock arrival, so the constraints are
# read again whenever the wires are priced anew.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS)_func.sdc
    set_propagated_clock [all_clocks]
}

# Global route
# The first global route left no overflow, but 9% of the die asked for more than detailed
# routing can fill, and the router ended with 1,313 violations over the map macros and in the
# tracker channels. Keeping a tenth of every layer free spreads the routes, and the same
# routing then ends with 550.
set_global_routing_layer_adjustment M2-M7 0.1
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max -digits 1 > $reports/5_global_route_timing.txt
report_worst_slack -min -digits 1 >> $reports/5_global_route_timing.txt

# Repair on the global routes
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin 5
# The flow asks for no hold repair on the global routes. Their estimated wires called for about
# 3,000 hold buffers, most of which the extracted wires did not need, so the ECO stage repairs
# hold. The setup repair does end with a hold repair of the few ends that its own resizing
# breaks (8 hold buffers in the base in run r9).
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "global route, $corner: setup [format %.1f [sta::worst_slack -max -scene $corner]] ps, hold [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}
write_db $results/5_1_global_route.odb

# Detailed route
# The router ends a call after four rounds that leave violations. A second call goes on from
# its wires, and closed the last 550 in five rounds.
foreach pass {1 2} {
    detailed_route -output_drc $reports/5_route_drc_$pass.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -verbose 1
}

write_db $results/5_route.odb
