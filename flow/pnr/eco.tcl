# Timing ECO on the routed database

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] corners.tcl]
read_db $results/12_detail_route.odb
set block [ord::get_db_block]

# Pass the database on as it is
# A repair below writes it again.
write_db $results/13_eco.odb

# Time the routed wires from their extraction, then read the constraints
# The SPEF goes first, so that the port delays, which follow the mean
# clock arrival at the registers, are placed from the extracted tree as
# sign-off places them. Read the other way round, the port paths moved by
# up to 12.4 ps of hold on release 1.1, and release 1.2's development build
# ended 3.6 ps short of hold at FF on s_axis_tvalid.
foreach corner {SS FF} {
  read_spef -corner $corner $results/eco_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] backend_settings.tcl]
puts "ECO: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

source [file join [file dirname [info script]] clock_arrival.tcl]

# Group the clock sinks by their driver
# Sinks are flop and SRAM clock pins. The result holds each driver's sink
# pins and earliest arrival, and the latest arrival of all.
proc sink_groups {} {
  set pins [dict create]
  set earliest [dict create]
  set latest 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      set pin_name CLK
    } elseif {[$master isBlock]} {
      set pin_name clk
    } else {
      continue
    }
    set pin [get_pins [$inst getName]/$pin_name]
    set driver [[[[$inst findITerm $pin_name] getNet] getFirstOutput] getInst]
    set arrival [clock_arrival $pin]
    dict lappend pins [$driver getName] $pin
    if {![dict exists $earliest [$driver getName]] || $arrival < [dict get $earliest [$driver getName]]} {
      dict set earliest [$driver getName] $arrival
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $pins $earliest $latest]
}

# Measure the skew at SS
# The tree step trims on placement estimates. In run full_r5 the extracted
# tree reached long trunks 30 to 70 ps earlier than estimated and buffer
# chains about as estimated, so skew grew from 52 to 83.8 ps at SS. The
# groups are balanced again here when the spread exceeds 60 ps, which
# leaves room below the 80 ps limit. Arrivals carry the 5% late derate.
set skew_goal [expr {60.0 * 1.05}]
lassign [sink_groups] group_pins group_earliest latest
set earliest [tcl::mathfunc::min {*}[dict values $group_earliest]]
set skew [expr {$latest - $earliest}]
puts [format "ECO: clock arrivals at SS from %.1f to %.1f ps, derated" $earliest $latest]

# Stop when nothing misses
# Hold is repaired below 1 ps over the release's goal of 4.4 ps.
set hold_goal 5.4
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack >= 0.0 && $hold_slack >= $hold_goal && $skew <= $skew_goal} {
  puts [format "ECO: setup %.1f ps, hold %.1f ps and skew %.1f ps need no change" $setup_slack $hold_slack $skew]
  exit
}
puts [format "ECO: setup %.1f ps, hold %.1f ps and skew %.1f ps, repairing" $setup_slack $hold_slack $skew]

# Note each cell's master and each net's pin count
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [$net getITermCount]
}

# Repair on the extracted wires
# The placed cells are locked, so that legalization moves only the new
# and resized ones.
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Delay the early clock groups
# Each early group's sinks get a buffer of their driver's master, and a
# chain of BUFx2 cells, about 15 ps each at SS, in front of it, so that the
# driver's other loads keep their timing and the sinks keep their slew.
# They stand at the driver, which the tree step put beside its sinks. In
# run full_r7 they were placed at the sinks' origins, which for an SRAM
# is its far corner, and the wire back to the clock pin made that SRAM
# the latest sink (592.6 ps at SS, against 529.2 ps before the ECO).
# A group less than 5 ps early is left, since one buffer would overshoot
# by more than it gains. In run full_r7, 58 of the 93 buffers went to
# groups less than 5 ps early.
set delayed 0
if {$skew > $skew_goal} {
  set dbu [$block getDbUnitsPerMicron]
  dict for {driver group_earliest_arrival} $group_earliest {
    set need [expr {$latest - $skew_goal - $group_earliest_arrival}]
    if {$need < 5.0} {
      continue
    }
    set count [expr {max(1, int(round($need / (15.0 * 1.05))))}]
    set load_pins [dict get $group_pins $driver]
    set driver_master [[[$block findInst $driver] getMaster] getName]
    set buffer_master [expr {[string match BUF* $driver_master] ? $driver_master : "BUFx8_ASAP7_75t_L"}]
    lassign [[$block findInst $driver] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set step 0} {$step < $count} {incr step} {
      incr delayed
      insert_buffer -buffer_cell [expr {$step == 0 ? $buffer_master : "BUFx2_ASAP7_75t_L"}] -load_pins $load_pins -location $location \
        -buffer_name clkdelay_eco_$delayed -net_name clknet_delay_eco_$delayed
      set load_pins [get_pins clkdelay_eco_$delayed/A]
    }
    puts [format "ECO: %d buffers in front of the sinks of %s, %.1f ps early" $count $driver $need]
  }
}
puts "ECO: $delayed clock delay buffers"

# Read the constraints again, so that the port delays follow the new mean
# clock arrival
if {$delayed > 0} {
  read_sdc $::env(SDC_FILE)
}

# Repair setup and hold
# Hold keeps a 10 ps margin. In run full_r5 a repair to 2 ps left input
# ports 6.5 ps short at sign-off, after routing moved the mean arrival,
# and in run full_r9 a repair to 5 ps left 1.2 ps at sign-off.
repair_timing -setup -setup_margin 2 -skip_pin_swap
repair_hold 10
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# Find the nets whose pins changed
# A resized cell has new pin shapes, and a new or removed cell changes
# its nets' pins. A swap between flavours (L, R, SL) keeps the cell's
# layout and needs no new wires.
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
  if {![dict exists $masters $name] || [regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {}] ne $footprint} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [$net getITermCount])} {
    dict set changed_nets $name $net
  }
}
puts "ECO: [dict size $changed_nets] nets changed"

# Keep the wires when only flavours changed
if {[dict size $changed_nets] == 0} {
  fill_rows
  write_db $results/13_eco.odb
  puts "ECO: flavour swaps only, the wires are kept"
  exit
}

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
if {[file exists $reports/congestion_eco.rpt] && [file size $reports/congestion_eco.rpt] > 0} {
  error "ECO: global routing left overflow, see $reports/congestion_eco.rpt"
}
fill_rows

# Route the changed nets in detail, keeping every other wire
# Every other net keeps the extraction that the ECO timed. On release
# 1.2's rebuilt layout (run release12_r4), routing every signal net again
# lengthened unchanged nets and took SS setup from +13.5 to -5.0 ps.
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $changed_nets] changed nets to route"
source [file join [file dirname [info script]] route_changed.tcl]
route_cleared_nets ECO $results/eco_unrouted.odb $results/13_eco.odb
