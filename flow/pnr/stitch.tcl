# Scan chain stitching

set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/4_place.odb
source [file join [file dirname [info script]] libraries.tcl]
set block [ord::get_db_block]
set chain_count 16

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the centre of a port pin
proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Price a link between two chain points
# A link between flops of different clock nets (gates) costs a further
# penalty. Such a link crosses branches of the tree whose arrivals differ
# by up to the trim's window, and its short shift path then needs hold
# buffers. The penalty is worth more wire than the buffers would take.
proc link_cost {a b penalty} {
  lassign $a ax ay - a_clock
  lassign $b bx by - b_clock
  return [expr {abs($ax - $bx) + abs($ay - $by) + ($a_clock ne $b_clock ? $penalty : 0)}]
}

# Shorten a path with fixed ends by 2-opt
# Only segments up to window steps apart are swapped, which keeps the run
# linear in the flop count and recovers most of what a full search finds.
proc shorten {path window penalty} {
  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path $i+1]
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set c [lindex $path $j]
        set e [lindex $path $j+1]
        set before [expr {[link_cost $a $b $penalty] + [link_cost $c $e $penalty]}]
        set after [expr {[link_cost $a $c $penalty] + [link_cost $b $e $penalty]}]
        if {$after < $before} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path $i+1 $j]] [lrange $path $j+1 end]]
          set b [lindex $path $i+1]
          set improved 1
        }
      }
    }
  }
  return $path
}

# Measure a path and count its links between clock nets
proc path_length {path} {
  set length 0
  set crossings 0
  lassign [lindex $path 0] previous_x previous_y - previous_clock
  foreach point [lrange $path 1 end] {
    lassign $point x y - clock
    set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
    if {$clock ne "" && $previous_clock ne "" && $clock ne $previous_clock} {
      incr crossings
    }
    set previous_x $x
    set previous_y $y
    set previous_clock $clock
  }
  return [list $length $crossings]
}

# Collect the placed scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst \
      [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flop_count [llength $flops]
puts "Stitch: $flop_count scan flops into $chain_count chains"

# Find the scan enable behind its port buffer
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
  set port_buffer [[lindex $enable_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set enable_net [[$port_buffer findITerm Y] getNet]
  }
}

# Place a scan enable buffer at the centre of some flops
proc enable_buffer {name flops} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    incr sum_x [lindex $flop 0]
    incr sum_y [lindex $flop 1]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Order the chains by their scan_in pins from west to east
set chain_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_order [list [port_x scan_in\[$chain\]] $chain]
}
set chain_order [lsort -integer -index 0 $chain_order]

# Cut the flops into strips of equal count
# Strip k from the west serves the k-th chain in pin order. Each strip is
# walked north along its western half and back south along its eastern half,
# so a chain starts and ends near its pins on the south edge.
set flops [lsort -integer -index 0 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set dbu [$block getDbUnitsPerMicron]
set first 0
set position 0
set total_length 0
set total_crossings 0
set crossing_penalty [expr {20 * $dbu}]
foreach entry $chain_order {
  set chain [lindex $entry 1]
  set size [expr {$base + ($position < $extra ? 1 : 0)}]
  incr position
  set strip [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size
  set half [expr {$size / 2}]
  set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set start [list [port_x scan_in\[$chain\]] 0 "" ""]
  set end [list [port_x scan_out\[$chain\]] 0 "" ""]
  if {[lindex $start 0] <= [lindex $end 0]} {
    set path [concat [list $start] $west $east [list $end]]
  } else {
    set path [concat [list $start] [lreverse $east] [lreverse $west] [list $end]]
  }
  lassign [path_length $path] initial_length initial_crossings
  set path [shorten $path 20 $crossing_penalty]
  lassign [path_length $path] length crossings

  # Drive the strip's scan enables from one buffer at its centre
  # Each strip gets its own enable net, so repair starts from sixteen local
  # trees instead of one net across the die.
  set enable_buffer [enable_buffer scan_enable_buffer_$chain $strip]
  set strip_enable_net [odb::dbNet_create $block scan_enable_$chain]
  [$enable_buffer findITerm A] connect $enable_net
  [$enable_buffer findITerm Y] connect $strip_enable_net

  # Drive the enables of each group of 48 flops from a buffer of its own
  # With one buffer a strip, repair left a net of 110 enables, whose pins
  # reached 349 ps of slew against the cells' 320 ps once extracted in run
  # full_r9. The strip is cut along its length.
  set groups [expr {int(ceil($size / 48.0))}]
  set group_size [expr {int(ceil(double($size) / $groups))}]
  set along [lsort -integer -index 1 $strip]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $along [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set group_buffer [enable_buffer scan_enable_buffer_${chain}_$group $members]
    set group_net [odb::dbNet_create $block scan_enable_${chain}_$group]
    [$group_buffer findITerm A] connect $strip_enable_net
    [$group_buffer findITerm Y] connect $group_net
    foreach flop $members {
      [[lindex $flop 2] findITerm SE] connect $group_net
    }
  }

  # Link each flop to the next
  set previous_net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach point [lrange $path 1 end-1] {
    set inst [lindex $point 2]
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block scan_link_[$inst getId]]
      $output connect $previous_net
    }
  }

  # Drive scan_out from the last flop
  # The RTL ties scan_out low. The tie cell goes, and whatever it drove
  # (the port or the port buffer that synthesis left) moves to the chain end.
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [net_driver $out_net]
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set out_net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $out_net]
  }
  if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "Stitch: scan_out\[$chain\] is not tied low"
  }
  if {[$out_net getITermCount] + [$out_net getBTermCount] != 2} {
    error "Stitch: the tie on scan_out\[$chain\] drives other logic"
  }
  set tie [$driver getInst]
  $driver disconnect
  odb::dbInst_destroy $tie
  foreach iterm [$out_net getITerms] {
    $iterm connect $previous_net
  }
  foreach bterm [$out_net getBTerms] {
    $bterm connect $previous_net
  }
  odb::dbNet_destroy $out_net

  # Buffer the scan input port
  # The names are given because insert_buffer crashed in odb without them.
  set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$in_net getName]] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain

  set total_length [expr {$total_length + $length}]
  set total_crossings [expr {$total_crossings + $crossings}]
  puts [format "Stitch: chain %2d  %4d flops  %7.1f um, %d links between clock nets (%.1f um and %d before 2-opt)" \
    $chain $size [expr {double($length) / $dbu}] $crossings [expr {double($initial_length) / $dbu}] $initial_crossings]
}
puts [format "Stitch: %.1f um of chain wiring in all, %d links between clock nets" [expr {double($total_length) / $dbu}] $total_crossings]

# Join the test enable of every leaf clock gate to scan_en
# Synthesis ties SE low on the gates it infers from register enables. Left
# so, a gated flop would hold its value in shift whenever its enable is low.
set leaf_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  if {$test_net eq "NULL" || [$test_net getName] eq [$enable_net getName]} {
    continue
  }
  # Leave the root gates, whose SE comes from scan_en through the port buffers
  set driver [net_driver $test_net]
  if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $test_pin disconnect
  if {[$test_net getITermCount] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $test_net
  }
  $test_pin connect $enable_net
  incr leaf_gates
}
puts "Stitch: $leaf_gates leaf clock gates joined to scan_en"

write_db $results/5_stitch.odb
