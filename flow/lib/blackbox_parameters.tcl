# ----------------------------------------------------------------------------
# blackbox_parameters.tcl : strip parameters from black-box instances
# ----------------------------------------------------------------------------

# read_slang copies a black box's local parameters onto its instances, and
# OpenROAD's Verilog reader rejects an instance with parameters
foreach module $::env(SYNTH_BLACKBOXES) {
  set text [tee -q -s result.string dump t:$module]
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $text] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}
