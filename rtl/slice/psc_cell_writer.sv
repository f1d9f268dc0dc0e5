// Cell writer

module psc_cell_writer
  import psc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           reset_in_n,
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
  input  logic [LANES-1:0]               cell_freed,
  input  logic                           spill_high,

  input  logic [3:0]                     bank_read,
  output logic [3:0]                     bank_write,
  output logic [3:0][CELL_BITS-1:0]      bank_write_cell,
  output logic [3:0][BEAT_BITS-1:0]      bank_write_data,

  output logic                           link_write,
  output logic [CELL_BITS-1:0]           link_write_cell,
  output logic [LINK_ENTRY_BITS-1:0]     link_write_entry,
  output logic                           size_write,
  output logic [CELL_BITS-1:0]           size_write_cell,
  output logic [6:0]                     size_write_field,

  output logic                           open_valid,
  output logic [CELL_BITS-1:0]           open_cell,
  output logic [HOLD_SLOTS-1:0]          hold_valid,
  output logic [HOLD_SLOTS-1:0][CELL_BITS-1:0] hold_cell,
  output logic                           placed,
  output logic                           head_first,
  output logic                           head_last,
  output logic                           open_load_placed,
  output logic [HOLD_SLOTS-1:0]          hold_kept,
  output logic [HOLD_SLOTS-1:0]          hold_load_placed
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
  beat_t [1:0] buffer_entries;
  logic [1:0]  buffer_clock;
  beat_t       head;
  logic        place;

  // Keep each entry a register of its own, because the two are clocked by different gates
  for (genvar index = 0; index < 2; index++) begin : g_buffer
    beat_t buffer_entry;

    cell_icg u_icg (
      .clk         (clk),
      .enable      ((accept & (buffer_write == 1'(index))) | clock_enable_force),
      .test_enable (test_mode),
      .gated_clk   (buffer_clock[index])
    );

    always_ff @(posedge buffer_clock[index]) begin
      if (accept & (buffer_write == 1'(index))) begin
        buffer_entry <= '{first: pin_first, last: tlast, keep: tkeep, data: tdata};
      end
    end

    assign buffer_entries[index] = buffer_entry;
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

  assign head = buffer_entries[buffer_read];

  // Cells held back by the free list
  // A cell is reserved when the beat that needs it is accepted, so the count is exact at the pins.
  logic [8:0] free_cells;
  logic [8:0] free_cells_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= 9'(CELLS);
    end
    else begin
      free_cells <= free_cells_next;
    end
  end

  // TREADY and the free cell count for the next cycle
  // TVALID and TLAST come late from the pins, so both are worked out for no beat, a beat and a last beat, and they only pick the result.
  // The counts are stepped from registered values, so that the late place, queue pop and freed cells only select.
  logic [2:0]       ready_if;
  logic [2:0][8:0]  cells_if;
  logic             tready_next;
  logic [8:0]       free_plus;
  logic [8:0]       free_plus_two;
  logic [8:0]       free_minus;
  logic             freed_one;
  logic             freed_two;

  assign free_plus = free_cells + 9'd1;
  assign free_plus_two = free_cells + 9'd2;
  assign free_minus = free_cells - 9'd1;
  assign freed_one = ^cell_freed;
  assign freed_two = &cell_freed;

  always_comb begin
    logic       taken;
    logic       last;
    logic       first_after;
    logic [1:0] position_after;
    logic       queue_full_after;
    logic       buffer_room_after;
    logic       reserved;
    logic       cells_empty_after;

    for (int outcome = 0; outcome < 3; outcome++) begin
      taken = outcome != 0;
      last = outcome == 2;
      first_after = taken ? last : pin_first;
      position_after = taken ? (last ? 2'd0 : pin_position + 2'd1) : pin_position;
      queue_full_after = queue_pop ? (queue_entries + 3'(taken & pin_first) == 3'd5)
                                   : (queue_entries + 3'(taken & pin_first) == 3'd4);
      buffer_room_after = place ? (buffer_used + 2'(taken) - 2'd1 <= 2'd1)
                                : (buffer_used + 2'(taken) <= 2'd1);
      reserved = taken & (pin_first | ((pin_position == 2'd3) & !last));
      if (reserved) begin
        cells_if[outcome] = freed_two ? free_plus : (freed_one ? free_cells : free_minus);
        cells_empty_after = !freed_two & (freed_one ? (free_cells == '0) : (free_cells == 9'd1));
      end
      else begin
        cells_if[outcome] = freed_two ? free_plus_two : (freed_one ? free_plus : free_cells);
        cells_empty_after = !freed_two & !freed_one & (free_cells == '0);
      end
      ready_if[outcome] = built
                        & buffer_room_after
                        & !(first_after & queue_full_after)
                        & !((first_after | (position_after == 2'd3)) & cells_empty_after);
    end
  end

  assign tready_next = accept ? (tlast ? ready_if[2] : ready_if[1]) : ready_if[0];
  assign free_cells_next = accept ? (tlast ? cells_if[2] : cells_if[1]) : cells_if[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
    end
    else begin
      tready <= tready_next;
    end
  end

  // Place the oldest beat
  // The bank reads arrive late from the grants, so they only enter at the last gate of place, through a one-hot copy of the position.
  logic [1:0]            position;
  logic [3:0]            position_at;
  logic [3:0]            both_held;
  logic                  needs_cell;
  logic                  place_ready;
  logic                  hold_blocked;
  logic [CELL_BITS-1:0]  beat_cell;
  logic [3:0]            last_bytes;

  for (genvar bank = 0; bank < 4; bank++) begin : g_both_held
    assign both_held[bank] = hold_valid[2*bank] & hold_valid[2*bank+1];
  end

  assign needs_cell = head.first | (position_at[3] & !head.last);
  // Hold back a beat that finishes a cell while the size of a second cell or a backlog of freed cells waits for the write port
  assign place_ready = (buffer_used != '0) & (!needs_cell | alloc_available)
                     & !((size_write | spill_high) & (head.last | position_at[3]));
  assign hold_blocked = |(position_at & both_held & bank_read);
  assign place = place_ready & !hold_blocked;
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
  logic [HOLD_SLOTS-1:0]                 hold_valid_next;
  logic [HOLD_SLOTS-1:0]                 hold_clock;
  logic [HOLD_SLOTS-1:0][CELL_BITS-1:0]  hold_cell_next;
  logic [HOLD_SLOTS-1:0][BEAT_BITS-1:0]  hold_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int FIRST = 2 * bank;
    localparam int SECOND = 2 * bank + 1;

    logic beat_here;
    logic held_any;
    logic retire_first;
    logic retire_second;
    logic first_free;

    assign beat_here = place & position_at[bank];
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
    assign hold_load_placed[FIRST] = position_at[bank] & (held_any | bank_read[bank]) & first_free;
    assign hold_load_placed[SECOND] = position_at[bank] & (held_any | bank_read[bank]) & !first_free;
    assign hold_load[FIRST] = place & hold_load_placed[FIRST];
    assign hold_load[SECOND] = place & hold_load_placed[SECOND];
    assign hold_kept[FIRST] = hold_valid[FIRST] & !retire_first;
    assign hold_kept[SECOND] = hold_valid[SECOND] & !retire_second;
    assign hold_valid_next[FIRST] = hold_load[FIRST] | hold_kept[FIRST];
    assign hold_valid_next[SECOND] = hold_load[SECOND] | hold_kept[SECOND];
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
  assign link_write = place & (head.last | position_at[3]);
  assign link_write_cell = beat_cell;
  assign link_write_entry = head.last ? {8'd0, 1'b1, position, last_bytes, 1'b0}
                                      : {alloc_cell, 1'b0, 6'd0, 1'b0};

  // Size of the second cell in its head cell's entry
  // Bits 6 to 0 of a head entry that is not the last one are otherwise zero. They take {bytes less one, 1}
  // when the second cell is the last one and 2 when it is full, so a frame start learns both cells with one read.
  logic                 open_is_head;
  logic                 open_is_second;
  logic [CELL_BITS-1:0] frame_head;
  logic                 second_written;

  assign second_written = link_write & !head.first & open_is_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_is_head <= 1'b0;
      open_is_second <= 1'b0;
      size_write <= 1'b0;
    end
    else begin
      size_write <= second_written;
      if (place & head.first) begin
        open_is_head <= 1'b1;
        open_is_second <= 1'b0;
      end
      else if (place & position_at[3] & !head.last) begin
        open_is_head <= 1'b0;
        open_is_second <= open_is_head;
      end
    end
    if (place & head.first) begin
      frame_head <= alloc_cell;
    end
    if (second_written) begin
      size_write_cell <= frame_head;
      size_write_field <= head.last ? {position, last_bytes, 1'b1} : 7'd2;
    end
  end

  // Open cell and position
  logic                 open_valid_next;
  logic [CELL_BITS-1:0] open_cell_next;

  assign placed = place;
  assign head_first = head.first;
  assign head_last = head.last;
  assign open_load_placed = !head.last & needs_cell;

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
      position_at <= 4'b0001;
      open_valid <= 1'b0;
    end
    else begin
      open_valid <= open_valid_next;
      if (place) begin
        position <= (head.last | position_at[3]) ? 2'd0 : position + 2'd1;
        position_at <= (head.last | position_at[3]) ? 4'b0001 : {position_at[2:0], 1'b0};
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
    if (rst_n & reset_in_n) begin
      assert (!(accept & (buffer_used == 2'd2)))
        else $error("ingress beat accepted into a full buffer");
    end
  end

endmodule
