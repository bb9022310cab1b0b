source flow/scripts/common.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Each SRAM is found by its master and its wrapper's instance name, and fields of the name
# (bank, way, macro) come back in the match.
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set fields [regexp -inline "^${pattern}\[./\]u_macro\$" [$inst getName]]
    if {[llength $fields]} {
      dict set found [lrange $fields 1 end] $inst
    }
  }
  return $found
}

set tags [find_macros fakeram7_256x32 {u_tag_b([01])_w([0-3])}]
set contexts [find_macros fakeram_256x128 {u_ctx_b([01])_m([0-3])}]
set pending [find_macros fakeram7_64x256 {u_pend_b([01])_(lo|hi)}]
set log [find_macros fakeram_256x64 {u_fault_log[./]u_log}]
foreach {group count} [list $tags 8 $contexts 8 $pending 4 $log 1] {
  if {[dict size $group] != $count} {
    error "expected $count SRAMs, found [dict size $group]: [dict keys $group]"
  }
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [size_of [dict get $tags {0 0}]] tag_width tag_height
lassign [size_of [dict get $contexts {0 0}]] ctx_width ctx_height
lassign [size_of [dict get $pending {0 lo}]] pend_width pend_height
lassign [size_of [dict get $log {}]] log_width log_height

# Channels in front of the pins. A facing pair of context SRAMs brings 534 pins into a
# channel that the core edge closes. A pending SRAM brings 520 pins into a channel of its own.
set log_channel 9.0
set tag_channel 14.0
set ctx_channel 24.0
set pend_channel 22.0
set pend_gap 14.88

# Stacked tag SRAMs keep a gap, since abutted ones leave no M4 access to the pins at their
# shared edge.
set tag_gap 2.16

# columns from the west: fault log, tag pair, two context pairs, with backs abutting
set log_x $core_left
set tag_x(0) [expr {$log_x + $log_width + $log_channel}]
set tag_x(1) [expr {$tag_x(0) + $tag_width + $tag_channel}]
set ctx_x(0) [expr {$tag_x(1) + $tag_width}]
set ctx_x(1) [expr {$ctx_x(0) + $ctx_width + $ctx_channel}]
set ctx_x(2) [expr {$ctx_x(1) + $ctx_width}]
set ctx_x(3) [expr {$ctx_x(2) + $ctx_width + $ctx_channel}]
set pend_x(hi) [expr {$ctx_x(3) + $ctx_width - $pend_width}]
set pend_x(lo) [expr {$pend_x(hi) - $pend_channel - $pend_width}]

# Bank 0 runs along the north edge and bank 1 mirrors it along the south edge. The pins are
# on the west side of an SRAM in R0, so MY and R180 turn them east.
proc orientation {bank pins_east} {
  if {$bank == 0} {
    return [expr {$pins_east ? "MY" : "R0"}]
  }
  return [expr {$pins_east ? "R180" : "MX"}]
}

# a macro's lower edge when its outer edge is on the bank's core edge, offset inwards
proc bank_y {bank height offset} {
  global core_top core_bottom
  if {$bank == 0} {
    return [expr {$core_top - $offset - $height}]
  }
  return [expr {$core_bottom + $offset}]
}

proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  puts [format "%-28s %-5s at %8.3f %8.3f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# tags: ways 0 and 2 on the core edge, ways 1 and 3 inside them, the pair facing its channel
dict for {key inst} $tags {
  lassign $key bank way
  set column [expr {$way / 2}]
  set offset [expr {($way % 2) * ($tag_height + $tag_gap)}]
  place_sram $inst $tag_x($column) [bank_y $bank $tag_height $offset] [orientation $bank [expr {$column == 0}]]
}

# contexts: macros 0 and 1 face one channel, 2 and 3 the next
dict for {key inst} $contexts {
  lassign $key bank macro
  place_sram $inst $ctx_x($macro) [bank_y $bank $ctx_height 0] [orientation $bank [expr {$macro % 2 == 0}]]
}

# pending: each bank's pair in its half of the middle band, pins west into its own channel
dict for {key inst} $pending {
  lassign $key bank beat
  place_sram $inst $pend_x($beat) [bank_y $bank $pend_height [expr {$ctx_height + $pend_gap}]] [orientation $bank 0]
}

# fault log in the south-west corner, pins east
place_sram [dict get $log {}] $log_x $core_bottom [orientation 1 1]

# The tag and context channels are closed at the core edge, so they are kept free of logic in
# global placement, since cells there crowd the wires at the mouths. Soft blockages still take
# the repair buffers. The pending and fault log channels are open at both ends.
foreach bank {0 1} {
  set ctx_y [bank_y $bank $ctx_height 0]
  set top [expr {$ctx_y + $ctx_height}]
  create_blockage -soft -region [list [expr {$tag_x(0) + $tag_width}] $ctx_y $tag_x(1) $top]
  foreach pair {0 2} {
    create_blockage -soft -region [list [expr {$ctx_x($pair) + $ctx_width}] $ctx_y $ctx_x([expr {$pair + 1}]) $top]
  }
}

save_stage 2_2_macros
