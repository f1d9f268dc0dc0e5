// Source reader of one port

module psc_source_reader
  import psc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  reset_in_n,
  input  logic                                  test_mode,
  input  logic                                  clock_enable_force,

  input  logic [LANES-1:0]                      grant_valid,
  input  logic [LANES-1:0][PORT_BITS-1:0]       grant_egress,
  input  logic [LANES-1:0][1:0]                 grant_bank,
  input  logic [LANES-1:0]                      grant_cell_end,
  input  logic [LANES-1:0]                      grant_frame_end,
  input  logic                                  start_valid,
  input  logic [PORT_BITS-1:0]                  start_egress,
  input  logic [CELL_BITS-1:0]                  start_head,
  input  logic [FRAME_TAG_BITS-1:0]             start_tag,

  output logic [3:0]                            bank_read,
  output logic [3:0][CELL_BITS-1:0]             bank_read_cell,
  input  logic [3:0][BEAT_BITS-1:0]             bank_data,

  input  logic                                  open_valid,
  input  logic [CELL_BITS-1:0]                  open_cell,
  input  logic [HOLD_SLOTS-1:0]                 hold_valid,
  input  logic [HOLD_SLOTS-1:0][CELL_BITS-1:0]  hold_cell,

  output logic                                  head_read,
  output logic [CELL_BITS-1:0]                  head_read_cell,
  output logic                                  held_read,
  output logic [CELL_BITS-1:0]                  held_read_cell,
  input  logic                                  held_granted,
  output logic                                  walk_request,
  output logic                                  walk_owed,
  output logic [CELL_BITS-1:0]                  walk_cell,
  input  logic                                  walk_granted,
  input  logic                                  read_done_head,
  input  logic                                  read_done_walk,
  input  logic [LINK_ENTRY_BITS-1:0]            read_entry,

  output logic [LANES-1:0]                      free,
  output logic [LANES-1:0][CELL_BITS-1:0]       free_cell,

  output logic [PORTS-1:0][REPORT_BITS-1:0]     report_count,
  output logic [PORTS-1:0]                      report_end,
  output logic [PORTS-1:0][FRAME_TAG_BITS-1:0]  report_tag,

  output logic [LANES-1:0][BEAT_BITS-1:0]       lane_data,
  output logic [LANES-1:0][3:0]                 lane_bytes,
  output logic [LANES-1:0]                      lane_last
);

  // Context signals
  logic [PORTS-1:0]                      context_start;
  logic [PORTS-1:0]                      context_start_held;
  logic [PORTS-1:0]                      context_held_sent;
  logic [PORTS-1:0]                      context_held_sent_due;
  logic [PORTS-1:0]                      context_grant;
  logic [PORTS-1:0]                      context_cell_end;
  logic [PORTS-1:0]                      context_frame_end;
  logic [PORTS-1:0][CELL_BITS-1:0]       context_cell;
  logic [PORTS-1:0]                      context_known;
  logic [PORTS-1:0][6:0]                 context_end;
  logic [PORTS-1:0]                      context_capture_head;
  logic [PORTS-1:0]                      context_capture_walk;
  logic [PORTS-1:0]                      context_walk_request;
  logic [PORTS-1:0]                      context_walk_urgent;
  logic [PORTS-1:0][CELL_BITS-1:0]       context_walk_cell;
  logic [PORTS-1:0][2:0]                 context_walk_target;
  logic [PORTS-1:0][FRAME_TAG_BITS-1:0]  context_walk_tag;
  logic [PORTS-1:0]                      context_walk_granted;
  logic [PORTS-1:0]                      context_walk_owed;
  logic [PORTS-1:0]                      context_can_wait;
  logic [PORTS-1:0]                      context_head_request;
  logic [PORTS-1:0]                      context_head_due;
  logic [PORTS-1:0][CELL_BITS-1:0]       context_head_cell;
  logic [PORTS-1:0][FRAME_TAG_BITS-1:0]  context_head_tag;
  logic                                  start_defer;
  logic [PORTS-1:0]                      held_onehot;
  logic                                  held_due;

  // Read tags, one cycle behind the link RAM read
  logic [PORT_BITS-1:0]       head_egress;
  logic [FRAME_TAG_BITS-1:0]  head_tag;
  logic [PORT_BITS-1:0]       walk_egress;
  logic [2:0]                 walk_target;
  logic [FRAME_TAG_BITS-1:0]  walk_tag;
  logic [FRAME_TAG_BITS-1:0]  capture_tag;
  logic [2:0]                 capture_target;

  assign capture_tag = read_done_head ? head_tag : walk_tag;
  assign capture_target = walk_target;

  for (genvar egress = 0; egress < PORTS; egress++) begin : g_context
    always_comb begin
      context_grant[egress] = 1'b0;
      context_cell_end[egress] = 1'b0;
      context_frame_end[egress] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant_valid[lane] & (grant_egress[lane] == PORT_BITS'(egress))) begin
          context_grant[egress] = 1'b1;
          context_cell_end[egress] = grant_cell_end[lane];
          context_frame_end[egress] = grant_frame_end[lane];
        end
      end
    end

    assign context_start[egress] = start_valid & (start_egress == PORT_BITS'(egress));
    assign context_start_held[egress] = start_defer & (start_egress == PORT_BITS'(egress));
    assign context_held_sent[egress] = held_granted & held_onehot[egress];
    assign context_held_sent_due[egress] = held_due & !head_read & held_onehot[egress];
    assign context_capture_head[egress] = read_done_head & (head_egress == PORT_BITS'(egress));
    assign context_capture_walk[egress] = read_done_walk & (walk_egress == PORT_BITS'(egress));

    psc_reader_context u_context (
      .clk             (clk),
      .rst_n           (rst_n),
      .reset_in_n      (reset_in_n),
      .start           (context_start[egress]),
      .start_held      (context_start_held[egress]),
      .held_sent       (context_held_sent[egress]),
      .held_sent_due   (context_held_sent_due[egress]),
      .start_head      (start_head),
      .start_tag       (start_tag),
      .grant           (context_grant[egress]),
      .grant_cell_end  (context_cell_end[egress]),
      .grant_frame_end (context_frame_end[egress]),
      .current_cell    (context_cell[egress]),
      .current_known   (context_known[egress]),
      .current_end     (context_end[egress]),
      .capture_head    (context_capture_head[egress]),
      .capture_walk    (context_capture_walk[egress]),
      .capture_target  (capture_target),
      .capture_tag     (capture_tag),
      .capture_entry   (read_entry),
      .open_valid      (open_valid),
      .open_cell       (open_cell),
      .hold_valid      (hold_valid),
      .hold_cell       (hold_cell),
      .walk_request    (context_walk_request[egress]),
      .walk_urgent     (context_walk_urgent[egress]),
      .walk_cell       (context_walk_cell[egress]),
      .walk_target     (context_walk_target[egress]),
      .walk_tag        (context_walk_tag[egress]),
      .walk_owed       (context_walk_owed[egress]),
      .walk_granted    (context_walk_granted[egress]),
      .start_can_wait  (context_can_wait[egress]),
      .head_request    (context_head_request[egress]),
      .head_due        (context_head_due[egress]),
      .head_cell       (context_head_cell[egress]),
      .head_tag        (context_head_tag[egress]),
      .report_count    (report_count[egress]),
      .report_end      (report_end[egress]),
      .report_tag      (report_tag[egress])
    );
  end

  // Head read of every frame start, or later for a next frame
  // A start for a context that reads a frame whose final beat is not counted waits while a walk is owed, and the
  // context keeps that final beat out of its report until the head read is sent. A waiting head read goes ahead of
  // every walk once a final beat waits for it, and otherwise after the owed walks. The lowest egress goes first.
  // The owed flags are registers, so these choices stay off the late walk requests.
  logic [PORTS-1:0]           held_choice;
  logic [PORT_BITS-1:0]       held_egress;
  logic [FRAME_TAG_BITS-1:0]  held_tag;

  assign start_defer = start_valid & context_can_wait[start_egress] & (context_walk_owed != '0);
  assign head_read = start_valid & !start_defer;
  assign head_read_cell = start_head;
  assign held_due = (context_head_request & context_head_due) != '0;
  assign held_choice = held_due ? context_head_request & context_head_due : context_head_request;
  assign held_onehot = held_choice & ~(held_choice - PORTS'(1));
  assign held_read = held_choice != '0;

  always_comb begin
    held_read_cell = '0;
    held_tag = '0;
    held_egress = '0;
    for (int egress = 0; egress < PORTS; egress++) begin
      if (held_onehot[egress]) begin
        held_read_cell = context_head_cell[egress];
        held_tag = context_head_tag[egress];
        held_egress = PORT_BITS'(egress);
      end
    end
  end

  // Walk reads, one per cycle, owed walks first, then walks refused in the last cycle, then urgent walks, then in
  // round robin
  // A walk is owed while its context's current frame holds at most two counted cells past the one being read,
  // and urgent while it holds at most one cell past it. An owed walk refused in the last cycle goes ahead of
  // one asked for afresh. The requests come late from the walk checks, so their order is worked out from
  // registered state and each request meets it in one AND-OR. The mask marks the contexts from the one after the
  // last grant on, and starts as all ones.
  logic [PORTS-1:0]            walk_mask;
  logic [PORTS-1:0]            walk_waited;
  logic [PORTS-1:0][PORTS-1:0] walk_ahead;
  logic [PORTS-1:0]            walk_onehot;
  logic [PORT_BITS-1:0]        walk_choice;
  logic [2:0]                  walk_choice_target;
  logic [FRAME_TAG_BITS-1:0]   walk_choice_tag;
  logic                        walk_any;

  always_comb begin
    for (int egress = 0; egress < PORTS; egress++) begin
      for (int other = 0; other < PORTS; other++) begin
        logic [3:0] rank_egress;
        logic [3:0] rank_other;
        rank_egress = {context_walk_owed[egress], walk_waited[egress], context_walk_urgent[egress], walk_mask[egress]};
        rank_other = {context_walk_owed[other], walk_waited[other], context_walk_urgent[other], walk_mask[other]};
        walk_ahead[egress][other] = (other != egress)
                                  & ((rank_other > rank_egress) | ((rank_other == rank_egress) & (other < egress)));
      end
    end
  end

  // Let a due held read pass the owed walks, which the read port then takes as other walks
  assign walk_any = context_walk_request != '0;
  assign walk_owed = ((context_walk_request & context_walk_owed) != '0) & !held_due;

  // Take each bit of the choice and of its cell as one OR over the contexts, so that it is built as a tree, not a chain
  logic [CELL_BITS-1:0][PORTS-1:0]      walk_cell_bits;
  logic [2:0][PORTS-1:0]                walk_target_bits;
  logic [FRAME_TAG_BITS-1:0][PORTS-1:0] walk_tag_bits;
  logic [PORT_BITS-1:0][PORTS-1:0]      walk_choice_bits;

  for (genvar egress = 0; egress < PORTS; egress++) begin : g_walk_onehot
    assign walk_onehot[egress] = context_walk_request[egress] & !(|(context_walk_request & walk_ahead[egress]));

    for (genvar bit_index = 0; bit_index < CELL_BITS; bit_index++) begin : g_cell
      assign walk_cell_bits[bit_index][egress] = context_walk_cell[egress][bit_index];
    end
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_target
      assign walk_target_bits[bit_index][egress] = context_walk_target[egress][bit_index];
    end
    for (genvar bit_index = 0; bit_index < FRAME_TAG_BITS; bit_index++) begin : g_tag
      assign walk_tag_bits[bit_index][egress] = context_walk_tag[egress][bit_index];
    end
    for (genvar bit_index = 0; bit_index < PORT_BITS; bit_index++) begin : g_choice
      assign walk_choice_bits[bit_index][egress] = 1'((egress >> bit_index) & 1);
    end
  end

  for (genvar bit_index = 0; bit_index < CELL_BITS; bit_index++) begin : g_walk_cell
    assign walk_cell[bit_index] = |(walk_onehot & walk_cell_bits[bit_index]);
  end
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_walk_target
    assign walk_choice_target[bit_index] = |(walk_onehot & walk_target_bits[bit_index]);
  end
  for (genvar bit_index = 0; bit_index < FRAME_TAG_BITS; bit_index++) begin : g_walk_tag
    assign walk_choice_tag[bit_index] = |(walk_onehot & walk_tag_bits[bit_index]);
  end
  for (genvar bit_index = 0; bit_index < PORT_BITS; bit_index++) begin : g_walk_choice
    assign walk_choice[bit_index] = |(walk_onehot & walk_choice_bits[bit_index]);
  end

  assign walk_request = walk_any;

  // Mark the contexts above the chosen one, or all of them after the last
  logic [PORTS-1:0] walk_mask_next;

  for (genvar egress = 0; egress < PORTS; egress++) begin : g_walk_mask
    assign walk_mask_next[egress] = walk_onehot[PORTS-1] | ((walk_onehot & PORTS'((1 << egress) - 1)) != '0);
  end

  for (genvar egress = 0; egress < PORTS; egress++) begin : g_walk_granted
    assign context_walk_granted[egress] = walk_granted & walk_onehot[egress];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_mask <= '1;
      walk_waited <= '0;
    end
    else begin
      walk_waited <= context_walk_request & context_walk_owed & ~context_walk_granted;
      if (walk_granted) begin
        walk_mask <= walk_mask_next;
      end
    end
    if (head_read) begin
      head_egress <= start_egress;
      head_tag <= start_tag;
    end
    else if (held_granted) begin
      head_egress <= held_egress;
      head_tag <= held_tag;
    end
    if (walk_granted) begin
      walk_egress <= walk_choice;
      walk_target <= walk_choice_target;
      walk_tag <= walk_choice_tag;
    end
  end

  // Bank reads
  logic [LANES-1:0][CELL_BITS-1:0] lane_cell;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_cell
    assign lane_cell[lane] = context_cell[grant_egress[lane]];
  end

  always_comb begin
    bank_read = '0;
    bank_read_cell = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant_valid[lane]) begin
        bank_read[grant_bank[lane]] = 1'b1;
        bank_read_cell[grant_bank[lane]] = lane_cell[lane];
      end
    end
  end

  // Free each cell whose last beat is read, on either lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_free
    assign free[lane] = grant_valid[lane] & grant_cell_end[lane];
    assign free_cell[lane] = lane_cell[lane];
  end

  // Select within each bank pair, banks 0 and 2 in one and banks 1 and 3 in the other
  // The banks block M1 to M4, so a beat must not cross from one pair's channel to the other, and each channel
  // has room for one beat. The read grants never give a source two reads of one parity in a cycle, so each pair
  // sends only the beat of its bank that is read, and the lane registers take it from the street.
  logic [1:0]                 pair_select;
  logic [1:0][BEAT_BITS-1:0]  pair_data;

  always_ff @(posedge clk) begin
    pair_select <= bank_read[3:2];
  end

  assign pair_data[0] = pair_select[0] ? bank_data[2] : bank_data[0];
  assign pair_data[1] = pair_select[1] ? bank_data[3] : bank_data[1];

  // Lane registers, with the byte count and last flag from the cell's link entry
  // The head cell's entry may still be on its way from the link RAM when its first beat is read, so it is taken from the read port then.
  logic [LANES-1:0]       side_valid;
  logic [LANES-1:0][1:0]  side_bank;
  logic [LANES-1:0][6:0]  side_end;
  logic [LANES-1:0]       lane_clock;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [PORT_BITS-1:0]       egress;
    logic                       last;

    assign egress = grant_egress[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        side_valid[lane] <= 1'b0;
      end
      else begin
        side_valid[lane] <= grant_valid[lane];
      end
      if (grant_valid[lane]) begin
        side_bank[lane] <= grant_bank[lane];
        side_end[lane] <= context_known[egress] ? context_end[egress] : read_entry[7:1];
      end
    end

    assign last = side_end[lane][6] & (side_end[lane][5:4] == side_bank[lane]);

    cell_icg u_icg (
      .clk         (clk),
      .enable      (side_valid[lane] | clock_enable_force),
      .test_enable (test_mode),
      .gated_clk   (lane_clock[lane])
    );

    always_ff @(posedge lane_clock[lane]) begin
      if (side_valid[lane]) begin
        lane_data[lane] <= pair_data[side_bank[lane][0]];
        lane_last[lane] <= last;
        lane_bytes[lane] <= last ? side_end[lane][3:0] : 4'hf;
      end
    end

    // Checks
    always_ff @(posedge clk) begin
      if (rst_n & reset_in_n & grant_valid[lane]) begin
        assert (context_known[egress] | context_capture_head[egress])
          else $error("lane %0d reads egress %0d without its link entry", lane, egress);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & reset_in_n) begin
      assert (!(grant_valid[0] & grant_valid[1] & (grant_bank[0][0] == grant_bank[1][0])))
        else $error("two reads in one bank pair");
      assert (!(start_valid & context_head_request[start_egress]))
        else $error("second start for egress %0d while its head read waits", start_egress);
    end
  end

endmodule
