// Control unit testbench

`timescale 1ns/1ps

module control_tb;
  import psc_pkg::*;

  localparam real CORE_HALF = 0.56;
  localparam real APB_HALF = 5.0;
  localparam int WAIT_LIMIT = 60;

  // Name the registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TICK_INTERVAL = 12'h008;
  localparam logic [11:0] CLOCK_CONTROL = 12'h00C;
  localparam logic [11:0] SNAPSHOT = 12'h010;
  localparam logic [11:0] COUNTERS = 12'h100;

  logic                         apb_clk = 1'b0;
  logic                         apb_rst_n = 1'b0;
  logic                         core_clk = 1'b0;
  logic                         core_rst_n = 1'b0;
  logic                         test_mode = 1'b0;
  logic                         scan_en = 1'b0;
  logic [1:0]                   scan_in = '0;
  logic [1:0]                   scan_out;
  logic                         apb_psel = 1'b0;
  logic                         apb_penable = 1'b0;
  logic                         apb_pwrite = 1'b0;
  logic [11:0]                  apb_paddr = '0;
  logic [31:0]                  apb_pwdata = '0;
  logic [31:0]                  apb_prdata;
  logic                         apb_pready;
  logic                         apb_pslverr;
  logic                         core_rst_sync_n;
  logic [1:0]                   port_gate_n;
  logic [TICK_BITS-1:0]         arrival_tick;
  logic                         clock_enable_force;
  logic [PORTS-1:0]             ingress_valid = '0;
  logic [PORTS-1:0]             ingress_ready = '0;
  logic [PORTS-1:0]             ingress_last = '0;
  logic [PORTS*BEAT_BYTES-1:0]  ingress_keep = '0;
  logic [PORTS-1:0]             egress_valid = '0;
  logic [PORTS-1:0]             egress_ready = '0;
  logic [PORTS-1:0]             egress_last = '0;
  logic [PORTS*BEAT_BYTES-1:0]  egress_keep = '0;
  logic [PORTS-1:0]             length_mismatch = '0;
  logic [PORTS-1:0]             port_built = '0;

  psc_control dut (.*);

  // Run the clocks, with the APB clock off the core clock's grid
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  // Count the results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // Draw numbers from a generator of our own, so that every simulator sees the same traffic
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned limit);
    return next_random() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return pick(100) < percent;
  endfunction

  // Count the core cycles
  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Drive random port events
  bit traffic_on = 1'b0;

  function automatic logic [15:0] keep_of(int unsigned bytes);
    logic [15:0] keep;
    keep = '0;
    for (int index = 0; index < 16; index++) begin
      keep[index] = index < bytes;
    end
    return keep;
  endfunction

  always @(negedge core_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (traffic_on) begin
        ingress_valid[port] <= chance(70);
        ingress_ready[port] <= chance(80);
        ingress_last[port] <= chance(25);
        ingress_keep[port*16 +: 16] <= chance(50) ? keep_of(1 + pick(16)) : 16'hffff;
        egress_valid[port] <= chance(75);
        egress_ready[port] <= chance(85);
        egress_last[port] <= chance(25);
        egress_keep[port*16 +: 16] <= chance(50) ? keep_of(1 + pick(16)) : 16'hffff;
        length_mismatch[port] <= chance(5);
      end else begin
        ingress_valid[port] <= 1'b0;
        ingress_ready[port] <= 1'b0;
        ingress_last[port] <= 1'b0;
        egress_valid[port] <= 1'b0;
        egress_ready[port] <= 1'b0;
        egress_last[port] <= 1'b0;
        length_mismatch[port] <= 1'b0;
      end
    end
  end

  // Count events in the reference
  // The core domain registers its synchronized reset once more, so an event counts when the
  // synchronized reset was high one edge earlier.
  localparam int HISTORY = 256;

  int unsigned model_count [PORTS][6];
  int unsigned history [HISTORY][PORTS][6];
  bit          reset_seen_high = 1'b0;

  function automatic int unsigned ones(logic [15:0] keep);
    int unsigned total;
    total = 0;
    for (int index = 0; index < 16; index++) begin
      total += keep[index];
    end
    return total;
  endfunction

  always @(posedge core_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!reset_seen_high) begin
        for (int index = 0; index < 6; index++) begin
          model_count[port][index] = 0;
        end
      end else begin
        if (ingress_valid[port] && ingress_ready[port]) begin
          model_count[port][0] += ingress_last[port];
          model_count[port][1] += ones(ingress_keep[port*16 +: 16]);
        end
        if (egress_valid[port] && egress_ready[port]) begin
          model_count[port][2] += egress_last[port];
          model_count[port][3] += ones(egress_keep[port*16 +: 16]);
        end
        model_count[port][4] += ingress_valid[port] && !ingress_ready[port];
        model_count[port][5] += length_mismatch[port];
      end
    end
    history[core_cycle % HISTORY] = model_count;
    reset_seen_high = core_rst_sync_n;
  end

  // Check the tick as it runs
  int unsigned tick_expected_interval = 16;
  bit          tick_check_on = 1'b0;
  longint      tick_last_change = -1;
  int          tick_changes = 0;
  logic [11:0] tick_previous = '0;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n || !tick_check_on) begin
      tick_last_change = -1;
      tick_changes = 0;
    end else if (arrival_tick != tick_previous) begin
      check(arrival_tick == tick_previous + 12'd1, $sformatf("tick steps by one (%0d to %0d)", tick_previous, arrival_tick));
      if (tick_last_change >= 0) begin
        check(core_cycle - tick_last_change == tick_expected_interval,
              $sformatf("tick interval %0d, expected %0d", core_cycle - tick_last_change, tick_expected_interval));
      end
      tick_last_change = core_cycle;
      tick_changes++;
    end
    tick_previous = arrival_tick;
  end

  // Watch the outputs
  bit outputs_known_check = 1'b0;
  int ready_outside_access = 0;
  int ready_in_reset = 0;
  int unknown_outputs = 0;

  always @(negedge apb_clk) begin
    if (apb_pready && !(apb_psel && apb_penable)) begin
      ready_outside_access++;
    end
    if (!apb_rst_n && apb_pready) begin
      ready_in_reset++;
    end
    if (outputs_known_check && $isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
      unknown_outputs++;
    end
  end

  always @(negedge core_clk) begin
    if (outputs_known_check && $isunknown({core_rst_sync_n, arrival_tick, clock_enable_force, scan_out})) begin
      unknown_outputs++;
    end
  end

  // Note the handshake states that the reset sweeps must reach
  int absorbed_requests = 0;
  int requests_after_apb_reset = 0;

  always @(posedge core_clk) begin
    if (!dut.u_core_bridge.rst_n && dut.u_core_bridge.request_sync != dut.u_core_bridge.acknowledge_toggle) begin
      absorbed_requests++;
    end
  end

  always @(posedge apb_clk) begin
    if (!dut.apb_rst_sync_n && dut.u_apb_slave.acknowledge_sync != dut.u_apb_slave.request_toggle) begin
      requests_after_apb_reset++;
    end
  end

  // Model flops that resolve an asynchronous reset on different edges
  // A change of the APB slave's synchronous reset between apb_clk edges reaches each flop at its own edge. The
  // request fields are held here through the next edge while the request toggle takes the reset, which is the
  // worst split: for one cycle the toggle reads 0 while the fields still carry the last access.
  realtime     apb_edge_time = -1.0;
  bit          reset_split_model = 1'b0;
  int          reset_splits = 0;
  logic        held_write;
  logic [6:0]  held_address;
  logic [15:0] held_data;

  always @(posedge apb_clk) begin
    apb_edge_time = $realtime;
  end

  always @(dut.u_apb_slave.rst_n) begin
    if (reset_split_model && $realtime != apb_edge_time) begin
      reset_splits++;
      held_write = dut.u_apb_slave.request_write;
      held_address = dut.u_apb_slave.request_address;
      held_data = dut.u_apb_slave.request_data;
      force dut.u_apb_slave.request_write = held_write;
      force dut.u_apb_slave.request_address = held_address;
      force dut.u_apb_slave.request_data = held_data;
      @(posedge apb_clk);
      #(2.0 * APB_HALF - 0.05);
      release dut.u_apb_slave.request_write;
      release dut.u_apb_slave.request_address;
      release dut.u_apb_slave.request_data;
    end
  end

  // Note the core cycle at which each transfer starts
  longint transfer_start_cycle = 0;

  always @(posedge apb_psel) begin
    transfer_start_cycle = core_cycle;
  end

  // Drive APB transfers
  bit abort_access = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits,
                              output bit completed);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    completed = 1'b0;
    read_data = 'x;
    error = 1'b0;
    while (!completed && !abort_access && waits <= WAIT_LIMIT) begin
      @(negedge apb_clk);
      if (abort_access) begin
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
        @(posedge apb_clk);
        #1;
      end else begin
        waits++;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] read_data;
    int          waits;
    bit          completed;
    apb_transfer(1'b1, address, data, read_data, error, waits, completed);
    check(completed, $sformatf("write of 0x%03h completes", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output bit error);
    int waits;
    bit completed;
    apb_transfer(1'b0, address, '0, read_data, error, waits, completed);
    check(completed, $sformatf("read of 0x%03h completes", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] read_data;
    bit          error;
    apb_read(address, read_data, error);
    check(!error && read_data === expected,
          $sformatf("%s: read 0x%03h gave 0x%08h error %0d, expected 0x%08h", what, address, read_data, error, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string what);
    bit error;
    apb_write(address, data, error);
    check(!error, $sformatf("%s: write 0x%03h without error", what, address));
  endtask

  // Apply the resets
  task automatic power_up();
    apb_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (10) @(posedge apb_clk);
    #2.3;
    core_rst_n = 1'b1;
    #3.1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    bit          error;
    int          polls;
    polls = 0;
    do begin
      apb_read(STATUS, status, error);
      polls++;
    end while (status[0] && polls < 20);
    check(!status[0], "STATUS shows the core running after its reset");
  endtask

  function automatic logic [11:0] counter_address(int port, int index);
    return COUNTERS + 12'(port * 32 + index * 4);
  endfunction

  // Read every counter and look for one cycle of the reference that all of them match
  int unsigned read_counts [PORTS][6];

  task automatic read_all_counters();
    logic [31:0] value;
    bit          error;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 6; index++) begin
        apb_read(counter_address(port, index), value, error);
        check(!error, "counter read without error");
        read_counts[port][index] = value;
      end
    end
  endtask

  task automatic snapshot_and_match(input string what);
    longint      first;
    longint      last;
    int          match_count;
    bit          error;
    int unsigned window [$][PORTS][6];

    // Keep the reference from just before the write to its end
    apb_write(SNAPSHOT, 32'd1, error);
    last = core_cycle;
    first = transfer_start_cycle - 1;
    check(!error, {what, ": SNAPSHOT write"});
    check(last - first < HISTORY, {what, ": reference kept for the whole write"});
    for (longint cycle = first; cycle <= last; cycle++) begin
      window.push_back(history[cycle % HISTORY]);
    end

    // Match every counter to one cycle
    read_all_counters();
    match_count = 0;
    foreach (window[index]) begin
      if (window[index] == read_counts) begin
        match_count++;
      end
    end
    check(match_count > 0, $sformatf("%s: all 48 counters match one cycle from %0d to %0d", what, first, last));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    bit          error;
    int          waits;
    bit          completed;
    logic [11:0] unmapped [9] = '{12'h014, 12'h018, 12'h0FC, 12'h118, 12'h11C, 12'h1F8, 12'h200, 12'h800, 12'hFFC};

    $display("registers: reset values");
    expect_read(ID, 32'h5053_4301, "ID");
    expect_read(TICK_INTERVAL, 32'd16, "TICK_INTERVAL reset");
    expect_read(CLOCK_CONTROL, 32'd0, "CLOCK_CONTROL reset");
    expect_read(SNAPSHOT, 32'd0, "SNAPSHOT reads 0");
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 6; index++) begin
        expect_read(counter_address(port, index), 32'd0, "snapshot after reset");
      end
    end

    $display("registers: status");
    port_built = 8'b1010_0110;
    repeat (4) @(posedge apb_clk);
    expect_read(STATUS, {16'd0, 8'b1010_0110, 8'd0}, "STATUS built bits");
    port_built = 8'hff;
    repeat (4) @(posedge apb_clk);
    expect_read(STATUS, {16'd0, 8'hff, 8'd0}, "STATUS all built");

    $display("registers: writes and read-back");
    expect_write(TICK_INTERVAL, 32'hdead_0025, "TICK_INTERVAL");
    expect_read(TICK_INTERVAL, 32'h0000_0025, "TICK_INTERVAL keeps 16 bits");
    expect_read(TICK_INTERVAL | 12'h003, 32'h0000_0025, "low address bits ignored");
    expect_write(CLOCK_CONTROL, 32'hffff_ffff, "CLOCK_CONTROL");
    expect_read(CLOCK_CONTROL, 32'd1, "CLOCK_CONTROL keeps bit 0");
    repeat (6) @(posedge core_clk);
    check(clock_enable_force, "clock_enable_force follows FORCE_ON");
    expect_write(CLOCK_CONTROL, 32'd0, "CLOCK_CONTROL clear");
    repeat (6) @(posedge core_clk);
    check(!clock_enable_force, "clock_enable_force falls with FORCE_ON");
    expect_write(TICK_INTERVAL, 32'd16, "TICK_INTERVAL back to 16");

    $display("registers: read-only registers ignore writes");
    expect_write(ID, 32'h1234_5678, "write to ID");
    expect_read(ID, 32'h5053_4301, "ID unchanged");
    expect_write(STATUS, 32'hffff_ffff, "write to STATUS");
    expect_read(STATUS, {16'd0, 8'hff, 8'd0}, "STATUS unchanged");
    expect_write(counter_address(3, 1), 32'h5555_aaaa, "write to a counter");
    expect_read(counter_address(3, 1), 32'd0, "counter unchanged");

    $display("registers: unmapped addresses");
    foreach (unmapped[index]) begin
      apb_transfer(1'b1, unmapped[index], 32'hffff_ffff, value, error, waits, completed);
      check(completed && error && waits <= 1, $sformatf("write to 0x%03h ends with PSLVERR", unmapped[index]));
      apb_transfer(1'b0, unmapped[index], '0, value, error, waits, completed);
      check(completed && error && value == 0 && waits <= 1, $sformatf("read of 0x%03h ends with PSLVERR and 0", unmapped[index]));
    end
    expect_read(TICK_INTERVAL, 32'd16, "unmapped writes change nothing");

    $display("registers: wait states");
    apb_transfer(1'b0, ID, '0, value, error, waits, completed);
    check(completed && waits <= 1, $sformatf("APB-domain read takes %0d wait states", waits));
    for (int trial = 0; trial < 12; trial++) begin
      apb_transfer(1'b0, TICK_INTERVAL, '0, value, error, waits, completed);
      check(completed && waits >= 2 && waits <= 8, $sformatf("core-domain read takes %0d wait states", waits));
      repeat (pick(3)) @(posedge core_clk);
    end
  endtask

  task automatic test_counters();
    bit error;

    $display("counters: snapshot during traffic");
    traffic_on = 1'b1;
    repeat (300) @(posedge core_clk);
    for (int trial = 0; trial < 4; trial++) begin
      snapshot_and_match($sformatf("snapshot %0d", trial));
      repeat (pick(200)) @(posedge core_clk);
    end

    $display("counters: snapshot holds with the clock gates forced open");
    expect_write(CLOCK_CONTROL, 32'd1, "FORCE_ON");
    repeat (6) @(posedge core_clk);
    snapshot_and_match("snapshot with FORCE_ON");
    repeat (100) @(posedge core_clk);
    begin
      int unsigned earlier [PORTS][6];
      earlier = read_counts;
      read_all_counters();
      check(read_counts == earlier, "snapshot unchanged while counters run with FORCE_ON");
    end
    expect_write(CLOCK_CONTROL, 32'd0, "FORCE_ON clear");

    $display("counters: exact counts after traffic stops");
    traffic_on = 1'b0;
    repeat (10) @(posedge core_clk);
    apb_write(SNAPSHOT, 32'd1, error);
    read_all_counters();
    check(read_counts == model_count, "all 48 counters equal the reference");
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 6; index++) begin
        if (read_counts[port][index] != model_count[port][index]) begin
          $display("  port %0d counter %0d: %0d, expected %0d", port, index, read_counts[port][index], model_count[port][index]);
        end
      end
    end

    $display("counters: SNAPSHOT write of 0 copies nothing");
    traffic_on = 1'b1;
    repeat (50) @(posedge core_clk);
    traffic_on = 1'b0;
    apb_write(SNAPSHOT, 32'hffff_fffe, error);
    begin
      int unsigned earlier [PORTS][6];
      earlier = read_counts;
      read_all_counters();
      check(read_counts == earlier, "snapshot unchanged by a write of 0 to bit 0");
    end
  endtask

  task automatic expect_tick_interval(int unsigned interval, int unsigned acts_as);
    tick_check_on = 1'b0;
    expect_write(TICK_INTERVAL, interval, "TICK_INTERVAL");
    tick_expected_interval = acts_as;
    repeat (3 * 65 + 4) @(posedge core_clk);
    tick_check_on = 1'b1;
    repeat (6 * acts_as + 3 * 65) @(posedge core_clk);
    check(tick_changes >= 5, $sformatf("tick advances with TICK_INTERVAL %0d", interval));
  endtask

  task automatic test_tick();
    $display("tick: intervals");
    expect_tick_interval(16, 16);
    expect_tick_interval(3, 3);
    expect_tick_interval(1, 1);
    expect_tick_interval(0, 1);
    expect_tick_interval(65, 65);

    $display("tick: wrap");
    expect_tick_interval(1, 1);
    wait (arrival_tick == 12'd4095);
    @(posedge core_clk);
    #0.1;
    check(arrival_tick == 12'd0, "tick wraps from 4095 to 0");
    expect_tick_interval(16, 16);
  endtask

  task automatic test_core_reset_idle();
    logic [31:0] value;
    bit          error;
    int          waits;
    bit          completed;

    $display("core reset: idle");
    tick_check_on = 1'b0;
    expect_write(TICK_INTERVAL, 32'd7, "TICK_INTERVAL before reset");
    expect_write(CLOCK_CONTROL, 32'd1, "FORCE_ON before reset");
    traffic_on = 1'b1;
    repeat (100) @(posedge core_clk);
    expect_write(SNAPSHOT, 32'd1, "snapshot before reset");
    #0.37;
    core_rst_n = 1'b0;
    #0.01;
    check(!core_rst_sync_n, "core_rst_sync_n falls with core_rst_n");
    repeat (4) @(posedge apb_clk);
    expect_read(STATUS, {16'd0, 8'hff, 8'd1}, "STATUS[0] in core reset");
    apb_transfer(1'b0, TICK_INTERVAL, '0, value, error, waits, completed);
    check(completed && error && value == 0 && waits <= 1, "core read in reset ends at once with PSLVERR");
    apb_transfer(1'b1, TICK_INTERVAL, 32'd99, value, error, waits, completed);
    check(completed && error && waits <= 1, "core write in reset ends at once with PSLVERR");
    apb_transfer(1'b0, counter_address(2, 3), '0, value, error, waits, completed);
    check(completed && error && value == 0, "counter read in reset ends with PSLVERR");
    expect_read(CLOCK_CONTROL, 32'd1, "CLOCK_CONTROL keeps its value in core reset");
    check(clock_enable_force, "clock_enable_force keeps FORCE_ON in core reset");
    check(arrival_tick == 0, "arrival tick 0 in reset");
    repeat (3) @(posedge apb_clk);
    #0.71;
    core_rst_n = 1'b1;

    // Write in the first cycle after the release, which may still see the reset
    apb_transfer(1'b1, TICK_INTERVAL, 32'd55, value, error, waits, completed);
    check(completed, "write just after the core reset completes");
    wait_core_running();
    expect_read(TICK_INTERVAL, error ? 32'd16 : 32'd55, "write just after the core reset lands unless refused");
    expect_write(TICK_INTERVAL, 32'd16, "TICK_INTERVAL back to 16");
    expect_read(counter_address(0, 1), 32'd0, "snapshot 0 after core reset");
    expect_read(counter_address(7, 4), 32'd0, "snapshot 0 after core reset");
    expect_write(CLOCK_CONTROL, 32'd0, "FORCE_ON clear");

    $display("core reset: counters count from the release");
    repeat (200) @(posedge core_clk);
    snapshot_and_match("snapshot after core reset");
    traffic_on = 1'b0;
  endtask

  // Sweep a core reset across a core access
  task automatic test_core_reset_sweep();
    logic [31:0] value;
    bit          error;
    int          waits;
    bit          completed;
    bit          write;
    logic [31:0] interval;

    int          refused;
    int          normal;

    $display("core reset: during an access, at 48 points");
    refused = 0;
    normal = 0;
    for (int trial = 0; trial < 48; trial++) begin
      interval = 32'd20 + trial;
      write = trial % 2;
      expect_write(TICK_INTERVAL, interval, "TICK_INTERVAL before the access");
      fork
        apb_transfer(write, TICK_INTERVAL, 32'd200 + trial, value, error, waits, completed);
        begin
          @(posedge apb_psel);
          #(0.93 * trial + 0.05);
          core_rst_n = 1'b0;
          if (trial % 3 == 0) begin
            #(1.12 * (2 + trial % 4));
          end else begin
            #(10.0 * (3 + trial % 5));
          end
          core_rst_n = 1'b1;
        end
      join
      check(completed, $sformatf("access %0d ends across a core reset", trial));
      refused += error;
      normal += !error;
      if (error) begin
        check(value == 0, $sformatf("access %0d ends with PSLVERR and PRDATA 0", trial));
      end else if (!write) begin
        check(value == interval || value == 16,
              $sformatf("access %0d read 0x%0h, expected 0x%0h or the reset value", trial, value, interval));
      end

      // A write that ended normally may have landed after the reset
      wait_core_running();
      apb_read(TICK_INTERVAL, value, error);
      if (write && !error) begin
        check(value == 16 || value == 200 + trial,
              $sformatf("first read after core reset %0d gave 0x%0h", trial, value));
      end else begin
        check(!error && value == 16, $sformatf("first read after core reset %0d gave 0x%0h", trial, value));
      end
      expect_write(TICK_INTERVAL, 32'd300 + trial, "write after core reset");
      expect_read(TICK_INTERVAL, 32'd300 + trial, $sformatf("read-back after core reset %0d", trial));
    end
    $display("core reset: %0d accesses ended with PSLVERR, %0d normally", refused, normal);
    check(refused > 0 && normal > 0, "the sweep reaches both outcomes");
    check(absorbed_requests > 0, "a core reset meets an outstanding request");
  endtask

  // Sweep an APB reset across a core access
  task automatic test_apb_reset_sweep();
    logic [31:0] value;
    bit          error;
    int          waits;
    bit          completed;
    bit          write;
    logic [31:0] interval;
    logic [31:0] kept [4];

    $display("APB reset: during an access, at 40 points");
    traffic_on = 1'b1;
    tick_expected_interval = 16;
    expect_write(TICK_INTERVAL, 32'd16, "TICK_INTERVAL 16");
    repeat (100) @(posedge core_clk);
    tick_check_on = 1'b1;
    expect_write(SNAPSHOT, 32'd1, "snapshot before the APB resets");
    for (int index = 0; index < 4; index++) begin
      apb_read(counter_address(index * 2, index), kept[index], error);
    end
    for (int trial = 0; trial < 40; trial++) begin
      write = trial % 2;
      interval = write ? 32'd16 : 32'd0;
      expect_write(CLOCK_CONTROL, 32'd1, "FORCE_ON before the APB reset");
      abort_access = 1'b0;
      fork
        apb_transfer(write, write ? TICK_INTERVAL : counter_address(trial % 8, trial % 6), 32'd16, value, error,
                     waits, completed);
        begin
          @(posedge apb_psel);
          #(1.17 * trial + 0.05);
          apb_rst_n = 1'b0;
          abort_access = 1'b1;
          #0.01;
          check(!apb_pready, "PREADY falls with apb_rst_n");
        end
      join
      abort_access = 1'b0;
      #(10.0 * (1 + trial % 4) + 0.37 * trial);
      apb_rst_n = 1'b1;

      // Start an access in the first cycle after the release
      expect_read(TICK_INTERVAL, 32'd16, $sformatf("first read after APB reset %0d", trial));
      expect_read(CLOCK_CONTROL, 32'd0, "CLOCK_CONTROL reset by APB reset");
      for (int index = 0; index < 4; index++) begin
        expect_read(counter_address(index * 2, index), kept[index], "snapshot kept through APB reset");
      end
      check(!clock_enable_force, "clock_enable_force cleared by APB reset");
    end

    check(requests_after_apb_reset > 0, "an APB reset leaves the handshake busy");

    $display("APB reset: an access held through the reset");
    tick_check_on = 1'b0;
    for (int trial = 0; trial < 8; trial++) begin
      expect_write(TICK_INTERVAL, 32'd16 + trial, "TICK_INTERVAL before the held access");
      fork
        apb_transfer(1'b0, TICK_INTERVAL, '0, value, error, waits, completed);
        begin
          @(posedge apb_penable);
          #(2.3 * trial);
          apb_rst_n = 1'b0;
          #(20.0 + 3.1 * trial);
          apb_rst_n = 1'b1;
        end
      join
      check(completed && !error && value == 16 + trial,
            $sformatf("held access %0d completes after the APB reset with 0x%0h", trial, value));
    end
    expect_write(TICK_INTERVAL, 32'd16, "TICK_INTERVAL 16");
    traffic_on = 1'b0;
  endtask

  // Count the snapshots that the core takes
  int core_snapshots = 0;

  always @(posedge core_clk) begin
    if (dut.snapshot_take) begin
      core_snapshots++;
    end
  end

  // Make a core-domain write the last access, with the request toggle left at 1
  task automatic last_write_toggle_high(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] value;
    bit          error;
    if (dut.u_apb_slave.request_toggle) begin
      apb_read(counter_address(0, 0), value, error);
    end
    expect_write(address, data, what);
    check(dut.u_apb_slave.request_toggle === 1'b1, {what, ": request toggle left at 1"});
  endtask

  // Assert the APB reset shortly before an apb_clk edge, then release it
  task automatic apb_reset_before_edge(input real lead);
    @(posedge apb_clk);
    #(2.0 * APB_HALF - lead);
    apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    #3.3;
    apb_rst_n = 1'b1;
    repeat (6) @(posedge apb_clk);
  endtask

  // Reset the APB domain after a completed core-domain write
  task automatic test_apb_reset_repeat();
    real         leads [3] = '{0.05, 0.2, 0.6};
    longint      first;
    longint      last;
    int          match_count;
    int          snapshots_before;
    int          splits_before;
    int unsigned window [$][PORTS][6];

    traffic_on = 1'b1;
    tick_check_on = 1'b0;
    splits_before = reset_splits;
    repeat (100) @(posedge core_clk);

    $display("APB reset: after a SNAPSHOT write");
    foreach (leads[trial]) begin
      expect_write(TICK_INTERVAL, 32'h0100, "TICK_INTERVAL before the APB reset");
      last_write_toggle_high(SNAPSHOT, 32'd1, "SNAPSHOT before the APB reset");
      last = core_cycle;
      first = transfer_start_cycle - 1;
      window.delete();
      for (longint cycle = first; cycle <= last; cycle++) begin
        window.push_back(history[cycle % HISTORY]);
      end
      snapshots_before = core_snapshots;
      apb_reset_before_edge(leads[trial]);
      check(core_snapshots == snapshots_before,
            $sformatf("APB reset %0.2f ns before an edge takes %0d snapshots of its own", leads[trial],
                      core_snapshots - snapshots_before));
      read_all_counters();
      match_count = 0;
      foreach (window[index]) begin
        if (window[index] == read_counts) begin
          match_count++;
        end
      end
      check(match_count > 0, $sformatf("APB reset %0.2f ns before an edge: snapshot still that of the last write",
                                       leads[trial]));
    end

    $display("APB reset: after a TICK_INTERVAL write");
    foreach (leads[trial]) begin
      expect_write(SNAPSHOT, 32'd1, "SNAPSHOT before the APB reset");
      last_write_toggle_high(TICK_INTERVAL, 32'h0100, "TICK_INTERVAL before the APB reset");
      snapshots_before = core_snapshots;
      apb_reset_before_edge(leads[trial]);
      check(core_snapshots == snapshots_before, "APB reset after a TICK_INTERVAL write takes no snapshot");
      expect_read(TICK_INTERVAL, 32'h0100, $sformatf("TICK_INTERVAL after an APB reset %0.2f ns before an edge",
                                                      leads[trial]));
    end

    // A core reset between the write and the APB reset returns TICK_INTERVAL to 16, which shows a repeated write
    $display("APB reset: after a TICK_INTERVAL write and a core reset");
    foreach (leads[trial]) begin
      last_write_toggle_high(TICK_INTERVAL, 32'h0100, "TICK_INTERVAL before the resets");
      #0.37;
      core_rst_n = 1'b0;
      repeat (3) @(posedge apb_clk);
      #0.71;
      core_rst_n = 1'b1;
      wait_core_running();
      apb_reset_before_edge(leads[trial]);
      expect_read(TICK_INTERVAL, 32'd16, $sformatf("TICK_INTERVAL after a core reset and an APB reset %0.2f ns before an edge",
                                                   leads[trial]));
    end

    $display("APB reset: %0d changes of the slave's reset between apb_clk edges held the request fields",
             reset_splits - splits_before);
    expect_write(TICK_INTERVAL, 32'd16, "TICK_INTERVAL 16");
    traffic_on = 1'b0;
  endtask

  // Run the tests
  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed | 1;
    end
    $display("control unit test, seed %0d", random_state);
    power_up();
    outputs_known_check = 1'b1;
    reset_split_model = 1'b1;
    test_registers();
    test_counters();
    test_tick();
    test_core_reset_idle();
    test_core_reset_sweep();
    test_apb_reset_sweep();
    test_apb_reset_repeat();
    check(ready_outside_access == 0, $sformatf("PREADY high outside an access phase %0d times", ready_outside_access));
    check(ready_in_reset == 0, $sformatf("PREADY high during an APB reset %0d times", ready_in_reset));
    check(unknown_outputs == 0, $sformatf("outputs unknown after reset %0d times", unknown_outputs));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "control unit test failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "control unit test timed out");
  end

endmodule
