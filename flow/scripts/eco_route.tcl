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

# Return the nets within depth cells of the TX ports, which carry the lanes and forwarded clocks
proc tx_port_nets {depth} {
  set block [ord::get_db_block]
  set kept [dict create]
  set front {}
  foreach group $::env(FORWARD_GROUPS) {
    foreach pattern [split $group :] {
      foreach bterm [$block getBTerms] {
        if { [string match $pattern [$bterm getName]] && [$bterm getNet] != "NULL" } {
          lappend front [$bterm getNet]
        }
      }
    }
  }
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      if { [dict exists $kept [$net getName]] } {
        continue
      }
      dict set kept [$net getName] 1
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          foreach input [[$iterm getInst] getITerms] {
            if { [$input isInputSignal] && [$input getNet] != "NULL" } {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $kept
}

# Drop the wires of every signal net but the clocks and the TX paths, keeping the guides
# After a second DRT-1231 an incremental route has cost two whole-block passes, while a route of
# every net from its guides has not stopped on it. The clock nets and the lanes keep their wires, so
# that the clock tree and the TX window stay as they were timed.
proc drop_all_wires {rerouted_name} {
  upvar $rerouted_name rerouted
  set kept [tx_port_nets 3]
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $kept [$net getName]] } {
      continue
    }
    incr dropped [drop_wires $net rerouted]
  }
  puts "ECO: the wires of $dropped nets are dropped, [dict size $kept] TX nets and the clock nets keep theirs"
}

# Route, and route again after dropping the nets that stop or break it
# An untouched net can meet a pin just across a worker's edge from every access point of that pin
# (scan_en on the SE bars of the scan flops), and detailed_route then stops with DRT-1231. A new
# cell can also land under a routed wire of a net that was not touched, which the router then
# leaves as a short. In both cases the named nets are routed again from their guides.
proc route_eco {drc_report rerouted_name} {
  upvar $rerouted_name rerouted
  set block [ord::get_db_block]
  set attempts 6
  set stops 0
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    puts "ECO: detailed route attempt $attempt"
    if { [catch {tee -variable route_log [list detailed_route -output_drc $drc_report -verbose 1]} message] } {
      set stranded [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
      if { [llength $stranded] == 0 } {
        utl::error FLW 23 "ECO detailed route failed on attempt $attempt: $message"
      }
      incr stops
      foreach {- pin} $stranded {
        set net [router_pin_net $block $pin]
        drop_wires $net rerouted
        puts "ECO: $pin has no access point, the wires of [$net getName] are dropped"
      }
      if { $stops >= 2 } {
        drop_all_wires rerouted
      }
      continue
    }

    set violations [lindex [regexp -all -inline -line {Number of violations = ([0-9]+)} $route_log] end]
    if { $violations == "" } {
      utl::error FLW 25 "ECO: detailed route reported no violation count"
    }
    puts "ECO: attempt $attempt ends with $violations violations, [dict size $rerouted] nets routed again"
    if { $violations == 0 } {
      return $attempt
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
    puts "ECO: the wires of $dropped nets in violations are dropped"
    if { $dropped == 0 } {
      break
    }
  }
  utl::error FLW 26 "ECO: detailed route is not clean after $attempts attempts, see $drc_report"
}
