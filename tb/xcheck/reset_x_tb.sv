// Reset and unknown-output bench

`timescale 1ns/1ps

`define PSC_PORT(p) \
  .ingress``p``_tdata  (ingress_tdata[p]), \
  .ingress``p``_tkeep  (ingress_tkeep[p]), \
  .ingress``p``_tlast  (ingress_tlast[p]), \
  .ingress``p``_tuser  (ingress_tuser[p]), \
  .ingress``p``_tvalid (ingress_tvalid[p]), \
  .ingress``p``_tready (ingress_tready[p]), \
  .egress``p``_tdata   (egress_tdata[p]), \
  .egress``p``_tkeep   (egress_tkeep[p]), \
  .egress``p``_tlast   (egress_tlast[p]), \
  .egress``p``_tuser   (egress_tuser[p]), \
  .egress``p``_tvalid  (egress_tvalid[p]), \
  .egress``p``_tready  (egress_tready[p]),

module reset_x_tb;

  localparam int PORTS = 8;
  localparam realtime CORE_PERIOD = 1.12;
  localparam realtime APB_PERIOD = 10.0;
  localparam int RESET_CYCLES = 10;
  localparam int BUILD_CYCLES = 80;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int REPORTED = 20;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  logic [127:0] ingress_tdata [PORTS];
  logic [15:0] ingress_tkeep [PORTS];
  logic ingress_tlast [PORTS];
  logic [5:0] ingress_tuser [PORTS];
  logic ingress_tvalid [PORTS];
  logic ingress_tready [PORTS];
  logic [127:0] egress_tdata [PORTS];
  logic [15:0] egress_tkeep [PORTS];
  logic egress_tlast [PORTS];
  logic [5:0] egress_tuser [PORTS];
  logic egress_tvalid [PORTS];
  logic egress_tready [PORTS];

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  psc_top u_dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    `PSC_PORT(0)
    `PSC_PORT(1)
    `PSC_PORT(2)
    `PSC_PORT(3)
    `PSC_PORT(4)
    `PSC_PORT(5)
    `PSC_PORT(6)
    `PSC_PORT(7)
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // Check windows, opened and closed by the sequence below
  bit handshake_window;
  bit output_window;
  bit core_in_reset;
  bit apb_in_reset;
  longint core_cycle;
  longint apb_cycle;
  longint core_release_cycle;
  int findings;
  int reported;
  int beats_in [PORTS];
  int beats_out [PORTS];
  int frames_in [PORTS];
  int apb_done;
  int drivers;
  bit traffic_on;
  longint opened [PORTS];

  always @(posedge core_clk) core_cycle++;
  always @(posedge apb_clk) apb_cycle++;

  // Keep the first and last cycle and the count of each unknown signal
  longint first_seen [string];
  longint last_seen [string];
  int times_seen [string];

  function automatic void finding(string signal, string value, string clock_name, longint cycle);
    findings++;
    if (!times_seen.exists(signal)) begin
      first_seen[signal] = cycle;
      times_seen[signal] = 0;
      if (reported < REPORTED) begin
        reported++;
        $display("reset_x: FINDING %s is %s at %s cycle %0d (%s)", signal, value, clock_name, cycle,
                 core_in_reset ? "core domain in reset" : $sformatf("%0d core cycles after the release", core_cycle - core_release_cycle));
      end
    end
    last_seen[signal] = cycle;
    times_seen[signal]++;
  endfunction

  // Check that the handshake outputs are exactly 0 in reset and known outside it
  task automatic check_handshakes(string when);
    for (int port = 0; port < PORTS; port++) begin
      if (core_in_reset ? ingress_tready[port] !== 1'b0 : $isunknown(ingress_tready[port])) begin
        finding($sformatf("ingress%0d_tready %s", port, when), $sformatf("%b", ingress_tready[port]), "core", core_cycle);
      end
      if (core_in_reset ? egress_tvalid[port] !== 1'b0 : $isunknown(egress_tvalid[port])) begin
        finding($sformatf("egress%0d_tvalid %s", port, when), $sformatf("%b", egress_tvalid[port]), "core", core_cycle);
      end
    end
    if (apb_in_reset ? apb_pready !== 1'b0 : $isunknown(apb_pready)) begin
      finding($sformatf("apb_pready %s", when), $sformatf("%b", apb_pready), "apb", apb_cycle);
    end
  endtask

  // Sample in mid cycle, away from every edge
  always @(negedge core_clk) begin
    if (handshake_window) begin
      check_handshakes(core_in_reset ? "in core reset" : "");
    end
    if (output_window) begin
      for (int port = 0; port < PORTS; port++) begin
        if ($isunknown(egress_tlast[port])) finding($sformatf("egress%0d_tlast", port), $sformatf("%b", egress_tlast[port]), "core", core_cycle);
        if ($isunknown(egress_tkeep[port])) finding($sformatf("egress%0d_tkeep", port), $sformatf("%h", egress_tkeep[port]), "core", core_cycle);
        if ($isunknown(egress_tuser[port])) finding($sformatf("egress%0d_tuser", port), $sformatf("%b", egress_tuser[port]), "core", core_cycle);
        if (egress_tvalid[port] === 1'b1 && $isunknown(egress_tdata[port])) begin
          finding($sformatf("egress%0d_tdata", port), $sformatf("%h", egress_tdata[port]), "core", core_cycle);
        end
      end
      if ($isunknown(scan_out)) finding("scan_out", $sformatf("%b", scan_out), "core", core_cycle);
    end
  end

  always @(negedge apb_clk) begin
    if (output_window) begin
      if ($isunknown(apb_pslverr)) finding("apb_pslverr", $sformatf("%b", apb_pslverr), "apb", apb_cycle);
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        finding("apb_prdata", $sformatf("%h", apb_prdata), "apb", apb_cycle);
      end
    end
  end

  // Count stream transfers and note when each port first opens
  always @(posedge core_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (ingress_tvalid[port] === 1'b1 && ingress_tready[port] === 1'b1) begin
        beats_in[port]++;
        if (ingress_tlast[port]) frames_in[port]++;
      end
      if (egress_tvalid[port] === 1'b1 && egress_tready[port] === 1'b1) begin
        beats_out[port]++;
      end
      if (ingress_tready[port] === 1'b1 && opened[port] < 0) begin
        opened[port] = core_cycle - core_release_cycle;
      end
    end
  end

  // Drive one frame on an ingress port, abandoned when the core reset falls
  task automatic send_frame(int port, int bytes, int egress, int class_value);
    int beats = (bytes + 15) / 16;
    for (int beat = 0; beat < beats && !core_in_reset; beat++) begin
      @(negedge core_clk);
      ingress_tdata[port] = {$urandom, $urandom, $urandom, $urandom};
      ingress_tkeep[port] = beat == beats - 1 ? 16'((1 << (bytes - 16 * beat)) - 1) : 16'hffff;
      ingress_tlast[port] = beat == beats - 1;
      ingress_tuser[port] = {3'(class_value), 3'(egress)};
      ingress_tvalid[port] = 1'b1;
      do begin
        @(posedge core_clk);
      end while (ingress_tready[port] !== 1'b1 && !core_in_reset);
    end
    @(negedge core_clk);
    ingress_tvalid[port] = 1'b0;
    ingress_tlast[port] = 1'b0;
  endtask

  // Run every ingress port until the traffic stops or the core reset falls
  task automatic port_traffic(int port);
    drivers++;
    for (int frame = 0; traffic_on && !core_in_reset; frame++) begin
      send_frame(port, 64 + 37 * ((port + frame) % 5), (port + frame + 1) % PORTS, frame % 8);
      repeat ($urandom_range(0, 6)) @(negedge core_clk);
    end
    drivers--;
  endtask

  // Let the egress ports stall now and then
  task automatic traffic(int cycles);
    traffic_on = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int source = port;
        port_traffic(source);
      join_none
    end
    repeat (cycles) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        egress_tready[port] = $urandom_range(0, 7) != 0;
      end
    end
    traffic_on = 1'b0;
    wait (drivers == 0);
    @(negedge core_clk);
    for (int port = 0; port < PORTS; port++) begin
      egress_tready[port] = 1'b1;
    end
  endtask

  // Make one APB transfer, given up when the APB reset falls
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
    end while (apb_pready !== 1'b1 && !apb_in_reset);
    if (!apb_in_reset) begin
      apb_done++;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_traffic();
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h004, '0);
    apb_access(1'b1, 12'h008, 32'd4);
    apb_access(1'b0, 12'h008, '0);
    apb_access(1'b1, 12'h010, 32'd1);
    apb_access(1'b0, 12'h100, '0);
    apb_access(1'b0, 12'h104, '0);
    apb_access(1'b0, 12'h7f0, '0);
    apb_access(1'b1, 12'h00c, 32'd1);
    apb_access(1'b0, 12'h00c, '0);
  endtask

  // Assert a reset between edges and look at the gated outputs straight away
  task automatic assert_core_reset();
    int open_ports;
    #(CORE_PERIOD / 3);
    foreach (ingress_tready[port]) begin
      open_ports += ingress_tready[port] === 1'b1;
      open_ports += egress_tvalid[port] === 1'b1;
    end
    $display("reset_x: core_rst_n falls with %0d of the 16 TREADY and TVALID high", open_ports);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    #0.01;
    check_handshakes("just after core_rst_n fell");
  endtask

  task automatic assert_apb_reset();
    #(APB_PERIOD / 3);
    apb_rst_n = 1'b0;
    apb_in_reset = 1'b1;
    #0.01;
    check_handshakes("just after apb_rst_n fell");
  endtask

  task automatic release_resets();
    repeat (RESET_CYCLES) @(posedge apb_clk);
    #(APB_PERIOD / 3);
    apb_rst_n = 1'b1;
    apb_in_reset = 1'b0;
    @(negedge core_clk);
    #(CORE_PERIOD / 5);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = core_cycle;
    foreach (opened[port]) opened[port] = -1;
    $display("reset_x: resets released at core cycle %0d", core_cycle);
  endtask

  task automatic wait_for_ports(string phase);
    longint first;
    longint last;
    repeat (BUILD_CYCLES) @(posedge core_clk);
    for (int port = 0; port < PORTS; port++) begin
      if (opened[port] < 0) begin
        findings++;
        $display("reset_x: FAIL ingress%0d_tready did not rise within %0d core cycles of the %s release",
                 port, BUILD_CYCLES, phase);
      end
    end
    first = opened[0];
    last = opened[0];
    foreach (opened[port]) begin
      first = opened[port] < first ? opened[port] : first;
      last = opened[port] > last ? opened[port] : last;
    end
    $display("reset_x: ports opened %0d to %0d core cycles after the %s release", first, last, phase);
  endtask

  initial begin
    int seed;
    int total_in;
    int total_out;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    process::self().srandom(seed);

    // Drive every input to a known value
    for (int port = 0; port < PORTS; port++) begin
      ingress_tdata[port] = '0;
      ingress_tkeep[port] = '0;
      ingress_tlast[port] = 1'b0;
      ingress_tuser[port] = '0;
      ingress_tvalid[port] = 1'b0;
      egress_tready[port] = 1'b1;
    end

    // Reset both domains at power-up, before the first clock edge
    #0.1;
    $display("reset_x: asserting both resets at power-up");
    handshake_window = 1'b1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_in_reset = 1'b1;
    apb_in_reset = 1'b1;
    #0.01;
    check_handshakes("just after both resets fell");
    release_resets();
    wait_for_ports("power-up");

    // Run traffic and a few register accesses with every output checked
    output_window = 1'b1;
    $display("reset_x: traffic for %0d core cycles from cycle %0d", TRAFFIC_CYCLES, core_cycle);
    fork
      traffic(TRAFFIC_CYCLES);
      apb_traffic();
    join
    $display("reset_x: %0d beats in, %0d out, %0d APB transfers by cycle %0d",
             beats_in.sum(), beats_out.sum(), apb_done, core_cycle);

    // Reset both domains again, in mid-traffic and during a core-domain read
    fork
      traffic(120);
      apb_access(1'b0, 12'h100, '0);
      begin
        wait (apb_psel && apb_penable);
        repeat (2) @(posedge core_clk);
        $display("reset_x: asserting both resets in mid-traffic at core cycle %0d", core_cycle);
        fork
          assert_core_reset();
          assert_apb_reset();
        join
      end
    join
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    release_resets();

    // Read STATUS in the first APB cycle after the release, while the ports build
    fork
      apb_access(1'b0, 12'h004, '0);
      wait_for_ports("second");
    join

    // Run traffic again after the second reset
    $display("reset_x: traffic for %0d core cycles from cycle %0d", TRAFFIC_CYCLES, core_cycle);
    fork
      traffic(TRAFFIC_CYCLES);
      apb_traffic();
    join
    repeat (50) @(posedge core_clk);

    // Report
    total_in = beats_in.sum();
    total_out = beats_out.sum();
    $display("reset_x: %0d frames and %0d beats in, %0d beats out, %0d APB transfers, %0d core cycles",
             frames_in.sum(), total_in, total_out, apb_done, core_cycle);
    if (total_in == 0 || total_out == 0 || apb_done == 0) begin
      findings++;
      $display("reset_x: FAIL no traffic reached the outputs, so the unknown checks saw nothing");
    end
    foreach (times_seen[signal]) begin
      $display("reset_x: FINDING %s failed %0d checks, cycles %0d to %0d", signal, times_seen[signal],
               first_seen[signal], last_seen[signal]);
    end
    if (findings == 0) begin
      $display("RESET X PASS");
    end
    else begin
      $error("RESET X FAIL: %0d findings", findings);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20us;
    $error("RESET X FAIL: the run did not end");
    $finish;
  end

endmodule
