# Slow and fast corner libraries

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners SS FF

# Read the standard cells at SS (0.63 V, 100 C) and FF (0.77 V, 25 C)
# The platform holds a second, newer SIMPLE view at FF for RVT only, so the
# release of each group is named.
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }

  # Read the SRAM macros, whose only view is typical
  read_liberty -corner $corner $library_dir/fakeram_256x128.lib
  read_liberty -corner $corner $library_dir/fakeram7_128x64.lib
}

