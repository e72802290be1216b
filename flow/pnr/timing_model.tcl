# Liberty view of one corner

set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read one corner only
# With several corners loaded, the fast view took the slow corner's
# clock-to-output, which hides hold misses at the chip level.
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_128x64.lib
read_db $results/final.odb

# Read the functional constraints and the extracted wires
# The inputs' driving cell is left out, since write_timing_model would add
# its delay to every arc from an input, the clock's included, and the chip
# level drives the ports with its own cells.
set ::clock_tree_built 1
set stream [open $::env(MODE_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $stream] {}]
close $stream
set view_sdc $results/timing_model_$corner.sdc
set stream [open $view_sdc w]
puts $stream $constraints
close $stream
read_sdc $view_sdc
read_spef $results/final_$corner.spef

# Report the corner's timing
set reports $results/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/final_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/final_${corner}_hold.rpt
puts "Timing model: $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_timing_model -library_name celadon_fmt_$corner -cell_name celadon_fmt $results/celadon_fmt_$corner.lib

# Declare the supply pins
# write_timing_model writes VDD and VSS as signal inputs.
set lib_file $results/celadon_fmt_$corner.lib
set stream [open $lib_file]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  error "Timing model: no nominal voltage in $lib_file"
}
regsub {\n  nom_voltage[^\n]*\n} $text "&  voltage_map(VDD, $volts);\n  voltage_map(VSS, 0.0);\n" text
foreach {pin type} {VDD primary_power VSS primary_ground} {
  if {![regsub [format {pin\("%s"\) \{[^\}]*\}} $pin] $text \
      [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $pin $pin $type] text]} {
    error "Timing model: no pin $pin in $lib_file"
  }
}
set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream
puts "Timing model: wrote $results/celadon_fmt_$corner.lib"
