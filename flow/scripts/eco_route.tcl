read_db $::env(RESULTS_DIR)/5_1_eco.odb
if {![grt::have_routes]} {
  error "5_1_eco.odb has no global routes"
}

set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# The router works in windows of 7 gcells, and in its first three iterations, which rip up
# and route every net, the windows start at gcell lines 0, 5 and 2 (mod 7). Line 231 of the
# global router's grid (x = 131.670 um) runs through every east-edge pin of u_ctx_b0_m2 and
# u_ctx_b1_m2 (x 131.656 to 131.680 um, the macros' edge), and is such a start in the first
# iteration. The first ECO route stopped there at 70% of that iteration with
# "[ERROR DRT-1231] Pin u_ctx_b1_m2.u_macro/wd_in[74] does not have access point". For this
# route the router's grid starts one gcell further west, so that the line is line 232 (1 mod
# 7), which no window of those iterations starts at. Whole gcells keep the global route's
# guides on the grid. The global router's grid is put back before the database is written.
set gcell_grid [[ord::get_db_block] getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
set grid_step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
if {[$gcell_grid getNumGridPatternsX] != 1 || [$gcell_grid getNumGridPatternsY] != 1
    || [lindex $grid_x 231] != 131670 || [lindex $grid_y 1] - [lindex $grid_y 0] != $grid_step} {
  error "the global router's grid is not the one this stage was written for"
}
proc set_grid {x_origin x_count y_origin y_count step} {
  set grid [[ord::get_db_block] getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX $x_origin $x_count $step
  $grid addGridPatternY $y_origin $y_count $step
}
set_grid [expr {[lindex $grid_x 0] - $grid_step}] [expr {[llength $grid_x] + 1}] \
  [lindex $grid_y 0] [llength $grid_y] $grid_step
puts "router grid: x from [lindex [$gcell_grid getGridX] 0], line 131670 is line [lsearch [$gcell_grid getGridX] 131670]"

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt -verbose 1
}
set_grid [lindex $grid_x 0] [llength $grid_x] [lindex $grid_y 0] [llength $grid_y] $grid_step
if {[$gcell_grid getGridX] ne $grid_x || [$gcell_grid getGridY] ne $grid_y} {
  error "the global router's grid was not put back"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets are left"
}
set markers 0
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
}
puts "router violations: $markers"

# plain fillers only, as in the base
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/5_2_eco_route.odb
