// Descriptor RAM free slots

module psc_sequencer_free_list #(
  parameter int SLOTS = 32,
  parameter int ADDRESS_BITS = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reset_in_n,
  input  logic                    allocate,
  input  logic                    free,
  input  logic [ADDRESS_BITS-1:0] free_slot,
  output logic [ADDRESS_BITS-1:0] slot,
  output logic                    available
);

  logic [SLOTS-1:0] free_mask;
  logic [SLOTS-1:0] free_mask_next;
  logic [SLOTS-1:0] free_below;
  logic [SLOTS-1:0] lowest_free;
  logic [SLOTS-1:0] returned;

  // Mark the lowest free slot without encoding it, to keep the mask update short
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      free_below[index] = seen;
      seen = seen | free_mask[index];
    end
  end

  assign lowest_free = free_mask & ~free_below;
  assign available = |free_mask;

  // Encode the offered slot
  always_comb begin
    slot = '0;
    for (int index = 0; index < SLOTS; index++) begin
      if (lowest_free[index]) begin
        slot = slot | ADDRESS_BITS'(index);
      end
    end
  end

  // Take the allocated slot and return the released one
  always_comb begin
    returned = '0;
    returned[free_slot] = free;
  end

  assign free_mask_next = (free_mask & ~(lowest_free & {SLOTS{allocate}})) | returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_mask <= '1;
    end
    else begin
      free_mask <= free_mask_next;
    end
  end

  // Check slot use
  allocate_when_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_in_n !== 1'b1) allocate |-> available)
    else $error("descriptor RAM allocated with no free slot");
  free_when_used: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_in_n !== 1'b1) free |-> !free_mask[free_slot])
    else $error("descriptor RAM slot %0d freed twice", free_slot);

endmodule
