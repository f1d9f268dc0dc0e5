// Read crossbar

module psc_read_crossbar
  import psc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   reset_in_n,
  input  logic                                   test_mode,
  input  logic                                   clock_enable_force,

  input  logic [PORTS-1:0][PORTS*LANES-1:0]      grant_select,

  input  logic [PORTS*LANES-1:0][BEAT_BITS-1:0]  lane_data,
  input  logic [PORTS*LANES-1:0][3:0]            lane_bytes,
  input  logic [PORTS*LANES-1:0]                 lane_last,

  output logic [PORTS-1:0]                       deliver_valid,
  output logic [PORTS-1:0][BEAT_BITS-1:0]        deliver_data,
  output logic [PORTS-1:0][3:0]                  deliver_bytes,
  output logic [PORTS-1:0]                       deliver_last
);

  // Delay each grant to the lane register that its beat reaches two cycles later
  logic [PORTS-1:0][PORTS*LANES-1:0] select_bank;
  logic [PORTS-1:0][PORTS*LANES-1:0] select_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_bank <= '0;
      select_lane <= '0;
    end
    else begin
      select_bank <= grant_select;
      select_lane <= select_bank;
    end
  end

  // Select one lane per egress
  for (genvar egress = 0; egress < PORTS; egress++) begin : g_egress
    logic                 chosen;
    logic [BEAT_BITS-1:0] data;
    logic [3:0]           bytes;
    logic                 last;
    logic                 deliver_clock;

    // Gather each half of the die on its own before the two meet
    // Lanes 0 to 7 come from the west slices and 8 to 15 from the east slices. Each half is reduced to
    // one beat where its lanes arrive, so only one beat per egress crosses the middle of the band.
    logic [1:0][BEAT_BITS-1:0] half_data;
    logic [1:0][3:0]           half_bytes;
    logic [1:0]                half_last;

    always_comb begin
      for (int half = 0; half < 2; half++) begin
        half_data[half] = '0;
        half_bytes[half] = '0;
        half_last[half] = 1'b0;
        for (int lane = half * PORTS; lane < (half + 1) * PORTS; lane++) begin
          half_data[half] = half_data[half] | ({BEAT_BITS{select_lane[egress][lane]}} & lane_data[lane]);
          half_bytes[half] = half_bytes[half] | ({4{select_lane[egress][lane]}} & lane_bytes[lane]);
          half_last[half] = half_last[half] | (select_lane[egress][lane] & lane_last[lane]);
        end
      end
      chosen = |select_lane[egress];
      data = half_data[0] | half_data[1];
      bytes = half_bytes[0] | half_bytes[1];
      last = half_last[0] | half_last[1];
    end

    cell_icg u_icg (
      .clk         (clk),
      .enable      (chosen | clock_enable_force),
      .test_enable (test_mode),
      .gated_clk   (deliver_clock)
    );

    always_ff @(posedge deliver_clock) begin
      if (chosen) begin
        deliver_data[egress] <= data;
        deliver_bytes[egress] <= bytes;
        deliver_last[egress] <= last;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        deliver_valid[egress] <= 1'b0;
      end
      else begin
        deliver_valid[egress] <= chosen;
      end
    end

    // Checks
    always_ff @(posedge clk) begin
      if (rst_n & reset_in_n) begin
        assert ($onehot0(select_lane[egress]))
          else $error("egress %0d selects two lanes", egress);
      end
    end
  end

endmodule
