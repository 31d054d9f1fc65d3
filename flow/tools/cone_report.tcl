# Setup slack of the APB register-write cone at the slow corner, one flow stage a session
# CONE_STAGE names the stage (place, cts or global_route), CONE_RESULTS the results folder that is
# read, and CONE_STAGE_OUT the file that takes the lines. RESULTS_DIR is a scratch folder for the
# session's own files, so nothing is written into the results folder.

source [file join [file dirname [info script]] .. scripts corners.tcl]

# Database, clocks and parasitics of each stage
set stages {
  place        {4_place.odb          0 placement      "ideal clocks, placement parasitics (estimate_parasitics -placement)"}
  cts          {5_cts.odb            1 placement      "propagated clocks, placement parasitics (estimate_parasitics -placement)"}
  global_route {6_1_global_route.odb 1 global_routing "propagated clocks, global route parasitics (global_route again in the session, estimate_parasitics -global_routing)"}
}
set stage $::env(CONE_STAGE)
if { ![dict exists $stages $stage] } {
  utl::error FLW 110 "unknown stage $stage, expected one of [dict keys $stages]"
}
if { $corners != "slow" } {
  utl::error FLW 111 "the report times the slow corner alone, but CORNER gives $corners"
}
lassign [dict get $stages $stage] odb propagated parasitics description
set odb_path [file join $::env(CONE_RESULTS) $odb]
if { ![file isfile $odb_path] } {
  utl::error FLW 112 "$odb_path does not exist"
}

# Load the stage as the flow does
if { $propagated } {
  set ::clock_tree_built 1
}
read_db $odb_path
read_constraints
leave_out_lanes
foreach clock [all_clocks] {
  if { [get_property $clock is_propagated] != $propagated } {
    utl::error FLW 113 "clock [get_name $clock] propagated is [get_property $clock is_propagated], expected $propagated"
  }
}

# The global route is not kept in the database, so it is run again with the flow's settings
if { $parasitics == "global_routing" } {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
  # Stop when the session holds no global route to estimate from
  if { ![grt::have_routes] } {
    utl::error FLW 115 "global_route left no routes"
  }
}
estimate_parasitics -$parasitics
if { ![est::have_estimated_parasitics] } {
  utl::error FLW 116 "estimate_parasitics -$parasitics gave no parasitics"
}

# Return slack (ps), startpoint and endpoint pin of the worst constrained setup path at the slow corner
# A set of matched pins with no constrained path stops the report.
proc worst_path {item args} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach end $ends {
    if { [$end is_unconstrained] } {
      continue
    }
    if { $worst == "" || [$end slack] < [$worst slack] } {
      set worst $end
    }
  }
  if { $worst == "" } {
    utl::error FLW 114 "$item: no constrained setup path"
  }
  # The startpoint is named by its register, as in report_checks, or by its port
  set start [get_property $worst startpoint]
  if { [get_property $start is_port] } {
    set start_name [get_full_name $start]
  } else {
    set start_name [get_full_name [get_cells -of_objects $start]]
  }
  return [list [sta::time_sta_ui [$worst slack]] $start_name [get_full_name [$worst pin]]]
}

# Register clock pins whose instance name matches a pattern
proc register_clock_pins {pattern} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if { [string match $pattern [get_full_name [get_cells -of_objects $pin]]] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Items: name, pattern, the pins it matches, and the arguments that select the paths
set core_clk [get_clocks core_clk]
set pilot_pins [get_pins -quiet apb.pilot_low_write*/D]
set index_pins [register_clock_pins apb.access_index*]
set stage_pins [get_pins -quiet codebook.stage*/D]
set apb_pins [register_clock_pins apb.*]
set items [list \
  pilot_low_write "apb.pilot_low_write*/D"            $pilot_pins [list -to $pilot_pins] \
  access_index    "clock pins of apb.access_index*"   $index_pins [list -from $index_pins] \
  codebook_stage  "codebook.stage*/D"                 $stage_pins [list -to $stage_pins] \
  apb_to_core_clk "clock pins of apb.*, to core_clk"  $apb_pins   [list -from $apb_pins -to $core_clk] \
  core_clk        "every path to core_clk"            {all}       [list -to $core_clk]]

set lines [list "$stage: $odb at SS (corner slow), $description"]
foreach {item pattern pins selection} $items {
  if { [llength $pins] == 0 } {
    lappend lines [format "%-13s %-16s %9s     no pin matches %s" $stage $item none $pattern]
    continue
  }
  lassign [worst_path $item {*}$selection] slack start end
  lappend lines [format "%-13s %-16s %+9.1f ps  %s -> %s" $stage $item $slack $start $end]
}
set file [open $::env(CONE_STAGE_OUT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
