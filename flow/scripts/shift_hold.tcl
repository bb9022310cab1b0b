# Flat shift-mode hold check of the hand-off views, as a chip team would run it: the final
# netlist, one corner's SPEF and the delivered shift constraints, read by OpenSTA with no
# layout database. It fails unless every scan data pin (SI) of the netlist is timed for hold,
# those of the registers behind a clock gate included, and no SI pin misses hold. One corner
# a session, as for the timing models.
set corner $::env(VIEW_CORNER)
set corner_libs [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $corner]} {
  error "VIEW_CORNER must be one of [dict keys $corner_libs], not $corner"
}
foreach name {SHIFT_NETLIST SHIFT_SPEF SHIFT_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "shift hold check: $name is not a file that can be read"
  }
}
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
# OpenROAD's reader of a Verilog netlist needs the cells' abstracts; the timing is OpenSTA's.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SHIFT_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SHIFT_SPEF)
tee -variable messages [list read_sdc $::env(SHIFT_SDC)]
set missing [regexp -all -inline {\[WARNING STA-03\d\d\][^\n]*not found[^\n]*} $messages]
if {[llength $missing]} {
  error "[llength $missing] constraints match nothing: [join $missing {; }]"
}

# Slacks are read in the libraries' time unit, ps.
# Clock gates and the registers behind them: a register's clock pin is traced back through
# buffers and inverters to a clock gate or to a port.
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    return [get_cells -of_objects $drivers]
  }
  return ""
}
array set gated_net {}
proc behind_gate {pin depth} {
  set net [get_full_name [get_nets -quiet -of_objects $pin]]
  if {[info exists ::gated_net($net)]} {
    return $::gated_net($net)
  }
  set result 0
  set inst [driver_of $pin]
  if {$inst ne "" && $depth < 64} {
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      set result 1
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set input [get_pins -of_objects $inst -filter "direction == input"]
      if {[llength $input] == 1} {
        set result [behind_gate $input [expr {$depth + 1}]]
      }
    }
  }
  set ::gated_net($net) $result
  return $result
}

set infinite 1e29
set counts [dict create gated 0 ungated 0 gated_untimed 0 ungated_untimed 0 missed 0]
set worst $infinite
set worst_pin ""
set untimed_names [dict create gated {} ungated {}]
foreach si [get_pins -hierarchical */SI] {
  set inst [get_cells -of_objects $si]
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  set kind [expr {[llength $clock_pin] == 1 && [behind_gate $clock_pin 0] ? "gated" : "ungated"}]
  dict incr counts $kind
  set slack [get_property $si slack_min]
  if {![string is double -strict $slack] || abs($slack) > $infinite} {
    dict incr counts ${kind}_untimed
    if {[llength [dict get $untimed_names $kind]] < 3} {
      dict lappend untimed_names $kind [get_full_name $si]
    }
    continue
  }
  if {$slack < 0} {
    dict incr counts missed
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $si]
  }
}

set gated [dict get $counts gated]
set ungated [dict get $counts ungated]
set gated_timed [expr {$gated - [dict get $counts gated_untimed]}]
set ungated_timed [expr {$ungated - [dict get $counts ungated_untimed]}]
puts "shift hold ($corner): scan data pins behind a clock gate $gated, timed $gated_timed"
puts "shift hold ($corner): scan data pins of ungated registers $ungated, timed $ungated_timed"
if {$worst < $infinite} {
  puts [format "shift hold (%s): worst hold slack on a scan data pin %.2f ps at %s" $corner $worst $worst_pin]
  report_checks -path_delay min -through [get_pins $worst_pin] -format full_clock_expanded -digits 2
}
puts [format "shift hold (%s): scan data pins missing hold %d" $corner [dict get $counts missed]]
report_worst_slack -min -digits 2

set failures {}
if {$gated == 0} {
  lappend failures "no scan register behind a clock gate was found"
}
if {$ungated == 0} {
  lappend failures "no ungated scan register was found"
}
if {$gated_timed < $gated || $ungated_timed < $ungated} {
  lappend failures "[expr {$gated + $ungated - $gated_timed - $ungated_timed}] scan data pins are not timed for hold, such as [join [concat {*}[dict values $untimed_names]] {, }]"
}
if {[dict get $counts missed] > 0} {
  lappend failures "[dict get $counts missed] scan data pins miss hold"
}
if {[llength $failures]} {
  puts "shift hold ($corner): FAIL: [join $failures {; }]"
  exit 1
}
puts "shift hold ($corner): PASS"
