// Port event counters

module psc_port_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             clock_enable_force,
  input  logic             ingress_valid,
  input  logic             ingress_ready,
  input  logic             ingress_last,
  input  logic [15:0]      ingress_keep,
  input  logic             egress_valid,
  input  logic             egress_ready,
  input  logic             egress_last,
  input  logic [15:0]      egress_keep,
  input  logic             length_mismatch,
  input  logic             snapshot_take,
  output logic [5:0][31:0] snapshot
);

  // Index the counters by their word offset
  localparam int INGRESS_FRAMES = 0;
  localparam int INGRESS_BYTES = 1;
  localparam int EGRESS_FRAMES = 2;
  localparam int EGRESS_BYTES = 3;
  localparam int BACKPRESSURE_CYCLES = 4;
  localparam int LENGTH_MISMATCHES = 5;

  function automatic logic [4:0] count_ones(logic [15:0] keep);
    logic [4:0] total;
    total = '0;
    for (int index = 0; index < 16; index++) begin
      total = total + 5'(keep[index]);
    end
    return total;
  endfunction

  // Register the pins
  logic        ingress_valid_q;
  logic        ingress_ready_q;
  logic        ingress_last_q;
  logic [15:0] ingress_keep_q;
  logic        egress_valid_q;
  logic        egress_ready_q;
  logic        egress_last_q;
  logic [15:0] egress_keep_q;
  logic        length_mismatch_q;

  always_ff @(posedge clk) begin
    ingress_keep_q <= ingress_keep;
    egress_keep_q <= egress_keep;
    if (!rst_n) begin
      ingress_valid_q <= 1'b0;
      ingress_ready_q <= 1'b0;
      ingress_last_q <= 1'b0;
      egress_valid_q <= 1'b0;
      egress_ready_q <= 1'b0;
      egress_last_q <= 1'b0;
      length_mismatch_q <= 1'b0;
    end else begin
      ingress_valid_q <= ingress_valid;
      ingress_ready_q <= ingress_ready;
      ingress_last_q <= ingress_last;
      egress_valid_q <= egress_valid;
      egress_ready_q <= egress_ready;
      egress_last_q <= egress_last;
      length_mismatch_q <= length_mismatch;
    end
  end

  // Turn transfers into increments
  logic       ingress_transfer;
  logic       egress_transfer;
  logic       ingress_frame;
  logic [4:0] ingress_bytes;
  logic       egress_frame;
  logic [4:0] egress_bytes;
  logic       backpressure;
  logic       mismatch;

  assign ingress_transfer = ingress_valid_q & ingress_ready_q;
  assign egress_transfer = egress_valid_q & egress_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_frame <= 1'b0;
      ingress_bytes <= '0;
      egress_frame <= 1'b0;
      egress_bytes <= '0;
      backpressure <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      ingress_frame <= ingress_transfer & ingress_last_q;
      ingress_bytes <= ingress_transfer ? count_ones(ingress_keep_q) : 5'd0;
      egress_frame <= egress_transfer & egress_last_q;
      egress_bytes <= egress_transfer ? count_ones(egress_keep_q) : 5'd0;
      backpressure <= ingress_valid_q & !ingress_ready_q;
      mismatch <= length_mismatch_q;
    end
  end

  // Count in two halves
  // The carry out of the low half reaches the high half one cycle later, because a 32-bit
  // add does not fit the cycle at the slow corner.
  logic [5:0][4:0]  increment;
  logic [5:0][15:0] count_low;
  logic [5:0][15:0] count_high;
  logic [5:0]       carry;

  assign increment[INGRESS_FRAMES] = 5'(ingress_frame);
  assign increment[INGRESS_BYTES] = ingress_bytes;
  assign increment[EGRESS_FRAMES] = 5'(egress_frame);
  assign increment[EGRESS_BYTES] = egress_bytes;
  assign increment[BACKPRESSURE_CYCLES] = 5'(backpressure);
  assign increment[LENGTH_MISMATCHES] = 5'(mismatch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      carry <= '0;
    end else begin
      for (int index = 0; index < 6; index++) begin
        {carry[index], count_low[index]} <= {1'b0, count_low[index]} + 17'(increment[index]);
        count_high[index] <= count_high[index] + 16'(carry[index]);
      end
    end
  end

  // Copy on a snapshot
  // The high half is copied one edge after the low half, once the carry of the copied low
  // half has arrived. Both copies also run during reset, which clears them because the
  // counters are 0 from the first reset edge and a core reset lasts at least two edges.
  logic snapshot_high_take;
  logic load_low;
  logic load_high;
  logic snapshot_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_high_take <= 1'b0;
    end else begin
      snapshot_high_take <= snapshot_take;
    end
  end

  assign load_low = snapshot_take | !rst_n;
  assign load_high = snapshot_high_take | !rst_n;

  cell_icg u_snapshot_gate (
    .clk         (clk),
    .enable      (load_low | load_high | clock_enable_force),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  // Hold each half unless it loads, because the gate may be forced open
  always_ff @(posedge snapshot_clk) begin
    for (int index = 0; index < 6; index++) begin
      if (load_low) begin
        snapshot[index][15:0] <= count_low[index];
      end
      if (load_high) begin
        snapshot[index][31:16] <= count_high[index];
      end
    end
  end

endmodule
