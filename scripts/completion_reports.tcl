# Steering stage at the slow corner

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source [file join [file dirname [info script]] .. flow pnr libraries.tcl]
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $results/final_SS.spef

# Time the whole block first
# A search filtered by -from and -to before the first full update ran for
# over ten minutes on this block.
sta::worst_slack_cmd max

# Find the shape-table word registers, or the table macros' read outputs
# in netlists from before the word register
set starts [get_cells -quiet u_front/shape_word*]
if {![llength $starts]} {
  set starts [get_pins -quiet u_front/u_shape_*/u_macro/rd_out*]
}
if {![llength $starts]} {
  error "Steering: no shape-table word register or table output found"
}
set lanes {}
foreach cell [all_registers -cells] {
  if {[string match u_lanes/* [get_full_name $cell]]} {
    lappend lanes $cell
  }
}
puts "Steering: [llength $starts] start points, [llength $lanes] lane registers"

# Report the worst steering path
set paths [find_timing_paths -from $starts -to $lanes -path_delay max]
if {![llength $paths]} {
  error "Steering: no timed path from the shape table to the lanes"
}
set path [lindex $paths 0]
puts [format "Steering: worst slack %.1f ps, %s to %s" [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
set report $reports/steering_SS.rpt
report_checks -from $starts -to $lanes -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
puts "Steering: wrote $report"
