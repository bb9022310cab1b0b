source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(PRU_SDC)
source $::env(SET_RC_TCL)

remove_fillers

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.1
global_route -start_incremental

# every cell as the base left it: master, place and nets on its pins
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
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation] [connections $inst]]
  # Yosys appends the register's cell type after a dollar sign, and cloned registers add a
  # number after that. The shortest name of each register is taken.
  set dollar [string first {$} $name]
  if {$dollar > 0} {
    set key [string map {\\ ""} [string range $name 0 [expr {$dollar - 1}]]]
    if {![dict exists $registers $key]
        || [string length $name] < [string length [[dict get $registers $key] getName]]} {
      dict set registers $key $inst
    }
  }
}

# netlist queries
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the base"
  }
  return [dict get $::registers $name]
}

# the output net of a register and whether it carries the inverted value
proc register_output {name} {
  set inst [register $name]
  foreach {pin inverted} {Q 0 QN 1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] $inverted]
    }
  }
  error "register $name drives nothing"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc buffer_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return ""
}

# back through buffers and inverters to the gate or register that makes the value
proc source_of {net} {
  set inverted 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} break
    set kind [buffer_kind [$iterm getInst]]
    if {$kind eq ""} break
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    set net [[single_input [$iterm getInst]] getNet]
  }
  return [list $net $inverted]
}

# the nets of a buffer tree with the polarity of each, from its root
proc tree_of {net inverted} {
  set nets [list [list $net $inverted]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [buffer_kind $inst]
      if {$kind eq "" || [dict exists $::avoid [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
        }
      }
    }
  }
  return $nets
}

# Cells whose outputs are about to take a new value are kept out of the searches.
set avoid {}

# cell bookkeeping
# Spare cells of a bank are used before new cells are made. A spare AO22 also serves as an
# AND2 or an OR2 with its inputs paired.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_b([01])_[0-9]+$} [$inst getName] -> bank]} continue
  set master [[$inst getMaster] getName]
  foreach kind {NAND2 NOR2 INV AO22} {
    if {[string match ${kind}x* $master]} {
      dict lappend spares $bank,$kind $inst
    }
  }
}
set spares_taken {}

set functions {
  inv   {INV   INVx1_ASAP7_75t_R   {A}}
  nand2 {NAND2 NAND2x1_ASAP7_75t_R {A B}}
  nor2  {NOR2  NOR2x1_ASAP7_75t_R  {A B}}
  ao22  {AO22  AO22x1_ASAP7_75t_R  {A1 A2 B1 B2}}
  and2  {AO22  AND2x2_ASAP7_75t_R  {A B}}
  or2   {AO22  OR2x2_ASAP7_75t_R   {A B}}
  xor2  {""    XOR2x2_ASAP7_75t_R  {A B}}
  xnor2 {""    XNOR2x2_ASAP7_75t_R {A B}}
  and4  {""    AND4x1_ASAP7_75t_R  {A B C D}}
  and4_strong {"" AND4x2_ASAP7_75t_R {A B C D}}
  and5  {""    AND5x1_ASAP7_75t_R  {A B C D E}}
  nor3  {""    NOR3x1_ASAP7_75t_R  {A B C}}
  and3  {""    AND3x1_ASAP7_75t_R  {A B C}}
  and5_strong {"" AND5x2_ASAP7_75t_R {A B C D E}}
  ao21  {""    AO21x1_ASAP7_75t_R  {A1 A2 B}}
  ao32_strong {"" AO32x2_ASAP7_75t_R {A1 A2 A3 B1 B2}}
  nor2_strong {"" NOR2x2_ASAP7_75t_R {A B}}
  buffer {"" BUFx4f_ASAP7_75t_R {A}}
  inv_strong {"" INVx3_ASAP7_75t_R {A}}
}

proc spares_left {bank kind} {
  if {![dict exists $::spares $bank,$kind]} {
    return 0
  }
  return [llength [dict get $::spares $bank,$kind]]
}

# where a net's value comes from, if that cell is placed already
proc driver_location {net} {
  set iterm [driver $net]
  if {$iterm eq "" || ![[$iterm getInst] isPlaced]} {
    return ""
  }
  return [[$iterm getInst] getLocation]
}

# A spare is used when it stands within 40 um of the cells that drive its inputs. The spares
# stand beside the context write data, 50 to 120 um from the cycle-5 registers, so most gates
# are new. The carries of the credit test once had a reach of 80 um. On full-9 that sent bank
# 0's carry of bit 13 to a spare 80 um north of the stage, where the inverter, the spare and
# the sum gate took 323 ps and left the record valid 42 ps short.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_reach [expr {40 * $dbu}]

proc nearest_spare {bank kind inputs reach {take 1}} {
  if {![spares_left $bank $kind]} {
    return ""
  }
  set xs {}
  set ys {}
  foreach net $inputs {
    set location [driver_location $net]
    if {$location ne ""} {
      lappend xs [lindex $location 0]
      lappend ys [lindex $location 1]
    }
  }
  if {![llength $xs]} {
    return ""
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  set best_distance $reach
  foreach spare [dict get $::spares $bank,$kind] {
    lassign [$spare getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best ne "" && $take} {
    dict set ::spares $bank,$kind [lsearch -all -inline -not -exact [dict get $::spares $bank,$kind] $best]
  }
  return $best
}

proc gate {bank function name inputs} {
  lassign [dict get $::functions $function] spare_kind master pins
  set prefix [expr {[string is integer -strict $bank] ? "eco_b$bank" : "eco_$bank"}]
  # A net that shares its name with a cell breaks the Verilog netlist.
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${prefix}_${name}_out]
  if {$net eq "NULL"} {
    error "net ${prefix}_${name}_out exists already"
  }
  set inst ""
  if {$spare_kind ne ""} {
    set inst [nearest_spare $bank $spare_kind $inputs $::spare_reach]
  }
  if {$inst ne ""} {
    $inst setDoNotTouch 0
    lappend ::spares_taken [$inst getName]
    switch -- $function {
      and2 {
        lassign $inputs first second
        set inputs [list $first $second $first $second]
      }
      or2 {
        lassign $inputs first second
        set inputs [list $first $first $second $second]
      }
    }
    set pins [dict get {inv {A} nand2 {A B} nor2 {A B} ao22 {A1 A2 B1 B2} and2 {A1 A2 B1 B2} or2 {A1 A2 B1 B2}} $function]
  } else {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$name]
    if {$inst eq "NULL"} {
      error "cell ${prefix}_$name could not be made"
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "$function $name takes [llength $pins] inputs"
  }
  foreach pin $pins input $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $input
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# A net with the wanted polarity of a value: the net itself, an inverted copy that the base
# already has (anywhere in the tree, or only an inverter beside the root's driver), or a new
# inverter.
proc polarity {bank net inverted want name {search tree}} {
  if {$inverted == $want} {
    return $net
  }
  switch -- $search {
    tree {
      foreach entry [tree_of $net $inverted] {
        lassign $entry copy copy_inverted
        if {$copy_inverted == $want} {
          return $copy
        }
      }
    }
    near {
      set copy [near_copy $net]
      if {$copy ne ""} {
        return $copy
      }
    }
  }
  return [gate $bank inv $name [list $net]]
}

proc near_copy {net} {
  lassign [driver_location $net] root_x root_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[buffer_kind $inst] ne "inverter" || [dict exists $::avoid [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $root_x) + abs($y - $root_y) <= $::copy_reach} {
      return [output_net $inst]
    }
  }
  return ""
}

# The copy of a register's value with the wanted polarity in its buffer tree whose driver
# stands nearest to a point, and that distance; "" if the tree has no such copy. The first
# copy of the core reset's tree that the search met on full-10 was an INVx1 146 um east of
# the fault log's input stage, and the two record-valid gates on its net took its slew from
# within the limit to 525 ps there.
proc nearest_copy {register want x y} {
  lassign [register_output $register] net inverted
  set best ""
  set best_distance ""
  foreach entry [tree_of $net $inverted] {
    lassign $entry copy copy_inverted
    if {$copy_inverted != $want} continue
    set location [driver_location $copy]
    if {$location eq ""} continue
    lassign $location copy_x copy_y
    set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc has_value {register want} {
  lassign [register_output $register] net inverted
  return [expr {$inverted == $want || [near_copy $net] ne ""}]
}
set copy_reach [expr {10 * $dbu}]

# A register's value with the wanted polarity. An inverted copy of the base is taken only when
# its inverter stands beside the register, so that the new load joins near the driver of a net
# that may run far (egress payload, write queue) and slows it little.
proc value {bank register want {search near}} {
  set key $register,$want
  if {![dict exists $::values $key]} {
    lassign [register_output $register] net inverted
    set name [string map {. _ [ _ ] _} [lindex [split $register .] end]]_[expr {$want ? "n" : "p"}]
    dict set ::values $key [polarity $bank $net $inverted $want $name $search]
  }
  return [dict get $::values $key]
}
set values {}
# new cells that stand at the driver of their input instead of among their pins
set at_driver {}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The bit that is 1 where limit and consumed count agree. The no-credit test already has one
# for every bit, else a new XNOR is made.
proc same_bit {bank limit consumed name} {
  lassign [register_output $limit] limit_net limit_inverted
  lassign [register_output $consumed] consumed_net consumed_inverted
  foreach entry [tree_of $limit_net $limit_inverted] {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^X(N?)OR2x} [[$inst getMaster] getName] -> inverting]} continue
      foreach other [$inst getITerms] {
        if {![$other isInputSignal] || [$other getMTerm] eq [$iterm getMTerm]} continue
        lassign [source_of [$other getNet]] root root_inverted
        if {$root ne $consumed_net} continue
        set flip [expr {$inverted ^ $consumed_inverted ^ $root_inverted ^ ($inverting eq "")}]
        return [list [output_net $inst] $flip]
      }
    }
  }
  set net [gate $bank xnor2 $name [list $limit_net $consumed_net]]
  return [list $net [expr {$limit_inverted ^ $consumed_inverted}]]
}

# a net that is the AND of all the given nets, through AND gates and buffers only
proc and_of {nets} {
  set known {}
  set index 0
  foreach net $nets {
    dict set known [$net getName] [list $index]
    incr index
  }
  set frontier $nets
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [output_net $inst]
        if {$output eq "NULL" || [dict exists $known [$output getName]]} continue
        if {[regexp {^(BUF|HB)} $master]} {
          set leaves [dict get $known [$net getName]]
        } elseif {[regexp {^AND[2-5]x} $master]} {
          set leaves {}
          foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set input_net [$input getNet]
            if {$input_net eq "NULL" || ![dict exists $known [$input_net getName]]} {
              set leaves ""
              break
            }
            lappend leaves {*}[dict get $known [$input_net getName]]
          }
          if {$leaves eq ""} continue
          set leaves [lsort -unique -integer $leaves]
        } else {
          continue
        }
        dict set known [$output getName] $leaves
        if {[llength $leaves] == [llength $nets]} {
          return $output
        }
        lappend next $output
      }
    }
    set frontier $next
  }
  return ""
}

# the combinational cells between a pin and the registers and macros it reaches
proc reaches {iterm depth} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || $depth == 0} {
    return [list [list [$inst getName] [[$iterm getMTerm] getName]]]
  }
  set ends {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return $ends
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend ends {*}[reaches $load [expr {$depth - 1}]]
    }
  }
  return $ends
}

# Rewire the loads of a register's output tree that belong to another value, given by a test
# on each end pin. The tree is cut at the highest buffer whose loads all move, so that as few
# pins as possible are reconnected. Returns the pins to move with their polarity.
proc loads_to_move {net inverted test} {
  set moves {}
  set keep 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [buffer_kind $inst]
    if {$kind ne "" && ![[$inst getMaster] isSequential]} {
      set below [loads_to_move [output_net $inst] [expr {$inverted ^ ($kind eq "inverter")}] $test]
      lassign $below below_moves below_keep
      if {!$below_keep && [llength $below_moves]} {
        lappend moves [list $iterm $inverted]
      } else {
        lappend moves {*}$below_moves
        set keep [expr {$keep || $below_keep}]
      }
    } elseif {[{*}$test $iterm]} {
      lappend moves [list $iterm $inverted]
    } else {
      set keep 1
    }
  }
  return [list $moves $keep]
}

# Pins of the context update's own result (c5_new) on the flag's tree: the write queue's data
# inputs and the forwarding path into the stage register itself. The flag's other loads are the
# egress payload and the scan chain, which keep the registered flag.
proc updated_flag_load {bank iterm} {
  set update "g_bank\[$bank\].u_bank.u_ctx_update"
  set flag [register $update.s5_context\[123\]]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    set name [lindex [split [string map {\\ ""} [$inst getName]] {$}] 0]
    return [expr {[[$iterm getMTerm] getName] eq "D"
      && [regexp {^(.*)\.g_queue\[[0-7]\]\.data\[123\]$} $name -> prefix] && $prefix eq $update}]
  }
  set ends [lsort -unique [reaches $iterm 4]]
  if {$ends eq [list [list [$flag getName] D]]} {
    return 1
  }
  foreach end $ends {
    if {[lindex $end 0] eq [$flag getName]} {
      error "[$inst getName] feeds the flag's own register and other logic"
    }
  }
  return 0
}

proc move_loads {moves nets} {
  foreach move $moves {
    lassign $move iterm inverted
    set inst [$iterm getInst]
    set target [lindex $nets $inverted]
    $iterm disconnect
    $iterm connect $target
    puts "  [$inst getName]/[[$iterm getMTerm] getName] to [$target getName]"
  }
}

# low-credit warning of one bank
proc low_credit_bank {bank} {
  set update "g_bank\[$bank\].u_bank.u_ctx_update"
  set context $update.s5_context

  # The loads that take the updated flag are found first, so that no search for a copy of the
  # registered flag ends behind them.
  lassign [register_output $context\[123\]] flag_net flag_inverted
  lassign [loads_to_move $flag_net $flag_inverted [list updated_flag_load $bank]] moves
  if {![llength $moves]} {
    error "bank $bank: no load of the updated flag found"
  }
  foreach move $moves {
    dict set ::avoid [[[lindex $move 0] getInst] getName] 1
  }

  # the bits where limit (context 63:48) and consumed count (119:104) agree
  for {set bit 0} {$bit < 16} {incr bit} {
    lassign [same_bit $bank $context\[[expr {48 + $bit}]\] $context\[[expr {104 + $bit}]\] same_$bit] net inverted
    set same($bit) [polarity $bank $net $inverted 0 same_${bit}_p]
  }

  # no credit: every bit agrees
  set all_same {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend all_same $same($bit)
  }
  set no_credit [and_of $all_same]
  if {$no_credit eq ""} {
    set low [gate $bank and5 no_credit_low [lrange $all_same 0 4]]
    set middle [gate $bank and5 no_credit_mid [lrange $all_same 5 9]]
    set high [gate $bank and5 no_credit_high [lrange $all_same 10 14]]
    set no_credit [gate $bank and4 no_credit [list $low $middle $high $same(15)]]
  }
  set window_invalid [value $bank $context\[46\] 1]
  set acked [gate $bank nor2 acked [list $window_invalid $no_credit]]

  # The carry into bit i of limit + ~consumed + 1 is same[i-1] | limit[i-1], and sum bit i is 0
  # when it equals same[i]. A NAND of ~limit and consumed gives the carry, a NOR of limit and
  # ~consumed its inverse, whichever spare is left.
  set limit_low [value $bank $context\[48\] 1]
  set consumed_low [value $bank $context\[104\] 0]
  set limit_1 [value $bank $context\[49\] 0]
  set consumed_1 [value $bank $context\[105\] 1]
  set carry_1 [gate $bank nand2 carry_1 [list $limit_low $consumed_low]]
  set carry_2 [gate $bank ao22 carry_2 [list $limit_1 $consumed_1 $same(1) $carry_1]]
  set terms [list [gate $bank xnor2 zero_2 [list $carry_2 $same(2)]]]
  # A spare in reach decides the form, else the one whose inverted input the base has already.
  for {set bit 3} {$bit < 16} {incr bit} {
    set previous [expr {$bit - 1}]
    set limit_register $context\[[expr {48 + $previous}]\]
    set consumed_register $context\[[expr {104 + $previous}]\]
    set outputs [list [lindex [register_output $limit_register] 0] [lindex [register_output $consumed_register] 0]]
    if {[nearest_spare $bank NOR2 $outputs $::spare_reach 0] ne ""} {
      set form nor
    } elseif {[nearest_spare $bank NAND2 $outputs $::spare_reach 0] ne ""} {
      set form nand
    } elseif {[has_value $limit_register 0] || ![has_value $consumed_register 0]} {
      set form nor
    } else {
      set form nand
    }
    if {$form eq "nor"} {
      set limit [value $bank $limit_register 0]
      set consumed [value $bank $consumed_register 1]
      set carry [gate $bank nor2 carry_$bit [list $limit $consumed]]
      lappend terms [gate $bank xor2 zero_$bit [list $carry $same($bit)]]
    } else {
      set limit [value $bank $limit_register 1]
      set consumed [value $bank $consumed_register 0]
      set carry [gate $bank nand2 carry_$bit [list $limit $consumed]]
      lappend terms [gate $bank xnor2 zero_$bit [list $carry $same($bit)]]
    }
  }

  # warn: an ack that leaves two credits or fewer while the flag is clear
  # The no-credit compare of the base arrives last, so it enters the final ANDs directly. The
  # hit is taken into those ANDs rather than after them, and the record's own copy drives the
  # long wire to the fault log, so that the updated flag sees neither.
  set flag_clear [value $bank $context\[123\] 1]
  set first [gate $bank and5_strong few_low [lrange $terms 0 4]]
  set second [gate $bank and5_strong few_mid [lrange $terms 5 9]]
  set third [gate $bank and4_strong few_high [lrange $terms 10 13]]
  set warn [gate $bank and5_strong warn [list $first $second $third $flag_clear $acked]]
  set hit_only [gate $bank and3 hit [list [value $bank $update.s5_act\[2\] 1] \
    [value $bank $update.s5_act\[1\] 1] [value $bank $update.s5_act\[0\] 0]]]
  set hit_clear [gate $bank and2 hit_clear [list $hit_only $flag_clear]]
  set hit [gate $bank and5_strong hit_warn [list $first $second $third $hit_clear $acked]]
  set hit_record [gate $bank and5_strong hit_record [list $first $second $third $hit_clear $acked]]

  # set the flag in the updated context of a hit that warns
  set flag [value $bank $context\[123\] 0]
  set flag_next [gate $bank or2 flag_next [list $flag $hit]]
  set flag_next_inverted ""
  foreach move $moves {
    if {[lindex $move 1] && $flag_next_inverted eq ""} {
      set flag_next_inverted [gate $bank inv flag_next_n [list $flag_next]]
    }
  }
  move_loads $moves [list $flag_next $flag_next_inverted]

  # record valid and kind into the fault log's input stage
  # An AND5x2 alone left 385 ps of slew at the far end of its wire to the log on full-9 (limit
  # 320 ps, 260 um of wire), so each of these wires is split by a buffer.
  set valid_register [register u_fault_log.stage_valid\[$bank\]]
  set valid_pin [$valid_register findITerm D]
  set valid_old [$valid_pin getNet]
  # the reset's copy nearest to the log's input stage, where the record-valid gate stands
  lassign [$valid_register getLocation] stage_x stage_y
  lassign [nearest_copy u_core_rst_sync.stage2 0 $stage_x $stage_y] reset_done distance
  if {$reset_done eq ""} {
    set reset_done [value $bank u_core_rst_sync.stage2 0 tree]
  } else {
    puts "bank $bank reset copy [$reset_done getName], driver [format %.1f [expr {double($distance) / $::dbu}]] um from the log's input stage"
  }
  # The stage's valid is wanted true, and the register gives it inverted. An inverter beside the
  # register is taken where the base has one; else a strong inverter stands at the register,
  # where it adds no wire to the register's own net. On full-11 the base had none, and an INVx1
  # placed halfway to the log left 411 ps of slew on its wire and 327 ps on the register's.
  # The long wire to the log is split by a buffer, as the record's other inputs are.
  lassign [register_output $update.s5_valid] valid_q valid_inverted
  if {!$valid_inverted} {
    set valid $valid_q
  } else {
    set valid [near_copy $valid_q]
    if {$valid eq ""} {
      set valid [gate $bank inv_strong s5_valid_p [list $valid_q]]
      dict set ::at_driver eco_b${bank}_s5_valid_p 1
    }
  }
  set valid [gate $bank buffer valid_far [list $valid]]
  set hit_record_far [gate $bank buffer hit_record_far [list $hit_record]]
  set valid_new [gate $bank ao32_strong record_valid [list $hit_record_far $reset_done $valid $valid_old $valid_old]]
  $valid_pin disconnect
  $valid_pin connect $valid_new

  set kind_register [register u_fault_log.stage_info\[[expr {24 * $bank + 21}]\]]
  set kind_pin [$kind_register findITerm D]
  set kind_old [$kind_pin getNet]
  set kind_old_inverted [gate $bank inv record_kind_n [list $kind_old]]
  set warn_far [gate $bank buffer warn_far [list $warn]]
  set kind_new [gate $bank nor2_strong record_kind [list $kind_old_inverted $warn_far]]
  $kind_pin disconnect
  $kind_pin connect $kind_new
}

# The log turns a record of kind 0 into kind 6 at the head of its queue (queue_out), which goes
# to the macro's write data and, on a bypass, to the head register. Kind bit 3 (queue_out[63])
# is constant 0 here. The synthesis need not make queue_out once for both uses (the base's head
# register bit 61 has a select of its own, which no net of wd_in[61] reaches), so each use is
# changed where it is taken: the macro's write data pins take new values made from the nets
# they had, which carry queue_out, and the head register's next state of bits 61 and 62 is
# ORed with the kind-0 test in the case in which it loads queue_out. This holds whatever form
# the base gives the head register's select.
proc low_credit_log {} {
  set block [ord::get_db_block]
  set macro [$block findInst u_fault_log.u_log.u_macro]
  if {$macro eq "NULL"} {
    error "no fault log macro"
  }
  lassign [source_of [[$macro findITerm "wd_in\[63\]"] getNet]] top -
  set top_driver [driver $top]
  if {$top_driver eq "" || ![string match TIELO* [[[$top_driver getInst] getMaster] getName]]} {
    error "record kind bit 3 is not tied low"
  }
  foreach bit {60 61 62} {
    set pin($bit) [$macro findITerm "wd_in\[$bit\]"]
    set kind($bit) [$pin($bit) getNet]
    if {$kind($bit) eq "NULL"} {
      error "wd_in\[$bit\] of the log macro is not connected"
    }
  }
  set zero [gate log nor3 kind_zero [list $kind(60) $kind(61) $kind(62)]]
  foreach bit {61 62} {
    set new [gate log or2 kind_$bit [list $kind($bit) $zero]]
    $pin($bit) disconnect
    $pin($bit) connect $new
    puts "  u_fault_log.u_log.u_macro/wd_in\[$bit\] from [$kind($bit) getName] to [$new getName]"
  }

  # The head register loads queue_out when the reset is released, no pop of a valid head
  # comes, the log holds no record and the queue holds one (a log that is empty makes no read,
  # so its write is the bypass). The registers' inverted outputs are taken, which the base's
  # flip-flops give.
  set log_zero {}
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend log_zero [value log "u_fault_log.log_count\[$bit\]" 1]
  }
  set queue_zero {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend queue_zero [value log "u_fault_log.queue_count\[$bit\]" 1]
  }
  set log_empty_low [gate log and5 log_empty_low [lrange $log_zero 0 4]]
  set log_empty_high [gate log and4 log_empty_high [lrange $log_zero 5 8]]
  set queue_empty [gate log and4 queue_empty $queue_zero]
  set pop [gate log nor2 head_pop [list [value log u_apb.pop_pulse 1] [value log u_fault_log.head_valid 1]]]
  set queue_kept [gate log nor2 queue_kept [list $queue_empty $pop]]
  set head_register [register "u_fault_log.head_record\[61\]"]
  lassign [$head_register getLocation] head_x head_y
  lassign [nearest_copy u_core_rst_sync.stage2 0 $head_x $head_y] reset_done distance
  if {$reset_done eq ""} {
    set reset_done [value log u_core_rst_sync.stage2 0 tree]
  }
  set bypass [gate log and4 head_bypass [list $log_empty_low $log_empty_high $queue_kept $reset_done]]
  foreach bit {61 62} {
    set register [register "u_fault_log.head_record\[$bit\]"]
    set data_pin [$register findITerm D]
    set data_old [$data_pin getNet]
    set data_new [gate log ao21 head_kind_$bit [list $bypass $zero $data_old]]
    $data_pin disconnect
    $data_pin connect $data_new
    puts "  [$register getName]/D from [$data_old getName] to [$data_new getName]"
  }
}

# The net that is 1 unless every given register is 0, from the base's own address decode: an
# AND tree of the registers' inverted outputs under a NAND, through buffers. Empty if the base
# has none.
proc not_all_zero {registers} {
  set known {}
  set frontier {}
  set index 0
  foreach register $registers {
    lassign [register_output $register] net inverted
    foreach entry [tree_of $net $inverted] {
      lassign $entry copy copy_inverted
      if {$copy_inverted} {
        dict set known [$copy getName] [list $index]
        lappend frontier $copy
      }
    }
    incr index
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [output_net $inst]
        if {$output eq "NULL" || [dict exists $known [$output getName]]} continue
        if {[regexp {^(BUF|HB)} $master]} {
          set leaves [dict get $known [$net getName]]
        } elseif {[regexp {^N?AND[2-5]x} $master]} {
          set leaves {}
          foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set input_net [$input getNet]
            if {$input_net eq "NULL" || ![dict exists $known [$input_net getName]]} {
              set leaves ""
              break
            }
            lappend leaves {*}[dict get $known [$input_net getName]]
          }
          if {$leaves eq ""} continue
          set leaves [lsort -unique -integer $leaves]
          if {[string match NAND* $master]} {
            if {[llength $leaves] == [llength $registers]} {
              return $output
            }
            continue
          }
        } else {
          continue
        }
        dict set known [$output getName] $leaves
        lappend next $output
      }
    }
    set frontier $next
  }
  return ""
}

# The revision's ID differs from the base's in bit 0 only, which the base reads as 0 for ID.
# Bit 0 of the APB return register therefore also loads 1 on a read of ID, which is a busy
# command with address 0 and no write (ID is read-only, so a write is refused).
proc revision_id {} {
  set address {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend address "u_apb.cmd_addr\[$bit\]"
  }
  set not_id [not_all_zero $address]
  if {$not_id eq ""} {
    set zeros {}
    foreach register $address {
      lappend zeros [value apb $register 1]
    }
    set low [gate apb and5 id_low [lrange $zeros 0 4]]
    set high [gate apb and5 id_high [lrange $zeros 5 9]]
    set not_id [gate apb nand2 not_id [list $low $high]]
  }
  set idle [value apb u_apb.busy 1]
  set no_write [value apb u_apb.cmd_write 1]
  set id_chosen [gate apb nor2 id_chosen [list $not_id $idle]]

  set data_register [register "u_apb.return_data\[0\]"]
  set data_pin [$data_register findITerm D]
  set data_old [$data_pin getNet]
  set data_new [gate apb ao21 id_read [list $id_chosen $no_write $data_old]]
  $data_pin disconnect
  $data_pin connect $data_new
  puts "  [$data_register getName]/D to [$data_new getName], ID decode [$not_id getName]"
}

# the change
low_credit_bank 0
low_credit_bank 1
low_credit_log
revision_id

# New cells are placed where the pull of their pins balances: each input pin pulls towards its
# driver and the output towards the middle of its loads. A few rounds settle chains of new cells.
# A cell that feeds a register alone stands beside it, and a buffer on a wire from a bank to the
# fault log comes to rest halfway along it.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  }
}
set where {}
foreach inst $new_cells {
  if {[regexp {^eco_b([01])_} [$inst getName] -> bank]} {
    set anchor_inst [register "g_bank\[$bank\].u_bank.u_ctx_update.s5_context\[123\]"]
  } elseif {[string match eco_apb_* [$inst getName]]} {
    set anchor_inst [register "u_apb.return_data\[0\]"]
  } else {
    set anchor_inst [$block findInst u_fault_log.u_log.u_macro]
  }
  dict set where [$inst getName] [$anchor_inst getLocation]
}
proc position {inst} {
  if {[dict exists $::where [$inst getName]]} {
    return [dict get $::where [$inst getName]]
  }
  return [$inst getLocation]
}
proc register_load {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] isSequential]} {
    return [lindex $loads 0]
  }
  return ""
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $::at_driver [$inst getName]]} {
      set input_driver [driver [[$inst findITerm A] getNet]]
      dict set where [$inst getName] [position [$input_driver getInst]]
      continue
    }
    set load [register_load $inst]
    if {$load ne ""} {
      dict set where [$inst getName] [$load getLocation]
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
          lappend others [position [$other getInst]]
        }
      }
      if {![llength $others]} continue
      set sum_x 0
      set sum_y 0
      foreach point $others {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend xs [expr {$sum_x / [llength $others]}]
      lappend ys [expr {$sum_y / [llength $others]}]
    }
    if {[llength $xs]} {
      dict set where [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_cells {
  $inst setLocation {*}[dict get $where [$inst getName]]
  $inst setPlacementStatus PLACED
}
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The new cells keep one site clear on each side, as the flow's legalizations do. The padding
# is given to them only: cells that the base's last-violation fix sized up may abut their
# neighbours, and with a padding on every cell the check failed on 13 base cells that the
# ECO does not move.
foreach inst $new_cells {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# count and reroute
# The wires of every net that a new, moved or reconnected cell has or had are removed, so that
# the router builds them again.
set added 0
set moved 0
set reconnected 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old_nets {}
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master location old_nets
    if {$location ne [$inst getLocation]} {
      incr moved
    } elseif {$master eq [[$inst getMaster] getName] && $old_nets eq [connections $inst]} {
      continue
    } else {
      incr reconnected
    }
  }
  foreach net_name [concat $old_nets [connections $inst]] {
    if {$net_name eq ""} continue
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net_name $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $added cells added, $moved moved, $removed removed, $reconnected reconnected ([llength $spares_taken] of them spare cells), [dict size $touched] nets rerouted"
puts "eco_instances [expr {$added + $moved}] (limit 150)"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_eco_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set changed {}
foreach bank {0 1} {
  lappend changed [register "g_bank\[$bank\].u_bank.u_ctx_update.s5_context\[123\]"]
  lappend changed [register "u_fault_log.stage_valid\[$bank\]"]
  lappend changed [register "u_fault_log.stage_info\[[expr {24 * $bank + 21}]\]"]
}
lappend changed [register "u_apb.return_data\[0\]"]
foreach inst $changed {
  report_checks -path_delay max -scenes slow -to [get_pins [$inst getName]/D] -format end
}

# paths through the new cells and the spares taken
set eco_cells $spares_taken
foreach inst $new_cells {
  lappend eco_cells [$inst getName]
}
set eco_outputs [get_pins -of_objects [get_cells $eco_cells] -filter "direction == output"]
report_checks -path_delay max -scenes slow -through $eco_outputs -group_path_count 5
report_checks -path_delay min -scenes {slow fast} -through $eco_outputs -group_path_count 5
foreach {delay check} {max setup min hold} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes {slow fast} -through $eco_outputs -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $check path through the new cells"
  }
  puts "eco worst $check through new cells: [format %.2f $worst]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "slew violations [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count]} {
  error "the ECO leaves slew, capacitance or fanout violations"
}

write_db $::env(RESULTS_DIR)/5_1_eco.odb
