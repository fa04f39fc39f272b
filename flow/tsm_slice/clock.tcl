# ----------------------------------------------------------------------------
# clock.tcl : slice clock trees mended after the memories join them, then the
# common step
# ----------------------------------------------------------------------------
# The write buffer entries' gated clocks reach flip-flops around the
# memories, and the memories' clock pins sit at the far edge of their row
# (clock_leaves.tcl). Their steps run where the memories have joined the
# register tree, before the common step reads the constraints again and
# repairs timing.

source $::env(FLOW_LIB_DIR)/clock_leaves.tcl

if {[info commands ::flow_macro_clocks_attach] eq ""} {
  rename ::macro_clocks_attach ::flow_macro_clocks_attach
  proc ::macro_clocks_attach {} {
    ::flow_macro_clocks_attach
    # Memories' leaf buffers within 20 um share their feed; repeaters at
    # most 45 um apart, as the port's
    clock_leaves_macros 20 45
    clock_leaves_ports 45
    clock_leaves_center 40
  }
}

source $::env(FLOW_LIB_DIR)/clock.tcl
