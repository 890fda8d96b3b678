# ASAP7 views, read where the platform keeps them

set platform_dir $::env(PLATFORM_DIR)
set sram_masters {fakeram7_256x32 fakeregfile_64x64}

proc read_platform {} {
  global platform_dir sram_masters

  # technology, cells, SRAM abstracts
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_platform_liberty
}

proc read_platform_liberty {} {
  global platform_dir sram_masters

  # Slow corner, every flavour, so that any netlist links. The kit's
  # SIMPLE views carry timing groups on outputs that the reader skips.
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }

  # SRAM timing without internal power
  foreach master $sram_masters {
    read_liberty $::env(SRAM_LIB_DIR)/$master.lib
  }
}

# Cells the repair and the tree may not use. The platform bars the
# smallest drives and the scan flops and clock gates, which we place
# ourselves, and DFFHQx4 has no scan twin.
proc set_flow_dont_use {patterns} {
  foreach pattern $patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Wire parasitics before routing, from the platform's correlation
proc set_placement_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
