# Metal-only change on the routed base: EVT_MASK built from spare cells
# No cell is added, removed, moved or resized. Spares are taken off their tie nets and wired
# into the logic, and only the nets whose pins change are routed again. The logic and the
# points it joins are found by query (Jablonec-PRQ integration notes, Metal-only changes).
source flow/settings.tcl
source flow/corners.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS)_func.sdc
    set_propagated_clock [all_clocks]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "metal ECO: [$inst getName] has no output"
}

# Registers by their RTL names
# Synthesis names a register after its RTL signal with a suffix for its kind. Clones carry a
# number after that and are left out.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.+)\$_DFF[A-Z]*_[A-Z0-9]+_$} $name -> base]} {
        dict set registers $base $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "metal ECO: no register $name"
    }
    return [dict get $registers $name]
}

# Free spares
# A spare is free while every input is on a tie cell's net and its output drives nothing.
proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    return [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

set spares [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
            set free 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spares $master $inst
    }
}

set used {}

proc take_spare {master anchor} {
    global spares used
    set best ""
    set best_distance inf
    foreach inst [dict get $spares $master] {
        set d [distance [centre $inst] $anchor]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "metal ECO: no free $master"
    }
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
    lappend used $best
    return $best
}

# Reset
# core_rst leaves the cell that joins the core reset synchronizer's last stage (its QN is the
# raw reset) with test_mode. Its tree of buffers and inverters carries both polarities, and
# a new reset term joins the nearest net of the polarity it needs.
proc reset_nets {} {
    set stage [register u_core_rst_core.sync_stage2_q]
    set root_net [[$stage findITerm QN] getNet]
    set root ""
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(AND|OR|NAND|NOR)} $master]} {
            set root [$iterm getInst]
        }
    }
    if {$root eq ""} {
        error "metal ECO: no gate after the core reset synchronizer"
    }
    set inverted [regexp {^N(AND|OR)} [[$root getMaster] getName]]
    set queue [list [list [[output_iterm $root] getNet] $inverted]]
    set nets {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        lappend nets [list $net $inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [list [[output_iterm [$iterm getInst]] getNet] $inverted]
            } elseif {[string match INV* $master]} {
                lappend queue [list [[output_iterm [$iterm getInst]] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $nets
}

proc nearest_load_distance {net anchor} {
    set best inf
    foreach iterm [$net getITerms] {
        set d [distance [centre [$iterm getInst]] $anchor]
        if {$d < $best} {
            set best $d
        }
    }
    return $best
}

proc reset_net {inverted anchor} {
    set best ""
    set best_distance inf
    foreach entry [reset_nets] {
        lassign $entry net polarity
        if {$polarity != $inverted} continue
        set d [nearest_load_distance $net $anchor]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

# Free-running clock
# A leaf of core_clk with no clock gate between it and the port, nearest the new register.
proc free_running {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
}

proc clock_leaf {anchor} {
    global block
    set best ""
    set best_distance inf
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
                [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks $iterm
            }
        }
        if {![llength $sinks]} continue
        set d inf
        foreach iterm $sinks {
            set d [expr {min($d, [distance [centre [$iterm getInst]] $anchor])}]
        }
        if {$d < $best_distance && [free_running $net]} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

# The change
# Each line: cell, master and its input pins with their sources. A source is qn:REGISTER
# (the register's output, which is its complement), d:REGISTER (the net now on the
# register's D pin), reset_n (not core_rst), clock (a free-running leaf of core_clk) or the
# name of another cell of the change. A cell named d:REGISTER drives that register's D pin
# in place of its old net. The weak decode gates drive one load each, inverters drive the
# write and read selects to the five bits, and a BUFx2 carries each bit to the event core,
# since a spare flop's own output reached 332 ps of slew there.
set evt_mask_bits 5
set change {}
lappend change {offset_high NAND2xp5_ASAP7_75t_R {A qn:u_csr.u_core.offset_q[4] B qn:u_csr.u_core.offset_q[3]}}
lappend change {offset_low NAND2xp5_ASAP7_75t_R {A qn:u_csr.u_core.offset_q[2] B qn:u_csr.u_core.offset_q[1]}}
lappend change {offset_zeros NOR2xp33_ASAP7_75t_R {A offset_high B offset_low}}
lappend change {offset_ones NOR3xp33_ASAP7_75t_R {A qn:u_csr.u_core.busy_q B qn:u_csr.u_core.offset_q[5] C qn:u_csr.u_core.offset_q[0]}}
lappend change {mask_access_n NAND2xp5_ASAP7_75t_R {A offset_zeros B offset_ones}}
lappend change {mask_write_one NOR2xp33_ASAP7_75t_R {A mask_access_n B qn:u_csr.u_core.write_q}}
lappend change {mask_write_n INVx2_ASAP7_75t_R {A mask_write_one}}
lappend change {mask_write INVx2_ASAP7_75t_R {A mask_write_n}}
lappend change {table_valid INVx2_ASAP7_75t_R {A qn:u_csr.u_core.table_valid_q}}
lappend change {mask_read_one NOR2xp33_ASAP7_75t_R {A mask_access_n B table_valid}}
lappend change {mask_read_n INVx2_ASAP7_75t_R {A mask_read_one}}
lappend change {mask_read INVx2_ASAP7_75t_R {A mask_read_n}}
for {set bit 0} {$bit < $evt_mask_bits} {incr bit} {
    set data u_csr.u_core.data_q\[$bit\]
    set result u_csr.u_core.result_q\[$bit\]
    lappend change [list mask_next_$bit AOI22xp5_ASAP7_75t_R [list A1 mask_write A2 qn:$data B1 mask_write_n B2 mask_$bit]]
    lappend change [list mask_reset_$bit AND2x2_ASAP7_75t_R [list A reset_n B mask_next_$bit]]
    lappend change [list mask_hold_$bit HB1xp67_ASAP7_75t_R [list A mask_reset_$bit]]
    lappend change [list mask_$bit DFFHQNx1_ASAP7_75t_R [list D mask_hold_$bit CLK clock]]
    lappend change [list mask_value_$bit INVx2_ASAP7_75t_R [list A mask_$bit]]
    lappend change [list d:$result AO22x1_ASAP7_75t_R [list A1 mask_read A2 mask_value_$bit B1 mask_read_n B2 d:$result]]
    lappend change [list mask_out_$bit BUFx2_ASAP7_75t_R [list A mask_$bit]]
}
lappend change {cause_low_n INVx2_ASAP7_75t_R {A d:u_event.u_core.record_q[36]}}
lappend change {cause_high_n INVx2_ASAP7_75t_R {A d:u_event.u_core.record_q[37]}}
lappend change {open_3_or_2 AO22x1_ASAP7_75t_R {A1 d:u_event.u_core.record_q[36] A2 mask_out_3 B1 cause_low_n B2 mask_out_2}}
lappend change {open_1_or_3 AO22x1_ASAP7_75t_R {A1 d:u_event.u_core.record_q[36] A2 mask_out_1 B1 cause_low_n B2 mask_out_3}}
lappend change {open_1 AO22x1_ASAP7_75t_R {A1 d:u_event.u_core.record_q[37] A2 open_3_or_2 B1 cause_high_n B2 open_1_or_3}}
lappend change {d:u_event.u_core.valid_q[0] AND2x2_ASAP7_75t_R {A d:u_event.u_core.valid_q[0] B mask_out_0}}
lappend change {d:u_event.u_core.valid_q[1] AND2x2_ASAP7_75t_R {A d:u_event.u_core.valid_q[1] B open_1}}
lappend change {d:u_event.u_core.valid_q[2] AND2x2_ASAP7_75t_R {A d:u_event.u_core.valid_q[2] B mask_out_4}}

# Points before any pin moves
proc d_net {name} {
    set iterm [[register $name] findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal ECO: register $name has no D net"
    }
    return [$iterm getNet]
}

proc qn_net {name} {
    set iterm [[register $name] findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal ECO: register $name has no QN net"
    }
    return [$iterm getNet]
}

set old_d [dict create]
foreach entry $change {
    lassign $entry name master pins
    foreach reference [concat [list $name] [dict values $pins]] {
        if {[string match d:* $reference]} {
            dict set old_d $reference [d_net [string range $reference 2 end]]
        }
    }
}

read_constraints
global_route -start_incremental

# Spares
# A cell joined to registers takes the free spare of its kind nearest their middle, and one
# joined only to other cells of the change the spare nearest the middle of those already
# taken, so every cell lands beside the logic it joins.
proc fixed_points {name pins} {
    set points {}
    foreach reference [concat [list $name] [dict values $pins]] {
        if {[regexp {^(qn|d):(.+)$} $reference -> kind register]} {
            lappend points [centre [register $register]]
        }
    }
    return $points
}

proc neighbours {name pins} {
    global change
    set names [dict values $pins]
    foreach entry $change {
        lassign $entry other master other_pins
        if {$name in [dict values $other_pins]} {
            lappend names $other
        }
    }
    return $names
}

proc middle {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / double([llength $points])}]
        set y [expr {$y + [lindex $point 1] / double([llength $points])}]
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

set cells [dict create]
set touched [dict create]
set waiting $change
while {[llength $waiting]} {
    set next {}
    foreach entry $waiting {
        lassign $entry name master pins
        set points [fixed_points $name $pins]
        if {![llength $points]} {
            foreach other [neighbours $name $pins] {
                if {[dict exists $cells $other]} {
                    lappend points [centre [dict get $cells $other]]
                }
            }
        }
        if {![llength $points]} {
            lappend next $entry
            continue
        }
        set inst [take_spare $master [middle $points]]
        $inst setDoNotTouch 0
        dict set cells $name $inst
    }
    if {[llength $next] == [llength $waiting]} {
        error "metal ECO: cells joined to nothing placed: [lmap entry $next {lindex $entry 0}]"
    }
    set waiting $next
}

# Outputs
foreach entry $change {
    lassign $entry name master pins
    set inst [dict get $cells $name]
    set net [odb::dbNet_create $block "evt_mask_[regsub -all {[^A-Za-z0-9]+} [string map {d: {}} $name] _]"]
    [output_iterm $inst] connect $net
    dict set touched [$net getName] $net
    if {[string match d:* $name]} {
        set iterm [[register [string range $name 2 end]] findITerm D]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        dict set touched [$old getName] $old
    }
}

# Inputs
foreach entry $change {
    lassign $entry name master pins
    set inst [dict get $cells $name]
    foreach {pin source} $pins {
        if {[string match qn:* $source]} {
            set net [qn_net [string range $source 3 end]]
        } elseif {[string match d:* $source]} {
            set net [dict get $old_d $source]
        } elseif {$source eq "reset_n"} {
            set net [reset_net 1 [centre $inst]]
        } elseif {$source eq "clock"} {
            set net [clock_leaf [centre $inst]]
        } else {
            set net [[output_iterm [dict get $cells $source]] getNet]
        }
        if {$net eq ""} {
            error "metal ECO: no net for $source"
        }
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        dict set touched [$tie getName] $tie
        dict set touched [$net getName] $net
    }
}
foreach inst $used {
    $inst setDoNotTouch 1
}

# Routing
# Only the nets whose pins changed lose their wires and are routed again.
set wire_before 0
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set wire_before [expr {$wire_before + [$wire getLength]}]
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
detailed_route -output_drc $reports/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set wire_after 0
foreach net [dict values $touched] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "metal ECO: [$net getName] was not routed"
    }
    set wire_after [expr {$wire_after + [$wire getLength]}]
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL} $results/6_final.v

# Report
set file [open $reports/7_eco_summary.txt w]
puts $file "Spares used"
foreach name [dict keys $cells] {
    set inst [dict get $cells $name]
    lassign [centre $inst] x y
    puts $file [format "  %-34s %-22s %-26s (%.2f, %.2f) um" $name [[$inst getMaster] getName] [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $file "Spares left"
foreach master [lsort [dict keys $spares]] {
    puts $file [format "  %-22s %d" $master [llength [dict get $spares $master]]]
}
puts $file "Nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $file "  $name"
}
puts $file [format "Wire of those nets: %.1f um before, %.1f um after, %.1f um added" [expr {$wire_before / double($dbu)}] \
    [expr {$wire_after / double($dbu)}] [expr {($wire_after - $wire_before) / double($dbu)}]]
close $file

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
read_constraints
set new_pins {}
foreach inst [dict values $cells] {
    set new_pins [concat $new_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
}
set file [open $reports/7_eco_timing.txt w]
foreach corner {slow fast} {
    puts $file "$corner: setup [format %.1f [sta::worst_slack -max -scene $corner]] ps, hold [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}
close $file
report_checks -path_delay max -scene slow -through $new_pins -group_path_count 5 -fields {fanout slew cap} -digits 1 \
    > $reports/7_eco_setup_slow.txt
report_checks -path_delay min -scene fast -through $new_pins -group_path_count 5 -fields {fanout slew cap} -digits 1 \
    > $reports/7_eco_hold_fast.txt
puts "metal ECO: [llength $used] spares, [dict size $touched] nets routed again"
