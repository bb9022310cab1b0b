# Last-violation fix (5_6_lastfix): the final layout of the post-route repair (the variant's
# repaired/ folder) is timed on sign-off's own extraction of it, and only the cells of the
# paths that miss setup, or come within the margin, are swapped to another drive strength or
# threshold voltage of their family. No cell is added or removed, the clock tree is not
# touched, and only resized cells may move. The nets of a resized or moved cell lose their
# wires and are routed again by the next stage (5_7_lastroute).
#
# A second run of the whole post-route repair on full-9's final layout changed 5,964 nets
# and was not taken. repair_timing with sizing and swaps only (full-9 last fix, commit
# b46dfa8) re-estimated the nets of every cell that it changed, and its +15.40 ps was -5.02 ps
# at sign-off (runs/lastfix-9.rst); the sizing is therefore the stage's own.
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(LASTFIX_INPUT)
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7

# Sign-off's parasitics are read before the constraints, as in the post-route repair and as
# sign-off reads them (the port budgets' reference registers are chosen when the constraints
# are read). On full-9's final layout this reads sign-off's -8.64 ps exactly.
foreach corner {slow fast} {
  set name LASTFIX_SPEF_[string toupper $corner]
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the last-violation fix needs sign-off's parasitics of both corners ($name)"
  }
  read_spef -corner $corner $::env($name)
}
read_sdc $::env(PRU_SDC)

remove_fillers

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

# cells on a clock net: none of them may change
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}
puts "cells on clock nets: [dict size $clock_cells]"
# The clock tree is left as it is: clock-pin slew passed sign-off at TT by 0.1 ps and port
# register skew by 1.7 ps (full-9), and a register sized up loads its leaf net. In the first
# trial the fix sized up the launching register of the worst path.
# They are marked do-not-touch while the cells are sized and unmarked after.
set marked {}
foreach name [dict keys $clock_cells] {
  set inst [$block findInst $name]
  if {[$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend marked $inst
}

proc slacks {label} {
  puts "$label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
slacks before
report_checks -path_delay max -format end -group_path_count 10

# The cells are sized by the stage itself, one swap at a time, and every net keeps sign-off's
# extracted parasitics while it chooses. repair_timing re-estimates each net on a cell that it
# changes, from placement or, without a source, as no wire at all. On full-9's repaired layout
# it read +15.40 ps after 75 resizings where the extraction, kept for every net, read -0.86 ps
# for the same cells, and the routed result read -5.02 ps (runs/lastfix-9.rst). With the
# extraction kept, the only step left to sign-off's reading is the route of the changed nets,
# which cost up to 10.2 ps there; the margin covers it.
set setup_margin 20

# every master of a cell's family: the same function, any drive and LVT or RVT, and not on the
# flow's list of cells not to use
set families {}
set dont_use_patterns $::env(DONT_USE_CELLS)
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.*?)x[0-9]+f?_ASAP7_75t_(R|L)$} $name -> family vt]} continue
    set skip 0
    foreach pattern $dont_use_patterns {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} continue
    dict lappend families $family $master
  }
}
proc family_of {master} {
  if {![regexp {^(.*?)x[0-9]+f?_ASAP7_75t_(R|L)$} [$master getName] -> family vt]} {
    return ""
  }
  return $family
}

# the cells on a path that may be sized: its driving gates, not on a clock net, not registers
proc path_cells {path} {
  set cells {}
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} continue
    if {[sta::pin_direction $pin] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $::clock_cells [$inst getName]]} continue
    if {[$inst isDoNotTouch]} continue
    if {[regexp {^(SDF|DFF|ICG|fakeram|DHL|DLL|TAP|FILL)} [[$inst getMaster] getName]]} continue
    lappend cells $inst
  }
  return $cells
}

# The endpoints under the margin are the targets of a round, and the score is the sum of
# their shortfalls; a swap is taken only if it lowers the score, keeps the worst setup slack
# of the whole design from getting worse (unless it stays over the margin) and keeps hold.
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

global_route -start_incremental
set swaps 0
set pins [targets $setup_margin]
set score [shortfall $pins $setup_margin]
puts [format "%d endpoints under %.0f ps, shortfall %.2f ps" [llength $pins] $setup_margin $score]
for {set round 0} {$round < 10 && $score > 0} {incr round} {
  set improved 0
  set pins [targets $setup_margin]
  set score [shortfall $pins $setup_margin]
  # the cells of this round's paths, gathered before any swap changes the timing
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
    set family [family_of $master]
    if {$family eq "" || ![dict exists $families $family]} continue
    set floor [expr {min([worst_slack -max], $setup_margin)}]
    set best $master
    set best_score $score
    foreach candidate [dict get $families $family] {
      if {$candidate eq $master} continue
      if {![$inst swapMaster $candidate]} continue
      set trial [shortfall $pins $setup_margin]
      if {$trial >= $best_score - 0.01} continue
      if {[worst_slack -max] >= $floor - 0.01 && [worst_slack -min] >= $hold_floor - 0.01} {
        set best $candidate
        set best_score $trial
      }
    }
    $inst swapMaster $best
    if {$best ne $master} {
      puts [format "round %d: %s %s -> %s, shortfall %.2f ps" $round [$inst getName] \
        [$master getName] [$best getName] $best_score]
      set score $best_score
      set improved 1
      incr swaps
    }
  }
  puts [format "round %d: worst setup %.2f ps, %d endpoints under the margin" $round \
    [worst_slack -max] [llength [targets $setup_margin]]]
  if {!$improved} break
}
puts [format "sizing: %d swaps, shortfall under %.0f ps %.2f ps" $swaps $setup_margin $score]
slacks after
foreach inst $marked {
  $inst setDoNotTouch 0
}
set after_setup [worst_slack -max]
set after_hold [worst_slack -min]

# The choice rests on every net keeping its extracted parasitics through the swaps. The
# extraction is read again and the slack must not move.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LASTFIX_SPEF_[string toupper $corner])
}
slacks "extraction read again"
if {abs([worst_slack -max] - $after_setup) > 0.05 || abs([worst_slack -min] - $after_hold) > 0.05} {
  error "the extraction read again gives other slack: the swaps changed the nets' parasitics"
}

# Only resized cells may move in legalization.
set locked {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the last-violation fix added $name"
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized "$name [lindex [dict get $before $name] 0] -> [[$inst getMaster] getName]"
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Resized cells keep one site clear on each side, as in the post-route repair; the padding is
# theirs only, since other cells were legalized without it.
foreach inst [$block getInsts] {
  if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    dpl::set_padding_inst $inst 1 1
  }
}
if {[llength $resized]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach line $resized {
  puts "resized $line"
}
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $before $name] master location nets
  if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
      && $nets eq [connections $inst]} continue
  if {[dict exists $clock_cells $name]} {
    error "the last-violation fix changed $name, a cell on a clock net"
  }
  incr changed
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
if {$removed} {
  error "the last-violation fix removed $removed cells"
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "last-violation fix: [llength $resized] resized, $changed resized, moved or reconnected, [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_6_congestion.rpt
slacks routed
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10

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

write_db $::env(RESULTS_DIR)/5_6_lastfix.odb
