# Delay one forwarded clock in a copy of the database

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set slow_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set output_buffer [lindex $::env(FORWARD_OUTPUT_BUFFER) 0]

# Swap the chain buffers of tx_fclk0 for slow ones of the same pins, leaving its output buffer
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match tx_fclk0_chain* [$inst getName]] || $master == $output_buffer } {
    continue
  }
  $inst setDoNotTouch 0
  $inst swapMaster $slow_master
  puts "slowed [$inst getName] from $master to HB4xp67_ASAP7_75t_L"
  incr count
}
if { $count == 0 } {
  puts "no forwarded clock chain found"
  exit 1
}
write_db $::env(BAD_ODB)
