# Port slice, functional mode

# Core clock
create_clock -name core_clk -period 1120 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Hold scan shift and test mode off, because neither is ever asserted in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode only holds the clock gates open, which functional operation never does.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The timing views leave out the clock port's driver, since a view would count it into every arc.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memories have a typical view only, so they take 10% either way at every corner.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Partition budgets
# A crossing between partitions takes one core cycle of 1120 ps. Between a slice and the switch core the
# route at the top only crosses a channel of at most 10 um, so the sender gets 300 ps from its clock pin
# to its output pin, the route 50 ps, and the receiver 770 ps for its logic and setup. Signals to and from
# the top's own logic cross up to half the die and keep 250, 150 and 720 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set arrives 350
set leaves 820
set arrives_top 400
set leaves_top 870

# Offers, inserts and release credits
set_output_delay {*}$core -max $leaves [get_ports {offer_* release_credit*}]
set_output_delay {*}$core -min 0 [get_ports {offer_* release_credit*}]
set_input_delay {*}$core -max $arrives [get_ports insert_*]
set_input_delay {*}$core -min 0 [get_ports insert_*]

# Read requests, reports and grants
set_output_delay {*}$core -max $leaves [get_ports {read_request_* reader_ready_*}]
set_output_delay {*}$core -min 0 [get_ports {read_request_* reader_ready_*}]
set_input_delay {*}$core -max $arrives [get_ports read_grant_*]
set_input_delay {*}$core -min 0 [get_ports read_grant_*]

# Lanes, delivered beats and FIFO credits
set_output_delay {*}$core -max $leaves [get_ports lane_*]
set_output_delay {*}$core -min 0 [get_ports lane_*]
set_input_delay {*}$core -max $arrives [get_ports {deliver_valid* deliver_data* deliver_bytes* deliver_last*}]
set_input_delay {*}$core -min 0 [get_ports {deliver_valid* deliver_data* deliver_bytes* deliver_last*}]
set_output_delay {*}$core -max $leaves [get_ports deliver_credit_*]
set_output_delay {*}$core -min 0 [get_ports deliver_credit_*]

# Streams at the die edge
# The stream pins stand on the slice's die-edge end of its street, and the
# top carries each stream only across its edge margin. Its wires and reset
# gating take 60 ps on top of its 560 ps port budget.
set stream_inputs [get_ports {ingress*_tdata* ingress*_tkeep* ingress*_tlast ingress*_tuser* ingress*_tvalid egress*_tready}]
set stream_outputs [get_ports {ingress*_tready egress*_tdata* egress*_tkeep* egress*_tlast egress*_tuser* egress*_tvalid}]
set_input_delay {*}$core -max 620 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 620 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Control from the top and status
set_input_delay {*}$core -max $arrives_top [get_ports {core_rst_n arrival_tick* clock_enable_force}]
set_input_delay {*}$core -min 0 [get_ports {core_rst_n arrival_tick* clock_enable_force}]
set_output_delay {*}$core -max $leaves_top [get_ports status_*]
set_output_delay {*}$core -min 0 [get_ports status_*]

# Scan chains
set_input_delay {*}$core -max $arrives_top [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $leaves_top [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Nothing samples scan_out outside shift, so the last flop of each chain need not reach the pin in a core cycle.
set_false_path -to [get_ports scan_out*]
