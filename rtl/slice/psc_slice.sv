// Port slice

module psc_slice
  import psc_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [1:0]                          scan_in,
  output logic [1:0]                          scan_out,
  input  logic                                clock_enable_force,
  input  logic [TICK_BITS-1:0]                arrival_tick,

  input  logic [BEAT_BITS-1:0]                ingress0_tdata,
  input  logic [BEAT_BYTES-1:0]               ingress0_tkeep,
  input  logic                                ingress0_tlast,
  input  logic [USER_BITS-1:0]                ingress0_tuser,
  input  logic                                ingress0_tvalid,
  output logic                                ingress0_tready,
  input  logic [BEAT_BITS-1:0]                ingress1_tdata,
  input  logic [BEAT_BYTES-1:0]               ingress1_tkeep,
  input  logic                                ingress1_tlast,
  input  logic [USER_BITS-1:0]                ingress1_tuser,
  input  logic                                ingress1_tvalid,
  output logic                                ingress1_tready,

  output logic [BEAT_BITS-1:0]                egress0_tdata,
  output logic [BEAT_BYTES-1:0]               egress0_tkeep,
  output logic                                egress0_tlast,
  output logic [USER_BITS-1:0]                egress0_tuser,
  output logic                                egress0_tvalid,
  input  logic                                egress0_tready,
  output logic [BEAT_BITS-1:0]                egress1_tdata,
  output logic [BEAT_BYTES-1:0]               egress1_tkeep,
  output logic                                egress1_tlast,
  output logic [USER_BITS-1:0]                egress1_tuser,
  output logic                                egress1_tvalid,
  input  logic                                egress1_tready,

  output logic [1:0]                          status_built,
  output logic [1:0]                          status_length_mismatch,

  output logic [1:0]                          offer_valid,
  output logic [1:0]                          offer_tag,
  output logic [2*PORT_BITS-1:0]              offer_egress,
  output logic [2*DESCRIPTOR_BITS-1:0]        offer_descriptor,
  input  logic [1:0]                          insert_taken,
  input  logic [1:0]                          insert_a_valid,
  input  logic [2*DESCRIPTOR_BITS-1:0]        insert_a_descriptor,
  input  logic [1:0]                          insert_b_valid,
  input  logic [2*DESCRIPTOR_BITS-1:0]        insert_b_descriptor,
  output logic [1:0]                          release_credit,

  output logic [1:0]                          read_request_valid,
  output logic [2*PORT_BITS-1:0]              read_request_source,
  output logic [2*CELL_BITS-1:0]              read_request_head,
  output logic [2*LENGTH_BITS-1:0]            read_request_length,
  input  logic [1:0]                          read_grant_done,
  input  logic [2*LANES-1:0]                  read_grant_valid,
  input  logic [2*LANES*PORT_BITS-1:0]        read_grant_egress,
  input  logic [2*LANES*2-1:0]                read_grant_bank,
  input  logic [2*LANES-1:0]                  read_grant_cell_end,
  input  logic [2*LANES-1:0]                  read_grant_frame_end,
  input  logic [1:0]                          read_grant_start_valid,
  input  logic [2*PORT_BITS-1:0]              read_grant_start_egress,
  input  logic [2*CELL_BITS-1:0]              read_grant_start_head,
  input  logic [2*FRAME_TAG_BITS-1:0]         read_grant_start_tag,
  output logic [2*PORTS*REPORT_BITS-1:0]      reader_ready_count,
  output logic [2*PORTS-1:0]                  reader_ready_end,
  output logic [2*PORTS*FRAME_TAG_BITS-1:0]   reader_ready_tag,

  output logic [2*LANES*BEAT_BITS-1:0]        lane_data,
  output logic [2*LANES*4-1:0]                lane_bytes,
  output logic [2*LANES-1:0]                  lane_last,

  input  logic [1:0]                          deliver_valid,
  input  logic [2*BEAT_BITS-1:0]              deliver_data,
  input  logic [2*4-1:0]                      deliver_bytes,
  input  logic [1:0]                          deliver_last,
  output logic [1:0]                          deliver_credit_return
);

  // Chains are stitched in layout
  assign scan_out = '0;

  // Reset and arrival tick, registered at the boundary
  // The units' checks are also held off by core_rst_n as it arrives, because rst_n
  // takes a random value before the first edge when a simulation starts from a random state.
  logic                 rst_n;
  logic [TICK_BITS-1:0] tick_now;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    tick_now <= arrival_tick;
  end

  // Regroup the two ports' streams
  logic [1:0][BEAT_BITS-1:0]   ingress_tdata;
  logic [1:0][BEAT_BYTES-1:0]  ingress_tkeep;
  logic [1:0]                  ingress_tlast;
  logic [1:0][USER_BITS-1:0]   ingress_tuser;
  logic [1:0]                  ingress_tvalid;
  logic [1:0]                  ingress_tready;
  logic [1:0][BEAT_BITS-1:0]   egress_tdata;
  logic [1:0][BEAT_BYTES-1:0]  egress_tkeep;
  logic [1:0]                  egress_tlast;
  logic [1:0][USER_BITS-1:0]   egress_tuser;
  logic [1:0]                  egress_tvalid;
  logic [1:0]                  egress_tready;

  assign ingress_tdata = {ingress1_tdata, ingress0_tdata};
  assign ingress_tkeep = {ingress1_tkeep, ingress0_tkeep};
  assign ingress_tlast = {ingress1_tlast, ingress0_tlast};
  assign ingress_tuser = {ingress1_tuser, ingress0_tuser};
  assign ingress_tvalid = {ingress1_tvalid, ingress0_tvalid};
  assign ingress0_tready = ingress_tready[0];
  assign ingress1_tready = ingress_tready[1];
  assign egress0_tdata = egress_tdata[0];
  assign egress0_tkeep = egress_tkeep[0];
  assign egress0_tlast = egress_tlast[0];
  assign egress0_tuser = egress_tuser[0];
  assign egress0_tvalid = egress_tvalid[0];
  assign egress1_tdata = egress_tdata[1];
  assign egress1_tkeep = egress_tkeep[1];
  assign egress1_tlast = egress_tlast[1];
  assign egress1_tuser = egress_tuser[1];
  assign egress1_tvalid = egress_tvalid[1];
  assign egress_tready = {egress1_tready, egress0_tready};

  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam int LANE = LANES * port;

    // Ingress side
    logic [LANES-1:0][PORT_BITS-1:0]       grant_egress;
    logic [LANES-1:0][1:0]                 grant_bank;
    logic [PORTS-1:0][REPORT_BITS-1:0]     report_count;
    logic [PORTS-1:0]                      report_end;
    logic [PORTS-1:0][FRAME_TAG_BITS-1:0]  report_tag;
    logic [LANES-1:0][BEAT_BITS-1:0]       port_lane_data;
    logic [LANES-1:0][3:0]                 port_lane_bytes;
    logic [LANES-1:0]                      port_lane_last;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign grant_egress[lane] = read_grant_egress[PORT_BITS*(LANE+lane) +: PORT_BITS];
      assign grant_bank[lane] = read_grant_bank[2*(LANE+lane) +: 2];
      assign lane_data[BEAT_BITS*(LANE+lane) +: BEAT_BITS] = port_lane_data[lane];
      assign lane_bytes[4*(LANE+lane) +: 4] = port_lane_bytes[lane];
      assign lane_last[LANE+lane] = port_lane_last[lane];
    end

    assign reader_ready_count[PORTS*REPORT_BITS*port +: PORTS*REPORT_BITS] = report_count;
    assign reader_ready_end[PORTS*port +: PORTS] = report_end;
    assign reader_ready_tag[PORTS*FRAME_TAG_BITS*port +: PORTS*FRAME_TAG_BITS] = report_tag;

    psc_source_port u_source (
      .clk                (core_clk),
      .rst_n              (rst_n),
      .reset_in_n         (core_rst_n),
      .test_mode          (test_mode),
      .clock_enable_force (clock_enable_force),
      .tick_now           (tick_now),
      .built              (status_built[port]),
      .tdata              (ingress_tdata[port]),
      .tkeep              (ingress_tkeep[port]),
      .tlast              (ingress_tlast[port]),
      .tuser              (ingress_tuser[port]),
      .tvalid             (ingress_tvalid[port]),
      .tready             (ingress_tready[port]),
      .offer_valid        (offer_valid[port]),
      .offer_tag          (offer_tag[port]),
      .offer_egress       (offer_egress[PORT_BITS*port +: PORT_BITS]),
      .offer_descriptor   (offer_descriptor[DESCRIPTOR_BITS*port +: DESCRIPTOR_BITS]),
      .offer_taken        (insert_taken[port]),
      .grant_valid        (read_grant_valid[LANE +: LANES]),
      .grant_egress       (grant_egress),
      .grant_bank         (grant_bank),
      .grant_cell_end     (read_grant_cell_end[LANE +: LANES]),
      .grant_frame_end    (read_grant_frame_end[LANE +: LANES]),
      .start_valid        (read_grant_start_valid[port]),
      .start_egress       (read_grant_start_egress[PORT_BITS*port +: PORT_BITS]),
      .start_head         (read_grant_start_head[CELL_BITS*port +: CELL_BITS]),
      .start_tag          (read_grant_start_tag[FRAME_TAG_BITS*port +: FRAME_TAG_BITS]),
      .report_count       (report_count),
      .report_end         (report_end),
      .report_tag         (report_tag),
      .lane_data          (port_lane_data),
      .lane_bytes         (port_lane_bytes),
      .lane_last          (port_lane_last)
    );

    // Inserts, registered ahead of the sequencer's loop
    logic                       insert_a_held;
    logic [DESCRIPTOR_BITS-1:0] insert_a_held_descriptor;
    logic                       insert_b_held;
    logic [DESCRIPTOR_BITS-1:0] insert_b_held_descriptor;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        insert_a_held <= 1'b0;
        insert_b_held <= 1'b0;
      end
      else begin
        insert_a_held <= insert_a_valid[port];
        insert_b_held <= insert_b_valid[port];
      end
      insert_a_held_descriptor <= insert_a_descriptor[DESCRIPTOR_BITS*port +: DESCRIPTOR_BITS];
      insert_b_held_descriptor <= insert_b_descriptor[DESCRIPTOR_BITS*port +: DESCRIPTOR_BITS];
    end

    // Sequencer
    logic                       head_valid;
    logic                       release_head;
    logic                       release_valid;
    logic [DESCRIPTOR_BITS-1:0] release_descriptor;
    logic [5:0]                 occupancy;

    psc_sequencer u_sequencer (
      .clk                 (core_clk),
      .rst_n               (rst_n),
      .reset_in_n          (core_rst_n),
      .test_mode           (test_mode),
      .clock_enable_force  (clock_enable_force),
      .arrival_tick        (tick_now),
      .insert_a_valid      (insert_a_held),
      .insert_a_descriptor (insert_a_held_descriptor),
      .insert_b_valid      (insert_b_held),
      .insert_b_descriptor (insert_b_held_descriptor),
      .head_valid          (head_valid),
      .release_head        (release_head),
      .release_valid       (release_valid),
      .release_descriptor  (release_descriptor),
      .occupancy           (occupancy)
    );

    // Egress side
    psc_egress_output u_egress (
      .clk                   (core_clk),
      .rst_n                 (rst_n),
      .reset_in_n            (core_rst_n),
      .test_mode             (test_mode),
      .clock_enable_force    (clock_enable_force),
      .head_valid            (head_valid),
      .release_head          (release_head),
      .release_valid         (release_valid),
      .release_descriptor    (release_descriptor),
      .release_credit        (release_credit[port]),
      .read_request_valid    (read_request_valid[port]),
      .read_request_source   (read_request_source[PORT_BITS*port +: PORT_BITS]),
      .read_request_head     (read_request_head[CELL_BITS*port +: CELL_BITS]),
      .read_request_length   (read_request_length[LENGTH_BITS*port +: LENGTH_BITS]),
      .grant_done            (read_grant_done[port]),
      .deliver_valid         (deliver_valid[port]),
      .deliver_data          (deliver_data[BEAT_BITS*port +: BEAT_BITS]),
      .deliver_bytes         (deliver_bytes[4*port +: 4]),
      .deliver_last          (deliver_last[port]),
      .deliver_credit_return (deliver_credit_return[port]),
      .tdata                 (egress_tdata[port]),
      .tkeep                 (egress_tkeep[port]),
      .tlast                 (egress_tlast[port]),
      .tuser                 (egress_tuser[port]),
      .tvalid                (egress_tvalid[port]),
      .tready                (egress_tready[port]),
      .length_mismatch       (status_length_mismatch[port])
    );
  end

endmodule
