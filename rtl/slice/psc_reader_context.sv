// Reader context of one egress

module psc_reader_context
  import psc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           reset_in_n,

  input  logic                           start,
  input  logic                           start_held,
  input  logic                           held_sent,
  input  logic                           held_sent_due,
  input  logic [CELL_BITS-1:0]           start_head,
  input  logic [FRAME_TAG_BITS-1:0]      start_tag,

  input  logic                           grant,
  input  logic                           grant_cell_end,
  input  logic                           grant_frame_end,
  output logic [CELL_BITS-1:0]           current_cell,
  output logic                           current_known,
  output logic [6:0]                     current_end,

  input  logic                           capture_head,
  input  logic                           capture_walk,
  input  logic [2:0]                     capture_target,
  input  logic [FRAME_TAG_BITS-1:0]      capture_tag,
  input  logic [LINK_ENTRY_BITS-1:0]     capture_entry,

  input  logic                           open_valid,
  input  logic [CELL_BITS-1:0]           open_cell,
  input  logic [HOLD_SLOTS-1:0]          hold_valid,
  input  logic [HOLD_SLOTS-1:0][CELL_BITS-1:0] hold_cell,
  output logic                           walk_request,
  output logic                           walk_urgent,
  output logic [CELL_BITS-1:0]           walk_cell,
  output logic [2:0]                     walk_target,
  output logic [FRAME_TAG_BITS-1:0]      walk_tag,
  output logic                           walk_owed,
  input  logic                           walk_granted,
  output logic                           start_can_wait,
  output logic                           head_request,
  output logic                           head_due,
  output logic [CELL_BITS-1:0]           head_cell,
  output logic [FRAME_TAG_BITS-1:0]      head_tag,

  output logic [REPORT_BITS-1:0]         report_count,
  output logic                           report_end,
  output logic [FRAME_TAG_BITS-1:0]      report_tag
);

  localparam logic [2:0] NEXT_SECOND = 3'd4;

  // A cell whose link entry has been read: last flag and bytes less one
  typedef struct packed {
    logic [CELL_BITS-1:0] id;
    logic                 last;
    logic [5:0]           bytes;
  } cell_t;

  // The newest cell of a frame is the only one whose entry can still be missing
  // Its size can be known ahead of its entry, from the head entry, and is counted once the cell is in the banks.
  // A cell that is not the frame's last is then counted less its last beat, because the grant of that beat frees
  // the cell, and the beat is added when the entry that names the next cell has been read.
  typedef struct packed {
    logic                 known;
    logic                 pending;
    logic                 sized;
    logic                 counted;
    logic                 last;
    logic [CELL_BITS-1:0] next;
  } tail_t;

  localparam tail_t TAIL_EMPTY = '{known: 1'b0, pending: 1'b0, sized: 1'b0, counted: 1'b0, last: 1'b0, next: '0};
  localparam tail_t TAIL_READING = '{known: 1'b0, pending: 1'b1, sized: 1'b0, counted: 1'b0, last: 1'b0, next: '0};

  typedef struct packed {
    logic                      active;
    logic [FRAME_TAG_BITS-1:0] tag;
    logic [REPORT_BITS-1:0]    readable;
    logic                      ended;
  } frame_t;

  function automatic logic [2:0] cell_beats(input logic last, input logic [5:0] bytes);
    return last ? 3'(bytes[5:4]) + 3'd1 : 3'd4;
  endfunction

  function automatic logic ready(input logic [CELL_BITS-1:0] id,
                                 input logic open_valid_in,
                                 input logic [CELL_BITS-1:0] open_cell_in,
                                 input logic [HOLD_SLOTS-1:0] hold_valid_in,
                                 input logic [HOLD_SLOTS-1:0][CELL_BITS-1:0] hold_cell_in);
    logic result;
    result = !(open_valid_in & (open_cell_in == id));
    for (int slot = 0; slot < HOLD_SLOTS; slot++) begin
      if (hold_valid_in[slot] & (hold_cell_in[slot] == id)) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  // Current frame: up to four cells in a ring, read from the oldest
  frame_t     current;
  cell_t      ring [4];
  tail_t      tail;
  logic [2:0] ring_read;
  logic [2:0] ring_write;
  logic [2:0] ring_tail;
  logic [2:0] ring_used;

  assign ring_tail = ring_write - 3'd1;
  assign ring_used = ring_write - ring_read;

  // Final beat of the current frame held back from the report until the next frame's held head read is sent
  logic final_withheld;
  logic upcoming_late;

  // Next frame: its head and second cell
  frame_t     upcoming;
  cell_t      upcoming_head;
  tail_t      upcoming_head_tail;
  cell_t      upcoming_second;
  tail_t      upcoming_second_tail;
  logic       upcoming_second_valid;

  // Ask for the entry of the newest cell once the writer is done with it
  logic current_walk;
  logic upcoming_walk;
  logic tail_ready;
  logic count_tail;

  assign current_walk = current.active & (ring_write != ring_read) & !tail.known & !tail.pending
                      & !(tail.counted & tail.last);
  assign upcoming_walk = upcoming.active & upcoming_second_valid & !upcoming_second_tail.known
                       & !upcoming_second_tail.pending & !(upcoming_second_tail.sized & upcoming_second_tail.last);

  // Keep a copy of the newest cell of the ring, so that the walk check starts from a register
  // Second copies of it and of the next frame's second cell feed only the check, which is made once on the
  // cell of the walk that would be asked for, so that the writer's cells load one compare per context.
  logic [CELL_BITS-1:0] tail_cell;
  logic [CELL_BITS-1:0] tail_cell_check;
  logic [CELL_BITS-1:0] upcoming_second_check;
  logic                 walk_ready;

  assign walk_cell = current_walk ? tail_cell : upcoming_second.id;
  assign walk_ready = ready(current_walk ? tail_cell_check : upcoming_second_check,
                            open_valid, open_cell, hold_valid, hold_cell);
  assign walk_tag = current_walk ? current.tag : upcoming.tag;
  assign walk_target = current_walk ? {1'b0, ring_tail[1:0]} : NEXT_SECOND;
  assign tail_ready = current_walk & walk_ready;
  assign walk_request = current_walk ? walk_ready & !(tail.sized & tail.last) : upcoming_walk & walk_ready;

  // Mark the walk of a frame with at most one cell past the one being read
  assign walk_urgent = current_walk & (ring_used <= 3'd2);

  // Count a sized newest cell once it is in the banks
  assign count_tail = current_walk & tail.sized & !tail.counted & tail_ready;

  // Cell under the read position
  assign current_cell = ring[ring_read[1:0]].id;
  assign current_known = (ring_read != ring_tail) | tail.sized;
  assign current_end = {ring[ring_read[1:0]].last, ring[ring_read[1:0]].bytes};

  // Next state
  frame_t     current_next;
  cell_t      ring_next [4];
  tail_t      tail_next;
  logic [2:0] ring_read_next;
  logic [2:0] ring_write_next;
  frame_t     upcoming_next;
  cell_t      upcoming_head_next;
  tail_t      upcoming_head_tail_next;
  cell_t      upcoming_second_next;
  tail_t      upcoming_second_tail_next;
  logic       upcoming_second_valid_next;
  logic       final_withheld_next;
  logic       upcoming_late_next;
  logic       walk_owed_next;
  logic       start_can_wait_next;
  logic       closing_next;
  logic       closing;
  logic [1:0] cells_in;
  logic [1:0] cells_in_next;
  logic       released;
  logic       head_in;
  logic       hold_final;

  assign released = grant & grant_frame_end;
  assign head_in = capture_head & upcoming.active & (upcoming.tag == capture_tag);
  assign hold_final = (upcoming_late & !held_sent) | start_held;

  always_comb begin
    logic                 to_upcoming;
    logic                 to_current;
    logic                 taken;
    logic [2:0]           beats;
    logic                 current_size_seen;
    logic                 upcoming_size_seen;
    logic [2:0]           tail_beats;
    logic [2:0]           used_next;

    current_next = current;
    ring_next = ring;
    tail_next = tail;
    ring_read_next = ring_read;
    ring_write_next = ring_write;
    upcoming_next = upcoming;
    upcoming_head_next = upcoming_head;
    upcoming_head_tail_next = upcoming_head_tail;
    upcoming_second_next = upcoming_second;
    upcoming_second_tail_next = upcoming_second_tail;
    upcoming_second_valid_next = upcoming_second_valid;
    final_withheld_next = final_withheld;
    upcoming_late_next = upcoming_late;
    cells_in_next = cells_in;

    // Mark the walk that was sent
    if (walk_granted) begin
      if (walk_target == NEXT_SECOND) begin
        upcoming_second_tail_next.pending = 1'b1;
      end
      else begin
        tail_next.pending = 1'b1;
      end
    end

    // Count the newest cell from the size that came with the head entry, a full cell less its last beat
    // A walk or head read of the newest cell is never in flight while its size is counted, so this and the
    // capture below never add in the same cycle.
    tail_beats = cell_beats(tail.last, ring[ring_tail[1:0]].bytes);
    if (count_tail) begin
      if (!tail.last | hold_final) begin
        current_next.readable = current.readable + REPORT_BITS'(tail_beats - 3'd1);
      end
      else begin
        current_next.readable = current.readable + REPORT_BITS'(tail_beats);
      end
      current_next.ended = current.ended | (tail.last & !hold_final);
      final_withheld_next = tail.last & hold_final;
      tail_next.counted = 1'b1;
    end

    // Add the held final beat as the next frame's head read is sent
    // The head entry is on the read port in the cycle after its read is sent, ahead of the earliest grant of the
    // next frame's first beat, which follows the final beat counted now by four cycles or more.
    if (final_withheld & held_sent_due) begin
      current_next.readable = current.readable + REPORT_BITS'(1);
      current_next.ended = 1'b1;
      final_withheld_next = 1'b0;
    end
    if (held_sent) begin
      upcoming_late_next = 1'b0;
    end

    // Take a link entry, following the frame if it has moved up since the read
    taken = capture_head | capture_walk;
    to_upcoming = upcoming.active & (upcoming.tag == capture_tag);
    to_current = current.active & (current.tag == capture_tag);
    beats = cell_beats(capture_entry[7], capture_entry[6:1]);
    current_size_seen = 1'b0;
    upcoming_size_seen = 1'b0;
    if (taken & to_upcoming & (capture_head | (capture_target == NEXT_SECOND))) begin
      if (capture_head) begin
        upcoming_head_next.last = capture_entry[7];
        upcoming_head_next.bytes = capture_entry[6:1];
        upcoming_head_tail_next = '{known: 1'b1, pending: 1'b0, sized: 1'b1, counted: 1'b1,
                                    last: capture_entry[7], next: capture_entry[15:8]};
        upcoming_size_seen = !capture_entry[7] & (capture_entry[6:0] != '0);
      end
      else begin
        upcoming_second_next.last = capture_entry[7];
        upcoming_second_next.bytes = capture_entry[6:1];
        upcoming_second_tail_next = '{known: 1'b1, pending: 1'b0, sized: 1'b1, counted: 1'b1,
                                      last: capture_entry[7], next: capture_entry[15:8]};
      end
      upcoming_next.readable = upcoming.readable + REPORT_BITS'(beats);
      upcoming_next.ended = upcoming.ended | capture_entry[7];
    end
    else if (taken & to_current) begin
      ring_next[ring_tail[1:0]].last = capture_entry[7];
      ring_next[ring_tail[1:0]].bytes = capture_entry[6:1];
      tail_next = '{known: 1'b1, pending: 1'b0, sized: 1'b1, counted: 1'b1,
                    last: capture_entry[7], next: capture_entry[15:8]};
      if (tail.counted) begin
        current_next.readable = current.readable + REPORT_BITS'(1);
      end
      else if (capture_entry[7] & hold_final) begin
        current_next.readable = current.readable + REPORT_BITS'(beats - 3'd1);
        final_withheld_next = 1'b1;
      end
      else begin
        current_next.readable = current.readable + REPORT_BITS'(beats);
        current_next.ended = current.ended | capture_entry[7];
      end
      current_size_seen = capture_head & !capture_entry[7] & (capture_entry[6:0] != '0);
    end

    // Read a beat
    if (grant & grant_cell_end) begin
      ring_read_next = ring_read + 3'd1;
    end
    if (released) begin
      current_next.active = 1'b0;
    end

    // Find the second cell of the next frame, with its size when the head entry carried it
    if (upcoming_next.active & upcoming_head_tail_next.known & !upcoming_head_next.last & !upcoming_second_valid) begin
      upcoming_second_next.id = upcoming_head_tail_next.next;
      upcoming_second_tail_next = TAIL_EMPTY;
      if (upcoming_size_seen) begin
        upcoming_second_next.last = capture_entry[0];
        upcoming_second_next.bytes = capture_entry[6:1];
        upcoming_second_tail_next.sized = 1'b1;
        upcoming_second_tail_next.last = capture_entry[0];
      end
      upcoming_second_valid_next = 1'b1;
    end

    // Move the next frame up, or start a frame
    if (!current.active | released) begin
      if (upcoming.active) begin
        current_next = upcoming_next;
        ring_next[0] = upcoming_head_next;
        ring_next[1] = upcoming_second_next;
        tail_next = upcoming_second_valid_next ? upcoming_second_tail_next : upcoming_head_tail_next;
        ring_read_next = '0;
        ring_write_next = upcoming_second_valid_next ? 3'd2 : 3'd1;
        cells_in_next = upcoming_second_valid_next ? 2'd2 : 2'd1;
        upcoming_next.active = 1'b0;
        final_withheld_next = 1'b0;
        upcoming_late_next = 1'b0;
      end
      else if (start) begin
        current_next = '{active: 1'b1, tag: start_tag, readable: '0, ended: 1'b0};
        ring_next[0].id = start_head;
        tail_next = TAIL_READING;
        ring_read_next = '0;
        ring_write_next = 3'd1;
        cells_in_next = 2'd1;
        final_withheld_next = 1'b0;
      end
    end

    // Walk on along the current frame, from an entry taken in this cycle too
    else if ((ring_write - ring_read != 3'd4) & (ring_write != ring_read)
             & tail_next.known & !ring_next[ring_tail[1:0]].last) begin
      ring_next[ring_write[1:0]].id = tail_next.next;
      tail_next = TAIL_EMPTY;
      if (current_size_seen) begin
        ring_next[ring_write[1:0]].last = capture_entry[0];
        ring_next[ring_write[1:0]].bytes = capture_entry[6:1];
        tail_next.sized = 1'b1;
        tail_next.last = capture_entry[0];
      end
      ring_write_next = ring_write + 3'd1;
      cells_in_next = (cells_in == 2'd3) ? 2'd3 : cells_in + 2'd1;
    end

    // Hold a start behind the current frame
    if (start & ((current.active & !released) | upcoming.active)) begin
      upcoming_next = '{active: 1'b1, tag: start_tag, readable: '0, ended: 1'b0};
      upcoming_head_next.id = start_head;
      upcoming_head_tail_next = TAIL_READING;
      upcoming_second_valid_next = 1'b0;
      upcoming_late_next = start_held;
    end

    // Owe a walk to a frame with at most two counted cells past the one being read
    used_next = ring_write_next - ring_read_next;
    walk_owed_next = current_next.active & (used_next != '0) & !tail_next.known & !tail_next.pending
                   & !tail_next.last & !((used_next == 3'd4) & tail_next.counted);

    // Let the next frame's head read wait while the current frame has a third cell and its final beat is not counted
    // The final beat then stays out of the report until the read is sent, so the switch core cannot reach the next
    // frame's first beat before the head entry arrives. A third cell puts the final beat at beat 8 or later, whose
    // deadline leaves room for the wait, and beyond the first four beats, which are granted without a report.
    start_can_wait_next = current_next.active & !current_next.ended & !final_withheld_next & !upcoming_next.active
                          & ((cells_in_next == 2'd3)
                             | ((cells_in_next == 2'd2) & (tail_next.known | tail_next.sized) & !tail_next.last));

    // Mark a frame whose newest cell may be its last, with at most one cell before it past the one being read
    closing_next = (used_next <= 3'd2) & !((tail_next.known | tail_next.sized) & !tail_next.last);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= '0;
      upcoming <= '0;
      tail <= '0;
      upcoming_head_tail <= '0;
      upcoming_second_tail <= '0;
      ring_read <= '0;
      ring_write <= '0;
      upcoming_second_valid <= 1'b0;
      final_withheld <= 1'b0;
      upcoming_late <= 1'b0;
      walk_owed <= 1'b0;
      start_can_wait <= 1'b0;
      closing <= 1'b0;
      cells_in <= '0;
    end
    else begin
      current <= current_next;
      upcoming <= upcoming_next;
      tail <= tail_next;
      upcoming_head_tail <= upcoming_head_tail_next;
      upcoming_second_tail <= upcoming_second_tail_next;
      ring_read <= ring_read_next;
      ring_write <= ring_write_next;
      upcoming_second_valid <= upcoming_second_valid_next;
      final_withheld <= final_withheld_next;
      upcoming_late <= upcoming_late_next;
      walk_owed <= walk_owed_next;
      start_can_wait <= start_can_wait_next;
      closing <= closing_next;
      cells_in <= cells_in_next;
    end
    ring <= ring_next;
    tail_cell <= ring_next[rst_n ? 2'(ring_write_next - 3'd1) : 2'd3].id;
    tail_cell_check <= ring_next[rst_n ? 2'(ring_write_next - 3'd1) : 2'd3].id;
    upcoming_second_check <= upcoming_second_next.id;
    upcoming_head <= upcoming_head_next;
    upcoming_second <= upcoming_second_next;
  end

  // Ask for the held head read, ahead of the walks once the final beat waits for it or may soon
  assign head_request = upcoming_late;
  assign head_due = final_withheld | (closing & !walk_owed);
  assign head_cell = upcoming_head.id;
  assign head_tag = upcoming.tag;

  assign report_count = current.readable;
  assign report_end = current.ended;
  assign report_tag = current.tag;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n & reset_in_n) begin
      assert (!(start & current.active & !released & upcoming.active))
        else $error("reader context got a third frame");
      assert (!(grant & !current.active))
        else $error("grant for an idle reader context");
      assert (!(count_tail & (capture_head | capture_walk) & current.active & (current.tag == capture_tag)))
        else $error("reader context counted a cell twice in one cycle");
      assert (!(capture_walk & current.active & (current.tag == capture_tag)
                & !(upcoming.active & (upcoming.tag == capture_tag) & (capture_target == NEXT_SECOND)) & tail.sized
                & !tail.known & ((tail.last != capture_entry[7])
                                 | (tail.last & (ring[ring_tail[1:0]].bytes != capture_entry[6:1])))))
        else $error("second cell size in the head entry differs from the cell's own entry");
      assert (!(grant & grant_cell_end & !grant_frame_end & (ring_used == 3'd1) & !tail.known))
        else $error("reader context freed a cell before reading the entry that names the next cell");
      assert (!(grant & grant_frame_end & upcoming_late))
        else $error("reader context ended a frame before the next frame's head entry was read");
    end
  end

endmodule
