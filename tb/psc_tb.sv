// Itapua-PSC top-level testbench

module psc_tb;

  import psc_tb_pkg::*;
  import psc_model::*;

  // clocks, resets and test pins
  real period_ns;
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  // streams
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

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  psc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ingress0_tdata(ingress_tdata[0]),
    .ingress0_tkeep(ingress_tkeep[0]),
    .ingress0_tlast(ingress_tlast[0]),
    .ingress0_tuser(ingress_tuser[0]),
    .ingress0_tvalid(ingress_tvalid[0]),
    .ingress0_tready(ingress_tready[0]),
    .egress0_tdata(egress_tdata[0]),
    .egress0_tkeep(egress_tkeep[0]),
    .egress0_tlast(egress_tlast[0]),
    .egress0_tuser(egress_tuser[0]),
    .egress0_tvalid(egress_tvalid[0]),
    .egress0_tready(egress_tready[0]),
    .ingress1_tdata(ingress_tdata[1]),
    .ingress1_tkeep(ingress_tkeep[1]),
    .ingress1_tlast(ingress_tlast[1]),
    .ingress1_tuser(ingress_tuser[1]),
    .ingress1_tvalid(ingress_tvalid[1]),
    .ingress1_tready(ingress_tready[1]),
    .egress1_tdata(egress_tdata[1]),
    .egress1_tkeep(egress_tkeep[1]),
    .egress1_tlast(egress_tlast[1]),
    .egress1_tuser(egress_tuser[1]),
    .egress1_tvalid(egress_tvalid[1]),
    .egress1_tready(egress_tready[1]),
    .ingress2_tdata(ingress_tdata[2]),
    .ingress2_tkeep(ingress_tkeep[2]),
    .ingress2_tlast(ingress_tlast[2]),
    .ingress2_tuser(ingress_tuser[2]),
    .ingress2_tvalid(ingress_tvalid[2]),
    .ingress2_tready(ingress_tready[2]),
    .egress2_tdata(egress_tdata[2]),
    .egress2_tkeep(egress_tkeep[2]),
    .egress2_tlast(egress_tlast[2]),
    .egress2_tuser(egress_tuser[2]),
    .egress2_tvalid(egress_tvalid[2]),
    .egress2_tready(egress_tready[2]),
    .ingress3_tdata(ingress_tdata[3]),
    .ingress3_tkeep(ingress_tkeep[3]),
    .ingress3_tlast(ingress_tlast[3]),
    .ingress3_tuser(ingress_tuser[3]),
    .ingress3_tvalid(ingress_tvalid[3]),
    .ingress3_tready(ingress_tready[3]),
    .egress3_tdata(egress_tdata[3]),
    .egress3_tkeep(egress_tkeep[3]),
    .egress3_tlast(egress_tlast[3]),
    .egress3_tuser(egress_tuser[3]),
    .egress3_tvalid(egress_tvalid[3]),
    .egress3_tready(egress_tready[3]),
    .ingress4_tdata(ingress_tdata[4]),
    .ingress4_tkeep(ingress_tkeep[4]),
    .ingress4_tlast(ingress_tlast[4]),
    .ingress4_tuser(ingress_tuser[4]),
    .ingress4_tvalid(ingress_tvalid[4]),
    .ingress4_tready(ingress_tready[4]),
    .egress4_tdata(egress_tdata[4]),
    .egress4_tkeep(egress_tkeep[4]),
    .egress4_tlast(egress_tlast[4]),
    .egress4_tuser(egress_tuser[4]),
    .egress4_tvalid(egress_tvalid[4]),
    .egress4_tready(egress_tready[4]),
    .ingress5_tdata(ingress_tdata[5]),
    .ingress5_tkeep(ingress_tkeep[5]),
    .ingress5_tlast(ingress_tlast[5]),
    .ingress5_tuser(ingress_tuser[5]),
    .ingress5_tvalid(ingress_tvalid[5]),
    .ingress5_tready(ingress_tready[5]),
    .egress5_tdata(egress_tdata[5]),
    .egress5_tkeep(egress_tkeep[5]),
    .egress5_tlast(egress_tlast[5]),
    .egress5_tuser(egress_tuser[5]),
    .egress5_tvalid(egress_tvalid[5]),
    .egress5_tready(egress_tready[5]),
    .ingress6_tdata(ingress_tdata[6]),
    .ingress6_tkeep(ingress_tkeep[6]),
    .ingress6_tlast(ingress_tlast[6]),
    .ingress6_tuser(ingress_tuser[6]),
    .ingress6_tvalid(ingress_tvalid[6]),
    .ingress6_tready(ingress_tready[6]),
    .egress6_tdata(egress_tdata[6]),
    .egress6_tkeep(egress_tkeep[6]),
    .egress6_tlast(egress_tlast[6]),
    .egress6_tuser(egress_tuser[6]),
    .egress6_tvalid(egress_tvalid[6]),
    .egress6_tready(egress_tready[6]),
    .ingress7_tdata(ingress_tdata[7]),
    .ingress7_tkeep(ingress_tkeep[7]),
    .ingress7_tlast(ingress_tlast[7]),
    .ingress7_tuser(ingress_tuser[7]),
    .ingress7_tvalid(ingress_tvalid[7]),
    .ingress7_tready(ingress_tready[7]),
    .egress7_tdata(egress_tdata[7]),
    .egress7_tkeep(egress_tkeep[7]),
    .egress7_tlast(egress_tlast[7]),
    .egress7_tuser(egress_tuser[7]),
    .egress7_tvalid(egress_tvalid[7]),
    .egress7_tready(egress_tready[7]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // bench state
  string test_name;
  int seed;
  int earlier_faults;
  int unsigned random_state;
  longint cycle;
  longint cycle_limit;
  bit checking;
  bit counting;
  reference_model model;
  ingress_driver drivers[PORTS];
  int next_id;

  bit egress_hold[PORTS];
  int egress_stall_percent[PORTS];
  bit egress_pausing[PORTS];
  int egress_pause_left[PORTS];
  bit ready_held[PORTS];
  bit stall_pending[PORTS];
  logic [127:0] stall_data[PORTS];
  logic [15:0] stall_keep[PORTS];
  logic stall_last[PORTS];
  logic [5:0] stall_user[PORTS];
  longint first_ready[PORTS];
  longint backpressure_phase[PORTS];
  longint backpressure_allowed[PORTS];
  longint backpressure_first[PORTS];
  longint last_accept[PORTS];
  longint size_hold_end[PORTS];
  longint size_hold_start[PORTS];
  longint last_taken[PORTS];

  bit record_history;
  longint history_cycle[$];
  longint unsigned history_count[$];

  bit apb_checking;
  bit apb_back_to_back;

  // random numbers
  function automatic int unsigned random_next();
    random_state = mix32(random_state + 32'h9e3779b9);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.12;
    core_clk = 1'b0;
    apb_clk = 1'b0;
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #3.137;
        forever #5.0 apb_clk = ~apb_clk;
      end
    join_none
  end

  // per-edge drivers, monitors and checks
  always @(posedge core_clk) begin
    bit ready;
    bit taken;
    bit valid;
    bit size_hold;

    cycle = cycle + 1;

    // ingress ports
    for (int p = 0; p < PORTS; p++) begin
      ready = ingress_tready[p] === 1'b1;
      if (checking && ingress_tready[p] !== 1'b0 && ingress_tready[p] !== 1'b1)
        model.fault($sformatf("ingress %0d: TREADY unknown at cycle %0d", p, cycle));
      if (checking && core_rst_n === 1'b0 && ingress_tready[p] !== 1'b0)
        model.fault($sformatf("ingress %0d: TREADY not low during core reset at cycle %0d", p, cycle));
      if (ready && first_ready[p] < 0)
        first_ready[p] = cycle;
      taken = drivers[p].valid && ready;

      // A frame of 129 to 144 bytes whose last two beats and the next frame's first beat are taken on
      // successive edges may hold TREADY low for the one cycle after that first beat, and nowhere else.
      size_hold = size_hold_start[p] == cycle - 1;
      if (counting && drivers[p].valid && !ready) begin
        model.backpressure(p);
        if (size_hold)
          backpressure_allowed[p]++;
        else begin
          if (backpressure_phase[p] == 0)
            backpressure_first[p] = cycle;
          backpressure_phase[p]++;
          model.ingress_wait(p, cycle);
        end
      end
      if (taken) begin
        if (drivers[p].last && drivers[p].current.length >= 129 && drivers[p].current.length <= 144 &&
            last_accept[p] == cycle - 1)
          size_hold_end[p] = cycle;
        if (drivers[p].beat == 0 && size_hold_end[p] == cycle - 1)
          size_hold_start[p] = cycle;
        last_accept[p] = cycle;
        if (drivers[p].beat == 0)
          model.ingress_first(drivers[p].current, cycle);
        model.ingress_beat(p, drivers[p].current.id, drivers[p].beat, cycle, drivers[p].keep, drivers[p].last);
      end
      drivers[p].clock(cycle, taken);
      ingress_tvalid[p] <= drivers[p].valid;
      ingress_tdata[p] <= drivers[p].data;
      ingress_tkeep[p] <= drivers[p].keep;
      ingress_tlast[p] <= drivers[p].last;
      ingress_tuser[p] <= drivers[p].user;
    end

    // egress ports
    for (int p = 0; p < PORTS; p++) begin
      valid = egress_tvalid[p] === 1'b1;
      if (checking && egress_tvalid[p] !== 1'b0 && egress_tvalid[p] !== 1'b1)
        model.fault($sformatf("egress %0d: TVALID unknown at cycle %0d", p, cycle));
      if (checking && core_rst_n === 1'b0 && egress_tvalid[p] !== 1'b0)
        model.fault($sformatf("egress %0d: TVALID not low during core reset at cycle %0d", p, cycle));

      // hold rule while TREADY is low
      if (checking && stall_pending[p]) begin
        if (!valid)
          model.fault($sformatf("egress %0d: TVALID fell without a transfer at cycle %0d", p, cycle));
        else if (egress_tdata[p] !== stall_data[p] || egress_tkeep[p] !== stall_keep[p] ||
                 egress_tlast[p] !== stall_last[p] || egress_tuser[p] !== stall_user[p])
          model.fault($sformatf("egress %0d: beat changed while TREADY was low at cycle %0d", p, cycle));
      end

      if (!model.in_frame[p])
        ready_held[p] = 1;
      else if (egress_tready[p] !== 1'b1)
        ready_held[p] = 0;
      if (checking && valid && egress_tready[p] === 1'b1)
        model.egress_beat(p, cycle, egress_tdata[p], egress_tkeep[p], egress_tlast[p], egress_tuser[p], ready_held[p]);
      if (valid && egress_tready[p] === 1'b1)
        last_taken[p] = cycle;

      stall_pending[p] = valid && egress_tready[p] !== 1'b1;
      stall_data[p] = egress_tdata[p];
      stall_keep[p] = egress_tkeep[p];
      stall_last[p] = egress_tlast[p];
      stall_user[p] = egress_tuser[p];

      // TREADY: held low, random single-cycle stalls, or pauses of 8 to 60 cycles
      if (egress_pausing[p]) begin
        egress_pause_left[p]--;
        if (egress_pause_left[p] <= 0) begin
          egress_pause_left[p] = random_range(8, 60);
          egress_tready[p] <= !egress_tready[p];
        end
      end
      else if (egress_hold[p])
        egress_tready[p] <= 1'b0;
      else if (egress_stall_percent[p] > 0)
        egress_tready[p] <= random_range(0, 99) >= egress_stall_percent[p];
      else
        egress_tready[p] <= 1'b1;
    end

    // snapshot window
    if (record_history) begin
      history_cycle.push_back(cycle);
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < COUNTERS_PER_PORT; c++)
          history_count.push_back(model.count[p][c]);
    end

    // watchdog
    if (cycle == cycle_limit) begin
      model.fault($sformatf("watchdog: %s did not finish within %0d cycles", test_name, cycle_limit));
      finish_test();
    end
  end

  // APB checks at every apb_clk edge
  always @(posedge apb_clk) begin
    if (apb_checking && apb_rst_n === 1'b0 && apb_pready !== 1'b0)
      model.fault("PREADY not low during APB reset");

    // PSLVERR and PRDATA are idle outside the completing cycle
    if (apb_checking && apb_rst_n === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) &&
        (apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
      model.fault($sformatf("PSLVERR %b, PRDATA %08h outside the completing cycle of a transfer at cycle %0d",
                            apb_pslverr, apb_prdata, cycle));
  end

  // APB master
  typedef enum int {
    APB_DOMAIN,
    CORE_RUNNING,
    CORE_IN_RESET,
    UNMAPPED
  } access_kind_t;

  longint access_start_cycle;
  longint access_end_cycle;

  // Count apb_clk edges since apb_rst_n rose
  int apb_released_edges;
  int access_released_edges;

  always @(posedge apb_clk)
    apb_released_edges <= apb_rst_n === 1'b1 ? apb_released_edges + 1 : 0;

  // With apb_back_to_back set, PSEL stays high after a transfer and the next setup phase follows at
  // once, as APB3 allows.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output int waits);
    if (!(apb_back_to_back && apb_psel === 1'b1)) begin
      @(posedge apb_clk);
      #1.0;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    access_start_cycle = cycle;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    access_released_edges = apb_released_edges;
    waits = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > 64) begin
        model.fault($sformatf("APB access to %03h never completed", address));
        break;
      end
      @(posedge apb_clk);
    end
    access_end_cycle = cycle;
    read_data = apb_prdata;
    error = apb_pslverr === 1'b1;
    #1.0;
    if (apb_back_to_back)
      apb_penable = 1'b0;
    else
      apb_idle();
  endtask

  function automatic void apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endfunction

  function automatic access_kind_t kind_of(logic [11:0] address, bit core_in_reset);
    if (!address_mapped(address))
      return UNMAPPED;
    if (!address_in_core(address))
      return APB_DOMAIN;
    return core_in_reset ? CORE_IN_RESET : CORE_RUNNING;
  endfunction

  function automatic void check_outcome(string what, logic [11:0] address, access_kind_t kind, bit write,
                                        logic [31:0] read_data, bit error, int waits);
    // Leave out the waits on the first four apb_clk edges after apb_rst_n rises, while the APB
    // domain may still be in reset
    int in_reset_waits = access_released_edges < 4 ? 4 - access_released_edges : 0;
    waits -= in_reset_waits < waits ? in_reset_waits : waits;
    case (kind)
      APB_DOMAIN: begin
        if (error || waits > 1)
          model.fault($sformatf("%s %03h: PSLVERR %0d after %0d wait states, expected 0 after 0 or 1", what, address,
                                error, waits));
      end
      CORE_RUNNING: begin
        if (error || waits < 2 || waits > 8)
          model.fault($sformatf("%s %03h: PSLVERR %0d after %0d wait states, expected 0 after 2 to 8", what, address,
                                error, waits));
      end
      default: begin
        if (!error || waits > 1 || (!write && read_data !== 32'h0))
          model.fault($sformatf("%s %03h: PSLVERR %0d, PRDATA %08h after %0d wait states, expected 1, 0 after 0 or 1",
                                what, address, error, read_data, waits));
      end
    endcase
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit core_in_reset = 0);
    bit error;
    int waits;
    apb_access(0, address, 32'h0, data, error, waits);
    check_outcome("read", address, kind_of(address, core_in_reset), 0, data, error, waits);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit core_in_reset = 0);
    logic [31:0] ignored;
    bit error;
    int waits;
    apb_access(1, address, data, ignored, error, waits);
    check_outcome("write", address, kind_of(address, core_in_reset), 1, ignored, error, waits);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what,
                             input bit core_in_reset = 0);
    logic [31:0] data;
    apb_read(address, data, core_in_reset);
    if (data !== expected)
      model.fault($sformatf("%s (%03h) reads %08h, expected %08h", what, address, data, expected));
  endtask

  // traffic
  function automatic void send(int source, int egress, int class_id, int length, longint not_before = -1,
                               bit full_speed = 0, int first_gap = 0);
    frame_request_t request;
    request.id = next_id;
    next_id++;
    request.source = source;
    request.egress = egress;
    request.class_id = class_id;
    request.length = length;
    request.not_before = not_before < 0 ? cycle : not_before;
    request.full_speed = full_speed;
    request.first_gap = first_gap;
    drivers[source].push(request);
  endfunction

  function automatic bit drivers_idle();
    for (int p = 0; p < PORTS; p++)
      if (!drivers[p].idle())
        return 0;
    return 1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_drained(string what, int limit);
    longint start;
    start = cycle;
    while (!(drivers_idle() && model.outstanding() == 0)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        model.fault($sformatf("%s: %0d frames still outstanding after %0d cycles", what, model.outstanding(), limit));
        return;
      end
    end
    $display("[%0d] %s: drained, %0d frames in, %0d out", cycle, what, model.started_frames, model.delivered_frames);
  endtask

  task automatic wait_ingress_idle(string what, int limit);
    longint start;
    start = cycle;
    while (!drivers_idle()) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        model.fault($sformatf("%s: ingress still busy after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  function automatic void clear_phase_counts();
    for (int p = 0; p < PORTS; p++) begin
      backpressure_phase[p] = 0;
      backpressure_allowed[p] = 0;
    end
  endfunction

  // power-up
  task automatic power_up();
    logic [31:0] status;
    int polls;
    repeat (12) @(posedge apb_clk);
    #1.3 apb_rst_n = 1'b1;
    @(posedge core_clk);
    #(period_ns * 0.3) core_rst_n = 1'b1;
    counting = 1;
    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[15:0] !== 16'hff00 && polls < 40);
    if (status !== 32'h0000ff00)
      model.fault($sformatf("power-up: STATUS reads %08h, expected 0000ff00", status));
    $display("[%0d] power-up: every free list built, STATUS %08h", cycle, status);
  endtask

  // counters against the model
  task automatic snapshot();
    apb_write(ADDRESS_SNAPSHOT, 32'h1);
  endtask

  task automatic check_counters(string what, int backpressure_slack = 0);
    logic [31:0] value;
    longint unsigned expected;
    int mismatches;
    snapshot();
    mismatches = 0;
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < COUNTERS_PER_PORT; c++) begin
        apb_read(counter_address(p, c), value);
        expected = model.count[p][c];
        if (c == BACKPRESSURE_CYCLES && backpressure_slack > 0) begin
          if (value > 32'(expected) || value + backpressure_slack < 32'(expected)) begin
            mismatches++;
            model.fault($sformatf("%s: counter %0d of port %0d reads %0d, expected %0d less up to %0d", what, c, p,
                                  value, expected, backpressure_slack));
          end
        end
        else if (value !== 32'(expected)) begin
          mismatches++;
          model.fault($sformatf("%s: counter %0d of port %0d reads %0d, expected %0d", what, c, p, value, expected));
        end
      end
    $display("[%0d] %s: 48 counters read, %0d differ from the model", cycle, what, mismatches);
  endtask

  // end of a test, and of the run
  task automatic report_test();
    if (model.reported < model.faults)
      $display("%0d more faults were not printed", model.faults - model.reported);
    if (!model.late_is_fault && model.late_frames > 0)
      $display("  note: %0d frames cut through at line rate had a beat later than a MAC needs it", model.late_frames);
    $display("[%0d] %s: seed %0d, %0d frames in, %0d out, %0d dropped by reset, %0d faults", cycle, test_name, seed,
             model.started_frames, model.delivered_frames, model.dropped_frames, model.faults);
  endtask

  task automatic finish_test();
    report_test();
    if (earlier_faults + model.faults == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int line_rate_figure(string what, bit required);
    int worst;
    int value;
    worst = 10000;
    for (int p = 0; p < PORTS; p++) begin
      value = carried_centi_pct(drivers[p].offered_time, drivers[p].lost_cycles);
      if (value < worst)
        worst = value;
      if (value < 10000)
        $display("  ingress %0d: %0d.%02d%% of line time, %0d cycles lost, worst lag %0d", p, value / 100, value % 100,
                 drivers[p].lost_cycles, drivers[p].worst_lag);
      value = carried_centi_pct(model.lines[p].offered_time, model.lines[p].lost_cycles);
      if (value < worst)
        worst = value;
      if (value < 10000)
        $display("  egress %0d: %0d.%02d%% of line time, %0d late beats, first at cycle %0d", p, value / 100,
                 value % 100, model.lines[p].underruns, model.lines[p].first_late_cycle);
    end
    $display("[%0d] %s: lowest carried over offered line time %0d.%02d%%", cycle, what, worst / 100, worst % 100);
    if (required && worst < 10000)
      model.fault($sformatf("%s: line rate not held (%0d.%02d%%)", what, worst / 100, worst % 100));
    return worst;
  endfunction

  // sustained workload
  task automatic run_workload();
    workload plan;
    int figure;
    power_up();
    plan = new(next_id, seed);
    plan.fill(drivers, cycle + 2, 64);
    next_id = plan.next_id;
    $display("[%0d] workload: %0d frames of 64 to 9216 bytes on every port at line rate", cycle,
             WORKLOAD_ROUNDS * PORTS);
    for (int step = 1; step <= 4; step++) begin
      while (drivers[0].requests.size() > WORKLOAD_ROUNDS * PORTS * (4 - step) / 4 && !drivers_idle())
        wait_cycles(50);
      $display("[%0d] workload: %0d%% of the frames started, %0d frames out", cycle, 25 * step,
               model.delivered_frames);
    end
    wait_drained("workload", 4000);
    model.check_all_delivered();
    figure = line_rate_figure("workload", 1);
    $display("FIGURE line_rate_pct %0d.%02d", figure / 100, figure % 100);
    for (int p = 0; p < PORTS; p++)
      if (model.worst_reads_at_once[p] > 2)
        $display("  note: source %0d was read by %0d egresses at once", p, model.worst_reads_at_once[p]);
    check_counters("workload");
  endtask

  // uncontended latency
  task automatic run_latency();
    int lengths[3] = '{64, 65, 1518};
    longint worst;
    power_up();
    $display("[%0d] latency: one frame at a time for every source and egress", cycle);
    for (int round = 0; round < 2; round++)
      for (int source = 0; source < PORTS; source++) begin
        for (int egress = 0; egress < PORTS; egress++) begin
          send(source, egress, random_range(0, 7), round == 0 ? 64 : lengths[random_range(0, 2)], cycle + 1, 1);
          wait_drained($sformatf("latency %0d to %0d", source, egress), 1000);
          wait_cycles(4);
        end
        $display("[%0d] latency: source %0d done, worst so far %0d cycles", cycle, source, model.worst_latency);
      end
    model.check_all_delivered();
    worst = model.worst_latency;
    $display("[%0d] latency: worst from source %0d to egress %0d", cycle, model.worst_latency_source,
             model.worst_latency_egress);
    $display("FIGURE latency_cycles %0d", worst);
    run_pair_bursts();
  endtask

  // Back-to-back frames of one source to one egress, so that the next frame is started while the
  // current one is read. Every pair in turn, with sizes around one cell, an idle, stalling or
  // pausing egress, and a 64-byte frame wherever a burst can place one.
  task automatic run_pair_bursts();
    int sizes[12] = '{64, 64, 65, 48, 128, 80, 64, 129, 192, 33, 256, 1518};
    int class_id;
    $display("[%0d] latency: bursts of back-to-back frames for every source and egress pair", cycle);
    for (int round = 0; round < 24; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        egress_stall_percent[p] = round % 3 == 1 ? 20 : 0;
        egress_pausing[p] = round % 3 == 2;
      end
      for (int source = 0; source < PORTS; source++) begin
        class_id = random_range(0, 7);
        for (int k = 0; k < 10; k++)
          send(source, (source + round) % PORTS, k % 4 == 3 ? random_range(0, 7) : class_id,
               sizes[random_range(0, 11)], k == 0 ? cycle + 1 + random_range(0, 7) : 0, round % 2);
      end
      wait_drained($sformatf("bursts, round %0d", round), 6000);
    end
    for (int p = 0; p < PORTS; p++) begin
      egress_stall_percent[p] = 0;
      egress_pausing[p] = 0;
    end
    model.check_all_delivered();
    check_counters("latency bursts");
  endtask

  // two egresses reading one source
  task automatic run_two_readers();
    int stream[6] = '{1518, 64, 65, 9216, 300, 1000};
    int blocker;
    int source;
    int first;
    int second;
    power_up();
    model.late_is_fault = 1;
    clear_phase_counts();
    $display("[%0d] two readers: every source in turn read by two egresses at once", cycle);
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 4; i++) begin
        blocker = 2 * i + half;
        source = 2 * i + 1 - half;
        first = half == 0 ? (2 * i + 2) % PORTS : (2 * i + 3) % PORTS;
        second = half == 0 ? (2 * i + 3) % PORTS : (2 * i + 2) % PORTS;

        // keep the first egress busy, store a frame for it, then cut through to the second
        send(blocker, first, 3, 9216, cycle + 1);
        send(source, first, 3, 3000, cycle + 40);
        for (int k = 0; k < 6; k++)
          send(source, second, random_range(0, 7), stream[(k + i) % 6]);
      end
      wait_drained($sformatf("two readers, half %0d", half), 6000);
    end

    // Two paused egresses collect about 65 cells of one source in 300 cycles, and then read them on
    // both lanes while the source keeps receiving for them at line rate (design review, finding R4).
    for (int round = 0; round < 4; round++) begin
      $display("[%0d] two readers: sources %0d, %0d, %0d and %0d each read on both lanes while receiving", cycle,
               round % 2, 2 + round % 2, 4 + round % 2, 6 + round % 2);
      for (int i = 0; i < 4; i++) begin
        first = (2 * i + 1 + 2 * round) % PORTS;
        second = (2 * i + 2 + 2 * round) % PORTS;
        egress_hold[first] = 1;
        egress_hold[second] = 1;
        for (int k = 0; k < 20; k++)
          send(2 * i + round % 2, k % 2 == 0 ? first : second, random_range(0, 7), random_range(200, 1500));
      end
      wait_cycles(300);
      for (int p = 0; p < PORTS; p++)
        egress_hold[p] = 0;
      wait_drained($sformatf("two readers, both lanes %0d", round), 6000);
    end
    model.check_all_delivered();
    for (int p = 0; p < PORTS; p++)
      if (backpressure_phase[p] != 0)
        model.fault($sformatf("two readers: ingress %0d held TREADY low for %0d cycles", p, backpressure_phase[p]));
    for (int p = 0; p < PORTS; p++)
      $display("  source %0d read by up to %0d egresses at once", p, model.worst_reads_at_once[p]);
    void'(line_rate_figure("two readers", 1));

    // Short frames written at full speed while both lanes drain stored cells, so that a bank can
    // hold two beats at once. Frames under 64 bytes are outside the line-rate figures, so only the
    // frames themselves are checked here.
    model.late_is_fault = 0;
    for (int round = 0; round < 4; round++) begin
      $display("[%0d] two readers: short frames into sources %0d, %0d, %0d and %0d while both lanes drain", cycle,
               round % 2, 2 + round % 2, 4 + round % 2, 6 + round % 2);
      for (int i = 0; i < 4; i++) begin
        first = (2 * i + 1 + 2 * round + round / 2) % PORTS;
        second = (2 * i + 2 + 2 * round + round / 2) % PORTS;
        egress_hold[first] = 1;
        egress_hold[second] = 1;
        for (int k = 0; k < 16; k++)
          send(2 * i + round % 2, k % 2 == 0 ? first : second, random_range(0, 7), random_range(300, 1200));
      end
      wait_cycles(250);
      for (int p = 0; p < PORTS; p++)
        egress_hold[p] = 0;
      for (int i = 0; i < 4; i++) begin
        first = (2 * i + 1 + 2 * round + round / 2) % PORTS;
        second = (2 * i + 2 + 2 * round + round / 2) % PORTS;
        for (int k = 0; k < 60; k++)
          send(2 * i + round % 2, k % 2 == 0 ? first : second, random_range(0, 7),
               k % 3 == 2 ? random_range(33, 63) : random_range(17, 32), -1, 1);
      end
      wait_drained($sformatf("two readers, short frames %0d", round), 6000);
    end
    model.check_all_delivered();
    run_cut_beside_stored();
    run_three_readers();

    // Frames of 64 to 256 bytes meet the other reader's cell ends more often. Their line rate is
    // checked in the stored_pairs run, which keeps this run short.
    run_stored_pairs(64, 256, 0);
    run_stored_pairs(257, 600, 1);
    run_second_beat_turns();
    check_cells_free("two readers");
  endtask

  // One egress drains stored frames of a source while another cuts through frames that the source
  // takes at one beat a cycle. The stored reads collide with the writer's banks, so its beats wait
  // in the hold registers, and the cut-through reader must still find each cell as soon as it is
  // written. Sources s take the stored reader s + 1 and the cut-through reader s + 3, four sources
  // at a time.
  task automatic run_cut_beside_stored();
    int groups[2][4] = '{'{0, 1, 4, 5}, '{2, 3, 6, 7}};
    int source;
    $display("[%0d] cut beside stored: start after %0d faults", cycle, model.faults);
    model.late_is_fault = 1;
    for (int round = 0; round < 4; round++) begin
      $display("[%0d] cut beside stored: sources %0d, %0d, %0d and %0d, round %0d", cycle, groups[round % 2][0],
               groups[round % 2][1], groups[round % 2][2], groups[round % 2][3], round);
      for (int i = 0; i < 4; i++)
        egress_hold[(groups[round % 2][i] + 1) % PORTS] = 1;
      for (int i = 0; i < 4; i++)
        for (int k = 0; k < 6; k++)
          send(groups[round % 2][i], (groups[round % 2][i] + 1) % PORTS, random_range(0, 7), random_range(300, 1500),
               -1, 1);
      wait_ingress_idle("cut beside stored, backlog", 3000);
      wait_cycles(20);
      clear_phase_counts();

      // release the stored reader and start the cut-through frames in the same cycle
      for (int i = 0; i < 4; i++) begin
        source = groups[round % 2][i];
        egress_hold[(source + 1) % PORTS] = 0;
        for (int k = 0; k < 4; k++)
          send(source, (source + 3) % PORTS, random_range(0, 7), random_range(500, 2500), k == 0 ? cycle + 1 : 0, 1);
      end
      wait_drained($sformatf("cut beside stored, round %0d", round), 4000);
      for (int i = 0; i < 4; i++) begin
        source = groups[round % 2][i];
        if (backpressure_phase[source] != 0)
          model.fault($sformatf("cut beside stored: ingress %0d held TREADY low %0d cycles in round %0d", source,
                                backpressure_phase[source], round));
      end
    end
    model.check_all_delivered();
    $display("[%0d] cut beside stored: end, %0d faults so far", cycle, model.faults);
  endtask

  // Every cell is free again once all frames have left, so each port stores 256 cells for a paused
  // egress without TREADY falling. A cell that was never freed shows as a port that holds back.
  task automatic check_cells_free(string what);
    $display("[%0d] %s: every port stores 256 cells for a paused egress", cycle, what);
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 1;
    wait_cycles(2);
    clear_phase_counts();
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4; k++)
        send(p, (p + 3) % PORTS, 1, 4096);
    wait_ingress_idle($sformatf("%s, fill", what), 3000);
    for (int p = 0; p < PORTS; p++)
      if (backpressure_phase[p] != 0)
        model.fault($sformatf("%s: ingress %0d held TREADY low %0d cycles while storing 256 cells", what, p,
                              backpressure_phase[p]));
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 0;
    wait_drained($sformatf("%s, fill", what), 6000);
  endtask

  // three or four sources to one egress
  task automatic run_hotspot();
    int fair_sources[3] = '{1, 4, 6};
    int fair_lengths[3] = '{64, 92, 128};
    int mixed_sources[4] = '{0, 2, 5, 7};
    int mixed_lengths[3] = '{64, 92, 128};
    longint stop;
    int count[3];
    int difference;
    int widest;
    int lowest[3][3];
    int highest[3][3];
    frame_record record;
    int base;

    power_up();
    $display("[%0d] hotspot: sources 1, 4, 6 to egress 3 and sources 0, 2, 5, 7 to egress 5 at line rate", cycle);
    stop = cycle + 5000;
    base = model.delivered[3].size();
    while (cycle < stop) begin
      for (int i = 0; i < 3; i++)
        if (drivers[fair_sources[i]].requests.size() < 2)
          send(fair_sources[i], 3, 2, fair_lengths[i]);
      for (int i = 0; i < 4; i++)
        if (drivers[mixed_sources[i]].requests.size() < 2)
          send(mixed_sources[i], 5, random_range(0, 7), mixed_lengths[random_range(0, 2)]);
      @(posedge core_clk);
      if ((stop - cycle) % 1000 == 0)
        $display("[%0d] hotspot: %0d frames out", cycle, model.delivered_frames);
    end

    // fairness among the one-class sources while all three were held back
    for (int i = 0; i < 3; i++) begin
      count[i] = 0;
      for (int j = 0; j < 3; j++) begin
        lowest[i][j] = 0;
        highest[i][j] = 0;
      end
    end
    for (int n = base; n < model.delivered[3].size(); n++) begin
      record = model.delivered[3][n];
      if (record.first_out > stop)
        break;
      for (int i = 0; i < 3; i++)
        if (record.source == fair_sources[i])
          count[i]++;
      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++) begin
          difference = count[i] - count[j];
          if (difference < lowest[i][j])
            lowest[i][j] = difference;
          if (difference > highest[i][j])
            highest[i][j] = difference;
        end
    end
    widest = 0;
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        if (highest[i][j] - lowest[i][j] > widest)
          widest = highest[i][j] - lowest[i][j];
    $display("[%0d] hotspot: egress 3 sent %0d, %0d and %0d frames from sources 1, 4, 6; widest spread %0d", cycle,
             count[0], count[1], count[2], widest);
    // A sequencer of at most 48 entries and the round robin bound the spread at 48 + 8.
    if (widest > 56)
      model.fault($sformatf("hotspot: frame counts of two sources differ by %0d over an interval, bound 56", widest));
    if (count[0] == 0 || count[1] == 0 || count[2] == 0)
      model.fault("hotspot: a source sent nothing");
    wait_drained("hotspot", 20000);
    model.check_all_delivered();

    check_cells_free("hotspot");

    // every egress paused with three frames from every source, then all resumed at once
    $display("[%0d] hotspot: three frames from every source waiting at every egress", cycle);
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 1;
    for (int k = 0; k < 3 * PORTS; k++)
      for (int p = 0; p < PORTS; p++)
        send(p, (p + k / 3) % PORTS, random_range(0, 7), random_range(257, 500));
    wait_ingress_idle("hotspot backlog", 3000);
    wait_cycles(50);
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 0;
    wait_drained("hotspot backlog", 6000);
    model.check_all_delivered();
    check_counters("hotspot");
    run_all_sources();
    run_last_cells();
  endtask

  // Every egress in turn takes 64-byte frames from all eight sources at line rate, so that its concentrator
  // sees every source offer against every other, at every place of its pointer.
  task automatic run_all_sources();
    $display("[%0d] all sources: start after %0d faults", cycle, model.faults);
    for (int egress = 0; egress < PORTS; egress++) begin
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 8; k++)
          send(p, egress, random_range(0, 7), 64, k == 0 ? cycle + 1 + p % 3 : 0);
      wait_drained($sformatf("all sources to egress %0d", egress), 2000);
    end
    model.check_all_delivered();
    $display("[%0d] all sources: end, %0d faults so far", cycle, model.faults);
  endtask

  // back-to-back 65-byte frames
  task automatic run_short_frames();
    int phase;
    power_up();
    model.late_is_fault = 1;
    $display("[%0d] short frames: 65-byte frames back to back on every port, eight at a time to one egress", cycle);
    for (int p = 0; p < PORTS; p++) begin
      phase = random_range(0, 5);
      for (int k = 0; k < 320; k++)
        send(p, (p + k / 8) % PORTS, random_range(0, 7), 65, k == 0 ? cycle + 2 + phase : 0);
    end
    wait_drained("short frames", 4000);
    model.check_all_delivered();
    void'(line_rate_figure("short frames", 1));
    run_held_beats();
  endtask

  // Order after a pause. A paused egress is loaded in eight slots of three frames. The first frame
  // of a slot holds its second beat back for 12 cycles, so it enters the sequencer behind the second
  // frame, whose first beat comes one tick interval later. The third frame starts with the second,
  // so that both inserts of the sequencer are used. With one_class set, all three frames of a slot
  // share a class, so that every slot is ordered by tick alone.
  task automatic load_paused(int egress, int sources[4], int interval, bit one_class);
    longint when;
    int class_id;
    int gap;
    gap = interval > 1 ? interval : 1;
    for (int slot = 0; slot < 8; slot++) begin
      when = cycle + 1 + 50 * slot;
      class_id = random_range(0, 7);
      send(sources[slot % 4], egress, class_id, random_range(257, 400), when, 1, 12);
      send(sources[(slot + 1) % 4], egress, one_class || random_range(0, 1) ? class_id : random_range(0, 7),
           random_range(257, 400), when + gap, 1);
      send(sources[(slot + 2) % 4], egress, one_class ? class_id : random_range(0, 7), random_range(257, 400), when + gap,
           1);
    end
  endtask

  task automatic run_priority();
    int odd[4] = '{1, 3, 5, 7};
    int even[4] = '{0, 2, 4, 6};
    int interval[8] = '{5, 3, 1, 0, 1, 1, 2, 1};
    int first_id;
    int base_a;
    int base_b;
    int egress_a;
    int egress_b;
    power_up();
    for (int round = 0; round < 8; round++) begin
      egress_a = round % 4;
      egress_b = round % 4 + 4;
      apb_write(ADDRESS_TICK_INTERVAL, interval[round]);
      expect_read(ADDRESS_TICK_INTERVAL, interval[round], "TICK_INTERVAL");
      $display("[%0d] priority: TICK_INTERVAL %0d, egresses %0d and %0d paused and loaded with 24 frames each",
               cycle, interval[round], egress_a, egress_b);
      egress_hold[egress_a] = 1;
      egress_hold[egress_b] = 1;
      wait_cycles(2);
      first_id = next_id;
      load_paused(egress_a, odd, interval[round], round >= 4);
      load_paused(egress_b, even, interval[round], round >= 4);
      wait_ingress_idle("priority load", 3000);
      wait_cycles(100);
      base_a = model.delivered[egress_a].size();
      base_b = model.delivered[egress_b].size();
      $display("[%0d] priority: resuming", cycle);
      egress_hold[egress_a] = 0;
      egress_hold[egress_b] = 0;
      wait_drained("priority", 4000);

      // the first two frames were taken before the pause ended, and 0 acts as 1
      model.check_sequencer_order(egress_a, base_a + 2, interval[round] > 1 ? interval[round] : 1, first_id,
                                  next_id - 1);
      model.check_sequencer_order(egress_b, base_b + 2, interval[round] > 1 ? interval[round] : 1, first_id,
                                  next_id - 1);
    end
    model.check_all_delivered();
    run_late_class7();
    run_late_pairs();
  endtask

  // Two late inserts in one cycle. A paused egress holds two class 0 frames and then takes 22 frames
  // of 64 bytes, most of class c and every fifth of class c + 1, which fill its sequencer to all but
  // two places. Two class c frames whose first beats came before all of them complete their first
  // cells on the same edge and enter the sequencer together, as insert A and insert B, so each new
  // key is compared with every held key. Both must leave behind the class c + 1 frames and ahead of
  // every other class c frame.
  task automatic load_late_pair(int egress, int sources[4], int class_id);
    longint start;
    start = cycle + 1;
    send(sources[0], egress, 0, 300, start, 1);
    send(sources[1], egress, 0, 300, start, 1);
    send(sources[2], egress, class_id, random_range(257, 320), start + 30, 1, 80);
    send(sources[3], egress, class_id, random_range(257, 320), start + 30, 1, 80);
    for (int k = 0; k < 22; k++)
      send(sources[k % 2], egress, k % 5 == 2 ? class_id + 1 : class_id, 64, k < 2 ? start + 36 : 0, 1);
  endtask

  task automatic run_late_pairs();
    int odd[4] = '{1, 3, 5, 7};
    int even[4] = '{0, 2, 4, 6};
    int first_id;
    int base_a;
    int base_b;
    int egress_a;
    int egress_b;
    $display("[%0d] late pairs: start after %0d faults", cycle, model.faults);
    apb_write(ADDRESS_TICK_INTERVAL, 1);
    expect_read(ADDRESS_TICK_INTERVAL, 1, "TICK_INTERVAL");
    for (int round = 0; round < 4; round++) begin
      egress_a = round;
      egress_b = round + 4;
      $display("[%0d] late pairs: egresses %0d and %0d paused, each takes two late frames in one cycle", cycle,
               egress_a, egress_b);
      egress_hold[egress_a] = 1;
      egress_hold[egress_b] = 1;
      wait_cycles(2);
      first_id = next_id;
      load_late_pair(egress_a, odd, random_range(1, 6));
      load_late_pair(egress_b, even, random_range(1, 6));
      wait_ingress_idle("late pairs, load", 3000);
      wait_cycles(40);
      base_a = model.delivered[egress_a].size();
      base_b = model.delivered[egress_b].size();
      egress_hold[egress_a] = 0;
      egress_hold[egress_b] = 0;
      wait_drained("late pairs", 3000);

      // the two class 0 frames were taken before the pause ended
      model.check_sequencer_order(egress_a, base_a + 2, 1, first_id, next_id - 1);
      model.check_sequencer_order(egress_b, base_b + 2, 1, first_id, next_id - 1);
    end
    model.check_all_delivered();
    $display("[%0d] late pairs: end, %0d faults so far", cycle, model.faults);
  endtask

  // Late inserts. Every fifth frame holds its second beat back for 30 to 60 cycles, so its
  // descriptor enters the sequencer behind several frames with younger ticks and lands in the middle
  // of the array. All frames of one egress share a class and are longer than 256 bytes, so the
  // release order after the pause is fixed by tick alone.
  task automatic load_late(int egress, int sources[4]);
    int class_id;
    bit late;
    class_id = random_range(0, 7);
    for (int i = 0; i < 24; i++) begin
      late = i % 5 == 2;
      send(sources[i % 4], egress, class_id, random_range(257, 320), cycle + 1 + 4 * i, 1,
           late ? random_range(30, 60) : 0);
    end
  endtask

  // Clamped ticks. Three frames of one source wait 1,100 ticks behind a descriptor for a paused
  // egress whose sequencer is full, so they fill the source's descriptor queue and enter the
  // sequencer of their own egress aged. Frames of their class from other sources wait there already,
  // six of them aged and a band of twelve a little younger than 1,024 ticks. By the time a later
  // frame Z of the source has left, the three are in, and no frame that is still unaged when it
  // leaves may leave ahead of them. The egress is paused until Z has left, and its first six frames
  // can have been taken during the pause, so only later places are checked.
  task automatic clamp_trial(int egress, int blocked, int idle, int source, int filler, int sources[2], int interval,
                             output int checked);
    longint start;
    longint resume;
    int first_id;
    int ending_id;
    int first_band;
    int behind;
    int base;
    int places[3];
    frame_record late;
    start = cycle;
    egress_hold[egress] = 1;
    egress_hold[blocked] = 1;
    // 50 frames fill a sequencer of any depth up to 48 and the two frames its egress holds
    for (int k = 0; k < 50; k++)
      send(filler, blocked, 0, random_range(257, 270));

    // the blocked descriptor, the three waiting frames and Z
    send(source, blocked, 0, 257, start + 700, 1);
    first_id = next_id;
    for (int k = 0; k < 3; k++)
      send(source, egress, 2, 300, 0, 1);
    ending_id = next_id;
    send(source, idle, 0, 64, 0, 1);

    // six aged frames, then a band of twelve whose age at the resume is 1,020 down to 998 ticks
    resume = start + 800 + 1100 * interval;
    for (int i = 0; i < 6; i++)
      send(sources[i % 2], egress, 2, 64, resume - 1060 * interval + 8 * i, 1);
    first_band = next_id;
    for (int i = 0; i < 12; i++)
      send(sources[i % 2], egress, 2, 64, resume - (1020 - 2 * i) * interval, 1);
    while (cycle < resume)
      @(posedge core_clk);
    egress_hold[blocked] = 0;
    while (!model.frames.exists(ending_id) || model.frames[ending_id].first_out < 0) begin
      @(posedge core_clk);
      if (cycle > resume + 2000) begin
        model.fault($sformatf("clamp: frame %0d never left egress %0d", ending_id, idle));
        break;
      end
    end
    egress_hold[egress] = 0;
    base = model.delivered[egress].size();
    wait_drained("clamp", 4000);

    // every band frame that left unaged from place 6 on must be behind all three
    behind = -1;
    for (int k = 0; k < 3; k++) begin
      places[k] = -1;
      for (int i = base; i < model.delivered[egress].size(); i++)
        if (model.delivered[egress][i].id == first_id + k)
          places[k] = i - base;
      if (places[k] > behind)
        behind = places[k];
      if (resume - model.frames[first_id + k].first_in < 1100 * interval)
        model.fault($sformatf("clamp: frame %0d was accepted too late to wait 1,100 ticks", first_id + k));
    end
    checked = 0;
    for (int i = base + 6; i < model.delivered[egress].size(); i++) begin
      late = model.delivered[egress][i];
      if (late.id < first_band || late.id >= first_band + 12 || late.first_out - late.first_in > 1022 * interval)
        continue;
      checked++;
      if (i - base < behind)
        model.fault($sformatf("egress %0d: frame %0d left unaged ahead of a frame that waited 1,100 ticks at source %0d",
                              egress, late.id, source));
    end
    $display("[%0d] clamp: frames from source %0d left egress %0d in places %0d, %0d and %0d, %0d younger frames checked",
             cycle, source, egress, places[0], places[1], places[2], checked);
  endtask

  task automatic run_ordering();
    int odd[4] = '{1, 3, 5, 7};
    int even[4] = '{0, 2, 4, 6};
    int first_id;
    int base_a;
    int base_b;
    int egress_a;
    int egress_b;
    int source;
    int first;
    int second;
    int sent[2];
    longint slot_start;
    int checked[2];
    power_up();
    apb_write(ADDRESS_TICK_INTERVAL, 1);
    expect_read(ADDRESS_TICK_INTERVAL, 1, "TICK_INTERVAL");

    // every egress in turn paused and loaded with late inserts, one tick a cycle
    for (int round = 0; round < 4; round++) begin
      egress_a = round;
      egress_b = round + 4;
      $display("[%0d] ordering: egresses %0d and %0d paused and loaded with 24 frames each, five of them late",
               cycle, egress_a, egress_b);
      egress_hold[egress_a] = 1;
      egress_hold[egress_b] = 1;
      wait_cycles(2);
      first_id = next_id;
      load_late(egress_a, odd);
      load_late(egress_b, even);
      wait_ingress_idle("ordering load", 3000);
      wait_cycles(60);
      base_a = model.delivered[egress_a].size();
      base_b = model.delivered[egress_b].size();
      $display("[%0d] ordering: resuming", cycle);
      egress_hold[egress_a] = 0;
      egress_hold[egress_b] = 0;
      wait_drained("ordering", 3000);

      // the first two frames were taken before the pause ended
      model.check_sequencer_order(egress_a, base_a + 2, 1, first_id, next_id - 1);
      model.check_sequencer_order(egress_b, base_b + 2, 1, first_id, next_id - 1);
    end
    model.check_all_delivered();

    // Frames keep arriving while the egresses drain with stalls, so every key passes through every
    // place of the array and late inserts land among keys that have moved. Each egress is kept
    // within 22 frames of what it has started to send, so no descriptor waits at its source.
    for (int round = 0; round < 4; round++) begin
      egress_a = round;
      egress_b = round + 4;
      $display("[%0d] ordering: 40 frames each to egresses %0d and %0d while they drain with stalls, every third late",
               cycle, egress_a, egress_b);
      first_id = next_id;
      egress_stall_percent[egress_a] = 30;
      egress_stall_percent[egress_b] = 30;
      sent[0] = 0;
      sent[1] = 0;
      base_a = model.delivered[egress_a].size();
      base_b = model.delivered[egress_b].size();
      while (sent[0] < 40 || sent[1] < 40) begin
        for (int side = 0; side < 2; side++) begin
          source = side == 0 ? odd[sent[0] % 4] : even[sent[1] % 4];
          if (sent[side] < 40 && drivers[source].requests.size() == 0 &&
              sent[side] - (model.delivered[side == 0 ? egress_a : egress_b].size() - (side == 0 ? base_a : base_b)) < 22) begin
            send(source, side == 0 ? egress_a : egress_b, round, random_range(257, 320), -1, 1,
                 sent[side] % 3 == 1 ? random_range(40, 90) : 0);
            sent[side]++;
          end
        end
        @(posedge core_clk);
      end
      wait_drained("ordering, draining", 4000);
      egress_stall_percent[egress_a] = 0;
      egress_stall_percent[egress_b] = 0;
      model.check_sequencer_order_live(egress_a, 20, first_id, next_id - 1);
      model.check_sequencer_order_live(egress_b, 20, first_id, next_id - 1);
    end
    model.check_all_delivered();

    // Two egresses read stored frames of two and six beats from one source, so bank 1 is read in
    // most cycles. Frames of two beats then arrive at full speed, and bank 1 must hold two of their
    // beats at once.
    for (int round = 0; round < 2; round++) begin
      $display("[%0d] ordering: sources %0d, %0d, %0d and %0d store frames of two and six beats for two egresses each",
               cycle, round, 2 + round, 4 + round, 6 + round);
      for (int i = 0; i < 4; i++) begin
        source = 2 * i + round;
        first = (source + 1) % PORTS;
        second = (source + 2) % PORTS;
        egress_hold[first] = 1;
        egress_hold[second] = 1;
        for (int k = 0; k < 36; k++)
          send(source, k % 2 == 0 ? first : second, random_range(0, 7),
               k % 6 == 5 ? random_range(81, 96) : random_range(17, 32));
      end
      wait_ingress_idle("ordering, stored frames", 3000);
      wait_cycles(20);
      for (int i = 0; i < 4; i++) begin
        source = 2 * i + round;
        first = (source + 1) % PORTS;
        second = (source + 2) % PORTS;
        egress_hold[first] = 0;
        egress_hold[second] = 0;
        for (int k = 0; k < 60; k++)
          send(source, k % 2 == 0 ? first : second, random_range(0, 7), random_range(17, 32), -1, 1);
      end
      wait_drained("ordering, stored frames", 4000);
    end
    model.check_all_delivered();

    // Back-to-back frames of one to four cells from every source to one egress at full speed. Each
    // next frame starts while the one before it is read, and every beat must meet the line-rate
    // guarantee.
    model.late_is_fault = 1;
    for (int shift = 0; shift < PORTS; shift++) begin
      $display("[%0d] ordering: every source sends a burst to egress source + %0d at full speed", cycle, shift);
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 8; k++)
          send(p, (p + shift) % PORTS, random_range(0, 7), random_range(64, 256), k == 0 ? cycle + 1 + p : 0, 1);
      wait_drained("ordering, bursts", 3000);
    end

    // The same bursts stored behind paused egresses first, so that each next frame is wholly in the
    // banks when its egress turns to it. The pause ends before any frame starts to leave.
    for (int shift = 0; shift < PORTS; shift++) begin
      $display("[%0d] ordering: every source stores a burst for egress source + %0d, then the egresses resume", cycle,
               shift);
      for (int p = 0; p < PORTS; p++)
        egress_hold[p] = 1;
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 6; k++)
          send(p, (p + shift) % PORTS, 3, random_range(65, 200), -1, 1);
      wait_ingress_idle("ordering, stored bursts", 2000);
      wait_cycles(30);
      for (int p = 0; p < PORTS; p++)
        egress_hold[p] = 0;
      wait_drained("ordering, stored bursts", 3000);
    end
    model.late_is_fault = 0;
    model.check_all_delivered();

    // Clamped ticks at four phases of the tick, 21 ticks apart modulo 64, on sources 2 and 6. Each
    // trial moves the waiting frames one place on in the descriptor queue of their source.
    apb_write(ADDRESS_TICK_INTERVAL, 8);
    expect_read(ADDRESS_TICK_INTERVAL, 8, "TICK_INTERVAL");
    wait_cycles(40);
    slot_start = cycle;
    for (int trial = 0; trial < 4; trial++) begin
      while (cycle < slot_start + trial * 8 * (64 * 21 + 21))
        @(posedge core_clk);
      $display("[%0d] ordering: clamp trial %0d, frames from sources 2 and 6 wait 1,100 ticks at eight cycles a tick",
               cycle, trial);
      fork
        clamp_trial(0, 1, 3, 2, 1, '{0, 3}, 8, checked[0]);
        clamp_trial(4, 5, 7, 6, 5, '{4, 7}, 8, checked[1]);
      join
      if (checked[0] == 0 || checked[1] == 0)
        model.fault("clamp: no younger frame left in a place that can be checked");
    end
    model.check_all_delivered();
    check_counters("ordering");
  endtask

  // a paused egress across several tick wraps
  task automatic run_paused_egress();
    int paused;
    int first_id;
    int last_id;
    int base;
    longint resume;
    paused = 2;
    power_up();
    apb_write(ADDRESS_TICK_INTERVAL, 1);
    expect_read(ADDRESS_TICK_INTERVAL, 1, "TICK_INTERVAL");
    egress_hold[paused] = 1;
    wait_cycles(2);
    first_id = next_id;

    // higher classes first, all of them in the sequencer
    $display("[%0d] paused egress: 20 frames of classes 1 to 7 from every source for paused egress %0d", cycle,
             paused);
    for (int k = 0; k < 20; k++)
      send(k % PORTS, paused, random_range(1, 7), random_range(257, 900), cycle + 1 + 20 * k);
    wait_ingress_idle("paused egress, first load", 3000);
    wait_cycles(100);

    // Class 0 then fills the sequencer and every source queue, so each source clamps the ticks of
    // its waiting descriptors.
    $display("[%0d] paused egress: 56 frames of class 0, more than the sequencer and the queues hold", cycle);
    for (int k = 0; k < 56; k++)
      send(k % PORTS, paused, 0, random_range(257, 600), cycle + 1 + 10 * k);
    last_id = next_id - 1;
    resume = cycle + 3 * 4096 + 600;
    while (cycle < resume) begin
      wait_cycles(100);
      if (resume > cycle && (resume - cycle) % 2000 < 100)
        $display("[%0d] paused egress: %0d cycles to resume, %0d frames out", cycle, resume - cycle,
                 model.delivered_frames);
    end
    base = model.delivered[paused].size();
    $display("[%0d] paused egress: resuming after %0d ticks", cycle, 3 * 4096 + 600);
    egress_hold[paused] = 0;
    wait_drained("paused egress", 8000);
    model.check_all_delivered();
    model.check_sequencer_order(paused, base + 2, 0, first_id, last_id);
  endtask

  // core reset in mid-traffic
  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    int waits;
    longint released;
    longint status_zero_end[PORTS];
    int polls;
    int offered;
    power_up();
    apb_write(ADDRESS_TICK_INTERVAL, 5);
    apb_write(ADDRESS_CLOCK_CONTROL, 1);
    // every egress paused with three frames from every source, then the odd egresses resume while
    // more traffic arrives
    $display("[%0d] core reset: three frames from every source waiting at every egress", cycle);
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 1;
    for (int k = 0; k < 3 * PORTS; k++)
      for (int p = 0; p < PORTS; p++)
        send(p, (p + k / 3) % PORTS, random_range(0, 7), random_range(257, 400));
    wait_ingress_idle("core reset, backlog", 3000);
    for (int p = 1; p < PORTS; p += 2)
      egress_hold[p] = 0;
    for (int k = 0; k < 8; k++)
      for (int p = 0; p < PORTS; p++)
        send(p, (p + 2 * k + 1) % PORTS, random_range(0, 7), random_range(64, 1500));
    wait_cycles(150);

    // assert between edges with beats offered
    @(posedge core_clk);
    #(period_ns * 0.1);
    offered = 0;
    for (int p = 0; p < PORTS; p++)
      offered += ingress_tvalid[p] === 1'b1;
    $display("[%0d] core reset: asserted with %0d frames in flight and %0d beats offered", cycle, model.outstanding(),
             offered);
    if (offered == 0)
      model.fault("core reset: no beat was offered at the edge after assertion");
    core_rst_n = 1'b0;
    model.core_reset();
    for (int p = 0; p < PORTS; p++)
      stall_pending[p] = 0;
    counting = 0;
    @(posedge core_clk);
    for (int p = 0; p < PORTS; p++)
      drivers[p].abort();

    // A MAC keeps offering into the reset port. STATUS[0] must rise within three apb_clk cycles, and
    // the read below samples it on the fourth edge after the assertion or later.
    for (int p = 0; p < PORTS; p += 2)
      send(p, (p + 5) % PORTS, 4, 256, -1, 1);
    @(posedge apb_clk);
    expect_read(ADDRESS_STATUS, 32'h00000001, "STATUS during core reset");
    expect_read(ADDRESS_ID, ID_VALUE, "ID during core reset");
    expect_read(ADDRESS_CLOCK_CONTROL, 32'h1, "CLOCK_CONTROL during core reset");
    apb_write(ADDRESS_TICK_INTERVAL, 7, 1);
    apb_read(ADDRESS_TICK_INTERVAL, data, 1);
    apb_read(counter_address(3, INGRESS_BYTES), data, 1);
    apb_write(ADDRESS_SNAPSHOT, 1, 1);
    repeat (10) @(posedge apb_clk);

    // release between edges, with an access and a beat in the first cycle after
    for (int p = 0; p < PORTS; p++) begin
      first_ready[p] = -1;
      status_zero_end[p] = -1;
      if (drivers[p].idle())
        send(p, (p + 3) % PORTS, 6, 128, -1, 1);
    end
    clear_phase_counts();
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 0;
    @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    released = cycle;
    counting = 1;
    $display("[%0d] core reset: released", cycle);
    apb_access(1, ADDRESS_TICK_INTERVAL, 9, data, error, waits);
    apb_read(ADDRESS_TICK_INTERVAL, data, 0);
    if (error && data !== TICK_INTERVAL_RESET)
      model.fault($sformatf("core reset: write refused just after release took effect, TICK_INTERVAL %0d", data));
    if (!error && data !== 9)
      model.fault($sformatf("core reset: write just after release completed, but TICK_INTERVAL reads %0d", data));
    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, data);
      for (int p = 0; p < PORTS; p++)
        if (!data[8 + p])
          status_zero_end[p] = cycle;
      polls++;
    end while (data[15:8] !== 8'hff && polls < 40);
    if (data !== 32'h0000ff00)
      model.fault($sformatf("core reset: STATUS reads %08h after release, expected 0000ff00", data));

    // TREADY stays low while STATUS still shows the free list unbuilt, allowing three apb_clk cycles
    // for the synchronizer and three for the read.
    for (int p = 0; p < PORTS; p++) begin
      if (first_ready[p] < 0)
        model.fault($sformatf("core reset: ingress %0d never accepted after release", p));
      else if (status_zero_end[p] >= 0 && first_ready[p] < status_zero_end[p] - longint'(60.0 / period_ns))
        model.fault($sformatf("core reset: ingress %0d ready at %0d, but STATUS showed its free list unbuilt at %0d",
                              p, first_ready[p], status_zero_end[p]));
      else
        $display("  ingress %0d ready %0d cycles after release", p, first_ready[p] - released);
    end
    expect_read(ADDRESS_CLOCK_CONTROL, 32'h1, "CLOCK_CONTROL after core reset");

    // counters restart, snapshots are 0
    for (int p = 0; p < PORTS; p++)
      expect_read(counter_address(p, INGRESS_FRAMES), 32'h0, "snapshot after core reset");
    $display("[%0d] core reset: three frames from every source to every egress after release", cycle);
    for (int k = 0; k < 3 * PORTS; k++)
      for (int p = 0; p < PORTS; p++)
        send(p, (p + k / 3) % PORTS, random_range(0, 7), random_range(64, 600));
    wait_drained("core reset", 6000);
    model.check_all_delivered();
    check_counters("core reset", 3);
    expect_read(ADDRESS_TICK_INTERVAL, error ? TICK_INTERVAL_RESET : 9, "TICK_INTERVAL after core reset");

    // a short second reset while every port streams
    $display("[%0d] core reset: a reset of 30 cycles while every port streams", cycle);
    for (int k = 0; k < 30; k++)
      for (int p = 0; p < PORTS; p++)
        send(p, (p + k / 5) % PORTS, random_range(0, 7), random_range(64, 700));
    wait_cycles(300);
    @(posedge core_clk);
    #(period_ns * 0.2);
    core_rst_n = 1'b0;
    model.core_reset();
    for (int p = 0; p < PORTS; p++)
      stall_pending[p] = 0;
    counting = 0;
    @(posedge core_clk);
    for (int p = 0; p < PORTS; p++)
      drivers[p].abort();
    wait_cycles(30);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    counting = 1;
    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, data);
      polls++;
    end while (data !== 32'h0000ff00 && polls < 40);
    $display("[%0d] core reset: released again, STATUS %08h", cycle, data);
    for (int k = 0; k < 2 * PORTS; k++)
      for (int p = 0; p < PORTS; p++)
        send(p, (p + k / 2) % PORTS, random_range(0, 7), random_range(64, 600));
    wait_drained("core reset, second", 6000);
    model.check_all_delivered();
    check_counters("core reset, second");
  endtask

  // APB reset in mid-traffic and mid-access
  task automatic run_apb_reset();
    logic [31:0] data;
    logic [31:0] kept;
    bit error;
    int waits;
    int phase;
    int lengths[40];
    power_up();
    apb_write(ADDRESS_TICK_INTERVAL, 3);
    apb_write(ADDRESS_CLOCK_CONTROL, 1);
    $display("[%0d] APB reset: line-rate traffic on every port", cycle);
    for (int k = 0; k < 40; k++)
      lengths[k] = random_range(64, 700);
    for (int p = 0; p < PORTS; p++) begin
      phase = random_range(0, 5);
      for (int k = 0; k < 40; k++)
        send(p, (p + k) % PORTS, random_range(0, 7), lengths[k], k == 0 ? cycle + 2 + phase : 0);
    end
    wait_cycles(400);
    snapshot();
    apb_read(counter_address(2, INGRESS_BYTES), kept);

    // reset in the access phase of a core-domain write, the master giving up the access
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDRESS_TICK_INTERVAL;
    apb_pwdata = 32'd5;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    @(posedge apb_clk);
    #2.1;
    $display("[%0d] APB reset: asserted during a write to TICK_INTERVAL", cycle);
    apb_rst_n = 1'b0;
    #0.01;
    if (apb_pready !== 1'b0)
      model.fault("APB reset: PREADY not low right after assertion");
    apb_idle();
    repeat (6) @(posedge apb_clk);
    #3.3 apb_rst_n = 1'b1;

    // an access in the first cycle after release
    apb_access(0, ADDRESS_TICK_INTERVAL, 0, data, error, waits);
    if (error || (data !== 3 && data !== 5))
      model.fault($sformatf("APB reset: first read after release gives PSLVERR %0d, TICK_INTERVAL %0d, expected 3 or 5",
                            error, data));
    expect_read(ADDRESS_CLOCK_CONTROL, 32'h0, "CLOCK_CONTROL after APB reset");
    expect_read(ADDRESS_ID, ID_VALUE, "ID after APB reset");
    expect_read(counter_address(2, INGRESS_BYTES), kept, "snapshot kept through APB reset");

    // reset with the master holding a write through it, which is then carried out
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDRESS_TICK_INTERVAL;
    apb_pwdata = 32'd11;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    #1.7;
    $display("[%0d] APB reset: asserted with a write held through it", cycle);
    apb_rst_n = 1'b0;
    repeat (5) @(posedge apb_clk);
    #4.4 apb_rst_n = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      model.fault("APB reset: the held write did not complete normally after release");
    #1.0;
    apb_idle();
    expect_read(ADDRESS_TICK_INTERVAL, 11, "TICK_INTERVAL after the held write");

    wait_drained("APB reset", 8000);
    model.check_all_delivered();
    void'(line_rate_figure("APB reset", 0));
    check_counters("APB reset");
  endtask

  // register map and counters
  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unmapped[8] = '{12'h014, 12'h020, 12'h0fc, 12'h118, 12'h11c, 12'h1f8, 12'h200, 12'hffc};
    int offered;
    power_up();
    $display("[%0d] registers: reset values", cycle);
    expect_read(ADDRESS_ID, ID_VALUE, "ID");
    expect_read(12'h003, ID_VALUE, "ID at a byte address");
    expect_read(ADDRESS_STATUS, 32'h0000ff00, "STATUS");
    expect_read(ADDRESS_TICK_INTERVAL, TICK_INTERVAL_RESET, "TICK_INTERVAL");
    expect_read(ADDRESS_CLOCK_CONTROL, 32'h0, "CLOCK_CONTROL");
    expect_read(ADDRESS_SNAPSHOT, 32'h0, "SNAPSHOT");
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < COUNTERS_PER_PORT; c++)
        expect_read(counter_address(p, c), 32'h0, "counter snapshot after reset");

    $display("[%0d] registers: writes", cycle);
    apb_write(ADDRESS_TICK_INTERVAL, 32'hffffffff);
    expect_read(ADDRESS_TICK_INTERVAL, 32'h0000ffff, "TICK_INTERVAL");
    apb_write(ADDRESS_TICK_INTERVAL, 32'h0);
    expect_read(ADDRESS_TICK_INTERVAL, 32'h0, "TICK_INTERVAL");
    apb_write(ADDRESS_TICK_INTERVAL, 32'd16);
    apb_write(ADDRESS_CLOCK_CONTROL, 32'hffffffff);
    expect_read(ADDRESS_CLOCK_CONTROL, 32'h1, "CLOCK_CONTROL");
    apb_write(ADDRESS_ID, 32'h12345678);
    expect_read(ADDRESS_ID, ID_VALUE, "ID after a write");
    apb_write(ADDRESS_STATUS, 32'hffffffff);
    expect_read(ADDRESS_STATUS, 32'h0000ff00, "STATUS after a write");
    apb_write(counter_address(3, EGRESS_BYTES), 32'h5a5a5a5a);
    expect_read(counter_address(3, EGRESS_BYTES), 32'h0, "counter after a write");
    $display("[%0d] registers: unmapped addresses, one transfer straight after another", cycle);
    apb_back_to_back = 1;
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hffffffff);
      expect_read(ADDRESS_ID, ID_VALUE, "ID after an unmapped write");
      apb_read(unmapped[i], data);
      expect_read(ADDRESS_CLOCK_CONTROL, 32'h1, "CLOCK_CONTROL after an unmapped read");
      apb_read(unmapped[i], data);
      expect_read(ADDRESS_TICK_INTERVAL, 32'd16, "TICK_INTERVAL after an unmapped read");
    end
    apb_back_to_back = 0;
    apb_idle();

    // traffic with back-pressure and FORCE_ON set
    $display("[%0d] registers: traffic with egresses 6 and 7 paused, the others stalling, every clock gate held open",
             cycle);
    egress_hold[6] = 1;
    egress_hold[7] = 1;
    for (int p = 0; p < 3; p++)
      egress_pausing[p] = 1;
    for (int p = 3; p < 6; p++)
      egress_stall_percent[p] = 30;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 14; k++)
        send(p, k < 10 ? 6 + k % 2 : random_range(0, 5), random_range(0, 7), random_range(64, 1000));
    wait_cycles(1500);
    offered = 0;
    for (int p = 0; p < PORTS; p++)
      offered += model.count[p][BACKPRESSURE_CYCLES] > 0;
    $display("[%0d] registers: %0d ports held back", cycle, offered);

    // 40 frames for each paused egress exceed any sequencer depth and the source queues
    if (offered == 0)
      model.fault("registers: 40 frames for each of two paused egresses held back no source");
    check_snapshot_live();
    expect_read(ADDRESS_SNAPSHOT, 32'h0, "SNAPSHOT after a copy");
    apb_write(ADDRESS_CLOCK_CONTROL, 32'h0);
    egress_hold[6] = 0;
    egress_hold[7] = 0;
    for (int p = 0; p < 6; p++) begin
      egress_pausing[p] = 0;
      egress_stall_percent[p] = 0;
    end
    wait_drained("registers", 8000);
    model.check_all_delivered();
    check_counters("registers");

    // SNAPSHOT written with 0 copies nothing
    for (int p = 0; p < PORTS; p++)
      send(p, (p + 1) % PORTS, 0, 100);
    wait_drained("registers", 2000);
    apb_write(ADDRESS_SNAPSHOT, 32'h0);
    apb_read(counter_address(5, INGRESS_FRAMES), data);
    if (data == 32'(model.count[5][INGRESS_FRAMES]))
      model.fault("registers: a write of 0 to SNAPSHOT copied the counters");
    check_counters("registers");
  endtask

  // Snapshot under traffic: for each port the ingress pair and the egress pair must each equal the
  // model's counts at one cycle inside the write.
  task automatic check_snapshot_live();
    logic [31:0] value[PORTS][COUNTERS_PER_PORT];
    longint first;
    longint last;
    bit found;
    int groups[3][2] = '{'{INGRESS_FRAMES, INGRESS_BYTES}, '{EGRESS_FRAMES, EGRESS_BYTES},
                         '{BACKPRESSURE_CYCLES, BACKPRESSURE_CYCLES}};
    history_cycle.delete();
    history_count.delete();
    record_history = 1;
    snapshot();
    record_history = 0;
    first = access_start_cycle;
    last = access_end_cycle;
    apb_back_to_back = 1;
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < COUNTERS_PER_PORT; c++)
        apb_read(counter_address(p, c), value[p][c]);
    apb_back_to_back = 0;
    apb_idle();
    for (int p = 0; p < PORTS; p++)
      for (int g = 0; g < 3; g++) begin
        found = 0;
        foreach (history_cycle[n])
          if (history_cycle[n] >= first && history_cycle[n] <= last &&
              32'(history_count[(n * PORTS + p) * COUNTERS_PER_PORT + groups[g][0]]) == value[p][groups[g][0]] &&
              32'(history_count[(n * PORTS + p) * COUNTERS_PER_PORT + groups[g][1]]) == value[p][groups[g][1]])
            found = 1;
        if (!found)
          model.fault($sformatf("snapshot under traffic: port %0d counters %0d and %0d (%0d, %0d) match no cycle of the write",
                                p, groups[g][0], groups[g][1], value[p][groups[g][0]], value[p][groups[g][1]]));
      end
    $display("[%0d] registers: snapshot under traffic taken within cycles %0d to %0d", cycle, first, last);
  endtask

  // length carried in the descriptor
  task automatic run_length();
    int paused[4] = '{0, 1, 3, 5};
    power_up();

    // cut through: long frames to idle egresses
    $display("[%0d] length: long frames cut through to idle egresses", cycle);
    for (int p = 0; p < PORTS; p++)
      send(p, (p + 1) % PORTS, random_range(0, 7), random_range(1000, 3000));
    wait_drained("length, cut through", 3000);

    // long frames to egresses that pause within frames
    $display("[%0d] length: long frames to egresses that pause for 8 to 60 cycles at a time", cycle);
    for (int p = 0; p < PORTS; p++)
      egress_pausing[p] = 1;
    for (int k = 0; k < 12; k++)
      for (int p = 0; p < PORTS; p++)
        send(p, (p + 2 + k) % PORTS, random_range(0, 7), random_range(200, 1500));
    wait_drained("length, pausing egresses", 8000);
    for (int p = 0; p < PORTS; p++)
      egress_pausing[p] = 0;

    // every last-beat size, minimum frames and short frames, to stalling egresses
    $display("[%0d] length: frames of 4 to 80 bytes, every egress stalling", cycle);
    for (int p = 0; p < PORTS; p++)
      egress_stall_percent[p] = 25;
    for (int length = 4; length <= 80; length++)
      send(length % PORTS, (length / PORTS) % PORTS, length % 8, length);
    wait_drained("length, short frames", 3000);
    for (int p = 0; p < PORTS; p++)
      egress_stall_percent[p] = 0;

    // long frames that end while their descriptors wait behind a full sequencer
    $display("[%0d] length: egresses 0, 1, 3 and 5 paused until their sequencers are full, then long frames queue",
             cycle);
    for (int i = 0; i < 4; i++)
      egress_hold[paused[i]] = 1;
    for (int k = 0; k < 36; k++)
      for (int p = 0; p < PORTS; p++)
        send(p, paused[p / 2], 1, (k / 4) % 3 == 2 ? random_range(300, 2000) : random_range(64, 80));
    wait_cycles(2500);
    for (int i = 0; i < 4; i++)
      egress_hold[paused[i]] = 0;
    wait_drained("length, queued", 8000);
    model.check_all_delivered();

    // stored jumbo frames, two offers to egress 1 in one cycle
    // Sources 0 and 7 each queue 64-byte frames for paused egresses 5 and 6 until a few wait in the
    // source queue, then a 9,000-byte frame for egress 1 that ends behind them. Both egresses resume
    // together, so both jumbo descriptors leave with their lengths in one cycle. Source 0 comes second
    // in the round robin and takes the second insert, where length bit 13 travels in descriptor bit 28.
    run_stored_jumbo_pair();

    check_counters("length");
    $display("  note: a length mismatch cannot be made from the ports, so LENGTH_MISMATCHES is only seen at 0");
  endtask

  task automatic run_stored_jumbo_pair();
    // Thirty frames fill the 24 sequencer entries and the read path and leave a few in the source
    // queue. With 29 to 31 the jumbo descriptor waits there until its frame has ended. Fewer let it
    // leave early, and more fill the queue, which then holds back the jumbo frame itself. The count
    // must follow the sequencer depth.
    int fillers = 30;

    // move the round robin of egress 1 to source 4
    send(3, 1, 3, 64, -1, 1);
    wait_drained("length, egress 1 round robin at source 4", 1000);

    // fill paused egresses 5 and 6, then queue a jumbo frame behind their frames
    $display("[%0d] length: stored 9,000-byte frames from sources 7 and 0 reach egress 1 together", cycle);
    egress_hold[5] = 1;
    egress_hold[6] = 1;
    wait_cycles(2);
    for (int k = 0; k < fillers; k++) begin
      send(0, 5, 3, 64, -1, 1);
      send(7, 6, 3, 64, -1, 1);
    end
    send(0, 1, 3, 9000, -1, 1);
    send(7, 1, 3, 9000, -1, 1);
    wait_ingress_idle("length, jumbo backlog", 3000);
    wait_cycles(20);

    // resume both in one cycle
    egress_hold[5] = 0;
    egress_hold[6] = 0;
    wait_drained("length, stored jumbo pair", 4000);
    model.check_all_delivered();
  endtask

  // Back-to-back frames written into one source while three egresses read its stored frames, so
  // that reads of bank 0 fall between the writer's beats for that bank. Sources 0 and 4, then 1
  // and 5, each take rounds of 65-byte, 129- to 144-byte and long frames at one beat a cycle.
  task automatic run_held_beats();
    int pairs[2][2] = '{'{0, 4}, '{1, 5}};
    int low[3] = '{65, 129, 1000};
    int high[3] = '{65, 144, 2000};
    int count[3] = '{36, 24, 6};
    int sources[2];
    int first_id[2];
    int source;
    int reader;
    model.late_is_fault = 1;
    for (int pair = 0; pair < 2; pair++) begin
      sources = pairs[pair];
      $display("[%0d] held beats: start after %0d faults, sources %0d and %0d written at one beat a cycle while read by three egresses each",
               cycle, model.faults, sources[0], sources[1]);
      for (int round = 0; round < 3; round++) begin
        $display("[%0d] held beats: stored frames, then %0d frames of %0d to %0d bytes back to back", cycle,
                 count[round], low[round], high[round]);

        // store a backlog behind three paused egresses
        for (int i = 0; i < 2; i++)
          for (int k = 1; k <= 3; k++)
            egress_hold[(sources[i] + k) % PORTS] = 1;
        for (int i = 0; i < 2; i++)
          for (int k = 0; k < 18; k++)
            send(sources[i], (sources[i] + 1 + k % 3) % PORTS, random_range(0, 7),
                 k % 6 == 5 ? 1500 : random_range(65, 200), -1, 1);
        wait_ingress_idle("held beats, backlog", 3000);
        wait_cycles(20);
        clear_phase_counts();

        // Release the readers and write the burst in the same cycle. The 65-byte frames come faster than line
        // rate, so TREADY may fall for bank 0 there, as long as the burst keeps to its time on the wire.
        for (int i = 0; i < 2; i++) begin
          source = sources[i];
          first_id[i] = next_id;
          if (round == 0)
            model.set_bank_rule(source, BANK_ABOVE_LINE_RATE);
          for (int k = 1; k <= 3; k++)
            egress_hold[(source + k) % PORTS] = 0;
          for (int k = 0; k < count[round]; k++) begin
            reader = (source + 1 + k % 3) % PORTS;
            send(source, reader, random_range(0, 7), random_range(low[round], high[round]), k == 0 ? cycle + 1 : 0, 1);
          end
        end
        wait_drained($sformatf("held beats, round %0d", round), 4000);
        for (int i = 0; i < 2; i++) begin
          source = sources[i];
          $display("  ingress %0d: TREADY low for %0d cycles after a 129- to 144-byte frame, %0d cycles otherwise",
                   source, backpressure_allowed[source], backpressure_phase[source]);
          if (round == 0) begin
            model.check_burst_rate(source, first_id[i], first_id[i] + count[round] - 1, 65, drivers[source].last_accept);
            model.set_bank_rule(source, BANK_UNJUDGED);
          end
          else if (backpressure_phase[source] != 0)
            model.fault($sformatf("held beats: ingress %0d held TREADY low %0d cycles in round %0d, first at cycle %0d",
                                  source, backpressure_phase[source], round, backpressure_first[source]));
        end
      end
    end
    model.check_all_delivered();
    $display("[%0d] held beats: end, %0d faults so far", cycle, model.faults);
  endtask

  // Three egresses freed in one cycle, each with a stored 4,000-byte frame from one source. Only two
  // frames of a source may be under way, so the third waits, and every beat of all three must still
  // meet the line-rate guarantee.
  task automatic run_three_readers();
    int sources[2] = '{0, 4};
    int first_id[2];
    frame_record record;
    $display("[%0d] three readers: start after %0d faults, sources 0 and 4 each hold a 4,000-byte frame for three paused egresses",
             cycle, model.faults);
    model.late_is_fault = 1;
    model.strict_readers = 1;
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 1;
    wait_cycles(2);
    for (int i = 0; i < 2; i++) begin
      first_id[i] = next_id;
      for (int k = 1; k <= 3; k++)
        send(sources[i], (sources[i] + k) % PORTS, 2, 4000, cycle + 1, 1);
    end
    wait_ingress_idle("three readers, fill", 3000);
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 0;
    $display("[%0d] three readers: all three egresses of each source released", cycle);
    wait_drained("three readers", 4000);
    for (int i = 0; i < 2; i++)
      for (int k = 0; k < 3; k++) begin
        record = model.frames[first_id[i] + k];
        $display("  source %0d: frame %0d to egress %0d out from %0d to %0d", sources[i], record.id, record.egress,
                 record.first_out, record.last_out);
      end
    model.check_all_delivered();
    model.strict_readers = 0;
    $display("[%0d] three readers: end, %0d faults so far", cycle, model.faults);
  endtask

  // Two egresses drain stored frames of one source while every other egress is idle. Both read at
  // full speed, so their beats meet in one bank or at two cell ends at every offset and must take
  // turns. Every frame must arrive intact and every cell must be free afterwards, and with
  // line_rate set every beat must also meet the line-rate guarantee. Each source is read by the two
  // egresses after it, then by the first and third after it.
  task automatic run_stored_pairs(int shortest, int longest, bit line_rate);
    int first;
    int second;
    $display("[%0d] stored pairs: start after %0d faults, frames of %0d to %0d bytes", cycle, model.faults, shortest,
             longest);
    model.late_is_fault = line_rate;
    for (int distance = 1; distance <= 2; distance++) begin
      for (int source = 0; source < PORTS; source++) begin
        first = (source + 1) % PORTS;
        second = (source + 1 + distance) % PORTS;
        egress_hold[first] = 1;
        egress_hold[second] = 1;
        wait_cycles(2);
        for (int k = 0; k < 8; k++)
          send(source, k % 2 == 0 ? first : second, random_range(0, 7), random_range(shortest, longest), -1, 1);
        wait_ingress_idle("stored pairs, backlog", 3000);
        wait_cycles(20);
        egress_hold[first] = 0;
        egress_hold[second] = 0;
        wait_drained($sformatf("stored pairs, source %0d to egresses %0d and %0d", source, first, second), 3000);
      end
    end
    model.check_all_delivered();
    $display("[%0d] stored pairs: end, %0d faults so far", cycle, model.faults);
  endtask

  // Stored pairs with frames of 64 to 256 bytes and their line rate checked. A frame of a few beats
  // meets the other reader's cell ends in most cycles, which finding R25 of the design review made
  // late.
  task automatic run_short_stored_pairs();
    power_up();
    run_stored_pairs(64, 256, 1);
    run_bank_wait();
    run_stalling_pairs();
    run_start_pairs();
    run_bank_zero_holds();
    check_cells_free("stored pairs");
  endtask

  // Frames of one beat put every beat in bank 0. Two egresses read stored frames of one beat from a
  // source, which reads bank 0 in about every other cycle, and then the frames that the source takes
  // meanwhile at one beat a cycle, in rounds of a 65-byte frame and three frames of one beat. These
  // give bank 0 up to five beats in successive cycles, so both of its hold registers fill and the
  // writer must wait for the bank. Frames under 64 bytes are outside the line-rate guarantee, so
  // only the frames themselves are checked. A held beat that is lost shows as a frame that carries
  // another frame's payload. Sources 0, 2, 4 and 6 go first, then the odd ones.
  task automatic run_bank_zero_holds();
    int source;
    $display("[%0d] bank 0 holds: start after %0d faults", cycle, model.faults);
    model.late_is_fault = 0;
    for (int group = 0; group < 2; group++) begin
      for (int i = 0; i < 4; i++) begin
        source = 2 * i + group;
        egress_hold[(source + 1) % PORTS] = 1;
        egress_hold[(source + 2) % PORTS] = 1;
      end
      for (int i = 0; i < 4; i++) begin
        source = 2 * i + group;
        for (int k = 0; k < 20; k++)
          send(source, (source + 1 + k % 2) % PORTS, random_range(0, 7), random_range(4, 16), -1, 1);
      end
      wait_ingress_idle("bank 0 holds, backlog", 2000);
      wait_cycles(20);
      $display("[%0d] bank 0 holds: sources %0d, %0d, %0d and %0d take runs of bank 0 beats while two egresses read them",
               cycle, group, 2 + group, 4 + group, 6 + group);
      for (int i = 0; i < 4; i++) begin
        source = 2 * i + group;
        egress_hold[(source + 1) % PORTS] = 0;
        egress_hold[(source + 2) % PORTS] = 0;
        for (int k = 0; k < 40; k++)
          send(source, (source + 1 + k % 2) % PORTS, random_range(0, 7), k % 4 == 0 ? 65 : random_range(4, 16),
               k == 0 ? cycle + 1 : 0, 1);
      end
      wait_drained($sformatf("bank 0 holds, group %0d", group), 3000);
    end
    model.check_all_delivered();
    $display("[%0d] bank 0 holds: end, %0d faults so far", cycle, model.faults);
  endtask

  // Two egresses read long stored frames of sources 0 and 4 while both stall at random. A frame that
  // waits for its credits falls onto the other frame's bank parity, so the two frames under way
  // clash and take turns, and after a stall of both the round robin decides. Egress 3 is one of the
  // two, and every other egress takes its turn beside it.
  task automatic run_stalling_pairs();
    int sources[2] = '{0, 4};
    int source;
    $display("[%0d] stalling pairs: start after %0d faults", cycle, model.faults);
    model.late_is_fault = 0;
    foreach (sources[i]) begin
      source = sources[i];
      for (int partner = 0; partner < PORTS; partner++) begin
        if (partner == 3 || partner == source)
          continue;

        // store three frames for each paused egress
        egress_hold[3] = 1;
        egress_hold[partner] = 1;
        wait_cycles(2);
        for (int k = 0; k < 6; k++)
          send(source, k % 2 == 0 ? 3 : partner, random_range(0, 7), random_range(600, 1200), -1, 1);
        wait_ingress_idle("stalling pairs, backlog", 3000);
        wait_cycles(20);

        // drain both with TREADY low in a third of the cycles
        egress_stall_percent[3] = 33;
        egress_stall_percent[partner] = 33;
        egress_hold[3] = 0;
        egress_hold[partner] = 0;
        wait_drained($sformatf("stalling pairs, source %0d to egresses 3 and %0d", source, partner), 3000);
        egress_stall_percent[3] = 0;
        egress_stall_percent[partner] = 0;
      end
    end
    model.check_all_delivered();
    $display("[%0d] stalling pairs: end, %0d faults so far", cycle, model.faults);
  endtask

  // Two frames of one source become ready to start in one cycle. A frame of the source for egress
  // last goes first, so its round robin stands just past last. Egresses first and second are then
  // paused, each behind two frames of a source of its own, and resume together, so the source's two
  // frames reach the read grants in one cycle. The one that comes first after last must start first.
  task automatic start_pair(int source, int last, int first, int second, int feeders[2]);
    int egresses[2] = '{first, second};
    int ids[2];
    frame_record early;
    frame_record late;
    $display("[%0d] start pairs: source %0d to egresses %0d and %0d after egress %0d", cycle, source, first, second,
             last);

    // set the round robin
    send(source, last, 2, 64, -1, 1);
    wait_drained("start pairs, round robin set", 1000);

    // pause both egresses behind two frames each
    egress_hold[first] = 1;
    egress_hold[second] = 1;
    wait_cycles(2);
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 2; i++)
        send(feeders[i], egresses[i], 2, 200, -1, 1);
    wait_ingress_idle("start pairs, paused frames", 1000);
    wait_cycles(20);

    // queue the two frames that meet at their source, then resume both egresses
    for (int i = 0; i < 2; i++) begin
      ids[i] = next_id;
      send(source, egresses[i], 2, 300, -1, 1);
    end
    wait_ingress_idle("start pairs, frames that meet", 1000);
    wait_cycles(20);
    egress_hold[first] = 0;
    egress_hold[second] = 0;
    wait_drained("start pairs", 2000);
    model.check_all_delivered();

    // check the order of the first beats
    early = model.frames[ids[0]];
    late = model.frames[ids[1]];
    $display("  egress %0d starts at %0d, egress %0d at %0d", first, early.first_out, second, late.first_out);
    if (!early.delivered || !late.delivered || early.first_out >= late.first_out)
      model.fault($sformatf("start pairs: source %0d started egress %0d at %0d, not ahead of egress %0d at %0d", source,
                            first, early.first_out, second, late.first_out));
  endtask

  // Start pairs at every source, with the round robin between the two egresses, then two across
  // its wrap. Each source's last egress puts its round robin at egress 3 to 7, where the order of the
  // two egresses differs from the order of a round robin at egress 0 or 1.
  task automatic run_start_pairs();
    int last_egress[PORTS] = '{3, 4, 5, 6, 2, 3, 3, 2};
    int last;
    $display("[%0d] start pairs: start after %0d faults", cycle, model.faults);
    for (int source = 0; source < PORTS; source++) begin
      last = last_egress[source];
      start_pair(source, last, (last + 1) % PORTS, (last + 7) % PORTS, '{(source + 1) % PORTS, (source + 7) % PORTS});
    end
    start_pair(2, 6, 0, 6, '{3, 4});
    start_pair(5, 0, 7, 0, '{3, 6});
    $display("[%0d] start pairs: end, %0d faults so far", cycle, model.faults);
  endtask

  // Two egresses drain stored 65-byte frames of one source while the source takes 40 more of them. The second
  // egress is released three cycles after the first, which puts their frame starts into the pattern of finding
  // R24 of the design review, where bank 0 is read in two cycles of three. The interface specification
  // guarantees that TREADY never falls for a bank while the frames arrive at line rate. Faster than line rate it
  // may fall, but the port must still accept the 40 frames within their time on the wire, and every frame must
  // leave intact. Sources 0, 2, 4 and 6, or 1, 3, 5 and 7, are each read by egresses s + d and s + d + 1. The
  // first two rounds take their frames at line rate with d = 1, and the others at one beat a cycle with every
  // odd d, so that each source is read by every egress while its writer waits.
  task automatic run_bank_wait();
    bit line_rate;
    int group;
    int distance;
    int first_id;
    int source;
    int bursts[2];
    int start_faults;
    string rate;
    $display("[%0d] bank wait: start after %0d faults", cycle, model.faults);
    model.late_is_fault = 1;
    bursts = '{0, 0};
    start_faults = model.faults;
    for (int round = 0; round < 10; round++) begin
      line_rate = round < 2;
      group = round % 2;
      distance = round < 2 ? 1 : 2 * ((round - 2) / 2) + 1;
      rate = line_rate ? "at line rate" : "at one beat a cycle";

      // store 20 frames for each of two paused egresses, fewer than any sequencer holds
      for (int i = 0; i < 4; i++) begin
        source = 2 * i + group;
        egress_hold[(source + distance) % PORTS] = 1;
        egress_hold[(source + distance + 1) % PORTS] = 1;
      end
      for (int i = 0; i < 4; i++) begin
        source = 2 * i + group;
        for (int k = 0; k < 40; k++)
          send(source, (source + distance + k % 2) % PORTS, random_range(0, 7), 65, -1, 1);
      end
      wait_ingress_idle("bank wait, backlog", 3000);
      wait_cycles(20);
      clear_phase_counts();

      // release both egresses three cycles apart and send 40 more frames to them
      $display("[%0d] bank wait: round %0d, 40 frames %s into sources %0d, %0d, %0d and %0d, each read by egresses s + %0d and s + %0d",
               cycle, round, rate, group, 2 + group, 4 + group, 6 + group, distance, distance + 1);
      first_id = next_id;
      for (int i = 0; i < 4; i++) begin
        source = 2 * i + group;
        model.set_bank_rule(source, line_rate ? BANK_AT_LINE_RATE : BANK_ABOVE_LINE_RATE);
        egress_hold[(source + distance) % PORTS] = 0;
        for (int k = 0; k < 40; k++)
          send(source, (source + distance + k % 2) % PORTS, random_range(0, 7), 65, k == 0 ? cycle + 1 + round % 4 : 0,
               !line_rate);
      end
      wait_cycles(3);
      for (int i = 0; i < 4; i++)
        egress_hold[(2 * i + group + distance + 1) % PORTS] = 0;
      wait_drained($sformatf("bank wait, round %0d", round), 3000);
      for (int i = 0; i < 4; i++) begin
        source = 2 * i + group;
        model.check_burst_rate(source, first_id + 40 * i, first_id + 40 * i + 39, 65, drivers[source].last_accept);
        $display("  ingress %0d: TREADY low for %0d cycles, at most %0d in a row, 40 frames in %0d cycles", source,
                 model.low_cycles[source], model.longest_low[source],
                 drivers[source].last_accept - model.frames[first_id + 40 * i].first_in + 1);
        model.set_bank_rule(source, BANK_UNJUDGED);
        bursts[line_rate]++;
      end
    end
    model.check_all_delivered();
    if (model.faults == start_faults)
      $display("[%0d] bank wait: TREADY never fell for a bank in %0d bursts at line rate, and %0d bursts above it kept to their time on the wire",
               cycle, bursts[1], bursts[0]);
    $display("[%0d] bank wait: end, %0d faults so far", cycle, model.faults);
  endtask

  // An idle egress starts frames of one and two beats while the egress below it reads a long stored
  // frame of the same source. The last beat ends its frame and its cell, so it must take turns with a
  // beat of the other frame that ends a cell in bank 3. A frame of one beat then waits to start, and
  // the second beat of a longer one can be handed a cycle late. The egress must then still send a
  // long frame at line rate. The frames have at least 4 bytes, so that their first word names them.
  task automatic run_second_beat_turns();
    int reader;
    int source;
    $display("[%0d] second beat: start after %0d faults", cycle, model.faults);
    model.late_is_fault = 1;
    for (int egress = 1; egress < PORTS; egress++) begin
      reader = egress - 1;
      source = (egress + 3) % PORTS;
      egress_hold[reader] = 1;
      wait_cycles(2);
      send(source, reader, 0, 2000, -1, 1);
      wait_ingress_idle("second beat, stored frame", 3000);
      wait_cycles(20);
      egress_hold[reader] = 0;
      for (int k = 0; k < 12; k++)
        send(source, egress, random_range(0, 7), k % 2 == 0 ? random_range(4, 16) : random_range(17, 32),
             cycle + 1 + 10 * k + random_range(0, 3), 1);
      wait_drained($sformatf("second beat, egress %0d beside egress %0d", egress, reader), 3000);
      send((source + 1) % PORTS, egress, 0, 1500, -1, 1);
      wait_drained($sformatf("second beat, egress %0d at line rate", egress), 3000);
    end
    model.check_all_delivered();
    $display("[%0d] second beat: end, %0d faults so far", cycle, model.faults);
  endtask

  // Reset the core and bring it back, to go on after a stalled phase.
  task automatic restart_core(string what);
    logic [31:0] data;
    int polls;
    @(posedge core_clk);
    #(period_ns * 0.2);
    core_rst_n = 1'b0;
    model.core_reset();
    for (int p = 0; p < PORTS; p++) begin
      stall_pending[p] = 0;
      egress_hold[p] = 0;
    end
    counting = 0;
    @(posedge core_clk);
    for (int p = 0; p < PORTS; p++)
      drivers[p].abort();
    wait_cycles(10);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    counting = 1;
    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, data);
      polls++;
    end while (data !== 32'h0000ff00 && polls < 40);
    $display("[%0d] %s: core reset to go on, STATUS %08h", cycle, what, data);
  endtask

  // Ports a and a + 1 each fill all but k cells with class 0 frames for the other's paused egress,
  // then take a 1,500-byte class 7 frame for their own egress, whose first cells take the last free
  // ones. Each paused egress first takes a 512-byte frame from an outside source, so that it reads
  // ahead only from that frame and the fill stays exact. Pairs (0, 1) and (4, 5) take k = 1 and 2,
  // then k = 3 and 1. The last trial puts a 256-byte and a 64-byte frame first, so the class 7
  // frame follows short frames instead of 4,096-byte ones.
  task automatic run_last_cells();
    int pairs[2] = '{0, 4};
    int free_cells[2][2] = '{'{1, 2}, '{3, 1}};
    int first_id[PORTS];
    int last_id[PORTS];
    int class7_id[PORTS];
    int blocker_id;
    int port;
    int other;
    int held;
    int accepted;
    int cells;
    bit stuck[2];
    bit done[2];
    longint done_cycle[2];
    longint released;
    longint quiet;
    $display("[%0d] last cells: start after %0d faults", cycle, model.faults);
    model.late_is_fault = 1;
    for (int round = 0; round < 2; round++) begin
      $display("[%0d] last cells: ports 0 and 1 leave %0d cells free, ports 4 and 5 leave %0d, trial %0d", cycle,
               free_cells[round][0], free_cells[round][1], round);
      for (int p = 0; p < PORTS; p++)
        egress_hold[p] = 1;
      wait_cycles(2);

      // a 512-byte frame from an outside source first at each paused egress
      for (int i = 0; i < 2; i++)
        for (int side = 0; side < 2; side++)
          send(pairs[i] + 2 + side, pairs[i] + side, 0, 512, -1, 1);
      blocker_id = next_id - 1;
      while (!(model.frames.exists(blocker_id) && model.frames[blocker_id].cell_in >= 0))
        @(posedge core_clk);
      wait_cycles(40);
      clear_phase_counts();

      // class 0 frames for the other port's egress, all but the last k cells
      for (int i = 0; i < 2; i++)
        for (int side = 0; side < 2; side++) begin
          port = pairs[i] + side;
          other = pairs[i] + 1 - side;
          held = 256 - free_cells[round][i];
          first_id[port] = next_id;
          if (round == 1 && i == 1) begin
            send(port, other, 0, 256, -1, 1);
            send(port, other, 0, 64, -1, 1);
            send(port, other, 0, 9216, -1, 1);
            send(port, other, 0, 64 * (held - 149), -1, 1);
          end
          else begin
            for (int k = 0; k < 3; k++)
              send(port, other, 0, 4096, -1, 1);
            send(port, other, 0, 64 * (held - 192), -1, 1);
          end
          last_id[port] = next_id - 1;
        end
      wait_ingress_idle("last cells, fill", 3000);
      for (int p = 0; p < PORTS; p++)
        if (backpressure_phase[p] != 0)
          model.fault($sformatf("last cells: ingress %0d held TREADY low %0d cycles while storing its frames", p,
                                backpressure_phase[p]));

      // With no cell left, TREADY is low before a first beat and before the fourth beat of a cell, even
      // one that would end the frame, so each class 7 frame stops after the third beat of its last cell.
      for (int i = 0; i < 2; i++)
        for (int side = 0; side < 2; side++) begin
          port = pairs[i] + side;
          class7_id[port] = next_id;
          send(port, port, 7, 1500, -1, 1);
        end
      wait_cycles(150);
      for (int i = 0; i < 2; i++)
        for (int side = 0; side < 2; side++) begin
          port = pairs[i] + side;
          cells = free_cells[round][i];
          accepted = drivers[port].active ? drivers[port].beat : 94;
          $display("  ingress %0d: %0d beats of the class 7 frame taken with %0d cells free", port, accepted, cells);
          if (accepted < 4 * cells - 1)
            model.fault($sformatf("last cells: ingress %0d took %0d beats with %0d cells free, TREADY fell early", port,
                                  accepted, cells));
          if (accepted > 4 * cells - 1)
            model.fault($sformatf("last cells: ingress %0d took %0d beats with %0d cells free, expected %0d", port,
                                  accepted, cells, 4 * cells - 1));
        end

      // release every egress in one cycle and watch each pair for progress
      for (int p = 0; p < PORTS; p++)
        egress_hold[p] = 0;
      released = cycle;
      $display("[%0d] last cells: every egress released", cycle);
      for (int i = 0; i < 2; i++) begin
        stuck[i] = 0;
        done[i] = 0;
      end
      while (!((done[0] || stuck[0]) && (done[1] || stuck[1]))) begin
        @(posedge core_clk);
        for (int i = 0; i < 2; i++) begin
          if (done[i] || stuck[i])
            continue;
          done[i] = 1;
          for (int side = 0; side < 2; side++) begin
            port = pairs[i] + side;
            for (int id = first_id[port]; id <= last_id[port]; id++)
              done[i] &= model.frames.exists(id) && model.frames[id].delivered;
            done[i] &= model.frames.exists(class7_id[port]) && model.frames[class7_id[port]].delivered;
          end
          done_cycle[i] = cycle;
          quiet = cycle - released;
          for (int side = 0; side < 2; side++)
            if (cycle - last_taken[pairs[i] + side] < quiet)
              quiet = cycle - last_taken[pairs[i] + side];
          if (!done[i] && quiet > 1000) begin
            stuck[i] = 1;
            model.fault($sformatf("last cells: egresses %0d and %0d sent nothing for 1,000 cycles, since cycle %0d",
                                  pairs[i], pairs[i] + 1, cycle - quiet));
            for (int side = 0; side < 2; side++) begin
              port = pairs[i] + side;
              for (int id = first_id[port]; id <= last_id[port] + 1; id++) begin
                other = id > last_id[port] ? class7_id[port] : id;
                if (!model.frames.exists(other))
                  $display("  frame %0d from source %0d never started", other, port);
                else if (!model.frames[other].delivered)
                  $display("  frame %0d from source %0d to egress %0d not out, first beat out at %0d", other, port,
                           model.frames[other].egress, model.frames[other].first_out);
              end
            end
          end
        end
      end
      for (int i = 0; i < 2; i++)
        if (done[i])
          $display("  ports %0d and %0d: class 7 frames out from %0d and %0d, every frame out by %0d", pairs[i],
                   pairs[i] + 1, model.frames[class7_id[pairs[i]]].first_out,
                   model.frames[class7_id[pairs[i] + 1]].first_out, done_cycle[i]);
      if (stuck[0] || stuck[1])
        restart_core("last cells");
      else
        wait_drained("last cells", 2000);
      model.check_all_delivered();
    end
    $display("[%0d] last cells: end, %0d faults so far", cycle, model.faults);
  endtask

  // A class 7 frame C arrives while the egress reads a 9,216-byte frame A and class 0 frames B1 and
  // B2 wait. The egress takes its next frame as soon as it has none, so C must leave ahead of B2.
  // Of B1 and C, the one that reaches the sequencer first while A is read becomes the next frame. A
  // descriptor reaches the sequencer within 20 cycles of its first cell and never before it, so
  // their order is fixed only when their first cells were taken more than 20 cycles apart.
  // Egress 0 takes A and B1 from source 0 during a pause, which fixes B1 ahead of C. Egress 4 takes
  // A from source 4 cut through, with B1 from source 6 arriving about 8 cycles ahead of C, so C may
  // leave on either side of B1 there.
  task automatic run_late_class7();
    int egress[2] = '{0, 4};
    int base[2];
    int a_id[2];
    int b1_id[2] = '{-1, -1};
    int b2_id[2] = '{-1, -1};
    int c_id[2] = '{-1, -1};
    int place_a;
    int place_b1;
    int place_b2;
    int place_c;
    int id;
    longint b1_cell;
    longint c_cell;
    string order;
    longint start;
    $display("[%0d] late class 7: start after %0d faults", cycle, model.faults);
    apb_write(ADDRESS_TICK_INTERVAL, 16);
    for (int i = 0; i < 2; i++)
      base[i] = model.delivered[egress[i]].size();

    // egress 0 paused while source 0 stores A and starts B1, and source 2 sends B2
    egress_hold[0] = 1;
    wait_cycles(2);
    a_id[0] = next_id;
    send(0, 0, 0, 9216, -1, 1);
    b1_id[0] = next_id;
    send(0, 0, 0, 9216, -1, 1);
    b2_id[0] = next_id;
    start = cycle;
    while (!model.frames.exists(b1_id[0]) && cycle - start < 2000)
      @(posedge core_clk);
    send(2, 0, 0, 600, model.frames.exists(b1_id[0]) ? model.frames[b1_id[0]].first_in + 40 : cycle + 1, 1);
    while (!(model.frames.exists(b2_id[0]) && model.frames[b2_id[0]].cell_in >= 0) && cycle - start < 2000)
      @(posedge core_clk);
    wait_cycles(30);

    // egress 4 reads A cut through from source 4
    a_id[1] = next_id;
    send(4, 4, 0, 9216, cycle + 1);
    $display("[%0d] late class 7: egress 0 resumes, egress 4 starts to receive its frame A", cycle);
    egress_hold[0] = 0;

    // C ten cycles after A starts at each egress, B1 and B2 for egress 4 in between
    start = cycle;
    while ((c_id[0] < 0 || c_id[1] < 0) && cycle - start < 2000) begin
      @(posedge core_clk);
      if (c_id[0] < 0 && model.frames[a_id[0]].first_out >= 0) begin
        c_id[0] = next_id;
        send(1, 0, 7, 1500, model.frames[a_id[0]].first_out + 10, 1);
      end
      if (c_id[1] < 0 && model.frames.exists(a_id[1]) && model.frames[a_id[1]].first_out >= 0) begin
        b1_id[1] = next_id;
        send(6, 4, 0, 9216, cycle + 1, 1);
        b2_id[1] = next_id;
        send(7, 4, 0, 600, cycle + 40, 1);
        c_id[1] = next_id;
        send(5, 4, 7, 1500, model.frames[a_id[1]].first_out + 10, 1);
      end
    end
    wait_drained("late class 7", 4000);
    model.check_all_delivered();

    // places at each egress from the start of the phase
    for (int i = 0; i < 2; i++) begin
      if (c_id[i] < 0 || !model.frames.exists(b1_id[i]) || !model.frames.exists(b2_id[i]) ||
          !model.frames.exists(c_id[i])) begin
        model.fault($sformatf("late class 7: the frames for egress %0d were not all sent", egress[i]));
        continue;
      end
      place_a = -1;
      place_b1 = -1;
      place_b2 = -1;
      place_c = -1;
      for (int n = base[i]; n < model.delivered[egress[i]].size(); n++) begin
        id = model.delivered[egress[i]][n].id;
        if (id == a_id[i])
          place_a = n - base[i];
        if (id == b1_id[i])
          place_b1 = n - base[i];
        if (id == b2_id[i])
          place_b2 = n - base[i];
        if (id == c_id[i])
          place_c = n - base[i];
      end
      b1_cell = model.frames[b1_id[i]].cell_in;
      c_cell = model.frames[c_id[i]].cell_in;
      $display("  egress %0d: A in at %0d, out at %0d; B1 in at %0d, its cell at %0d; B2 in at %0d; C in at %0d, its cell at %0d",
               egress[i], model.frames[a_id[i]].first_in, model.frames[a_id[i]].first_out,
               model.frames[b1_id[i]].first_in, b1_cell, model.frames[b2_id[i]].first_in,
               model.frames[c_id[i]].first_in, c_cell);
      order = c_cell > b1_cell + 20 || b1_cell > c_cell + 20 ? "fixed" : "free";
      $display("  egress %0d: places A %0d, B1 %0d, B2 %0d, C %0d, order of B1 and C %s", egress[i], place_a, place_b1,
               place_b2, place_c, order);
      if (c_cell > b1_cell + 20 && place_c < place_b1)
        model.fault($sformatf("late class 7: egress %0d sent class 7 frame %0d ahead of frame %0d, its next frame since before %0d",
                              egress[i], c_id[i], b1_id[i], c_cell));
      if (b1_cell > c_cell + 20 && place_c > place_b1)
        model.fault($sformatf("late class 7: egress %0d sent class 0 frame %0d ahead of class 7 frame %0d, which came first",
                              egress[i], b1_id[i], c_id[i]));
      if (place_a != 0)
        model.fault($sformatf("late class 7: egress %0d sent frame A in place %0d, expected first", egress[i], place_a));
      if (place_b2 < place_b1)
        model.fault($sformatf("late class 7: egress %0d sent B2 ahead of the older B1 of its class", egress[i]));
      if (place_c > place_b2)
        model.fault($sformatf("late class 7: egress %0d sent class 7 frame %0d behind class 0 frame %0d, %0d frames taken ahead of it",
                              egress[i], c_id[i], b2_id[i], place_c));
    end
    $display("[%0d] late class 7: end, %0d faults so far", cycle, model.faults);
  endtask

  // Core-domain writes that meet the end of a short core reset
  // A write whose setup phase starts 4 to 10 ns before the release can launch its request while STATUS[0] is still
  // 0, and the request can reach the core after it has left reset. Whatever the outcome, it must agree with the
  // register: no effect after PSLVERR, the write done after a normal end.
  int reset_write_refused[2];
  int reset_write_normal[2];
  int reset_write_refused_done[2];
  int reset_write_normal_lost[2];

  task automatic reset_write_trial(bit snapshot_write, int pulse_cycles, real lead_ns, logic [31:0] value);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int waits;
    int polls;
    real pulse_ns;
    string what;
    address = snapshot_write ? ADDRESS_SNAPSHOT : ADDRESS_TICK_INTERVAL;
    pulse_ns = pulse_cycles * period_ns;
    what = $sformatf("core reset write: %s write of %0d, setup %0.1f ns before the release of a %0d-cycle reset",
                     snapshot_write ? "SNAPSHOT" : "TICK_INTERVAL", value, lead_ns, pulse_cycles);

    // Place the setup phase at 21 ns from this edge, and the reset around it
    @(posedge apb_clk);
    fork
      begin
        #15.0;
        apb_access(1, address, value, data, error, waits);
      end
      begin
        #(21.0 + lead_ns - pulse_ns);
        core_rst_n = 1'b0;
        model.core_reset();
        for (int p = 0; p < PORTS; p++)
          stall_pending[p] = 0;
        counting = 0;
        #(pulse_ns);
        core_rst_n = 1'b1;
        counting = 1;
      end
      begin
        #(21.0 + lead_ns - pulse_ns);
        @(posedge core_clk);
        for (int p = 0; p < PORTS; p++)
          drivers[p].abort();

        // Offer frames into the reset ports, so that their back-pressure counters run from the release
        if (snapshot_write)
          for (int p = 0; p < PORTS; p += 2)
            send(p, (p + 5) % PORTS, 4, 256, -1, 1);
      end
    join
    if (waits > 8)
      model.fault($sformatf("%s: ended after %0d wait states, expected at most 8", what, waits));
    if (error)
      reset_write_refused[snapshot_write]++;
    else
      reset_write_normal[snapshot_write]++;

    // Wait for the core domain, then look for the write's effect
    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 20);
    if (status[0] !== 1'b0)
      model.fault($sformatf("%s: STATUS[0] still 1 after %0d reads", what, polls));
    if (!snapshot_write) begin
      apb_read(ADDRESS_TICK_INTERVAL, data);
      if (data !== (error ? 32'(TICK_INTERVAL_RESET) : value)) begin
        if (error)
          reset_write_refused_done[0]++;
        else
          reset_write_normal_lost[0]++;
        model.fault($sformatf("%s: ended with PSLVERR %0d, then TICK_INTERVAL reads %0d, expected %0d", what, error,
                              data, error ? TICK_INTERVAL_RESET : value));
      end
    end
    else begin
      // A refused copy leaves every snapshot at 0. A copy that was carried out cannot hold more cycles than the
      // model has counted since the release.
      for (int p = 0; p < PORTS; p += 2) begin
        apb_read(counter_address(p, BACKPRESSURE_CYCLES), data);
        if (error && data !== 32'h0) begin
          reset_write_refused_done[1]++;
          model.fault($sformatf("%s: ended with PSLVERR, then BACKPRESSURE_CYCLES[%0d] reads %0d, expected 0", what,
                                p, data));
          break;
        end
        if (!error && data > 32'(model.count[p][BACKPRESSURE_CYCLES])) begin
          reset_write_normal_lost[1]++;
          model.fault($sformatf("%s: BACKPRESSURE_CYCLES[%0d] reads %0d, more than the %0d cycles counted", what, p,
                                data, model.count[p][BACKPRESSURE_CYCLES]));
          break;
        end
      end
    end
  endtask

  task automatic run_core_reset_write();
    int trial;
    string names[2] = '{"TICK_INTERVAL", "SNAPSHOT"};

    // Allow for 312 trials of up to 40 apb_clk cycles
    cycle_limit = 120000;
    power_up();
    for (int kind = 0; kind < 2; kind++) begin
      reset_write_refused[kind] = 0;
      reset_write_normal[kind] = 0;
      reset_write_refused_done[kind] = 0;
      reset_write_normal_lost[kind] = 0;
    end

    // Sweep the pulse length and the lead of the setup phase in steps of 0.5 ns
    trial = 0;
    for (int kind = 0; kind < 2; kind++) begin
      $display("[%0d] core reset write: %s writes, resets of 3 to 14 cycles, setup 4.0 to 10.0 ns before release",
               cycle, names[kind]);
      for (int pulse_cycles = 3; pulse_cycles <= 14; pulse_cycles++)
        for (int step = 0; step <= 12; step++) begin
          reset_write_trial(kind == 1, pulse_cycles, 4.0 + 0.5 * step, kind == 1 ? 32'h1 : 32'(1 + trial % 15));
          trial++;
        end
      $display("[%0d] core reset write: %0d %s writes ended with PSLVERR, %0d of them with effect", cycle,
               reset_write_refused[kind], names[kind], reset_write_refused_done[kind]);
      $display("[%0d] core reset write: %0d %s writes ended normally, %0d of them with a wrong result", cycle,
               reset_write_normal[kind], names[kind], reset_write_normal_lost[kind]);
      if (reset_write_refused[kind] == 0 || reset_write_normal[kind] == 0)
        model.fault($sformatf("core reset write: the %s sweep did not reach both outcomes", names[kind]));
    end

    // The frames offered in the last trial arrive, and the counters agree with the model
    wait_drained("core reset write", 6000);
    model.check_all_delivered();
    check_counters("core reset write", 3);
  endtask

  // Egress progress watch
  // An egress that owes frames and offers no beat for progress_limit cycles ends the run.
  bit progress_watch;
  int progress_limit;
  longint quiet_cycles[PORTS];

  function automatic void report_owed(int port, string what);
    int owed;
    int first;
    owed = 0;
    first = -1;
    foreach (model.frames[id])
      if (model.frames[id].egress == port && !model.frames[id].delivered && !model.frames[id].dropped) begin
        owed++;
        if (first < 0)
          first = id;
      end
    if (owed == 0)
      return;
    model.fault($sformatf("%s: egress %0d owes %0d frames and has offered no beat for %0d cycles, first owed frame %0d from source %0d (%0d bytes, %0d beats sent, in at cycle %0d)",
                          what, port, owed, quiet_cycles[port], first, model.frames[first].source,
                          model.frames[first].length,
                          model.in_frame[port] && model.current_known[port] && model.current[port].id == first ?
                          model.beat[port] : 0, model.frames[first].first_in));
  endfunction

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!progress_watch || egress_tvalid[p] === 1'b1)
        quiet_cycles[p] = 0;
      else
        quiet_cycles[p]++;
    end
    if (progress_watch)
      for (int p = 0; p < PORTS; p++)
        if (quiet_cycles[p] >= progress_limit) begin
          report_owed(p, "progress watch");
          if (model.faults > 0) begin
            for (int q = 0; q < PORTS; q++)
              $display("  ingress %0d TREADY %b, egress %0d TVALID %b, %0d cycles without a beat", q,
                       ingress_tready[q], q, egress_tvalid[q], quiet_cycles[q]);
            finish_test();
          end
          quiet_cycles[p] = 0;
        end
  end

  // Wait until every accepted frame has left, and name the egresses that still owe frames if not
  task automatic wait_delivered(string what, int limit);
    longint start;
    start = cycle;
    while (!(drivers_idle() && model.outstanding() == 0)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        for (int p = 0; p < PORTS; p++)
          report_owed(p, what);
        model.fault($sformatf("%s: %0d frames still outstanding after %0d cycles", what, model.outstanding(), limit));
        return;
      end
    end
  endtask

  function automatic int random_length();
    int pick;
    pick = random_range(0, 99);
    if (pick < 30)
      return random_range(1, 63);
    if (pick < 60)
      return random_range(64, 300);
    if (pick < 85)
      return random_range(301, 3000);
    return random_range(3001, 9216);
  endfunction

  // Random legal frames
  // In every phase egress A and a random set of other egresses are paused. A is loaded with a long
  // frame and a short one from source R, and source S stores a frame of three or more cells for it
  // behind them and 16 to 24 short frames for each other paused egress. Every other source sends
  // frames of 1 to 9,216 bytes with random gaps to random egresses other than A, and the egresses
  // other than A stall TREADY at random. A is released after a random time, and each other paused
  // egress at its own time around the moment when A reaches the stored frame. Every accepted frame
  // must leave its egress once and intact, and an egress that owes frames must not stop.
  task automatic run_random_frames();
    int stall_rates[5] = '{0, 0, 0, 5, 30};
    longint hold_until[PORTS];
    int egress_a;
    int source;
    int other;
    int long_length;
    longint released_at;
    longint when;
    power_up();
    progress_watch = 1;
    progress_limit = 5000;
    cycle_limit = cycle + 300000;
    $display("[%0d] random frames: seed %0d", cycle, seed);
    for (int phase = 0; phase < 8; phase++) begin
      egress_a = random_range(0, PORTS - 1);
      source = random_range(0, PORTS - 1);
      other = (source + random_range(1, PORTS - 1)) % PORTS;
      long_length = random_range(1500, 9216);
      for (int p = 0; p < PORTS; p++) begin
        egress_stall_percent[p] = p == egress_a ? 0 : stall_rates[random_range(0, 4)];
        egress_hold[p] = p == egress_a || random_range(0, 7) > 0;
      end
      wait_cycles(2);

      // stored frame for A behind a long one, beside short frames of its source
      send(other, egress_a, 5, long_length, cycle + 1, 1);
      send(other, egress_a, 5, 64, -1, 1);
      for (int e = 0; e < PORTS; e++)
        if (e != egress_a && egress_hold[e])
          for (int k = random_range(16, 24); k > 0; k--)
            send(source, e, random_range(0, 7), random_range(1, k % 4 == 0 ? 64 : 16), -1, 1);
      send(source, egress_a, 1, random_range(129, 3000), cycle + beats_of(long_length) + random_range(30, 60), 1);

      // random frames on every other source, to every egress but A
      for (int p = 0; p < PORTS; p++) begin
        if (p == source)
          continue;
        when = cycle + random_range(0, 100);
        for (int k = 0; k < 10; k++) begin
          when += random_range(0, 1) ? 0 : random_range(1, 400);
          send(p, (egress_a + random_range(1, PORTS - 1)) % PORTS, random_range(0, 7), random_length(), when,
               random_range(0, 3) == 0);
        end
      end

      // release A, then the others around the end of its long frame
      wait_cycles(beats_of(long_length) + random_range(100, 600));
      released_at = cycle;
      egress_hold[egress_a] = 0;
      for (int p = 0; p < PORTS; p++)
        hold_until[p] = released_at + beats_of(long_length) - random_range(0, 60);
      while (cycle < released_at + beats_of(long_length)) begin
        for (int p = 0; p < PORTS; p++)
          if (cycle >= hold_until[p])
            egress_hold[p] = 0;
        @(posedge core_clk);
      end
      for (int p = 0; p < PORTS; p++)
        egress_hold[p] = 0;
      wait_delivered($sformatf("random frames, phase %0d", phase), 30000);
      $display("[%0d] random frames: phase %0d, %0d frames in, %0d out, %0d faults", cycle, phase,
               model.started_frames, model.delivered_frames, model.faults);
      if (model.faults > 0)
        break;
    end
    for (int p = 0; p < PORTS; p++)
      egress_stall_percent[p] = 0;
    model.check_all_delivered();
    if (model.faults == 0)
      check_cells_free("random frames");
    progress_watch = 0;
  endtask

  // Stored frame of three or more cells taken beside frame starts of other egresses
  // Egress A reads a long frame and a short one from source R while source S stores a frame of at
  // least three cells for it. A takes that frame from S when the long one ends. The other egresses
  // hold frames of one beat from S and are released around that moment at random offsets, so that
  // their frame starts and walks meet the walks of A at the source. Every frame must still leave,
  // so a stop shows as an egress that owes frames and sends nothing.
  task automatic stored_walk_round(int source, int other, int egress_a, int long_length, int stored_length,
                                   int short_count);
    longint released_at;
    int offsets[PORTS];
    for (int e = 0; e < PORTS; e++)
      egress_hold[e] = 1;
    wait_cycles(2);
    send(other, egress_a, 3, long_length, cycle + 1, 1);
    send(other, egress_a, 3, 64, -1, 1);
    for (int k = 0; k < short_count; k++)
      for (int e = 0; e < PORTS; e++)
        if (e != egress_a)
          send(source, e, 2, random_range(4, 16), k == 0 && e == 0 ? cycle + 1 : 0, 1);
    send(source, egress_a, 1, stored_length, cycle + beats_of(long_length) + 40, 1);
    wait_ingress_idle("stored walks, load", 3000);
    wait_cycles(20);

    // release A, then every other egress at its own offset
    for (int e = 0; e < PORTS; e++)
      offsets[e] = beats_of(long_length) - 40 + random_range(0, 36);
    released_at = cycle;
    egress_hold[egress_a] = 0;
    while (cycle < released_at + beats_of(long_length) + 4) begin
      for (int e = 0; e < PORTS; e++)
        if (cycle >= released_at + offsets[e])
          egress_hold[e] = 0;
      @(posedge core_clk);
    end
    for (int e = 0; e < PORTS; e++)
      egress_hold[e] = 0;
  endtask

  task automatic run_stored_walks();
    int stored_lengths[6] = '{134, 140, 533, 1135, 2741, 200};
    int source;
    int long_length;
    int stored_length;
    power_up();
    progress_watch = 1;
    progress_limit = 5000;
    cycle_limit = cycle + 400000;
    $display("[%0d] stored walks: a stored frame of three or more cells taken beside frame starts of other egresses",
             cycle);
    for (int round = 0; round < 64; round++) begin
      long_length = random_range(500, 2000);
      stored_length = round < 6 ? stored_lengths[round] : random_range(129, 3000);
      source = round % PORTS;
      stored_walk_round(source, (source + 1) % PORTS, (source + 2) % PORTS, long_length, stored_length, 22);
      wait_delivered($sformatf("stored walks, round %0d", round), 4000);
      if (model.faults > 0) begin
        $display("[%0d] stored walks: stopped after round %0d", cycle, round);
        break;
      end
      if (round % 8 == 7)
        $display("[%0d] stored walks: %0d rounds, %0d frames out, %0d faults", cycle, round + 1,
                 model.delivered_frames, model.faults);
    end
    model.check_all_delivered();
    progress_watch = 0;
  endtask

  // Third cells beside short frame starts
  // Source S takes frames at one beat a cycle for two paused egresses, A with frames of 129 to 260
  // bytes and B with frames of 1 to 48 bytes. It first sends lead_count frames to B, enough to fill
  // the sequencer of B, so that the frames of A behind them wait in the descriptor queue of S. It
  // then sends 15 frames to A in runs of a_run frames, each run followed by b_between frames to B.
  // A is released, then B after a swept offset, both with TREADY high, and no other egress reads S.
  // Frames of A then start while the frame starts of B take head reads at S, and every beat of every
  // frame of A must meet the line-rate guarantee. Four sources are loaded at once, source 2g + parity
  // for egresses 2g + parity + 1 and 2g + parity + 2, so that odd rounds load the second port of
  // every slice.
  task automatic third_cell_round(int offsets[4], int a_shortest, int a_longest, int b_shortest, int b_longest,
                                  int lead_count, int a_run, int b_between, bit exact, int parity);
    int source;
    int egress_a;
    int egress_b;
    for (int group = 0; group < 4; group++) begin
      egress_hold[(2 * group + parity + 1) % PORTS] = 1;
      egress_hold[(2 * group + parity + 2) % PORTS] = 1;
    end
    wait_cycles(2);
    for (int group = 0; group < 4; group++) begin
      source = 2 * group + parity;
      egress_a = (source + 1) % PORTS;
      egress_b = (source + 2) % PORTS;
      for (int k = 0; k < lead_count; k++)
        send(source, egress_b, 4, random_range(b_shortest, b_longest), k == 0 ? cycle + 1 : 0, 1);
      for (int k = 0; k < 15; k++) begin
        send(source, egress_a, 4, exact && k == 0 ? 218 : random_range(a_shortest, a_longest),
             k == 0 && lead_count == 0 ? cycle + 1 : 0, 1);
        if (k % a_run == a_run - 1)
          for (int j = 0; j < b_between; j++)
            send(source, egress_b, 4, random_range(b_shortest, b_longest), -1, 1);
      end
    end

    // The lead frames hold back the ingress until B is released, so the load is not waited for.
    if (lead_count > 0)
      wait_cycles(300);
    else begin
      wait_ingress_idle("third cells, load", 3000);
      wait_cycles(20);
    end

    // release every A, then each B at its own offset
    for (int group = 0; group < 4; group++)
      egress_hold[(2 * group + parity + 1) % PORTS] = 0;
    for (int step = 0; step <= 24; step++) begin
      for (int group = 0; group < 4; group++)
        if (offsets[group] == step)
          egress_hold[(2 * group + parity + 2) % PORTS] = 0;
      @(posedge core_clk);
    end
    wait_delivered("third cells", 4000);
  endtask

  task automatic run_third_cells();
    int a_bands[4][2] = '{'{129, 260}, '{129, 144}, '{129, 176}, '{200, 260}};
    int b_bands[3][2] = '{'{1, 48}, '{1, 16}, '{1, 3}};
    int lead_counts[4] = '{0, 26, 28, 30};
    int offsets[4];
    int round;
    int faults_before;
    int checked;
    power_up();
    progress_watch = 1;
    progress_limit = 5000;
    cycle_limit = cycle + 400000;
    model.late_is_fault = 1;
    $display("[%0d] third cells: frames of 129 to 260 bytes read beside frame starts of 1 to 48 bytes", cycle);
    round = 0;
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 3; b++) begin
        faults_before = model.faults;
        for (int first = 0; first <= 20; first += 4) begin
          for (int group = 0; group < 4; group++)
            offsets[group] = (first + group) % 21;
          third_cell_round(offsets, a_bands[a][0], a_bands[a][1], b_bands[b][0], b_bands[b][1], lead_counts[round % 4],
                           1 + round / 4 % 2, round % 4 == 0 ? 1 : 1 + round % 6, round == 0, round % 2);
          round++;
        end
        $display("[%0d] third cells: A frames of %0d to %0d bytes, B frames of %0d to %0d bytes, %0d faults", cycle,
                 a_bands[a][0], a_bands[a][1], b_bands[b][0], b_bands[b][1], model.faults - faults_before);
      end
    model.check_all_delivered();
    progress_watch = 0;

    // count the frames of A that the guarantee covers
    checked = 0;
    foreach (model.frames[id])
      if (model.frames[id].egress == (model.frames[id].source + 1) % PORTS && model.frames[id].line_rate_in
          && model.frames[id].delivered)
        checked++;
    $display("[%0d] third cells: %0d frames of A arrived at line rate and are covered by the guarantee",
             cycle, checked);
    $display("[%0d] third cells: least margin to the guarantee %0d cycles, first seen at %s", cycle,
             model.least_margin, model.least_margin_at);
  endtask

  // Final cells beside a waiting start
  // Egresses A and B are paused while source S takes, at one beat a cycle, a frame of 1,500 bytes for
  // B, then a frame of nine cells for A, whose last cell holds 49 to 64 bytes, and a short frame for
  // A. Both frames of A enter the sequencer before they have ended, so their descriptors carry no
  // length and the core must find each end from the link entries. B is released before its frame has
  // fully arrived, so that its walks are owed at S when the start of the short frame reaches S, and
  // A is released 48 to 53 cycles after B. The walk of the long frame's last cell then comes back
  // while that start waits. Four sources are loaded at once, source 2g + parity for egresses
  // 2g + parity + turn (A) and 2g + parity + turn + 3 (B), and A turns with the rounds, so that
  // every source sends to every egress.
  task automatic final_cell_round(int turn, int parity, int delay);
    int source;
    for (int group = 0; group < 4; group++) begin
      egress_hold[(2 * group + parity + turn) % PORTS] = 1;
      egress_hold[(2 * group + parity + turn + 3) % PORTS] = 1;
    end
    wait_cycles(2);
    for (int group = 0; group < 4; group++) begin
      source = 2 * group + parity;
      send(source, (source + turn + 3) % PORTS, 2, 1500, cycle + 1, 1);
      send(source, (source + turn) % PORTS, 2, random_range(561, 576), -1, 1);
      send(source, (source + turn) % PORTS, 2, random_range(64, 200), -1, 1);
    end

    // release B near the end of its frame, then A after the delay
    wait_cycles(beats_of(1500) - 20);
    for (int group = 0; group < 4; group++)
      egress_hold[(2 * group + parity + turn + 3) % PORTS] = 0;
    wait_cycles(delay);
    for (int group = 0; group < 4; group++)
      egress_hold[(2 * group + parity + turn) % PORTS] = 0;
    wait_delivered("final cells", 4000);
  endtask

  task automatic run_final_cells();
    power_up();
    progress_watch = 1;
    progress_limit = 5000;
    cycle_limit = cycle + 100000;
    $display("[%0d] final cells: frames of nine cells without a length, read beside a waiting start", cycle);
    for (int delay = 48; delay <= 53; delay++) begin
      for (int turn = 0; turn < 2 * PORTS; turn++)
        final_cell_round(turn % PORTS, turn / PORTS, delay);
      $display("[%0d] final cells: A released %0d cycles after B, %0d frames out, %0d faults", cycle, delay,
               model.delivered_frames, model.faults);
    end
    model.check_all_delivered();
    progress_watch = 0;
  endtask

  // Third cells in a mixed queue
  // Source S takes 30 frames at one beat a cycle, each for paused egress A or B at random and each
  // of 1 to 48 bytes or of 129 to long_longest bytes at random. Frames of 129 to 144 bytes have nine
  // beats, and their third cell holds only beat 8. A is released, then B 0 to 4 cycles later, both
  // with TREADY high, and no other egress reads S. Every beat of both egresses is held to the
  // line-rate guarantee. Four sources are loaded at once, source 2g + parity for egresses
  // 2g + parity + 1 and 2g + parity + 2.
  task automatic mixed_third_cell_round(int offsets[4], int long_longest, int parity);
    int source;
    int egress;
    int length;
    for (int group = 0; group < 4; group++) begin
      egress_hold[(2 * group + parity + 1) % PORTS] = 1;
      egress_hold[(2 * group + parity + 2) % PORTS] = 1;
    end
    wait_cycles(2);

    // load both egresses of each source
    for (int group = 0; group < 4; group++) begin
      source = 2 * group + parity;
      for (int k = 0; k < 30; k++) begin
        egress = (source + (random_range(0, 1) ? 1 : 2)) % PORTS;
        length = random_range(0, 1) ? random_range(1, 48) : random_range(129, long_longest);
        send(source, egress, 4, length, k == 0 ? cycle + 1 : 0, 1);
      end
    end
    wait_ingress_idle("mixed third cells, load", 3000);
    wait_cycles(20);

    // release every A, then each B at its own offset
    for (int group = 0; group < 4; group++)
      egress_hold[(2 * group + parity + 1) % PORTS] = 0;
    for (int step = 0; step <= 4; step++) begin
      for (int group = 0; group < 4; group++)
        if (offsets[group] == step)
          egress_hold[(2 * group + parity + 2) % PORTS] = 0;
      @(posedge core_clk);
    end
    wait_delivered("mixed third cells", 4000);
  endtask

  task automatic run_mixed_third_cells();
    int rounds;
    int long_longest;
    int offsets[4];
    int faults_before;
    int covered;
    int nine_beats;
    power_up();
    progress_watch = 1;
    progress_limit = 5000;
    rounds = 60;
    cycle_limit = cycle + 1000 * rounds;
    model.late_is_fault = 1;
    $display("[%0d] mixed third cells: %0d rounds of 30 frames, each for A or B at random", cycle, rounds);
    for (int round = 0; round < rounds; round++) begin
      faults_before = model.faults;
      long_longest = round % 4 == 3 ? 260 : 144;
      for (int group = 0; group < 4; group++)
        offsets[group] = random_range(0, 4);
      mixed_third_cell_round(offsets, long_longest, round % 2);
      if (model.faults > faults_before)
        $display("[%0d] mixed third cells: round %0d, long frames up to %0d bytes, B after %0d, %0d, %0d, %0d, %0d faults",
                 cycle, round, long_longest, offsets[0], offsets[1], offsets[2], offsets[3],
                 model.faults - faults_before);
      if (round % 10 == 9)
        $display("[%0d] mixed third cells: %0d rounds, %0d frames out, %0d faults", cycle, round + 1,
                 model.delivered_frames, model.faults);
    end
    model.check_all_delivered();
    progress_watch = 0;

    // count the frames that the guarantee covers
    covered = 0;
    nine_beats = 0;
    foreach (model.frames[id])
      if (model.frames[id].line_rate_in && model.frames[id].delivered && beats_of(model.frames[id].length) >= 3) begin
        covered++;
        if (beats_of(model.frames[id].length) == 9)
          nine_beats++;
      end
    $display("[%0d] mixed third cells: %0d frames covered by the guarantee, %0d of nine beats, %0d late, %0d faults",
             cycle, covered, nine_beats, model.late_frames, model.faults);
    $display("[%0d] mixed third cells: least margin to the guarantee %0d cycles, first seen at %s", cycle,
             model.least_margin, model.least_margin_at);
  endtask

  // Split a plusarg list at its commas
  function automatic void split_list(string text, ref string items[$]);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > first)
          items.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // Put both domains and the bench back to their state at time 0
  // A later test of the run starts at a time when both clocks stand in the phase that they had at time 0, so that
  // it repeats the run that it would give alone.
  task automatic start_test(string name, int test_seed);
    longint period_ps;
    longint common_ps;
    longint now_ps;
    if ($realtime > 0) begin
      period_ps = longint'(period_ns * 1000.0);
      common_ps = period_ps;
      while (common_ps % 10000 != 0)
        common_ps += period_ps;
      now_ps = longint'($realtime * 1000.0);
      #((real'(common_ps - now_ps % common_ps)) / 1000.0);
    end
    test_name = name;
    seed = test_seed;
    random_state = seed;

    // Assert both resets with a falling edge before the first clock edge, so
    // that the reset synchronizers clear at once from any starting state.
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    cycle = 0;
    checking = 0;
    counting = 0;
    record_history = 0;
    apb_checking = 0;
    apb_back_to_back = 0;
    next_id = 1;
    if (model != null)
      earlier_faults += model.faults;
    model = new();
    for (int p = 0; p < PORTS; p++) begin
      drivers[p] = new();
      egress_hold[p] = 0;
      egress_stall_percent[p] = 0;
      egress_pausing[p] = 0;
      egress_pause_left[p] = 0;
      stall_pending[p] = 0;
      ready_held[p] = 1;
      first_ready[p] = -1;
      backpressure_phase[p] = 0;
      backpressure_allowed[p] = 0;
      last_accept[p] = -10;
      size_hold_end[p] = -10;
      size_hold_start[p] = -10;
      last_taken[p] = 0;
      ingress_tvalid[p] = 1'b0;
      ingress_tdata[p] = '0;
      ingress_tkeep[p] = '0;
      ingress_tlast[p] = 1'b0;
      ingress_tuser[p] = '0;
      egress_tready[p] = 1'b1;
    end
    #0.001;
    cycle_limit = test_name == "paused_egress" || test_name == "shared_source" ? 40000
                : test_name == "ordering" ? 70000 : 30000;
    $display("[0] %s: seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
    // judge no output before the resets have acted
    repeat (3) @(posedge apb_clk);
    checking = 1;
    apb_checking = 1;
  endtask

  // test selection
  // +test and +seed may each name a list, and the run takes every test with every seed in turn.
  initial begin
    string test_list;
    string seed_list;
    string names[$];
    string seed_texts[$];
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("seed=%s", seed_list))
      seed_list = "1";
    split_list(test_list, names);
    split_list(seed_list, seed_texts);
    earlier_faults = 0;
    foreach (names[t])
      foreach (seed_texts[k]) begin
        start_test(names[t], seed_texts[k].atoi());
        case (test_name)
          "workload": run_workload();
          "latency": run_latency();
          "shared_source": run_two_readers();
          "hotspot": run_hotspot();
          "short_frames": run_short_frames();
          "paused_egress": run_paused_egress();
          "core_reset": run_core_reset();
          "apb_reset": run_apb_reset();
          "priority": run_priority();
          "registers": run_registers();
          "length": run_length();
          "ordering": run_ordering();
          "stored_pairs": run_short_stored_pairs();
          "core_reset_write": run_core_reset_write();
          "random_frames": run_random_frames();
          "stored_walks": run_stored_walks();
          "third_cells": run_third_cells();
          "mixed_third_cells": run_mixed_third_cells();
          "final_cells": run_final_cells();
          default: model.fault($sformatf("unknown test %s", test_name));
        endcase
        if (t < names.size() - 1 || k < seed_texts.size() - 1)
          report_test();
      end
    finish_test();
  end

endmodule
