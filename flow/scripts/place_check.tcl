source flow/scripts/common.tcl
open_stage 3_place

set block [ord::get_db_block]
set mode [expr {[info exists ::env(PRU_MODE)] ? $::env(PRU_MODE) : "func"}]
set failures {}

# An ICG whose test enable is held at 1 passes no edge in OpenSTA, which would leave every
# gated register untimed in shift. The check frees test_mode there and times it like the other
# test inputs. Sign-off times the gated registers with the case analysis in place.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  set_input_delay -clock clk -max 4000 [get_ports test_mode]
  set_input_delay -clock clk -min 0 [get_ports test_mode]
}

# every endpoint constrained, no loop, every register clocked
# tee passes an error of the command on, so a check that cannot run stops the script
tee -quiet -variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts -nonewline $setup_report
if {[string trim $setup_report] ne ""} {
  lappend failures "check_setup reports problems in mode $mode"
}
tee -quiet -variable unconstrained {
  report_checks -unconstrained -path_delay max -format end -group_path_count 20
}
if {[regexp {\(unconstrained\)|unconstrained} $unconstrained]} {
  puts $unconstrained
  lappend failures "unconstrained paths in mode $mode"
}

# SRAMs inside the core, on the manufacturing grid, overlapping nothing
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "[$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend failures "[$inst getName] is not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      lappend failures "$name overlaps $other"
    }
  }
}

# every supply pin on its net, and the grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  error "[llength $failures] placement checks failed in mode $mode"
}
puts "placement checks passed in mode $mode"
