// APB register slave

module psc_apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_rst_sync_n,
  input  logic [7:0]  port_built,
  output logic        force_on,
  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [31:0] ID_VALUE = 32'h5053_4301;
  localparam logic [6:0] TICK_INTERVAL_WORD = 7'd2;

  // Synchronize the core state
  // None of these has a reset. STATUS shows the present state of the core, and the
  // acknowledge must show the core's own value as soon as an APB reset ends, because it is
  // compared with the request toggle from then on.
  logic       core_running;
  logic [7:0] built;
  logic       acknowledge_sync;

  cell_sync u_core_running_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (core_rst_sync_n),
    .data_out (core_running)
  );

  cell_sync #(.WIDTH(8)) u_built_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (port_built),
    .data_out (built)
  );

  cell_sync u_acknowledge_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  // Decode the word address
  logic [9:0] word;
  logic       hit_id;
  logic       hit_status;
  logic       hit_tick_interval;
  logic       hit_clock_control;
  logic       hit_snapshot;
  logic       hit_counter;
  logic       hit_local;
  logic       hit_core;

  assign word = apb_paddr[11:2];
  assign hit_id = word == 10'd0;
  assign hit_status = word == 10'd1;
  assign hit_tick_interval = word == 10'd2;
  assign hit_clock_control = word == 10'd3;
  assign hit_snapshot = word == 10'd4;
  assign hit_counter = (word[9:6] == 4'd1) & (word[2:0] < 3'd6);
  assign hit_local = hit_id | hit_status | hit_clock_control;
  assign hit_core = hit_tick_interval | hit_snapshot | hit_counter;

  // Read the APB-domain registers
  logic [31:0] local_value;

  always_comb begin
    local_value = '0;
    if (hit_id) begin
      local_value = ID_VALUE;
    end
    if (hit_status) begin
      local_value = {16'd0, built, 7'd0, !core_running};
    end
    if (hit_clock_control) begin
      local_value = {31'd0, force_on};
    end
  end

  // Run each transfer
  // Local registers and errors answer in the setup phase, so the access phase has no wait
  // state. A core access launches a request when the handshake is idle and the core is
  // running, or ends at once with an error while the core is in reset. Once launched, it
  // always waits for the acknowledge and takes its outcome from the bridge, because the core
  // state seen here lags the request, and a core reset can begin or end while it is in flight.
  logic pending;
  logic completing;
  logic channel_idle;
  logic launch;

  assign channel_idle = acknowledge_sync == request_toggle;
  assign launch = apb_psel & !completing & hit_core & core_running & !pending & channel_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completing <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      pending <= 1'b0;
      force_on <= 1'b0;
    end else begin
      completing <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      if (!apb_psel) begin
        pending <= 1'b0;
      end else if (!completing) begin
        if (hit_local) begin
          completing <= 1'b1;
          apb_prdata <= local_value;
          if (apb_pwrite & hit_clock_control) begin
            force_on <= apb_pwdata[0];
          end
        end else if (!hit_core) begin
          completing <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (pending) begin
          if (channel_idle) begin
            completing <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_error ? 32'd0 : response_data;
            pending <= 1'b0;
          end
        end else if (!core_running) begin
          completing <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (launch) begin
          pending <= 1'b1;
        end
      end
    end
  end

  // Launch a request
  // An APB reset sets the toggle to 0 and the fields to a read of TICK_INTERVAL. If the core
  // had already answered a toggle of 1, it then carries out that read, which nothing sees, and
  // the handshake is busy until it has.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= TICK_INTERVAL_WORD;
      request_data <= '0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
      request_write <= apb_pwrite;
      request_address <= apb_paddr[8:2];
      request_data <= apb_pwdata[15:0];
    end
  end

  // Hold PREADY low from the moment the APB reset is asserted
  // The synchronous resets above take the registered copy, one apb_clk edge later, so PREADY
  // alone takes the reset that asserts asynchronously.
  assign apb_pready = completing & apb_penable & rst_async_n;

endmodule
