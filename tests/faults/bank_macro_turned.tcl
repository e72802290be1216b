# Deliberate test bug: a bank macro turned to R0

# Read the placed database
read_db build/pnr/7_dplace.odb
set block [ord::get_db_block]

# Turn the west macro of the first bank pair in place
# It must be mirrored (MY), so that its pins face the channel.
set turned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_bank_h0_b0* [$inst getName]]} {
    set box [$inst getBBox]
    set west [$box xMin]
    set south [$box yMin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $west $south
    $inst setPlacementStatus $status
    puts "fault: [$inst getName] turned to [$inst getOrient]"
    incr turned
  }
}
if {$turned != 1} {
  puts "fault: found $turned bank macros named u_bank_h0_b0"
  exit 1
}
write_db build/pnr/7_dplace.odb
