# ----------------------------------------------------------------------------
# tsm_top.func.sdc : top level, functional mode
# ----------------------------------------------------------------------------
# Units: ps and fF (ASAP7 Liberty)

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set trace_period 1111
set apb_period   10000
create_clock -name trace_clk -period $trace_period [get_ports trace_clk]
create_clock -name pclk      -period $apb_period   [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {trace_clk pclk}]
set_clock_uncertainty -hold  5  [get_clocks {trace_clk pclk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Mission mode holds both test inputs low. The flow leaves them free
# (FLOW_SCAN_FREE), so that repair also sees the shift paths and buffers the
# test_mode net to the partitions and clock gates, which a constant net
# would not get.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Mission mode: scan enable and test mode low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# ----------------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------------

set_max_transition 120 [current_design]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file view is typical only, so its instances take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# The slices' SRAM views are typical only as well. Their instances exist
# only where the slices' netlists are read with the top's (flat timing), and
# the slices' own views carry the same derate inside their arcs.
set slice_srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $slice_srams]} {
  set_timing_derate -early 0.90 -cell_delay $slice_srams
  set_timing_derate -late  1.10 -cell_delay $slice_srams
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The APB request, its acknowledge and the interrupt cross through two-flop
# synchronizers, and the request's address and data stay stable while it
# crosses. Each direction is bounded to one trace cycle, so that no data bit
# arrives later than the synchronized request that qualifies it.
set_max_delay $trace_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks trace_clk]
# The same bound from the trace domain into the APB domain
set_max_delay $trace_period -ignore_clock_latency -from [get_clocks trace_clk] -to [get_clocks pclk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks trace_clk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks trace_clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Port budgets, trace clock
# ----------------------------------------------------------------------------

set trace [at_mean_arrival trace_clk]

# Ingress links
set ingress [get_ports {ing*_valid ing*_flit[*]}]
set_input_delay  {*}$trace -max 445 $ingress
set_input_delay  {*}$trace -min 0   $ingress
set_output_delay {*}$trace -max 445 [get_ports ing*_ready]
set_output_delay {*}$trace -min 0   [get_ports ing*_ready]

# Egress link
set_input_delay  {*}$trace -max 500 [get_ports egr_ready]
set_input_delay  {*}$trace -min 0   [get_ports egr_ready]
set_output_delay {*}$trace -max 500 [get_ports {egr_valid egr_pkt[*]}]
set_output_delay {*}$trace -min 0   [get_ports {egr_valid egr_pkt[*]}]

# Sync broadcast
set_output_delay {*}$trace -max 610 [get_ports {sync_pulse sync_epoch[*]}]
set_output_delay {*}$trace -min 0   [get_ports {sync_pulse sync_epoch[*]}]

# Scan chains 0 to 6, whose flops are on trace_clk
set_input_delay  {*}$trace -max 445 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$trace -min 0   [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$trace -max 445 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$trace -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ----------------------------------------------------------------------------
# Port budgets, APB clock
# ----------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

# APB4 slave
set requests [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_strb[*] apb_prot[*]}]
set_input_delay  {*}$apb -max 5000 $requests
set_input_delay  {*}$apb -min 0    $requests
set_output_delay {*}$apb -max 5000 [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$apb -min 0    [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# Scan chain 7, whose flops are on pclk
set_input_delay  {*}$apb -max 445 [get_ports scan_in[7]]
set_input_delay  {*}$apb -min 0   [get_ports scan_in[7]]
set_output_delay {*}$apb -max 445 [get_ports scan_out[7]]
set_output_delay {*}$apb -min 0   [get_ports scan_out[7]]

# Interrupt
set_output_delay {*}$apb -max 5000 [get_ports irq]
set_output_delay {*}$apb -min 0    [get_ports irq]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset asserts asynchronously and releases through its synchronizer
set_input_delay {*}$trace -max 0 [get_ports trace_rst_n]
set_input_delay {*}$apb   -max 0 [get_ports presetn]
# Asynchronous inputs: assertion is bounded to one trace cycle
set_max_delay $trace_period -ignore_clock_latency -from [get_ports {trace_rst_n presetn}]
# Asynchronous inputs: no hold relation to either clock
set_false_path -hold -from [get_ports {trace_rst_n presetn}]
# With the test inputs free in the flow (FLOW_SCAN_FREE), the synchronizers'
# test bypass joins each reset port to the outputs that the resets gate
# through logic alone, and the one-cycle bound above then asks for 4 ns less
# than nothing on irq and apb_ready. Neither sign-off mode has such a path
# (test_mode low in mission mode, both resets held high while shifting), so
# the flow leaves them untimed.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_false_path -from [get_ports {trace_rst_n presetn}] -to [all_outputs]
}
# The same bypass joins each reset port to the data pins of every register
# that the reset clears synchronously, across the die. Mission mode has no
# such path either (the ports reach only the synchronizers' asynchronous
# pins, which keep the one-cycle bound), and the flow's repair at global
# routing in run r5 spent its effort on -392 ps from trace_rst_n to a
# register's data pin, so the flow leaves these untimed too.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_false_path -from [get_ports {trace_rst_n presetn}] -to [all_registers -data_pins]
}
