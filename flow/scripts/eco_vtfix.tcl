# Threshold fix of the ECO layout (5_3_eco_vtfix): the ECO's routed layout (the eco variant's
# routed/ folder) is timed on sign-off's own extraction of it, and the cells of the paths that
# miss setup, or come within the margin, are swapped between the LVT and RVT masters of the
# same cell. The two masters of a cell differ in the LEF only in the threshold implant layer
# of their obstruction (LVTN and LVTP against RVTN and RVTP) and in their GDS name, so the
# swap keeps every pin, obstruction, place and wire: no cell is added, moved or rewired, no
# net is routed again, and the extraction still holds, which the stage shows by reading it
# again. The clock tree is not touched.
#
# The ECO's new gates tap base registers directly. On the ECO's first routed layout (eco-1)
# the credit bits of bank 1's context update carry the new loads, and sign-off read setup at
# SS -3.7 ps on two clock-gate enables of the egress placement gates
# (s5_context[109] to u_egress.g_place[3].u_gate.u_icg_copy26/ENA), against +33.8 ps on the
# same endpoint in the signed base.
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(VTFIX_INPUT)
set ::clock_tree_built 1
source $::env(SET_RC_TCL)

# Sign-off's parasitics are read before the constraints, as sign-off reads them.
foreach corner {slow fast} {
  set name VTFIX_SPEF_[string toupper $corner]
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the threshold fix needs sign-off's parasitics of both corners ($name)"
  }
  read_spef -corner $corner $::env($name)
}
read_sdc $::env(PRU_SDC)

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
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [connections $inst]]
}
set wires_before {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires_before [$net getName] [$wire length]
  }
}

# cells on a clock net: none of them may change
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}
puts "cells on clock nets: [dict size $clock_cells]"

proc slacks {label} {
  puts "$label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
slacks before
report_checks -path_delay max -format end -group_path_count 10

# The extraction is exact for every net after a swap, so the margin only keeps a few
# picoseconds over the limit; the swaps cost leakage.
set setup_margin 10

# The other threshold of a master: the same cell with _L and _R exchanged, the same size and
# the same pins, and not on the flow's list of cells not to use.
proc twin_of {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
    return ""
  }
  set other [expr {$vt eq "R" ? "L" : "R"}]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $stem$other]} {
      return ""
    }
  }
  set twin [[ord::get_db] findMaster $stem$other]
  if {$twin eq "NULL"} {
    return ""
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    error "[$twin getName] and $name differ in size"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  set twin_pins {}
  foreach mterm [$twin getMTerms] {
    lappend twin_pins [$mterm getName]
  }
  if {$pins ne $twin_pins} {
    error "[$twin getName] and $name differ in their pins"
  }
  return $twin
}

# the cells on a path that may be swapped: its driving gates and registers, not on a clock net
proc path_cells {path} {
  set cells {}
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} continue
    if {[sta::pin_direction $pin] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $::clock_cells [$inst getName]]} continue
    if {[regexp {^(ICG|fakeram|TAP|FILL)} [[$inst getMaster] getName]]} continue
    lappend cells $inst
  }
  return $cells
}

# As in the last-violation fix: the endpoints under the margin are the targets of a round, and
# a swap is taken only if it lowers the sum of their shortfalls, keeps the design's worst setup
# slack from getting worse (unless it stays over the margin) and keeps the worst hold.
proc targets {margin} {
  set pins {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend pins [$end pin]
  }
  return $pins
}
proc shortfall {pins margin} {
  set sum 0.0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack < $margin} {
      set sum [expr {$sum + $margin - $slack}]
    }
  }
  return $sum
}
set hold_floor [worst_slack -min]
puts [format "hold floor %.2f ps" $hold_floor]

set swaps 0
set pins [targets $setup_margin]
set score [shortfall $pins $setup_margin]
puts [format "%d endpoints under %.0f ps, shortfall %.2f ps" [llength $pins] $setup_margin $score]
for {set round 0} {$round < 10 && $score > 0} {incr round} {
  set improved 0
  set pins [targets $setup_margin]
  set score [shortfall $pins $setup_margin]
  set cells {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    foreach inst [path_cells [$end path]] {
      if {$inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  foreach inst $cells {
    set master [$inst getMaster]
    set twin [twin_of $master]
    if {$twin eq ""} continue
    set floor [expr {min([worst_slack -max], $setup_margin)}]
    if {![$inst swapMaster $twin]} continue
    set trial [shortfall $pins $setup_margin]
    if {$trial < $score - 0.01 && [worst_slack -max] >= $floor - 0.01
        && [worst_slack -min] >= $hold_floor - 0.01} {
      puts [format "round %d: %s %s -> %s, shortfall %.2f ps" $round [$inst getName] \
        [$master getName] [$twin getName] $trial]
      set score $trial
      set improved 1
      incr swaps
    } else {
      $inst swapMaster $master
    }
  }
  puts [format "round %d: worst setup %.2f ps, %d endpoints under the margin" $round \
    [worst_slack -max] [llength [targets $setup_margin]]]
  if {!$improved} break
}
puts [format "threshold fix: %d swaps, shortfall under %.0f ps %.2f ps" $swaps $setup_margin $score]
slacks after
set after_setup [worst_slack -max]
set after_hold [worst_slack -min]

# The extraction is read again and the slack must not move.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VTFIX_SPEF_[string toupper $corner])
}
slacks "extraction read again"
if {abs([worst_slack -max] - $after_setup) > 0.05 || abs([worst_slack -min] - $after_hold) > 0.05} {
  error "the extraction read again gives other slack: the swaps changed the nets' parasitics"
}

# Every cell keeps its place, orientation and nets, every wire its length, and only the
# threshold of a swapped master changes.
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the threshold fix added $name"
  }
  lassign [dict get $before $name] master location orient nets
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $nets ne [connections $inst]} {
    error "the threshold fix moved or rewired $name"
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    if {[regsub {_ASAP7_75t_[LR]$} $now {}] ne [regsub {_ASAP7_75t_[LR]$} $master {}]} {
      error "the threshold fix changed $name from $master to $now, not its threshold"
    }
    if {[dict exists $clock_cells $name]} {
      error "the threshold fix changed $name, a cell on a clock net"
    }
    lappend swapped "$name $master -> $now"
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "the threshold fix removed cells"
}
foreach net [$block getNets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? "" : [$wire length]}]
  set old [expr {[dict exists $wires_before [$net getName]] ? [dict get $wires_before [$net getName]] : ""}]
  if {$length ne $old} {
    error "the threshold fix changed the wire of [$net getName]"
  }
}
foreach line $swapped {
  puts "swapped $line"
}
puts "threshold fix: [llength $swapped] cells swapped, 0 moved, 0 rewired, 0 nets rerouted"
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10

write_db $::env(RESULTS_DIR)/5_3_eco_vtfix.odb
