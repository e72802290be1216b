# Clock tree synthesis

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $results/7_dplace.odb
source [file join [file dirname [info script]] libraries.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the flow constraints with ideal clocks
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Estimate clock wires on M5
# The platform's clock wire (51 ohm/um) is about M2. The tree is routed on
# M4 to M7, and M5 has 19 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep new cells to the platform's choice
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Take the SRAMs off the tree
# The tree builder gives macros a tree of their own, which clocks them far
# from the flops, and its latency balancing then delays the half gates that
# drive only macros. The SRAMs go back once the register tree is built.
set shape_tables {}
set buffer_macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram7_128x64"} {
    set pin [$inst findITerm clk]
    lappend shape_tables [list $inst [$pin getNet]]
    $pin disconnect
  } elseif {$master_name eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    dict lappend buffer_macros [[$pin getNet] getName] $inst
    $pin disconnect
  }
}

# Build the tree
# Dummy loads are left out, since the tree builder takes them from every
# flavour, SLVT included. Skew is trimmed below instead.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 10 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

# Find the centre of an instance pin
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a new clock buffer at a point in microns
proc clock_buffer {name master_name input_net output_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Hang each shape table beside a leaf of its branch
# A leaf buffer drives flops. The table gets a buffer of the leaf's own
# master at its clock pin, fed from higher up the same branch.
foreach entry $shape_tables {
  lassign $entry macro branch_net
  lassign [pin_centre [$macro findITerm clk]] pin_x pin_y
  set best_leaf ""
  set best_distance 0
  set pending [list $branch_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend pending $output
      set drives_flops 0
      foreach load [$output getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
          set drives_flops 1
        }
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$drives_flops && ($best_leaf eq "" || $distance < $best_distance)} {
        set best_leaf $inst
        set best_distance $distance
      }
    }
  }
  if {$best_leaf eq ""} {
    error "CTS: no leaf buffer found below [$branch_net getName] for [$macro getName]"
  }

  # Raise the table's input up the branch
  # The input climbs while the net above is driven by a buffer. A long wire
  # on the gate's own output would slow the whole branch.
  set feed_net [[$best_leaf findITerm A] getNet]
  while {1} {
    set upper [$feed_net getFirstDriverInst]
    if {![string match BUF* [[$upper getMaster] getName]]} {
      break
    }
    set above [[$upper findITerm A] getNet]
    if {![string match BUF* [[[$above getFirstDriverInst] getMaster] getName]]} {
      break
    }
    set feed_net $above
  }

  set name [string map {/ _} [$macro getName]]
  set clock_net [odb::dbNet_create $block clknet_$name]
  $clock_net setSigType CLOCK
  clock_buffer clkbuf_$name [[$best_leaf getMaster] getName] $feed_net $clock_net $pin_x $pin_y
  [$macro findITerm clk] connect $clock_net
  puts [format "CTS: %s beside %s, %.1f um away, fed from %s" [$macro getName] [$best_leaf getName] \
    [expr {double($best_distance) / $dbu}] [$feed_net getName]]
}

# Drive each half of the tile-row buffer
# A half gate drives four macros up to 180 um apart. A strong buffer at the
# gate and one beside each macro's clock pin, in its channel, keep the slew
# at the pins low.
dict for {half_name macros} $buffer_macros {
  set half_net [$block findNet $half_name]
  foreach iterm [$half_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set name [string map {/ _ \\ {} [ _ ] {}} $half_name]
  set trunk_net [odb::dbNet_create $block clknet_${name}_trunk]
  $trunk_net setSigType CLOCK
  lassign [$gate getLocation] gate_x gate_y
  clock_buffer clkbuf_${name}_trunk BUFx12f_ASAP7_75t_L $half_net $trunk_net $gate_x $gate_y
  foreach inst $macros {
    set pin [$inst findITerm clk]
    lassign [pin_centre $pin] pin_x pin_y
    set name [string map {/ _} [$inst getName]]
    set clock_net [odb::dbNet_create $block clknet_$name]
    $clock_net setSigType CLOCK
    $pin connect $clock_net
    set channel_side [expr {[$inst getOrient] eq "MY" ? 3 : -3}]
    clock_buffer clkbuf_$name BUFx8_ASAP7_75t_L $trunk_net $clock_net [expr {$pin_x + $channel_side * $dbu}] $pin_y
  }
}

# Legalize the tree
detailed_placement

# Find the latest clock arrival of clk at a pin
# Only the propagated clock counts. The pin's arrival property also holds
# data that reaches a gated clock through a gate's enables. Arrivals must
# have been found (by a timing report) before this is called.
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
      set arrival [$path arrival]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "CTS: clk does not reach [get_full_name $pin]"
  }
  return [sta::time_sta_ui $latest]
}

# Collect each clock buffer or gate that drives sinks
# Sinks are flop and SRAM clock pins. The result maps a driver to its kind
# (flops or macros), its sink pins and their arrivals, without derates.
proc sink_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      set pin_name CLK
      set kind flops
    } elseif {[$master isBlock]} {
      set pin_name clk
      set kind macros
    } else {
      continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    dict set groups $driver kind $kind
    dict lappend groups $driver pins [$inst findITerm $pin_name]
    dict lappend groups $driver arrivals [clock_arrival [get_pins [$inst getName]/$pin_name]]
  }
  return $groups
}

# Find the earliest lane flop arrival
proc lane_earliest {} {
  set earliest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_lanes/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      set arrival [clock_arrival [get_pins [$inst getName]/CLK]]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  if {$earliest eq ""} {
    error "CTS: no lane flops found"
  }
  return $earliest
}

# Trim the skew
# The tree builder balances the gated branches only on average, and left
# the tile writer about 60 ps ahead of the lanes. The target is the 98th
# percentile of the flop groups' mean arrivals. A group whose mean lies
# more than half the window below it gets buffers in front of its driver,
# about 15 ps each at SS.
# A buffer macro later than the target moves its buffer's input one tree
# level up. A lane group that starts less than 10 ps after the latest shape
# table is delayed too, since the steering stage's budget takes the tables
# as clocked no later than every lane flop.
set window 50.0
set buffer_delay 15.0
set trimmed 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  unset_timing_derate
  report_worst_slack -max -digits 1
  set means {}
  set flop_means {}
  set table_latest 0.0
  dict for {driver group} [sink_groups] {
    set arrivals [dict get $group arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    lappend means [list $mean $driver [dict get $group kind] [dict get $group pins] $earliest]
    if {[string match fakeram7_* [[[[lindex [dict get $group pins] 0] getInst] getMaster] getName]]} {
      set table_latest [expr {max($table_latest, $mean)}]
    }
    if {[dict get $group kind] eq "flops"} {
      lappend flop_means $mean
    }
  }
  set means [lsort -real -index 0 $means]
  set flop_means [lsort -real $flop_means]
  set target [lindex $flop_means end-[expr {[llength $flop_means] / 50}]]
  set lane_earliest [lane_earliest]
  set changes 0
  foreach entry $means {
    lassign $entry mean driver kind sink_pins earliest
    set driver_inst [$block findInst $driver]
    set input_name [expr {[string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$driver_inst findITerm $input_name]

    # Leave the shape tables where they were raised
    if {$kind eq "macros" && [[[[lindex $sink_pins 0] getInst] getMaster] getName] eq "fakeram7_128x64"} {
      continue
    }

    # Move a late buffer macro up the tree
    # The move stops below a gate, since a long wire added to a gate's
    # output slows its whole branch.
    if {$kind eq "macros" && $mean > $target} {
      set upper_driver [[$input getNet] getFirstDriverInst]
      if {[string match BUF* [[$upper_driver getMaster] getName]]} {
        set upper_net [[$upper_driver findITerm A] getNet]
        set top_driver [$upper_net getFirstDriverInst]
        if {[string match BUF* [[$top_driver getMaster] getName]]} {
          $input disconnect
          $input connect $upper_net
          incr changes
        }
      }
      continue
    }

    # Delay an early group
    set count [expr {int(($target - $window / 2 - $mean) / $buffer_delay + 0.5)}]
    if {$target - $mean <= $window / 2} {
      set count 0
    }
    if {[string match u_lanes/* [[[lindex $sink_pins 0] getInst] getName]] && $earliest < $table_latest + 10.0} {
      set count [expr {max($count, int(ceil(($table_latest + 10.0 - $earliest) / $buffer_delay)))}]
    }
    if {$count < 1} {
      continue
    }

    # Split the sinks off a driver that also feeds other clock cells
    # The tree builder hangs a few flops on upper tree buffers, and a delay
    # in front of such a buffer would move its whole subtree.
    set other_loads 0
    foreach iterm [[[$driver_inst getFirstOutput] getNet] getITerms] {
      set load_master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && ![string match SDFH* [$load_master getName]] && ![$load_master isBlock]} {
        incr other_loads
      }
    }
    if {$other_loads > 0} {
      set sum_x 0
      set sum_y 0
      set load_pins {}
      foreach iterm $sink_pins {
        lassign [pin_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
        lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      incr trimmed
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load_pins \
        -location [list [expr {double($sum_x) / [llength $sink_pins] / $dbu}] [expr {double($sum_y) / [llength $sink_pins] / $dbu}]] \
        -buffer_name clkdelay_$trimmed -net_name clknet_delay_$trimmed
      incr changes
      incr count -1
      set driver_inst [[[lindex $sink_pins 0] getNet] getFirstDriverInst]
      set driver [$driver_inst getName]
      set input_name A
      set input [$driver_inst findITerm A]
    }

    # Chain the rest in front of the driver
    lassign [pin_centre $input] x y
    for {set step 0} {$step < $count} {incr step} {
      incr trimmed
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $driver/$input_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkdelay_$trimmed -net_name clknet_delay_$trimmed
      incr changes
    }
  }
  puts [format "CTS: pass %d, target %.1f ps, groups from %.1f to %.1f ps, shape tables %.1f ps, earliest lane flop %.1f ps, %d changes" \
    $pass $target [lindex $means 0 0] [lindex $means end 0] $table_latest $lane_earliest $changes]
  detailed_placement
  if {$changes == 0} {
    break
  }
}
puts "CTS: $trimmed delay buffers in all"
check_placement -verbose

write_db $results/8_cts.odb

# Report the tree with estimated wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
