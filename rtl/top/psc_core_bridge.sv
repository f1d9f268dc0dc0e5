// Core side of the register handshake

module psc_core_bridge (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  request_toggle,
  input  logic                  request_write,
  input  logic [6:0]            request_address,
  input  logic [15:0]           request_data,
  output logic                  acknowledge_toggle,
  output logic [31:0]           response_data,
  output logic                  response_error,
  output logic [15:0]           tick_interval,
  output logic                  snapshot_take,
  input  logic [7:0][5:0][31:0] counter_snapshot
);

  // Name the word addresses, in which bit 6 marks a counter
  localparam logic [6:0] TICK_INTERVAL_WORD = 7'd2;
  localparam logic [6:0] SNAPSHOT_WORD = 7'd4;

  // Synchronize the request toggle
  // It has no reset, because clearing it would make a finished request look new again.
  logic request_sync;

  cell_sync u_request_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  // Capture a new request
  // The APB side holds the fields from before its toggle until the acknowledge returns.
  logic        busy;
  logic        captured_toggle;
  logic        captured_write;
  logic [6:0]  captured_address;
  logic [15:0] captured_data;
  logic        request_new;

  assign request_new = (request_sync != acknowledge_toggle) & !busy;

  always_ff @(posedge clk) begin
    if (request_new) begin
      captured_toggle <= request_sync;
      captured_write <= request_write;
      captured_address <= request_address;
      captured_data <= request_data;
    end
  end

  // Decode the request
  logic        counter_hit;
  logic [2:0]  counter_port;
  logic [2:0]  counter_index;
  logic [31:0] read_value;
  logic        write_tick_interval;
  logic        write_snapshot;

  assign counter_hit = captured_address[6];
  assign counter_port = captured_address[5:3];
  assign counter_index = captured_address[2:0];
  assign write_tick_interval = captured_write & (captured_address == TICK_INTERVAL_WORD);
  assign write_snapshot = captured_write & (captured_address == SNAPSHOT_WORD) & captured_data[0];

  always_comb begin
    read_value = '0;
    if (counter_hit) begin
      if (counter_index < 3'd6) begin
        read_value = counter_snapshot[counter_port][counter_index];
      end
    end else if (captured_address == TICK_INTERVAL_WORD) begin
      read_value = {16'd0, tick_interval};
    end
  end

  // Carry out the request and answer
  // A core reset answers any request that its acknowledge has not yet matched, with an
  // error and without carrying it out. The acknowledge then always equals the synchronized
  // request, so neither reset can make an old answer match a new request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      snapshot_take <= 1'b0;
      tick_interval <= 16'd16;
      acknowledge_toggle <= request_sync;
      if (request_sync != acknowledge_toggle) begin
        response_data <= '0;
        response_error <= 1'b1;
      end
    end else begin
      busy <= request_new;
      snapshot_take <= busy & write_snapshot;
      if (busy) begin
        acknowledge_toggle <= captured_toggle;
        response_data <= read_value;
        response_error <= 1'b0;
      end
      if (busy & write_tick_interval) begin
        tick_interval <= captured_data;
      end
    end
  end

endmodule
