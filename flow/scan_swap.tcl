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

# Clock gate test enables
# Synthesis ties the test enable of the gates that it infers low, which stops most of the
# clock in shift. Every gate's SE goes to scan_en, and ties left without a load go.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr rewired
}

set ties_removed 0
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm L]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr ties_removed
}

puts "scan swap: $rewired clock gate test enables moved to scan_en, $ties_removed ties removed"
