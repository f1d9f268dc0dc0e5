# Top clock tree settings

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
