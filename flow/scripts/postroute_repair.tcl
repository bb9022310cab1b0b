source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(REPAIR_INPUT)
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]
set ::clock_tree_built 1
read_sdc $::env(PRU_SDC)
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7

# Sign-off's own parasitics are used where they are given (REPAIR_SPEF_SLOW, REPAIR_SPEF_FAST),
# since repair on them lands within a few ps of sign-off. Otherwise the routes are estimated.
set spef 0
foreach corner {slow fast} {
  set name REPAIR_SPEF_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    read_spef -corner $corner $::env($name)
    incr spef
  }
}
if {$spef != 0 && $spef != 2} {
  error "give the parasitics of both corners or of neither"
}

remove_fillers

# A net that shares its name with a cell breaks the Verilog netlist. The first balanced tree
# named its tap nets after their buffers (balance_tap_N), and they are renamed here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {![regexp {^balance_tap_([0-9]+)$} $name -> number]} {
    error "net $name has the name of a cell"
  }
  $net rename balance_feed_$number
  incr renamed
}
puts "nets renamed: $renamed"

# every cell as it stands before the repair: master, place and nets on its pins
proc connections {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [connections $inst]]
}

# Setup repair strings rebuffer cells in series, and full-4 kept four of them (80 ps) on its
# worst path, from ing1_valid to the ingress gate enables. Every rebuffer cell that drives
# another one, or is driven by one, is removed, and repair may buffer those nets again as
# it needs.
#
# The removal must let the incremental global route see the merged nets change.
# remove_buffers inside it merges the nets' routes and stopped with GRT-0703 (full-5, and
# again with the guides cleared first); ahead of it, the merged nets never changed while it
# ran and the detailed router left 223 nets unrouted (full-6). Here each cell's loads are
# moved onto its input net inside the incremental route, which then routes that net again,
# and the cell and its output net are deleted. On full-6's layout all 68 cells went and
# every merged net got new guides. A cell that drives a port stays.
proc rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {$neighbour ne $name && [string match rebuffer* $neighbour]} {
          dict set chained $name 1
          dict set chained $neighbour 1
        }
      }
    }
  }
  return [dict keys $chained]
}
set chained [rebuffer_chains]

global_route -start_incremental
set chain_removed 0
foreach name $chained {
  set inst [$block findInst $name]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  incr chain_removed
}
puts "rebuffer cells in series: [llength $chained], removed $chain_removed"

if {!$spef} {
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
# test controls freed for repair_design, as in the tree stage
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]


# as after the tree, without buffer removal, which stalled with both corners loaded
# The margins cover the step from this extraction to the one after the nets are routed
# again. On full-5's extraction a 5 ps hold margin gave +5.4 ps in this stage's own timing.
set setup_margin 5
set hold_margin 8
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_passes 20
# hold buffers freed as in the tree stage
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin

# scan shift, with the test controls and scan inputs free, as in the global-route stage
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_ports scan_in*]
set core_scan_in {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
}
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $core_scan_in]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[16]}]
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -min
# Hold buffers are weak cells, and on long scan links they left slews up to 788 ps at global
# route in full-5, so the design is repaired once more while the test controls are free.
repair_design -slew_margin 10
report_worst_slack -min
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports scan_in*]
set_dont_use [get_lib_cells */HB*xp67*]
report_worst_slack -max
report_worst_slack -min

# Only new and resized cells may move in legalization, so every other cell is locked
# around it and given back its status after.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a new, resized, moved or reconnected cell are removed, so that
# the router builds them again from the new guides. Pin swaps change no master, only nets.
set added 0
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master location nets
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
        && $nets eq [connections $inst]} continue
    incr changed
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "post-route repair: $added cells added, $changed resized, moved or reconnected, $removed removed, [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_congestion.rpt

# every net of two or more pins must have a route to keep or guides for the detailed router
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} continue
  if {[$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
  lappend unguided [$net getName]
}
if {[llength $unguided]} {
  error "[llength $unguided] nets have neither a wire nor guides, first [lrange $unguided 0 9]"
}
puts "nets without a wire or guides: 0"

write_db $::env(RESULTS_DIR)/5_4_repair.odb
