# Floorplan and scan check

set passed 0
set failed 0

# Print one verdict
proc verdict {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# Run one check, failing it if it cannot run
proc check {name body} {
  puts "Checking $name"
  if {[catch {uplevel 1 $body} message]} {
    verdict 0 $name "could not run ($message)"
  }
}

# Convert database units to microns
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Test two boxes for overlap, the second grown by margin
proc boxes_overlap {first second margin} {
  return [expr {[$first xMin] < [$second xMax] + $margin && [$second xMin] - $margin < [$first xMax]
    && [$first yMin] < [$second yMax] + $margin && [$second yMin] - $margin < [$first yMax]}]
}

# Cross a net through buffers and inverters
# Returns {pin iterm parity} for every input pin and {port bterm parity} for
# every output port reached, where parity counts the inverters on the way.
proc net_fanout {net parity} {
  set reached {}
  set pending [list [list $net $parity]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend reached [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set step [expr {[regexp {^INV} $master] ? 1 : 0}]
          lappend pending [list [$output getNet] [expr {($parity + $step) % 2}]]
        }
        continue
      }
      lappend reached [list pin $iterm $parity]
    }
  }
  return $reached
}

# Read the placed database
if {![info exists ::env(PLACED_DB)] || ![file exists $::env(PLACED_DB)]} {
  verdict 0 database "PLACED_DB does not name a placed database"
  puts "$passed passed, $failed failed"
  exit 1
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow pnr]]
set macro_halo 2.0
set channel 15.0

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set name [$inst getName]
    if {[regexp {u_bank_h(\d)_b(\d)} $name -> half bank]} {
      set buffer_macro($half,$bank) $inst
    } elseif {[regexp {u_shape_([ab])} $name -> table]} {
      set shape_macro($table) $inst
    }
  }
}

check utilization {
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict [expr {$utilization >= 40.0 && $utilization <= 60.0}] utilization \
    [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2), limits 40 to 60%%" $utilization \
      [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}]]
}

check outline {
  set width [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  set ratio [expr {double($width) / $height}]
  verdict [expr {abs($ratio - 1.5) <= 0.015}] outline \
    [format "die %.3f x %.3f um, aspect %.3f (3:2 within 1%%)" [um $width] [um $height] $ratio]
}

check macros {
  verdict [expr {[array size buffer_macro] == 8 && [array size shape_macro] == 2 && [llength $macros] == 10}] macro_count \
    "[array size buffer_macro] buffer macros, [array size shape_macro] shape tables, [llength $macros] macros in all"
  set grid [$tech getManufacturingGrid]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  foreach inst $macros {
    set box [$inst getBBox]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
      && ([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict [expr {[$inst isFixed] && $on_grid && $inside}] macro_placement \
      [format "%s at (%.3f, %.3f) %s, fixed %d, on the site and row grid %d, inside the core %d" \
        [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [$inst isFixed] $on_grid $inside]
  }
  set overlaps 0
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] < [$second getId] && [boxes_overlap [$first getBBox] [$second getBBox] 0]} {
        incr overlaps
      }
    }
  }
  verdict [expr {$overlaps == 0}] macro_overlap "$overlaps overlapping macro pairs"
}

check buffer_row {
  set row_bottom [[$buffer_macro(0,0) getBBox] yMin]
  set previous_east ""
  for {set bank 0} {$bank < 4} {incr bank} {
    set west $buffer_macro(0,$bank)
    set east $buffer_macro(1,$bank)
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $gap >= $channel && $gap < $channel + 0.1}]
    verdict $ok bank_pair_$bank [format "west %s, east %s, channel %.3f um (15 um)" [$west getOrient] [$east getOrient] $gap]
    foreach box [list $west_box $east_box] {
      set north_gap [um [expr {[$core yMax] - [$box yMax]}]]
      verdict [expr {[$box yMin] == $row_bottom && $north_gap >= 0 && $north_gap < $macro_halo + 0.27}] north_edge \
        [format "macro at x %.3f stands %.3f um below the north core edge (no row fits beyond the keep-out)" [um [$box xMin]] $north_gap]
    }
    if {$previous_east ne ""} {
      set step [um [expr {[$west_box xMin] - [$previous_east xMax]}]]
      verdict [expr {$step >= 0 && $step < 0.1}] pair_abutment [format "pair %d starts %.3f um after pair %d" $bank $step [expr {$bank - 1}]]
    }
    set previous_east $east_box
  }
  set east_gap [um [expr {[$core xMax] - [$previous_east xMax]}]]
  verdict [expr {$east_gap >= 0 && $east_gap < 0.1}] east_edge [format "row ends %.3f um from the east core edge" $east_gap]
}

check shape_tables {
  set row_bottom [[$buffer_macro(0,0) getBBox] yMin]
  set west_box [$shape_macro(a) getBBox]
  set east_box [$shape_macro(b) getBBox]
  set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  set centre [um [expr {([$west_box xMax] + [$east_box xMin]) / 2 - ([$core xMin] + [$core xMax]) / 2}]]
  set band_top [expr {[um $row_bottom] - $macro_halo}]
  set in_band [expr {[um [$west_box yMax]] <= $band_top && [um [$east_box yMax]] <= $band_top}]
  verdict [expr {[$shape_macro(a) getOrient] eq "MY" && [$shape_macro(b) getOrient] eq "R0" && $gap >= $channel && $gap < $channel + 0.1}] \
    shape_pair [format "u_shape_a %s, u_shape_b %s, channel %.3f um" [$shape_macro(a) getOrient] [$shape_macro(b) getOrient] $gap]
  verdict [expr {$in_band && abs($centre) <= 1.0}] shape_position \
    [format "channel centre %.3f um from the core centre, tops at or below the south band top (%.3f um) %d" $centre $band_top $in_band]
}

check keep_outs {
  # Rows, not cells, are held to the keep-out, so that a database from
  # global placement passes as well as a legalized one.
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set intruders 0
  set example ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
      if {[boxes_overlap $box [$macro getBBox] [expr {$halo - 1}]]} {
        incr intruders
        set example [$row getName]
      }
    }
  }
  verdict [expr {$intruders == 0}] macro_halo "$intruders rows within $macro_halo um of a macro $example"
  set channel_blockages 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
      incr channel_blockages
    }
  }
  verdict [expr {$channel_blockages == 4}] channel_density "$channel_blockages partial soft blockages over the four buffer channels"
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  verdict [expr {$unplaced == 0}] placed "$unplaced unplaced instances"
}

check pin_sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match s_axis_* $name]} {
      set side west
    } elseif {[string match m_axis_* $name]} {
      set side east
    } else {
      set side south
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [$bterm getBBox]
    switch $side {
      west {set ok [expr {[$box xMin] == [$die xMin]}]}
      east {set ok [expr {[$box xMax] == [$die xMax]}]}
      south {set ok [expr {[$box yMin] == [$die yMin]}]}
    }
    if {!$ok} {
      lappend wrong "$name off the $side edge"
    }
    incr count
  }
  verdict [expr {[llength $wrong] == 0 && $count == 685}] pin_sides \
    "$count signal pins, [llength $wrong] misplaced [lrange $wrong 0 3]"
}

check scan_chains {
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set flops [$inst getId] 0
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      lappend plain [$inst getName]
    }
  }
  verdict [expr {[llength $plain] == 0}] scan_flops "[dict size $flops] scan flops, [llength $plain] sequential cells without scan"

  # Follow each chain from scan_in to scan_out
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set problem ""
    while {1} {
      set targets {}
      foreach target [net_fanout $net 0] {
        lassign $target kind object
        if {$kind eq "port" && [string match scan_out* [$object getName]]} {
          lappend targets $target
        } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
          lappend targets $target
        }
      }
      if {[llength $targets] != 1} {
        set problem "[llength $targets] scan loads after $length flops"
        break
      }
      lassign [lindex $targets 0] kind target
      if {$kind eq "port"} {
        if {[$target getName] ne "scan_out\[$chain\]"} {
          set problem "ends at [$target getName]"
        }
        break
      }
      set inst [$target getInst]
      if {![dict exists $flops [$inst getId]] || [dict get $flops [$inst getId]] != 0} {
        set problem "revisits or leaves the scan flops at [$inst getName]"
        break
      }
      dict set flops [$inst getId] [expr {$chain + 1}]
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "[$inst getName] has no output net"
        break
      }
    }
    lappend lengths $length
    verdict [expr {$problem eq ""}] chain_$chain "scan_in\[$chain\] to scan_out\[$chain\] through $length flops $problem"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict [expr {$longest - $shortest <= 1}] chain_balance "lengths $shortest to $longest"
  set orphans 0
  dict for {id chain} $flops {
    if {$chain == 0} {
      incr orphans
    }
  }
  verdict [expr {$orphans == 0 && [dict size $flops] > 0}] chain_cover "$orphans of [dict size $flops] scan flops on no chain"

  # Reach every scan enable from scan_en without inversion
  set enabled 0
  set inverted 0
  foreach target [net_fanout [[$block findBTerm scan_en] getNet] 0] {
    lassign $target kind object parity
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "SE"
        && [string match SDFH* [[[$object getInst] getMaster] getName]]} {
      if {$parity == 0} {
        incr enabled
      } else {
        incr inverted
      }
    }
  }
  verdict [expr {$enabled == [dict size $flops] && $inverted == 0}] scan_enable \
    "$enabled of [dict size $flops] scan enables driven by scan_en, $inverted inverted"
}

check routing_layers {
  set allowed {M1 M2 M3 M4 M5 M6 M7}
  set extra_layers {}
  foreach name {M8 M9 V7 V8} {
    if {[$tech findLayer $name] ne "NULL"} {
      lappend extra_layers $name
    }
  }
  verdict [expr {[llength $extra_layers] == 0}] technology "layers above M7 in the technology: [join $extra_layers]"
  set top [[$tech findLayer M7] getRoutingLevel]
  set maximum [$block getMaxRoutingLayer]
  verdict [expr {$maximum > 0 && $maximum <= $top}] routing_setting "highest routing level set in the database $maximum (M7 is $top)"
  set high_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top} {
          incr high_shapes
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top} {
          incr high_shapes
        }
      }
    }
  }
  verdict [expr {$high_shapes == 0}] supply_and_pins "$high_shapes grid or pin shapes above M7"
  set settings {}
  set bad_settings {}
  foreach file [glob $flow_dir/*.tcl] {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*(set_routing_layers|set_global_routing_layer_adjustment|add_pdn_stripe|define_pdn_grid|place_pins)\s} $line]} {
        lappend settings $line
        foreach layer [regexp -all -inline {\mM\d+\M} $line] {
          if {$layer ni $allowed} {
            lappend bad_settings "[file tail $file]: $layer"
          }
        }
      }
    }
    close $stream
  }
  verdict [expr {[llength $settings] > 0 && [llength $bad_settings] == 0}] flow_settings \
    "[llength $settings] layer settings in flow/pnr, [llength $bad_settings] above M7 [join $bad_settings]"
}

# Measure the supply's share of a layer's tracks over the core
# A strap takes every track whose centre lies within half its width plus
# one pitch of the strap's centre line, so the track beside it is lost to
# spacing. A track's length under several straps counts once.
proc supply_share {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set core [$block getCoreArea]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend straps [list [expr {([$box yMin] + [$box yMax]) / 2.0}] [expr {[$box getDY] / 2.0 + $pitch}] [$box xMin] [$box xMax]]
        } else {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {[$box getDX] / 2.0 + $pitch}] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  if {[llength $straps] == 0} {
    error "no supply straps on $layer_name"
  }
  if {$horizontal} {
    set low [$core yMin]
    set high [$core yMax]
    set start [$core xMin]
    set end [$core xMax]
  } else {
    set low [$core xMin]
    set high [$core xMax]
    set start [$core yMin]
    set end [$core yMax]
  }
  set taken 0.0
  set total 0.0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set total [expr {$total + $end - $start}]
    set spans {}
    foreach strap $straps {
      lassign $strap centre reach span_start span_end
      if {abs($track - $centre) <= $reach} {
        lappend spans [list [expr {max($span_start, $start)}] [expr {min($span_end, $end)}]]
      }
    }
    set reached $start
    foreach span [lsort -real -index 0 $spans] {
      lassign $span span_start span_end
      set span_start [expr {max($span_start, $reached)}]
      if {$span_end > $span_start} {
        set taken [expr {$taken + $span_end - $span_start}]
        set reached $span_end
      }
    }
  }
  return [expr {100.0 * $taken / $total}]
}

check supply_tracks {
  foreach {layer_name limit} {M6 15.0 M7 20.0} {
    set share [supply_share $layer_name]
    verdict [expr {$share <= $limit}] supply_$layer_name [format "supply takes %.1f%% of %s tracks (at most %.0f%%)" $share $layer_name $limit]
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
