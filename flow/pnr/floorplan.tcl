# Celadon-FMT floorplan

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
file mkdir $results
set_thread_count $::env(THREADS)

# Read the seven-metal technology and the cells
read_lef [glob $platform/lef/asap7_tech_*.lef]
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
source [file join [file dirname [info script]] libraries.tcl]

# Link the netlist
read_verilog $::env(NETLIST)
link_design celadon_fmt
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells, macros and the scan allowance
# Every DFFHQNx<n> becomes SDFHx<n> in LVT at the scan stage, so the outline
# is sized for the scan flops now, not after they have grown.
set cell_area 0.0
set macro_area 0.0
set scan_allowance 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_} [$master getName] -> drive]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_allowance [expr {$scan_allowance + $scan_area - $area}]
    incr flop_count
  }
}
puts [format "Floorplan: %.1f um2 of cells, %d flops adding %.1f um2 of scan, %.1f um2 of macros" \
  $cell_area $flop_count $scan_allowance $macro_area]

# Fixed outline
# The outline was fixed at RTL freeze. It was sized then as a 3:2 die at 47%
# utilization from this netlist's cell area, the scan allowance and the
# macros: 6,092.0 um2 of cells with scan and 11,958.1 um2 of macros over a
# core of 241.056 x 159.300 um (47.0%). The core keeps a 2.16 um margin on
# every side, its height is whole rows and its width is on the 0.108 um grid
# of the sites and the M1 tracks.
set margin 2.16
set core_width 241.056
set core_height 159.300
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_allowance + $macro_area) / ($core_width * $core_height)}]]

# Create the routing tracks
source $platform/openRoad/make_tracks.tcl

# Separate the tie cells
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Snap a coordinate to a grid
proc snap {value origin pitch direction} {
  set steps [expr {($value - $origin) / $pitch}]
  if {$direction eq "down"} {
    set steps [expr {floor($steps + 1e-6)}]
  } else {
    set steps [expr {ceil($steps - 1e-6)}]
  }
  return [expr {$origin + $steps * $pitch}]
}

# Core edges
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Find the macros
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x128" && [regexp {u_bank_h(\d)_b(\d)} [$inst getName] -> half bank]} {
    set buffer_macro($half,$bank) [$inst getName]
  }
  if {$master_name eq "fakeram7_128x64" && [regexp {u_shape_([ab])} [$inst getName] -> table]} {
    set shape_macro($table) [$inst getName]
  }
}
if {[array size buffer_macro] != 8 || [array size shape_macro] != 2} {
  error "Floorplan: found [array size buffer_macro] buffer macros and [array size shape_macro] shape tables, expected 8 and 2"
}

# Place the tile-row buffer along the north edge
# Pairs run from bank 3 at the east edge to bank 0 in the west. In each pair
# half 0 is mirrored and half 1 is not, so both pin edges face the channel,
# and neighbouring pairs stand back to back. The row is flush with the north
# and east core edges to avoid short untapped rows beside it.
# A macro's x lies on the site grid. Its y lies on a 2.16 um grid from the
# core corner, which is a row boundary and puts the M4 pins on M4 tracks.
# The row then stops less than 2.16 um below the north edge, where no row
# survives the 2 um keep-out.
set buffer_width 16.72
set buffer_height 84.0
set channel 15.0
set site_width 0.054
set row_y [snap [expr {$core_top - $buffer_height}] $core_bottom 2.16 down]
set east_x [snap [expr {$core_right - $buffer_width}] $core_left $site_width down]
for {set bank 3} {$bank >= 0} {incr bank -1} {
  set west_x [snap [expr {$east_x - $channel - $buffer_width}] $core_left $site_width down]
  place_macro -macro_name $buffer_macro(1,$bank) -location [list $east_x $row_y] -orientation R0 -exact
  place_macro -macro_name $buffer_macro(0,$bank) -location [list $west_x $row_y] -orientation MY -exact
  set east_x [snap [expr {$west_x - $buffer_width}] $core_left $site_width down]
}

# Place the shape tables at the centre of the lane array
# The lane array is the south band under the buffer row, and the two tables
# face each other across a channel of the same width as the buffer pairs.
set shape_width 16.72
set shape_height 21.6
set macro_halo 2.0
set band_top [expr {$row_y - $macro_halo}]
set shape_y [snap [expr {($core_bottom + $band_top - $shape_height) / 2.0}] $core_bottom 2.16 down]
set centre_x [expr {($core_left + $core_right) / 2.0}]
set shape_west_x [snap [expr {$centre_x - $channel / 2.0 - $shape_width}] $core_left $site_width down]
set shape_east_x [snap [expr {$shape_west_x + $shape_width + $channel}] $core_left $site_width up]
place_macro -macro_name $shape_macro(a) -location [list $shape_west_x $shape_y] -orientation MY -exact
place_macro -macro_name $shape_macro(b) -location [list $shape_east_x $shape_y] -orientation R0 -exact

# Fix the macros (FIRM is written as FIXED in DEF)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep the channels for the bank logic
# Each buffer channel holds its bank's write register, pair select and hold
# buffers, about a quarter of its rows. A soft blockage at 50% stops the
# global placer from filling the rest with writer and merger logic, whose
# wires would then crowd the channel mouth. The legalizer ignores soft
# blockages (create_blockage makes a partial blockage hard, so odb is used).
foreach bank {0 1 2 3} {
  set west_box [[$block findInst $buffer_macro(0,$bank)] getBBox]
  set east_box [[$block findInst $buffer_macro(1,$bank)] getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]]
  $blockage setSoft
  $blockage setMaxDensity 50
}

# Place the pins
# The input stream enters beside the front end in the north-west. The output
# stream leaves below the buffer row, where the merger sits, and the scan
# pins of chain i stand under the i-th sixteenth of the core.
set_io_pin_constraint -region left:$row_y-$core_top -pin_names [get_ports s_axis_*]
set_io_pin_constraint -region right:$core_bottom-$band_top -pin_names [get_ports m_axis_*]
set_io_pin_constraint -region bottom:[expr {$centre_x - 4.0}]-[expr {$centre_x + 4.0}] \
  -pin_names [get_ports {clk scan_clk rst_n scan_en}]
set strip_width [expr {$core_width / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  set strip_centre [expr {$core_left + ($chain + 0.5) * $strip_width}]
  set_io_pin_constraint -region bottom:[expr {$strip_centre - 2.0}]-[expr {$strip_centre + 2.0}] \
    -pin_names [get_ports [list scan_in\[$chain\] scan_out\[$chain\]]]
}
place_pins -hor_layers M4 -ver_layers M5

# Insert taps and endcaps
# Rows are cut 2 um from every macro. Each row segment gets a tap at both
# ends, so the short rows in the channels are tapped within 30 um too.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Report the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Floorplan: %-40s %-3s (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

write_db $results/1_floorplan.odb
