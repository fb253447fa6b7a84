# Constraints of one mode for the hand-off, with the port budgets resolved on the final layout
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

foreach vt {RVT LVT SLVT} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# The constraints take their port references from the built tree, through a helper of the
# sign-off installation. The written copy holds the resolved delays, so the quadrant can read
# it without that helper.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 3 $views/prq_$mode.sdc
