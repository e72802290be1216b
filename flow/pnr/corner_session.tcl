# Timing sessions at named corners
# Sourced by the power recovery and the hold stage. The caller sets
# library_dir, and the environment names MODE_SDC.

# Read the libraries of the named corners
# Each corner that is compared with sign-off has a session of its own. With
# SS and FF in one session the FF view of the RVT XOR and XNOR cells loses
# arcs that differ from the SS view, and on release 1.1 1,001 FF hold
# endpoints read up to 5.9 ps away from sign-off.
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty -corner $corner $::library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
      }
    }
    read_liberty -corner $corner $::library_dir/fakeram_256x128.lib
    read_liberty -corner $corner $::library_dir/fakeram7_128x64.lib
  }
}

# Read the extraction, then the functional constraints
# The SPEF goes first, so that the port delays are placed from the
# extracted clock tree as in sign-off.
proc read_timing {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Give the cuts their resistance and extract
proc extract_to {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# Find the worst slack of one side at one corner
proc worst_slack {side corner} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $side path at $corner"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}
