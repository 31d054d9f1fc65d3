# Timing of an ECO's result in one mode, on parasitics extracted afresh
# The check fails, with a non-zero exit, on a negative setup or hold worst slack at either corner, on
# any max slew or max capacitance miss, and on any input, figure or report line it cannot read.
set mode $::env(ECO_MODE)
set stage $::env(ECO_OUTPUT)
set check_report $::env(RESULTS_DIR)/reports/${stage}_${mode}_check.txt
file delete $check_report
set check_lines {}
set failures {}

proc check_say {line} {
  lappend ::check_lines "ECO check: $::mode $line"
  puts "ECO check: $::mode $line"
}

# Give the verdict, write every line to the check report and exit non-zero on any failure
proc check_finish {} {
  if { [llength $::failures] == 0 } {
    check_say "mode passed"
  } else {
    check_say "mode FAILED: [join $::failures {, }]"
  }
  file mkdir [file dirname $::check_report]
  set file [open $::check_report w]
  puts $file [join $::check_lines "\n"]
  close $file
  exit [expr { [llength $::failures] > 0 ? 1 : 0 }]
}

# Worst slack of one corner and side, in ps; an empty or non-numeric value, or no path, is an error
proc worst_slack_ps {corner side} {
  set slack [sta::worst_slack -corner $corner -$side]
  if { ![string is double -strict $slack] || abs($slack) >= 1e9 } {
    error "unreadable worst slack '$slack'"
  }
  if { [llength [find_timing_paths -corner $corner -path_delay $side -group_path_count 1]] == 0 } {
    error "no paths"
  }
  return $slack
}

# Misses of one electrical check at one corner, counted on the violator report
# A line that is neither a header, a tool message nor a violator is an error.
proc count_misses {corner check} {
  sta::redirect_string_begin
  set status [catch { report_check_types -max_$check -violators -corner $corner } message]
  set text [sta::redirect_string_end]
  if { $status } {
    error $message
  }
  set count 0
  foreach line [split $text "\n"] {
    if { [regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit\s+\S+\s+Slack$|^-+$|^\[(WARNING|INFO) [A-Z]+-[0-9]+\]} $line] } {
      continue
    }
    if { [regexp {^\S+\s+[-+.0-9eE]+\s+[-+.0-9eE]+\s+[-+.0-9eE]+ \(VIOLATED\)$} $line] } {
      incr count
      continue
    }
    error "unparsed max $check line '$line'"
  }
  return $count
}

foreach file [list $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/$stage.spef] {
  if { ![file isfile $file] || ![file readable $file] || [file size $file] == 0 } {
    check_say "input $file is missing"
    lappend failures "missing $file"
  }
}
if { [llength $failures] > 0 } {
  check_finish
}

# A crash of any step below is a failure
if { [catch {
  source [file dirname [info script]]/corners.tcl
  if { [lsort $::corners] != {fast slow} } {
    error "corners $::corners instead of slow and fast"
  }
  set ::clock_tree_built 1
  load_stage $stage.odb
  # With both corners in one session a forwarded clock's latency mixes them, so the TX lanes are
  # judged one corner at a time by the TX skew report, not here.
  if { $mode == "func" } {
    leave_out_lanes
  }
  foreach corner $::corners {
    read_spef -corner $corner $results/$stage.spef
  }
  report_corners ${stage}_$mode

  # Keep the worst setup and hold path of each corner, and the slew and capacitance misses
  set paths $reports/${stage}_${mode}_paths.rpt
  file delete $paths
  foreach corner $::corners {
    foreach side {max min} {
      report_checks -corner $corner -path_delay $side -format full_clock_expanded -fields {slew capacitance} \
        -digits 1 >> $paths
    }
  }
  report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_${mode}_electrical.rpt
} message] } {
  check_say "stopped: $message"
  lappend failures "stopped: $message"
  check_finish
}

# Judge every figure: worst setup and hold slack and the slew and capacitance misses of each corner
set misses [dict create]
foreach corner $::corners {
  foreach {check side} {setup max hold min} {
    if { [catch { worst_slack_ps $corner $side } slack] } {
      check_say "$corner $check $slack"
      lappend failures "$corner $check $slack"
      continue
    }
    set figure "$corner $check [format %+.1f $slack] ps"
    check_say $figure
    if { $slack < 0 } {
      lappend failures $figure
    }
  }
  foreach check {slew capacitance} {
    if { [catch { count_misses $corner $check } count] } {
      check_say "$corner $check $count"
      lappend failures "$corner $check $count"
      continue
    }
    dict set misses $check $corner $count
    set figure "$corner $check $count misses"
    check_say $figure
    if { $count > 0 } {
      lappend failures $figure
    }
  }
}

# The counts of each corner must agree with the count over both corners
foreach check {slew capacitance} {
  if { [catch { sta::max_${check}_violation_count } total] || ![string is integer -strict $total] } {
    check_say "$check misses over both corners unreadable: $total"
    lappend failures "$check misses over both corners unreadable"
    continue
  }
  if { ![dict exists $misses $check] || [dict size [dict get $misses $check]] != [llength $::corners] } {
    continue
  }
  set counts [dict values [dict get $misses $check]]
  set sum [tcl::mathop::+ {*}$counts]
  if { [tcl::mathfunc::max {*}$counts] > $total || $total > $sum } {
    check_say "$check misses per corner ([join $counts { and }]) disagree with $total over both corners"
    lappend failures "$check misses per corner disagree with $total over both corners"
  }
}

check_finish
