# ----------------------------------------------------------------------------
# connect_supplies.tcl : supply pins of cells that repair added
# ----------------------------------------------------------------------------

# The grid's connection rules are kept in the database, but the buffers and
# resized cells of the placement steps stay off the supply nets until the
# rules are applied again
global_connect
