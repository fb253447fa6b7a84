# Global placement of prq at the slow corner, with scan chains stitched by location
source flow/libraries.tcl
source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

read_db $results/2_floorplan.odb
read_sdc $::env(CONSTRAINTS)_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spare cells, fixed before the other cells are placed
source flow/spares.tcl

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains and the scan_en tree, then placement again around them
source flow/scan_stitch.tcl
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design

# Checks
# Cells are not yet on their rows, so the grid is checked by itself and every supply pin by
# its net.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "placement: $open_supplies supply pins on no net"
}

# Every endpoint must be timed once the scan inputs are stitched.
check_setup -verbose > $reports/3_place_check_setup.txt
if {![check_setup -unconstrained_endpoints]} {
    error "placement: unconstrained endpoints, listed in 3_place_check_setup.txt"
}

# Timing
estimate_parasitics -placement
report_design_area > $reports/3_place_area.txt
report_worst_slack -max -digits 1 > $reports/3_place_timing.txt
report_tns -digits 1 >> $reports/3_place_timing.txt
report_worst_slack -min -digits 1 >> $reports/3_place_timing.txt
foreach clock {core_clk reg_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 30 -fields {fanout slew} \
        -digits 1 > $reports/3_place_paths_$clock.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

write_db $results/3_place.odb
write_def $results/3_place.def
# Taps carry no logic and have no Liberty view, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/3_place.v
