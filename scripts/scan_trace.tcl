# usage: tclsh scripts/scan_trace.tcl netlist out_dir model_file...
lassign $argv netlist out_dir
set model_files [lrange $argv 2 end]

proc fail {message} {
  puts "scan_trace: $message"
  exit 2
}

proc clean {name} {
  return [string trim [string trimleft [string trim $name] \\]]
}

proc read_text {file} {
  if {[catch {open $file} channel]} {
    fail "cannot read $file"
  }
  set text [read $channel]
  close $channel
  return $text
}

# port directions of every model
foreach file $model_files {
  set name ""
  foreach line [split [read_text $file] \n] {
    if {[regexp {^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?} $line -> name ports]} {
      set defined($name) [string map {, " "} $ports]
      set outputs($name) {}
      set inputs($name) {}
    } elseif {[regexp {^\s*(primitive|endmodule)} $line]} {
      set name ""
    } elseif {$name ne "" && [regexp {^\s*(input|output)\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?([^;]*)} $line -> direction names]} {
      lappend ${direction}s($name) {*}[string map {, " "} $names]
    }
  }
}

# netlist: instances, the driver of every net, top ports
set statements [split [read_text $netlist] ";"]
foreach statement $statements {
  set statement [string trim $statement]
  if {[regexp {^(?:endmodule\s+)?module\s} $statement]} continue
  if {[regexp {^(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind high low names]} {
    if {$kind ne "input"} continue
    foreach name [split $names ,] {
      set name [clean $name]
      if {$high eq ""} {
        set driver($name) [list port $name]
        continue
      }
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        set driver($name\[$bit\]) [list port $name\[$bit\]]
      }
    }
    continue
  }
  if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> target source]} {
    set driver([clean $target]) [list assign [clean $source]]
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master inst connections]} {
    if {$statement ne "" && $statement ne "endmodule"} {
      fail "cannot parse netlist statement: [string range $statement 0 80]"
    }
    continue
  }
  set inst [clean $inst]
  set cell($inst) $master
  dict incr used $master
  set model $master
  regsub {_ASAP7_75t_(L|SL)$} $model {_ASAP7_75t_R} model
  set pins {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
    set nets [lmap part [split [string trim $net "{} "] ,] {clean $part}]
    dict set pins $pin [lindex $nets 0]
    if {[info exists outputs($model)] && $pin in $outputs($model)} {
      foreach net $nets {
        if {[info exists driver($net)]} {
          fail "net $net has two drivers, $inst and [lindex $driver($net) 0]"
        }
        set driver($net) [list $inst $pin]
      }
    }
  }
  set pin_of($inst) $pins
}
if {![array exists cell]} {
  fail "no instances in $netlist"
}

# The platform ships RVT models only. LVT and SLVT cells are wrapped around their RVT model,
# and any other cell without a model stops the run.
set wrappers [open $out_dir/flavours.v w]
foreach master [lsort [dict keys $used]] {
  if {[info exists defined($master)]} continue
  if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} model] || ![info exists defined($model)]} {
    fail "no simulation model for $master"
  }
  set ports $defined($model)
  puts $wrappers "module $master ([join $ports {, }]);"
  if {[llength $outputs($model)]} {
    puts $wrappers "  output [join $outputs($model) {, }];"
  }
  if {[llength $inputs($model)]} {
    puts $wrappers "  input [join $inputs($model) {, }];"
  }
  puts $wrappers "  $model rvt ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $wrappers "endmodule\n"
}
close $wrappers

proc kind {inst} {
  set master [lindex [split $::cell($inst) _] 0]
  foreach {pattern kind} {BUF* buffer HB* buffer INV* inverter CKINV* inverter SDFH* flop ICG* gate AND2* and} {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return other
}

proc pin {inst name} {
  if {[dict exists $::pin_of($inst) $name]} {
    return [dict get $::pin_of($inst) $name]
  }
  return ""
}

# the port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  if {[info exists ::source($net)]} {
    return $::source($net)
  }
  set start $net
  set result ""
  for {set depth 0} {$depth < 64 && $net ne "" && [info exists ::driver($net)]} {incr depth} {
    lassign $::driver($net) inst output
    if {$inst eq "port"} {
      set result $output
      break
    }
    if {$inst eq "assign"} {
      set net $output
      continue
    }
    switch [kind $inst] {
      buffer - inverter {set net [pin $inst A]}
      gate {set net [pin $inst CLK]}
      default {break}
    }
  }
  set ::source($start) $result
  return $result
}

# chains, traced back from each scan_out through the test_mode gate, flops, buffers and inverters
set chain_count [llength [array names driver -regexp {^scan_in\[\d+\]$}]]
if {$chain_count == 0} {
  fail "no scan_in ports in $netlist"
}
set table [open $out_dir/chains.txt w]
set members [open $out_dir/members.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set problem ""
  set flops {}
  set inverters 0
  set clocks {}
  set net "scan_out\[$chain\]"
  set gated 0
  for {set step 0} {$problem eq ""} {incr step} {
    if {$step > 1000000} {
      set problem "path from scan_out\[$chain\] does not end"
      break
    }
    if {$net eq ""} {
      set problem "scan input of [lindex $flops end] is unconnected"
      break
    }
    if {![info exists driver($net)]} {
      set problem "net $net has no driver"
      break
    }
    lassign $driver($net) inst output
    if {$inst eq "port"} {
      if {$output ne "scan_in\[$chain\]"} {
        set problem "path reaches port $output"
      } elseif {!$gated} {
        set problem "scan_out\[$chain\] is not gated by test_mode"
      }
      break
    }
    if {$inst eq "assign"} {
      set net $output
      continue
    }
    switch [kind $inst] {
      buffer {
        set net [pin $inst A]
      }
      inverter {
        incr inverters
        set net [pin $inst A]
      }
      and {
        if {$gated || [llength $flops]} {
          set problem "$cell($inst) $inst inside the chain"
        } elseif {[source_port [pin $inst B]] eq "test_mode"} {
          set net [pin $inst A]
        } elseif {[source_port [pin $inst A]] eq "test_mode"} {
          set net [pin $inst B]
        } else {
          set problem "$cell($inst) $inst at scan_out\[$chain\] has no test_mode input"
        }
        set gated 1
      }
      flop {
        if {$output ne "QN" || [info exists on_chain($inst)]} {
          set problem "flop $inst reached twice or through $output"
          break
        }
        if {!$gated} {
          set problem "scan_out\[$chain\] is not gated by test_mode"
          break
        }
        set on_chain($inst) $chain
        lappend flops $inst
        dict incr clocks [source_port [pin $inst CLK]]
        set net [pin $inst SI]
      }
      default {
        set problem "path reaches $cell($inst) $inst pin $output"
      }
    }
  }

  set flops [lreverse $flops]
  set length [llength $flops]
  set clock [lindex [dict keys $clocks] 0]
  if {$problem eq "" && $length == 0} {
    set problem "no flops"
  }
  if {$problem eq "" && ([dict size $clocks] != 1 || $clock ni {clk pclk})} {
    set problem "flops on clocks [dict keys $clocks]"
  }
  if {$problem eq "" && $inverters % 2} {
    set problem "an odd number of inverters ($inverters) outside the flops changes the polarity"
  }
  if {$clock eq ""} {
    set clock clk
  }
  set polarity [expr {($length + $inverters) % 2 ? "inverted" : "true"}]
  puts $table [list $chain $clock $length $inverters $polarity [expr {$problem eq "" ? "traced" : $problem}]]
  set position 0
  foreach flop $flops {
    puts $members [list $chain $position $flop]
    incr position
  }
}
close $members

# clocked scan flops left out of every chain; spares have a tied clock
set missed {}
foreach inst [array names cell] {
  if {[kind $inst] ne "flop" || [info exists on_chain($inst)]} continue
  if {[source_port [pin $inst CLK]] in {clk pclk}} {
    lappend missed $inst
  }
}
puts $table [list missed [llength $missed] [lrange [lsort $missed] 0 4]]
close $table
