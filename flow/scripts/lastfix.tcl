# Last-violation fix (5_6_lastfix): the final layout of the post-route repair (the variant's
# repaired/ folder) is timed on sign-off's own extraction of it, and only the cells of the
# paths that miss setup, or come within the margin, are sized up or have their inputs
# swapped. No buffer is added or removed, the clock tree is not touched, and only resized
# cells may move. The nets of a resized or moved cell lose their wires and are routed again
# by the next stage (5_7_lastroute).
#
# A second run of the whole post-route repair on full-9's final layout changed 5,964 nets
# and was not taken; repair_timing with sizing and swaps only, started outside an incremental
# global route, crashed in its first move (grt::GlobalRouter::addDirtyNet), so it runs inside
# one here.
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
est::set_parasitics_src placement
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
# They are marked do-not-touch for the repair and unmarked after it.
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

# The margin covers the step from this reading to sign-off's extraction of the routed result.
# The post-route repair read +5.0 ps on the paths that sign-off then read at -8.6 ps (full-9),
# so the margin is 15 ps.
set setup_margin 15
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap \
  -skip_buffer_removal -skip_gate_cloning -max_passes 20
slacks after
foreach inst $marked {
  $inst setDoNotTouch 0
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
