source flow/scripts/common.tcl
open_stage 3_3_dpl

set block [ord::get_db_block]
set db [ord::get_db]

# the clock port behind a register's clock pin, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# scan flops by clock; spares, whose clock is tied, join no chain
set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set source [clock_source $net]
  if {$source ni {clk pclk}} continue
  lassign [$inst getLocation] x y
  lappend flops($source) [list $inst $x $y]
}
puts "scan flops: [llength $flops(clk)] in clk, [llength $flops(pclk)] in pclk"

# Stitching follows the placement. The clk flops are cut into four columns of equal count,
# each column into four chains of equal count, and each chain runs through its region in
# rows of 3 um, west to east and back.
proc serpentine {members} {
  set band [ord::microns_to_dbu 3.0]
  set ordered {}
  foreach member [lsort -integer -index 2 $members] {
    lassign $member inst x y
    dict lappend rows [expr {$y / $band}] $member
  }
  set eastward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    lappend ordered {*}[expr {$eastward ? $sorted : [lreverse $sorted]}]
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

proc split_even {members parts} {
  set pieces {}
  set count [llength $members]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend pieces [lrange $members $first $last]
  }
  return $pieces
}

set chains {}
foreach column [split_even [lsort -integer -index 1 $flops(clk)] 4] {
  foreach region [split_even [lsort -integer -index 2 $column] 4] {
    lappend chains [serpentine $region]
  }
}
lappend chains [serpentine $flops(pclk)]

# Each chain runs from scan_in[i] through a port buffer to its flops, QN to SI, and out through
# an AND with test_mode, so that scan_out[i] stays low in functional mode. Chains invert at
# every flop, since the scan flop has only QN. The AND stands beside the last flop, so that
# the long wire to the port hangs on the shift-only net and not on the flop's functional output.
set test_mode [[$block findBTerm test_mode] getNet]
set index 0
foreach chain $chains {
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]

  foreach iterm [$scan_out getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]] && [llength [[[$tie findITerm L] getNet] getITerms]] <= 1} {
      odb::dbInst_destroy $tie
    }
  }

  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$index]
  set buffered [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect $scan_in
  [$buffer findITerm Y] connect $buffered
  set pin_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2000}]
  $buffer setPlacementStatus PLACED
  set previous $buffered

  foreach member $chain {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[$inst getId]]
      $output connect $previous
    }
  }

  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$index]
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated
  lassign [[lindex $chain end 0] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # every switching port is driven by a buffer of its own
  set port_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
  [$port_buffer findITerm A] connect $gated
  [$port_buffer findITerm Y] connect $scan_out
  set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  $port_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2000}]
  $port_buffer setPlacementStatus PLACED

  puts [format "chain %2d: %5d flops, first %s, last %s" $index [llength $chain] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  incr index
}

# the new scan wires get their buffers, with the test controls freed as in the repair stage
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
check_placement -verbose

save_stage 3_place
