// Top control logic

module psc_control
  import psc_pkg::*;
(
  input  logic                      apb_clk,
  input  logic                      apb_rst_n,
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out,

  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  output logic                      core_rst_sync_n,
  output logic [1:0]                port_gate_n,
  output logic [TICK_BITS-1:0]      arrival_tick,
  output logic                      clock_enable_force,

  input  logic [PORTS-1:0]          ingress_valid,
  input  logic [PORTS-1:0]          ingress_ready,
  input  logic [PORTS-1:0]          ingress_last,
  input  logic [PORTS*BEAT_BYTES-1:0] ingress_keep,
  input  logic [PORTS-1:0]          egress_valid,
  input  logic [PORTS-1:0]          egress_ready,
  input  logic [PORTS-1:0]          egress_last,
  input  logic [PORTS*BEAT_BYTES-1:0] egress_keep,
  input  logic [PORTS-1:0]          length_mismatch,
  input  logic [PORTS-1:0]          port_built
);

  // Tie off the scan outputs until layout stitches the chains
  assign scan_out = '0;

  // Synchronize the resets
  logic apb_rst_sync_n;

  cell_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .reset_in_n  (apb_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (apb_rst_sync_n)
  );

  cell_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_sync_n)
  );

  // Synchronize the core reset again for the port gates on each side
  // These copies sit beside the west and east pins, so that the gates do not
  // wait for a wire across the die. A copy may release a cycle apart from
  // core_rst_sync_n, which no port can see, because every port stays closed
  // until its slice reports its free list built, about 66 cycles later.
  cell_reset_sync u_west_gate_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (port_gate_n[0])
  );

  cell_reset_sync u_east_gate_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (port_gate_n[1])
  );

  // Register the APB reset once more
  // The synchronizer asserts asynchronously, so its output would reach the request toggle and
  // its fields on different apb_clk edges. This copy lets every synchronous reset of the APB
  // slave take the same edge, and test mode holds it released as the synchronizer does.
  logic apb_reset_registered_n;
  logic apb_reset_n;

  always_ff @(posedge apb_clk) begin
    apb_reset_registered_n <= apb_rst_sync_n;
  end

  assign apb_reset_n = apb_reset_registered_n | test_mode;

  // Register the core reset once more, as every partition does
  // This keeps the asynchronous assertion at the pin away from the counters' wide fan-out.
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_sync_n;
  end

  // Serve the APB port
  logic        force_on;
  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [15:0] request_data;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic        response_error;

  psc_apb_slave u_apb_slave (
    .clk                (apb_clk),
    .rst_n              (apb_reset_n),
    .rst_async_n        (apb_rst_sync_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_rst_sync_n    (core_rst_sync_n),
    .port_built         (port_built),
    .force_on           (force_on),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  // Answer register requests in core_clk
  logic [15:0]                  tick_interval;
  logic                         snapshot_take;
  logic [PORTS-1:0][5:0][31:0]  counter_snapshot;

  psc_core_bridge u_core_bridge (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .tick_interval      (tick_interval),
    .snapshot_take      (snapshot_take),
    .counter_snapshot   (counter_snapshot)
  );

  // Carry FORCE_ON into core_clk
  // It follows CLOCK_CONTROL through a core reset, so neither stage is reset.
  logic force_on_sync;

  cell_sync u_force_sync (
    .clk      (core_clk),
    .reset_n  (1'b1),
    .data_in  (force_on),
    .data_out (force_on_sync)
  );

  always_ff @(posedge core_clk) begin
    clock_enable_force <= force_on_sync;
  end

  // Count the arrival tick
  psc_arrival_tick u_arrival_tick (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .tick_interval (tick_interval),
    .arrival_tick  (arrival_tick)
  );

  // Count port events
  for (genvar port = 0; port < PORTS; port++) begin : gen_port
    psc_port_counters u_port_counters (
      .clk                (core_clk),
      .rst_n              (core_reset_n),
      .test_mode          (test_mode),
      .clock_enable_force (clock_enable_force),
      .ingress_valid      (ingress_valid[port]),
      .ingress_ready      (ingress_ready[port]),
      .ingress_last       (ingress_last[port]),
      .ingress_keep       (ingress_keep[port*BEAT_BYTES +: BEAT_BYTES]),
      .egress_valid       (egress_valid[port]),
      .egress_ready       (egress_ready[port]),
      .egress_last        (egress_last[port]),
      .egress_keep        (egress_keep[port*BEAT_BYTES +: BEAT_BYTES]),
      .length_mismatch    (length_mismatch[port]),
      .snapshot_take      (snapshot_take),
      .snapshot           (counter_snapshot[port])
    );
  end

endmodule
