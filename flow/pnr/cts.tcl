# Clock tree synthesis

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $results/7_dplace.odb
source [file join [file dirname [info script]] libraries.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the flow constraints with ideal clocks
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Estimate clock wires as M7
# The platform's clock wire (51 ohm/um) is about M2. The tree is routed on
# M4 to M7, and an M7 estimate matched its extraction best in run full_r7
# (scripts/calibrate_clock_wires.tcl). The trim below balances on it.
set_wire_rc -clock -layer M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep new cells to the platform's choice
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Take the SRAM gates off the tree
# Each SRAM has its own clock gate, and the tree builder would give the
# gates a tree of their own, far from the flops. The gates go back beside
# the register tree once it is built.
set shape_gates {}
set bank_gates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni {fakeram7_128x64 fakeram_256x128}} {
    continue
  }
  set gate [[[$inst findITerm clk] getNet] getFirstDriverInst]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "CTS: [$inst getName] is not clocked by its own gate"
  }
  set pin [$gate findITerm CLK]
  if {$master_name eq "fakeram7_128x64"} {
    lappend shape_gates [list $gate $inst [$pin getNet]]
  } else {
    dict lappend bank_gates [[$pin getNet] getName] [list $gate $inst]
  }
  $pin disconnect
}

# Find the centre of an instance pin
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Count the flop and SRAM clock pins below a load pin
proc sinks_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set output [$inst findITerm GCLK]
  } elseif {[string match BUF* $master]} {
    set output [$inst findITerm Y]
  } else {
    return 1
  }
  set count 0
  if {[$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {![$load isOutputSignal]} {
        incr count [sinks_below $load]
      }
    }
  }
  return $count
}

# Find the centre of a net's load pins, each weighted by its sinks
# A gate or trunk buffer then sits among the flops that it clocks, not
# among the small gates that share its net.
proc load_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [pin_centre $iterm] x y
      set weight [expr {max(1, [sinks_below $iterm])}]
      incr sum_x [expr {$weight * $x}]
      incr sum_y [expr {$weight * $y}]
      incr count $weight
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Find the clock mux and its place beside the clock pin
set clock_pin [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set mux [$block findInst u_clock_mux/u_mux]
set mux_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2 - [[$mux getMaster] getWidth] / 2}]
set select_inverter [$block findInst u_clock_mux/u_select_inv]
set root_net [[$mux findITerm Y] getNet]

# Split wide leaf gates
# Synthesis gives one gate to each register enable, however far apart its
# registers lie. The tile writer's data registers sit at four channel
# mouths across the die, and one gate's tree spanning them set the tree's
# latest arrival. A leaf gate whose sinks spread wider than 30 um gets a
# copy for each further 30 um, with the sinks split along the wider side.
# At 50 um the writer's leaf gates kept up to 127 flops under three buffer
# levels, whose last level set the trim's target. At 30 um the latest sink
# at the tree stage came 10 ps earlier (290.0 against 300.3 ps at SS).
# Every copy has the gate's own clock, enable and test enable.
set split_span [expr {30 * $dbu}]
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] in [list NULL $root_net]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [concat [pin_centre $iterm] [list $iterm]]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_span >= $y_span ? 0 : 1}]
  set parts [expr {int(ceil(double(max($x_span, $y_span)) / $split_span))}]
  if {$parts < 2} {
    continue
  }
  set sinks [lsort -integer -index $axis $sinks]
  set size [expr {int(ceil(double([llength $sinks]) / $parts))}]
  for {set part 1} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {[llength $group] == 0} {
      continue
    }
    set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_part$part]
    foreach pin_name {CLK ENA SE VDD VSS} {
      [$gate findITerm $pin_name] connect [[$inst findITerm $pin_name] getNet]
    }
    set part_net [odb::dbNet_create $block [$gated_net getName]_part$part]
    $part_net setSigType CLOCK
    [$gate findITerm GCLK] connect $part_net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $part_net
    }
    $gate setPlacementStatus PLACED
    incr copies
  }
  puts [format "CTS: %s split in %d, sinks over %.0f x %.0f um" [$inst getName] $parts \
    [expr {double($x_span) / $dbu}] [expr {double($y_span) / $dbu}]]
}
puts "CTS: $copies leaf gate copies"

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

# Size and place the gates
# Release 1.1's unit gates (ICGx2) took 60 ps at SS and its leaf gates
# (ICGx1) 48 ps, each driving the wire to its tree's first buffer. Every
# leaf gate becomes an ICGx4 at the centre of its sinks, so that its wire
# is short, and so does each SRAM's gate, which drives 25 fF of macro pin.
set unit_gate_pattern {*u_gate_*/u_icg*}
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set leaf_gates {}
set unit_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  if {[string match $unit_gate_pattern [$inst getName]]} {
    lappend unit_gates $inst
  } elseif {[llength [load_centre [[$inst findITerm GCLK] getNet]]] > 0} {
    lappend leaf_gates $inst
  }
}
foreach inst $leaf_gates {
  $inst setLocation {*}[load_centre [[$inst findITerm GCLK] getNet]]
  $inst setPlacementStatus PLACED
}

# Copy the writer's and the merger's unit gates to their leaf gates
# Below these two unit gates the tree builder put two or three buffer
# levels in front of each leaf gate, and the writer's leaf-gated flops were
# the latest sinks in release 1.1 (two gates and ten stages, 405.8 ps at
# SS). A unit gate driving its leaf gates straight across the writer gave
# them 90 ps of slew and 57 ps of delay, and a buffer for each group of
# leaf gates added a level. Instead, the leaf gates are grouped by place,
# and each group gets its own copy of the unit gate, with the gate's own
# clock, enable and test enable, at the centre of the group's flops. The
# unit's own flops move to a buffer of their own, which gets a tree.
set direct_units {u_gate_writer/u_icg u_gate_merger/u_icg}
set tree_nets {}
foreach name $direct_units {
  set gate [$block findInst $name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set flop_pins {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend flop_pins $iterm
    }
  }
  if {[llength $flop_pins] > 0} {
    set flop_net [odb::dbNet_create $block [$gated_net getName]_flops]
    $flop_net setSigType CLOCK
    foreach iterm $flop_pins {
      $iterm disconnect
      $iterm connect $flop_net
    }
    clock_buffer clkbuf_[string map {/ _} [$gated_net getName]]_flops BUFx12f_ASAP7_75t_L $gated_net $flop_net \
      {*}[load_centre $flop_net]
    lappend tree_nets $flop_net
  }

  # Group the loads within 30 um of a group's first load
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [concat [pin_centre $iterm] [list $iterm]]
    }
  }
  set groups {}
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load x y iterm
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= 30 * $dbu} {
        lset groups $index end+1 $load
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $load]
    }
  }

  # Give every group after the first a copy of the gate
  for {set part 1} {$part < [llength $groups]} {incr part} {
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_copy$part]
    foreach pin_name {CLK ENA SE VDD VSS} {
      [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
    }
    set group_net [odb::dbNet_create $block [$gated_net getName]_group$part]
    $group_net setSigType CLOCK
    [$copy findITerm GCLK] connect $group_net
    foreach load [lindex $groups $part] {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $group_net
    }
    $copy setLocation {*}[load_centre $group_net]
    $copy setPlacementStatus PLACED
  }
  $gate setLocation {*}[load_centre $gated_net]
  $gate setPlacementStatus PLACED

  # Size each copy for its loads
  # An ICGx4 driving nine leaf gates gave them 90 ps of slew.
  foreach copy [concat [list $gate] [lmap part [lrange [lsearch -all $groups *] 1 end] {$block findInst ${name}_copy$part}]] {
    set load_count [expr {[llength [[[$copy findITerm GCLK] getNet] getITerms]] - 1}]
    if {$load_count > 3} {
      $copy swapMaster [$db findMaster ICGx8DC_ASAP7_75t_L]
    }
  }
  puts [format "CTS: %s in %d copies for its leaf gates, %d flops through a buffer" $name \
    [llength $groups] [llength $flop_pins]]
}
foreach inst [concat $leaf_gates $unit_gates] {
  if {[$inst getName] ni $direct_units} {
    set output [[$inst findITerm GCLK] getNet]
    if {[llength [load_centre $output]] > 0} {
      $inst setLocation {*}[load_centre $output]
      $inst setPlacementStatus PLACED
      lappend tree_nets $output
    }
  }
}
puts "CTS: [llength $unit_gates] unit gates and [llength $leaf_gates] leaf gates sized and placed"

# Drive the unit gates from a trunk
# The tree builder's root tree took 175 ps at SS from the mux to the unit
# gates, in four levels with a BUFx8 at the end, for eleven gates and seven
# flops. The trunk has two levels instead: a BUFx24 beside the mux, and a
# BUFx24 at the centre of each third of the core's width, which drives the
# gates in that third and a buffer for its root flops.
$mux setLocation $mux_x [$core yMin]
$mux setPlacementStatus PLACED
$select_inverter setLocation [expr {$mux_x - [[$select_inverter getMaster] getWidth]}] [$core yMin]
$select_inverter setPlacementStatus PLACED
set trunk_loads [dict create]
set third [expr {([$core xMax] - [$core xMin]) / 3}]
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [pin_centre $iterm] x y
    dict lappend trunk_loads [expr {min(2, ($x - [$core xMin]) / $third)}] $iterm
  }
}
set trunk_net [odb::dbNet_create $block clknet_trunk]
$trunk_net setSigType CLOCK
clock_buffer clkbuf_root BUFx24_ASAP7_75t_L $root_net $trunk_net $mux_x [expr {[$core yMin] + [[$mux getMaster] getHeight]}]
dict for {part iterms} $trunk_loads {
  set part_net [odb::dbNet_create $block clknet_trunk_$part]
  $part_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $part_net
  }
  clock_buffer clkbuf_trunk_$part BUFx24_ASAP7_75t_L $trunk_net $part_net {*}[load_centre $part_net]

  # Give the root flops a tree of their own
  # The reset tree's flops run on the ungated clock and lie across the die.
  # On a buffer of their own, which gets a tree, they are clustered and
  # trimmed like any other flop group. Hung on a trunk buffer among the
  # gates, five were clocked 160 ps ahead of the latest sinks (run
  # release12_r3), and their reset paths took 792 hold buffers.
  set flop_pins {}
  foreach iterm $iterms {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend flop_pins $iterm
    }
  }
  if {[llength $flop_pins] > 0} {
    set flop_net [odb::dbNet_create $block clknet_trunk_${part}_flops]
    $flop_net setSigType CLOCK
    foreach iterm $flop_pins {
      $iterm disconnect
      $iterm connect $flop_net
    }
    clock_buffer clkbuf_trunk_${part}_flops BUFx12f_ASAP7_75t_L $part_net $flop_net {*}[load_centre $flop_net]
    lappend tree_nets $flop_net
  }
  puts "CTS: trunk buffer $part drives [expr {[llength $iterms] - [llength $flop_pins]}] gates and [llength $flop_pins] flops through a buffer"
}
detailed_placement

# Build the tree
# Only the listed nets get a tree, so the trunk and the writer's and the
# merger's unit gates keep their direct drive. Dummy loads are left out, since the tree
# builder takes them from every flavour, SLVT included. Skew is trimmed
# below instead. Clusters of up to 40 flops within 80 um: on release
# 1.2's placed database, against 16 within 40 um, they took the BUFx8 leaf
# buffers from 161 to 71 and the tree stage's full-load clock estimate
# from 5.510 to 4.949 mW, with the worst flop clock slew at TT at 44.5 ps
# on the estimate (runs/tree_1_2.rst, rows r1 and t18). 48 within
# 100 um read 4.892 mW and 53.8 ps, too near the 60 ps limit.
clock_tree_synthesis \
  -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 40 \
  -sink_clustering_max_diameter 80 \
  -dont_use_dummy_load \
  -repair_clock_nets

# Place a gate at an SRAM's clock pin
# The gate stands in the macro's channel, beside the pin, so that its
# output wire is short.
proc place_at_pin {gate macro} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_centre [$macro findITerm clk]] pin_x pin_y
  set channel_side [expr {[$macro getOrient] eq "MY" ? 3 : -3}]
  $gate setLocation [expr {$pin_x + $channel_side * $dbu}] $pin_y
  $gate setPlacementStatus PLACED
}

# Hang each shape table's gate beside a leaf of its branch
# A leaf buffer drives flops. The table's gate is fed from the leaf's own
# input, in parallel with the leaf, so the table is clocked with the
# front end's flops.
foreach entry $shape_gates {
  lassign $entry gate macro branch_net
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
  set feed_net [[$best_leaf findITerm A] getNet]
  [$gate findITerm CLK] connect $feed_net
  place_at_pin $gate $macro
  puts [format "CTS: %s beside %s, %.1f um away, fed from %s" [$gate getName] [$best_leaf getName] \
    [expr {double($best_distance) / $dbu}] [$feed_net getName]]
}

# Drive each half of the tile-row buffer
# A half gate drives four macro gates up to 180 um apart. A strong buffer
# at the half gate keeps the slew at the gates low.
dict for {half_name entries} $bank_gates {
  set half_net [$block findNet $half_name]
  set half_gate [$half_net getFirstDriverInst]
  set name [string map {/ _ \\ {} [ _ ] {}} $half_name]
  set trunk_net [odb::dbNet_create $block clknet_${name}_trunk]
  $trunk_net setSigType CLOCK
  lassign [$half_gate getLocation] gate_x gate_y
  clock_buffer clkbuf_${name}_trunk BUFx12f_ASAP7_75t_L $half_net $trunk_net $gate_x $gate_y
  foreach entry $entries {
    lassign $entry gate macro
    [$gate findITerm CLK] connect $trunk_net
    place_at_pin $gate $macro
  }
}

# Remove the tree builder's latency balancing
# The tree builder balances its subtrees on its own delay estimate. On run
# full_r1's placement it raised every branch about 100 ps above the latest
# timed arrival, the tile writer's. Its delay chains go, and the trim below
# balances on timed arrivals, first at the unit gates and then at the
# leaves.
set removed 0
foreach inst [$block getInsts] {
  if {[string match *delaybuf_* [$inst getName]]} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
}
puts "CTS: $removed balancing buffers removed"

# Move each leaf buffer to its flops
# The tree builder left the tile writer's leaf buffers on its branch
# points, up to 75 um from the flops they drive, and those clock pins
# reached 75 ps of slew at TT in run full_r5, over the 60 ps limit. The
# long wire belongs on the net above, which drives a few buffers.
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf_net [[$inst findITerm Y] getNet]
  if {$leaf_net eq "NULL" || [$leaf_net getSigType] ne "CLOCK"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set flops 0
  set other_loads 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lassign [pin_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
      incr flops
    } else {
      incr other_loads
    }
  }
  if {$flops == 0 || $other_loads > 0} {
    continue
  }
  set centre_x [expr {$sum_x / $flops}]
  set centre_y [expr {$sum_y / $flops}]
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > 20 * $dbu} {
    $inst setLocation $centre_x $centre_y
    incr moved_leaves
  }
}
puts "CTS: $moved_leaves leaf buffers moved to their flops"

# Split wide leaves
# A leaf buffer whose sinks span more than 50 um gets a copy on its own
# input, which takes the far half of the sinks, so the leaf keeps its
# depth and its slew.
set split_leaf_span [expr {50 * $dbu}]
set leaf_copies 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf_net [[$inst findITerm Y] getNet]
  if {$leaf_net eq "NULL" || [$leaf_net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  set other_loads 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [concat [pin_centre $iterm] [list $iterm]]
    } else {
      incr other_loads
    }
  }
  if {$other_loads > 0 || [llength $sinks] < 4} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$x_span + $y_span <= $split_leaf_span} {
    continue
  }
  set sinks [lsort -integer -index [expr {$x_span >= $y_span ? 0 : 1}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  set copy_net [odb::dbNet_create $block [$leaf_net getName]_copy]
  $copy_net setSigType CLOCK
  set copy [clock_buffer [$inst getName]_copy [[$inst getMaster] getName] [[$inst findITerm A] getNet] $copy_net 0 0]
  foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] driver [list $inst $copy] {
    set sum_x 0
    set sum_y 0
    foreach sink $part {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
      if {$driver eq $copy} {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $copy_net
      }
    }
    $driver setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
  }
  incr leaf_copies
  puts [format "CTS: %s split, %d sinks over %.0f x %.0f um" [$inst getName] [llength $sinks] \
    [expr {double($x_span) / $dbu}] [expr {double($y_span) / $dbu}]]
}
puts "CTS: $leaf_copies leaf buffer copies"

# Legalize the tree
detailed_placement

source [file join [file dirname [info script]] clock_arrival.tcl]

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
    set pins {}
    set arrivals {}
    if {[dict exists $groups $driver]} {
      set pins [dict get $groups $driver pins]
      set arrivals [dict get $groups $driver arrivals]
    }
    lappend pins [$inst findITerm $pin_name]
    lappend arrivals [clock_arrival [get_pins [$inst getName]/$pin_name]]
    dict set groups $driver [dict create kind $kind pins $pins arrivals $arrivals]
  }
  return $groups
}

# Find the nearest unit or leaf gate above a clock driver, if any
# SRAM gates are passed, since each drives one macro.
proc shared_gate {inst kind} {
  while {1} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match ICG* $master] && ![string match */u_clock_gate/u_icg $name]} {
      set is_unit [string match *u_gate_*/u_icg* $name]
      if {($kind eq "unit") == $is_unit} {
        return $inst
      }
      if {$kind eq "leaf"} {
        return ""
      }
    }
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set inst [[$input getNet] getFirstDriverInst]
    if {$inst eq "NULL" || [$inst getName] eq "u_clock_mux/u_mux"} {
      return ""
    }
  }
}

# Trim the skew
# The tree builder balances the gated branches only on average, and left
# the tile writer about 60 ps ahead of the lanes. The target is the mean
# arrival of the group that holds the 98th percentile of the flops, taken
# once before any trim, since a target taken again after each pass rose
# 33 ps in run full_r1. It is taken once more before the group passes,
# after the shared delays have taken gate pins off the trunk, which lowered
# it 3.6 ps and the latest sink 6.2 ps at the tree stage. A flop group
# whose mean lies more than half the window below it gets buffers in front
# of its driver, about 15 ps each at SS.
# The SRAMs are held a lead below the flops' window. Their inputs need
# 50 ps of hold, and each ps of lead saves one there, while the window,
# the lead and the trim's steps stay well inside the 80 ps of skew. A
# later SRAM moves its buffer's input one tree level up. A pass adds at
# most eight buffers to a group, so that a long chain is measured before
# it is finished and does not overshoot.
# The first pass delays whole unit gates by what every group below them
# needs, and the second does the same for leaf gates, so that most of the
# delay is shared. Later passes trim groups.
# The window is 70 ps. Against 50 ps, with clusters of 24 within 50 um,
# it lowered the latest sink at the tree stage from 291.4 to 284.6 ps, for
# 109 more trim buffers and 0.04 mW (trials t17 and t15).
set window 70.0
set sram_lead 20.0
set buffer_delay 15.0
set trimmed 0
set target ""
for {set pass 1} {$pass <= 8} {incr pass} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  unset_timing_derate
  report_worst_slack -max -digits 1
  set means {}
  set flop_means {}
  dict for {driver group} [sink_groups] {
    set arrivals [dict get $group arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend means [list $mean $driver [dict get $group kind] [dict get $group pins]]
    if {[dict get $group kind] eq "flops"} {
      lappend flop_means [list $mean [llength $arrivals]]
    }
  }
  set means [lsort -real -index 0 $means]
  if {$target eq "" || $pass == 3} {
    set flop_means [lsort -real -index 0 $flop_means]
    set flop_count [tcl::mathop::+ {*}[lmap entry $flop_means {lindex $entry 1}]]
    set counted 0
    foreach entry [lreverse $flop_means] {
      incr counted [lindex $entry 1]
      set target [lindex $entry 0]
      if {$counted >= $flop_count / 50} {
        break
      }
    }
    foreach entry [lrange $means end-9 end] {
      puts [format "CTS: late group %.1f ps, %d %s below %s" [lindex $entry 0] [llength [lindex $entry 3]] \
        [lindex $entry 2] [lindex $entry 1]]
    }
  }
  set floor [expr {$target - $window / 2}]
  set sram_floor [expr {$floor - $sram_lead}]
  set changes 0

  # Delay each unit gate, then each leaf gate, by its groups' smallest need
  if {$pass <= 2} {
    set needs [dict create]
    foreach entry $means {
      lassign $entry mean driver kind sink_pins
      set gate [shared_gate [$block findInst $driver] [expr {$pass == 1 ? "unit" : "leaf"}]]
      if {$gate ne ""} {
        set group_floor [expr {$kind eq "macros" ? $sram_floor : $floor}]
        set need [expr {$group_floor - $mean}]
        if {[dict exists $needs [$gate getName]]} {
          set need [expr {min($need, [dict get $needs [$gate getName]])}]
        }
        dict set needs [$gate getName] $need
      }
    }
    dict for {gate need} $needs {
      set count [expr {int($need / $buffer_delay)}]
      lassign [pin_centre [[$block findInst $gate] findITerm CLK]] x y
      for {set step 0} {$step < $count} {incr step} {
        incr trimmed
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $gate/CLK] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clkdelay_$trimmed -net_name clknet_delay_$trimmed
        incr changes
      }
      puts [format "CTS: %s needs %.1f ps, %d buffers" $gate $need $count]
    }
    if {$changes > 0} {
      detailed_placement
      continue
    }
  }

  foreach entry $means {
    lassign $entry mean driver kind sink_pins
    set driver_inst [$block findInst $driver]
    set input_name [expr {[string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$driver_inst findITerm $input_name]

    # Move a late SRAM up the tree
    # The move stops below a gate, since a long wire added to a gate's
    # output slows its whole branch.
    if {$kind eq "macros" && $mean > $floor} {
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
    set group_floor [expr {$kind eq "macros" ? $sram_floor : $floor}]
    set count [expr {$mean < $group_floor ? min(8, int(($group_floor - $mean) / $buffer_delay + 0.5)) : 0}]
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
  puts [format "CTS: pass %d, target %.1f ps, groups from %.1f to %.1f ps, %d changes" \
    $pass $target [lindex $means 0 0] [lindex $means end 0] $changes]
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
