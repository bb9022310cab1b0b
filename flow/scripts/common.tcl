proc read_libraries {} {
  source $::env(PLATFORM_TCL)
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# A constraint that names nothing is an error here, not the warning that OpenSTA prints.
# The constraints are read through OpenROAD's tee, which passes an error in them on and so
# stops the stage; sta::with_output_to_variable would catch it and return it as its result.
proc read_constraints {} {
  tee -variable messages [list read_sdc $::env(SDC_FILE)]
  set missing [regexp -all -inline {\[WARNING STA-03\d\d\][^\n]*not found[^\n]*} $messages]
  if {[llength $missing]} {
    error "[llength $missing] constraints match nothing: [join $missing {; }]"
  }
  source $::env(SET_RC_TCL)
  # the platform gives the mesh layers no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc open_stage {name} {
  read_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
  # synthesis also bars the scan flops, which the resizer may size once they are in place
  set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]
  read_constraints
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}
