# Cells, chains, parasitics and hold paths of a layout's hold buffers, one job a session
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: hold breakdown: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file isfile $path]} {
        puts "FAIL: hold breakdown: $path is missing"
        exit 1
    }
}

proc stop {message} {
    puts "FAIL: hold breakdown: $message"
    exit 1
}

set job [setting HOLD_JOB]
set layout [setting HOLD_LAYOUT]
set out [setting HOLD_OUT]
require_file $layout

# Timing views go in ahead of the database, so that its cells link to them.
if {$job eq "timing"} {
    foreach path [setting HOLD_LIBERTY] {
        require_file $path
        read_liberty $path
    }
}
if {[catch {read_db $layout} message]} {
    stop "$layout does not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    stop "$layout holds no design"
}
set result [open $out w]

proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc is_hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Hold buffers by name
set holds {}
foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
        lappend holds $inst
        puts $result "cell\t[$inst getName]\t[[$inst getMaster] getName]"
    }
}

switch $job {
    cells {}

    trace {
        # Chain of each buffer
        # Backward through buffers and inverters to the cell or port that drives the chain, and
        # forward through them to every other pin that the chain feeds.
        foreach inst $holds {
            set name [$inst getName]
            set net [[$inst findITerm A] getNet]
            set hops 0
            set start "none\t-"
            while {$net ne "NULL"} {
                set port ""
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} {
                        set port [$bterm getName]
                    }
                }
                if {$port ne ""} {
                    set start "$port\tport"
                    break
                }
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver $iterm
                    }
                }
                if {$driver eq ""} break
                set master [[$driver getInst] getMaster]
                if {![is_repeater [$master getName]]} {
                    set start "[iterm_name $driver]\t[$master getName]"
                    break
                }
                incr hops
                set net [[[$driver getInst] findITerm A] getNet]
            }
            puts $result "start\t$name\t$start\t$hops"

            set queue [list [[$inst findITerm Y] getNet]]
            set seen [dict create]
            while {[llength $queue]} {
                set net [lindex $queue 0]
                set queue [lrange $queue 1 end]
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} {
                        puts $result "leaf\t$name\t[$bterm getName]\tport"
                    }
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    set master [[$load getMaster] getName]
                    if {[is_repeater $master]} {
                        set output [repeater_output $load]
                        if {$output ne ""} {
                            lappend queue [$output getNet]
                        }
                    } else {
                        puts $result "leaf\t$name\t[iterm_name $iterm]\t$master"
                    }
                }
            }
        }

        # Nets and their pins, for the parasitics check
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set terms [lmap iterm [$net getITerms] {iterm_name $iterm}]
            lappend terms {*}[lmap bterm [$net getBTerms] {$bterm getName}]
            set driven 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driven 1
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set driven 1
                }
            }
            puts $result "net\t[$net getName]\t$driven\t[join $terms " "]"
        }
    }

    extract {
        set rules [setting HOLD_RULES]
        require_file $rules
        extract_parasitics -ext_model_file $rules
        write_spef [setting HOLD_SPEF]
    }

    timing {
        set mode [setting HOLD_MODE]
        set corner [setting HOLD_CORNER]
        set sdc [setting HOLD_SDC]
        set spef [setting HOLD_SPEF]
        set buffers [setting HOLD_BUFFERS]
        set count_endpoints [expr {[info exists ::env(HOLD_COUNT_ENDPOINTS)] && $::env(HOLD_COUNT_ENDPOINTS)}]
        foreach path [list $sdc $spef $buffers] {
            require_file $path
        }

        # Parasitics and constraints
        read_spef $spef
        with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
        if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
            stop "report_parasitic_annotation: no count of unannotated drivers"
        }
        puts $result "unannotated\t$unannotated"
        set listed 0
        set listing 0
        foreach line [split $annotation "\n"] {
            if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
                set listing 1
            } elseif {[regexp {^Found } $line]} {
                set listing 0
            } elseif {$listing && [string trim $line] ne ""} {
                puts $result "unannotated_pin\t[string trim $line]"
                incr listed
            }
        }
        if {$listed != $unannotated} {
            stop "report_parasitic_annotation: $unannotated unannotated drivers counted, $listed listed"
        }
        # The port budgets count from the built tree's mean arrival, as in the flow's own timing.
        set ::clock_tree_built 1
        if {[catch {read_sdc $sdc} message]} {
            stop "$sdc does not read: $message"
        }
        set_propagated_clock [all_clocks]
        puts $result "worst\t[sta::time_sta_ui [sta::worst_slack_cmd min]]"

        proc find_object {name} {
            if {[string first / $name] >= 0} {
                return [sta::find_pin $name]
            }
            return [get_ports -quiet $name]
        }

        proc pin_cell {pin} {
            if {[$pin is_top_level_port]} {
                return port
            }
            return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
        }

        proc clock_net {pin} {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                return -
            }
            return [[$iterm getNet] getName]
        }

        # Worst hold path through each buffer
        # A buffer with an endpoint keeps it, so that every mode and corner times the same path.
        set endpoint_slacks [dict create]
        set handle [open $buffers]
        while {[gets $handle line] >= 0} {
            lassign [split $line "\t"] buffer endpoint
            set through [sta::find_pin $buffer/Y]
            if {$through eq "NULL"} {
                stop "no pin $buffer/Y"
            }
            if {$endpoint eq "-"} {
                set ends [find_timing_paths -path_delay min -through $through -group_path_count 1]
            } else {
                set target [find_object $endpoint]
                if {$target eq "NULL" || $target eq ""} {
                    stop "no endpoint $endpoint"
                }
                set ends [find_timing_paths -path_delay min -through $through -to $target -group_path_count 1]
            }
            if {![llength $ends]} {
                puts $result "nopath\t$buffer"
                continue
            }
            set end [lindex $ends 0]
            set end_pin [get_property $end endpoint]
            set start_pin [get_property $end startpoint]
            set end_name [get_full_name $end_pin]
            set slack [get_property $end slack]

            # Delay of the hold buffers on the path: each one's cell and the wire into it
            set names {}
            set arrivals {}
            foreach point [get_property $end points] {
                lappend names [get_full_name [get_property $point pin]]
                lappend arrivals [get_property $point arrival]
            }
            set chain 0.0
            set on_path 0
            for {set index 0} {$index < [llength $names]} {incr index} {
                if {![regexp {^(hold[0-9]+)/Y$} [lindex $names $index] -> cell]} continue
                if {$index < 2 || [lindex $names [expr {$index - 1}]] ne "$cell/A"} {
                    stop "path to $end_name: $cell/Y does not follow $cell/A"
                }
                set chain [expr {$chain + [lindex $arrivals $index] - [lindex $arrivals [expr {$index - 2}]]}]
                incr on_path
            }

            # Launch and capture
            # The launch flop's clock pin is the startpoint's neighbour on the clock side of the
            # path's pins, which the timer lists from the endpoint back.
            set launch_pin ""
            set pins [[$end path] pins]
            set step [expr {[lindex $pins 0] eq $end_pin ? 1 : -1}]
            set at [lsearch -exact $pins $start_pin]
            if {$at >= 0 && ![$start_pin is_top_level_port]} {
                set launch_pin [lindex $pins [expr {$at + $step}]]
            }
            if {[$start_pin is_top_level_port]} {
                set launch_arrival [get_property $start_pin arrival_min_rise]
                set launch_net -
            } elseif {$launch_pin ne ""} {
                set launch_arrival [get_property $launch_pin arrival_min_rise]
                set launch_net [clock_net $launch_pin]
            } else {
                set launch_arrival -
                set launch_net -
            }
            set capture_arrival [sta::time_sta_ui [$end target_clk_arrival]]
            set credit [sta::time_sta_ui [$end crpr]]
            set capture_net -
            if {![$end_pin is_top_level_port]} {
                set capture_pin [sta::find_pin "[get_full_name [$end_pin instance]]/CLK"]
                if {$capture_pin ne "NULL"} {
                    set capture_net [clock_net $capture_pin]
                }
            }

            if {![dict exists $endpoint_slacks $end_name]} {
                set worst [lindex [find_timing_paths -path_delay min -to $end_pin -group_path_count 1] 0]
                dict set endpoint_slacks $end_name [get_property $worst slack]
            }
            set reached -
            if {$count_endpoints} {
                set reached [llength [find_timing_paths -path_delay min -through $through -group_path_count 1000 \
                    -endpoint_path_count 1]]
            }
            puts $result [join [list path $buffer $end_name [pin_cell $end_pin] [get_full_name $start_pin] \
                [pin_cell $start_pin] $slack [dict get $endpoint_slacks $end_name] $chain $on_path \
                $launch_arrival $capture_arrival $credit $launch_net $capture_net $reached] "\t"]
        }
        close $handle
    }

    default {
        stop "unknown job $job"
    }
}

puts $result "done\t$job\t[llength $holds]"
close $result
puts "hold breakdown $job: done"
