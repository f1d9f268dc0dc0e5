// Switch core

module psc_switch
  import psc_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      core_rst_n,
  input  logic                                      test_mode,
  input  logic                                      scan_en,
  input  logic [1:0]                                scan_in,
  output logic [1:0]                                scan_out,
  input  logic                                      clock_enable_force,

  input  logic [PORTS-1:0]                          offer_valid,
  input  logic [PORTS-1:0]                          offer_tag,
  input  logic [PORTS*PORT_BITS-1:0]                offer_egress,
  input  logic [PORTS*DESCRIPTOR_BITS-1:0]          offer_descriptor,
  output logic [PORTS-1:0]                          insert_taken,
  output logic [PORTS-1:0]                          insert_a_valid,
  output logic [PORTS*DESCRIPTOR_BITS-1:0]          insert_a_descriptor,
  output logic [PORTS-1:0]                          insert_b_valid,
  output logic [PORTS*DESCRIPTOR_BITS-1:0]          insert_b_descriptor,
  input  logic [PORTS-1:0]                          release_credit,

  input  logic [PORTS-1:0]                          read_request_valid,
  input  logic [PORTS*PORT_BITS-1:0]                read_request_source,
  input  logic [PORTS*CELL_BITS-1:0]                read_request_head,
  input  logic [PORTS*LENGTH_BITS-1:0]              read_request_length,
  output logic [PORTS-1:0]                          read_grant_done,
  output logic [PORTS*LANES-1:0]                    read_grant_valid,
  output logic [PORTS*LANES*PORT_BITS-1:0]          read_grant_egress,
  output logic [PORTS*LANES*2-1:0]                  read_grant_bank,
  output logic [PORTS*LANES-1:0]                    read_grant_cell_end,
  output logic [PORTS*LANES-1:0]                    read_grant_frame_end,
  output logic [PORTS-1:0]                          read_grant_start_valid,
  output logic [PORTS*PORT_BITS-1:0]                read_grant_start_egress,
  output logic [PORTS*CELL_BITS-1:0]                read_grant_start_head,
  output logic [PORTS*FRAME_TAG_BITS-1:0]           read_grant_start_tag,
  input  logic [PORTS*PORTS*REPORT_BITS-1:0]        reader_ready_count,
  input  logic [PORTS*PORTS-1:0]                    reader_ready_end,
  input  logic [PORTS*PORTS*FRAME_TAG_BITS-1:0]     reader_ready_tag,

  input  logic [PORTS*LANES*BEAT_BITS-1:0]          lane_data,
  input  logic [PORTS*LANES*4-1:0]                  lane_bytes,
  input  logic [PORTS*LANES-1:0]                    lane_last,

  output logic [PORTS-1:0]                          deliver_valid,
  output logic [PORTS*BEAT_BITS-1:0]                deliver_data,
  output logic [PORTS*4-1:0]                        deliver_bytes,
  output logic [PORTS-1:0]                          deliver_last,
  input  logic [PORTS-1:0]                          deliver_credit_return
);

  // Chains are stitched in layout
  assign scan_out = '0;

  // Reset, and the inputs that need no logic ahead of their flops
  // Requests and reports go straight into the grant state, which registers them.
  // The units' checks are also held off by core_rst_n as it arrives, because rst_n
  // takes a random value before the first edge when a simulation starts from a random state.
  logic                                            rst_n;
  logic [PORTS-1:0]                                release_held;
  logic [PORTS-1:0][PORT_BITS-1:0]                 request_source;
  logic [PORTS-1:0][CELL_BITS-1:0]                 request_head;
  logic [PORTS-1:0][LENGTH_BITS-1:0]               request_length;
  logic [PORTS-1:0][PORTS-1:0][REPORT_BITS-1:0]    report_count;
  logic [PORTS-1:0][PORTS-1:0]                     report_end;
  logic [PORTS-1:0][PORTS-1:0][FRAME_TAG_BITS-1:0] report_tag;
  logic [PORTS-1:0]                                credit_return;

  assign request_source = read_request_source;
  assign request_head = read_request_head;
  assign request_length = read_request_length;
  assign report_count = reader_ready_count;
  assign report_end = reader_ready_end;
  assign report_tag = reader_ready_tag;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    if (!rst_n) begin
      release_held <= '0;
      credit_return <= '0;
    end
    else begin
      release_held <= release_credit;
      credit_return <= deliver_credit_return;
    end
  end

  // Offers not yet passed
  // An offer stays on its port for two cycles after its pass, so the tag it was passed with is kept.
  logic [PORTS-1:0]                      passed_tag;
  logic [PORTS-1:0]                      offer_new;
  logic [PORTS-1:0][PORT_BITS-1:0]       offer_egress_split;
  logic [PORTS-1:0][DESCRIPTOR_BITS-1:0] offer_descriptor_split;
  logic [PORTS-1:0][PORTS-1:0]           passed;
  logic [PORTS-1:0]                      passed_any;

  assign offer_new = offer_valid & (offer_tag ^ passed_tag);
  assign offer_egress_split = offer_egress;
  assign offer_descriptor_split = offer_descriptor;

  always_comb begin
    passed_any = '0;
    for (int egress = 0; egress < PORTS; egress++) begin
      passed_any = passed_any | passed[egress];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      passed_tag <= '1;
      insert_taken <= '0;
    end
    else begin
      passed_tag <= passed_tag ^ passed_any;
      insert_taken <= passed_any;
    end
  end

  // Concentrators
  logic [PORTS-1:0][DESCRIPTOR_BITS-1:0] insert_a_split;
  logic [PORTS-1:0][DESCRIPTOR_BITS-1:0] insert_b_split;

  for (genvar egress = 0; egress < PORTS; egress++) begin : g_concentrator
    psc_concentrator #(
      .EGRESS (egress)
    ) u_concentrator (
      .clk                 (core_clk),
      .rst_n               (rst_n),
      .reset_in_n          (core_rst_n),
      .offer_new           (offer_new),
      .offer_egress        (offer_egress_split),
      .offer_descriptor    (offer_descriptor_split),
      .passed              (passed[egress]),
      .release_credit      (release_held[egress]),
      .insert_a_valid      (insert_a_valid[egress]),
      .insert_a_descriptor (insert_a_split[egress]),
      .insert_b_valid      (insert_b_valid[egress]),
      .insert_b_descriptor (insert_b_split[egress])
    );
  end

  assign insert_a_descriptor = insert_a_split;
  assign insert_b_descriptor = insert_b_split;

  // Read grants
  logic [PORTS-1:0][LANES-1:0]                grant_valid;
  logic [PORTS-1:0][LANES-1:0][PORT_BITS-1:0] grant_egress;
  logic [PORTS-1:0][LANES-1:0][1:0]           grant_bank;
  logic [PORTS-1:0][LANES-1:0]                grant_cell_end;
  logic [PORTS-1:0][LANES-1:0]                grant_frame_end;
  logic [PORTS-1:0][PORTS*LANES-1:0]          grant_select;
  logic [PORTS-1:0][PORT_BITS-1:0]            start_egress;
  logic [PORTS-1:0][CELL_BITS-1:0]            start_head;
  logic [PORTS-1:0][FRAME_TAG_BITS-1:0]       start_tag;

  psc_read_grant u_grant (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .reset_in_n      (core_rst_n),
    .request_valid   (read_request_valid),
    .request_source  (request_source),
    .request_head    (request_head),
    .request_length  (request_length),
    .report_count    (report_count),
    .report_end      (report_end),
    .report_tag      (report_tag),
    .credit_return   (credit_return),
    .grant_valid     (grant_valid),
    .grant_egress    (grant_egress),
    .grant_bank      (grant_bank),
    .grant_cell_end  (grant_cell_end),
    .grant_frame_end (grant_frame_end),
    .grant_done      (read_grant_done),
    .grant_select    (grant_select),
    .start_valid     (read_grant_start_valid),
    .start_egress    (start_egress),
    .start_head      (start_head),
    .start_tag       (start_tag)
  );

  assign read_grant_valid = grant_valid;
  assign read_grant_egress = grant_egress;
  assign read_grant_bank = grant_bank;
  assign read_grant_cell_end = grant_cell_end;
  assign read_grant_frame_end = grant_frame_end;
  assign read_grant_start_egress = start_egress;
  assign read_grant_start_head = start_head;
  assign read_grant_start_tag = start_tag;

  // Read crossbar
  logic [PORTS-1:0][BEAT_BITS-1:0] deliver_data_split;
  logic [PORTS-1:0][3:0]           deliver_bytes_split;

  psc_read_crossbar u_crossbar (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .reset_in_n         (core_rst_n),
    .test_mode          (test_mode),
    .clock_enable_force (clock_enable_force),
    .grant_select       (grant_select),
    .lane_data          (lane_data),
    .lane_bytes         (lane_bytes),
    .lane_last          (lane_last),
    .deliver_valid      (deliver_valid),
    .deliver_data       (deliver_data_split),
    .deliver_bytes      (deliver_bytes_split),
    .deliver_last       (deliver_last)
  );

  assign deliver_data = deliver_data_split;
  assign deliver_bytes = deliver_bytes_split;

endmodule
