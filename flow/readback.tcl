# Port slack of one corner, on the flat block or on its timing model as the one instance of a top
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set side $::env(READBACK_SIDE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set_thread_count $::env(NUM_CORES)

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

set reference_clocks $reports/7_readback_reference_$suffix.tcl
set clocks {core_clk reg_clk}

if {$side eq "block"} {
    # Flat block
    read_db $results/6_final.odb
    read_spef $results/6_final.spef
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS)_func.sdc
    set_propagated_clock [all_clocks]

    # Reference clocks for the top
    # Each budget counts from the clock at the reference register that the constraints chose. At
    # the top a virtual clock carries that register's early and late arrival as source latency,
    # so every port delay takes the same side of it as the reference pin gives here.
    set file [open $reference_clocks w]
    foreach clock $clocks outside [list $core_outside $reg_outside] {
        set pin [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]
        set reference_early($clock) [get_property $pin arrival_min_rise]
        set reference_late($clock) [get_property $pin arrival_max_rise]
        puts "$clock reference [get_full_name $pin]: early $reference_early($clock), late $reference_late($clock)"
        puts $file "create_clock -name ${clock}_reference -period [get_property [get_clocks $clock] period]"
        puts $file "set_clock_latency -source -early $reference_early($clock) \[get_clocks ${clock}_reference\]"
        puts $file "set_clock_latency -source -late $reference_late($clock) \[get_clocks ${clock}_reference\]"
        puts $file "set reference_early($clock) $reference_early($clock)"
    }
    close $file
} else {
    # Top with the block as its one instance
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    read_lef $views/prq.lef
    read_liberty $views/prq_$suffix.lib

    set directions {}
    set bits {}
    foreach term [[[ord::get_db] findMaster prq] getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
            dict lappend bits $name $bit
        }
        dict set directions $name [string tolower [$term getIoType]]
    }
    # One netlist a corner, because make can run the corners' top sessions side by side
    set netlist $reports/7_readback_top_$suffix.v
    set file [open $netlist w]
    puts $file "module prq_top ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $bits $name]} {
            set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
        }
        puts $file "  $direction $range$name;"
    }
    puts $file "  prq block ([join [lmap name [dict keys $directions] {string cat . $name ( $name )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $netlist
    link_design prq_top

    # Top constraints
    # The top reads the block's own constraints, so budgets, drivers, loads and derates are the
    # same. The sign-off's procedures that find the reference register cannot see into the model,
    # so the copy leaves out the line that sources them, and each budget counts from the virtual
    # clock that stands for the reference register.
    source $reference_clocks
    proc at_mean_arrival {clock} {
        list -clock ${clock}_reference
    }
    set constraints [open $::env(CONSTRAINTS)_func.sdc]
    set top_constraints $reports/7_readback_top_$suffix.sdc
    set copy [open $top_constraints w]
    foreach line [split [read $constraints] "\n"] {
        if {![string match "source *" $line]} {
            puts $copy $line
        }
    }
    close $constraints
    close $copy
    read_sdc $top_constraints
    set_propagated_clock [get_clocks $clocks]

    # Reset bound
    # The block bounds the resets from the pin without clock latency, but the model's reset arcs
    # hold the synchronizer's clock arrival behind the block's clock pin. The top therefore takes
    # the reference register's arrival behind that pin off the bound.
    foreach clock $clocks {
        set inside [expr {$reference_early($clock) - [get_property [get_pins block/$clock] arrival_min_rise]}]
        set_max_delay [expr {$core_period - $inside}] -ignore_clock_latency -from $reset_inputs -to [get_clocks $clock]
    }
}

# Port groups of the constraints
set groups {}
foreach {group clock members} [list \
    west core_clk [concat $west_inputs $west_outputs] \
    fabric core_clk [concat $fabric_inputs $fabric_outputs] \
    queue core_clk [concat $queue_inputs $queue_outputs] \
    core_scan core_clk [concat $core_scan_inputs $core_scan_outputs] \
    register reg_clk [concat $register_inputs $register_outputs] \
    reg_scan reg_clk [concat $reg_scan_inputs $reg_scan_outputs] \
    reset core_clk $reset_inputs] {
    foreach member $members {
        dict set groups [get_full_name $member] [list $group $clock]
    }
}
set clock_sources {}
foreach clock $clocks {
    lappend clock_sources {*}[lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $clock_sources} {
        lappend ports $port
    }
}

# Slack of every port
# The block times its outputs against the reference register, whose clock path shares the trunk
# with the launching register, and takes the shared part off once. The top has no such common
# path, so every port is timed both with and without that credit.
set credited [lmap port $ports {list [get_property $port slack_max] [get_property $port slack_min]}]
set sta_crpr_enabled 0
set plain [lmap port $ports {list [get_property $port slack_max] [get_property $port slack_min]}]

set file [open $reports/7_readback_${side}_$suffix.txt w]
puts $file "corner $suffix"
if {$side eq "block"} {
    foreach clock $clocks {
        set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_min_rise}]
        puts $file [format "clock %s %.3f %.3f %.3f %.3f %.3f" $clock [get_property [get_clocks $clock] period] \
            $reference_early($clock) $reference_late($clock) \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}
foreach port $ports slacks $credited plain_slacks $plain {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set group {none -}
    if {[dict exists $groups $name]} {
        set group [dict get $groups $name]
    }

    # Delay of the input driver at the top, which sees the pin's whole capacitance at once
    set drive {0 0}
    if {$side eq "model" && $direction eq "input"} {
        set pin [get_pins block/$name]
        set drive [lmap late_or_early {max min} {
            tcl::mathfunc::max 0 {*}[lmap edge {rise fall} {
                set at_pin [get_property $pin arrival_${late_or_early}_$edge]
                set at_port [get_property $port arrival_${late_or_early}_$edge]
                expr {max(abs($at_pin), abs($at_port)) < 1e30 ? $at_pin - $at_port : 0}
            }]
        }]
    }
    puts $file "port $name $direction $group $slacks $plain_slacks $drive"
}
close $file
