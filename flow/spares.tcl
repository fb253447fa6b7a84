# Spare cells, placed and fixed before global placement (Jablonec-PRQ floorplan, Spare cells)
# Sourced by place.tcl with the floorplan loaded. Every cluster holds the cells in
# $spare_cluster, on the free row sites nearest its centre. Centres lie on a grid of
# $spare_pitch over the core, and more are added where row area is still farther than
# $spare_cover from every centre (channels between macros).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Free row intervals
# A row loses the span of every macro with its halo, every placement blockage and every
# cell already placed (taps). Intervals are kept per row as {x0 x1} pairs in DBU.
proc blocked_boxes {block halo} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# The clock tree stage puts the root gates and the first clock buffers in the top rows under
# each clock port. A cluster there pushed a root gate's first BUFx12 18 um away, where the
# ICGx1 drove it at 63 ps, so that band takes no spares.
proc clock_root_boxes {block reach depth} {
    set boxes {}
    set core [$block getCoreArea]
    foreach name {core_clk reg_clk} {
        set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        lappend boxes [list [expr {$x - $reach}] [expr {[$core yMax] - $depth}] [expr {$x + $reach}] [$core yMax]]
    }
    return $boxes
}

proc cut_interval {intervals x0 x1} {
    set kept {}
    foreach interval $intervals {
        lassign $interval a b
        if {$x1 <= $a || $x0 >= $b} {
            lappend kept $interval
            continue
        }
        if {$x0 > $a} {
            lappend kept [list $a $x0]
        }
        if {$x1 < $b} {
            lappend kept [list $x1 $b]
        }
    }
    return $kept
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box yMin] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
}

proc row_intervals {boxes} {
    global rows
    set intervals [dict create]
    foreach entry $rows {
        set box [[lindex $entry 0] getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set row_free [list [list [$box xMin] [$box xMax]]]
        foreach blocked $boxes {
            lassign $blocked bx0 by0 bx1 by1
            if {$by1 <= $y0 || $by0 >= $y1} continue
            set row_free [cut_interval $row_free $bx0 $bx1]
        }
        dict set intervals [dict size $intervals] $row_free
    }
    return $intervals
}

# Row area holds the cells that the spares must reach, and free holds the sites left to them.
set boxes [blocked_boxes $block [expr {round($macro_halo * $dbu)}]]
set row_area [row_intervals $boxes]
set free [row_intervals [concat $boxes \
    [clock_root_boxes $block [expr {round($spare_clock_reach * $dbu)}] [expr {round($spare_clock_depth * $dbu)}]]]]
set site_width [lindex $rows 0 3]
set row_height [expr {[lindex $rows 1 1] - [lindex $rows 0 1]}]

# Nearest free spot for a cell of width w to (x, y), searching rows outwards from y
proc free_spot {width x y} {
    global rows free site_width
    set best ""
    set best_cost inf
    foreach index [lsort -integer [dict keys $free]] {
        set row_y [lindex $rows $index 1]
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_cost} continue
        set row_x [lindex $rows $index 4]
        foreach interval [dict get $free $index] {
            lassign $interval a b
            set left [expr {min(max($x - $width / 2, $a), $b - $width)}]
            set left [expr {$row_x + (($left - $row_x + $site_width - 1) / $site_width) * $site_width}]
            if {$left + $width > $b} {
                set left [expr {$left - $site_width}]
            }
            if {$left < $a} continue
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $index $left]
            }
        }
    }
    return $best
}

proc take_spot {index left width} {
    global free
    dict set free $index [cut_interval [dict get $free $index] $left [expr {$left + $width}]]
}

# Cluster
# Cells go in the order of $spare_cluster, the flops first, so the larger cells sit near
# the centre. Each tie cell holds the inputs of the cells listed after it up to the next.
set spare_count 0
set spare_centres {}
set spare_insts {}
set spare_nets {}

proc place_cluster {cluster x y} {
    global block db rows spare_cluster spare_count spare_centres spare_insts spare_nets
    set tie_net ""
    set ties 0
    foreach {master_name count} $spare_cluster {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set kind [string tolower [lindex [split $master_name _] 0]]
        set width [$master getWidth]
        for {set n 0} {$n < $count} {incr n} {
            set spot [free_spot $width $x $y]
            if {$spot eq ""} {
                error "spares: no room for $master_name of cluster $cluster"
            }
            lassign $spot index left
            take_spot $index $left $width
            set name [expr {[string match TIE* $master_name] ? "spare_${cluster}_tie$ties" : "spare_${cluster}_${kind}_$n"}]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [lindex $rows $index 2]
            $inst setLocation $left [lindex $rows $index 1]
            $inst setPlacementStatus LOCKED
            lappend spare_insts $inst
            if {[string match TIE* $master_name]} {
                set tie_net [odb::dbNet_create $block "spare_${cluster}_tie${ties}_net"]
                incr ties
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                lappend spare_nets $tie_net
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            incr spare_count
        }
    }
    lappend spare_centres [list $x $y]
}

# Grid of centres
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set cover [expr {round($spare_cover * $dbu)}]
set cluster 0

proc on_free_row {x y} {
    global rows free row_height
    foreach index [dict keys $free] {
        set row_y [lindex $rows $index 1]
        if {$y < $row_y || $y >= $row_y + $row_height} continue
        foreach interval [dict get $free $index] {
            lassign $interval a b
            if {$x >= $a && $x < $b} {
                return 1
            }
        }
    }
    return 0
}

for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {[on_free_row $x $y]} {
            place_cluster $cluster $x $y
            incr cluster
        }
    }
}
set grid_clusters $cluster

# Cover
# Row area is sampled every $spare_sample; the sample farthest from every centre gets a
# cluster on the free sites nearest it until none is farther than $spare_cover.
set samples {}
set step [expr {round($spare_sample * $dbu)}]
foreach index [lsort -integer [dict keys $row_area]] {
    if {$index % 5} continue
    set y [expr {[lindex $rows $index 1] + $row_height / 2}]
    foreach interval [dict get $row_area $index] {
        lassign $interval a b
        for {set x [expr {$a + $step / 2}]} {$x < $b} {incr x $step} {
            lappend samples [list $x $y]
        }
    }
}

proc farthest_sample {samples} {
    global spare_centres
    set worst -1
    set worst_point ""
    foreach point $samples {
        lassign $point x y
        set nearest inf
        foreach centre $spare_centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point $point
        }
    }
    return [list $worst $worst_point]
}

while 1 {
    lassign [farthest_sample $samples] distance point
    if {$distance <= $cover} break
    place_cluster $cluster {*}$point
    incr cluster
}

# Repair and the router leave them as they are.
global_connect
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts [format "spares: %d clusters (%d on the grid), %d cells, farthest row sample %.1f um from a centre" \
    $cluster $grid_clusters $spare_count [expr {$distance / double($dbu)}]]
