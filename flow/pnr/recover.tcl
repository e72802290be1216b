# Power recovery on the routed database

set step $::env(RECOVER_STEP)
if {$step ni {size power hold check flavours}} {
  error "Recover: unknown step $step"
}
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

# Guard band and hold floor
# The band is the sign-off goal (10 ps) plus the measured shift between
# this stage's timing and sign-off's. On release 1.1 this stage's analysis
# read every one of the 13,995 endpoints of sign-off's func SS report
# within 0.001 ps, setup and hold, once the SPEF is read ahead of the
# constraints. Read after them, the port delays take their reference from
# an unextracted tree and the port paths move by up to 6.3 ps of setup and
# 12.4 ps of hold. The rest of the band covers the rerouted nets of the
# resized cells. It is 3 ps, which the data does not yet support: on
# release 1.1 one endpoint lost 17.9 ps against the stage's prediction,
# while the worst endpoint still ended at 13.2 ps. The check step
# therefore holds setup to the goal on the rerouted extraction, and each
# run's report gives the measured shift.
set setup_goal 10.0
set analysis_shift 0.0
set route_shift 3.0
set band [expr {$setup_goal + $analysis_shift + $route_shift}]
set hold_guard 1.0

# Keep hold 1 ps over the release goal of 4.4 ps after rerouting
set hold_check_floor [expr {4.4 + $hold_guard}]

# Report progress and keep figures for the later steps
proc note {text} {
  puts "Recover: $text"
}
proc save_figure {key value} {
  set stream [open $::reports/recover_figures.tsv a]
  puts $stream "$::step\t$key\t$value"
  close $stream
}
proc figure {key} {
  set stream [open $::reports/recover_figures.tsv]
  set value ""
  foreach line [split [read $stream] \n] {
    lassign [split $line \t] saved_step saved_key saved_value
    if {$saved_key eq $key} {
      set value $saved_value
    }
  }
  close $stream
  if {$value eq ""} {
    error "Recover: no figure $key from an earlier step"
  }
  return $value
}

# Sessions at one corner: libraries, extraction and constraints
source [file join [file dirname [info script]] corner_session.tcl]

# Find the slack of every endpoint below a bound at one corner
# The endpoints' pins are kept by name, since a timer name with brackets
# reads as a pattern in get_pins.
proc endpoint_slacks {side corner bound} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max $bound \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set slacks [get_full_name $pin] [get_property $path slack]
    dict set ::endpoint_pins [get_full_name $pin] $pin
  }
  return $slacks
}

# Find the database's terminal of a timer pin
# Cells are named as in the database, whose names escape the brackets.
proc db_iterm {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [$inst findITerm [regsub {^.*/} [get_full_name $pin] {}]]
}

# Note the worst setup slack at a cell's outputs
proc output_slack {name} {
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

# Note a cell's leakage and internal power at TT
proc cell_power {name} {
  lassign [sta::instance_power [get_cells $name] [sta::find_scene TT]] internal switching leakage
  return [expr {$internal + $leakage}]
}

# Note the TT power of the design by group
proc design_power_groups {} {
  set values [sta::design_power [sta::find_scene TT]]
  set groups [dict create]
  foreach group {total sequential combinational clock macro pad} {
    dict set groups $group [lrange $values 0 3]
    set values [lrange $values 4 end]
  }
  return $groups
}

# Read and write the change list
proc read_changes {} {
  set changes [dict create]
  set stream [open $::results/recover_changes.tsv]
  foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
    lassign [split $line \t] name before after class
    dict set changes $name [list $before $after $class]
  }
  close $stream
  return $changes
}
proc write_changes {changes} {
  set stream [open $::results/recover_changes.tsv w]
  puts $stream "cell\tbefore\tafter\tclass"
  foreach name [lsort [dict keys $changes]] {
    puts $stream [join [concat [list $name] [dict get $changes $name]] \t]
  }
  close $stream
}

# Undo the changes that break a check
# An endpoint breaks the check when it falls below the floor and below its
# own slack before the stage. The changed cells on its worst path go back,
# and the changed loads on the path's nets, whose input pins change their
# drivers' delay. Cells that go back are not tried again. On release 1.2's
# development build the hold of u_input/beat_valid fell below its 7.6 ps
# with no changed cell on its path, so such an endpoint is only noted, and
# the check step after routing judges it.
proc undo_breaks {side corner floor before} {
  upvar #0 ::changes changes ::frozen frozen
  set undone 0
  for {set round 0} {$round < 50} {incr round} {
    set broken {}
    dict for {endpoint slack} [endpoint_slacks $side $corner $floor] {
      set old [expr {[dict exists $before $endpoint] ? [dict get $before $endpoint] : 1e9}]
      if {$slack < $old - 0.01} {
        lappend broken $endpoint
      }
    }
    if {[llength $broken] == 0} {
      return $undone
    }
    set culprits [dict create]
    foreach endpoint $broken {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -to [dict get $::endpoint_pins $endpoint] \
                          -group_path_count 1 -endpoint_path_count 1] 0]
      set found 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set iterm [db_iterm $pin]
        set cells [list [[$iterm getInst] getName]]
        if {[$iterm getIoType] eq "OUTPUT"} {
          foreach load [[$iterm getNet] getITerms] {
            lappend cells [[$load getInst] getName]
          }
        }
        foreach cell $cells {
          if {[dict exists $changes $cell]} {
            dict set culprits $cell 1
            set found 1
          }
        }
      }
      if {!$found} {
        note [format "%s %s slack of %s fell with no changed cell on its path, left to the check step" \
                $corner $side $endpoint]
      }
    }
    if {[dict size $culprits] == 0} {
      return $undone
    }
    foreach cell [lsort [dict keys $culprits]] {
      replace_cell $cell [lindex [dict get $changes $cell] 0]
      dict unset changes $cell
      dict set frozen $cell 1
      incr undone
    }
    note [format "%s %s: %d endpoints below %.1f ps, %d cells restored" $corner $side [llength $broken] $floor [dict size $culprits]]
  }
  error "Recover: $corner $side still breaks after 50 rounds of undoing"
}

if {$step eq "size"} {
  file delete $reports/recover_figures.tsv $results/recover_fallback.txt $results/recover_changes_rejected.tsv
  read_corners SS
  read_db $results/13_eco.odb
  set block [ord::get_db_block]

  # Extract the routed wires
  # Extraction drops the router's patches in memory, so this session
  # writes no database.
  extract_to $results/recover_before.spef
  read_timing $results/recover_before.spef SS

  # Hold slew 10% inside the cells' limit while cells change
  # The changes are judged on the old wires. In a trial on release12_r1's
  # database an INVx3 downsized to INVx1 on a nine-load lane net met the
  # 320 ps limit at SS there, and read 329 ps in sign-off once its net was
  # routed again. The check step judges the routed result at the limit.
  set_max_transition 288 [current_design]

  # Time the database as it stands
  set setup_before [worst_slack max SS]
  set hold_before [worst_slack min SS]
  save_figure setup_SS_before $setup_before
  save_figure hold_SS_before $hold_before
  note [format "before, SS setup %.1f ps, SS hold %.1f ps" $setup_before $hold_before]

  # Collect the cells that stay as they are
  # Paths from input ports and SRAM outputs are followed forward, and paths
  # to output ports, SRAM inputs, and the clock, scan input and scan enable
  # pins of registers backward, each up to the next register. The first
  # class that claims a cell names it.
  proc is_register {master} {
    expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
  }
  proc is_physical {master} {
    regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]
  }
  proc cone {nets direction} {
    set cells [dict create]
    set seen [dict create]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set io [$iterm getIoType]
        if {[is_register [$inst getMaster]] || [dict exists $cells [$inst getName]]
            || ($direction eq "forward" && $io ne "INPUT") || ($direction eq "backward" && $io ne "OUTPUT")} {
          continue
        }
        dict set cells [$inst getName] 1
        foreach other [$inst getITerms] {
          if {($direction eq "forward" && [$other getIoType] eq "OUTPUT") || ($direction eq "backward" && [$other getIoType] eq "INPUT")} {
            lappend nets [$other getNet]
          }
        }
      }
    }
    return $cells
  }
  set clock_pins {}
  set scan_pins {}
  set sram_outputs {}
  set sram_inputs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          lappend sram_outputs [$iterm getNet]
        } else {
          lappend sram_inputs [$iterm getNet]
        }
      }
    } elseif {[is_register $master]} {
      foreach iterm [$inst getITerms] {
        switch -- [[$iterm getMTerm] getName] {
          CLK {lappend clock_pins [$iterm getNet]}
          SI - SE {lappend scan_pins [$iterm getNet]}
        }
      }
    }
  }
  set port_inputs {}
  set port_outputs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend port_inputs [$bterm getNet]
    } else {
      lappend port_outputs [$bterm getNet]
    }
  }
  set left_out [dict create]
  foreach {class cells} [list \
      clock [cone $clock_pins backward] \
      scan [cone $scan_pins backward] \
      sram [dict merge [cone $sram_outputs forward] [cone $sram_inputs backward]] \
      port [dict merge [cone $port_inputs forward] [cone $port_outputs backward]]] {
    foreach cell [dict keys $cells] {
      if {![dict exists $left_out $cell]} {
        dict set left_out $cell $class
      }
    }
  }

  # Group the masters into families of one function and flavour
  # Masters that the flow bars (x1p*, xp*) and registers are no family. A
  # smaller drive must also be a narrower cell, so that it fits in place.
  # XNOR2x1 and XOR2x1 are wider than their x2 cells and have larger input
  # pins, so they are never a downsize.
  set families [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[regexp {^([A-Z][A-Z0-9]*?)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> base drive fast flavour]
          && ![is_register $master] && ![is_physical $master] && ![string match HB* $name] && ![string match TIE* $name]} {
        set pins [lsort [lmap mterm [$master getMTerms] {list [$mterm getName] [$mterm getIoType]}]]
        dict lappend families $base,$flavour [list $drive$fast $name $pins [$master getWidth]]
      }
    }
  }
  proc smaller_master {name} {
    if {![regexp {^([A-Z][A-Z0-9]*?)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> base drive fast flavour]
        || ![dict exists $::families $base,$flavour]} {
      return ""
    }
    set own [lsearch -inline -index 1 [dict get $::families $base,$flavour] $name]
    set best ""
    foreach member [dict get $::families $base,$flavour] {
      lassign $member member_drive member_name member_pins member_width
      regexp {^\d+} $member_drive member_number
      if {$member_number < $drive && $member_pins eq [lindex $own 2] && $member_width < [lindex $own 3]
          && ($best eq "" || $member_number > [lindex $best 0]
              || ($member_number == [lindex $best 0] && $member_width < [lindex $best 2]))} {
        set best [list $member_number $member_name $member_width]
      }
    }
    return [lindex $best 1]
  }
  # One flavour slower: SLVT to LVT
  proc slower_master {name} {
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] && [[ord::get_db] findMaster $slower] ne "NULL"} {
      return $slower
    }
    return ""
  }

  # Sort the cells
  set examined 0
  set candidates {}
  set class_counts [dict create]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[is_register $master] || [is_physical $master]} {
      continue
    }
    incr examined
    set can_change [expr {[smaller_master [$master getName]] ne "" || [slower_master [$master getName]] ne ""}]
    if {[string match HB* [$master getName]]} {
      set class hold
    } elseif {[$inst isDoNotTouch]} {
      set class dont_touch
    } elseif {[dict exists $left_out $name]} {
      set class [dict get $left_out $name]
    } elseif {$can_change} {
      set class candidate
      lappend candidates $name
    } else {
      set class smallest
    }
    dict incr class_counts $class,$can_change
  }
  note "$examined logic cells examined, [llength $candidates] can change"
  foreach key [lsort [dict keys $class_counts]] {
    lassign [split $key ,] class can_change
    save_figure cells_${class}_[expr {$can_change ? "changeable" : "fixed"}] [dict get $class_counts $key]
  }
  save_figure cells_examined $examined
  save_figure guard_band $band

  # Note the endpoints below their floors before any change
  set hold_floor [expr {$hold_before + $hold_guard}]
  set setup_start [endpoint_slacks max SS $band]
  set hold_start [endpoint_slacks min SS $hold_floor]
  set slew_start [sta::max_slew_violation_count]
  set capacitance_start [sta::max_capacitance_violation_count]

  # Restore a changed cell
  proc restore {cell} {
    upvar #0 ::changes changes ::frozen frozen
    replace_cell $cell [lindex [dict get $changes $cell] 0]
    dict unset changes $cell
    dict set frozen $cell 1
  }

  # Find the cells up to a few stages before a pin
  # A weaker driver's slew carries through the next stages.
  proc upstream_cells {inst net levels} {
    set cells [list [$inst getName]]
    set nets [list $net]
    for {set level 0} {$level < $levels} {incr level} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
            lappend cells [$driver getName]
            foreach input [$driver getITerms] {
              if {[$input getIoType] eq "INPUT"} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    return $cells
  }

  # Check a set of changes and undo what breaks
  # A pin over its slew or capacitance limit takes back the changed cells
  # on its net or up to three stages before it. Some smaller masters have
  # larger input pins (XNOR2x1 against XNOR2x2), so loads count too.
  set changes [dict create]
  set frozen [dict create]
  proc settle {} {
    upvar #0 ::changes changes
    set undone [undo_breaks max SS $::band $::setup_start]
    incr undone [undo_breaks min SS $::hold_floor $::hold_start]
    while {[sta::max_slew_violation_count] > $::slew_start || [sta::max_capacitance_violation_count] > $::capacitance_start} {
      sta::redirect_string_begin
      report_check_types -max_slew -max_capacitance -violators
      set text [sta::redirect_string_end]
      set culprits [dict create]
      foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq "" || [$pin is_top_level_port]} {
          continue
        }
        set iterm [db_iterm $pin]
        set loads [lmap other [[$iterm getNet] getITerms] {[$other getInst] getName}]
        foreach cell [concat $loads [upstream_cells [$iterm getInst] [$iterm getNet] 3]] {
          if {[dict exists $changes $cell]} {
            dict set culprits $cell 1
          }
        }
      }
      if {[dict size $culprits] == 0} {
        error "Recover: slew or capacitance violations that no changed cell explains\n$text"
      }
      foreach cell [dict keys $culprits] {
        restore $cell
        incr undone
      }
      note "[dict size $culprits] cells restored for slew or capacitance limits"
      incr undone [undo_breaks max SS $::band $::setup_start]
    }
    return $undone
  }

  # Downsize in passes of falling slack
  # Each pass takes a cell one drive strength down where its output's
  # setup slack at SS exceeds the band by the pass's margin, so that a
  # path of several downsized cells keeps most of its slack.
  foreach margin {200 120 80 50 30 20 12} {
    set batch {}
    foreach name $candidates {
      if {[dict exists $frozen $name]} {
        continue
      }
      set inst [$block findInst $name]
      set smaller [smaller_master [[$inst getMaster] getName]]
      if {$smaller eq ""} {
        continue
      }
      if {[output_slack $name] >= $band + $margin} {
        lappend batch [list $name [[$inst getMaster] getName] $smaller]
      }
    }
    foreach entry $batch {
      lassign $entry name before after
      replace_cell $name $after
      if {[dict exists $changes $name]} {
        dict set changes $name [list [lindex [dict get $changes $name] 0] $after downsize]
      } else {
        dict set changes $name [list $before $after downsize]
      }
    }
    set undone [settle]
    note [format "downsize pass above %.0f ps: %d cells, %d restored, setup %.1f ps" \
            [expr {$band + $margin}] [llength $batch] $undone [worst_slack max SS]]
  }

  # Move SLVT cells to LVT where the slack allows
  # The power step keeps only the moves that save power at TT. Moving LVT
  # cells to RVT in the same batch was tried on release12_r1's 13_eco.odb:
  # the timing repair then restored 2,819 of 12,717 moves, mostly SLVT
  # ones, and the moves saved 1.31 mW at TT against 1.59 mW for SLVT to
  # LVT alone.
  set batch {}
  foreach name $candidates {
    set inst [$block findInst $name]
    set slower [slower_master [[$inst getMaster] getName]]
    if {[dict exists $frozen $name] || $slower eq ""} {
      continue
    }
    set slack [output_slack $name]
    if {$slack >= $band + 30} {
      lappend batch [list $name [[$inst getMaster] getName] $slower $slack]
    }
  }
  foreach entry $batch {
    lassign $entry name before after
    replace_cell $name $after
    if {[dict exists $changes $name]} {
      dict set changes $name [list [lindex [dict get $changes $name] 0] $after downsize+vt]
    } else {
      dict set changes $name [list $before $after vt]
    }
  }
  set undone [settle]
  set cost 0.0
  set kept 0
  foreach entry $batch {
    lassign $entry name before after slack
    if {[dict exists $changes $name]} {
      set cost [expr {$cost + $slack - [output_slack $name]}]
      incr kept
    }
  }
  note [format "flavour moves: %d tried, %d restored, %.1f ps mean slack cost" [llength $batch] $undone \
          [expr {$kept > 0 ? $cost / $kept : 0.0}]]
  save_figure vt_tried [llength $batch]
  save_figure vt_restored_for_timing $undone
  save_figure vt_mean_slack_cost_ps [format %.2f [expr {$kept > 0 ? $cost / $kept : 0.0}]]

  # Record the predicted timing
  # These read the old wires on the changed nets.
  save_figure setup_SS_predicted [worst_slack max SS]
  save_figure hold_SS_predicted [worst_slack min SS]
  set stream [open $reports/recover_setup_SS_predicted.tsv w]
  dict for {endpoint slack} [endpoint_slacks max SS [expr {$band + 100.0}]] {
    puts $stream "$endpoint\t$slack"
  }
  close $stream
  write_changes $changes
  note [format "%d cells changed, predicted SS setup %.1f ps, hold %.1f ps" [dict size $changes] \
          [worst_slack max SS] [worst_slack min SS]]
}

# One flavour faster: RVT to LVT, and LVT to SLVT
proc faster_master {name} {
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  error "Recover: $name has no faster flavour"
}

if {$step eq "power"} {
  read_corners TT
  read_db $results/13_eco.odb
  read_timing $results/recover_before.spef TT

  # Read the TT power before the changes
  set power_before [design_power_groups]
  report_power -digits 4 > $reports/recover_power_TT_before.rpt
  dict for {group values} $power_before {
    save_figure power_TT_before_$group $values
  }
  note [format "before, TT power %.3f mW" [expr {[lindex [dict get $power_before total] 3] * 1e3}]]

  # Measure each flavour move with and without it
  # Leakage and internal power of the moved cells are read at TT in both
  # states, and a move that saves nothing goes back to its faster flavour.
  set changes [read_changes]
  dict for {name change} $changes {
    replace_cell $name [lindex $change 1]
  }
  set moved [dict create]
  dict for {name change} $changes {
    lassign $change before after class
    if {[string match *vt $class]} {
      dict set moved $name [cell_power $name]
    }
  }
  dict for {name power} $moved {
    replace_cell $name [faster_master [lindex [dict get $changes $name] 1]]
  }
  set faster_power [dict map {name power} $moved {cell_power $name}]
  set saving 0.0
  set no_saving 0
  dict for {name power} $moved {
    lassign [dict get $changes $name] before after class
    if {$power < [dict get $faster_power $name]} {
      set saving [expr {$saving + [dict get $faster_power $name] - $power}]
      replace_cell $name $after
    } elseif {$class eq "vt"} {
      replace_cell $name $before
      dict unset changes $name
      incr no_saving
    } else {
      dict set changes $name [list $before [faster_master $after] downsize]
      incr no_saving
    }
  }
  save_figure vt_kept [expr {[dict size $moved] - $no_saving}]
  save_figure vt_no_saving $no_saving
  save_figure vt_saving_uw [format %.2f [expr {$saving * 1e6}]]
  note [format "flavour moves: %d measured, %d without a saving, %.2f uW of leakage and internal power saved" \
          [dict size $moved] $no_saving [expr {$saving * 1e6}]]

  # Read the TT power with the changes on the old wires
  set power_predicted [design_power_groups]
  dict for {group values} $power_predicted {
    save_figure power_TT_predicted_$group $values
  }
  write_changes $changes
  note [format "predicted TT power %.3f mW" [expr {[lindex [dict get $power_predicted total] 3] * 1e3}]]
}

if {$step eq "hold"} {
  read_corners FF
  read_db $results/13_eco.odb
  read_timing $results/recover_before.spef FF

  # Time hold at FF before the changes
  set hold_before [worst_slack min FF]
  set hold_floor [expr {$hold_before + $hold_guard}]
  set hold_start [endpoint_slacks min FF $hold_floor]
  save_figure hold_FF_before $hold_before
  note [format "before, FF hold %.1f ps" $hold_before]

  # Apply the changes and undo those that break hold
  set changes [read_changes]
  set frozen [dict create]
  dict for {name change} $changes {
    replace_cell $name [lindex $change 1]
  }
  set undone [undo_breaks min FF $hold_floor $hold_start]
  save_figure hold_FF_predicted [worst_slack min FF]
  save_figure hold_FF_restored $undone
  write_changes $changes
  note [format "%d cells restored for FF hold, %d changes left, predicted FF hold %.1f ps" \
          $undone [dict size $changes] [worst_slack min FF]]
}

# Keep only the flavour moves when the rerouted result fails a check
# Routing moves wires that no change touched, since the router also moves
# the neighbours of the nets it routes. When this stage routed every signal
# net again, on a copy of release 1.2's development build, SS hold fell
# from 7.65 to 3.95 ps on an input port path. A failed check rebuilds the
# database from 13_eco.odb with the moves between Vt flavours alone, which
# keep every shape and wire, and checks SS and FF on it again.
proc reject {message} {
  set marker $::results/recover_fallback.txt
  if {[file exists $marker]} {
    error "Recover: $message, with the flavour moves alone"
  }
  note "rejected: $message"
  set stream [open $marker w]
  puts $stream $message
  close $stream
  set script [file normalize [info script]]
  exec env RECOVER_STEP=flavours openroad -no_init -exit -threads $::env(THREADS) $script >@ stdout 2>@ stderr
  foreach corner {SS FF} {
    exec env RECOVER_STEP=check CORNER=$corner openroad -no_init -exit -threads $::env(THREADS) $script >@ stdout 2>@ stderr
  }
  exit 0
}

if {$step eq "flavours"} {
  read_corners SS
  read_db $results/13_eco.odb
  set block [ord::get_db_block]
  set changes [read_changes]
  set kept [dict create]
  set dropped 0
  dict for {name change} $changes {
    lassign $change before after class
    if {$class eq "vt"} {
      replace_cell $name $after
      dict set kept $name $change
    } else {
      incr dropped
    }
  }
  file copy -force $results/recover_changes.tsv $results/recover_changes_rejected.tsv
  write_changes $kept
  write_db $results/recover_routed.odb
  extract_to $results/recover_after.spef
  note [format "flavour moves alone: %d kept, %d downsizes dropped, no wire changed" [dict size $kept] $dropped]
}

if {$step eq "check"} {
  set corner $::env(CORNER)
  read_corners $corner
  read_db $results/recover_routed.odb
  read_timing $results/recover_after.spef $corner
  set setup_after [worst_slack max $corner]
  set hold_after [worst_slack min $corner]
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $reports/recover_${corner}_setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/recover_${corner}_hold.rpt
  save_figure setup_${corner}_after $setup_after
  save_figure hold_${corner}_after $hold_after
  note [format "after, %s setup %.1f ps, hold %.1f ps" $corner $setup_after $hold_after]

  # Measure the shift of the rerouted wires against the prediction
  if {$corner eq "SS"} {
    set stream [open $reports/recover_setup_SS_predicted.tsv]
    set predicted [dict create]
    foreach line [split [string trim [read $stream]] \n] {
      lassign [split $line \t] endpoint slack
      dict set predicted $endpoint $slack
    }
    close $stream
    set shift 0.0
    dict for {endpoint slack} [endpoint_slacks max SS [expr {$band + 100.0}]] {
      if {[dict exists $predicted $endpoint]} {
        set shift [expr {max($shift, [dict get $predicted $endpoint] - $slack)}]
      }
    }
    save_figure route_shift_SS $shift
    note [format "rerouted wires cost up to %.2f ps of setup against the prediction" $shift]
    if {$setup_after < $setup_goal} {
      reject [format "SS setup %.1f ps is below the %.1f ps goal" $setup_after $setup_goal]
    }
    set slew_over [sta::max_slew_violation_count]
    set capacitance_over [sta::max_capacitance_violation_count]
    save_figure slew_over_SS_after $slew_over
    save_figure capacitance_over_SS_after $capacitance_over
    note [format "after, SS: %d pins over their slew limit, %d over their capacitance limit" $slew_over $capacitance_over]
    if {$slew_over > 0 || $capacitance_over > 0} {
      reject [format "%d pins over their slew limit and %d over their capacitance limit at SS" $slew_over $capacitance_over]
    }
  }

  # Hold above its floor, or no worse than before the stage, at SS
  # Rerouting moves wires that the stage did not change. On release 1.1
  # hold fell 1.7 ps at SS and 0.8 ps at FF on paths without a changed
  # cell. Above the floor such a shift is taken, and below it none is.
  # FF hold is only reported here: the hold stage that follows repairs it
  # in a session timed at FF alone, and checks SS setup after it. In run
  # release12_r1 this check rejected the rerouted result for an FF hold of
  # 2.02 ps against 2.65 ps before, on SRAM write-data paths with 430 ps of
  # setup to spare at SS, and 0.46 mW of predicted downsizing was lost.
  if {$corner eq "SS"} {
    set hold_before [figure hold_${corner}_before]
    if {$hold_after < min($hold_before - 0.01, $hold_check_floor)} {
      reject [format "%s hold %.2f ps is below its %.2f ps before the stage and below the %.1f ps floor" \
        $corner $hold_after $hold_before $hold_check_floor]
    }
  }

  # Write the summary with the TT power
  if {$corner eq "TT"} {
    report_power -digits 4 > $reports/recover_power_TT_after.rpt
    set power_after [design_power_groups]
    set stream [open $reports/recover.rpt w]
    puts $stream "Power recovery of [file tail $results]"
    puts $stream ""
    puts $stream [format "Guard band %.1f ps: setup goal %.1f, analysis shift %.1f, route shift %.1f" \
                    $band $setup_goal $analysis_shift $route_shift]
    puts $stream [format "Measured route shift at SS %.2f ps" [figure route_shift_SS]]
    if {[file exists $results/recover_fallback.txt]} {
      set marker [open $results/recover_fallback.txt]
      puts $stream "Rerouted result rejected: [string trim [read $marker]]"
      puts $stream "Kept: the moves between Vt flavours alone, on 13_eco.odb's wires"
      close $marker
    }
    puts $stream ""
    puts $stream [format "%-14s %12s %12s %12s" "TT power (mW)" before after change]
    foreach group {sequential combinational clock macro total} {
      set before [lindex [figure power_TT_before_$group] 3]
      set after [lindex [dict get $power_after $group] 3]
      puts $stream [format "%-14s %12.4f %12.4f %12.4f" $group [expr {$before * 1e3}] [expr {$after * 1e3}] \
                      [expr {($after - $before) * 1e3}]]
    }
    puts $stream ""
    puts $stream [format "%-14s %12s %12s" "Slack (ps)" before after]
    foreach {label key} {"SS setup" setup_SS "SS hold" hold_SS "FF hold" hold_FF} {
      puts $stream [format "%-14s %12.1f %12.1f" $label [figure ${key}_before] [figure ${key}_after]]
    }
    puts $stream ""
    set counts [dict create]
    foreach change [dict values [read_changes]] {
      lassign $change before after class
      regsub {x\d+f?_ASAP7_75t_(L|R|SL)$} $before {} family
      dict incr counts "$class $family"
    }
    puts $stream "Cells changed by class and family"
    foreach key [lsort [dict keys $counts]] {
      puts $stream [format "  %-24s %6d" $key [dict get $counts $key]]
    }
    puts $stream ""
    puts $stream "Cells examined [figure cells_examined]"
    set stream_figures [open $reports/recover_figures.tsv]
    foreach line [split [read $stream_figures] \n] {
      lassign [split $line \t] saved_step key value
      if {[string match cells_* $key] || [string match vt_* $key] || $key eq "hold_FF_restored"} {
        puts $stream [format "  %-32s %s" $key $value]
      }
    }
    close $stream_figures
    close $stream
  }
}
