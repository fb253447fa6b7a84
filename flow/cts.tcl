# Clock tree of prq, with the root gates beside the clock ports and the macros clocked early
source flow/settings.tcl
source flow/corners.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

read_db $results/3_place.odb
read_sdc $::env(CONSTRAINTS)_func.sdc
source $platform_dir/setRC.tcl
# The platform prices clock wires at about 51 ohm/um. The tree is routed on M5 and above, so it
# is estimated with M5's values.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Root gates
# Placement spreads the root gates over their units. Each goes to the clock root instead, in
# two rows just under the north edge, so that every gate sees the same early clock. Those rows
# are crowded, and a gate's first buffer lands 5 to 18 um away, where an ICGx1 drove it at 60
# to 63 ps at SS. Each root gate is therefore an ICGx4.
set root_gates {}
set root_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[string match *u_root_gate* [$inst getName]]} {
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $root_master
        $inst setDoNotTouch $keep
        lappend root_gates $inst
    }
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set row_height 0.27
set gate_pitch 1.188
set gates_per_row 14
set top_row [expr {floor([microns [[$block getCoreArea] yMax]] / $row_height) - 2}]
set index 0
foreach gate $root_gates {
    set row [expr {$top_row - 2 * ($index / $gates_per_row)}]
    set column [expr {$index % $gates_per_row - $gates_per_row / 2}]
    set x [expr {$root_x + $column * $gate_pitch}]
    set y [expr {$row * $row_height}]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    incr index
}
detailed_placement
foreach gate $root_gates {
    $gate setPlacementStatus FIRM
    puts "root gate [$gate getName] at [lmap value [$gate getLocation] {microns $value}]"
}
puts "root gates: [llength $root_gates] placed beside the clock ports"

# Macro clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well apart from their
# registers. They are taken off and hung on their branch's register tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [regexp {clk$} [[$iterm getMTerm] getName]]} {
            set net [$iterm getNet]
            lappend macro_pins [list $iterm [[driver_of $net] getInst]]
            $iterm disconnect
        }
    }
}
puts "macro clock pins taken off: [llength $macro_pins]"

# Fine gates beside their registers
# Placement leaves a fine gate by its enable logic, up to 100 um from the registers that it
# clocks, and the tree builder then put a BUFx12 beside the registers of nearly every gate. A
# gate whose registers lie within leaf_reach goes to their middle instead, as an ICGx4 that
# drives them at the leaves' slew, and is a leaf of the tree. The others keep their buffers.
set leaf_reach 20
set leaf_master ICGx4_ASAP7_75t_R
set leaf_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_root_gate* [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} continue
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    if {($right - $left + $top - $bottom) > $leaf_reach * $dbu} continue
    $inst swapMaster [[ord::get_db] findMaster $leaf_master]
    $inst setLocation [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
    $inst setPlacementStatus PLACED
    lappend leaf_gates [$inst getName]
}
detailed_placement
puts "leaf gates: [llength $leaf_gates]"

# Tree
# The tree builder's own limits on skew and slew stand with the tools' settings.
source tools/clock_tree.tcl
if {$clock_slew_aim ne ""} {
    set_max_transition -clock_path $clock_slew_aim [get_clocks {core_clk reg_clk}]
}
foreach gate $root_gates {
    dict set gate_clocks [$gate getName] [[lindex [[[$gate findITerm CLK] getNet] getBTerms] 0] getName]
}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L {*}$clock_tree_limits
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of a gate's register tree, through buffers and inverters
proc tree_nets {gate} {
    set nets {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# Register clock pins behind a gate, fine gates included
proc register_pins {gate} {
    set pins {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [iterm_name $iterm]
            }
        }
    }
    return $pins
}

proc mean_arrival {pins clock corner} {
    set sum 0
    set count 0
    foreach pin $pins {
        set time [clock_arrival $pin $clock $corner]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0}
}

proc sample {items count} {
    set step [expr {max(1, [llength $items] / $count)}]
    set picked {}
    for {set index 0} {$index < [llength $items]} {incr index $step} {
        lappend picked [lindex $items $index]
    }
    return $picked
}

# Branch arrivals
proc report_branches {root_gates gate_clocks label} {
    set means {}
    foreach gate $root_gates {
        set clock [dict get $gate_clocks [$gate getName]]
        set pins [register_pins $gate]
        set mean [mean_arrival [sample $pins 60] $clock slow]
        puts [format "%s: %-50s %-8s %5d registers, mean arrival %6.1f ps" $label [$gate getName] $clock [llength $pins] $mean]
        dict set means [$gate getName] $mean
    }
    return $means
}

# New buffer between a driver's net and some of its loads, placed at a point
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

# Root buffers beside their gates
# The tree builder can also put a branch's first buffer at the middle of its registers, 60 um
# from the gate, and even an ICGx4 drove that wire at 60 ps at SS. A gate whose first loads lie
# farther than root_reach drives them through a BUFx12 beside it.
set root_reach 30
set root_buffers 0
foreach gate $root_gates {
    set net [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] x y
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set far 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $root_reach * $dbu} {
            set far 1
        }
    }
    if {!$far} continue
    buffer_loads $net $loads BUFx12_ASAP7_75t_L "root_buffer_$root_buffers" $x [expr {$y - 270}]
    incr root_buffers
}
puts "root buffers: $root_buffers"
detailed_placement
estimate_parasitics -placement
set branch_means [report_branches $root_gates $gate_clocks "tree"]

# Short branches padded after their gates
# The tree builder balances the gated branches only to its skew limit. A branch that comes
# more than a pad's delay before the latest one gets pads right after its gate.
set pad_master BUFx4_ASAP7_75t_L
set pad_delay 20
set pads 0
foreach clock {core_clk reg_clk} {
    set latest 0
    foreach gate $root_gates {
        if {[dict get $gate_clocks [$gate getName]] eq $clock} {
            set latest [expr {max($latest, [dict get $branch_means [$gate getName]])}]
        }
    }
    foreach gate $root_gates {
        if {[dict get $gate_clocks [$gate getName]] ne $clock} continue
        set count [expr {int(([dict get $branch_means [$gate getName]] - $latest) / -$pad_delay)}]
        lassign [$gate getLocation] x y
        for {set pad 0} {$pad < $count} {incr pad} {
            set output [$gate findITerm GCLK]
            set net [$output getNet]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            buffer_loads $net $loads $pad_master "root_pad_${pads}" $x [expr {$y - 270}]
            incr pads
        }
    }
}
puts "branch pads: $pads"
detailed_placement
estimate_parasitics -placement
set branch_means [report_branches $root_gates $gate_clocks "padded"]

# Macro clocks hung on their branch's tree
# A register file's two clock pins load as much as 100 register pins (50 fF), and a BUFx12
# drove them at 63 to 65 ps at SS, over the clock slew limit. Each macro gets a BUFx16f of its
# own beside its pins instead, which drives them at about 48 ps.
# The macros are clocked a little ahead of their registers, which eases the macros' 50 ps of
# hold, but they must stay inside the registers' spread, so that registers set the skew. At SS
# a branch's registers reach from about 15 ps before its mean to 30 ps after it, so the aim is
# macro_lead before the mean.
set macro_lead 5
set macro_driver BUFx16f_ASAP7_75t_L
set macro_reach 90
set macros [dict create]
foreach entry $macro_pins {
    lassign $entry iterm gate
    set name [[$iterm getInst] getName]
    dict lappend macros $name $iterm
    dict set macro_gates $name $gate
}
set hung {}
set index 0
dict for {name pins} $macros {
    set gate [dict get $macro_gates $name]
    set inst [[lindex $pins 0] getInst]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set driver_x [expr {$pin_x + $side * 1000}]
    set candidates {}
    foreach net [tree_nets $gate] {
        set source [driver_of $net]
        lassign [$source getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $pin_y)}]
        set arrival [clock_arrival [iterm_name $source] [dict get $gate_clocks [$gate getName]] slow]
        if {$arrival ne ""} {
            lappend candidates [list $net $arrival $distance]
        }
    }
    # Far trunk nets are left out, since a long wire on them would slow the whole branch.
    set near [lmap candidate $candidates {expr {[lindex $candidate 2] <= $macro_reach * $dbu ? $candidate : [continue]}}]
    if {[llength $near]} {
        set candidates $near
    }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $macro_driver] "macro_clock_$index"]
    set net [odb::dbNet_create $block "macro_clock_${index}_net"]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    $driver setLocation [expr {round($driver_x)}] [expr {round($pin_y)}]
    $driver setPlacementStatus PLACED
    set target [expr {[dict get $branch_means [$gate getName]] - $macro_lead}]
    lappend hung [dict create name $name pins $pins gate $gate target $target driver $driver \
        candidates $candidates delay 45 measured [dict create]]
    incr index
}
detailed_placement

# Rounds of choosing each buffer's source
# A source's arrival at the macro is foretold from its own arrival, the buffer and the wire to
# it, until a round has measured it there. The foretelling ran 10 to 30 ps short on far taps,
# which load their net and have more wire, so each round corrects it by what the last choice
# measured, and the buffer keeps the source that came nearest its aim.
# A source more than tap_reach away drives the wire through a tap buffer beside its own driver.
# Without one, taps 90 to 120 um away took the macro buffer's input to 77 ps at SS and slowed
# the tapped branch by up to 25 ps. A BUFx4 there still gave 63 ps over 86 um.
set wire_delay 0.25
set tap_reach 40
set tap_master BUFx12_ASAP7_75t_L
set tap_delay 25
proc foretold {entry candidate} {
    lassign $candidate net arrival distance
    if {[dict exists [dict get $entry measured] $net]} {
        return [dict get [dict get $entry measured] $net]
    }
    set microns [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    expr {$arrival + [dict get $entry delay] + $::wire_delay * $microns + ($microns > $::tap_reach ? $::tap_delay : 0)}
}
# An early macro counts twice, since the registers spread less before their mean than after it.
proc macro_error {error} {
    expr {$error < 0 ? -2 * $error : $error}
}
proc nearest_source {entry} {
    set best ""
    set best_error 1e9
    foreach candidate [dict get $entry candidates] {
        set error [macro_error [expr {[foretold $entry $candidate] - [dict get $entry target]}]]
        if {$error < $best_error} {
            set best $candidate
            set best_error $error
        }
    }
    return $best
}

# Hangs a macro's buffer on a source, straight or through its tap buffer
proc hang_macro {entry candidate} {
    lassign $candidate net arrival distance
    set input [[dict get $entry driver] findITerm A]
    set tap [dict get $entry tap]
    set tap_input [$tap findITerm A]
    set tap_output [$tap findITerm Y]
    if {$distance > $::tap_reach * [[ord::get_db_block] getDbUnitsPerMicron]} {
        if {[$tap_input getNet] ne $net} {
            if {[$tap_input getNet] ne "NULL"} {
                $tap_input disconnect
            }
            $tap_input connect $net
            lassign [[[driver_of $net] getInst] getLocation] x y
            $tap setLocation $x [expr {$y + 270}]
            $tap setPlacementStatus PLACED
        }
        if {[$input getNet] ne [$tap_output getNet]} {
            $input disconnect
            $input connect [$tap_output getNet]
        }
    } else {
        if {[$tap_input getNet] ne "NULL"} {
            $tap_input disconnect
        }
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
        }
    }
}
set updated {}
foreach entry $hung {
    set index [string range [[dict get $entry driver] getName] 12 end]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] "macro_tap_$index"]
    set tap_net [odb::dbNet_create $block "macro_tap_${index}_net"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    lassign [[dict get $entry driver] getLocation] x y
    $tap setLocation $x [expr {$y + 270}]
    $tap setPlacementStatus PLACED
    dict set entry tap $tap
    dict set entry chosen ""
    lappend updated $entry
}
set hung $updated

for {set round 0} {$round < 8} {incr round} {
    set changed 0
    set updated {}
    foreach entry $hung {
        set best [nearest_source $entry]
        if {$best ne [dict get $entry chosen]} {
            hang_macro $entry $best
            dict set entry chosen $best
            incr changed
        }
        lappend updated $entry
    }
    set hung $updated
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
    set updated {}
    foreach entry $hung {
        lassign [dict get $entry chosen] net source distance
        set clock [dict get $gate_clocks [[dict get $entry gate] getName]]
        set arrival [clock_arrival [iterm_name [lindex [dict get $entry pins] 0]] $clock slow]
        set microns [expr {$distance / double($dbu)}]
        dict set entry delay [expr {$arrival - $source - $wire_delay * $microns - ($microns > $tap_reach ? $tap_delay : 0)}]
        dict set entry measured $net $arrival
        lappend updated $entry
    }
    set hung $updated
}

# Pads in front of the macros
# Sources lie up to 25 ps apart near a macro, so the last step picks a measured source and a pad
# together. A pad goes between the source and the macro's buffer, and takes about 26 ps at SS
# as a BUFx2, 32 as a BUFx4 and 38 as an HB1xp67 (Liberty, into the buffer's 2.3 fF).
set pad_choices {{"" 0} {BUFx2_ASAP7_75t_L 26} {BUFx4_ASAP7_75t_L 32} {HB1xp67_ASAP7_75t_L 38}}
set macro_pads 0
foreach entry $hung {
    set best ""
    set best_pad ""
    set best_error 1e9
    dict for {net arrival} [dict get $entry measured] {
        foreach choice $pad_choices {
            lassign $choice master delay
            set error [macro_error [expr {$arrival + $delay - [dict get $entry target]}]]
            if {$error < $best_error} {
                set best $net
                set best_pad $master
                set best_error $error
            }
        }
    }
    foreach candidate [dict get $entry candidates] {
        if {[lindex $candidate 0] eq $best} {
            hang_macro $entry $candidate
        }
    }
    set driver [dict get $entry driver]
    set input [$driver findITerm A]
    if {$best_pad ne ""} {
        lassign [$driver getLocation] x y
        buffer_loads [$input getNet] [list $input] $best_pad "macro_pad_${macro_pads}" $x [expr {$y + 270}]
        incr macro_pads
    }
}

# Tap buffers that no macro kept
set taps 0
foreach entry $hung {
    set tap [dict get $entry tap]
    if {[[$tap findITerm A] getNet] eq "NULL"} {
        set tap_net [[$tap findITerm Y] getNet]
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
    } else {
        incr taps
    }
}
puts "macro taps: $taps"
detailed_placement
estimate_parasitics -placement
puts "macro pads: $macro_pads"
foreach entry $hung {
    set clock [dict get $gate_clocks [[dict get $entry gate] getName]]
    set arrival [clock_arrival [iterm_name [lindex [dict get $entry pins] 0]] $clock slow]
    puts [format "macro %-50s arrival %6.1f ps, aim %6.1f ps" [dict get $entry name] $arrival [dict get $entry target]]
}

source flow/scan_restitch.tcl

# Constraints again, with port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners
set cells_before [llength [$block getInsts]]
set area_before [expr {[rsz::design_area] * 1e12}]
# scan_en is held at 0 here, but sign-off holds its tree to the slew limit in both modes, so
# the tree is repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
set cells_setup [llength [$block getInsts]]
set area_setup [expr {[rsz::design_area] * 1e12}]
# Hold is met against the constraints' 8 ps uncertainty alone here. Routed wires mostly add
# delay, and the ECO stage repairs what is left on the extracted wires.
repair_timing -hold -hold_margin 0

# Input buffers
# Sign-off wants a buffer or inverter between every switching input and its logic, and the
# repairs took some of them away. Each such input gets one back beside its pin, kept from
# later repairs. The clocks have their trees, and scan_en and test_mode are constant.
set input_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk reg_clk scan_en test_mode}} continue
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set name "input_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin] + 2000), [$core xMax] - 2000)}]
    set y [expr {min(max([$pin yMin], [$core yMin] + 2000), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr input_buffers
}
puts "input buffers: $input_buffers"

# Output buffers
# Every output port must be the only load of its net, so that no path inside the block
# depends on the load outside it and the timing model holds every output arc. An output
# whose net has other loads, or whose driver is not a buffer or inverter (sign-off wants
# one at every output that switches), gets a buffer beside its pin that drives the port
# alone; the driver's other loads stay where they are. Tie cells that drive a reserved bit
# alone are left, since those bits never switch.
set output_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set source [driver_of $net]
    if {$source eq ""} continue
    set master [[$source getInst] getMaster]
    set shared [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1}]
    if {!$shared && [regexp {^(BUF|INV|HB|TIE)} [$master getName]]} continue
    set name "output_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    # The port's net keeps the port's name, and the driver's net takes a new one.
    set port_name [$net getName]
    $net rename ${name}_source
    set port_net [odb::dbNet_create $block $port_name]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin] + 2000), [$core xMax] - 2000)}]
    set y [expr {min(max([$pin yMin], [$core yMin] + 2000), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "output buffer for [$bterm getName], driven by [[$source getInst] getName] ([$master getName])"
    incr output_buffers
}
puts "output buffers: $output_buffers"

detailed_placement
check_placement
estimate_parasitics -placement
set hold_cells [expr {[llength [$block getInsts]] - $cells_setup}]
set hold_area [expr {[rsz::design_area] * 1e12 - $area_setup}]

# Reports
set file [open $reports/4_cts_summary.txt w]
puts $file [format "hold cells %d, %.1f um2" $hold_cells $hold_area]
puts $file [format "cells added in repair %d, cell area %.1f to %.1f um2" \
    [expr {[llength [$block getInsts]] - $cells_before}] $area_before [expr {[rsz::design_area] * 1e12}]]
foreach entry $hung {
    set clock [dict get $gate_clocks [[dict get $entry gate] getName]]
    set arrival [clock_arrival [iterm_name [lindex [dict get $entry pins] 0]] $clock slow]
    puts $file [format "macro %-50s arrival %6.1f ps, aim %6.1f ps" [dict get $entry name] $arrival [dict get $entry target]]
}
set sinks [concat {*}[lmap gate $root_gates {expr {[dict get $gate_clocks [$gate getName]] eq "core_clk" ? [register_pins $gate] : [continue]}}]]
set times [lmap pin $sinks {clock_arrival $pin core_clk slow}]
set macro_times [lmap entry $hung {clock_arrival [iterm_name [lindex [dict get $entry pins] 0]] core_clk slow}]
set all_times [concat $times $macro_times]
puts $file [format "core_clk at slow, midway between early and late: registers behind root gates %.1f to %.1f ps, macros %.1f to %.1f ps, spread %.1f ps" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$macro_times] \
    [tcl::mathfunc::max {*}$macro_times] [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]]
close $file
foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 1 > $reports/4_cts_skew_$corner.txt
    report_clock_latency -scenes $corner -digits 1 > $reports/4_cts_latency_$corner.txt
}
set file [open $reports/4_cts_timing.txt w]
foreach corner {slow fast} {
    puts $file "$corner: setup [format %.1f [sta::worst_slack -max -scene $corner]] ps, hold [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}
close $file
report_tns -digits 1 >> $reports/4_cts_timing.txt
foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 10 -fields {fanout slew} -digits 1 \
        > $reports/4_cts_setup_$corner.txt
    report_checks -path_delay min -scene $corner -group_path_count 10 -digits 1 > $reports/4_cts_hold_$corner.txt
}
report_design_area > $reports/4_cts_area.txt

write_db $results/4_cts.odb
