proc read_kit {{corners {slow fast}}} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x64.lef

  # the SRAM has one view, so both corners read it
  define_corners {*}$corners
  set processes {slow SS typical TT fast FF}
  foreach corner $corners {
    set process [dict get $processes $corner]
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz]
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  }

  source $platform/setRC.tcl
}

# cells barred from placement and repair, as in synthesis; the hold buffers are freed,
# since they pad the many short shift paths in far less area than plain buffers
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* DFFHQN* DFFLQN*}
  unset_dont_use HB*_ASAP7_75t_L
}
