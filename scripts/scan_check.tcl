# usage: tclsh scripts/scan_check.tcl chains.txt shift.log cycles
lassign $argv chain_file log_file cycles

proc read_lines {file} {
  if {[catch {open $file} channel]} {
    puts "scan_check: cannot read $file"
    exit 2
  }
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# driven and observed bits, one string each per chain
foreach line [read_lines $log_file] {
  lassign $line chain cycle in out
  append driven($chain) $in
  append observed($chain) $out
}

set failed 0
set passed 0
set flops 0
foreach line [read_lines $chain_file] {
  if {[lindex $line 0] eq "missed"} {
    lassign $line - missed examples
    continue
  }
  lassign $line chain clock length inverters polarity traced
  set problem [expr {$traced eq "traced" ? "" : $traced}]
  if {![info exists observed($chain)] || [string length $observed($chain)] != $cycles} {
    set problem "simulation log has no full record"
    set observed($chain) ""
    set driven($chain) ""
  }

  # record k is taken after rising edge k, when scan_out shows the bit driven at edge k-length+1
  set in $driven($chain)
  set out $observed($chain)
  if {$problem eq "" && $length >= 1} {
    set expected [string range $in 0 end-[expr {$length - 1}]]
    if {$polarity eq "inverted"} {
      set expected [string map {0 1 1 0} $expected]
    }
    set seen [string range $out [expr {$length - 1}] end]
    if {[regexp -indices {[^01]} $seen unknown]} {
      set problem "scan_out is [string index $seen [lindex $unknown 0]] in cycle [expr {[lindex $unknown 0] + $length - 1}]"
    } elseif {$seen ne $expected} {
      for {set k 0} {[string index $seen $k] eq [string index $expected $k]} {incr k} {}
      set problem "scan_out differs from the pattern in cycle [expr {$k + $length - 1}]"
    }
  }

  # where the pattern does appear, for the report
  if {$problem ne ""} {
    set window [string range $in 0 255]
    set delay [string first $window $out]
    set sense true
    if {$delay < 0} {
      set delay [string first $window [string map {0 1 1 0} $out]]
      set sense inverted
    }
    if {$delay >= 0} {
      append problem " (the pattern shows after [expr {$delay + 1}] cycles, $sense)"
    } elseif {[string length $out] && ![regexp {[01]} $out]} {
      append problem " (scan_out never leaves [string index $out 0])"
    }
  }

  if {$problem eq ""} {
    incr passed
    incr flops $length
    puts [format "chain %2d  %-4s  %5d flops  %-8s  PASS" $chain $clock $length $polarity]
  } else {
    incr failed
    puts [format "chain %2d  %-4s  %5d flops  %-8s  FAIL  %s" $chain $clock $length $polarity $problem]
  }
}

if {![info exists missed]} {
  puts "scan_check: $chain_file has no count of missed flops"
  exit 2
}
if {$missed} {
  incr failed
  puts "FAIL  $missed clocked scan flops on no chain, such as [join $examples {, }]"
}
if {$failed || !$passed} {
  puts "SCAN SHIFT FAIL: $passed chains pass, $failed checks fail, $cycles cycles"
  exit 1
}
puts "SCAN SHIFT PASS: $passed chains, $flops flops, $cycles cycles"
