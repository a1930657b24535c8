read_db $::env(DATABASE)
set block [ord::get_db_block]

# a net named like an instance is renamed for this netlist only, because Verilog has one name
# space for nets and instances. The database is not written back.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
if {$renamed > 0} {
  puts "write_netlist: renamed $renamed nets that share a name with an instance"
}

write_verilog $::env(NETLIST)
