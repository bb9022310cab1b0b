# Leaf balancing after the tree, sourced by cts.tcl with its clock procs defined.
#
# The tree builder leaves some leaf buffers far from their registers: on the first probe with
# split clock gates, 298 clock nets had a sink over 30 um from the driver, up to 156 um, and
# the east-edge port registers of the read master came 95 ps behind their leaf buffer. The
# registers' arrivals at FF then ran from 240 to 364 ps around a median of 284. Here every
# leaf is first brought to its registers, and then each leaf and each clock gate is held to
# the median arrival: an early one gets delay buffers ahead of it, a late one is hung from
# an earlier net of the tree through a buffer of its own.

# The window is 12 ps. At 8 ps on the mean of both corners' errors (full-6), the balance made
# 992 taps and 1,425 delay buffers, against 350 and 230 at 12 ps in full-5, and 179 units
# stayed late with no tap early enough within reach; the area that it took put the final
# layout over the 52% band.
set balance_window 12.0
set balance_reach 25.0

# A new tap stands at most 60 um from its unit. In the first run of this stage, a unit
# was hung from the root net 330 um away, where the Elmore estimate gave 131 ps and the
# wire took 270 with its slew, and three SRAMs then hung from that late net.
set balance_tap_reach 60.0

# A new tap stood at its tree net's driver until full-7. The static IR drop of full-6's
# layout peaked at clusters of up to 20 clock cells within about 5 um (2.86% on VDD at
# balance_tap_586, 3.03% on VSS), where every tap of a net and the net's own buffer stood
# together. A tap now stands a quarter of the way toward its unit, and at most
# balance_tap_step from the driver, which spreads a net's taps in their units' directions
# while the net itself carries little more wire. Halfway (a trial on full-7's placement,
# with the 12 ps port window below) loaded the tree nets with half of each tap's wire: 218
# units were early and 202 late after the first round (full-7: 133 and 175), and the
# balance made 965 taps and 1,005 delay buffers (full-7: 618 and 720).
set balance_tap_step 10.0

proc balance_wire_delay {length} {
  return [expr {0.69 * 0.0193 * $length * (0.172 * $length / 2 + 1.5)}]
}

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# every buffer and clock gate of a clock's tree (clk unless named), with the nets that each drives
proc balance_tree {{port clk}} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [$inst findITerm Y]
      } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {[dict exists $found [$inst getName]] || [$output getNet] eq "NULL"} continue
      dict set found [$inst getName] [$output getNet]
      lappend queue [$output getNet]
    }
  }
  return $found
}

proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    # a register's clock pin, so no stray inverter counts as a register
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} continue
    lappend sinks $iterm
  }
  return $sinks
}

# loads other than registers, dummy loads of the tree builder aside
proc other_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] && [[$inst findITerm Y] getNet] eq "NULL"} continue
    if {[is_clock_buffer $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# leaves to their registers, on both clocks' trees: full-8's worst pclk leaf stood at one end
# of its registers, 53 um from the farthest, and gave 64.0 ps of clock-pin slew at TT.
set block [ord::get_db_block]
set leaves_moved 0
foreach leaf_clock {clk pclk} {
dict for {name net} [balance_tree $leaf_clock] {
  set inst [$block findInst $name]
  if {![is_clock_buffer $inst]} continue
  set sinks [register_sinks $net]
  if {![llength $sinks] || [llength [other_sinks $net]]} continue
  lassign [[$inst findITerm Y] getAvgXY] found x y
  set xs {}
  set ys {}
  set reach 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    lappend xs $sink_x
    lappend ys $sink_y
    set reach [expr {max($reach, [ord::dbu_to_microns [expr {abs($sink_x - $x) + abs($sink_y - $y)}]])}]
  }
  if {$reach <= $balance_reach} continue
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] old_x old_y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name/A] \
    -location [list [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y]] \
    -buffer_name leaf_feed_$leaves_moved -net_name leaf_feed_$leaves_moved
  $inst setLocation $centre_x $centre_y
  incr leaves_moved
}
}
puts "clock leaves brought to their registers: $leaves_moved"

# Registers on a tree net that also drives buffers or gates were left out of the balance, and
# in full-3 294 port registers on such nets came over 50 ps from the mean clock. Each such
# net's registers are moved behind a leaf buffer of their own at their centre, which makes
# them a unit like any other leaf.
set leaves_split 0
dict for {name net} [balance_tree] {
  set inst [$block findInst $name]
  if {![is_clock_buffer $inst]} continue
  set sinks [register_sinks $net]
  if {![llength $sinks] || ![llength [other_sinks $net]]} continue
  set xs {}
  set ys {}
  set pins {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    lappend xs $sink_x
    lappend ys $sink_y
    lappend pins [sta_pin $iterm]
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
    -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]] \
    -buffer_name leaf_split_$leaves_split -net_name leaf_split_net_$leaves_split
  incr leaves_split
}
puts "registers on mixed tree nets moved behind a leaf of their own: $leaves_split nets"

# the balanced units: leaf buffers by their own registers, clock gates by all below them
proc balance_units {} {
  set block [ord::get_db_block]
  set units {}
  set tree [balance_tree]
  dict for {name net} $tree {
    set inst [$block findInst $name]
    if {[is_clock_gate $inst]} {
      set pins {}
      set queue [list $net]
      while {[llength $queue]} {
        set queue [lassign $queue below]
        lappend pins {*}[register_sinks $below]
        foreach iterm [$below getITerms] {
          set child [$iterm getInst]
          if {[$iterm isInputSignal] && [is_clock_buffer $child] && [[$child findITerm Y] getNet] ne "NULL"} {
            lappend queue [[$child findITerm Y] getNet]
          }
        }
      }
      if {[llength $pins]} {
        dict set units $name [list CLK $pins]
      }
    } else {
      # A buffer that also drives other buffers or gates would carry them along.
      set pins [register_sinks $net]
      if {[llength $pins] && ![llength [other_sinks $net]]} {
        dict set units $name [list A $pins]
      }
    }
  }
  return $units
}

# where a unit's input stands; a pin without shapes stands for its cell's centre
proc unit_input_location {name input} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [[$inst findITerm $input] getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts "clock balance: $name/$input has no shapes, placed at [$inst getPlacementStatus] $x $y"
  }
  return [list $x $y]
}

proc mean_arrival {iterms corner} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [clock_arrival [sta_pin $iterm] $corner clk]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$total / $count}]
}

# free-running tree nets of clk as taps, with the arrival at their driver
proc balance_taps {} {
  set taps {}
  foreach net [tree_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set arrival [clock_arrival [sta_pin $driver] fast clk]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] found x y
    lappend taps [list $net $arrival $x $y]
  }
  return $taps
}

# median register arrival at each corner
proc balance_targets {} {
  set targets {}
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
      set arrival [clock_arrival $pin $corner clk]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    dict set targets $corner [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  }
  return $targets
}

# A clock gate's enable is checked at the gate's clock pin, which leads the gate's registers by
# the gate's own delay, so a gate whose registers sit at the target gives its enable that
# much less than a register would have. The worst setup misses of full-7 and full-8 were
# such enables fed from ports (ing1_valid to the ingress port 1 beat gates, -18.1 ps at SS
# in full-8, whose copy's clock pin stood 119 ps ahead of the port budgets' reference
# register). A gate whose enable comes from an ingress port, which leaves it 550 ps of the
# cycle, is aimed enable_skew later, so its registers launch and capture that much later,
# which the repair after the tree times. The
# gated registers stay well inside the port registers' 50 ps from the mean. Aiming by the
# enables' slack on the first estimate after the tree was tried: every enable misses there
# ahead of the balance and the repair, so nearly every gate (1,159) was aimed late.
set enable_skew 20.0
set unit_offsets {}
proc enable_offsets {} {
  global enable_skew unit_offsets
  set inputs [get_ports ing* -filter "direction == input"]
  set fed {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[$pin instance] eq "NULL" || ![string match */ENA [get_full_name $pin]]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_clock_gate $inst]} {
      dict set fed [$inst getName] 1
    }
  }
  set offsets {}
  dict for {name unit} [balance_units] {
    if {[lindex $unit 0] eq "CLK" && [dict exists $fed $name]} {
      dict set offsets $name $enable_skew
    }
  }
  set unit_offsets $offsets
  puts [format "clock gates with enables from the ingress ports aimed %.0f ps late: %d" $enable_skew [dict size $offsets]]
}

proc unit_offset {name} {
  global unit_offsets
  if {[dict exists $unit_offsets $name]} {
    return [dict get $unit_offsets $name]
  }
  return 0.0
}

# A unit's error is the mean of its errors at the two corners. Balanced at the fast corner
# alone (full-5), a gate copy's registers came 36 ps ahead of their launchers at SS, since a
# gate and the two buffers it stands for scale differently between the corners.
proc balance_error {pins targets} {
  set sum 0.0
  foreach corner {slow fast} {
    set sum [expr {$sum + [mean_arrival $pins $corner] - [dict get $targets $corner]}]
  }
  return [expr {$sum / 2}]
}

# Each tree net takes at most two new taps, so that no early net is loaded down.
set balance_delays 0
set balance_taps_made 0
set tap_use {}
proc balance_rounds {rounds} {
  global balance_window balance_delays balance_taps_made tap_use balance_tap_reach balance_tap_step
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    sta::find_timing
    set targets [balance_targets]
    set early {}
    set late {}
    dict for {name unit} [balance_units] {
      lassign $unit input pins
      set error [expr {[balance_error $pins $targets] - [unit_offset $name]}]
      if {$error < -$balance_window} {
        lappend early [list $name $input $error]
      } elseif {$error > $balance_window} {
        lappend late [list $name $input $error]
      }
    }
    puts [format "clock balance, round %d: target %.1f ps at SS, %.1f ps at FF, %d early, %d late" $round \
      [dict get $targets slow] [dict get $targets fast] [llength $early] [llength $late]]
    if {![llength $early] && ![llength $late]} break

    # Delay buffers go in first, since the resizer's own parasitics must still match the netlist.
    # An early unit gets one delay buffer a round for each 10 ps that it leads by.
    foreach item $early {
      lassign $item name input error
      lassign [unit_input_location $name $input] x y
      set count [expr {max(1, int(-$error / 10.0))}]
      for {set i 0} {$i < $count} {incr i} {
        if {[catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name/$input] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name balance_delay_$balance_delays -net_name balance_delay_$balance_delays} message]} {
          set inst [$block findInst $name]
          puts "clock balance: no delay buffer at $name/$input ($x $y, [$inst getPlacementStatus] at [$inst getLocation], error $error): $message"
          break
        }
        incr balance_delays
      }
    }

    # A late unit takes the tap that brings its input nearest its aim.
    set taps [expr {[llength $late] ? [balance_taps] : {}}]
    foreach item $late {
      lassign $item name input error
      set pin [get_pins $name/$input]
      set aim [expr {[clock_arrival $pin fast clk] - $error}]
      lassign [unit_input_location $name $input] x y
      set best ""
      set best_cost 1e9
      foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        if {[dict exists $tap_use [$net getName]] && [dict get $tap_use [$net getName]] >= 2} continue
        set length [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
        if {$length > $balance_tap_reach} continue
        set late_by [expr {$arrival + 14.0 + [balance_wire_delay $length] - $aim}]
        set cost [expr {$late_by > 0 ? 4 * $late_by : -$late_by}]
        if {$cost < $best_cost} {
          set best_cost $cost
          # a quarter of the way toward the unit, at most balance_tap_step
          set step [expr {min(0.25, $balance_tap_step / max($length, 0.001))}]
          set best [list $net [expr {round($tap_x + $step * ($x - $tap_x))}] \
            [expr {round($tap_y + $step * ($y - $tap_y))}]]
        }
      }
      if {$best eq "" || $best_cost >= 4 * $error} continue
      lassign $best net tap_x tap_y
      dict incr tap_use [$net getName]
      set feed [odb::dbNet_create $block balance_feed_$balance_taps_made]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
        balance_tap_$balance_taps_made]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $feed
      $buffer setLocation $tap_x $tap_y
      $buffer setPlacementStatus PLACED
      set iterm [[$block findInst $name] findITerm $input]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $feed
      # a feed buffer left without loads goes
      set driver [driver_of $old]
      if {[llength [$old getITerms]] == 1 && $driver ne "NULL" && [string match leaf_feed_* [[$driver getInst] getName]]} {
        set inst [$driver getInst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
      }
      incr balance_taps_made
    }
  }
}

enable_offsets
balance_rounds 4

# Port registers are judged one by one against the mean clock at every corner, while a unit
# is balanced by its mean. In full-5, 7 of 5,338 stood over 50 ps from the mean at SS, at
# the far ends of their leaves. Each leaf's port registers that stand over port_window
# from the target at either corner are moved behind a leaf of their own at their centre,
# which the rounds below then balance like any other. The window was 20 ps until full-7;
# on full-6's routed layout 3 port registers still stood 50.4 ps from the mean at SS, so the
# window is now the balance window.
set port_window 12.0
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
proc port_register_clock {pin} {
  if {[$pin instance] eq "NULL"} {
    return NULL
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
    return NULL
  }
  return [$inst findITerm CLK]
}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
    [get_fanin -to $port_outputs -startpoints_only -flat]] {
  set clock_pin [port_register_clock $pin]
  if {$clock_pin ne "NULL"} {
    dict set port_clock_pins [[$clock_pin getInst] getName] $clock_pin
  }
}
estimate_parasitics -placement
sta::find_timing
set targets [balance_targets]
set outliers {}
set outliers_gated 0
dict for {name iterm} $port_clock_pins {
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set worst 0.0
  foreach corner {slow fast} {
    set arrival [clock_arrival [sta_pin $iterm] $corner clk]
    if {$arrival ne ""} {
      set worst [expr {max($worst, abs($arrival - [dict get $targets $corner]))}]
    }
  }
  if {$worst <= $port_window} continue
  # a gated register keeps its gate
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
    incr outliers_gated
    continue
  }
  dict lappend outliers [$net getName] $iterm
}

# The new leaf is fed from the net ahead of the old one, one buffer earlier, and the rounds
# below delay it or move it to a tap.
set port_leaves 0
dict for {net_name iterms} $outliers {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set parent [[[[driver_of [$block findNet $net_name]] getInst] findITerm A] getNet]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
    -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]] \
    -buffer_name leaf_port_$port_leaves -net_name leaf_port_net_$port_leaves
  # the resizer may add a suffix to the names, so the new leaf is found from its loads
  set input [[[driver_of [[lindex $iterms 0] getNet]] getInst] findITerm A]
  $input disconnect
  $input connect $parent
  incr port_leaves
}
set moved 0
dict for {net_name iterms} $outliers {
  incr moved [llength $iterms]
}
puts "port registers: [dict size $port_clock_pins], $moved over $port_window ps from the mean moved behind $port_leaves leaves, $outliers_gated gated ones left"
balance_rounds 3

puts "clock balance: $balance_taps_made new taps, $balance_delays delay buffers"
