# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed database, in a process of their own
# ----------------------------------------------------------------------------

# extract_parasitics drops the router's patches from the database that it
# reads, so a stage that writes that database again takes its parasitics
# from here: run r12's slew stage extracted in its own process and wrote a
# database without patches, and sign-off's routing check found 13,456 M2
# minimum-area misses in it.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(FLOW_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_SPEF)
