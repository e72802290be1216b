# Back-end settings

# Estimate wires with the platform's values, and clock wires as M7
# The platform's clock wire (51 ohm/um) is about M2. On run full_r7's
# routed tree an M7 estimate matched extraction at SS to 1.1 ps on average
# (5.0 ps deviation), where M5 read 42.2 ps late (10.1 ps deviation).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M7

# Route signals on M2 to M7 and the clock on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep new cells to the platform's choice
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Reserve routing resources
# At placement a flat 0.25 left M2 at 22% use, M3 at 20% and M5 at 4%,
# with no overflow. M2 and M3 carry the cell pins and short local nets, and
# the router slows down where they crowd, so they keep more headroom. M5
# has already lost a quarter of its tracks to the grid. M6 and M7 stay open
# for the 512-bit output bus.
proc reserve_routing {} {
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.15
}

# Repair hold at both corners with RVT buffers and hold cells
# Hold buffers stay off the LVT and SLVT cells, which leak more and keep
# the SLVT share free for setup. The kit's hold cells (HB1xp67 to HB4xp67)
# are barred only by the platform's rule against every xp cell. HB4xp67
# gives about 40 ps at FF, three times a BUFx2, for 1.4 times its area.
proc repair_hold {margin} {
  set_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
  unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  repair_timing -hold -hold_margin $margin -max_buffer_percent 20
  set_dont_use {HB*xp67_ASAP7_75t_R}
  unset_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
}

# Fill every row
# Each flavour's fill is needed, since a gap takes the implant of its
# neighbours. Taps stay.
proc fill_rows {} {
  set fill_masters {}
  foreach flavour {L R SL} {
    foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_masters ${kind}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
}
