# ----------------------------------------------------------------------------
# tsm_top.shift.sdc : top level, scan shift mode
# ----------------------------------------------------------------------------
# Units: ps and fF (ASAP7 Liberty)

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000
set crossing     1111
create_clock -name trace_clk -period $shift_period [get_ports trace_clk]
create_clock -name pclk      -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {trace_clk pclk}]
set_clock_uncertainty -hold  5  [get_clocks {trace_clk pclk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode: scan enable and test mode high, so that every flop shifts,
# every clock gate is open and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# The tester runs both clocks from separate pins, so the functional crossings
# keep their bound of one functional trace cycle in shift too.
set_max_delay $crossing -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks trace_clk]
# The same bound from the trace domain into the APB domain
set_max_delay $crossing -ignore_clock_latency -from [get_clocks trace_clk] -to [get_clocks pclk]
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
set_input_delay  {*}$trace -max 445 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$trace -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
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

# Both resets are held high while the chains shift, so that no flop is
# cleared under a shift. With the synchronizers bypassed, the reset pins
# would otherwise reach the handshake outputs through their reset gating.
set_case_analysis 1 [get_ports {trace_rst_n presetn}]
