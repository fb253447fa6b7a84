# Hand-off views of the final layout: abstract, timing model of one corner, netlist and parasitics
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set_thread_count $::env(NUM_CORES)

# One corner a session
# With both corners loaded, the fast model takes the slow corner's clock-to-output delays,
# which would hide hold misses at the top level.
set suffix [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {RVT LVT SLVT} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
}
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}

read_db $results/6_final.odb
read_spef $results/6_final.spef

# Timing model
# The constraints drive every input through a BUFx4, which the top level adds again from its
# own drivers, so the model is written from a copy of them without the driving cells.
set constraints [open $::env(CONSTRAINTS)_func.sdc]
set ideal_drives [open $views/prq_func_ideal_drives.sdc w]
foreach line [split [read $constraints] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $ideal_drives $line
    }
}
close $constraints
close $ideal_drives
set ::clock_tree_built 1
read_sdc $views/prq_func_ideal_drives.sdc
file delete $views/prq_func_ideal_drives.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
write_timing_model -library_name prq_$suffix $views/prq_$suffix.lib

# Abstract, netlist and parasitics, from the slow session only
if {$corner eq "slow"} {
    write_abstract_lef $views/prq.lef
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL} $views/prq.v
    file copy -force $results/6_final.spef $views/prq.spef
}
