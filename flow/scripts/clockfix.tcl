# Clock fix on the routed layout (5_8_clockfix), after the last route.
#
# full-11's whole sign-off run (commit fd30a29) failed on the clock tree and on one supply
# spot, with setup, hold and every other check met:
#  - 28 port registers of the read master stood up to 97 ps behind the mean clock at SS (limit
#    50). Their leaves hang below three BUFx2 delay buffers in series that the clock balance
#    of the tree stage put there, each also loaded by two other branches: on the routed layout
#    each took 45 to 51 ps at SS, where the balance had counted on much less.
#  - 22 register clock pins behind three clock gate copies read up to 71 ps of slew at TT
#    (limit 60): ICGx4 cells driving 16 registers each, up to 18 um away.
#  - the static drop on VSS reached 2.73% (limit 2.5%) under two BUFx24 leaf buffers that
#    stand on the same rail at the first site of a row beside an SRAM, where the rail is fed
#    from one side only.
# This stage mends those causes where it finds them, on its own extraction of the routed
# layout (the extraction rules that sign-off reads, without its via resistances):
#  - a leaf buffer whose port registers stand over port_target from the mean clock of the
#    registers at any corner is hung from another net of the tree nearby, the one that brings
#    them nearest the mean, if setup and hold keep their margins. (A first version moved the
#    buffers of the leaf's own branch, or sized them; every such move changed the branches
#    that the delay buffers also drive, and the estimate of each net that a trial touched
#    replaced its extraction for the trials after it.)
#  - a clock net whose register clock pins read over slew_target at TT has its driver sized
#    up in place within its kind (the clock gates' DC forms too) to the least drive that
#    meets the target on the extraction, under the same timing condition, with the driver's
#    other nets kept within 90% of the data slew limit.
#  - a leaf buffer of drive 12 or more that stands within edge_reach of the end of its row
#    beside an SRAM is moved edge_step into the row.
# No cell is added or removed. Only the cells that the stage moves or resizes may move in
# legalization, and the nets on them lose their wires and are routed again in a process of
# their own (5_9_clockroute). Whole sign-off runs judge the result.
source $::env(PLATFORM_TCL)
define_corners slow typ fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typ $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_7_lastroute.odb
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# The routed layout's extraction (5_8_extract, a process of its own), read for every corner
# before the constraints, as sign-off reads its own (one set of rules serves all corners). The
# estimator is set up by a whole estimate first, which the extraction replaces, so that a
# changed net can be estimated alone.
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/5_8_clockfix_extracted.spef
if {![file isfile $spef] || [file size $spef] == 0} {
  error "the clock fix needs the extraction of the last route's layout ($spef)"
}
foreach corner {slow typ fast} {
  read_spef -corner $corner $spef
}
est::set_parasitics_src placement
read_sdc $::env(PRU_SDC)
remove_fillers
global_route -start_incremental

proc connections {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [connections $inst]]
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
proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
# the clock input of a tree cell
proc clock_input {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}
proc clock_output {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]]
}

# a pin's clock arrival at one corner (the mean of its rise arrivals' extremes), as in the tree stage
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
set corners {slow typ fast}

# the mean clock of the registers of clk at each corner (SRAMs and clock gates left out)
proc clock_means {} {
  set means {}
  foreach corner $::corners {
    set sum 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
      set arrival [clock_arrival $pin $corner clk]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    dict set means $corner [expr {$sum / $count}]
  }
  return $means
}

proc slacks {label} {
  puts [format "%s: setup %.2f ps, hold %.2f ps" $label [worst_slack -max] [worst_slack -min]]
}
slacks "before (own extraction)"
set setup_floor [expr {min([worst_slack -max], 5.0)}]
set hold_floor [expr {min([worst_slack -min], 3.0)}]
proc timing_kept {} {
  return [expr {[worst_slack -max] >= $::setup_floor - 0.01 && [worst_slack -min] >= $::hold_floor - 0.01}]
}

# ---------------------------------------------------------------------------------------
# Slew, read on the extraction.
#
# Once the extraction is read, OpenSTA times every net on it: a placement estimate of a single
# net (est::estimate_parasitic_net) changes nothing that is timed, and a moved cell keeps the
# wires of its extraction. The first version of this stage moved 17 clock gates to their
# registers' centre and judged the move on that reading: the worst such net read 47.4 ps at TT
# there and 64.2 ps in sign-off once routed, and the moves lengthened the test-enable nets to
# 325.4 ps at FF against the 320 ps limit. A master swapped in place is timed rightly on the
# extraction (its pins' capacitance and drive are the new master's, its wires nearly the
# same), so this stage only sizes, and reads the driver's other nets on the extraction too.
set slew_target 50.0
set data_slew_target [expr {0.9 * 320.0}]
# a pin's worse slew of rise and fall at one corner
proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach rf {rise fall} {
    set text [$vertex slew_scenes_string $rf [list [sta::find_scene $corner]] max 0 3]
    if {[string is double -strict $text]} {
      set worst [expr {max($worst, $text)}]
    }
  }
  return $worst
}
proc typ_slew {pin} {
  return [pin_slew $pin typ]
}
# the worst slew at TT on the clock pins (of registers and clock gates) that a net drives
proc net_clock_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set worst [expr {max($worst, [typ_slew [sta_pin $iterm]])}]
  }
  return $worst
}
# the worst slew on any pin of a net at any corner
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta_pin $iterm]
    if {$pin eq "" || $pin eq "NULL"} continue
    foreach corner $::corners {
      set worst [expr {max($worst, [pin_slew $pin $corner])}]
    }
  }
  return $worst
}
# the nets of a cell
proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
set slow_nets {}
foreach pin [sta::all_registers -clock_pins] {
  if {[typ_slew $pin] <= $slew_target} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm CLK] getNet]
  dict set slow_nets [$net getName] $net
}
puts "clock nets with register clock pins over $slew_target ps at TT: [dict size $slow_nets]"
set extracted {}
dict for {name net} $slow_nets {
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  foreach other [cell_nets [$driver getInst]] {
    dict set extracted [$other getName] clock [net_clock_slew $other]
    dict set extracted [$other getName] data [net_slew $other]
  }
}

# ---------------------------------------------------------------------------------------
# Port registers, as the tree stage finds them: registers reached from an input port or
# reaching an output port, scan and test ports left out.
set port_target 40.0
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_|test_mode)} [get_name $port]]} {
    lappend port_inputs $port
  }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_} [get_name $port]]} {
    lappend port_outputs $port
  }
}
set port_clock_pins {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
    [get_fanin -to $port_outputs -startpoints_only -flat]] {
  if {[$pin instance] eq "NULL"} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    dict set port_clock_pins [$inst getName] $clock_pin
  }
}
set means [clock_means]
puts [format "mean clock of the registers: SS %.1f ps, TT %.1f ps, FF %.1f ps" \
  [dict get $means slow] [dict get $means typ] [dict get $means fast]]

# the worst distance from the mean over the corners
proc port_excess {iterm} {
  set worst 0.0
  foreach corner $::corners {
    set arrival [clock_arrival [sta_pin $iterm] $corner clk]
    if {$arrival ne ""} {
      set worst [expr {max($worst, abs($arrival - [dict get $::means $corner]))}]
    }
  }
  return $worst
}
proc worst_port_excess {} {
  set worst 0.0
  set name ""
  dict for {inst iterm} $::port_clock_pins {
    set excess [port_excess $iterm]
    if {$excess > $worst} {
      set worst $excess
      set name $inst
    }
  }
  return [list $worst $name]
}
# the port registers below a net of the tree
proc port_sinks_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $::port_clock_pins [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      } elseif {[is_clock_buffer $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [clock_output $inst]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}
proc estimate {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}
# the cells of the tree above a cell, nearest first
proc ancestors {inst} {
  set found {}
  for {set depth 0} {$depth < 24} {incr depth} {
    set net [[clock_input $inst] getNet]
    if {$net eq "NULL"} break
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend found $inst
  }
  return $found
}

lassign [worst_port_excess] worst worst_name
puts [format "port registers: %d, worst %.1f ps from the mean (%s)" [dict size $port_clock_pins] $worst $worst_name]

# A leaf whose port registers stand over port_target is hung from another net of the tree
# (the output of a clock buffer, not behind a clock gate) within leaf_reach of it, the one
# whose clock, with the leaf's own delay, brings them nearest the mean at every corner. Only
# the leaf's input pin moves, so the branches that the tree balanced stay as they are; the
# arrivals are read on the extraction before the move, and the two nets that the move
# changes are then estimated and the result read again under the timing margins.
set leaf_reach 30.0
set port_moves 0
set port_moved {}
set port_sized {}
# the clock at a pin at each corner
proc arrivals {pin} {
  set result {}
  foreach corner $::corners {
    dict set result $corner [clock_arrival $pin $corner clk]
  }
  return $result
}
# tree nets that may take a leaf: every clock buffer's output net of clk, with its driver
set tree_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_clock_buffer $inst]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [dict exists $tree_nets [[$output getNet] getName]]} continue
    dict set tree_nets [[$output getNet] getName] $inst
    lappend queue [$output getNet]
  }
}
puts "tree nets of clk through buffers: [dict size $tree_nets]"
set leaves {}
dict for {name iterm} $port_clock_pins {
  if {[port_excess $iterm] <= $port_target} continue
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
    if {[port_excess $iterm] > 50.0} {
      puts "port register $name stands over 50 ps from the mean behind a clock gate and is left"
    }
    continue
  }
  dict set leaves [[$driver getInst] getName] [$driver getInst]
}
dict for {leaf_name leaf} $leaves {
  set input [$leaf findITerm A]
  set old_net [$input getNet]
  set sinks [port_sinks_below [[$leaf findITerm Y] getNet]]
  # the leaf's own delay to each of its port registers, at each corner
  set at_input [arrivals [sta_pin $input]]
  set start 0.0
  set offsets {}
  foreach iterm $sinks {
    set at_sink [arrivals [sta_pin $iterm]]
    foreach corner $corners {
      dict set offsets [[$iterm getInst] getName] $corner \
        [expr {[dict get $at_sink $corner] - [dict get $at_input $corner]}]
      set start [expr {max($start, abs([dict get $at_sink $corner] - [dict get $means $corner]))}]
    }
  }
  lassign [$leaf getLocation] lx ly
  set candidates {}
  dict for {net_name driver} $tree_nets {
    if {$net_name eq [$old_net getName] || $driver eq $leaf} continue
    lassign [$driver getLocation] dx dy
    if {abs($dx - $lx) + abs($dy - $ly) > $leaf_reach * 1000} continue
    # not a net below the leaf
    set below 0
    foreach above [ancestors $driver] {
      if {$above eq $leaf} { set below 1 }
    }
    if {$below} continue
    set at_net [arrivals [sta_pin [$driver findITerm Y]]]
    set predicted 0.0
    dict for {sink corners_offsets} $offsets {
      foreach corner $corners {
        set arrival [expr {[dict get $at_net $corner] + [dict get $corners_offsets $corner]}]
        set predicted [expr {max($predicted, abs($arrival - [dict get $means $corner]))}]
      }
    }
    lappend candidates [list $predicted $net_name]
  }
  set candidates [lsort -real -index 0 $candidates]
  set done 0
  foreach candidate [lrange $candidates 0 4] {
    lassign $candidate predicted net_name
    if {$predicted >= $start - 1.0} break
    set target [$block findNet $net_name]
    $input disconnect
    $input connect $target
    estimate [list $old_net $target]
    set excess 0.0
    foreach iterm [concat $sinks [port_sinks_below $target]] {
      set excess [expr {max($excess, [port_excess $iterm])}]
    }
    if {[timing_kept] && $excess <= max($port_target, $predicted + 5.0)} {
      incr port_moves
      lappend port_moved [$leaf getName]
      puts [format "leaf %s: hung from %s (was %s), its port registers %.1f -> %.1f ps from the mean (%.1f ps predicted)" \
        $leaf_name $net_name [$old_net getName] $start $excess $predicted]
      set done 1
      break
    }
    puts [format "leaf %s: from %s %.1f ps from the mean (%.1f predicted), setup %.2f ps, hold %.2f ps; not taken" \
      $leaf_name $net_name $excess $predicted [worst_slack -max] [worst_slack -min]]
    $input disconnect
    $input connect $old_net
    estimate [list $old_net $target]
  }
  if {!$done} {
    puts [format "leaf %s: no net within %.0f um brings its port registers nearer the mean (%.1f ps)" \
      $leaf_name $leaf_reach $start]
  }
}
lassign [worst_port_excess] worst worst_name
puts [format "port registers: %d moves, worst %.1f ps from the mean (%s)" $port_moves $worst $worst_name]
slacks "after the port moves"

# ---------------------------------------------------------------------------------------
# Clock-pin slew at TT: each clock net found above has its driver sized up, in place, within
# the clock gates or clock buffers of its threshold voltage (the clock gates' DC forms too),
# to the least drive that meets slew_target on the extraction, while every other net of the
# driver keeps its slew within data_slew_target (or within its slew before, where that was
# over) and its clock pins within slew_target (or as before), under the timing margins.
proc drive_of {name} {
  regexp {x([0-9]+)(p([0-9]+))?} $name -> whole - fraction
  return [expr {$fraction eq "" ? double($whole) : double("$whole.$fraction")}]
}
proc others_kept {nets net} {
  foreach other $nets {
    if {$other eq $net} continue
    set name [$other getName]
    if {[net_slew $other] > max($::data_slew_target, [dict get $::extracted $name data]) + 0.1} {
      return 0
    }
    if {[net_clock_slew $other] > max($::slew_target, [dict get $::extracted $name clock]) + 0.1} {
      return 0
    }
  }
  return 1
}
set slew_fixes 0
set slew_fixed {}
dict for {name net} $slow_nets {
  set driver [[driver_of $net] getInst]
  set master [$driver getMaster]
  set start [dict get $extracted $name clock]
  if {![regexp {^(ICG|BUF)x([0-9]+(?:p[0-9]+)?)(f|DC)?_ASAP7_75t_(R|L)$} [$master getName] -> kind drive suffix vt]} {
    puts [format "clock net %s: driver %s (%s) is not sized here, %.1f ps" $name [$driver getName] [$master getName] $start]
    continue
  }
  # stronger masters of the same kind and threshold voltage, the clock gates' DC forms too
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${kind}x\[0-9\]+(?:p\[0-9\]+)?(?:f|DC)?_ASAP7_75t_${vt}\$" [$other getName]]
          && [drive_of [$other getName]] > [drive_of [$master getName]]} {
        lappend candidates $other
      }
    }
  }
  set candidates [lsort -command {apply {{a b} {
    expr {[drive_of [$a getName]] < [drive_of [$b getName]] ? -1 : 1}
  }}} $candidates]
  set nets [cell_nets $driver]
  # the least drive that meets the target, or else the one that lowers the slew most
  set best ""
  set best_slew [expr {$start - 0.5}]
  foreach candidate $candidates {
    $driver swapMaster $candidate
    set slew [net_clock_slew $net]
    set kept [expr {[timing_kept] && [others_kept $nets $net]}]
    $driver swapMaster $master
    if {!$kept} continue
    if {$slew <= $slew_target} {
      set best [list $candidate $slew]
      break
    }
    if {$slew < $best_slew} {
      set best [list $candidate $slew]
      set best_slew $slew
    }
  }
  if {$best eq ""} {
    puts [format "clock net %s: no size of %s lowers its slew (%.1f ps)" $name [$driver getName] $start]
    continue
  }
  lassign $best candidate slew
  $driver swapMaster $candidate
  incr slew_fixes
  lappend slew_fixed [$driver getName]
  puts [format "clock net %s: %s %s -> %s, slew at TT %.1f -> %.1f ps%s" $name [$driver getName] \
    [$master getName] [$candidate getName] $start $slew \
    [expr {$slew > $slew_target ? ", over the target" : ""}]]
}
slacks "after the clock slew fixes"

# ---------------------------------------------------------------------------------------
# Leaf buffers at the ends of their rows.
set edge_reach 3.0
set edge_step 6.0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# whether a macro stands within 3 um of x over the height y0 to y1 (the rows beside the SRAMs
# start 2.02 um from their edges)
proc macro_at {x y0 y1} {
  foreach macro $::macros {
    lassign $macro mx0 my0 mx1 my1
    if {$my1 <= $y0 || $my0 >= $y1} continue
    if {abs($mx0 - $x) < 3000 || abs($mx1 - $x) < 3000} {
      return 1
    }
  }
  return 0
}
set edge_moves 0
set edge_moved {}
set reach [expr {int($edge_reach * 1000)}]
set step [expr {int($edge_step * 1000)}]
foreach inst [$block getInsts] {
  if {![regexp {^BUFx(12f|16f|24)_} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  # a leaf: it clocks registers (the drop peaked under leaves; trunk buffers at the rows' ends
  # stay, since each move of one changes the arrival of its whole branch)
  set leaf 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && ![is_clock_gate [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} continue
  set box [$inst getBBox]
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {[$box yMin] < $y0 || [$box yMin] >= $y1 || [$box xMin] < $x0 || [$box xMin] >= $x1} continue
    lassign [$inst getLocation] x y
    if {[$box xMin] - $x0 < $reach && [macro_at $x0 $y0 $y1]} {
      $inst setLocation [expr {$x + $step}] $y
    } elseif {$x1 - [$box xMax] < $reach && [macro_at $x1 $y0 $y1]} {
      $inst setLocation [expr {$x - $step}] $y
    } else {
      break
    }
    incr edge_moves
    lappend edge_moved [$inst getName]
    puts "clock buffer [$inst getName] at a row's end beside an SRAM moved $edge_step um into the row"
    break
  }
}
set edge_nets {}
foreach name $edge_moved {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend edge_nets [$iterm getNet]
    }
  }
}
estimate $edge_nets
if {![timing_kept]} {
  slacks "with the clock buffers moved from the ends of rows"
  error "moving the clock buffers from the ends of rows breaks the timing margins"
}
puts "clock buffers at the ends of rows beside an SRAM moved: $edge_moves"
slacks "after the moves from the ends of rows"

# ---------------------------------------------------------------------------------------
# Only the changed cells may move in legalization, with one site of padding each.
set locked {}
set changed_cells [concat $slew_fixed $edge_moved $port_sized]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $changed_cells} {
    dpl::set_padding_inst $inst 1 1
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $changed_cells]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the clock fix added $name"
  }
  lassign [dict get $before $name] master location nets
  if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
      && $nets eq [connections $inst]} continue
  incr changed
  puts "changed [$inst getName]: $master -> [[$inst getMaster] getName], [$inst getLocation]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# a net that lost a pin
foreach unit $port_moved {
  foreach name [dict keys $before] {
    if {$name ne $unit} continue
    set nets [lindex [dict get $before $name] 2]
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net_name $net
      }
    }
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "the clock fix removed cells"
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "clock fix: $port_moves port moves, $slew_fixes slew fixes, $edge_moves leaf buffers moved; $changed cells changed, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_8_congestion.rpt

# No closing timing is read here: after legalization and the incremental global route, the
# first version's reading of hold in this session (-2.52 ps) disagreed with a fresh session's
# reading of the same database (+8.12 ps). The final stage's report and sign-off's extraction
# of the routed result judge it.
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
write_db $::env(RESULTS_DIR)/5_8_clockfix.odb
