# Each cal_clk trunk net took the name of the buffer that drives it, and Verilog gives nets and
# instances one name space, so the written netlist would not read back. Such a net takes the suffix
# _net. The tree is built by then, so CTS_ARGS can name the tap nets as pre_cts.tcl made them.
proc rename_instance_named_nets {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    if {[$block findNet "${name}_net"] ne "NULL"} {
      error "net_names: ${name}_net exists already"
    }
    $net rename "${name}_net"
    incr renamed
  }
  puts "net_names: $renamed nets renamed apart from their drivers"
}
rename_instance_named_nets [ord::get_db_block]
