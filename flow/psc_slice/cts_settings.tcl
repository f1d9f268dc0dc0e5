# Port slice clock tree settings

# Clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_max_skew 40

# Repair after the tree. Setup keeps 20 ps for routing, and hold 10 ps for
# the blocks' flat timing, which read 4 to 6 ps worse than alone.
set setup_margin 20
set hold_margin 10

# Each memory's clock pin takes a buffer of its own beside it, and hold
# repair may use the kit's delay cells
set memory_clock_buffer BUFx4_ASAP7_75t_L
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The memories' clocks lead the nearest leaf's registers by 40 ps at FF. The
# bank memories lead their earliest input data by their 50 ps of hold, 8 ps
# of uncertainty and 12 ps in hand, up to 120 ps before the leaf; the
# register files' read addresses leave no room for more than 40. The buffer
# itself takes about 20 ps, and the feeding net may arrive up to 30 ps
# earlier than needed.
set memory_clock_lead 40.0
set memory_early_masters {fakeram_256x128}
set memory_hold_need 70.0
set memory_clock_lead_max 120.0
set memory_clock_buffer_delay 20.0
set memory_clock_window 30.0
# Each memory clock is then moved to balance the setup slack into and out of
# the memory, by at most 150 ps at SS in a move and keeping 25 ps of hold at
# FF into it, in rounds of moves of 5 ps or more
set memory_balance_max 150.0
set memory_balance_hold_keep 25.0
set memory_balance_step 5.0
set memory_balance_rounds 4
set memory_balance_write_setup 60.0
