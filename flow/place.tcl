# Global placement of prq at the slow corner, with scan chains stitched by location
source flow/libraries.tcl
source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

read_db $results/2_floorplan.odb
read_sdc constraints/prq_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Constraints
# Every endpoint must be timed before placement starts.
check_setup -verbose
if {![check_setup -unconstrained_endpoints]} {
    error "placement: unconstrained endpoints"
}

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains and the scan_en tree, then placement again around them
source flow/scan_stitch.tcl
global_placement -timing_driven -incremental -density $place_density

# Checks
foreach net {VDD VSS} {
    check_power_grid -net $net
}
if {![check_setup -unconstrained_endpoints]} {
    error "placement: unconstrained endpoints after stitching"
}

# Timing
estimate_parasitics -placement
report_design_area > $reports/3_place_area.txt
report_wns -digits 1 > $reports/3_place_timing.txt
report_tns -digits 1 >> $reports/3_place_timing.txt
report_checks -path_delay max -group_path_count 30 -fields {fanout capacitance slew} -digits 1 \
    > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

write_db $results/3_place.odb
write_def $results/3_place.def
