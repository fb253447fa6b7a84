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
    read_sdc $::env(CONSTRAINTS)_func.sdc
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc buffer_loads {net loads master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set branch [odb::dbNet_create $block ${name}_clock]
    $branch setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $branch
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $branch
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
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

global_route -start_incremental

# Clock pins above the aim
# Routing and extraction raise single clock pins by up to 15 ps over the tree's estimate,
# mostly at the far end of long trunk nets, which the aim alone does not cover. In a layout
# built anew, the buffer that drives such a pin is made larger, a step at a time, until its
# loads read within the aim at SS on the extracted wires or it is a BUFx24. A clock gate that
# drives such a net is made larger the same way, up to an ICGx5, because the tree builder can
# leave a long wire from a fine gate to one of its leaf buffers (59.8 ps at SS in the eight-bank
# final drop, run r14).
set slew_upsized 0
set slew_left {}
if {$clock_slew_aim ne ""} {
    set buffer_steps {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
    set gate_steps {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $net
        }
    }
    foreach net $clock_nets {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        while 1 {
            set worst 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst <= $clock_slew_aim} break
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size vt]} {
                set steps $buffer_steps
            } elseif {[regexp {^(ICGx[0-9]+)_ASAP7_75t_(\w+)$} $master -> size vt]} {
                set steps $gate_steps
            } else {
                lappend slew_left [format "%s %.1f ps" [$net getName] $worst]
                break
            }
            set step [lsearch $steps $size]
            if {$step < 0 || $step == [llength $steps] - 1} {
                lappend slew_left [format "%s %.1f ps" [$net getName] $worst]
                break
            }
            $inst swapMaster [[ord::get_db] findMaster [lindex $steps $step+1]_ASAP7_75t_$vt]
            incr slew_upsized
        }
    }
}
set slew_line "clock pins above the aim: $slew_upsized buffers made larger, [llength $slew_left] nets left"
if {[llength $slew_left]} {
    append slew_line " ([join $slew_left {, }])"
}
puts $slew_line

# Clock sinks below the skew window
# The tree is balanced on estimated wires, and routing spreads the core_clk sinks by another
# 10 to 20 ps, mostly macros that came out further ahead of their registers than the 30 ps
# aimed at. Every sink that arrives more than skew_window before the latest one gets delay
# cells behind its driver, so the macros keep most of their lead.
set skew_window 55
set pad_master BUFx2_ASAP7_75t_L
set pad_tolerance 3

proc clock_sinks {port} {
    set sinks {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

unset_timing_derate
set latest 0
set earliest_by_net [dict create]
foreach iterm [clock_sinks core_clk] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set net [$iterm getNet]
    set macro [[[$iterm getInst] getMaster] isBlock]
    set latest [expr {max($latest, $arrival)}]
    if {![dict exists $earliest_by_net $net] || $arrival < [lindex [dict get $earliest_by_net $net] 0]} {
        dict set earliest_by_net $net [list $arrival $macro $pin]
    }
}
set floor [expr {$latest - $skew_window}]
set skew_pads 0
dict for {net entry} $earliest_by_net {
    lassign $entry arrival macro pin
    set driver [driver_of $net]
    lassign [[$driver getInst] getLocation] x y
    while {$arrival < $floor - $pad_tolerance} {
        # The pad goes in front of the sink's driver, which keeps driving its loads at the slew
        # that the tree gave them. A BUFx2 driving a whole leaf took its registers to 110 ps.
        set source [$driver getInst]
        set input [$source findITerm [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]]
        buffer_loads [$input getNet] [list $input] $pad_master "skew_pad_$skew_pads" $x $y
        incr skew_pads
        set arrival [get_property [get_pins $pin] arrival_max_rise]
    }
}
set window_line [format "skew window: latest sink %.1f ps, floor %.1f ps, %d pads" $latest $floor $skew_pads]
puts $window_line
read_constraints

# Repairs
# The routed tree spreads further than its estimate, so registers late in it miss hold from the
# ports and their neighbours. Setup is repaired to a 50 ps margin, because the routed slack at
# SS moved between +17 and +61 ps from one layout to the next, and here only the resized and
# new cells move.
repair_timing -setup -setup_margin 50
# This extraction reads hold at FF within about a picosecond of sign-off's, so 3 ps serve.
repair_timing -hold -hold_margin 3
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
puts $file $window_line
puts $file $slew_line
puts $file "ECO: $added cells added, $resized resized, [llength $locked] kept in place"
puts $file $after
close $file
puts $after

write_db $results/5_eco.odb
