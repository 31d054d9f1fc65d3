# Shift hold between clock ports at one corner

source [file join [file dirname [info script]] report_session.tcl]
set corner $::env(CORNER)
if { [llength [get_clocks -quiet scan_clk]] == 0 } {
  utl::error FLW 71 "$::env(SDC_FILE) defines no scan_clk, so this is not the shift mode"
}
puts "Shift hold by clock port: [file tail $::env(REPORT_ODB)] at $corner ($::env(SDC_FILE))"

# Find the clock port behind a net, back through the tree's buffers, inverters and gates
# A net that no port drives, such as a spare flop's tied clock, gives an empty name.
array set port_of {}
proc clock_port {net} {
  if { [info exists ::port_of($net)] } {
    return $::port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set port [$bterm getName]
    }
  }
  if { $port == "" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if { [$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] != "NULL" } {
          set port [clock_port [$input getNet]]
        }
      }
    }
  }
  set ::port_of($net) $port
  return $port
}

# Group the registers and memories by the port that clocks them
set groups [dict create]
set unplaced 0
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  if { ![get_property $pin is_clock] } {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    incr unplaced
    continue
  }
  set port [clock_port [$iterm getNet]]
  if { $port == "" } {
    incr unplaced
    continue
  }
  dict lappend groups $port $cell
}
foreach port [lsort [dict keys $groups]] {
  puts [format "%-8s %6d registers and memories" $port [llength [dict get $groups $port]]]
}
puts "$unplaced clock pins reach no clock port (tied spare flops)"
foreach port {core_clk rx_clk apb_clk} {
  if { ![dict exists $groups $port] } {
    utl::error FLW 72 "no register is clocked from $port, so the tree could not be traced"
  }
}

# Report the worst hold path of each pair of ports
# A later capture port eats into the hold slack of the paths into it, one for one.
puts [format "%-8s %-8s %10s  %s" from to hold_ps endpoint]
set between ""
foreach from {core_clk rx_clk apb_clk} {
  foreach to {core_clk rx_clk apb_clk} {
    set paths [find_timing_paths -path_delay min -from [dict get $groups $from] -to [dict get $groups $to] \
      -group_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      puts [format "%-8s %-8s %10s" $from $to "no path"]
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "%-8s %-8s %10.1f  %s" $from $to $slack [get_full_name [get_property $path endpoint]]]
    if { $from != $to && ($between == "" || $slack < $between) } {
      set between $slack
    }
  }
}
if { $between == "" } {
  utl::error FLW 73 "no shift path joins two clock ports"
}
puts [format "Worst shift hold between ports at %s: %.1f ps" $corner $between]
