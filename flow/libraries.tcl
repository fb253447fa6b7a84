# Slow-corner views of the cells and macros
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}

foreach vt {RVT LVT SLVT} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}

# Cells that repairs must not use: the weakest sizes, flops without a scan twin, falling-edge
# flops, latches and clock gates other than the ones already placed
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DHL* DLL* ICG*}
