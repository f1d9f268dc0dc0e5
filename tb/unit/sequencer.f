rtl/common/psc_pkg.sv
rtl/common/cell_icg.sv
rtl/common/ram_descriptor.sv
tb/models/fakeregfile_32x46.sv
rtl/slice/psc_rank_table.sv
rtl/slice/psc_sequencer_free_list.sv
rtl/slice/psc_sequencer.sv
-v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
-v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/unit/sequencer_tb.sv
