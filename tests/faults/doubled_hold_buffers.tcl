# Deliberate test bug: the hold buffers doubled

# Read the routed database
read_db build/be/final.odb
set block [ord::get_db_block]

# Add one unconnected twin of every hold buffer
set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend buffers $inst
  }
}
foreach inst $buffers {
  odb::dbInst_create $block [$inst getMaster] fault_[$inst getName]
}
puts "fault: [llength $buffers] hold buffers added"
if {[llength $buffers] == 0} {
  exit 1
}
write_db build/be/final.odb
