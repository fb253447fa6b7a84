# Picture of the routed design, without the power grid and the fillers
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(RESULTS_DIR)/6_final.def

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
save_image -resolution 0.25 [file normalize $::env(RESULTS_DIR)/6_final.png]
