rtl/common/psc_pkg.sv
rtl/common/cell_icg.sv
rtl/common/cell_sync.sv
rtl/common/cell_reset_sync.sv
rtl/top/psc_port_counters.sv
rtl/top/psc_arrival_tick.sv
rtl/top/psc_core_bridge.sv
rtl/top/psc_apb_slave.sv
rtl/top/psc_control.sv
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/unit/control_tb.sv
