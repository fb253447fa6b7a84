# Macro placement
# Every pair stands around one pin channel: the left macro is mirrored (MY) so that both pin
# edges face the channel. Macros are found by master and unit name, in index order.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master pattern count {except ""}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $master || ![string match $pattern $name]} continue
        if {$except ne "" && [string match $except $name]} continue
        lappend found $inst
    }
    if {$count > 0 && [llength $found] != $count} {
        error "macro placement: [llength $found] instances of $master match $pattern, $count expected"
    }
    set sorted {}
    foreach inst $found {
        lappend sorted [list [$inst getName] $inst]
    }
    return [lmap entry [lsort -dictionary -index 0 $sorted] {lindex $entry 1}]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Macro pins reach the M4 tracks only when the macro stands on the M4 pitch in y, so every
# row of macros is raised onto it.
proc on_pin_track {y} {
    set pitch 0.048
    format %.3f [expr {ceil($y / $pitch - 1e-6) * $pitch}]
}

# A mirrored macro's pins are reached cleanly where an M5 track runs along their outer edge,
# and with a track inside them the router's vias crowd the macro's M4 obstruction. Each
# tracker pair moves right onto such a column.
proc on_pin_column {x width} {
    set pitch 0.048
    set offset 0.012
    set edge [expr {ceil(($x + $width - $offset) / $pitch - 1e-6) * $pitch + $offset}]
    format %.3f [expr {$edge - $width}]
}

# Places a pair from its left edge x, bottom y and channel width.
proc place_pair {left right x y channel} {
    lassign [macro_size $left] width
    set x [format %.3f $x]
    set y [format %.3f $y]
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0 -exact
    $left setPlacementStatus FIRM
    $right setPlacementStatus FIRM
}

# Soft blockage over the open ends of a pair's channel, within the core
proc block_mouths {left y height channel depth ends} {
    global core_bottom core_top
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x1 [expr {[[$left getBBox] xMax] / double($dbu)}]
    set x2 [expr {$x1 + $channel}]
    if {"bottom" in $ends && $y > $core_bottom} {
        create_blockage -region [list $x1 [expr {max($core_bottom, $y - $depth)}] $x2 $y] -soft
    }
    if {"top" in $ends && $y + $height < $core_top} {
        create_blockage -region [list $x1 [expr {$y + $height}] $x2 [expr {min($core_top, $y + $height + $depth)}]] -soft
    }
}

# Maps along the south edge
set reverse_map [macros_of fakeram_256x128 u_rmap.* 4]
set forward_map [macros_of fakeram_256x128 u_fmap.* 4]
lassign [macro_size [lindex $reverse_map 0]] ram_width ram_height
set ram_pair_width [expr {2 * $ram_width + $ram_channel}]
set field_pairs [list \
    [lrange $reverse_map 0 1] $core_left \
    [lrange $reverse_map 2 3] [expr {$core_left + $ram_pair_width}] \
    [lrange $forward_map 0 1] [expr {$core_right - 2 * $ram_pair_width}] \
    [lrange $forward_map 2 3] [expr {$core_right - $ram_pair_width}]]
foreach {pair x} $field_pairs {
    place_pair {*}$pair $x $core_bottom $ram_channel
    block_mouths [lindex $pair 0] $core_bottom $ram_height $ram_channel $mouth_depth top
}

# Descriptor staging against the east edge, two pairs stacked above the forward map
# The pairs share one channel, which opens to the north only.
set staging [macros_of fakeregfile_64x64 * 4]
lassign [macro_size [lindex $staging 0]] stage_width stage_height
set stage_x [expr {$core_right - 2 * $stage_width - $bank_channel}]
set stage_y [on_pin_track [expr {$core_bottom + $ram_height + 2 * $macro_halo}]]
foreach {left right} $staging {
    place_pair $left $right $stage_x $stage_y $bank_channel
    set stage_top [expr {$stage_y + $stage_height}]
    set stage_y [on_pin_track [expr {$stage_top + 2 * $macro_halo}]]
}
block_mouths $left [expr {$stage_top - $stage_height}] $stage_height $bank_channel $mouth_depth top

# Tracker banks in rows of pairs above the field, ring tables east of the lowest row
# The banks take one row if it fits west of the ring tables, else two rows of half each,
# with the crossbar band between them.
set rings [macros_of fakeregfile_128x64 u_ring.* 2]
set banks [macros_of fakeregfile_128x64 u_tracker.* 0]
if {[llength $banks] % 2} {
    error "macro placement: [llength $banks] tracker banks do not form pairs"
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_count [expr {[llength $banks] / 2}]
set ring_x [expr {$stage_x - $bank_pair_gap - $bank_pair_width}]
set room [expr {$ring_x - $bank_pair_gap - $core_left}]
set row_count [expr {$pair_count * ($bank_pair_width + $bank_pair_gap) - $bank_pair_gap <= $room ? 1 : 2}]
set row_pairs [expr {($pair_count + $row_count - 1) / $row_count}]
set row_width [expr {$row_pairs * ($bank_pair_width + $bank_pair_gap) - $bank_pair_gap}]
if {$row_width > $room} {
    error "macro placement: the tracker rows do not fit west of the ring tables"
}
set field_centre [expr {($core_left + $core_right) / 2}]
set row_x [expr {min($field_centre - $row_width / 2, $ring_x - $bank_pair_gap - $row_width - 0.048 * $row_pairs)}]
set bank_y [on_pin_track [expr {$core_bottom + $ram_height + $field_band}]]
if {$bank_y + $row_count * $bank_height + ($row_count - 1) * $crossbar_band > $core_top + 1e-6} {
    error "macro placement: the tracker rows do not fit under the north edge"
}

foreach {left right} $rings {
    place_pair $left $right $ring_x $bank_y $bank_channel
    block_mouths $left $bank_y $bank_height $bank_channel $mouth_depth {bottom top}
}
for {set row 0} {$row < $row_count} {incr row} {
    set bank_x $row_x
    foreach {left right} [lrange $banks [expr {2 * $row * $row_pairs}] [expr {2 * ($row + 1) * $row_pairs - 1}]] {
        set bank_x [on_pin_column $bank_x $bank_width]
        place_pair $left $right $bank_x $bank_y $bank_channel
        block_mouths $left $bank_y $bank_height $bank_channel $mouth_depth {bottom top}
        set bank_x [expr {$bank_x + $bank_pair_width + $bank_pair_gap}]
    }
    set bank_y [on_pin_track [expr {$bank_y + $bank_height + $crossbar_band}]]
}
