# ==========================================================================
# asap7.tcl
# Kit paths, libraries and cell choices
# ==========================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Standard cell Liberty by corner and threshold voltage
set std_libs [dict create]
foreach corner {SS TT FF} {
    foreach vt {LVT SLVT} {
        dict set std_libs $corner $vt [list \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
}

# Cell choices
set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_L
set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}
set port_buffer  BUFx2_ASAP7_75t_L
set fill_cells   {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Wire parasitics for placement, from the platform's correlation
set wire_rc_script $platform/setRC.tcl
