# Scan chains ordered by clock leaf, once the clock tree stands
# Placement stitched each chain along its band by location, so neighbours in a chain often hang
# on different leaves of the tree. A shift path between two flops of one leaf always met hold,
# but a third of the paths between leaves needed hold buffers, about 3,000 in all, also where
# the capturing leaf came 10 ps early: past their last shared tree net the two clock paths take
# the early and the late derate, which costs a tenth of the paths' length apart. Each chain keeps
# its flops and ports, and its flops are regrouped so that every leaf's flops follow one
# another. The next leaf is the one with the least distance plus a price on the hold that the
# path between the two leaves is foretold to need, from the clock arrival at SS of both leaves
# and of their last shared net.
set restitch_price 3.0
set restitch_tolerance 10

proc scan_successor {net} {
    set queue [list $net]
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Clock nets above a leaf, from the leaf up, with the arrival at each net's driver
proc clock_ancestors {net} {
    set chain {}
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend chain [list [$net getName] [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] arrival_max_rise]]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return $chain
}

# Hold that a shift path from leaf a into leaf b is foretold to need, in ps at SS
proc leaf_hold_need {a b} {
    upvar leaf_arrival arrival leaf_up up
    set shared 0
    foreach pair [dict get $up $a] {
        set shared_of([lindex $pair 0]) [lindex $pair 1]
    }
    foreach pair [dict get $up $b] {
        if {[info exists shared_of([lindex $pair 0])]} {
            set shared [lindex $pair 1]
            break
        }
    }
    set launch [dict get $arrival $a]
    set capture [dict get $arrival $b]
    expr {max(0.0, $capture - $launch + 0.05 * ($launch + $capture - 2 * $shared) - $::restitch_tolerance)}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set restitched_links 0
set leaf_links_before 0
set leaf_links_after 0
foreach {domain chains} $scan_chains {
    foreach chain $chains {
        # Chain as stitched
        set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        set next [scan_successor $input_net]
        while {[llength $next] == 1} {
            set inst [[lindex $next 0] getInst]
            lappend flops $inst
            set next [scan_successor [[$inst findITerm QN] getNet]]
        }
        if {[llength $next] > 1} {
            error "scan restitch: chain $chain forks after [llength $flops] flops"
        }
        set port [$block findBTerm "scan_out\[$chain\]"]

        # Leaves of the chain, with their clock arrival, middle and the tree above them
        set leaf_flops [dict create]
        set leaf_arrival [dict create]
        set leaf_up [dict create]
        set leaf_order {}
        set previous ""
        foreach inst $flops {
            set net [[$inst findITerm CLK] getNet]
            set leaf [$net getName]
            if {![dict exists $leaf_flops $leaf]} {
                dict set leaf_arrival $leaf [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
                dict set leaf_up $leaf [clock_ancestors $net]
                lappend leaf_order $leaf
            }
            dict lappend leaf_flops $leaf $inst
            if {$previous ne "" && $leaf ne $previous} {
                incr leaf_links_before
            }
            set previous $leaf
        }
        set leaf_x [dict create]
        set leaf_y [dict create]
        dict for {leaf members} $leaf_flops {
            set x 0
            set y 0
            foreach inst $members {
                lassign [$inst getLocation] left bottom
                set x [expr {$x + $left}]
                set y [expr {$y + $bottom}]
            }
            dict set leaf_x $leaf [expr {$x / double([llength $members]) / $dbu}]
            dict set leaf_y $leaf [expr {$y / double([llength $members]) / $dbu}]
        }

        # Leaves picked one after another, from the one that held the chain's first flop
        set current [lindex $leaf_order 0]
        set remaining [lrange $leaf_order 1 end]
        set order [list $current]
        while {[llength $remaining]} {
            set best ""
            set best_cost 1e9
            foreach leaf $remaining {
                set distance [expr {abs([dict get $leaf_x $leaf] - [dict get $leaf_x $current]) + \
                    abs([dict get $leaf_y $leaf] - [dict get $leaf_y $current])}]
                if {$distance - $best_cost > 0} continue
                set cost [expr {$distance + $restitch_price * [leaf_hold_need $current $leaf]}]
                if {$cost < $best_cost} {
                    set best $leaf
                    set best_cost $cost
                }
            }
            lappend order $best
            set index [lsearch -exact $remaining $best]
            set remaining [lreplace $remaining $index $index]
            set current $best
        }

        # Flops of a leaf from the side of the last leaf towards the next
        set ordered {}
        foreach leaf $order position [lrange $order 1 end] {
            set members {}
            foreach inst [dict get $leaf_flops $leaf] {
                lappend members [list $inst [lindex [$inst getLocation] 0]]
            }
            set direction -increasing
            if {$position ne "" && [dict get $leaf_x $position] < [dict get $leaf_x $leaf]} {
                set direction -decreasing
            }
            foreach member [lsort -integer $direction -index 1 $members] {
                lappend ordered [lindex $member 0]
            }
        }
        incr leaf_links_after [expr {[llength $order] - 1}]

        # Stitched again
        set net [[[lindex $flops 0] findITerm SI] getNet]
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {[$si getNet] ne $net} {
                $si disconnect
                $si connect $net
                incr restitched_links
            }
            set net [[$inst findITerm QN] getNet]
        }
        # The port itself moves to the new last flop. A buffer on the way to it may also drive
        # logic, so moving that buffer's input would change what the logic reads.
        if {[$port getNet] ne $net} {
            $port disconnect
            $port connect $net
        }
        puts "scan restitch: chain $chain, [llength $ordered] flops on [llength $order] leaves"
    }
}
puts "scan restitch: $restitched_links links changed, links between leaves $leaf_links_before before and $leaf_links_after after"

# Repeaters that placement put on the old links and that now drive nothing
set removed 1
set dangling 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
        if {[llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            incr dangling
        }
    }
}
puts "scan restitch: $dangling repeaters left without loads removed"
