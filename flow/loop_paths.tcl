# Worst setup path of each one-cycle loop at SS, from the loop's registers back to them
source flow/libraries.tcl
set database $::env(LOOP_DB)
set parasitics $::env(LOOP_SPEF)
set out $::env(LOOP_OUT)
set_thread_count $::env(NUM_CORES)

file delete -force $out
foreach file [list $database $parasitics] {
    if {![file isfile $file]} {
        puts "FAIL: loop paths: $file is missing"
        exit 1
    }
}

read_db $database
set block [ord::get_db_block]
read_sdc $::env(CONSTRAINTS)_func.sdc
set_propagated_clock [all_clocks]

# Parasitics against the layout
# OpenROAD's SPEF names every signal net and every instance in its name map, so the file of
# another layout shows up as names that the database lacks or as other counts.
set spef [open $parasitics]
set design ""
while {[gets $spef line] >= 0 && $line ne "*NAME_MAP"} {
    regexp {^\*DESIGN "(.*)"$} $line -> design
}
set spef_instances 0
set spef_nets 0
set unknown_names {}
while {[gets $spef line] >= 0} {
    if {$line eq ""} {
        continue
    }
    if {![regexp {^\*[0-9]+ (\S+)$} $line -> name]} {
        break
    }
    set name [regsub -all {\\(.)} $name {\1}]
    if {[$block findInst $name] ne "NULL"} {
        incr spef_instances
    } elseif {[$block findNet $name] ne "NULL"} {
        incr spef_nets
    } else {
        lappend unknown_names $name
    }
}
close $spef

set db_instances [llength [$block getInsts]]
set db_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        incr db_nets
    }
}
puts "parasitics: design \"$design\", $spef_instances instances and $spef_nets nets of $db_instances and $db_nets,\
    [llength $unknown_names] names not in the database"
if {$design ne [$block getName] || $spef_instances != $db_instances || $spef_nets != $db_nets || [llength $unknown_names]} {
    puts "FAIL: loop paths: $parasitics does not belong to $database ([$block getName],\
        first names not found: [lrange $unknown_names 0 4])"
    exit 1
}

read_spef $parasitics

# Drivers without parasitics
# Dangling outputs (spare cells, unread macro bits, unused ports) have no wire to extract and
# are left out. Any other unannotated driver means the SPEF does not fit the layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        set net unknown
    } else {
        set net [get_nets -quiet -of_objects $driver]
    }
    if {$net eq "unknown" || ($net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] +
        [llength [get_ports -quiet -of_objects $net]] > 1)} {
        incr unannotated
        if {$unannotated <= 5} {
            puts "unannotated: $name"
        }
    }
}
puts "parasitics: $unannotated unannotated drivers with loads"
if {$unannotated > 0} {
    puts "FAIL: loop paths: $unannotated driven nets of $database have no parasitics in $parasitics"
    exit 1
}

proc pin_name {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return $name
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

# Loops
set period [format %.1f [get_property [get_clocks core_clk] period]]
set lines {}
set failures {}
foreach {loop patterns} $::env(LOOP_LIST) {
    set registers {}
    foreach pattern $patterns {
        set cells [get_cells -quiet $pattern]
        if {$cells eq ""} {
            lappend failures "$loop: $pattern matches no register"
        }
        lappend registers {*}$cells
    }
    if {$registers eq ""} {
        continue
    }

    # Every match must be a flop with one clock pin and one D pin.
    set clock_pins [get_pins -quiet -of_objects $registers -filter "is_register_clock == 1"]
    set data_pins [get_pins -quiet -of_objects $registers -filter "name == D"]
    set count [llength $registers]
    if {[llength $clock_pins] != $count || [llength $data_pins] != $count} {
        lappend failures "$loop: $count cells matched with [llength $clock_pins] clock pins and [llength $data_pins] D pins"
        continue
    }

    set paths [find_timing_paths -from $clock_pins -to $data_pins -path_delay max -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    puts "$loop: $count registers, [llength $paths] endpoints reached from them"
    if {$paths eq ""} {
        lappend failures "$loop: no path from its $count registers back to them"
        continue
    }

    set worst [lindex $paths 0]
    set start [get_property $worst startpoint]
    set arrival [get_property $worst arrival]
    set delay [expr {$arrival - [get_property $start arrival_max_rise]}]

    # The bypass sources outside the loop can end worse at the same inputs, so that path is kept beside it.
    set entry [find_timing_paths -to $data_pins -path_delay max]
    lappend lines [format "%s\t%.1f\t%.1f\t%.1f\t%d\t%d\t%s\t%s\t%.1f\t%s" $loop [get_property $worst slack] $arrival \
        $delay $count [llength $paths] [pin_name $start] [pin_name [get_property $worst endpoint]] \
        [get_property $entry slack] [pin_name [get_property $entry startpoint]]]
    report_checks -from $clock_pins -to $data_pins -path_delay max -format full_clock_expanded
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: loop paths: $failure"
    }
    exit 1
}

set file [open $out w]
puts $file "# configuration $::env(LOOP_CONFIG), design [$block getName], period $period ps"
puts $file "# database $database"
puts $file "# parasitics $parasitics"
puts $file "# loops [dict keys $::env(LOOP_LIST)]"
puts $file "# loop\tslack\tarrival\tclock pin to D\tregisters\tendpoints\tstartpoint\tendpoint\tslack from anywhere\tits startpoint (ps)"
puts $file [join $lines \n]
close $file
puts "loop paths: $out"
