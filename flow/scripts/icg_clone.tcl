# Clock gates split by location, sourced by cts.tcl ahead of the tree.
#
# Synthesis gives one clock gate to each enable, and 50 of the 178 gates drive 128 to 564
# registers spread over up to 190 um. The tree builder then hangs a deep tree of its own
# below each such gate and balances it against the free-running registers only coarsely:
# in the second full pass the registers spread from 426 to 584 ps at SS, the gates' clock
# pins sat about 150 ps ahead of the registers that launch their enables, and hold repair
# took 29,000 buffers. Here each large gate is copied so that every copy drives one compact
# group of at most icg_group registers, placed at the group's centre. The copies share the
# gate's clock, enable and test enable, so the function is unchanged; the tree then sees
# every gate as a leaf of about the same depth. Every gate is an ICGx4, which drives its
# group of up to 16 registers without a tree of its own, so that its clock pin is only the
# gate's delay ahead of its registers and its enable keeps nearly the whole cycle.

set icg_group 16
set icg_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]

# Pins in groups of at most $size, each element {iterm x y}. A group is cut across the longer
# side of its bounding box: at the widest gap between neighbouring pins where that gap is
# 10 um or more, else at the median (rounded to a multiple of the group size). Cut at the
# median alone (full-3), groups that held the edges of two register clusters spanned up to
# 164 um, which gave clock-pin slews up to 146 ps at TT against the 60 ps limit. In full-5
# groups of 16 or fewer were cut only at such a gap while they spanned over 40 um, and
# groups up to 81 um still gave 86.5 ps at TT. The gate's wire, not its drive, sets that
# slew, so every group is cut while its half-perimeter exceeds the span: at the widest
# gap if it is 10 um or more, else in halves. At a 32 um span (full-6) that made 1,538
# gates, and the ingress beat gates' enables fanned out to up to 24 copies, which were
# the worst setup endpoints; a 40 um span gives 1,230 gates on full-5's placement.
set ::icg_gap [ord::microns_to_dbu 10.0]
set ::icg_span [ord::microns_to_dbu 40.0]
proc icg_split {pins size} {
  if {[llength $pins] <= 1} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lappend xs [lindex $pin 1]
    lappend ys [lindex $pin 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width + $height <= $::icg_span} {
    return [list $pins]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  # the widest gap
  set cut 0
  set widest 0
  for {set k 1} {$k < [llength $sorted]} {incr k} {
    set gap [expr {[lindex $sorted $k $index] - [lindex $sorted [expr {$k - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $k
    }
  }
  if {$widest < $::icg_gap} {
    # halves whose sizes stay multiples of the group where they can
    set groups [expr {([llength $pins] + $size - 1) / $size}]
    set cut [expr {($groups / 2) * $size}]
    if {$cut == 0 || $cut >= [llength $pins]} {
      set cut [expr {[llength $pins] / 2}]
    }
  }
  return [concat [icg_split [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [icg_split [lrange $sorted $cut end] $size]]
}

proc icg_centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    incr x [lindex $pin 1]
    incr y [lindex $pin 2]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

set icg_block [ord::get_db_block]
set icg_gates {}
foreach inst [$icg_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend icg_gates $inst
  }
}
set icg_copies 0
set icg_split_gates 0
foreach gate $icg_gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    error "clock gate [$gate getName] drives nothing"
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "sink [[$iterm getInst] getName] of [$gate getName] is not placed"
    }
    lappend sinks [list $iterm $x $y]
  }
  if {[llength [$output getBTerms]]} {
    error "clock gate [$gate getName] drives a port"
  }
  set groups [icg_split $sinks $icg_group]
  $gate swapMaster $icg_master
  if {[llength $groups] == 1} continue
  incr icg_split_gates
  set master $icg_master
  set inputs {}
  foreach name {CLK ENA SE} {
    set net [[$gate findITerm $name] getNet]
    if {$net eq "NULL"} {
      error "clock gate [$gate getName] has no net on $name"
    }
    dict set inputs $name $net
  }
  set index 0
  foreach group $groups {
    lassign [icg_centre $group] x y
    if {$index == 0} {
      # the gate itself keeps the first group
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
    } else {
      set name "[$gate getName]_copy$index"
      set copy [odb::dbInst_create $icg_block $master $name]
      dict for {pin net} $inputs {
        [$copy findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $icg_block "[$output getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr icg_copies
    }
    incr index
  }
}
puts "clock gates split: $icg_split_gates of [llength $icg_gates], copies added: $icg_copies"
