// Ingress side of one port

module psc_source_port
  import psc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  reset_in_n,
  input  logic                                  test_mode,
  input  logic                                  clock_enable_force,
  input  logic [TICK_BITS-1:0]                  tick_now,
  output logic                                  built,

  input  logic [BEAT_BITS-1:0]                  tdata,
  input  logic [BEAT_BYTES-1:0]                 tkeep,
  input  logic                                  tlast,
  input  logic [USER_BITS-1:0]                  tuser,
  input  logic                                  tvalid,
  output logic                                  tready,

  output logic                                  offer_valid,
  output logic                                  offer_tag,
  output logic [PORT_BITS-1:0]                  offer_egress,
  output logic [DESCRIPTOR_BITS-1:0]            offer_descriptor,
  input  logic                                  offer_taken,

  input  logic [LANES-1:0]                      grant_valid,
  input  logic [LANES-1:0][PORT_BITS-1:0]       grant_egress,
  input  logic [LANES-1:0][1:0]                 grant_bank,
  input  logic [LANES-1:0]                      grant_cell_end,
  input  logic [LANES-1:0]                      grant_frame_end,
  input  logic                                  start_valid,
  input  logic [PORT_BITS-1:0]                  start_egress,
  input  logic [CELL_BITS-1:0]                  start_head,
  input  logic [FRAME_TAG_BITS-1:0]             start_tag,

  output logic [PORTS-1:0][REPORT_BITS-1:0]     report_count,
  output logic [PORTS-1:0]                      report_end,
  output logic [PORTS-1:0][FRAME_TAG_BITS-1:0]  report_tag,

  output logic [LANES-1:0][BEAT_BITS-1:0]       lane_data,
  output logic [LANES-1:0][3:0]                 lane_bytes,
  output logic [LANES-1:0]                      lane_last
);

  // Writer and queue
  logic                             accept_first;
  logic [2:0]                       queue_entries;
  logic                             head_placed;
  logic [CELL_BITS-1:0]             head_cell;
  logic                             frame_ended;
  logic                             frame_length_valid;
  logic [LENGTH_BITS-1:0]           frame_length;
  logic                             alloc_available;
  logic [CELL_BITS-1:0]             alloc_cell;
  logic                             allocate;
  logic [LANES-1:0]                 free;
  logic [LANES-1:0][CELL_BITS-1:0]  free_cell;
  logic [3:0]                       bank_read;
  logic [3:0][CELL_BITS-1:0]        bank_read_cell;
  logic [3:0]                       bank_write;
  logic [3:0][CELL_BITS-1:0]        bank_write_cell;
  logic [3:0][BEAT_BITS-1:0]        bank_write_data;
  logic [3:0][BEAT_BITS-1:0]        bank_data;
  logic                             link_write;
  logic [CELL_BITS-1:0]             link_write_cell;
  logic [LINK_ENTRY_BITS-1:0]       link_write_entry;
  logic                             size_write;
  logic [CELL_BITS-1:0]             size_write_cell;
  logic [6:0]                       size_write_field;
  logic                             open_valid;
  logic [CELL_BITS-1:0]             open_cell;
  logic [HOLD_SLOTS-1:0]            hold_valid;
  logic [HOLD_SLOTS-1:0][CELL_BITS-1:0] hold_cell;
  logic                             placed;
  logic                             head_first;
  logic                             head_last;
  logic                             open_load_placed;
  logic [HOLD_SLOTS-1:0]            hold_kept;
  logic [HOLD_SLOTS-1:0]            hold_load_placed;

  logic                             link_built;
  logic                             spill_high;

  psc_cell_writer u_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset_in_n         (reset_in_n),
    .test_mode          (test_mode),
    .clock_enable_force (clock_enable_force),
    .built              (link_built),
    .tdata              (tdata),
    .tkeep              (tkeep),
    .tlast              (tlast),
    .tvalid             (tvalid),
    .tready             (tready),
    .accept_first       (accept_first),
    .queue_entries      (queue_entries),
    .queue_pop          (offer_taken),
    .head_placed        (head_placed),
    .head_cell          (head_cell),
    .frame_ended        (frame_ended),
    .frame_length_valid (frame_length_valid),
    .frame_length       (frame_length),
    .alloc_available    (alloc_available),
    .alloc_cell         (alloc_cell),
    .allocate           (allocate),
    .cell_freed         (free),
    .spill_high         (spill_high),
    .bank_read          (bank_read),
    .bank_write         (bank_write),
    .bank_write_cell    (bank_write_cell),
    .bank_write_data    (bank_write_data),
    .link_write         (link_write),
    .link_write_cell    (link_write_cell),
    .link_write_entry   (link_write_entry),
    .size_write         (size_write),
    .size_write_cell    (size_write_cell),
    .size_write_field   (size_write_field),
    .open_valid         (open_valid),
    .open_cell          (open_cell),
    .hold_valid         (hold_valid),
    .hold_cell          (hold_cell),
    .placed             (placed),
    .head_first         (head_first),
    .head_last          (head_last),
    .open_load_placed   (open_load_placed),
    .hold_kept          (hold_kept),
    .hold_load_placed   (hold_load_placed)
  );

  psc_descriptor_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .tick_now           (tick_now),
    .accept_first       (accept_first),
    .accept_egress      (tuser[2:0]),
    .accept_class       (tuser[5:3]),
    .entries            (queue_entries),
    .head_placed        (head_placed),
    .head_cell          (head_cell),
    .frame_ended        (frame_ended),
    .frame_length_valid (frame_length_valid),
    .frame_length       (frame_length),
    .open_valid         (open_valid),
    .open_cell          (open_cell),
    .hold_cell          (hold_cell),
    .placed             (placed),
    .head_first         (head_first),
    .head_last          (head_last),
    .open_load_placed   (open_load_placed),
    .hold_kept          (hold_kept),
    .hold_load_placed   (hold_load_placed),
    .offer_valid        (offer_valid),
    .offer_tag          (offer_tag),
    .offer_egress       (offer_egress),
    .offer_descriptor   (offer_descriptor),
    .offer_taken        (offer_taken)
  );

  // Link list
  logic                        head_read;
  logic [CELL_BITS-1:0]        head_read_cell;
  logic                        held_read;
  logic [CELL_BITS-1:0]        held_read_cell;
  logic                        held_granted;
  logic                        walk_request;
  logic                        walk_owed;
  logic [CELL_BITS-1:0]        walk_cell;
  logic                        walk_granted;
  logic                        read_done_head;
  logic                        read_done_walk;
  logic [LINK_ENTRY_BITS-1:0]  read_entry;

  psc_link_list u_link (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_in_n      (reset_in_n),
    .built           (link_built),
    .built_status    (built),
    .writer_write    (link_write),
    .writer_cell     (link_write_cell),
    .writer_entry    (link_write_entry),
    .size_write      (size_write),
    .size_cell       (size_write_cell),
    .size_field      (size_write_field),
    .allocate        (allocate),
    .alloc_available (alloc_available),
    .alloc_cell      (alloc_cell),
    .free            (free),
    .free_cell       (free_cell),
    .spill_high      (spill_high),
    .head_read       (head_read),
    .head_read_cell  (head_read_cell),
    .held_read       (held_read),
    .held_read_cell  (held_read_cell),
    .held_granted    (held_granted),
    .walk_request    (walk_request),
    .walk_owed       (walk_owed),
    .walk_cell       (walk_cell),
    .walk_granted    (walk_granted),
    .read_done_head  (read_done_head),
    .read_done_walk  (read_done_walk),
    .read_entry      (read_entry)
  );

  // Readers
  psc_source_reader u_reader (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset_in_n         (reset_in_n),
    .test_mode          (test_mode),
    .clock_enable_force (clock_enable_force),
    .grant_valid        (grant_valid),
    .grant_egress       (grant_egress),
    .grant_bank         (grant_bank),
    .grant_cell_end     (grant_cell_end),
    .grant_frame_end    (grant_frame_end),
    .start_valid        (start_valid),
    .start_egress       (start_egress),
    .start_head         (start_head),
    .start_tag          (start_tag),
    .bank_read          (bank_read),
    .bank_read_cell     (bank_read_cell),
    .bank_data          (bank_data),
    .open_valid         (open_valid),
    .open_cell          (open_cell),
    .hold_valid         (hold_valid),
    .hold_cell          (hold_cell),
    .head_read          (head_read),
    .head_read_cell     (head_read_cell),
    .held_read          (held_read),
    .held_read_cell     (held_read_cell),
    .held_granted       (held_granted),
    .walk_request       (walk_request),
    .walk_owed          (walk_owed),
    .walk_cell          (walk_cell),
    .walk_granted       (walk_granted),
    .read_done_head     (read_done_head),
    .read_done_walk     (read_done_walk),
    .read_entry         (read_entry),
    .free               (free),
    .free_cell          (free_cell),
    .report_count       (report_count),
    .report_end         (report_end),
    .report_tag         (report_tag),
    .lane_data          (lane_data),
    .lane_bytes         (lane_bytes),
    .lane_last          (lane_last)
  );

  // Payload banks, reads first
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ram_payload u_bank (
      .clk        (clk),
      .enable     (bank_read[bank] | bank_write[bank]),
      .write      (!bank_read[bank] & bank_write[bank]),
      .address    (bank_read[bank] ? bank_read_cell[bank] : bank_write_cell[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_data[bank])
    );
  end

endmodule
