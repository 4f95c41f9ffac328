# Wires of a database as DEF

source flow/common.tcl

read_db $::env(INPUT_DB)
write_def $::env(DEF_OUT)
puts "report: $::env(INPUT_DB) written to $::env(DEF_OUT)"
