# Delay one forwarded clock in a copy of the database

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set slow_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set slow_inverter [[ord::get_db] findMaster INVxp33_ASAP7_75t_L]
set output_buffer [lindex $::env(FORWARD_OUTPUT_BUFFER) 0]

# Swap the chain's buffers and inverters of tx_fclk0 for slow ones of the same pins and sense,
# leaving its output buffer and its gates
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match tx_fclk0_chain* [$inst getName]] || $master == $output_buffer } {
    continue
  }
  if { [string match BUF* $master] } {
    set slow $slow_master
  } elseif { [string match INV* $master] } {
    set slow $slow_inverter
  } else {
    continue
  }
  $inst setDoNotTouch 0
  $inst swapMaster $slow
  puts "slowed [$inst getName] from $master to [$slow getName]"
  incr count
}
if { $count == 0 } {
  puts "no forwarded clock chain found"
  exit 1
}
write_db $::env(BAD_ODB)
