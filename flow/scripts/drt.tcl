read_db $::env(RESULTS_DIR)/5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb has no global routes"
}

# Detailed routing takes most of the run and gets threads of its own (ROUTE_THREADS).
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1

# Nets rerouted here can break antenna rules again, so the repair is repeated.
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt

if {![design_is_routed]} {
  error "unrouted nets are left"
}
set markers 0
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
}
puts "router violations: $markers"
report_design_area

write_db $::env(RESULTS_DIR)/5_2_route.odb
