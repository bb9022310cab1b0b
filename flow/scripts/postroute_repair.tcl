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
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7

# Sign-off's own parasitics of both corners (REPAIR_SPEF_SLOW, REPAIR_SPEF_FAST) are read
# before the constraints, as sign-off reads them: the port delays hang from the register
# nearest the mean clock, and that register is chosen when the constraints are read. Read
# after them (full-7), the repair chose it on zero wire load and read -59.0 ps where sign-off
# read -49.7 ps on the same layout.
foreach corner {slow fast} {
  set name REPAIR_SPEF_[string toupper $corner]
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the post-route repair needs sign-off's parasitics of both corners ($name)"
  }
  read_spef -corner $corner $::env($name)
}
# A net that the repair changes is estimated from its placement. Without a source the resizer
# timed every new or changed net on no wire at all ("EST-0027 no estimated parasitics" in
# full-7), and a hold buffer that it put on a long input wire drove 11.2 fF at 269 ps of
# slew on sign-off's reading.
est::set_parasitics_src placement
read_sdc $::env(PRU_SDC)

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
set merged {}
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
  lappend merged [$input getName]
  incr chain_removed
}
puts "rebuffer cells in series: [llength $chained], removed $chain_removed"

# Buffers in series on the data path of a setup miss. The tree stage's repair left the enable
# of the ingress port 1 beat gates behind seven buffers, four in series on the worst path
# (160 ps of 450, full-7), and repair cannot take a buffer out inside the incremental global
# route (remove_buffers and fully_rebuffer both stop with GRT-0703). So every buffer below the
# driver of two or more buffers in series on such a path is removed here as the rebuffer
# chains are, and the net is buffered again for timing (rebuffer_net). A port cannot be
# rebuffered, and its net is left to repair_design and hold repair; on full-7's final layout
# the miss at ing0_data[241] ran through two hold buffers and a wire buffer.
proc setup_miss_drivers {limit} {
  set drivers {}
  foreach end [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0] {
    set chain {}
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        if {[llength $chain] >= 2} {
          dict lappend drivers [get_full_name $pin] {*}$chain
          set ::driver_pins([get_full_name $pin]) $pin
        }
        break
      }
      if {[sta::pin_direction $pin] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend chain [$inst getName]
        continue
      }
      if {[llength $chain] >= 2} {
        dict lappend drivers [get_full_name $pin] {*}$chain
        set ::driver_pins([get_full_name $pin]) $pin
      }
      set chain {}
      if {[regexp {^(SDF|DFF|ICG|fakeram)} $master]} break
    }
  }
  return $drivers
}

# every buffer below a net, parents first, with nets that drive a port left alone
proc buffer_tree {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]] || [$output isSpecial]} continue
      lappend found $inst
      lappend queue $output
    }
  }
  return $found
}
# Clock-gate enables that miss or nearly miss setup are driven locally. In full-8 the enable of
# the ingress port 1 beat gates reached its 20 gate copies from two buffers, and the last net,
# spread over the copies' span, reached the enable pins at 125 ps of slew on sign-off's
# extraction, where the gate's setup time is 86 ps at SS (about 60 ps at 40 ps of slew). The
# buffers below such an enable's driver are removed, each group of at most enable_group
# enables within enable_span gets a buffer of its own at its centre, and the driver's net is
# then buffered again for timing. A copy of the driving gate for each group was tried on
# full-8's routed layout instead: 76 copies loaded the gates' inputs and setup read -68 ps.
set enable_margin 10.0
set enable_group 6
set enable_span [ord::microns_to_dbu 20.0]
proc enable_groups {pins} {
  if {[llength $pins] <= 1} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lappend xs [lindex $pin 1]
    lappend ys [lindex $pin 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $::enable_group && $width + $height <= $::enable_span} {
    return [list $pins]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [enable_groups [lrange $sorted 0 [expr {$cut - 1}]]] \
    [enable_groups [lrange $sorted $cut end]]]
}

# the driver of a pin's net, through buffers
proc enable_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return NULL
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set iterm [$inst findITerm A]
  }
}

set enable_roots {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {$slack eq "" || $slack >= $enable_margin} continue
  set root [enable_root [$inst findITerm ENA]]
  if {$root eq "NULL"} continue
  if {[regexp {^(SDF|DFF|ICG|fakeram)} [[[$root getInst] getMaster] getName]]} continue
  dict set enable_roots [[$root getInst] getName]/[[$root getMTerm] getName] $root
}
set enable_buffers 0
set enable_buffers_removed 0
set enable_drivers {}
dict for {name root} $enable_roots {
  set net [$root getNet]
  foreach inst [buffer_tree $net] {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $net
    }
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr enable_buffers_removed
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend merged [$net getName]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "ENA"} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  foreach group [enable_groups $sinks] {
    if {[llength $group] < 2} continue
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
    set loads [lmap pin $group {sta::find_pin [[[lindex $pin 0] getInst] getName]/ENA}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name enable_buffer_$enable_buffers -net_name enable_net_$enable_buffers
    lappend merged enable_net_$enable_buffers
    incr enable_buffers
  }
  set ::driver_pins($name) [sta::find_pin $name]
  lappend enable_drivers $name
}
puts "clock-gate enables: [dict size $enable_roots] drivers, $enable_buffers_removed buffers removed, $enable_buffers group buffers"

set drivers [setup_miss_drivers 1000]
foreach name $enable_drivers {
  dict unset drivers $name
}
set rebuffered {}
set tree_buffers_removed 0
dict for {name buffers} $drivers {
  set pin $::driver_pins($name)
  if {[$pin is_top_level_port]} {
    set root [[$block findBTerm $name] getNet]
  } else {
    set root [[sta::sta_to_db_pin $pin] getNet]
  }
  foreach inst [buffer_tree $root] {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $root
    }
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr tree_buffers_removed
  }
  if {[$root getWire] ne "NULL"} {
    odb::dbWire_destroy [$root getWire]
  }
  lappend merged [$root getName]
  if {![$pin is_top_level_port]} {
    lappend rebuffered $name
  }
}
lappend rebuffered {*}$enable_drivers
puts "setup misses: [dict size $drivers] drivers of buffers in series, $tree_buffers_removed buffers below them removed, [llength $rebuffered] to rebuffer ($rebuffered)"

# The merged nets are estimated on top of the extraction. The estimator's state is set up by
# a whole estimate (a single net's estimate crashed without it), which the extraction then
# replaces. A net merged into another one later is gone.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPAIR_SPEF_[string toupper $corner])
}
foreach name [lsort -unique $merged] {
  if {[$block findNet $name] eq "NULL"} continue
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    error "merged net $name not found"
  }
  est::estimate_parasitic_net $net
}
rsz::resize_slack_preamble
foreach name $rebuffered {
  rsz::rebuffer_net $::driver_pins($name)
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
# Setup once more after hold and slew, then hold, which keeps setup: in full-7 the hold
# buffers came last and took setup to -49.7 ps.
report_worst_slack -max
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_passes 20
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -min
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports scan_in*]
set_dont_use [get_lib_cells */HB*xp67*]
report_worst_slack -max
report_worst_slack -min

# Hold misses that repair_timing leaves get a delay buffer ahead of the register pin, a round at
# a time. In full-9 it stopped at -6.7 ps on 75 ingress beat registers (RSZ-0064), whose misses
# were at SS only and had 346 ps of setup slack on the same paths.
proc hold_misses {margin} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    lappend pins [list [get_full_name $pin] [sta::time_sta_ui [$end slack]]]
  }
  return $pins
}
set hold_fixes 0
for {set round 0} {$round < 4} {incr round} {
  set misses [hold_misses $hold_margin]
  puts "hold misses under $hold_margin ps, round $round: [llength $misses]"
  if {![llength $misses]} break
  foreach miss $misses {
    lassign $miss name slack
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < 40.0} continue
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_fix_$hold_fixes -net_name hold_fix_net_$hold_fixes
    incr hold_fixes
  }
}
puts "hold buffers ahead of register pins: $hold_fixes"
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
