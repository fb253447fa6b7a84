# Fill, the final database and DEF, and timing on extracted wires at both corners
source flow/settings.tcl
source flow/corners.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

read_db $results/5_eco.odb
source $platform_dir/setRC.tcl

# Fill
# Each threshold flavour of the rows takes fillers of its own.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
drt::check_drc -output_file $reports/6_final_drc.rpt

# The DEF is written before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def

# Taps and fillers carry no logic and have no Liberty view, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL} $results/6_final.v

# Timing on extracted wires
# The constraints are read on the extracted wires, as sign-off reads them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)_func.sdc
set_propagated_clock [all_clocks]
set file [open $reports/6_final_timing.txt w]
foreach corner {slow fast} {
    puts $file "$corner: setup [format %.1f [sta::worst_slack -max -scene $corner]] ps, hold [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}
close $file
report_tns -digits 1 >> $reports/6_final_timing.txt
foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 10 -fields {fanout slew} -digits 1 \
        > $reports/6_final_setup_$corner.txt
    report_checks -path_delay min -scene $corner -group_path_count 10 -digits 1 > $reports/6_final_hold_$corner.txt
    report_clock_skew -scenes $corner -digits 1 > $reports/6_final_skew_$corner.txt
}
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
set_case_analysis 0 [get_ports scan_en]
report_design_area > $reports/6_final_area.txt
