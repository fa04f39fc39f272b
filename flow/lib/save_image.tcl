# ----------------------------------------------------------------------------
# save_image.tcl : layout picture of a database
# ----------------------------------------------------------------------------

# Cells, macros and pins, without the supply grid and the signal wires.
# Needs QT_QPA_PLATFORM=offscreen without a display.
read_db $::env(FLOW_ODB)
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(FLOW_IMAGE)
