set view $::env(VIEW)
if {$view ni {lib sdc}} {
  error "VIEW must be lib or sdc, not $view"
}
set corner $::env(VIEW_CORNER)
set corner_libs [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $corner]} {
  error "VIEW_CORNER must be one of [dict keys $corner_libs], not $corner"
}
set design $::env(DESIGN_NAME)
set views $::env(RESULTS_DIR)/views

# One corner a session. With several loaded, the fast model gets the slow clock-to-output,
# which hides hold misses at the next level.
source $::env(PLATFORM_TCL)
# The constraints' port budgets name a reference register, chosen by at_mean_arrival when they
# are read, from the registers that the clock reaches. In the ASAP7 Liberty an ICG's falling
# arc from CLK to GCLK holds only when ENA or SE is 1 ('when : "(ENA) + (!ENA * SE)"'), and
# OpenSTA then passes no rising edge through a gate whose SE is held at 1, so in shift mode
# every register behind a clock gate would be left out of that mean. Sign-off times those
# registers, since it reads the arc without its condition, and so chooses the reference from
# all of them. On full-11 at SS, sign-off's timing of the repaired layout took the core scan
# inputs from a register behind a clock gate, clocked at 342.8 ps, and read +11.4 ps of hold
# from scan_in[9] to the first flop of chain 9; the stock reading took them from an ungated
# register clocked at 330.2 ps, and the delivered shift file then put that flop 1.40 ps short
# of hold on the final layout's views. The
# constraint views are therefore written with a run-time copy of each sequential library in
# which that condition is removed, so that they name the registers that sign-off names. The
# timing models keep the stock libraries.
proc ungated_copy {lib} {
  set in [open $lib rb]
  set data [read $in]
  close $in
  if {[string match *.gz $lib]} {
    set data [zlib gunzip $data]
  }
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $data {\1} data]
  if {$count == 0} {
    error "no clock gate arc with the test enable's condition was found in $lib"
  }
  set folder $::env(OBJECTS_DIR)/views_liberty
  file mkdir $folder
  set copy $folder/[file rootname [file tail [regsub {\.gz$} $lib {}]]].lib
  set out [open $copy wb]
  puts -nonewline $out $data
  close $out
  puts "views: $count clock gate arcs read without the test enable's condition from [file tail $lib]"
  return $copy
}
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
  if {$view eq "sdc" && [regexp {_SEQ_} [file tail $lib]]} {
    set lib [ungated_copy $lib]
  }
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/${design}_$corner.spef

# write_timing_model counts an input's driving cell into every arc, about 25 ps, so the
# models are timed from the constraints without set_driving_cell. The mode's constraints
# keep it, as sign-off reads them.
set constraints $::env(PRU_SDC)
if {$view eq "lib"} {
  set file [open $constraints]
  set text [read $file]
  close $file
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  if {[string first set_driving_cell $text] >= 0} {
    error "set_driving_cell is left in the constraints of the timing model"
  }
  set constraints $::env(OBJECTS_DIR)/7_views_$corner.sdc
  set file [open $constraints w]
  puts -nonewline $file $text
  close $file
}

# A constraint that names nothing is an error, as in the flow, and so is a session with no
# constrained path, which would write a model without arcs.
set ::clock_tree_built 1
tee -variable messages [list read_sdc $constraints]
set missing [regexp -all -inline {\[WARNING STA-03\d\d\][^\n]*not found[^\n]*} $messages]
if {[llength $missing]} {
  error "[llength $missing] constraints match nothing: [join $missing {; }]"
}
if {[worst_slack -max] > 1e30} {
  error "no path is constrained"
}

# An ICG whose test enable is held at 1 by case analysis passes no clock edge in OpenSTA, so
# the shift constraints as sign-off reads them leave every register behind a clock gate
# untimed in a flat run. The delivered shift file therefore leaves test_mode free, with the
# bounded input delay of the scan inputs against the same reference register, and a flat run
# with it times every scan link (make shift-hold). Sign-off's own reading is not changed.
if {$view eq "sdc" && $::env(PRU_MODE) eq "shift"} {
  set reference [at_mean_arrival clk]
  unset_case_analysis [get_ports test_mode]
  set_input_delay {*}$reference -max 4000 [get_ports test_mode]
  set_input_delay {*}$reference -min 0 [get_ports test_mode]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

if {$view eq "lib"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
} else {
  write_sdc -no_timestamp $views/${design}_$::env(PRU_MODE).sdc
}
