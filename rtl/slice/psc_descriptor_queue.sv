// Ingress descriptor queue

module psc_descriptor_queue
  import psc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [TICK_BITS-1:0]           tick_now,

  input  logic                           accept_first,
  input  logic [PORT_BITS-1:0]           accept_egress,
  input  logic [CLASS_BITS-1:0]          accept_class,
  output logic [2:0]                     entries,

  input  logic                           head_placed,
  input  logic [CELL_BITS-1:0]           head_cell,
  input  logic                           frame_ended,
  input  logic                           frame_length_valid,
  input  logic [LENGTH_BITS-1:0]         frame_length,

  input  logic                           open_valid,
  input  logic [CELL_BITS-1:0]           open_cell,
  input  logic [HOLD_SLOTS-1:0][CELL_BITS-1:0] hold_cell,
  input  logic                           placed,
  input  logic                           head_first,
  input  logic                           head_last,
  input  logic                           open_load_placed,
  input  logic [HOLD_SLOTS-1:0]          hold_kept,
  input  logic [HOLD_SLOTS-1:0]          hold_load_placed,

  output logic                           offer_valid,
  output logic                           offer_tag,
  output logic [PORT_BITS-1:0]           offer_egress,
  output logic [DESCRIPTOR_BITS-1:0]     offer_descriptor,
  input  logic                           offer_taken
);

  typedef struct packed {
    logic [PORT_BITS-1:0]   egress;
    logic [CLASS_BITS-1:0]  class_id;
    logic [TICK_BITS-1:0]   tick;
    logic [CELL_BITS-1:0]   head;
    logic [LENGTH_BITS-1:0] length;
  } entry_t;

  entry_t     entry [4];
  logic [3:0] head_known;
  logic [3:0] ended;
  logic [1:0] newest;
  logic [1:0] writing;
  logic [1:0] oldest;
  logic       tag;

  // Pointers: the newest entry is allocated at the pins, the writer fills its frame, the oldest is offered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries <= '0;
      newest <= '0;
      writing <= '0;
      oldest <= '0;
      tag <= 1'b0;
    end
    else begin
      entries <= entries + 3'(accept_first) - 3'(offer_taken);
      newest <= newest + 2'(accept_first);
      writing <= writing + 2'(frame_ended);
      oldest <= oldest + 2'(offer_taken);
      tag <= tag ^ offer_taken;
    end
  end

  // Fill and age the entries
  // A waiting tick is pulled along so that its age never passes the limit, which keeps every compare in the sequencer valid.
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic                 allocated;
    logic [TICK_BITS-1:0] age;

    assign allocated = accept_first & (newest == 2'(index));
    assign age = tick_now - entry[index].tick;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_known[index] <= 1'b0;
        ended[index] <= 1'b0;
      end
      else if (allocated) begin
        head_known[index] <= 1'b0;
        ended[index] <= 1'b0;
      end
      else begin
        if (head_placed & (writing == 2'(index))) begin
          head_known[index] <= 1'b1;
        end
        if (frame_ended & (writing == 2'(index))) begin
          ended[index] <= frame_length_valid;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocated) begin
        entry[index].egress <= accept_egress;
        entry[index].class_id <= accept_class;
        entry[index].tick <= tick_now;
      end
      else if (age > TICK_BITS'(AGE_LIMIT)) begin
        entry[index].tick <= tick_now - TICK_BITS'(AGE_LIMIT);
      end
      if (head_placed & (writing == 2'(index))) begin
        entry[index].head <= head_cell;
      end
      if (frame_ended & (writing == 2'(index))) begin
        entry[index].length <= frame_length;
      end
    end
  end

  // Offer the oldest entry once its head cell is in the banks
  logic [1:0]           candidate;
  logic [2:0]           remaining;
  logic                 head_ready;
  logic [CELL_BITS-1:0] candidate_head;
  logic                 ending_now;
  descriptor_t          descriptor;

  assign candidate = oldest + 2'(offer_taken);
  assign remaining = entries - 3'(offer_taken);
  assign candidate_head = head_known[candidate] ? entry[candidate].head : head_cell;

  // Check the head cell against the writer's next open and held cells
  // insert_taken and the writer's decision to place a beat arrive late, so the check is made for both
  // candidates, placed or not, from registered cells, and those two signals only pick the result.
  logic [1:0][1:0] ready_if;

  for (genvar step = 0; step < 2; step++) begin : g_candidate
    logic [1:0]            index;
    logic [CELL_BITS-1:0]  checked_cell;
    logic                  alloc_match;
    logic                  open_match;
    logic                  beat_match;
    logic [HOLD_SLOTS-1:0] held_now;
    logic [HOLD_SLOTS-1:0] held_placed;
    logic                  open_placed;

    assign index = oldest + 2'(step);
    assign checked_cell = head_known[index] ? entry[index].head : head_cell;
    assign alloc_match = head_cell == checked_cell;
    assign open_match = open_cell == checked_cell;
    assign beat_match = head_first ? alloc_match : open_match;

    for (genvar slot = 0; slot < HOLD_SLOTS; slot++) begin : g_slot
      assign held_now[slot] = hold_kept[slot] & (hold_cell[slot] == checked_cell);
      assign held_placed[slot] = hold_load_placed[slot] ? beat_match : held_now[slot];
    end

    assign open_placed = !head_last & (open_load_placed ? alloc_match : open_valid & open_match);
    assign ready_if[step][0] = head_known[index] & !(open_valid & open_match) & !(|held_now);
    assign ready_if[step][1] = (head_known[index] | (head_first & (writing == index))) & !open_placed & !(|held_placed);
  end

  assign head_ready = ready_if[offer_taken][placed];

  // A frame of up to four beats has always ended by the time it is offered, so it carries its length
  assign ending_now = frame_ended & frame_length_valid & (writing == candidate);

  always_comb begin
    descriptor.head = candidate_head;
    descriptor.source = '0;
    descriptor.length = '0;
    if (ended[candidate]) begin
      descriptor.length = entry[candidate].length;
    end
    else if (ending_now) begin
      descriptor.length = frame_length;
    end
    descriptor.class_id = entry[candidate].class_id;
    descriptor.tick = entry[candidate].tick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end
    else begin
      offer_valid <= (remaining != '0) & head_ready;
    end
    offer_tag <= tag ^ offer_taken;
    offer_egress <= entry[candidate].egress;
    offer_descriptor <= descriptor;
  end

endmodule
