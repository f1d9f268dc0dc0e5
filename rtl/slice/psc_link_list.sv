// Free and link list

module psc_link_list
  import psc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  output logic                         built,
  output logic                         built_status,

  input  logic                         writer_write,
  input  logic [CELL_BITS-1:0]         writer_cell,
  input  logic [LINK_ENTRY_BITS-1:0]   writer_entry,

  input  logic                         allocate,
  output logic                         alloc_available,
  output logic [CELL_BITS-1:0]         alloc_cell,

  input  logic                         free,
  input  logic [CELL_BITS-1:0]         free_cell,

  input  logic                         head_read,
  input  logic [CELL_BITS-1:0]         head_read_cell,
  input  logic                         walk_request,
  input  logic [CELL_BITS-1:0]         walk_cell,
  output logic                         walk_granted,

  output logic                         read_done_head,
  output logic                         read_done_walk,
  output logic [LINK_ENTRY_BITS-1:0]   read_entry
);

  localparam int PREFETCH = 4;
  localparam int SPILL = 4;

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

  // Freed cells that wait for the tail of the free list
  logic [CELL_BITS-1:0] spill [SPILL];
  logic [2:0]           spill_used;
  logic [1:0]           spill_first;
  logic                 spill_push;
  logic                 spill_pop;

  assign spill_push = free & !prefetch_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_used <= '0;
      spill_first <= '0;
    end
    else begin
      spill_used <= spill_used + 3'(spill_push) - 3'(spill_pop);
      spill_first <= spill_first + 2'(spill_pop);
    end
    if (spill_push) begin
      spill[2'(spill_first + 2'(spill_used))] <= free_cell;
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
  logic                        read_enable;
  logic [CELL_BITS-1:0]        read_cell;
  logic                        fetch_urgent;
  logic [1:0]                  fetch_if;
  logic [1:0]                  walk_granted_if;
  logic [1:0][CELL_BITS-1:0]   read_cell_if;

  assign fetch_urgent = prefetch_used < 3'd2;

  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      fetch_if[outcome] = 1'b0;
      walk_granted_if[outcome] = 1'b0;
      read_cell_if[outcome] = walk_cell;
      if (head_read) begin
        read_cell_if[outcome] = head_read_cell;
      end
      else if (built & !chain_empty & !free & room_if[outcome] & (fetch_urgent | !walk_request)) begin
        fetch_if[outcome] = 1'b1;
        read_cell_if[outcome] = chain_head_now;
      end
      else if (walk_request) begin
        walk_granted_if[outcome] = 1'b1;
      end
    end
  end

  assign fetch = fetch_if[allocate];
  assign walk_granted = walk_granted_if[allocate];
  assign read_cell = read_cell_if[allocate];

  assign read_enable = head_read | fetch_read | walk_granted;

  // Choose the write: the build, then the writer, then the free list's tail
  logic                        write_enable;
  logic [5:0]                  write_word;
  logic [63:0]                 write_data;
  logic [63:0]                 write_mask;
  logic [CELL_BITS-1:0]        write_cell;
  logic [LINK_ENTRY_BITS-1:0]  write_entry;
  logic                        append_write;

  assign spill_pop = built & (spill_used != '0) & !writer_write;
  assign append = spill_pop;
  assign append_write = append & (fetch ? !chain_single : !chain_empty);
  assign write_cell = writer_write ? writer_cell : chain_tail;
  assign write_entry = writer_write ? writer_entry : {append_cell, 8'd0};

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
      write_enable = writer_write | append_write;
      write_word = write_cell[7:2];
      write_data = {4{write_entry}};
      write_mask = 64'hffff << (16 * write_cell[1:0]);
    end
  end

  // Update the free list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_head <= '0;
      chain_tail <= 8'(CELLS - 1);
      chain_used <= 9'(CELLS);
      fetch_pending <= 1'b0;
    end
    else begin
      fetch_pending <= fetch_read;
      chain_used <= chain_used - 9'(fetch) + 9'(append);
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

  assign prefetch_push = free ? prefetch_room : fetch;
  assign prefetch_push_cell = free ? free_cell : chain_head_now;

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
      read_was_head <= head_read;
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
    if (rst_n) begin
      assert (!(spill_push & (spill_used == 3'(SPILL))))
        else $error("freed cell lost, spill queue full");
      assert (!(allocate & !alloc_available))
        else $error("cell allocated from an empty prefetch queue");
    end
  end

endmodule
