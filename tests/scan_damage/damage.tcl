# usage: tclsh tests/scan_damage/damage.tcl netlist members.txt case out.v
lassign $argv netlist member_file case out_file

set channel [open $member_file]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line chain position flop
  set member($chain,$position) $flop
}
close $channel
set channel [open $netlist]
set text [read $channel]
close $channel

# the statement of one instance, as start and end index in the text
proc locate {name} {
  foreach token [list "\\$name  (" " $name ("] {
    set start [string first $token $::text]
    if {$start >= 0} {
      return [list $start [string first ";" $::text $start]]
    }
  }
  puts "damage: no instance $name"
  exit 2
}

proc replace_pin {name pin replacement} {
  lassign [locate $name] start end
  set statement [string range $::text $start $end]
  if {![regexp -indices "\\.$pin\\((\[^()\]*)\\)" $statement -> range]} {
    puts "damage: $name has no $pin connection"
    exit 2
  }
  lassign $range first last
  set net [string range $statement $first $last]
  set statement [string replace $statement $first $last $replacement]
  set ::text [string replace $::text $start $end $statement]
  return $net
}

# the wire goes after the module header, since Icarus rejects a declaration after use
proc add_inverter {input output} {
  set header [string first ";" $::text]
  set ::text [string replace $::text $header $header ";\n wire $output;"]
  set end [string last "endmodule" $::text]
  set ::text [string replace $::text $end end " INVx1_ASAP7_75t_R scan_damage_inverter (.A($input), .Y($output));\nendmodule\n"]
}

switch $case {
  cut {
    replace_pin $member(3,500) SI ""
  }
  inverter {
    set net [replace_pin $member(5,400) SI scan_damage_net]
    add_inverter $net scan_damage_net
  }
  swap {
    set first [replace_pin $member(7,300) SI scan_damage_placeholder]
    set second [replace_pin $member(7,301) SI $first]
    replace_pin $member(7,300) SI $second
  }
  scan_enable {
    replace_pin $member(9,200) SE 1'b0
  }
  stuck {
    replace_pin $member(11,100) SE 1'b0
    replace_pin $member(11,100) D 1'b1
  }
  default {
    puts "damage: unknown case $case"
    exit 2
  }
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
