# Scan chains stitched by location, one set per clock domain
# Each domain's scan flops are ordered along a serpentine of thin horizontal bands and cut
# into equal chains, so every chain stays within one region. SDFH has QN only, so every
# stage inverts. scan_en then gets a buffer tree by location.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock root of a net, through clock gates, buffers and inverters
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Scan flops by domain
set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # Spare scan flops stay out of the chains until a change joins them.
    if {[string match spare_* [$inst getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set location [$inst getLocation]
    dict lappend domain_flops $root [list $inst [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]]
}

foreach domain [dict keys $domain_flops] {
    if {![dict exists $scan_chains $domain]} {
        error "scan stitch: flops on $domain, which has no chains"
    }
}

# Chains
foreach {domain chains} $scan_chains {
    if {![dict exists $domain_flops $domain]} {
        error "scan stitch: no scan flops on $domain"
    }
    set ordered {}
    set bands [dict create]
    foreach flop [dict get $domain_flops $domain] {
        dict lappend bands [expr {int([lindex $flop 2] / $scan_band_height)}] $flop
    }
    foreach band [lsort -integer [dict keys $bands]] {
        set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -real $direction -index 1 [dict get $bands $band]]
    }

    set count [llength $chains]
    set total [llength $ordered]
    set length [expr {($total + $count - 1) / $count}]
    # An overlong chain is stitched all the same and reported; the floorplan check fails on it.
    if {$length > $scan_chain_limit} {
        puts "scan stitch: $domain needs chains of $length flops, over the limit of $scan_chain_limit"
    }

    set first 0
    foreach chain $chains {
        set last [expr {min($first + $length, $total) - 1}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        for {set index $first} {$index <= $last} {incr index} {
            set inst [lindex $ordered $index 0]
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
                $output connect $net
            }
        }

        # The chain's output port leaves its tie cell for the last stage's net.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$port getNet]
        $port disconnect
        $port connect $net
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            set loads [expr {[llength [$old_net getITerms]] - 1}]
            set tie [driver_of $old_net]
            if {$loads == 0 && $tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$tie getInst]
                odb::dbNet_destroy $old_net
            }
        }

        puts "scan chain $chain: $domain, [expr {$last - $first + 1}] flops"
        set first [expr {$last + 1}]
    }
}

# scan_en buffer tree
# Timing-driven placement usually buffers scan_en already. Where the port still drives more
# loads than the bound, each level gives every tile its own buffer at the centre of its loads.
proc buffer_by_tiles {net tile buffer level} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set size [expr {int($tile * $dbu)}]
    set tiles [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend tiles "[expr {$x / $size}] [expr {$y / $size}]" [list $iterm $x $y]
    }
    set index 0
    dict for {key loads} $tiles {
        set name "scan_en_tree_${level}_$index"
        set branch [odb::dbNet_create $block $name]
        set inst [odb::dbInst_create $block $buffer ${name}_buffer]
        set x_sum 0
        set y_sum 0
        foreach load $loads {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $branch
            incr x_sum $x
            incr y_sum $y
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $branch
        $inst setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
        $inst setPlacementStatus PLACED
        incr index
    }
    return $index
}

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set tile $scan_enable_tile
set level 1
while {[llength [$scan_enable getITerms]] > $scan_enable_fanout} {
    set buffers [buffer_by_tiles $scan_enable $tile $buffer $level]
    puts "scan_en tree level $level: $buffers buffers"
    set tile [expr {$tile * 4}]
    incr level
}

# Depth and widest fan-out of the scan_en tree
set nets [list $scan_enable]
set depth 0
set widest 0
set buffers 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set widest [expr {max($widest, [llength [$net getITerms]])}]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
                incr buffers
                lappend next [[$iterm getInst] findITerm Y]
            }
        }
    }
    set nets [lmap output $next {$output getNet}]
    incr depth
}
puts "scan_en tree: $buffers buffers and inverters in $depth levels, widest fan-out $widest"
global_connect
