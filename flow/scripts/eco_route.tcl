# Detailed routing of an ECO, repeated until it is clean

# Return the net of a pin named by the router
proc router_pin_net {block pin} {
  set split [string last / $pin]
  set owner [string range $pin 0 [expr {$split - 1}]]
  set term [string range $pin [expr {$split + 1}] end]
  if { $owner == "PIN" } {
    set object [$block findBTerm $term]
  } elseif { [set inst [$block findInst $owner]] != "NULL" ||
             [set inst [$block findInst [string map {\\ {}} $owner]]] != "NULL" } {
    set object [$inst findITerm $term]
  } else {
    set object NULL
  }
  if { $object == "NULL" || [$object getNet] == "NULL" } {
    utl::error FLW 24 "ECO: pin $pin named by the router is not in the block"
  }
  return [$object getNet]
}

# Drop the wires of a signal net so that the router lays it afresh within its guides
proc drop_wires {net rerouted_name} {
  upvar $rerouted_name rerouted
  if { [$net getSigType] in {POWER GROUND} } {
    return 0
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  dict set rerouted [$net getName] 1
  return 1
}

# Drop the wires of every signal net on a cell within distance um of one of the given cells
# Clock nets keep their wires, so that the tree stays as it was timed. Returns the number of such
# cells that are not in the list themselves.
proc drop_neighbour_wires {insts distance rerouted_name} {
  upvar $rerouted_name rerouted
  set block [ord::get_db_block]
  set reach [expr {round($distance * [$block getDefUnits])}]
  set given [dict create]
  foreach inst $insts {
    dict set given [$inst getName] 1
  }
  # Bin the cells by location so that each search looks only at nearby bins
  set bin [expr {max($reach, 1) * 4}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
  }
  set near [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] - $reach) / $bin - 1}]
    set x1 [expr {([$box xMax] + $reach) / $bin}]
    set y0 [expr {([$box yMin] - $reach) / $bin - 1}]
    set y1 [expr {([$box yMax] + $reach) / $bin}]
    for {set bx $x0} {$bx <= $x1} {incr bx} {
      for {set by $y0} {$by <= $y1} {incr by} {
        if { ![dict exists $bins "$bx,$by"] } {
          continue
        }
        foreach other [dict get $bins "$bx,$by"] {
          set name [$other getName]
          if { [dict exists $given $name] || [dict exists $near $name] } {
            continue
          }
          set c [$other getBBox]
          set dx [expr {max(0, max([$c xMin] - [$box xMax], [$box xMin] - [$c xMax]))}]
          set dy [expr {max(0, max([$c yMin] - [$box yMax], [$box yMin] - [$c yMax]))}]
          if { $dx <= $reach && $dy <= $reach } {
            dict set near $name $other
          }
        }
      }
    }
  }
  dict for {name other} $near {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] != "CLOCK" && ![dict exists $rerouted [$net getName]] } {
        drop_wires $net rerouted
      }
    }
  }
  return [dict size $near]
}

# Rename each net that shares its name with an instance or with a port it does not reach
# The clock stage names a clock gate's copy and its output net alike, and synthesis named the constant
# that the RTL drives onto the scan outputs after scan_out[0]. A Verilog netlist joins such names, so
# the netlists written for sign-off would not read, or would short a scan output to its old tie.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if { [$block findInst [$net getName]] != "NULL" || ($bterm != "NULL" && [$bterm getNet] != $net) } {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "ECO: $renamed nets renamed apart from instances and ports"
}

# Route once in this session
# An untouched net can meet a pin just across a worker's edge from every access point of that pin
# (scan_en on the SE bars of the scan flops), and detailed_route then stops with DRT-1231. A new
# cell can also land under a routed wire of a net that was not touched, which the router then
# leaves as a short. In both cases the named nets, and the nets beside a stranded pin, are dropped,
# the database is written to retry_odb with its guides, and the session ends with code 3, so that
# eco_pass.sh routes again in a new session. In the run of 99dd97e a second route in the session that
# DRT-1231 had stopped began with 5,300 violations, against 400 to 500 in earlier ECOs, and stalled
# at 1,875.
proc route_eco {drc_report rerouted_name retry_odb} {
  upvar $rerouted_name rerouted
  set block [ord::get_db_block]
  puts "ECO: detailed route, [dict size $rerouted] nets to route again"
  if { [catch {tee -variable route_log [list detailed_route -output_drc $drc_report -verbose 1]} message] } {
    set stranded [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if { [llength $stranded] == 0 } {
      utl::error FLW 23 "ECO detailed route failed: $message"
    }
    foreach {- pin} $stranded {
      set net [router_pin_net $block $pin]
      drop_wires $net rerouted
      set owner [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if { $owner == "NULL" } {
        set owner [$block findInst [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
      }
      set beside 0
      if { $owner != "NULL" } {
        set beside [drop_neighbour_wires [list $owner] $::env(ECO_NEIGHBOUR_UM) rerouted]
      }
      puts "ECO: $pin has no access point, the wires of [$net getName] and of the nets on $beside cells beside it are dropped"
    }
    write_db $retry_odb
    puts "ECO: written to $retry_odb, to be routed again in a new session"
    exit 3
  }

  set violations [lindex [regexp -all -inline -line {Number of violations = ([0-9]+)} $route_log] end]
  if { $violations == "" } {
    utl::error FLW 25 "ECO: detailed route reported no violation count"
  }
  puts "ECO: the route ends with $violations violations"
  if { $violations == 0 } {
    return
  }

  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set dropped 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net == "NULL" } {
      utl::error FLW 27 "ECO: net $name named in $drc_report is not in the block"
    }
    incr dropped [drop_wires $net rerouted]
  }
  if { $dropped == 0 } {
    utl::error FLW 26 "ECO: $violations violations name no signal net to route again, see $drc_report"
  }
  write_db $retry_odb
  puts "ECO: the wires of $dropped nets in violations are dropped, written to $retry_odb to be routed again in a new session"
  exit 3
}

# Fill and write the routed database of the pass
proc finish_eco {output} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  check_supplies
  rename_clashing_nets
  write_stage $output
  if { $output == "6_final" } {
    write_def $::env(RESULTS_DIR)/6_final.def
    write_verilog $::env(RESULTS_DIR)/6_final.v
  }
  file delete -force $::env(RESULTS_DIR)/${output}_retry.odb
}
