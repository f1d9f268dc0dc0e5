// Itapua-PSC core

module psc_top
  import psc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [11:0]           scan_in,
  output logic [11:0]           scan_out,
  input  logic [BEAT_BITS-1:0]  ingress0_tdata,
  input  logic [BEAT_BYTES-1:0] ingress0_tkeep,
  input  logic                  ingress0_tlast,
  input  logic [USER_BITS-1:0]  ingress0_tuser,
  input  logic                  ingress0_tvalid,
  output logic                  ingress0_tready,
  input  logic [BEAT_BITS-1:0]  ingress1_tdata,
  input  logic [BEAT_BYTES-1:0] ingress1_tkeep,
  input  logic                  ingress1_tlast,
  input  logic [USER_BITS-1:0]  ingress1_tuser,
  input  logic                  ingress1_tvalid,
  output logic                  ingress1_tready,
  input  logic [BEAT_BITS-1:0]  ingress2_tdata,
  input  logic [BEAT_BYTES-1:0] ingress2_tkeep,
  input  logic                  ingress2_tlast,
  input  logic [USER_BITS-1:0]  ingress2_tuser,
  input  logic                  ingress2_tvalid,
  output logic                  ingress2_tready,
  input  logic [BEAT_BITS-1:0]  ingress3_tdata,
  input  logic [BEAT_BYTES-1:0] ingress3_tkeep,
  input  logic                  ingress3_tlast,
  input  logic [USER_BITS-1:0]  ingress3_tuser,
  input  logic                  ingress3_tvalid,
  output logic                  ingress3_tready,
  input  logic [BEAT_BITS-1:0]  ingress4_tdata,
  input  logic [BEAT_BYTES-1:0] ingress4_tkeep,
  input  logic                  ingress4_tlast,
  input  logic [USER_BITS-1:0]  ingress4_tuser,
  input  logic                  ingress4_tvalid,
  output logic                  ingress4_tready,
  input  logic [BEAT_BITS-1:0]  ingress5_tdata,
  input  logic [BEAT_BYTES-1:0] ingress5_tkeep,
  input  logic                  ingress5_tlast,
  input  logic [USER_BITS-1:0]  ingress5_tuser,
  input  logic                  ingress5_tvalid,
  output logic                  ingress5_tready,
  input  logic [BEAT_BITS-1:0]  ingress6_tdata,
  input  logic [BEAT_BYTES-1:0] ingress6_tkeep,
  input  logic                  ingress6_tlast,
  input  logic [USER_BITS-1:0]  ingress6_tuser,
  input  logic                  ingress6_tvalid,
  output logic                  ingress6_tready,
  input  logic [BEAT_BITS-1:0]  ingress7_tdata,
  input  logic [BEAT_BYTES-1:0] ingress7_tkeep,
  input  logic                  ingress7_tlast,
  input  logic [USER_BITS-1:0]  ingress7_tuser,
  input  logic                  ingress7_tvalid,
  output logic                  ingress7_tready,
  output logic [BEAT_BITS-1:0]  egress0_tdata,
  output logic [BEAT_BYTES-1:0] egress0_tkeep,
  output logic                  egress0_tlast,
  output logic [USER_BITS-1:0]  egress0_tuser,
  output logic                  egress0_tvalid,
  input  logic                  egress0_tready,
  output logic [BEAT_BITS-1:0]  egress1_tdata,
  output logic [BEAT_BYTES-1:0] egress1_tkeep,
  output logic                  egress1_tlast,
  output logic [USER_BITS-1:0]  egress1_tuser,
  output logic                  egress1_tvalid,
  input  logic                  egress1_tready,
  output logic [BEAT_BITS-1:0]  egress2_tdata,
  output logic [BEAT_BYTES-1:0] egress2_tkeep,
  output logic                  egress2_tlast,
  output logic [USER_BITS-1:0]  egress2_tuser,
  output logic                  egress2_tvalid,
  input  logic                  egress2_tready,
  output logic [BEAT_BITS-1:0]  egress3_tdata,
  output logic [BEAT_BYTES-1:0] egress3_tkeep,
  output logic                  egress3_tlast,
  output logic [USER_BITS-1:0]  egress3_tuser,
  output logic                  egress3_tvalid,
  input  logic                  egress3_tready,
  output logic [BEAT_BITS-1:0]  egress4_tdata,
  output logic [BEAT_BYTES-1:0] egress4_tkeep,
  output logic                  egress4_tlast,
  output logic [USER_BITS-1:0]  egress4_tuser,
  output logic                  egress4_tvalid,
  input  logic                  egress4_tready,
  output logic [BEAT_BITS-1:0]  egress5_tdata,
  output logic [BEAT_BYTES-1:0] egress5_tkeep,
  output logic                  egress5_tlast,
  output logic [USER_BITS-1:0]  egress5_tuser,
  output logic                  egress5_tvalid,
  input  logic                  egress5_tready,
  output logic [BEAT_BITS-1:0]  egress6_tdata,
  output logic [BEAT_BYTES-1:0] egress6_tkeep,
  output logic                  egress6_tlast,
  output logic [USER_BITS-1:0]  egress6_tuser,
  output logic                  egress6_tvalid,
  input  logic                  egress6_tready,
  output logic [BEAT_BITS-1:0]  egress7_tdata,
  output logic [BEAT_BYTES-1:0] egress7_tkeep,
  output logic                  egress7_tlast,
  output logic [USER_BITS-1:0]  egress7_tuser,
  output logic                  egress7_tvalid,
  input  logic                  egress7_tready,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr
);

  // Top's own logic
  logic                     core_rst_sync_n;
  logic [1:0]               port_gate_n;
  logic [TICK_BITS-1:0]     arrival_tick;
  logic                     clock_enable_force;
  logic [PORTS-1:0]         ingress_valid;
  logic [PORTS-1:0]         ingress_ready;
  logic [PORTS-1:0]         ingress_last;
  logic [PORTS*BEAT_BYTES-1:0] ingress_keep;
  logic [PORTS-1:0]         egress_valid;
  logic [PORTS-1:0]         egress_ready;
  logic [PORTS-1:0]         egress_last;
  logic [PORTS*BEAT_BYTES-1:0] egress_keep;
  logic [PORTS-1:0]         length_mismatch;
  logic [PORTS-1:0]         port_built;

  psc_control u_control (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:10]),
    .scan_out           (scan_out[11:10]),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_rst_sync_n    (core_rst_sync_n),
    .port_gate_n        (port_gate_n),
    .arrival_tick       (arrival_tick),
    .clock_enable_force (clock_enable_force),
    .ingress_valid      (ingress_valid),
    .ingress_ready      (ingress_ready),
    .ingress_last       (ingress_last),
    .ingress_keep       (ingress_keep),
    .egress_valid       (egress_valid),
    .egress_ready       (egress_ready),
    .egress_last        (egress_last),
    .egress_keep        (egress_keep),
    .length_mismatch    (length_mismatch),
    .port_built         (port_built)
  );

  // Partition wiring
  logic [PORTS-1:0]                        offer_valid;
  logic [PORTS-1:0]                        offer_tag;
  logic [PORTS*PORT_BITS-1:0]              offer_egress;
  logic [PORTS*DESCRIPTOR_BITS-1:0]        offer_descriptor;
  logic [PORTS-1:0]                        insert_taken;
  logic [PORTS-1:0]                        insert_a_valid;
  logic [PORTS*DESCRIPTOR_BITS-1:0]        insert_a_descriptor;
  logic [PORTS-1:0]                        insert_b_valid;
  logic [PORTS*DESCRIPTOR_BITS-1:0]        insert_b_descriptor;
  logic [PORTS-1:0]                        release_credit;
  logic [PORTS-1:0]                        read_request_valid;
  logic [PORTS*PORT_BITS-1:0]              read_request_source;
  logic [PORTS*CELL_BITS-1:0]              read_request_head;
  logic [PORTS*LENGTH_BITS-1:0]            read_request_length;
  logic [PORTS-1:0]                        read_grant_done;
  logic [PORTS*LANES-1:0]                  read_grant_valid;
  logic [PORTS*LANES*PORT_BITS-1:0]        read_grant_egress;
  logic [PORTS*LANES*2-1:0]                read_grant_bank;
  logic [PORTS*LANES-1:0]                  read_grant_cell_end;
  logic [PORTS*LANES-1:0]                  read_grant_frame_end;
  logic [PORTS-1:0]                        read_grant_start_valid;
  logic [PORTS*PORT_BITS-1:0]              read_grant_start_egress;
  logic [PORTS*CELL_BITS-1:0]              read_grant_start_head;
  logic [PORTS*FRAME_TAG_BITS-1:0]         read_grant_start_tag;
  logic [PORTS*PORTS*REPORT_BITS-1:0]      reader_ready_count;
  logic [PORTS*PORTS-1:0]                  reader_ready_end;
  logic [PORTS*PORTS*FRAME_TAG_BITS-1:0]   reader_ready_tag;
  logic [PORTS*LANES*BEAT_BITS-1:0]        lane_data;
  logic [PORTS*LANES*4-1:0]                lane_bytes;
  logic [PORTS*LANES-1:0]                  lane_last;
  logic [PORTS-1:0]                        deliver_valid;
  logic [PORTS*BEAT_BITS-1:0]              deliver_data;
  logic [PORTS*4-1:0]                      deliver_bytes;
  logic [PORTS-1:0]                        deliver_last;
  logic [PORTS-1:0]                        deliver_credit_return;

  // Stream signals as the slices drive them, before the reset gating
  logic [PORTS-1:0]                        slice_tready;
  logic [PORTS-1:0]                        slice_tvalid;

  // Ports 0 and 1
  psc_slice u_slice0 (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_sync_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[1:0]),
    .scan_out                (scan_out[1:0]),
    .clock_enable_force      (clock_enable_force),
    .arrival_tick            (arrival_tick),
    .ingress0_tdata          (ingress0_tdata),
    .ingress0_tkeep          (ingress0_tkeep),
    .ingress0_tlast          (ingress0_tlast),
    .ingress0_tuser          (ingress0_tuser),
    .ingress0_tvalid         (ingress0_tvalid),
    .ingress0_tready         (slice_tready[0]),
    .ingress1_tdata          (ingress1_tdata),
    .ingress1_tkeep          (ingress1_tkeep),
    .ingress1_tlast          (ingress1_tlast),
    .ingress1_tuser          (ingress1_tuser),
    .ingress1_tvalid         (ingress1_tvalid),
    .ingress1_tready         (slice_tready[1]),
    .egress0_tdata           (egress0_tdata),
    .egress0_tkeep           (egress0_tkeep),
    .egress0_tlast           (egress0_tlast),
    .egress0_tuser           (egress0_tuser),
    .egress0_tvalid          (slice_tvalid[0]),
    .egress0_tready          (egress0_tready),
    .egress1_tdata           (egress1_tdata),
    .egress1_tkeep           (egress1_tkeep),
    .egress1_tlast           (egress1_tlast),
    .egress1_tuser           (egress1_tuser),
    .egress1_tvalid          (slice_tvalid[1]),
    .egress1_tready          (egress1_tready),
    .status_built            (port_built[1:0]),
    .status_length_mismatch  (length_mismatch[1:0]),
    .offer_valid             (offer_valid[1:0]),
    .offer_tag               (offer_tag[1:0]),
    .offer_egress            (offer_egress[0*2*PORT_BITS +: 2*PORT_BITS]),
    .offer_descriptor        (offer_descriptor[0*2*DESCRIPTOR_BITS +: 2*DESCRIPTOR_BITS]),
    .insert_taken            (insert_taken[1:0]),
    .insert_a_valid          (insert_a_valid[1:0]),
    .insert_a_descriptor     (insert_a_descriptor[0*2*DESCRIPTOR_BITS +: 2*DESCRIPTOR_BITS]),
    .insert_b_valid          (insert_b_valid[1:0]),
    .insert_b_descriptor     (insert_b_descriptor[0*2*DESCRIPTOR_BITS +: 2*DESCRIPTOR_BITS]),
    .release_credit          (release_credit[1:0]),
    .read_request_valid      (read_request_valid[1:0]),
    .read_request_source     (read_request_source[0*2*PORT_BITS +: 2*PORT_BITS]),
    .read_request_head       (read_request_head[0*2*CELL_BITS +: 2*CELL_BITS]),
    .read_request_length     (read_request_length[0*2*LENGTH_BITS +: 2*LENGTH_BITS]),
    .read_grant_done         (read_grant_done[1:0]),
    .read_grant_valid        (read_grant_valid[0*2*LANES +: 2*LANES]),
    .read_grant_egress       (read_grant_egress[0*2*LANES*PORT_BITS +: 2*LANES*PORT_BITS]),
    .read_grant_bank         (read_grant_bank[0*2*LANES*2 +: 2*LANES*2]),
    .read_grant_cell_end     (read_grant_cell_end[0*2*LANES +: 2*LANES]),
    .read_grant_frame_end    (read_grant_frame_end[0*2*LANES +: 2*LANES]),
    .read_grant_start_valid  (read_grant_start_valid[1:0]),
    .read_grant_start_egress (read_grant_start_egress[0*2*PORT_BITS +: 2*PORT_BITS]),
    .read_grant_start_head   (read_grant_start_head[0*2*CELL_BITS +: 2*CELL_BITS]),
    .read_grant_start_tag    (read_grant_start_tag[0*2*FRAME_TAG_BITS +: 2*FRAME_TAG_BITS]),
    .reader_ready_count      (reader_ready_count[0*2*PORTS*REPORT_BITS +: 2*PORTS*REPORT_BITS]),
    .reader_ready_end        (reader_ready_end[0*2*PORTS +: 2*PORTS]),
    .reader_ready_tag        (reader_ready_tag[0*2*PORTS*FRAME_TAG_BITS +: 2*PORTS*FRAME_TAG_BITS]),
    .lane_data               (lane_data[0*2*LANES*BEAT_BITS +: 2*LANES*BEAT_BITS]),
    .lane_bytes              (lane_bytes[0*2*LANES*4 +: 2*LANES*4]),
    .lane_last               (lane_last[0*2*LANES +: 2*LANES]),
    .deliver_valid           (deliver_valid[1:0]),
    .deliver_data            (deliver_data[0*2*BEAT_BITS +: 2*BEAT_BITS]),
    .deliver_bytes           (deliver_bytes[0*2*4 +: 2*4]),
    .deliver_last            (deliver_last[1:0]),
    .deliver_credit_return   (deliver_credit_return[1:0])
  );

  // Ports 2 and 3
  psc_slice u_slice1 (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_sync_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[3:2]),
    .scan_out                (scan_out[3:2]),
    .clock_enable_force      (clock_enable_force),
    .arrival_tick            (arrival_tick),
    .ingress0_tdata          (ingress2_tdata),
    .ingress0_tkeep          (ingress2_tkeep),
    .ingress0_tlast          (ingress2_tlast),
    .ingress0_tuser          (ingress2_tuser),
    .ingress0_tvalid         (ingress2_tvalid),
    .ingress0_tready         (slice_tready[2]),
    .ingress1_tdata          (ingress3_tdata),
    .ingress1_tkeep          (ingress3_tkeep),
    .ingress1_tlast          (ingress3_tlast),
    .ingress1_tuser          (ingress3_tuser),
    .ingress1_tvalid         (ingress3_tvalid),
    .ingress1_tready         (slice_tready[3]),
    .egress0_tdata           (egress2_tdata),
    .egress0_tkeep           (egress2_tkeep),
    .egress0_tlast           (egress2_tlast),
    .egress0_tuser           (egress2_tuser),
    .egress0_tvalid          (slice_tvalid[2]),
    .egress0_tready          (egress2_tready),
    .egress1_tdata           (egress3_tdata),
    .egress1_tkeep           (egress3_tkeep),
    .egress1_tlast           (egress3_tlast),
    .egress1_tuser           (egress3_tuser),
    .egress1_tvalid          (slice_tvalid[3]),
    .egress1_tready          (egress3_tready),
    .status_built            (port_built[3:2]),
    .status_length_mismatch  (length_mismatch[3:2]),
    .offer_valid             (offer_valid[3:2]),
    .offer_tag               (offer_tag[3:2]),
    .offer_egress            (offer_egress[1*2*PORT_BITS +: 2*PORT_BITS]),
    .offer_descriptor        (offer_descriptor[1*2*DESCRIPTOR_BITS +: 2*DESCRIPTOR_BITS]),
    .insert_taken            (insert_taken[3:2]),
    .insert_a_valid          (insert_a_valid[3:2]),
    .insert_a_descriptor     (insert_a_descriptor[1*2*DESCRIPTOR_BITS +: 2*DESCRIPTOR_BITS]),
    .insert_b_valid          (insert_b_valid[3:2]),
    .insert_b_descriptor     (insert_b_descriptor[1*2*DESCRIPTOR_BITS +: 2*DESCRIPTOR_BITS]),
    .release_credit          (release_credit[3:2]),
    .read_request_valid      (read_request_valid[3:2]),
    .read_request_source     (read_request_source[1*2*PORT_BITS +: 2*PORT_BITS]),
    .read_request_head       (read_request_head[1*2*CELL_BITS +: 2*CELL_BITS]),
    .read_request_length     (read_request_length[1*2*LENGTH_BITS +: 2*LENGTH_BITS]),
    .read_grant_done         (read_grant_done[3:2]),
    .read_grant_valid        (read_grant_valid[1*2*LANES +: 2*LANES]),
    .read_grant_egress       (read_grant_egress[1*2*LANES*PORT_BITS +: 2*LANES*PORT_BITS]),
    .read_grant_bank         (read_grant_bank[1*2*LANES*2 +: 2*LANES*2]),
    .read_grant_cell_end     (read_grant_cell_end[1*2*LANES +: 2*LANES]),
    .read_grant_frame_end    (read_grant_frame_end[1*2*LANES +: 2*LANES]),
    .read_grant_start_valid  (read_grant_start_valid[3:2]),
    .read_grant_start_egress (read_grant_start_egress[1*2*PORT_BITS +: 2*PORT_BITS]),
    .read_grant_start_head   (read_grant_start_head[1*2*CELL_BITS +: 2*CELL_BITS]),
    .read_grant_start_tag    (read_grant_start_tag[1*2*FRAME_TAG_BITS +: 2*FRAME_TAG_BITS]),
    .reader_ready_count      (reader_ready_count[1*2*PORTS*REPORT_BITS +: 2*PORTS*REPORT_BITS]),
    .reader_ready_end        (reader_ready_end[1*2*PORTS +: 2*PORTS]),
    .reader_ready_tag        (reader_ready_tag[1*2*PORTS*FRAME_TAG_BITS +: 2*PORTS*FRAME_TAG_BITS]),
    .lane_data               (lane_data[1*2*LANES*BEAT_BITS +: 2*LANES*BEAT_BITS]),
    .lane_bytes              (lane_bytes[1*2*LANES*4 +: 2*LANES*4]),
    .lane_last               (lane_last[1*2*LANES +: 2*LANES]),
    .deliver_valid           (deliver_valid[3:2]),
    .deliver_data            (deliver_data[1*2*BEAT_BITS +: 2*BEAT_BITS]),
    .deliver_bytes           (deliver_bytes[1*2*4 +: 2*4]),
    .deliver_last            (deliver_last[3:2]),
    .deliver_credit_return   (deliver_credit_return[3:2])
  );

  // Ports 4 and 5
  psc_slice u_slice2 (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_sync_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[5:4]),
    .scan_out                (scan_out[5:4]),
    .clock_enable_force      (clock_enable_force),
    .arrival_tick            (arrival_tick),
    .ingress0_tdata          (ingress4_tdata),
    .ingress0_tkeep          (ingress4_tkeep),
    .ingress0_tlast          (ingress4_tlast),
    .ingress0_tuser          (ingress4_tuser),
    .ingress0_tvalid         (ingress4_tvalid),
    .ingress0_tready         (slice_tready[4]),
    .ingress1_tdata          (ingress5_tdata),
    .ingress1_tkeep          (ingress5_tkeep),
    .ingress1_tlast          (ingress5_tlast),
    .ingress1_tuser          (ingress5_tuser),
    .ingress1_tvalid         (ingress5_tvalid),
    .ingress1_tready         (slice_tready[5]),
    .egress0_tdata           (egress4_tdata),
    .egress0_tkeep           (egress4_tkeep),
    .egress0_tlast           (egress4_tlast),
    .egress0_tuser           (egress4_tuser),
    .egress0_tvalid          (slice_tvalid[4]),
    .egress0_tready          (egress4_tready),
    .egress1_tdata           (egress5_tdata),
    .egress1_tkeep           (egress5_tkeep),
    .egress1_tlast           (egress5_tlast),
    .egress1_tuser           (egress5_tuser),
    .egress1_tvalid          (slice_tvalid[5]),
    .egress1_tready          (egress5_tready),
    .status_built            (port_built[5:4]),
    .status_length_mismatch  (length_mismatch[5:4]),
    .offer_valid             (offer_valid[5:4]),
    .offer_tag               (offer_tag[5:4]),
    .offer_egress            (offer_egress[2*2*PORT_BITS +: 2*PORT_BITS]),
    .offer_descriptor        (offer_descriptor[2*2*DESCRIPTOR_BITS +: 2*DESCRIPTOR_BITS]),
    .insert_taken            (insert_taken[5:4]),
    .insert_a_valid          (insert_a_valid[5:4]),
    .insert_a_descriptor     (insert_a_descriptor[2*2*DESCRIPTOR_BITS +: 2*DESCRIPTOR_BITS]),
    .insert_b_valid          (insert_b_valid[5:4]),
    .insert_b_descriptor     (insert_b_descriptor[2*2*DESCRIPTOR_BITS +: 2*DESCRIPTOR_BITS]),
    .release_credit          (release_credit[5:4]),
    .read_request_valid      (read_request_valid[5:4]),
    .read_request_source     (read_request_source[2*2*PORT_BITS +: 2*PORT_BITS]),
    .read_request_head       (read_request_head[2*2*CELL_BITS +: 2*CELL_BITS]),
    .read_request_length     (read_request_length[2*2*LENGTH_BITS +: 2*LENGTH_BITS]),
    .read_grant_done         (read_grant_done[5:4]),
    .read_grant_valid        (read_grant_valid[2*2*LANES +: 2*LANES]),
    .read_grant_egress       (read_grant_egress[2*2*LANES*PORT_BITS +: 2*LANES*PORT_BITS]),
    .read_grant_bank         (read_grant_bank[2*2*LANES*2 +: 2*LANES*2]),
    .read_grant_cell_end     (read_grant_cell_end[2*2*LANES +: 2*LANES]),
    .read_grant_frame_end    (read_grant_frame_end[2*2*LANES +: 2*LANES]),
    .read_grant_start_valid  (read_grant_start_valid[5:4]),
    .read_grant_start_egress (read_grant_start_egress[2*2*PORT_BITS +: 2*PORT_BITS]),
    .read_grant_start_head   (read_grant_start_head[2*2*CELL_BITS +: 2*CELL_BITS]),
    .read_grant_start_tag    (read_grant_start_tag[2*2*FRAME_TAG_BITS +: 2*FRAME_TAG_BITS]),
    .reader_ready_count      (reader_ready_count[2*2*PORTS*REPORT_BITS +: 2*PORTS*REPORT_BITS]),
    .reader_ready_end        (reader_ready_end[2*2*PORTS +: 2*PORTS]),
    .reader_ready_tag        (reader_ready_tag[2*2*PORTS*FRAME_TAG_BITS +: 2*PORTS*FRAME_TAG_BITS]),
    .lane_data               (lane_data[2*2*LANES*BEAT_BITS +: 2*LANES*BEAT_BITS]),
    .lane_bytes              (lane_bytes[2*2*LANES*4 +: 2*LANES*4]),
    .lane_last               (lane_last[2*2*LANES +: 2*LANES]),
    .deliver_valid           (deliver_valid[5:4]),
    .deliver_data            (deliver_data[2*2*BEAT_BITS +: 2*BEAT_BITS]),
    .deliver_bytes           (deliver_bytes[2*2*4 +: 2*4]),
    .deliver_last            (deliver_last[5:4]),
    .deliver_credit_return   (deliver_credit_return[5:4])
  );

  // Ports 6 and 7
  psc_slice u_slice3 (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_sync_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[7:6]),
    .scan_out                (scan_out[7:6]),
    .clock_enable_force      (clock_enable_force),
    .arrival_tick            (arrival_tick),
    .ingress0_tdata          (ingress6_tdata),
    .ingress0_tkeep          (ingress6_tkeep),
    .ingress0_tlast          (ingress6_tlast),
    .ingress0_tuser          (ingress6_tuser),
    .ingress0_tvalid         (ingress6_tvalid),
    .ingress0_tready         (slice_tready[6]),
    .ingress1_tdata          (ingress7_tdata),
    .ingress1_tkeep          (ingress7_tkeep),
    .ingress1_tlast          (ingress7_tlast),
    .ingress1_tuser          (ingress7_tuser),
    .ingress1_tvalid         (ingress7_tvalid),
    .ingress1_tready         (slice_tready[7]),
    .egress0_tdata           (egress6_tdata),
    .egress0_tkeep           (egress6_tkeep),
    .egress0_tlast           (egress6_tlast),
    .egress0_tuser           (egress6_tuser),
    .egress0_tvalid          (slice_tvalid[6]),
    .egress0_tready          (egress6_tready),
    .egress1_tdata           (egress7_tdata),
    .egress1_tkeep           (egress7_tkeep),
    .egress1_tlast           (egress7_tlast),
    .egress1_tuser           (egress7_tuser),
    .egress1_tvalid          (slice_tvalid[7]),
    .egress1_tready          (egress7_tready),
    .status_built            (port_built[7:6]),
    .status_length_mismatch  (length_mismatch[7:6]),
    .offer_valid             (offer_valid[7:6]),
    .offer_tag               (offer_tag[7:6]),
    .offer_egress            (offer_egress[3*2*PORT_BITS +: 2*PORT_BITS]),
    .offer_descriptor        (offer_descriptor[3*2*DESCRIPTOR_BITS +: 2*DESCRIPTOR_BITS]),
    .insert_taken            (insert_taken[7:6]),
    .insert_a_valid          (insert_a_valid[7:6]),
    .insert_a_descriptor     (insert_a_descriptor[3*2*DESCRIPTOR_BITS +: 2*DESCRIPTOR_BITS]),
    .insert_b_valid          (insert_b_valid[7:6]),
    .insert_b_descriptor     (insert_b_descriptor[3*2*DESCRIPTOR_BITS +: 2*DESCRIPTOR_BITS]),
    .release_credit          (release_credit[7:6]),
    .read_request_valid      (read_request_valid[7:6]),
    .read_request_source     (read_request_source[3*2*PORT_BITS +: 2*PORT_BITS]),
    .read_request_head       (read_request_head[3*2*CELL_BITS +: 2*CELL_BITS]),
    .read_request_length     (read_request_length[3*2*LENGTH_BITS +: 2*LENGTH_BITS]),
    .read_grant_done         (read_grant_done[7:6]),
    .read_grant_valid        (read_grant_valid[3*2*LANES +: 2*LANES]),
    .read_grant_egress       (read_grant_egress[3*2*LANES*PORT_BITS +: 2*LANES*PORT_BITS]),
    .read_grant_bank         (read_grant_bank[3*2*LANES*2 +: 2*LANES*2]),
    .read_grant_cell_end     (read_grant_cell_end[3*2*LANES +: 2*LANES]),
    .read_grant_frame_end    (read_grant_frame_end[3*2*LANES +: 2*LANES]),
    .read_grant_start_valid  (read_grant_start_valid[7:6]),
    .read_grant_start_egress (read_grant_start_egress[3*2*PORT_BITS +: 2*PORT_BITS]),
    .read_grant_start_head   (read_grant_start_head[3*2*CELL_BITS +: 2*CELL_BITS]),
    .read_grant_start_tag    (read_grant_start_tag[3*2*FRAME_TAG_BITS +: 2*FRAME_TAG_BITS]),
    .reader_ready_count      (reader_ready_count[3*2*PORTS*REPORT_BITS +: 2*PORTS*REPORT_BITS]),
    .reader_ready_end        (reader_ready_end[3*2*PORTS +: 2*PORTS]),
    .reader_ready_tag        (reader_ready_tag[3*2*PORTS*FRAME_TAG_BITS +: 2*PORTS*FRAME_TAG_BITS]),
    .lane_data               (lane_data[3*2*LANES*BEAT_BITS +: 2*LANES*BEAT_BITS]),
    .lane_bytes              (lane_bytes[3*2*LANES*4 +: 2*LANES*4]),
    .lane_last               (lane_last[3*2*LANES +: 2*LANES]),
    .deliver_valid           (deliver_valid[7:6]),
    .deliver_data            (deliver_data[3*2*BEAT_BITS +: 2*BEAT_BITS]),
    .deliver_bytes           (deliver_bytes[3*2*4 +: 2*4]),
    .deliver_last            (deliver_last[7:6]),
    .deliver_credit_return   (deliver_credit_return[7:6])
  );

  // Switch core
  psc_switch u_switch (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_sync_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[9:8]),
    .scan_out                (scan_out[9:8]),
    .clock_enable_force      (clock_enable_force),
    .offer_valid             (offer_valid),
    .offer_tag               (offer_tag),
    .offer_egress            (offer_egress),
    .offer_descriptor        (offer_descriptor),
    .insert_taken            (insert_taken),
    .insert_a_valid          (insert_a_valid),
    .insert_a_descriptor     (insert_a_descriptor),
    .insert_b_valid          (insert_b_valid),
    .insert_b_descriptor     (insert_b_descriptor),
    .release_credit          (release_credit),
    .read_request_valid      (read_request_valid),
    .read_request_source     (read_request_source),
    .read_request_head       (read_request_head),
    .read_request_length     (read_request_length),
    .read_grant_done         (read_grant_done),
    .read_grant_valid        (read_grant_valid),
    .read_grant_egress       (read_grant_egress),
    .read_grant_bank         (read_grant_bank),
    .read_grant_cell_end     (read_grant_cell_end),
    .read_grant_frame_end    (read_grant_frame_end),
    .read_grant_start_valid  (read_grant_start_valid),
    .read_grant_start_egress (read_grant_start_egress),
    .read_grant_start_head   (read_grant_start_head),
    .read_grant_start_tag    (read_grant_start_tag),
    .reader_ready_count      (reader_ready_count),
    .reader_ready_end        (reader_ready_end),
    .reader_ready_tag        (reader_ready_tag),
    .lane_data               (lane_data),
    .lane_bytes              (lane_bytes),
    .lane_last               (lane_last),
    .deliver_valid           (deliver_valid),
    .deliver_data            (deliver_data),
    .deliver_bytes           (deliver_bytes),
    .deliver_last            (deliver_last),
    .deliver_credit_return   (deliver_credit_return)
  );

  // Close the ports from the edge at which the core reset is asserted, and until the free lists are built
  // Ports 0 to 3 take the west gate, ports 4 to 7 the east gate.
  assign ingress0_tready = slice_tready[0] & port_gate_n[0] & port_built[0];
  assign ingress1_tready = slice_tready[1] & port_gate_n[0] & port_built[1];
  assign ingress2_tready = slice_tready[2] & port_gate_n[0] & port_built[2];
  assign ingress3_tready = slice_tready[3] & port_gate_n[0] & port_built[3];
  assign ingress4_tready = slice_tready[4] & port_gate_n[1] & port_built[4];
  assign ingress5_tready = slice_tready[5] & port_gate_n[1] & port_built[5];
  assign ingress6_tready = slice_tready[6] & port_gate_n[1] & port_built[6];
  assign ingress7_tready = slice_tready[7] & port_gate_n[1] & port_built[7];
  assign egress0_tvalid = slice_tvalid[0] & port_gate_n[0] & port_built[0];
  assign egress1_tvalid = slice_tvalid[1] & port_gate_n[0] & port_built[1];
  assign egress2_tvalid = slice_tvalid[2] & port_gate_n[0] & port_built[2];
  assign egress3_tvalid = slice_tvalid[3] & port_gate_n[0] & port_built[3];
  assign egress4_tvalid = slice_tvalid[4] & port_gate_n[1] & port_built[4];
  assign egress5_tvalid = slice_tvalid[5] & port_gate_n[1] & port_built[5];
  assign egress6_tvalid = slice_tvalid[6] & port_gate_n[1] & port_built[6];
  assign egress7_tvalid = slice_tvalid[7] & port_gate_n[1] & port_built[7];

  // Check that no slice reports its free list built within eight cycles of the release
  // The port gates rely on this margin, because their synchronizers may release a cycle apart.
  // The check waits for the release, since a netlist starts from any state and
  // clears the built flags only at the first clock edges in reset. It also waits for the pin,
  // because the synchronizer asserts only on a falling edge, which a random start may not give.
  built_after_release: assert property (@(posedge core_clk) disable iff (!core_rst_sync_n || !core_rst_n)
    (port_built != '0) |-> $past(core_rst_sync_n, 8))
    else $error("a free list reports built within eight cycles of the core reset release");

  // Events for the counters, as seen at the pins
  assign ingress_valid[0] = ingress0_tvalid;
  assign ingress_ready[0] = ingress0_tready;
  assign ingress_last[0] = ingress0_tlast;
  assign ingress_keep[0*BEAT_BYTES +: BEAT_BYTES] = ingress0_tkeep;
  assign egress_valid[0] = egress0_tvalid;
  assign egress_ready[0] = egress0_tready;
  assign egress_last[0] = egress0_tlast;
  assign egress_keep[0*BEAT_BYTES +: BEAT_BYTES] = egress0_tkeep;
  assign ingress_valid[1] = ingress1_tvalid;
  assign ingress_ready[1] = ingress1_tready;
  assign ingress_last[1] = ingress1_tlast;
  assign ingress_keep[1*BEAT_BYTES +: BEAT_BYTES] = ingress1_tkeep;
  assign egress_valid[1] = egress1_tvalid;
  assign egress_ready[1] = egress1_tready;
  assign egress_last[1] = egress1_tlast;
  assign egress_keep[1*BEAT_BYTES +: BEAT_BYTES] = egress1_tkeep;
  assign ingress_valid[2] = ingress2_tvalid;
  assign ingress_ready[2] = ingress2_tready;
  assign ingress_last[2] = ingress2_tlast;
  assign ingress_keep[2*BEAT_BYTES +: BEAT_BYTES] = ingress2_tkeep;
  assign egress_valid[2] = egress2_tvalid;
  assign egress_ready[2] = egress2_tready;
  assign egress_last[2] = egress2_tlast;
  assign egress_keep[2*BEAT_BYTES +: BEAT_BYTES] = egress2_tkeep;
  assign ingress_valid[3] = ingress3_tvalid;
  assign ingress_ready[3] = ingress3_tready;
  assign ingress_last[3] = ingress3_tlast;
  assign ingress_keep[3*BEAT_BYTES +: BEAT_BYTES] = ingress3_tkeep;
  assign egress_valid[3] = egress3_tvalid;
  assign egress_ready[3] = egress3_tready;
  assign egress_last[3] = egress3_tlast;
  assign egress_keep[3*BEAT_BYTES +: BEAT_BYTES] = egress3_tkeep;
  assign ingress_valid[4] = ingress4_tvalid;
  assign ingress_ready[4] = ingress4_tready;
  assign ingress_last[4] = ingress4_tlast;
  assign ingress_keep[4*BEAT_BYTES +: BEAT_BYTES] = ingress4_tkeep;
  assign egress_valid[4] = egress4_tvalid;
  assign egress_ready[4] = egress4_tready;
  assign egress_last[4] = egress4_tlast;
  assign egress_keep[4*BEAT_BYTES +: BEAT_BYTES] = egress4_tkeep;
  assign ingress_valid[5] = ingress5_tvalid;
  assign ingress_ready[5] = ingress5_tready;
  assign ingress_last[5] = ingress5_tlast;
  assign ingress_keep[5*BEAT_BYTES +: BEAT_BYTES] = ingress5_tkeep;
  assign egress_valid[5] = egress5_tvalid;
  assign egress_ready[5] = egress5_tready;
  assign egress_last[5] = egress5_tlast;
  assign egress_keep[5*BEAT_BYTES +: BEAT_BYTES] = egress5_tkeep;
  assign ingress_valid[6] = ingress6_tvalid;
  assign ingress_ready[6] = ingress6_tready;
  assign ingress_last[6] = ingress6_tlast;
  assign ingress_keep[6*BEAT_BYTES +: BEAT_BYTES] = ingress6_tkeep;
  assign egress_valid[6] = egress6_tvalid;
  assign egress_ready[6] = egress6_tready;
  assign egress_last[6] = egress6_tlast;
  assign egress_keep[6*BEAT_BYTES +: BEAT_BYTES] = egress6_tkeep;
  assign ingress_valid[7] = ingress7_tvalid;
  assign ingress_ready[7] = ingress7_tready;
  assign ingress_last[7] = ingress7_tlast;
  assign ingress_keep[7*BEAT_BYTES +: BEAT_BYTES] = ingress7_tkeep;
  assign egress_valid[7] = egress7_tvalid;
  assign egress_ready[7] = egress7_tready;
  assign egress_last[7] = egress7_tlast;
  assign egress_keep[7*BEAT_BYTES +: BEAT_BYTES] = egress7_tkeep;

endmodule
