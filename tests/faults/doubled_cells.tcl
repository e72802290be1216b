# Deliberate test bug: every standard cell doubled

# Read the routed database
read_db build/be/final.odb
set block [ord::get_db_block]

# Add one unconnected twin of every standard cell
# Fill, decap and tap cells are left alone, as the check leaves them out.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    lappend cells $inst
  }
}
foreach inst $cells {
  odb::dbInst_create $block [$inst getMaster] fault_[$inst getName]
}
puts "fault: [llength $cells] cells added"
if {[llength $cells] == 0} {
  exit 1
}
write_db build/be/final.odb
