# Utilization check

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the database
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  fail "set CHECK_DB to a readable database"
}
read_db $::env(CHECK_DB)
puts "Utilization: $::env(CHECK_DB)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
# Fill, decap and tap cells are left out, as at the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $macro_area <= 0 || $cell_area <= 0} {
  fail "core, macro or cell area is zero"
}

# Compare with the floorplan target
# The outline was fixed at 47% from the synthesized cells and the scan
# allowance. The clock tree, repair and hold buffers add to that, and the
# check allows them up to 4 points.
set target 47.0
set allowance 4.0
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization: cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
if {$utilization < $target - 1.0 || $utilization > $target + $allowance} {
  fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" $utilization [expr {$target - 1.0}] [expr {$target + $allowance}]]
}
puts [format "PASS: utilization %.1f%%, target %.0f%%" $utilization $target]
exit 0
