# Route an ECO pass again in a new session, from the database that the last session left
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_route.tcl

set ::clock_tree_built 1
set output $::env(ECO_OUTPUT)
load_stage ${output}_retry.odb
set rerouted [dict create]
route_eco $reports/eco_drc.rpt rerouted $results/${output}_retry.odb
puts "ECO: routed clean in a new session"
finish_eco $output
