source flow/lib/common.tcl

read_kit
read_db $::env(NETLIST_DB)
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  source $::env(FAULT)
}
write_verilog $::env(NETLIST_OUT)
