source flow/scripts/common.tcl
open_stage 3_place

set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_design_area

# timing at placement, from estimated wires
proc report_timing_to {file} {
  tee -quiet -variable text {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 20 -format end
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  puts -nonewline $text
}
report_timing_to $reports/3_place_timing.rpt

# congestion from a global route that is not kept, with the platform's layer adjustments
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $reports/3_place_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_timing_to $reports/3_place_timing_grt.rpt

if {[info commands gui::save_image] ne "" && [gui::enabled]} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  save_image -area $area -resolution 0.25 $reports/3_place.png
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -resolution 0.25 $reports/3_place_congestion.png

  # a small picture: cell density beside the SRAMs, which stay drawn at this scale
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -area $area -resolution 0.6 $reports/3_place_small.png
}
