# Worst setup path to each endpoint of a stage's database at SS, one line an endpoint, for
# scripts/path_classes.py. Placement is timed on estimated wires with ideal clocks, later
# stages on propagated clocks with the port budgets taken from the built tree.
source flow/libraries.tcl
set results $::env(RESULTS_DIR)
set stage $::env(PATH_STAGE)
set out $::env(PATH_OUT)
set count $::env(PATH_COUNT)
set_thread_count $::env(NUM_CORES)

if {![file isfile $results/$stage.odb]} {
    puts "FAIL: path ends: $results/$stage.odb is missing"
    exit 1
}
read_db $results/$stage.odb
source $platform_dir/setRC.tcl
if {$stage ne "3_place"} {
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 1
}
read_sdc $::env(CONSTRAINTS)_func.sdc
if {$stage eq "3_place"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    if {[info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne ""} {
        read_spef $::env(PATH_SPEF)
    } elseif {[file isfile $results/$stage.spef]} {
        read_spef $results/$stage.spef
    } elseif {$stage eq "4_cts"} {
        estimate_parasitics -placement
    } else {
        estimate_parasitics -global_routing
    }
}

proc pin_name {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return $name
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

set file [open $out w]
puts $file "# stage $stage, period [get_property [get_clocks core_clk] period] ps"
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set end_clock [get_property $path endpoint_clock]
    puts $file [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] [pin_name $start] [pin_name $end] \
        [get_full_name $end] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]]
}
close $file
puts "path ends: $out"
