# Celadon-FMT power grid

set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/2_scan.odb

# Connect cells, taps and macros to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Strap widths come from the M6 and M7 width table, and every strap is centred
# on a routing track. A strap of width w blocks the tracks under it and one
# more on each side (0.072 um spacing to a wide wire), and VDD and VSS stand
# one free track apart:
#   M6  0.288 um  5 + 2 tracks, pair 13 tracks, pitch 5.76 um = 90 tracks, 14.4%  (limit 15%)
#   M7  0.544 um  9 + 2 tracks, pair 21 tracks, pitch 7.68 um = 120 tracks, 17.5% (limit 20%)
# M6 and M7 can take no more, so M5, which has no share limit and little
# signal wiring, carries straps of 0.216 um every 2.7 um. They halve the
# vertical resistance below M7 and the distance from any cell to a stack.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 7.68 -offset 1.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts
# The default via arrays put V6 cuts 34 nm apart, and the DRC deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macro grids
# The SRAM supply pins are M4 bars across the whole macro. M5 straps over
# each macro pick them up and join the core grid's M6. They are twice as
# dense as the core's M5, since each macro draws 3 to 5 mW through its own
# small area. The buffer row stops up to 2.16 um
# below the north core edge, so its keep-out reaches 3 um north to leave no
# sliver of core M5 above it.
define_pdn_grid -name buffer_macros -voltage_domains CORE -macro \
  -cells fakeram_256x128 -halo {2.0 2.0 2.0 3.0}
add_pdn_stripe -grid buffer_macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid buffer_macros -layers {M4 M5}
add_pdn_connect -grid buffer_macros -layers {M5 M6}
define_pdn_grid -name shape_macros -voltage_domains CORE -macro \
  -cells fakeram7_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid shape_macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid shape_macros -layers {M4 M5}
add_pdn_connect -grid shape_macros -layers {M5 M6}

pdngen

# Connect cells, taps and macros again
global_connect

write_db $results/3_pdn.odb
