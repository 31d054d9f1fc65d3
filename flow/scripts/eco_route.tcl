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

# Route, and route again after dropping the nets that stop or break it
# An untouched net can meet a pin just across a worker's edge from every access point of that pin
# (scan_en on the SE bars of the scan flops), and detailed_route then stops with DRT-1231. A new
# cell can also land under a routed wire of a net that was not touched, which the router then
# leaves as a short. In both cases the named nets are routed again from their guides.
proc route_eco {drc_report rerouted_name} {
  upvar $rerouted_name rerouted
  set block [ord::get_db_block]
  set attempts 6
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    puts "ECO: detailed route attempt $attempt"
    if { [catch {tee -variable route_log [list detailed_route -output_drc $drc_report -verbose 1]} message] } {
      set stranded [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
      if { [llength $stranded] == 0 } {
        utl::error FLW 23 "ECO detailed route failed on attempt $attempt: $message"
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
