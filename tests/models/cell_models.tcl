# Gate-level cell models

# Write the models that a netlist needs into a work folder
# A model of the project's own replaces a kit cell of the same name, which is
# how the clock gates get a function. A master with no model is an error.
proc write_cell_models {masters own_models work_dir} {
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set, so the kit's Liberty cannot be found"
  }
  set library_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

  # Find one typical Liberty file for each group and threshold voltage
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
      if {[llength $found] == 0} {
        error "no $group $vt typical Liberty in $library_dir"
      }
      lappend libraries [lindex $found end]
    }
  }

  # Write the kit cells with Yosys
  set yosys_script {}
  foreach library $libraries {
    append yosys_script "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $library\n"
  }
  append yosys_script "write_verilog -noattr [file join $work_dir kit_cells_raw.v]\n"
  set stream [open [file join $work_dir kit_cells.ys] w]
  puts -nonewline $stream $yosys_script
  close $stream
  exec yosys -q -l [file join $work_dir kit_cells.log] -s [file join $work_dir kit_cells.ys]

  # Collect the modules of the project's own models
  set defined {}
  foreach model $own_models {
    set stream [open $model]
    set text [read $stream]
    close $stream
    foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
      dict set defined $name $model
    }
  }

  # Keep the kit modules that no own model replaces
  # A flop that sees an unknown clock edge becomes unknown, because Icarus
  # counts 0 to X as a rising edge and would otherwise shift through a clock
  # gate whose enable is unknown.
  set stream [open [file join $work_dir kit_cells_raw.v]]
  set kit_text [read $stream]
  close $stream
  set kept {}
  foreach chunk [split [string map {endmodule \x01} $kit_text] \x01] {
    if {![regexp {module\s+(\w+)} $chunk -> name]} {
      continue
    }
    if {[dict exists $defined $name]} {
      continue
    }
    dict set defined $name kit
    append kept [string trimleft $chunk "\n"] "endmodule\n\n"
  }
  set edges [regsub -all {(always @\(posedge CLK\)\s+)(\S+) <= (\S+);} $kept \
    {\1\2 <= (CLK === 1'b1) ? \3 : 1'bx;} kept]
  if {$edges == 0} {
    error "no flop found in the kit models written from Liberty"
  }

  # Give physical cells empty modules and refuse any other unknown master
  set missing {}
  foreach master [lsort -unique $masters] {
    if {[dict exists $defined $master]} {
      continue
    }
    if {[regexp {^(TAPCELL|DECAP|FILLER)} $master]} {
      append kept "module $master;\nendmodule\n\n"
    } else {
      lappend missing $master
    }
  }
  if {[llength $missing] > 0} {
    error "no model for [join $missing {, }]"
  }

  set kit_file [file join $work_dir kit_cells.v]
  set stream [open $kit_file w]
  puts -nonewline $stream $kept
  close $stream
  return [concat [list $kit_file] $own_models]
}
