# Standard-cell power of one activity window, macros apart, at the typical corner
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: power: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file isfile $path]} {
        puts "FAIL: power: $path is missing"
        exit 1
    }
}

set layout [setting OWN_DEF]
set vcd [setting OWN_VCD]
set scope [setting OWN_SCOPE]
set sdc [setting OWN_SDC]
set window [setting OWN_WINDOW]
set out [setting OWN_OUT]
set spef [expr {[info exists ::env(OWN_SPEF)] ? $::env(OWN_SPEF) : ""}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach path [list $layout $vcd $sdc] {
    require_file $path
}

# Design and views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                   SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
        set path $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
        require_file $path
        read_liberty $path
    }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {[catch {read_def $layout} message]} {
    puts "FAIL: power: $layout does not read: $message"
    exit 1
}
if {[catch {read_sdc $sdc} message]} {
    puts "FAIL: power: $sdc does not read: $message"
    exit 1
}
set_propagated_clock [all_clocks]

# Parasitics
if {$spef ne ""} {
    require_file $spef
    read_spef $spef
    set parasitics extracted
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics estimated
}

# Activity
if {[catch {read_vcd -scope $scope $vcd} message]} {
    puts "FAIL: power: $vcd does not read: $message"
    exit 1
}
report_activity_annotation > $out/power_${window}_annotation.txt

# Power by group
report_power > $out/power_${window}.txt
set groups [dict create]
foreach line [split [read [set handle [open $out/power_${window}.txt]]] "\n"] {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
            -> group internal switching leakage total]} {
        dict set groups $group $total
    }
}
close $handle
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
        puts "FAIL: power: report_power has no $group row"
        exit 1
    }
}
set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
set summary [open $out/power_${window}_summary.txt w]
puts $summary "window $window"
puts $summary "parasitics $parasitics"
foreach group {Sequential Combinational Clock Macro Pad Total} {
    puts $summary "[string tolower $group]_w [dict get $groups $group]"
}
puts $summary "cells_w $cells"
close $summary
puts "power $window: done"
