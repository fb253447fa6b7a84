# Synthesis of prq at the slow corner, run by tools.mk
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# Libraries
# Macros come last, because the first file sets the units (ps, fF).
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macros {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# Cells kept out
# DFFHQx4 has no scan twin and the scan swap needs a DFFHQN for every flop. The RTL's own gates
# are ICGx1 and inferred gates ICGx4, in the regular threshold flavour.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL*
    ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4DC* ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_SL
    ICGx5* ICGx6* ICGx8*
}

# Sources
set parameters {}
if {[info exists ::env(TRACK_BANKS)] && $::env(TRACK_BANKS) ne ""} {
    lappend parameters -parameter TRACK_BANKS=$::env(TRACK_BANKS)
}
set includes {}
foreach dir $::env(DESIGN_INCLUDES) {
    lappend includes -include $dir
}
read_rtl -top $::env(DESIGN_TOP) {*}$parameters {*}$includes {*}$::env(DESIGN_FILES)

# Registers and clock gates
# Every register of the RTL stays under its own name and polarity, so that the sign-off
# comparison with the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# With ICGx1 alone, every enable was split into gates of five or six registers, 1,924 in all,
# and the tree builder then put a buffer behind each. An ICGx4 drives twelve registers at the
# leaves' slew, and the layout makes it a leaf of the tree where its registers lie close.
# A late change keeps the gating of its layout: registers that no inferred gate drives there
# get none here either, since the change can add registers to the tree but not gates to it.
set ungated {}
if {[info exists ::env(SYNTH_UNGATED)] && $::env(SYNTH_UNGATED) ne ""} {
    set handle [open $::env(SYNTH_UNGATED)]
    set ungated [split [string trim [read $handle]] "\n"]
    close $handle
}
if {[llength $ungated]} {
    set_clock_gating -cells ICGx4_ASAP7_75t_R -max_bits 12 -except $ungated
} else {
    set_clock_gating -cells ICGx4_ASAP7_75t_R -max_bits 12
}
set_thread_count 4

read_sdc -read_dir /opt/signoff $::env(CONSTRAINTS)_func.sdc

# The root gates that the RTL places stay, even where an enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

# Inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt

# Figures for the outline
# A flop counts as gated when its clock net is driven by a clock gate, through buffers or
# inverters if any.
set cells 0
set area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr cells
    set area [expr {$area + [get_property $cell area]}]
}
set flops 0
set gated 0
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    incr flops
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            incr gated
            break
        }
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} break
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}
set summary [open $out_dir/summary.txt w]
puts $summary "standard cells      $cells"
puts $summary "cell area (um2)     [format %.1f $area]"
puts $summary "macros              [llength [get_cells * -filter "is_macro == 1"]]"
puts $summary "flops               $flops"
puts $summary "flops behind gates  $gated ([format %.1f [expr {$flops ? 100.0 * $gated / $flops : 0}]]%)"
close $summary

write_netlist $out_dir/prq.v
