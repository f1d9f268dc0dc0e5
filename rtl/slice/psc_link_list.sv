// Free and link list

module psc_link_list
  import psc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reset_in_n,
  output logic                         built,
  output logic                         built_status,

  input  logic                         writer_write,
  input  logic [CELL_BITS-1:0]         writer_cell,
  input  logic [LINK_ENTRY_BITS-1:0]   writer_entry,
  input  logic                         size_write,
  input  logic [CELL_BITS-1:0]         size_cell,
  input  logic [6:0]                   size_field,

  input  logic                         allocate,
  output logic                         alloc_available,
  output logic [CELL_BITS-1:0]         alloc_cell,

  input  logic [LANES-1:0]             free,
  input  logic [LANES-1:0][CELL_BITS-1:0] free_cell,
  output logic                         spill_high,

  input  logic                         head_read,
  input  logic [CELL_BITS-1:0]         head_read_cell,
  input  logic                         held_read,
  input  logic [CELL_BITS-1:0]         held_read_cell,
  output logic                         held_granted,
  input  logic                         walk_request,
  input  logic                         walk_owed,
  input  logic [CELL_BITS-1:0]         walk_cell,
  output logic                         walk_granted,

  output logic                         read_done_head,
  output logic                         read_done_walk,
  output logic [LINK_ENTRY_BITS-1:0]   read_entry
);

  localparam int PREFETCH = 4;
  localparam int SPILL = 8;

  // Build the free list after reset, four entries per word
  logic [6:0] build_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_word <= '0;
      built <= 1'b0;
    end
    else if (!build_word[6]) begin
      build_word <= build_word + 7'd1;
    end
    else begin
      built <= 1'b1;
    end
  end

  // Drive the status pin from a copy of built, so that the copy can sit by the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      built_status <= 1'b0;
    end
    else if (build_word[6]) begin
      built_status <= 1'b1;
    end
  end

  // Cells ready for the writer
  logic [CELL_BITS-1:0] prefetch [PREFETCH];
  logic [2:0]           prefetch_used;
  logic [1:0]           prefetch_first;
  logic                 prefetch_push;
  logic [CELL_BITS-1:0] prefetch_push_cell;
  logic                 prefetch_room;

  assign alloc_available = prefetch_used != '0;
  assign alloc_cell = prefetch[prefetch_first];
  // Work out the room for both outcomes of allocate, which comes late from the writer
  logic [1:0] room_if;

  assign room_if[0] = prefetch_used < 3'(PREFETCH);
  assign room_if[1] = (prefetch_used != '0) & (prefetch_used <= 3'(PREFETCH));
  assign prefetch_room = room_if[allocate];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_used <= '0;
      prefetch_first <= '0;
    end
    else begin
      prefetch_used <= prefetch_used + 3'(prefetch_push) - 3'(allocate);
      prefetch_first <= prefetch_first + 2'(allocate);
    end
    if (prefetch_push) begin
      prefetch[2'(prefetch_first + 2'(prefetch_used))] <= prefetch_push_cell;
    end
  end

  // Freed cells, up to one per lane
  // The first goes to the writer while it has room, and the other to the spill queue.
  logic                 free_any;
  logic                 free_both;
  logic [CELL_BITS-1:0] first_freed_cell;

  assign free_any = |free;
  assign free_both = &free;
  assign first_freed_cell = free[0] ? free_cell[0] : free_cell[1];

  // Freed cells that wait for the tail of the free list
  logic [CELL_BITS-1:0] spill [SPILL];
  logic [3:0]           spill_used;
  logic [2:0]           spill_first;
  logic [2:0]           spill_newest;
  logic [2:0]           spill_tail;
  logic [1:0]           spill_push;
  logic [CELL_BITS-1:0] spill_push_cell;
  logic                 spill_pop;
  logic                 spill_move;

  assign spill_push = prefetch_room ? 2'(free_both) : 2'(free[0]) + 2'(free[1]);
  assign spill_push_cell = prefetch_room ? free_cell[1] : first_freed_cell;
  assign spill_newest = spill_first + 3'(spill_used) - 3'd1;
  assign spill_tail = spill_first + 3'(spill_used);
  // The writer holds back its link writes from five cells on. The frees can outrun the appends by two cells after
  // that, and a last link write and its size write take two more cycles from the appends, so at most eight are used.
  assign spill_high = spill_used >= 4'(SPILL - 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_used <= '0;
      spill_first <= '0;
    end
    else begin
      spill_used <= spill_used + 4'(spill_push) - 4'(spill_pop) - 4'(spill_move);
      spill_first <= spill_first + 3'(spill_pop);
    end
    if (spill_push != '0) begin
      spill[spill_tail] <= spill_push_cell;
    end
    if (spill_push == 2'd2) begin
      spill[spill_tail + 3'd1] <= free_cell[1];
    end
  end

  // Free list in the link RAM, with a fetch from its head
  // The next head comes straight from the RAM in the cycle after a fetch, so fetches can follow each other.
  logic [CELL_BITS-1:0]       chain_head;
  logic [CELL_BITS-1:0]       chain_tail;
  logic [8:0]                 chain_used;
  logic                       fetch_pending;
  logic [CELL_BITS-1:0]       chain_head_now;
  logic                       fetch;
  logic                       fetch_read;
  logic                       append;
  logic [CELL_BITS-1:0]       append_cell;
  logic [LINK_ENTRY_BITS-1:0] entry_now;

  logic                       chain_empty;
  logic                       chain_single;

  assign chain_empty = chain_used == '0;
  assign chain_single = chain_used == 9'd1;
  assign chain_head_now = fetch_pending ? entry_now[15:8] : chain_head;
  assign fetch_read = fetch & !chain_empty & !chain_single;
  assign append_cell = spill[spill_first];

  // Choose the read for both outcomes of allocate, and take the right one last
  // The order is a head read that cannot wait, an owed walk, a held head read, an urgent fetch, other walks and
  // then other fetches. The walk request and its cell come late from the reader's checks, so the head reads and
  // the fetch share the early address and the walk cell enters at the last gate.
  logic                        read_enable;
  logic [CELL_BITS-1:0]        read_cell;
  logic [CELL_BITS-1:0]        early_cell;
  logic                        fetch_urgent;
  logic [1:0]                  fetch_able_if;
  logic                        fetch_able;
  logic                        fetch_if_walk;

  assign fetch_urgent = prefetch_used < 3'd2;

  for (genvar outcome = 0; outcome < 2; outcome++) begin : g_fetch_able
    assign fetch_able_if[outcome] = !head_read & !held_read & built & !chain_empty & !free_any & room_if[outcome]
                                  & (spill_used == '0);
  end

  assign fetch_able = fetch_able_if[allocate];
  assign fetch_if_walk = fetch_able & fetch_urgent;
  assign fetch = walk_request ? fetch_if_walk & !walk_owed : fetch_able;
  assign held_granted = held_read & !head_read & !walk_owed;
  assign walk_granted = walk_request & !head_read & (walk_owed | (!held_read & !fetch_if_walk));
  assign early_cell = head_read ? head_read_cell : held_read ? held_read_cell : chain_head_now;
  assign read_cell = walk_granted ? walk_cell : early_cell;

  assign read_enable = head_read | held_granted | fetch_read | walk_granted;

  // Choose the write: the build, then the writer, then a second cell's size, then the free list's tail
  // The writer's write comes late from place, so it picks between its own fields and the other two at the last gate.
  logic                        write_enable;
  logic [5:0]                  write_word;
  logic [63:0]                 write_data;
  logic [63:0]                 write_mask;
  logic [CELL_BITS-1:0]        other_cell;
  logic [LINK_ENTRY_BITS-1:0]  other_entry;
  logic [63:0]                 writer_mask;
  logic [63:0]                 other_mask;
  logic                        other_write;
  logic                        spill_waiting;

  assign spill_waiting = built & (spill_used != '0) & !size_write;
  assign spill_pop = spill_waiting & !writer_write;
  assign append = spill_pop;
  assign other_write = size_write | (spill_waiting & (fetch ? !chain_single : !chain_empty));

  assign other_cell = size_write ? size_cell : chain_tail;
  assign other_entry = size_write ? {9'd0, size_field} : {append_cell, 8'd0};
  assign other_mask = size_write ? 64'(16'h007f) << (16 * size_cell[1:0]) : 64'(16'hffff) << (16 * chain_tail[1:0]);
  assign writer_mask = 64'(16'hffff) << (16 * writer_cell[1:0]);

  always_comb begin
    if (!built) begin
      write_enable = !build_word[6];
      write_word = build_word[5:0];
      for (int lane = 0; lane < 4; lane++) begin
        write_data[16*lane +: 16] = {{build_word[5:0], 2'(lane)} + 8'd1, 8'd0};
      end
      write_mask = '1;
    end
    else begin
      write_enable = writer_write | other_write;
      write_word = writer_write ? writer_cell[7:2] : other_cell[7:2];
      write_data = writer_write ? {4{writer_entry}} : {4{other_entry}};
      write_mask = writer_write ? writer_mask : other_mask;
    end
  end

  // Update the free list
  // The count steps from registered values, so that the late fetch only selects.
  logic [8:0] chain_used_next;
  logic [8:0] chain_used_plus;
  logic [8:0] chain_used_minus;

  assign chain_used_plus = chain_used + 9'd1;
  assign chain_used_minus = chain_used - 9'd1;
  assign chain_used_next = fetch ? (append ? chain_used : chain_used_minus) : (append ? chain_used_plus : chain_used);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_head <= '0;
      chain_tail <= 8'(CELLS - 1);
      chain_used <= 9'(CELLS);
      fetch_pending <= 1'b0;
    end
    else begin
      fetch_pending <= fetch_read;
      chain_used <= chain_used_next;
      if (append & (fetch ? chain_single : chain_empty)) begin
        chain_head <= append_cell;
      end
      else begin
        chain_head <= chain_head_now;
      end
      if (append) begin
        chain_tail <= append_cell;
      end
    end
  end

  // Refill the prefetch queue from the spill queue before the free list
  // The move takes the newest spilled cell and the append the oldest, so both can go in one cycle. A freed cell
  // that goes straight back to the writer costs no link RAM write, which keeps the appends below the rate of frees.
  assign spill_move = !free_any & prefetch_room & ((spill_used > 4'd1) | ((spill_used == 4'd1) & !spill_pop));
  assign prefetch_push = free_any ? prefetch_room : (fetch | spill_move);
  assign prefetch_push_cell = free_any ? first_freed_cell : (spill_move ? spill[spill_newest] : chain_head_now);

  // Link RAM
  logic [63:0] read_word;
  logic [1:0]  read_lane;
  logic        read_was_head;
  logic        read_was_walk;

  ram_link u_ram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_word),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable),
    .read_address  (read_cell[7:2]),
    .read_data     (read_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_was_head <= 1'b0;
      read_was_walk <= 1'b0;
    end
    else begin
      read_was_head <= head_read | held_granted;
      read_was_walk <= walk_granted;
    end
    if (read_enable) begin
      read_lane <= read_cell[1:0];
    end
  end

  assign entry_now = read_word[16*read_lane +: 16];
  assign read_entry = entry_now;
  assign read_done_head = read_was_head;
  assign read_done_walk = read_was_walk;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n & reset_in_n) begin
      assert (spill_used + 4'(spill_push) <= 4'(SPILL))
        else $error("freed cell lost, spill queue full");
      assert (!(allocate & !alloc_available))
        else $error("cell allocated from an empty prefetch queue");
      assert (!(writer_write & size_write))
        else $error("cell size and link entry written in one cycle");
    end
  end

endmodule
