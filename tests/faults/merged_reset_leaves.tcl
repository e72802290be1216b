# Deliberate test bug: the reset tree's leaves merged into one flop

# Read the synthesized netlist
set path [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/celadon_fmt.v"}]
set stream [open $path]
set text [read $stream]
close $stream

# Delete the flops of leaves 1 to 6, as a merge by synthesis leaves them
set count 0
for {set leaf 1} {$leaf <= 6} {incr leaf} {
  incr count [regsub -line -- "^\\s*DFF\\S+\\s+\\\\reset_leaf\\\[$leaf\\\]\\\$_DFF_P_\\s+\\((?:\\n(?!\\s*\\);).*)*\\n\\s*\\);\\n" $text {} text]
}
puts "fault: $count reset-tree leaf flops deleted from $path"
if {$count != 6} {
  exit 1
}
set stream [open $path w]
puts -nonewline $stream $text
close $stream
