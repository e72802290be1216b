# Mode SDC for integration

set results $::env(RESULTS_DIR)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set corners {SS TT FF}
define_corners {*}$corners

# Read the three corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  read_liberty -corner $corner $library_dir/fakeram_256x128.lib
  read_liberty -corner $corner $library_dir/fakeram7_128x64.lib
}
read_db $results/final.odb
foreach corner $corners {
  read_spef -corner $corner $results/final_$corner.spef
}

# Read the mode with the tree built
# The mode SDC takes its port delays from the register clock pin nearest
# the mean clock arrival, which a helper of the sign-off machine finds. With
# all three corners loaded it picks the pin nearest the mean at every corner,
# and write_sdc then names that pin, so the written file needs no helper.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Write the mode
# write_sdc gives bare numbers in the libraries' units, so the file states
# them for a reader whose libraries differ.
set sdc_out $::env(SDC_OUT)
write_sdc -no_timestamp $sdc_out
set stream [open $sdc_out]
set text [read $stream]
close $stream
if {[regexp {(?n)^\s*source\s} $text]} {
  error "Mode SDC: $sdc_out still sources a file"
}
set stream [open $sdc_out w]
puts $stream "set_units -time ps -capacitance fF"
puts -nonewline $stream $text
close $stream
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
puts "Mode SDC: wrote $sdc_out"
puts "Mode SDC: clocks [get_full_name [all_clocks]]"
foreach reference $references {
  puts "Mode SDC: port delays $reference"
}
