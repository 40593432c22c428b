# Views, corners and parasitics for OpenROAD sessions
source flow/lib/platform.tcl

set_thread_count $::env(FLOW_THREADS)

# The kit's Liberty has timing groups from output ports (STA-1212).
suppress_message STA 1212

proc read_views {vts {corners {slow fast}}} {
  read_lef $::tech_lef
  foreach vt $vts {
    read_lef [cell_lef $vt]
  }
  read_lef $::macro_lef

  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vts {
      foreach lib [cell_libs $corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    # The SDC drives the ports from an RVT buffer.
    if {"R" ni $vts} {
      read_liberty -corner $corner [lsearch -inline [cell_libs $corner R] *INVBUF*]
    }
    # the SRAM has a typical view only, used at both corners
    read_liberty -corner $corner $::macro_lib
  }
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  # M8 and M9 have no resistance in the platform, which stops power grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  # Clock nets are estimated on M5 rather than the platform's 51 ohm/um average.
  set_wire_rc -clock -layer M5
}

# The stage's database, its constraints and wire parasitics
proc load_stage {vts db_file {corners {slow fast}}} {
  read_views $vts $corners
  if {[file extension $db_file] eq ".v"} {
    read_verilog $db_file
    link_design $::design
  } else {
    read_db $db_file
  }
  read_constraints
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  set_parasitics
}

proc save_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb
}
