// Read crossbar

module psc_read_crossbar
  import psc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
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

    always_comb begin
      chosen = |select_lane[egress];
      data = '0;
      bytes = '0;
      last = 1'b0;
      for (int lane = 0; lane < PORTS * LANES; lane++) begin
        data = data | ({BEAT_BITS{select_lane[egress][lane]}} & lane_data[lane]);
        bytes = bytes | ({4{select_lane[egress][lane]}} & lane_bytes[lane]);
        last = last | (select_lane[egress][lane] & lane_last[lane]);
      end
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
      if (rst_n) begin
        assert ($onehot0(select_lane[egress]))
          else $error("egress %0d selects two lanes", egress);
      end
    end
  end

endmodule
