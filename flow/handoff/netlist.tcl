read_db $::env(HANDOFF_ODB)

# power-connected netlist, physical cells included
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
puts "netlist: wrote $::env(HANDOFF_NETLIST)"

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "netlist: wrote $::env(HANDOFF_LEF)"
}
