source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]
read_sdc $::env(PRU_SDC)
source $::env(SET_RC_TCL)

# The platform's clock estimate is 51 ohm/um. The tree is routed on M4 to M7, and M5 (19 ohm/um)
# stands for them.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts every SRAM on a macro tree of its own, balanced apart from the
# registers. Their clock pins are taken off the net now and hung on the register tree below.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  dict set srams [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
puts "SRAM clock pins taken off the tree: [dict size $srams]"

source [file join [file dirname [info script]] icg_clone.tcl]
# The copies' enables now fan out across their old gate's span, and the copies stand where
# their groups' centres fell. test_mode reaches every copy's SE pin, and a net held by case
# analysis is not repaired (full-3 left it at 2 ns of slew), so the test controls are freed
# until the constraints are read again after the tree.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# The tree routes round the SRAMs. With leaf clusters of 30 registers within 60 um and no
# regard for the macros, the registers' arrivals at SS spread from 370 to 570 ps, and the
# leaves in the south-east corner came late. With the default clusters and the macros as
# obstructions they spread from 424 to 546 ps.
# Only the clock ports' nets get a tree, so the gates drive their registers directly.
set clock_nets {}
foreach port {clk pclk} {
  lappend clock_nets [[[ord::get_db_block] findBTerm $port] getNet]
}
# The tree builder's dummy loads are left out. In full-8 it hung 292 inverters and buffers with no
# output on the leaves (up to CKINVDCx20) to even its own levels, which the balance below
# redoes anyway. They stood where its clusters put them, up to 58 um from the leaf's
# registers, and the leaves brought to their registers took them into their centre: the
# leaf of u_egress.head_body[97] stood halfway between its registers and a dummy inverter
# 115 um apart and gave the worst clock-pin slew at sign-off (75.9 ps at TT against 60).
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -obstruction_aware -repair_clock_nets -dont_use_dummy_load \
  -clk_nets [lmap net $clock_nets {$net getName}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean of the early and late rising arrival at a pin, in ps, at one corner and of any clock
# or one, from timing brought up to date by the caller
proc clock_arrival {pin corner {clock {\S+}}} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# every net of the tree below a root net, through buffers only, so never behind a clock gate
proc tree_nets {root} {
  set found {}
  set queue [list [[ord::get_db_block] findNet $root]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]]} continue
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

source [file join [file dirname [info script]] clock_balance.tcl]

# Each SRAM clock leads the mean clock of the registers that drive its inputs by 40 ps at
# the fast corner, where hold binds. That covers the macros' 50 ps hold without a delay
# chain on each of their 2,600 inputs.
set sram_clock clk
set sram_lead 40.0
set sram_window 6.0

# the registers whose clock launches an SRAM's inputs
set launchers {}
dict for {name root} $srams {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "SRAM $name has no launching register"
  }
  dict set launchers $name $pins
}

proc launch_mean {name} {
  global launchers sram_clock
  set total 0.0
  set count 0
  foreach pin [dict get $launchers $name] {
    set arrival [clock_arrival $pin fast $sram_clock]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Tap points are the free-running tree's nets, with their arrival at the fast corner.
sta::find_timing
set taps {}
foreach root [lsort -unique [dict values $srams]] {
  foreach net [tree_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set arrival [clock_arrival [sta_pin $driver] fast]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] found x y
    lappend taps [list $root $net $arrival $x $y]
  }
}

# An SRAM hangs from a pair of buffers of its own: one at the tap, so that the registers'
# branch sees a single input pin, and one beside the SRAM for its 25 fF. The tap is the
# one that brings the SRAM nearest its target. The search starts within 50 um and widens
# only as far as it must, to 150 um, beyond which the Elmore estimate of the wire is too low. The wire between the pair is counted at its Elmore delay on M5,
# and the buffers' own part is measured after the first round. A late SRAM costs more
# than an early one, which a delay buffer can mend.
proc wire_delay {length} {
  return [expr {0.69 * 0.0193 * $length * (0.172 * $length / 2 + 1.5)}]
}

proc choose_tap {root aim x y own} {
  global taps sram_window
  set best ""
  for {set reach 50} {$reach <= 150} {incr reach 50} {
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap tap_root net arrival tap_x tap_y
      if {$tap_root ne $root} continue
      set length [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
      if {$length > $reach} continue
      set late [expr {$arrival + [wire_delay $length] + $own - $aim}]
      set cost [expr {$late > 0 ? 4 * $late : -$late}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $arrival $length $tap_x $tap_y]
        set best_late $late
      }
    }
    if {$best ne "" && $best_late <= $sram_window && $best_late >= -$sram_window} {
      break
    }
  }
  if {$best eq ""} {
    error "no clock tap for an SRAM at $x $y"
  }
  return $best
}

proc add_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set aims {}
dict for {name root} $srams {
  dict set aims $name [expr {[launch_mean $name] - $sram_lead - 2 * $sram_window}]
}

set buffers {}
set tapped {}
dict for {name root} $srams {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set box [$inst getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set x [expr {$x + $side * [ord::microns_to_dbu 2.0]}]
  lassign [choose_tap $root [dict get $aims $name] $x $y 30.0] net arrival length tap_x tap_y
  set index [dict size $buffers]
  set trunk [odb::dbNet_create $block sram_clock_trunk_$index]
  set leaf [odb::dbNet_create $block sram_clock_$index]
  add_buffer BUFx4f_ASAP7_75t_L sram_clock_tap_$index $net $trunk $tap_x $tap_y
  add_buffer BUFx6f_ASAP7_75t_L sram_clock_buffer_$index $trunk $leaf $x $y
  $clock_pin connect $leaf
  dict set buffers $name [list sram_clock_tap_$index sram_clock_buffer_$index]
  dict set tapped $name [list $arrival $length]
}

# {name {error arrival target}}: how far each SRAM clock is behind its target
proc sram_errors {} {
  global buffers sram_lead sram_clock
  sta::find_timing
  set errors {}
  dict for {name buffer} $buffers {
    set arrival [clock_arrival [get_pins $name/clk] fast $sram_clock]
    set target [expr {[launch_mean $name] - $sram_lead}]
    dict set errors $name [list [expr {$arrival - $target}] $arrival $target]
  }
  return $errors
}

proc worst_slack {pins side} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_$side])}]
  }
  return $worst
}

# register clock arrivals, without the SRAMs and clock gates that the skew report counts
proc report_register_clocks {} {
  sta::find_timing
  foreach clock [get_clocks *] {
    set clock [get_name $clock]
    foreach corner {slow fast} {
      set arrivals {}
      foreach pin [sta::all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set arrival [clock_arrival $pin $corner $clock]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "registers on %-4s at %-4s %6d  min %6.1f  mean %6.1f  max %6.1f" $clock $corner \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    }
  }
}

proc report_srams {} {
  global sram_lead
  puts [format "%-28s %8s %8s %6s %8s %8s" SRAM launch clock lead setup hold]
  dict for {name measured} [sram_errors] {
    lassign $measured error arrival target
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    puts [format "%-28s %8.1f %8.1f %6.1f %8.1f %8.1f" $name [expr {$target + $sram_lead}] $arrival \
      [expr {$target + $sram_lead - $arrival}] [worst_slack $inputs max] [worst_slack $inputs min]]
  }
}

# Coarse: an SRAM too late, or too early for two delay buffers, moves to another tap.
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {name measured} [sram_errors] {
    lassign $measured error arrival target
    if {$error <= $sram_window && $error >= -3 * $sram_window} continue
    set tap_buffer [$block findInst [lindex [dict get $buffers $name] 0]]
    set sram_buffer [$block findInst [lindex [dict get $buffers $name] 1]]
    lassign [dict get $tapped $name] tap_arrival length
    set own [expr {$arrival - $tap_arrival - [wire_delay $length]}]
    lassign [[$sram_buffer findITerm A] getAvgXY] found x y
    lassign [choose_tap [dict get $srams $name] [expr {$target - 2 * $sram_window}] $x $y $own] \
      net tap_arrival length tap_x tap_y
    set tap_input [$tap_buffer findITerm A]
    if {$net eq [$tap_input getNet]} continue
    $tap_input disconnect
    $tap_input connect $net
    $tap_buffer setLocation $tap_x $tap_y
    dict set tapped $name [list $tap_arrival $length]
    incr moved
  }
  puts "SRAM clock taps, round $round: $moved moved"
  if {!$moved} break
}

# Fine: delay buffers ahead of an early SRAM's own buffer.
set delays 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set early {}
  dict for {name measured} [sram_errors] {
    if {[lindex $measured 0] < -$sram_window} {
      lappend early [lindex [dict get $buffers $name] 1]
    }
  }
  puts "SRAM clock delays, round $round: [llength $early] early"
  if {![llength $early]} break
  foreach buffer $early {
    lassign [[[$block findInst $buffer] findITerm A] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $buffer/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_clock_delay_$delays -net_name sram_clock_delay_$delays
    incr delays
  }
}
report_srams

source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets count from the tree's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(PRU_SDC)
estimate_parasitics -placement

# repair
# With both corners loaded, setup repair once made no progress in 25 minutes from 6,225
# failing endpoints, in buffer removal and then in timing updates. With the balanced tree
# the misses are mostly clock-gate enables and SRAM inputs, and repair runs without buffer
# removal and its last pass, on the worst half of the failing endpoints.
# One hold pass can stop short (RSZ-0064) with a few hundred scan inputs left, which a
# second pass clears. The platform bars the hold buffers (HB*xp67) with its other narrow
# cells, and they are freed here, since one of them holds as much as three plain buffers.
estimate_parasitics -placement
# The test controls are freed for repair_design here too: full-4 reached sign-off with
# test_mode at 467 ps of slew on the gate copies' SE pins, which the constraints hold at a
# constant, and with scan links up to 550 ps after the reorder. A 20% slew margin leaves room
# for the difference between this estimate and extraction.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_last_gasp -repair_tns 50 \
  -max_passes 20
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 5
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */HB*xp67*]

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_register_clocks
report_srams
report_design_area

write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
