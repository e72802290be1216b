# Clock tree synthesis

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $results/7_dplace.odb
source [file join [file dirname [info script]] libraries.tcl]
set block [ord::get_db_block]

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

# Join the leaf gates' test enables to scan_en
# Synthesis ties SE of its ICGx1 gates low, and a gated flop then shifts
# only while its functional enable happens to be high. Every gate whose SE
# still sits on a tie cell moves to the net that feeds the root gates' SE.
set enable_net [[[$block findInst u_gate_front/u_icg] findITerm SE] getNet]
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie_net [$enable getNet]
  set tie ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} {
    continue
  }
  $enable disconnect
  $enable connect $enable_net
  if {[$tie_net getITermCount] == 1 && [$tie_net getBTermCount] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  incr joined
}
puts "CTS: joined $joined clock gate test enables to [$enable_net getName]"

# Take the shape tables off the front-end branch
# The tree builder gives macros their own tree, which clocked them about
# 150 ps away from the flops. They go back on a leaf of the register tree
# once it is built.
set shape_tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set pin [$inst findITerm clk]
    lappend shape_tables [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# Build the tree
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# Find a point's distance to an instance's clock pin
proc pin_distance {inst x y} {
  set box [[$inst findITerm clk] getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Hang each shape table on the nearest leaf buffer of its branch
# A leaf buffer is a tree buffer whose output drives flops, found below the
# front-end gate through the tree's buffers.
foreach entry $shape_tables {
  lassign $entry macro branch_net
  set best_net ""
  set best_distance 0
  set pending [list $branch_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDFH* [$master getName]]} {
        set drives_flops 1
      }
    }
    if {!$drives_flops} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [pin_distance $macro $x $y]
        if {$best_net eq "" || $distance < $best_distance} {
          set best_net $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best_net eq ""} {
    error "CTS: no leaf of [$branch_net getName] found for [$macro getName]"
  }
  [$macro findITerm clk] connect $best_net
  puts [format "CTS: %s on %s, %.1f um from its driver" [$macro getName] [$best_net getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Legalize the tree buffers
detailed_placement
check_placement -verbose

write_db $results/8_cts.odb

# Report the tree with estimated wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
