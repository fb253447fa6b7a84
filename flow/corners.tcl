# Slow and fast views of the cells, with the macros' one view in both
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
}

# Cells that repairs must not use, as at placement, except the delay cells, which hold repair
# needs at the macro inputs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DHL* DLL* ICG*}
unset_dont_use {HB*xp67_ASAP7*}
