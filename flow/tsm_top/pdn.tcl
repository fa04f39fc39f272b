# ----------------------------------------------------------------------------
# pdn.tcl : top supply grid, M7 to M9 over the partitions
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails and M5/M6 straps serve the top's own rows in the channels and the
# central column. M7 to M9 form the mesh over the whole die, with the supply
# pins on M9. The vias above M6 get explicit cut pitches, because pdngen's
# default arrays break the deck's cut spacing there (V6 and V7 0.078 um,
# V8 0.114 um).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps keep 1.4 um or more from the partitions' pin edges (offset
# 1.944 um): at offset 1.08 a strap pair stood 0.83 um west of slices 2 and
# 3 and a lone strap 0.76 um east of slices 0 and 1, beside 414 M4 pins on
# each of those edges. The second ECO round of run r9 and the first of run
# r10 each kept one or two shorts at slice 3's pin edge, against its M6
# obstruction, that three cleanup rounds did not clear.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32  -offset 1.944
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8  -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 21.6  -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 21.6  -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Their supply pins are M6 straps, which the M7 mesh crosses. The core
# grid's straps stop short of a macro grid's halo, so the halo is half the
# rows' halo: with both at 1.08 um, the rail along each row edge at a
# partition had no via to the M5 straps (run r3: 7.4% VSS drop under the
# south slices).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {tsm_slice tsm_merger} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.16
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.078 0.078}

# Register files
# M4 supply bars across each macro, picked up by M5 straps; halo as above
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
