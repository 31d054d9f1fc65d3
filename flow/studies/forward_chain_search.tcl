# Forward clock chains timed on a routed database at one corner (a study, not a flow stage)
# Run by flow/studies/forward_chain_search.sh. The constraints are the functional ones without the
# forwarded clocks and their lane budgets, so that each port's arrival is core_clk's, through the chain,
# and follows each swap of the chain's cells (a generated clock's latency is not updated by one).
# The TX window is rebuilt from these arrivals as the sign-off check forms it: 40 ps each side, 30 ps of
# setup and 8 ps of hold uncertainty, and the pessimism of the path shared up to clkbuf_PORT_lanes/Y
# taken out. The DAC column is its hold side on mean arrivals (half a period plus 40 ps, plus the
# earliest lane against the clock's rise, less the clock's high time).
source flow/scripts/corners.tcl
set ::clock_tree_built 1
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } { $net rename "[$net getName]_net"; incr renamed }
}
puts "renamed $renamed"
read_constraints
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/chain2_$::env(CORNER).spef
write_spef $spef
read_spef $spef
proc arr {name kind edge} {
  set pin [expr {[llength [get_ports -quiet $name]] ? [sta::get_port_pin [get_ports $name]] : [get_pins $name]}]
  return [get_property $pin arrival_${kind}_$edge]
}
proc measure {} {
  set out {}
  foreach g {0 1} {
    set X clkbuf_tx_fclk${g}_lanes/Y
    set xl [arr $X max rise]; set xe [arr $X min rise]
    set cp tx_fclk$g
    set cel [arr $cp max rise]; set cee [arr $cp min rise]
    set cfl [arr $cp max fall]; set cfe [arr $cp min fall]
    set cr [expr {($cel+$cee)/2}]; set cf [expr {($cfl+$cfe)/2}]
    set high [expr {$cf - $cr}]
    set dl -1e9; set de 1e9; set dmin 1e9
    foreach p [get_ports "tx${g}_data* tx${g}_frame"] {
      set n [get_full_name $p]
      foreach e {rise fall} {
        set l [arr $n max $e]; set r [arr $n min $e]
        set dl [expr {max($dl, $l - $xl)}]; set de [expr {min($de, $r - $xe)}]
        set dmin [expr {min($dmin, ($l+$r)/2 - $cr)}]
      }
    }
    set su [expr {($cee - $xe) + 10 - $dl}]
    set ho [expr {$de - ($cel - $xl) + 32}]
    set dac [expr {510.5 + $dmin - $high}]
    lappend out [format "g%d su %5.1f ho %5.1f high %5.1f dmin %5.1f dac %5.1f clk_e %5.1f clk_l %5.1f" $g $su $ho $high $dmin $dac [expr {$cee-$xe}] [expr {$cel-$xl}]]
  }
  return [join $out " | "]
}
puts "BASE [join [lmap i {0 1 2 3 4} {[[$block findInst tx_fclk0_chain$i] getMaster] getName}]] :: [measure]"
proc try {ms} {
  set block [ord::get_db_block]
  foreach g {0 1} {
    for {set i 0} {$i < [llength $ms]} {incr i} {
      set inst [$block findInst tx_fclk${g}_chain$i]
      $inst setDoNotTouch 0
      replace_cell [$inst getName] [lindex $ms $i]
    }
  }
}
set p0s {INVx2 INVx3 INVx4 INVx6}
set p1s {NAND2xp5 NAND2xp67 NAND2x1 NAND2x1p5 NAND2x2 NOR2xp33 NOR2xp67 NOR2x1 NOR2x1p5 NOR2x2}
set p2s {INVx2 INVx3 INVx4 INVx6 INVx8}
set p3s {INVx2 INVx3 INVx4 INVx6}
set p4s {BUFx3 BUFx4f BUFx5}
foreach a $p0s { foreach b $p1s { foreach c $p2s { foreach d $p3s { foreach e $p4s {
  try [list ${a}_ASAP7_75t_L ${b}_ASAP7_75t_L ${c}_ASAP7_75t_L ${d}_ASAP7_75t_L ${e}_ASAP7_75t_SL]
  puts "CAND $a $b $c $d $e :: [measure]"
}}}}}
