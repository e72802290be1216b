# DEF of a database

read_db $::env(DATABASE)
write_def $::env(DEF_OUT)
