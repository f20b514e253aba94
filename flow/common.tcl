# ASAP7 platform settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Liberty sets by corner
set corner_tag(SS) SS
set corner_tag(TT) TT
set corner_tag(FF) FF

proc cell_libraries {corner vt_list} {
    global lib_dir corner_tag
    set tag $corner_tag($corner)
    set files {}
    foreach vt $vt_list {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    return $files
}

# SRAM macros (one typical view, used at every corner)
set macro_masters {fakeram7_64x28 fakeregfile_128x64}
set macro_libraries {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libraries $lib_dir/$master.lib
    lappend macro_lefs $lef_dir/$master.lef
}

# Vt suffixes of the cell names
set vt_suffix(LVT) L
set vt_suffix(RVT) R
set vt_suffix(SLVT) SL

proc cell_lefs {vt_list} {
    global lef_dir vt_suffix
    set files {}
    foreach vt $vt_list {
        lappend files $lef_dir/asap7sc7p5t_28_$vt_suffix($vt)_1x_220121a.lef
    }
    return $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and scan and clock-gate cells are placed by the flow or the RTL only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}

# Repair after scan insertion may size scan flops and clock gates, which synthesis leaves at x1.
set repair_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4_* DFFLQ* DHL* DLL*}

# Tie and buffer cells
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set port_buffer_cell BUFx4_ASAP7_75t_L

# Plain flop to scan flop
set scan_twin(DFFHQNx1) SDFHx1
set scan_twin(DFFHQNx2) SDFHx2
set scan_twin(DFFHQNx3) SDFHx3

# Pin and routing layers
set pin_layer_horizontal M4
set pin_layer_vertical M5
set min_signal_layer M2
set min_clock_layer M4

# Track grid of the pin layers
set m4_pitch 0.048
set m4_offset 0.012
set m5_pitch 0.048
set m5_offset 0.012

# Supply nets
set power_net VDD
set ground_net VSS
