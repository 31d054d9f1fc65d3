# Names of the routed database's driven nets and register outputs, for the functional ECO plan
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

set nets [open $::env(ECO_ROUTED_NETS) w]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getFirstOutput] != "NULL" } {
    puts $nets [$net getName]
  }
}
close $nets

# List the outputs of flops, clock gates and memories
set registers [open $::env(ECO_ROUTED_REGISTERS) w]
foreach inst [$block getInsts] {
  if { ![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)} [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      puts $registers "[$inst getName] [[$iterm getMTerm] getName] [expr {[$iterm isOutputSignal] ? "output" : "input"}] [[$iterm getNet] getName]"
    }
  }
}
close $registers
