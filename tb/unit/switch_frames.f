rtl/common/psc_pkg.sv
rtl/common/cell_icg.sv
rtl/common/cell_sync.sv
rtl/common/cell_reset_sync.sv
rtl/common/ram_payload.sv
rtl/common/ram_link.sv
rtl/common/ram_descriptor.sv
rtl/slice/psc_rank_table.sv
rtl/slice/psc_sequencer_free_list.sv
rtl/slice/psc_sequencer.sv
rtl/slice/psc_cell_writer.sv
rtl/slice/psc_descriptor_queue.sv
rtl/slice/psc_link_list.sv
rtl/slice/psc_reader_context.sv
rtl/slice/psc_source_reader.sv
rtl/slice/psc_source_port.sv
rtl/slice/psc_egress_output.sv
rtl/slice/psc_slice.sv
rtl/switch/psc_concentrator.sv
rtl/switch/psc_read_grant.sv
rtl/switch/psc_read_crossbar.sv
rtl/switch/psc_switch.sv
rtl/top/psc_port_counters.sv
rtl/top/psc_arrival_tick.sv
rtl/top/psc_core_bridge.sv
rtl/top/psc_apb_slave.sv
rtl/top/psc_control.sv
rtl/top/psc_top.sv
tb/models/fakeram_256x128.sv
tb/models/fakeregfile_64x64.sv
tb/models/fakeregfile_32x46.sv
-v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
-v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/unit/switch_frames_tb.sv
