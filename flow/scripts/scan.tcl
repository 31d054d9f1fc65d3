# Scan replacement and stitching

# Replace every plain flop by its scan twin, keeping name, nets and place
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set twins [dict create]
  foreach pair $::env(SCAN_CELL_MAP) {
    lassign [split $pair :] plain scan
    dict set twins $plain [[ord::get_db] findMaster $scan]
  }
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if { ![dict exists $twins $plain] } {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $plain] $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $scan_enable
    incr count
  }
  puts "Scan: replaced $count flops"
  return $count
}

# Follow a clock pin back through gates and buffers to its clock port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $cell] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [string match BUF* $cell] || [string match INV* $cell] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Order flops along a serpentine through horizontal bands
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Stitch chains by place, each within one clock domain
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scan_cells [lmap pair $::env(SCAN_CELL_MAP) {lindex [split $pair :] 1}]

  # Sort scan flops by clock domain
  set domains [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $scan_cells } {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if { $port == "" } {
      utl::error FLW 30 "no clock port reaches [$inst getName]"
    }
    dict lappend domains $port $inst
  }
  set total 0
  dict for {port flops} $domains {
    incr total [llength $flops]
    if { $port ni $::env(SCAN_DOMAINS) } {
      utl::error FLW 34 "scan flops on clock $port, which has no place in the chain order"
    }
  }

  # Keep the chain order of the domains fixed, since the constraints name each scan output's clock
  set ordered [dict create]
  foreach port $::env(SCAN_DOMAINS) {
    if { [dict exists $domains $port] } {
      dict set ordered $port [dict get $domains $port]
    }
  }
  set domains $ordered

  # Share the chains out in proportion to the flops, at least one a domain
  set shares [dict create]
  set given 0
  dict for {port flops} $domains {
    set share [expr {max(1, int(floor($chains * [llength $flops] / double($total))))}]
    dict set shares $port $share
    incr given $share
  }
  while { $given < $chains } {
    set best ""
    set best_load 0
    dict for {port flops} $domains {
      set load [expr {[llength $flops] / double([dict get $shares $port])}]
      if { $load > $best_load } {
        set best $port
        set best_load $load
      }
    }
    dict incr shares $best
    incr given
  }

  # Take back chains from the largest domain when the minimum of one a domain overshoots
  while { $given > $chains } {
    set best ""
    set best_share 1
    dict for {port share} $shares {
      if { $share > $best_share } {
        set best $port
        set best_share $share
      }
    }
    if { $best == "" } {
      utl::error FLW 31 "[dict size $domains] clock domains need more than $chains chains"
    }
    dict incr shares $best -1
    incr given -1
  }

  set scan_enable [[$block findBTerm scan_en] getNet]
  set chain 0
  set report [open $::env(RESULTS_DIR)/reports/scan_chains.txt w]
  puts $report [format "%-6s %-10s %6s  %s" chain domain flops "first, last"]
  dict for {port flops} $domains {
    set share [dict get $shares $port]

    # Cut the domain into vertical slabs of equal count, one a chain
    set by_x [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $flops]
    set size [expr {int(ceil([llength $by_x] / double($share)))}]
    for {set slab 0} {$slab < $share} {incr slab} {
      set members [serpentine [lrange $by_x [expr {$slab * $size}] [expr {($slab + 1) * $size - 1}]] [expr {5 * $dbu}]]
      if { $members == {} } {
        utl::error FLW 32 "chain $chain of $port is empty"
      }

      # End the chain on a flop that is no synchronizer's first stage
      set last [expr {[llength $members] - 1}]
      while { $last >= 0 && [string match $::env(SYNC_FIRST_STAGE) [[lindex $members $last] getName]] } {
        incr last -1
      }
      if { $last < 0 } {
        utl::error FLW 33 "chain $chain holds only synchronizer first stages"
      }
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

      # Connect scan inputs along the chain
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set previous [[$inst findITerm QN] getNet]
      }

      # Drive the scan output from the last flop and drop its former tie-off
      set output [$block findBTerm "scan_out\[$chain\]"]
      set former [$output getNet]
      $output disconnect
      $output connect $previous
      if { $former != "NULL" } {
        remove_tie_off $former
      }

      puts $report [format "%-6d %-10s %6d  %s, %s" $chain $port [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
      incr chain
    }
  }
  close $report
  puts "Scan: $chain chains over $total flops"
  puts [exec cat $::env(RESULTS_DIR)/reports/scan_chains.txt]
}

# Remove a net that now drives nothing, with the buffers and ties that fed it
proc remove_tie_off {net} {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set next "NULL"
    if { $driver != "NULL" } {
      set input [$driver getFirstInput]
      if { $input != "NULL" } {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
