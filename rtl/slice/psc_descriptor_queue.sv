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

  input  logic                           open_valid_next,
  input  logic [CELL_BITS-1:0]           open_cell_next,
  input  logic [HOLD_SLOTS-1:0]          hold_valid_next,
  input  logic [HOLD_SLOTS-1:0][CELL_BITS-1:0] hold_cell_next,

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
  logic                 head_known_next;
  logic [CELL_BITS-1:0] candidate_head;
  logic                 ending_now;
  descriptor_t          descriptor;

  assign candidate = oldest + 2'(offer_taken);
  assign remaining = entries - 3'(offer_taken);
  assign head_known_next = head_known[candidate] | (head_placed & (writing == candidate));
  assign candidate_head = head_known[candidate] ? entry[candidate].head : head_cell;

  always_comb begin
    head_ready = head_known_next & !(open_valid_next & (open_cell_next == candidate_head));
    for (int slot = 0; slot < HOLD_SLOTS; slot++) begin
      if (hold_valid_next[slot] & (hold_cell_next[slot] == candidate_head)) begin
        head_ready = 1'b0;
      end
    end
  end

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
