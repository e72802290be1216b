# Slow-corner libraries

set library_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the standard cells at SS, 0.63 V, 100 C
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}

# Read the SRAM macros (typical view only)
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_128x64.lib
