# Netlist from a database

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Rename each net that is named like a port it is not on, or like an instance
# The Verilog writer prints the first unescaped, which joins the net to that port, and a net and an
# instance of one name do not compile.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if { $port != "NULL" && [$port getNet] != $net } {
    $net rename "${name}_net"
    puts "netlist: renamed net $name to ${name}_net, since the port $name is on net [[$port getNet] getName]"
  } elseif { [$block findInst $name] != "NULL" } {
    $net rename "${name}_net"
    incr renamed
  }
}
if { $renamed > 0 } {
  puts "netlist: renamed $renamed nets that share their name with an instance"
}

# Drop cells without a function
set removed {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if { $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} } {
    lappend removed $master
  }
}
puts "netlist: leaving out [join $removed {, }]"
write_verilog -remove_cells $removed $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
