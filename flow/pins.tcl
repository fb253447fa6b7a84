# Pin placement
# Each edge holds its interfaces in bus order, spread evenly. Pins beside a macro that sits
# flush with the edge go on the upper horizontal layer, because the macro blocks M1 to M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Port names of a bus in bit order, or the scalar port itself
proc bits_of {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
            lappend bits [list $index $port]
        }
    }
    if {![llength $bits]} {
        error "pin placement: no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# y spans of macros that touch the west or east edge
proc flush_spans {side} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {($side eq "west" && [$box xMin] <= [$core xMin]) || ($side eq "east" && [$box xMax] >= [$core xMax])} {
            lappend spans [list [$box yMin] [$box yMax]]
        }
    }
    return $spans
}

# Spreads the ports evenly over one edge between two coordinates.
proc place_edge {side ports from to layers} {
    global die_width die_height dbu
    set spans [flush_spans $side]
    set step [expr {($to - $from) / double([llength $ports])}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % 2}]]
        switch $side {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            north { set location [list $along $die_height] }
        }
        foreach span $spans {
            lassign $span low high
            if {$along * $dbu >= $low && $along * $dbu <= $high} {
                set layer [lindex $layers end]
            }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc ports_of {names} {
    set ports {}
    foreach name $names {
        lappend ports {*}[bits_of $name]
    }
    return $ports
}

# Top of the macro field
set field_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set field_top [expr {max($field_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}

# West: page requests above the reverse map, root-port responses north of them
set west [ports_of {pr_valid pr_ready pr_data rp_valid rp_ready rp_data}]
place_edge west $west [expr {$field_top + $pin_margin}] [expr {$die_height - $pin_margin}] $west_east_layers

# East: command queue beside the forward map, fabric writes beside the staging buffer
set queue [ports_of {cq_valid cq_ready cq_data}]
place_edge east $queue $pin_margin [expr {$field_top - $pin_margin}] $west_east_layers
set fabric [ports_of {fw_valid fw_ready fw_addr fw_data}]
place_edge east $fabric [expr {$field_top + $pin_margin}] [expr {$die_height - $pin_margin}] $west_east_layers

# North: scan inputs, register port, clocks and resets, events, scan outputs
set north [ports_of {
    scan_in test_mode scan_en reg_req reg_write reg_addr reg_wdata
    core_rst_n core_clk reg_clk reg_rst_n reg_ack reg_rdata evt_valid evt_ready evt_data scan_out
}]
place_edge north $north $pin_margin [expr {$die_width - $pin_margin}] $north_layers

# Every port must have a place.
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pin placement: [$bterm getName] has no pin"
    }
}
