# Switching core top, functional mode

# Core and APB clocks
create_clock -name core_clk -period 1120 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Test controls
# Hold scan shift and test mode off, because neither is ever asserted in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode only opens the clock gates and bypasses reset synchronizers, which functional operation never does.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Ingress streams
set_input_delay {*}$core -max 560 [get_ports {ingress*_tdata* ingress*_tkeep* ingress*_tlast ingress*_tuser* ingress*_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {ingress*_tdata* ingress*_tkeep* ingress*_tlast ingress*_tuser* ingress*_tvalid}]
set_output_delay {*}$core -max 560 [get_ports ingress*_tready]
set_output_delay {*}$core -min 0 [get_ports ingress*_tready]

# Egress streams
set_output_delay {*}$core -max 560 [get_ports {egress*_tdata* egress*_tkeep* egress*_tlast egress*_tuser* egress*_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {egress*_tdata* egress*_tkeep* egress*_tlast egress*_tuser* egress*_tvalid}]
set_input_delay {*}$core -max 560 [get_ports egress*_tready]
set_input_delay {*}$core -min 0 [get_ports egress*_tready]

# APB slave
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan chains, 0 to 10 on core_clk and 11 on apb_clk
set_input_delay {*}$core -max 560 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_output_delay {*}$core -max 560 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[11]}]
# Nothing samples scan_out outside shift, so the last flop of each chain need not reach the pin in a cycle.
set_false_path -to [get_ports scan_out*]
# Nothing samples scan_in outside shift either, because scan_en is held at 0. The scan chain trace of
# make scan-shift fails if scan_in reaches any pin but a scan input, or if a scan enable has another source.
# Only setup is cut: hold stays timed, so that repair keeps the shift paths from scan_in to the first flop
# of each chain, and the input stays timed against its clock.
set_false_path -setup -from [get_ports scan_in*]

# Resets
# Both resets are asserted asynchronously at the pins, so each gets a bound of one period of its clock
# in place of a budget, and no hold check.
set_max_delay 1120 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
if {![info exists ::layout_times_reset_removal]} {
  # No hold check on the asynchronous resets.
  set_false_path -hold -from [get_ports core_rst_n]
  # No hold check on the asynchronous resets.
  set_false_path -hold -from [get_ports apb_rst_n]
} else {
  # The layout flow alone times the resets' removal at their synchronizers from the pins, as scan
  # shift does, so that its hold repair pads those ways; sign-off reads the branch above.
  set_input_delay {*}$core -min 0 [get_ports core_rst_n]
  set_input_delay {*}$apb -min 0 [get_ports apb_rst_n]
}

# Crossings between core_clk and apb_clk
# The clocks are asynchronous and every crossing passes a synchronizer or a word held across the handshake,
# so paths between them get a bound of one core period and no hold check.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1120 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
