# Clock arrival at every core_clk sink and slew along both clock trees, one mode and corner a session
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: clock tree: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file isfile $path]} {
        puts "FAIL: clock tree: $path is missing"
        exit 1
    }
}

set layout [setting OWN_DEF]
set corner [setting OWN_CORNER]
set mode [setting OWN_MODE]
set sdc [setting OWN_SDC]
set out [setting OWN_OUT]
set spef [expr {[info exists ::env(OWN_SPEF)] ? $::env(OWN_SPEF) : ""}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
require_file $layout
require_file $sdc

# Design and views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
if {[catch {read_def $layout} message]} {
    puts "FAIL: clock tree: $layout does not read: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "FAIL: clock tree: $layout holds no design"
    exit 1
}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        set path $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        require_file $path
        read_liberty $path
    }
}
# The macros have one view, which serves every corner.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {[catch {read_sdc $sdc} message]} {
    puts "FAIL: clock tree: $sdc does not read: $message"
    exit 1
}
set_propagated_clock [all_clocks]

# Skew is judged on the tree itself, without the SDC's on-chip variation derates.
unset_timing_derate

# Parasitics
if {$spef ne ""} {
    require_file $spef
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The timing graph is built before any pin is asked for its arrival, which crashes otherwise
# once parasitics are read.
report_worst_slack -max > /dev/null

# Clock sinks and tree pins, found by walking down from each clock port
proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB|ICG|CKINV)} $master]
}

set sinks {}
set tree_pins {}
set net_drivers [dict create]
foreach clock {core_clk reg_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "FAIL: clock tree: no net on port $clock"
        exit 1
    }
    lappend tree_pins [list $clock $clock [[$port getNet] getName] port]
    dict set net_drivers [[$port getNet] getName] $clock
    set nets [list [$port getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [$iterm getMTerm]
                set name "[$inst getName]/[$pin getName]"
                set net_name [$net getName]
                if {[is_repeater $master] && [$pin getName] in {A CLK}} {
                    lappend tree_pins [list $clock $name $net_name pin]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            set driver "[$inst getName]/[[$output getMTerm] getName]"
                            lappend tree_pins [list $clock $driver [[$output getNet] getName] pin]
                            dict set net_drivers [[$output getNet] getName] $driver
                            lappend next [$output getNet]
                        }
                    }
                } elseif {[[$inst getMaster] isBlock] && [$pin getName] in {clk rclk wclk}} {
                    lappend sinks [list $clock $name macro]
                    lappend tree_pins [list $clock $name $net_name pin]
                } elseif {[$pin getName] eq "CLK"} {
                    lappend sinks [list $clock $name flop]
                    lappend tree_pins [list $clock $name $net_name pin]
                } else {
                    puts "FAIL: clock tree: $clock reaches $name ($master), which is neither a tree cell nor a sink"
                    exit 1
                }
            }
        }
        set nets $next
    }
}

# Arrival at every core_clk sink
set arrivals [open $out/arrival_${mode}_$corner.tsv w]
puts $arrivals "pin\tkind\tarrival_ps"
set earliest {}
set latest {}
set counts [dict create flop 0 macro 0]
set macro_arrivals {}
set unclocked 0
foreach sink $sinks {
    lassign $sink clock name kind
    if {$clock ne "core_clk"} continue
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "FAIL: clock tree: no arrival at $name"
        exit 1
    }
    dict incr counts $kind

    # A sink that the clock does not reach in this mode reads as -INF, and is counted apart.
    if {$arrival < -1e30 || $arrival > 1e30} {
        puts $arrivals "$name\t$kind\tnone"
        incr unclocked
        continue
    }
    puts $arrivals [format "%s\t%s\t%.1f" $name $kind $arrival]
    if {$kind eq "macro"} {
        lappend macro_arrivals $arrival
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
}
close $arrivals
if {[dict get $counts flop] == 0 || [dict get $counts macro] == 0} {
    puts "FAIL: clock tree: core_clk reaches [dict get $counts flop] flops and [dict get $counts macro] macro pins"
    exit 1
}

# Tree nets that the SPEF leaves out
# The STA lists the drivers of nets that have no parasitics, or parasitics that miss some of
# their pins. It times those nets without their wire, so a slew read there is too small.
set missing [dict create]
if {$spef ne ""} {
    set listing $out/unannotated_${mode}_$corner.txt
    report_parasitic_annotation -report_unannotated > $listing
    set headers 0
    set handle [open $listing]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Found [0-9]+ .*drivers} $line]} {
            incr headers
        } elseif {[string trim $line] ne ""} {
            dict set missing [string map {\\ {}} [string trim $line]] 1
        }
    }
    close $handle
    if {$headers != 2} {
        puts "FAIL: clock tree: the parasitics annotation report in $listing does not read"
        exit 1
    }
}
set unannotated_nets {}
dict for {net_name driver} $net_drivers {
    if {[dict exists $missing [string map {\\ {}} $driver]]} {
        lappend unannotated_nets $net_name
    }
}

# Slew at every pin of both trees
set slews [open $out/slew_${mode}_$corner.tsv w]
puts $slews "clock\tpin\tslew_ps\tparasitics"
set worst_slew {0 none}
set unannotated_pins 0
set tree_pins [lsort -unique $tree_pins]
foreach tree_pin $tree_pins {
    lassign $tree_pin clock name net_name kind
    if {$kind eq "port"} {
        set slew [get_property [get_ports $name] slew_max]
    } else {
        set slew [get_property [get_pins $name] slew_max]
    }
    if {![string is double -strict $slew] || $slew <= 0} {
        puts "FAIL: clock tree: no slew at $name"
        exit 1
    }
    if {$spef eq ""} {
        set source estimated
    } elseif {$net_name in $unannotated_nets} {
        set source missing
        incr unannotated_pins
    } else {
        set source extracted
    }
    puts $slews [format "%s\t%s\t%.1f\t%s" $clock $name $slew $source]
    if {$slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew $name]
    }
}
close $slews

# The summary is written under a temporary name, so a session that dies part way leaves none.
set summary_path $out/clock_tree_${mode}_$corner.txt
set summary [open $summary_path.part w]
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary "parasitics $parasitics"
puts $summary "core_clk_flops [dict get $counts flop]"
puts $summary "core_clk_macro_pins [dict get $counts macro]"
puts $summary "core_clk_unclocked_sinks $unclocked"
if {$earliest eq ""} {
    puts $summary "earliest_ps none"
    puts $summary "latest_ps none"
    puts $summary "skew_ps none"
} else {
    puts $summary [format "earliest_ps %.1f %s" {*}$earliest]
    puts $summary [format "latest_ps %.1f %s" {*}$latest]
    puts $summary [format "skew_ps %.1f" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
}
if {[llength $macro_arrivals]} {
    puts $summary [format "macro_arrival_ps %.1f %.1f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
} else {
    puts $summary "macro_arrival_ps none none"
}
puts $summary "tree_pins [llength $tree_pins]"
puts $summary "tree_nets [dict size $net_drivers]"
puts $summary "unannotated_nets [llength $unannotated_nets] $unannotated_nets"
puts $summary "unannotated_pins $unannotated_pins"
puts $summary [format "worst_slew_ps %.1f %s" {*}$worst_slew]
close $summary
file rename -force $summary_path.part $summary_path
puts "clock tree $mode $corner: done"
