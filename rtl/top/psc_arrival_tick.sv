// Arrival tick counter

module psc_arrival_tick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] tick_interval,
  output logic [11:0] arrival_tick
);

  // Take the interval at each tick, and 0 as 1
  logic [15:0] next_limit;

  assign next_limit = (tick_interval == 16'd0) ? 16'd0 : tick_interval - 16'd1;

  // Count cycles within the tick
  logic [15:0] cycle_count;
  logic [15:0] cycle_limit;
  logic        tick_end;

  assign tick_end = cycle_count == cycle_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      cycle_limit <= 16'd15;
      arrival_tick <= '0;
    end else if (tick_end) begin
      cycle_count <= '0;
      cycle_limit <= next_limit;
      arrival_tick <= arrival_tick + 12'd1;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

endmodule
