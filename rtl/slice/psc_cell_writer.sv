// Cell writer

module psc_cell_writer
  import psc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           clock_enable_force,
  input  logic                           built,

  input  logic [BEAT_BITS-1:0]           tdata,
  input  logic [BEAT_BYTES-1:0]          tkeep,
  input  logic                           tlast,
  input  logic                           tvalid,
  output logic                           tready,
  output logic                           accept_first,

  input  logic [2:0]                     queue_entries,
  input  logic                           queue_pop,
  output logic                           head_placed,
  output logic [CELL_BITS-1:0]           head_cell,
  output logic                           frame_ended,
  output logic                           frame_length_valid,
  output logic [LENGTH_BITS-1:0]         frame_length,

  input  logic                           alloc_available,
  input  logic [CELL_BITS-1:0]           alloc_cell,
  output logic                           allocate,
  input  logic                           cell_freed,

  input  logic [3:0]                     bank_read,
  output logic [3:0]                     bank_write,
  output logic [3:0][CELL_BITS-1:0]      bank_write_cell,
  output logic [3:0][BEAT_BITS-1:0]      bank_write_data,

  output logic                           link_write,
  output logic [CELL_BITS-1:0]           link_write_cell,
  output logic [LINK_ENTRY_BITS-1:0]     link_write_entry,

  output logic                           open_valid,
  output logic [CELL_BITS-1:0]           open_cell,
  output logic [HOLD_SLOTS-1:0]          hold_valid,
  output logic [HOLD_SLOTS-1:0][CELL_BITS-1:0] hold_cell,
  output logic                           open_valid_next,
  output logic [CELL_BITS-1:0]           open_cell_next,
  output logic [HOLD_SLOTS-1:0]          hold_valid_next,
  output logic [HOLD_SLOTS-1:0][CELL_BITS-1:0] hold_cell_next
);

  typedef struct packed {
    logic                  first;
    logic                  last;
    logic [BEAT_BYTES-1:0] keep;
    logic [BEAT_BITS-1:0]  data;
  } beat_t;

  // Ingress acceptance
  logic accept;
  logic pin_first;
  logic [1:0] pin_position;

  assign accept = tvalid & tready;
  assign accept_first = accept & pin_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_first <= 1'b1;
      pin_position <= '0;
    end
    else if (accept) begin
      pin_first <= tlast;
      pin_position <= tlast ? 2'd0 : pin_position + 2'd1;
    end
  end

  // Two-entry ingress buffer
  logic [1:0]  buffer_used;
  logic        buffer_read;
  logic        buffer_write;
  beat_t       buffer_entry [2];
  logic [1:0]  buffer_clock;
  beat_t       head;
  logic        place;

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    cell_icg u_icg (
      .clk         (clk),
      .enable      ((accept & (buffer_write == 1'(index))) | clock_enable_force),
      .test_enable (test_mode),
      .gated_clk   (buffer_clock[index])
    );

    always_ff @(posedge buffer_clock[index]) begin
      if (accept & (buffer_write == 1'(index))) begin
        buffer_entry[index] <= '{first: pin_first, last: tlast, keep: tkeep, data: tdata};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_used <= '0;
      buffer_read <= 1'b0;
      buffer_write <= 1'b0;
    end
    else begin
      buffer_used <= buffer_used + 2'(accept) - 2'(place);
      buffer_read <= buffer_read ^ place;
      buffer_write <= buffer_write ^ accept;
    end
  end

  assign head = buffer_entry[buffer_read];

  // Cells held back by the free list
  // A cell is reserved when the beat that needs it is accepted, so the count is exact at the pins.
  logic       reserve;
  logic [8:0] free_cells;
  logic [8:0] free_cells_next;

  assign reserve = accept & (pin_first | ((pin_position == 2'd3) & !tlast));
  assign free_cells_next = free_cells - 9'(reserve) + 9'(cell_freed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= 9'(CELLS);
    end
    else begin
      free_cells <= free_cells_next;
    end
  end

  // TREADY for the next cycle
  logic       first_next;
  logic [1:0] position_next;
  logic [2:0] queue_entries_next;
  logic [1:0] buffer_used_next;
  logic       tready_next;

  assign first_next = accept ? tlast : pin_first;
  assign position_next = accept ? (tlast ? 2'd0 : pin_position + 2'd1) : pin_position;
  assign queue_entries_next = queue_entries + 3'(accept_first) - 3'(queue_pop);
  assign buffer_used_next = buffer_used + 2'(accept) - 2'(place);
  assign tready_next = built
                     & (buffer_used_next <= 2'd1)
                     & !(first_next & (queue_entries_next == 3'd4))
                     & !((first_next | (position_next == 2'd3)) & (free_cells_next == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
    end
    else begin
      tready <= tready_next;
    end
  end

  // Place the oldest beat
  logic [1:0]            position;
  logic                  needs_cell;
  logic                  hold_blocked;
  logic [CELL_BITS-1:0]  beat_cell;
  logic [3:0]            last_bytes;

  assign needs_cell = head.first | ((position == 2'd3) & !head.last);
  assign hold_blocked = hold_valid[2*position] & hold_valid[2*position+1] & bank_read[position];
  assign place = (buffer_used != '0) & !hold_blocked & (!needs_cell | alloc_available);
  assign allocate = place & needs_cell;
  assign beat_cell = head.first ? alloc_cell : open_cell;

  always_comb begin
    last_bytes = '0;
    for (int bit_index = 0; bit_index < BEAT_BYTES; bit_index++) begin
      if (head.keep[bit_index]) begin
        last_bytes = 4'(bit_index);
      end
    end
  end

  // Bank writes, held beats first
  // Each bank holds two beats, because a frame that ends in a bank is followed by one that starts in bank 0.
  logic [HOLD_SLOTS-1:0]                 hold_load;
  logic [HOLD_SLOTS-1:0]                 hold_clock;
  logic [HOLD_SLOTS-1:0][BEAT_BITS-1:0]  hold_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int FIRST = 2 * bank;
    localparam int SECOND = 2 * bank + 1;

    logic beat_here;
    logic held_any;
    logic retire_first;
    logic retire_second;
    logic first_free;

    assign beat_here = place & (position == 2'(bank));
    assign held_any = hold_valid[FIRST] | hold_valid[SECOND];
    assign bank_write[bank] = !bank_read[bank] & (held_any | beat_here);
    assign bank_write_data[bank] = hold_valid[FIRST] ? hold_data[FIRST]
                                 : hold_valid[SECOND] ? hold_data[SECOND] : head.data;
    assign bank_write_cell[bank] = hold_valid[FIRST] ? hold_cell[FIRST]
                                 : hold_valid[SECOND] ? hold_cell[SECOND] : beat_cell;

    // Retire the first held beat, else the second, and keep a new beat that cannot go straight in
    assign retire_first = !bank_read[bank] & hold_valid[FIRST];
    assign retire_second = !bank_read[bank] & !hold_valid[FIRST] & hold_valid[SECOND];
    assign first_free = !hold_valid[FIRST] | retire_first;
    assign hold_load[FIRST] = beat_here & (held_any | bank_read[bank]) & first_free;
    assign hold_load[SECOND] = beat_here & (held_any | bank_read[bank]) & !first_free;
    assign hold_valid_next[FIRST] = hold_load[FIRST] | (hold_valid[FIRST] & !retire_first);
    assign hold_valid_next[SECOND] = hold_load[SECOND] | (hold_valid[SECOND] & !retire_second);
  end

  for (genvar slot = 0; slot < HOLD_SLOTS; slot++) begin : g_hold
    assign hold_cell_next[slot] = hold_load[slot] ? beat_cell : hold_cell[slot];

    cell_icg u_icg (
      .clk         (clk),
      .enable      (hold_load[slot] | clock_enable_force),
      .test_enable (test_mode),
      .gated_clk   (hold_clock[slot])
    );

    always_ff @(posedge hold_clock[slot]) begin
      if (hold_load[slot]) begin
        hold_data[slot] <= head.data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end
    else begin
      hold_valid <= hold_valid_next;
    end
    hold_cell <= hold_cell_next;
  end

  // Link entry of each finished cell
  assign link_write = place & (head.last | (position == 2'd3));
  assign link_write_cell = beat_cell;
  assign link_write_entry = head.last ? {8'd0, 1'b1, position, last_bytes, 1'b0}
                                      : {alloc_cell, 1'b0, 6'd0, 1'b0};

  // Open cell and position
  always_comb begin
    open_valid_next = open_valid;
    open_cell_next = open_cell;
    if (place) begin
      if (head.last) begin
        open_valid_next = 1'b0;
      end
      else if (needs_cell) begin
        open_valid_next = 1'b1;
        open_cell_next = alloc_cell;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      open_valid <= 1'b0;
    end
    else begin
      open_valid <= open_valid_next;
      if (place) begin
        position <= (head.last | (position == 2'd3)) ? 2'd0 : position + 2'd1;
      end
    end
    open_cell <= open_cell_next;
  end

  // Frame length
  // The count saturates past the descriptor's 14 bits, and such a frame is offered with length 0.
  logic [LENGTH_BITS:0] frame_bytes;
  logic [LENGTH_BITS:0] frame_bytes_next;
  logic [LENGTH_BITS:0] frame_bytes_base;

  assign frame_bytes_base = head.first ? '0 : frame_bytes;

  always_comb begin
    if (frame_bytes_base[LENGTH_BITS]) begin
      frame_bytes_next = frame_bytes_base;
    end
    else if (head.last) begin
      frame_bytes_next = frame_bytes_base + (LENGTH_BITS+1)'(last_bytes) + 1'b1;
    end
    else begin
      frame_bytes_next = frame_bytes_base + (LENGTH_BITS+1)'(BEAT_BYTES);
    end
  end

  always_ff @(posedge clk) begin
    if (place) begin
      frame_bytes <= frame_bytes_next;
    end
  end

  assign head_placed = place & head.first;
  assign head_cell = alloc_cell;
  assign frame_ended = place & head.last;
  assign frame_length_valid = !frame_bytes_next[LENGTH_BITS];
  assign frame_length = frame_bytes_next[LENGTH_BITS-1:0];

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept & (buffer_used == 2'd2)))
        else $error("ingress beat accepted into a full buffer");
    end
  end

endmodule
