# Detailed route of the clock fix (5_8_clockfix), in a process of its own as the post-route
# repair's (postroute_route.tcl, of which this is a copy with the stage names changed).
read_db $::env(RESULTS_DIR)/5_8_clockfix.odb
if {![grt::have_routes]} {
  error "5_8_clockfix.odb has no global routes"
}

set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# the router's grid moved off the lines where routes of this block have stopped (router_grid.tcl)
source [file join [file dirname [info script]] router_grid.tcl]
router_grid_shift $router_grid_known_lines
detailed_route -output_drc $::env(REPORTS_DIR)/5_9_route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_9_route_drc.rpt -verbose 1
}
router_grid_restore
check_antennas -report_file $::env(REPORTS_DIR)/5_9_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets are left"
}
set markers 0
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
}
puts "router violations: $markers"

# plain fillers in every gap, as in the fill stage
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect
report_design_area

write_db $::env(RESULTS_DIR)/5_9_clockroute.odb
