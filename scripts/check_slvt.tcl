# SLVT share check

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the database
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  fail "set CHECK_DB to a readable database"
}
set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 32.0}]
read_db $::env(CHECK_DB)
puts "SLVT: $::env(CHECK_DB)"

# Count the standard cells by flavour
# Fill, decap and tap cells have no function and are not counted.
set counts [dict create L 0 R 0 SL 0]
set skipped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {^(\w+?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base flavour]} {
    fail "cell [$inst getName] has master [$master getName], which is none of the kit's flavours"
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $base]} {
    incr skipped
    continue
  }
  dict incr counts $flavour
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  fail "no standard cells found"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "SLVT: %d cells (LVT %d, RVT %d, SLVT %d), %d fill, decap and tap cells left out" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $skipped]
if {$share > $limit} {
  fail [format "SLVT is %.1f%% of cells, limit %.0f%%" $share $limit]
}
puts [format "PASS: SLVT is %.1f%% of cells, limit %.0f%%" $share $limit]
exit 0
