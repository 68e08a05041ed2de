# ----------------------------------------------------------------------------
# def_netlist.tcl  Verilog netlist of a placed or routed level
# ----------------------------------------------------------------------------
# NETLIST_DEF, NETLIST_V and NETLIST_LEFS (technology LEF first) come from the
# environment.
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_V)
