# ASAP7 views, read where the platform keeps them

set platform_dir $::env(PLATFORM_DIR)
set sram_masters {fakeram7_256x32 fakeregfile_64x64}

proc read_platform {} {
  read_platform_lef
  read_platform_liberty
}

proc read_platform_lef {} {
  global platform_dir sram_masters

  # technology, cells, SRAM abstracts
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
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

# Liberty by corner, every flavour in each. The file set is the one that
# sign-off reads. The SRAMs have a typical view only, which serves every
# corner under the SDC's own derates.
set corner_tags {slow SS typical TT fast FF}
set corner_files {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

proc read_corner_liberty {corners} {
  global platform_dir sram_masters corner_tags corner_files

  # The fast SIMPLE views split some XOR and half-adder arcs differently
  # from the slow ones (STA 1111), and the SRAM view is read once a corner
  # under one library name (STA 1140).
  foreach id {1111 1140 1212} {
    suppress_message STA $id
  }
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt {RVT LVT SLVT} {
      dict for {part ending} $corner_files {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${part}_${vt}_${tag}_nldm_$ending
      }
    }
    foreach master $sram_masters {
      read_liberty -corner $corner $::env(SRAM_LIB_DIR)/$master.lib
    }
  }
}
