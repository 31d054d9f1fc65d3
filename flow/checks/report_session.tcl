# Routed database at one corner, with extracted parasitics

source [file join [file dirname [info script]] .. scripts corners.tcl]
set ::clock_tree_built 1
read_db $::env(REPORT_ODB)
read_constraints

# Annotate parasitics from a sign-off SPEF, or extract them from the routed wires
# Before routing, REPORT_PARASITICS=placement gives an estimate, and the verdict then says so.
set estimate [expr {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) == "placement"}]
if { $estimate } {
  puts "Parasitics: placement estimate, not a routed result"
  estimate_parasitics -placement
} elseif { [info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) != "" } {
  puts "Parasitics: reading $::env(REPORT_SPEF)"
  read_spef $::env(REPORT_SPEF)
} else {
  puts "Parasitics: extracting with $::env(RCX_RULES)"
  define_process_corner -ext_model_index 0 $::env(RCX_RULES)
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Annotate through a SPEF, because extraction alone leaves the timer with no wire load
  set spef [file join $::env(RESULTS_DIR) reports report_session_$::env(CORNER)_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Stop when a net carries no wire, because its timing would then be ideal
proc check_routed {} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      incr unrouted
    }
  }
  if { $unrouted > 0 } {
    utl::error FLW 41 "$unrouted nets of $::env(REPORT_ODB) are not routed"
  }
}
if { !$estimate } {
  check_routed
}

# Return the clock arrival at a pin, midway between its early and late rising arrival
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late == "" || $early == "" || $late < -1e20 || $late > 1e20 } {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}
