# Clear the wires of the nets on scan-enable pins
# Sourced by the power recovery's routing step and the hold stage, ahead of
# route_cleared_nets (route_changed.tcl). Routed around their old wires, the
# router stopped on a flop's SE pin without an access point (DRT-1231) on a
# net that no change touched, each time it stopped: at
# u_merger/luma[149]/SE in pin access in the timing ECO, and at
# u_lanes/g_quarter[0].u_quarter/g_lane[2].u_lane/sample[6]/SE 30 minutes
# into the power recovery's routing, in trial eco_incr_t3 (runs/README.md).
# Routed afresh with the changed nets, these nets carry no functional
# path, since scan_en is held low in the func mode.

proc clear_scan_enable_wires {block} {
  set cleared [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set cleared [$net getName] 1
    }
  }
  return [dict size $cleared]
}
