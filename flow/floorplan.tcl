# Floorplan of prq: outline, macros, pins, taps, power grid and scan flops
source flow/libraries.tcl
source flow/settings.tcl
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

read_verilog $::env(NETLIST)
link_design prq
read_sdc $::env(CONSTRAINTS)_func.sdc

# Outline
# The core fills the die, so that macros can sit flush with its edges.
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Macros and pins
source flow/macros.tcl
source flow/pins.tcl

# Top row
# The VDD rail on the north edge takes no via stack under the north pins, so a row along it
# would hang on one rail fed from its west end. That row is left out.
set block [ord::get_db_block]
set core_top [expr {round($core_height * [$block getDbUnitsPerMicron])}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] >= $core_top} {
        odb::dbRow_destroy $row
    }
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/pdn.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Scan flops
source flow/scan_swap.tcl
global_connect

report_design_area
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
