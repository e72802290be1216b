# DEF of a database

read_db $::env(DATABASE)
write_def $::env(DEF_OUT)

# Write soft partial blockages as partial alone
# The DEF reader accepts only one of SOFT and PARTIAL on a placement
# blockage, so the finish stage marks them soft again.
set stream [open $::env(DEF_OUT)]
set text [read $stream]
close $stream
set count [regsub -all -line {^(\s*- PLACEMENT) \+ SOFT (\+ PARTIAL )} $text {\1 \2} text]
set stream [open $::env(DEF_OUT) w]
puts -nonewline $stream $text
close $stream
puts "Export: $count soft partial blockages written as partial"
