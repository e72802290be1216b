# Celadon-FMT floorplan

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
file mkdir $results
set_thread_count $::env(THREADS)

# Read the seven-metal technology and the cells
source [file join [file dirname [info script]] technology.tcl]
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

# Place the pins from release 1.1
# Release 1.2 keeps release 1.1's outline and pins, so every pin takes its
# shapes, layer and status from the committed start DEF instead of being
# placed again. The DEF's supply pins are left to the power grid, which
# makes VDD and VSS.
set pin_def [file join [file dirname [info script]] celadon_fmt_pins.def]

# Read the DEF into a scratch database
# One cell LEF is read as well, because it defines the rows' site, and the
# SRAM LEFs for the DEF's macros.
set start_db [odb::dbDatabase_create]
odb::read_lef $start_db [glob $platform/lef/asap7_tech_*.lef]
odb::read_lef $start_db $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
odb::read_lef $start_db $platform/lef/fakeram_256x128.lef
odb::read_lef $start_db $platform/lef/fakeram7_128x64.lef
set start_chip [odb::read_def [$start_db getTech] $pin_def]
if {$start_chip eq "NULL" || [$start_chip getBlock] eq "NULL"} {
  error "Floorplan: cannot read $pin_def"
}
set start_block [$start_chip getBlock]

# Check the outline against the DEF
foreach {area query} {die getDieArea core getCoreArea} {
  set start_box [$start_block $query]
  set box [$block $query]
  set start_corners [list [$start_box xMin] [$start_box yMin] [$start_box xMax] [$start_box yMax]]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$start_corners ne $corners} {
    error "Floorplan: the $area is ($corners) but $pin_def has ($start_corners)"
  }
}

# Check the macros against the DEF
foreach start_inst [$start_block getInsts] {
  set inst [$block findInst [$start_inst getName]]
  if {$inst eq "NULL" || [$inst getLocation] ne [$start_inst getLocation] || [$inst getOrient] ne [$start_inst getOrient]} {
    error "Floorplan: macro [$start_inst getName] is not placed as in $pin_def"
  }
}

# Check the ports against the DEF
set start_ports {}
foreach start_bterm [$start_block getBTerms] {
  if {[$start_bterm getSigType] ni {POWER GROUND}} {
    dict set start_ports [$start_bterm getName] $start_bterm
  }
}
set not_in_def {}
set not_in_netlist {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $start_ports $name]} {
    lappend not_in_def $name
  } elseif {[[dict get $start_ports $name] getIoType] ne [$bterm getIoType]} {
    error "Floorplan: port $name is [$bterm getIoType] but $pin_def has [[dict get $start_ports $name] getIoType]"
  }
}
dict for {name start_bterm} $start_ports {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend not_in_netlist $name
  }
}
if {[llength $not_in_def] > 0 || [llength $not_in_netlist] > 0} {
  error "Floorplan: $pin_def does not match the netlist, [llength $not_in_def] ports without a pin ([join [lrange $not_in_def 0 7] {, }]) and [llength $not_in_netlist] pins without a port ([join [lrange $not_in_netlist 0 7] {, }])"
}

# Copy every pin's shapes and status
set shape_count 0
dict for {name start_bterm} $start_ports {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set start_bpins [$start_bterm getBPins]
  if {[llength $start_bpins] == 0} {
    error "Floorplan: pin $name has no shape in $pin_def"
  }
  foreach start_bpin $start_bpins {
    set status [$start_bpin getPlacementStatus]
    if {$status in {NONE UNPLACED} || [llength [$start_bpin getBoxes]] == 0} {
      error "Floorplan: pin $name is not placed in $pin_def"
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach start_box [$start_bpin getBoxes] {
      set layer [[$db getTech] findLayer [[$start_box getTechLayer] getName]]
      odb::dbBox_create $bpin $layer [$start_box xMin] [$start_box yMin] [$start_box xMax] [$start_box yMax]
      incr shape_count
    }
    $bpin setPlacementStatus $status
  }
}
odb::dbDatabase_destroy $start_db
puts "Floorplan: [dict size $start_ports] pins with $shape_count shapes placed from [file tail $pin_def]"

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
