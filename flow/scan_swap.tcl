# Scan flops in place of the plain ones
# ASAP7's DFFHQNx* has a scan twin SDFHx* of the same drive with the same CLK, D and QN pins.
# Synchronizer stages stay plain and out of the chains. SI is left open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
    set name [$inst getName]
    if {[string match *u_sync* $name] || [string match *sync_stage* $name]} {
        incr kept
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flops swapped, $kept synchronizer stages kept"
