set design $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set design $::env(CHECK_ODB)
}
read_db $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

# open items of this check stand in signoff/pending under keys without a colon
set pending [dict create]
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(floorplan_\w+)\s+(.+)$} [string trim $line] -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $channel
}

proc check {condition text {key ""}} {
  global failures pending
  set met [uplevel 1 [list expr $condition]]
  set listed [expr {$key ne "" && [dict exists $pending $key]}]
  if {$met && $listed} {
    puts "FAIL: $text, but signoff/pending still lists $key"
    incr failures
  } elseif {$met} {
    puts "pass: $text"
  } elseif {$listed} {
    puts "OPEN: $text ($key: [dict get $pending $key])"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]

# outline: 1.5 to 1, longer side north to south
set ratio [expr {double([$die dy]) / [$die dx]}]
check {abs($ratio - 1.5) < 0.01} [format "die %.1f x %.1f um, height over width %.3f" [um [$die dx]] [um [$die dy]] $ratio]

# utilization: cells, taps and macros over the core
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
check {$utilization >= 49 && $utilization <= 55} [format "utilization %.1f%%, target 52%% within 3 points" $utilization] floorplan_utilization

# SRAMs by name: bank, kind, index
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_tag_b([01])_w([0-3])[./]u_macro$} $name -> bank index]} {
    dict set macros $name [list tag $bank $index $inst]
  } elseif {[regexp {^u_ctx_b([01])_m([0-3])[./]u_macro$} $name -> bank index]} {
    dict set macros $name [list ctx $bank $index $inst]
  } elseif {[regexp {^u_pend_b([01])_(lo|hi)[./]u_macro$} $name -> bank index]} {
    dict set macros $name [list pend $bank $index $inst]
  } elseif {[regexp {^u_fault_log[./]u_log[./]u_macro$} $name]} {
    dict set macros $name [list log 1 0 $inst]
  } else {
    check 0 "$name is no SRAM of the plan"
  }
}
check {[dict size $macros] == 21} "21 SRAMs found by name, [dict size $macros] present"

# The channel in front of an SRAM's pins must hold no other SRAM and stay inside the core.
# Facing tags and contexts share theirs.
set channel_width {tag 12.0 ctx 22.0 pend 22.0 log 6.0}

proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum [expr {$sum + $x}]
    incr count
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
}

proc front_is_clear {inst width} {
  global block core_left core_right
  set box [$inst getBBox]
  set reach [ord::microns_to_dbu $width]
  if {[pin_side $inst] eq "west"} {
    set low [expr {[$box xMin] - $reach}]
    set high [$box xMin]
  } else {
    set low [$box xMax]
    set high [expr {[$box xMax] + $reach}]
  }
  if {$low < $core_left || $high > $core_right} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set face [$other getBBox]
    if {[$face xMin] < $high && $low < [$face xMax] && [$face yMin] < [$box yMax] && [$box yMin] < [$face yMax]} {
      return 0
    }
  }
  return 1
}

set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_step [expr {[lindex $m4_tracks 1] - $m4_first}]
set grid [$tech getManufacturingGrid]

dict for {name entry} $macros {
  lassign $entry kind bank index inst
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set side [pin_side $inst]

  # outer edge on the bank's core edge, inner tags 2.16 um inside the outer ones, fault log in
  # the south-west corner
  set edge [expr {$bank == 0 ? "north" : "south"}]
  if {$kind eq "log"} {
    check {[$box xMin] == $core_left && [$box yMin] == $core_bottom} "$name in the south-west corner"
  } elseif {$kind eq "tag" && $index % 2} {
    set step [expr {[$box getDY] + [ord::microns_to_dbu 2.16]}]
    set outer [expr {$bank == 0 ? [$box yMax] == $core_top - $step : [$box yMin] == $core_bottom + $step}]
    check $outer "$name stacked 2.16 um inside the tag at the $edge core edge"
  } elseif {$kind ne "pend"} {
    set outer [expr {$bank == 0 ? [$box yMax] == $core_top : [$box yMin] == $core_bottom}]
    check $outer "$name flush with the $edge core edge"
  }

  # orientation: bank 1 is the mirror of bank 0, pins on M4 tracks
  set expected [expr {$bank == 0 ? {R0 MY} : {MX R180}}]
  check {$orient in $expected} "$name orientation $orient is one of $expected"
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {$found && ($y - $m4_first) % $m4_step} {
      incr off_track
    }
  }
  check {$off_track == 0} "$name pins on M4 tracks ($off_track off)"
  lassign [$inst getOrigin] x y
  check {$x % $grid == 0 && $y % $grid == 0} "$name on the manufacturing grid"

  # pins face a channel of their own or one shared with the facing SRAM
  set width [dict get $channel_width $kind]
  check [front_is_clear $inst $width] "$name pins $side face a channel of at least $width um"
}

# the mirror image: each bank 1 SRAM sits below its bank 0 twin
dict for {name entry} $macros {
  lassign $entry kind bank index inst
  if {$bank != 0 || $kind eq "log"} continue
  set twin_name [string map {_b0_ _b1_} $name]
  if {![dict exists $macros $twin_name]} {
    check 0 "$name has a twin $twin_name"
    continue
  }
  set twin [lindex [dict get $macros $twin_name] 3]
  set box [$inst getBBox]
  set twin_box [$twin getBBox]
  set mirrored [expr {[$box xMin] == [$twin_box xMin] && [$box yMax] - $core_top == $core_bottom - [$twin_box yMin]}]
  check $mirrored "$twin_name mirrors $name"
}

# tags stand west of contexts, pending between the banks
foreach bank {0 1} {
  set tag_east 0
  set ctx_west $core_right
  dict for {name entry} $macros {
    lassign $entry kind macro_bank index inst
    if {$macro_bank != $bank} continue
    if {$kind eq "tag"} {
      set tag_east [expr {max($tag_east, [[$inst getBBox] xMax])}]
    } elseif {$kind eq "ctx"} {
      set ctx_west [expr {min($ctx_west, [[$inst getBBox] xMin])}]
    }
  }
  check {$tag_east <= $ctx_west} "bank $bank tags west of its contexts"
}

# keep-outs: rows stop short of every SRAM, and a soft blockage covers each context channel
set halo [ord::microns_to_dbu 1.5]
set crowded 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict for {name entry} $macros {
    set box [[lindex $entry 3] getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr crowded
    }
  }
}
check {$crowded == 0} "rows keep 1.5 um from every SRAM ($crowded rows closer)"

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
dict for {name entry} $macros {
  lassign $entry kind bank index inst
  if {$kind ne "ctx" || $index % 2} continue
  set box [$inst getBBox]
  set covered 0
  foreach blockage $soft {
    if {[$blockage xMin] <= [$box xMax] && [$blockage xMax] >= [$box xMax] + [ord::microns_to_dbu 22.0] &&
        [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  check $covered "a soft blockage covers the channel east of $name"
}

# pins by edge and layer
set band_low $core_bottom
set band_high $core_top
dict for {name entry} $macros {
  lassign $entry kind bank index inst
  if {$kind ne "ctx"} continue
  set box [$inst getBBox]
  if {$bank == 0} {
    set band_high [expr {min($band_high, [$box yMin])}]
  } else {
    set band_low [expr {max($band_low, [$box yMax])}]
  }
}
set misplaced {}
set lowest_write [$die yMax]
set highest_read 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  if {[string match ing* $name] || [string match snd* $name]} {
    set wanted west
    if {$y < $band_low || $y > $band_high} {
      lappend misplaced "$name outside the middle band"
    }
  } elseif {[string match wr_* $name] || [string match rd_* $name]} {
    set wanted east
    if {[string match wr_* $name]} {
      set lowest_write [expr {min($lowest_write, $y)}]
    } else {
      set highest_read [expr {max($highest_read, $y)}]
    }
  } else {
    set wanted south
  }
  set layers [expr {$wanted in {west east} ? {M4 M6} : {M5 M7}}]
  if {$edge ne $wanted} {
    lappend misplaced "$name on the $edge edge, not $wanted"
  } elseif {$layer ni $layers} {
    lappend misplaced "$name on $layer, not $layers"
  }
}
check {![llength $misplaced]} "every port on its edge and layer [lrange $misplaced 0 9]"
check {$highest_read < $lowest_write} "write master pins north of read master pins"

# scan chains, traced from each scan_in to its scan_out
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# nets reached from a net through buffers, which repair puts on long scan links
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [net_of [$iterm getInst] Y]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# the flop whose scan input the net drives, directly or through buffers
proc next_scan_load {net} {
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

proc clock_of {inst} {
  set net [net_of $inst CLK]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set net [net_of $driver [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  return ""
}

set chained 0
set lengths {}
for {set chain 0} {$chain < 17} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL"} {
    check 0 "chain $chain has scan ports"
    continue
  }
  set net [$port getNet]
  set flops {}
  set clocks {}
  set last ""
  while {[set inst [next_scan_load $net]] ne ""} {
    lappend flops $inst
    dict set clocks [clock_of $inst] 1
    set last $inst
    set net [net_of $inst QN]
    if {$net eq "NULL" || [llength $flops] > 100000} break
  }
  # the port's driver, through its port buffer
  set gated 0
  set gate ""
  set out_net [$out getNet]
  for {set depth 0} {$depth < 32 && $out_net ne "NULL"} {incr depth} {
    set gate ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match BUF* [[$gate getMaster] getName]]} break
    set out_net [net_of $gate A]
  }
  if {$net ne "NULL" && $gate ne "" && [string match AND2* [[$gate getMaster] getName]]} {
    set ends [buffered_nets $net]
    set test [buffered_nets [[$block findBTerm test_mode] getNet]]
    set gated [expr {[net_of $gate A] in $ends && [net_of $gate B] in $test
      || [net_of $gate B] in $ends && [net_of $gate A] in $test}]
  }
  set wanted [expr {$chain < 16 ? "clk" : "pclk"}]
  check {[dict keys $clocks] eq $wanted} "chain $chain: [llength $flops] flops, clocks [dict keys $clocks], wanted $wanted"
  check $gated "chain $chain ends on scan_out\[$chain\] through an AND with test_mode"
  if {$chain < 16} {
    lappend lengths [llength $flops]
  }
  incr chained [llength $flops]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest} "16 clk chains balanced within 10% ($shortest to $longest flops)"

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [clock_of $inst] in {clk pclk}} {
    incr scan_flops
  }
}
check {$chained == $scan_flops} "every clocked scan flop is on a chain ($chained of $scan_flops)"

# routing layers: signal on M1 to M7, the supply mesh on M8 and M9 with its pins on M9
check {$::env(MAX_ROUTING_LAYER) eq "M7"} "signal routing stops at $::env(MAX_ROUTING_LAYER)"
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        incr high_signal
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_signal
      }
    }
  }
}
check {$high_signal == 0} "no signal shape above M7 ($high_signal found)"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check {"M8" in [dict keys $layers] && "M9" in [dict keys $layers]} "$supply mesh on [lsort [dict keys $layers]]"
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check {[dict keys $pin_layers] eq "M9"} "$supply pins on [dict keys $pin_layers]"
}

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "all floorplan checks passed"
