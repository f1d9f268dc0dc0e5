// Itapua-PSC lockstep testbench

module psc_lockstep_tb;

  import psc_tb_pkg::*;

  // clocks, resets and test pins
  real period_ns;
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;

  // inputs of both designs
  logic [127:0] ingress_tdata [PORTS];
  logic [15:0] ingress_tkeep [PORTS];
  logic ingress_tlast [PORTS];
  logic [5:0] ingress_tuser [PORTS];
  logic ingress_tvalid [PORTS];
  logic egress_tready [PORTS];
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;

  // outputs of the current design
  logic dut_ingress_tready [PORTS];
  logic [127:0] dut_egress_tdata [PORTS];
  logic [15:0] dut_egress_tkeep [PORTS];
  logic dut_egress_tlast [PORTS];
  logic [5:0] dut_egress_tuser [PORTS];
  logic dut_egress_tvalid [PORTS];
  logic [31:0] dut_apb_prdata;
  logic dut_apb_pready;
  logic dut_apb_pslverr;
  logic [11:0] dut_scan_out;

  // outputs of the first accepted design
  logic golden_ingress_tready [PORTS];
  logic [127:0] golden_egress_tdata [PORTS];
  logic [15:0] golden_egress_tkeep [PORTS];
  logic golden_egress_tlast [PORTS];
  logic [5:0] golden_egress_tuser [PORTS];
  logic golden_egress_tvalid [PORTS];
  logic [31:0] golden_apb_prdata;
  logic golden_apb_pready;
  logic golden_apb_pslverr;
  logic [11:0] golden_scan_out;

  psc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(dut_scan_out),
    .ingress0_tdata(ingress_tdata[0]),
    .ingress0_tkeep(ingress_tkeep[0]),
    .ingress0_tlast(ingress_tlast[0]),
    .ingress0_tuser(ingress_tuser[0]),
    .ingress0_tvalid(ingress_tvalid[0]),
    .ingress0_tready(dut_ingress_tready[0]),
    .egress0_tdata(dut_egress_tdata[0]),
    .egress0_tkeep(dut_egress_tkeep[0]),
    .egress0_tlast(dut_egress_tlast[0]),
    .egress0_tuser(dut_egress_tuser[0]),
    .egress0_tvalid(dut_egress_tvalid[0]),
    .egress0_tready(egress_tready[0]),
    .ingress1_tdata(ingress_tdata[1]),
    .ingress1_tkeep(ingress_tkeep[1]),
    .ingress1_tlast(ingress_tlast[1]),
    .ingress1_tuser(ingress_tuser[1]),
    .ingress1_tvalid(ingress_tvalid[1]),
    .ingress1_tready(dut_ingress_tready[1]),
    .egress1_tdata(dut_egress_tdata[1]),
    .egress1_tkeep(dut_egress_tkeep[1]),
    .egress1_tlast(dut_egress_tlast[1]),
    .egress1_tuser(dut_egress_tuser[1]),
    .egress1_tvalid(dut_egress_tvalid[1]),
    .egress1_tready(egress_tready[1]),
    .ingress2_tdata(ingress_tdata[2]),
    .ingress2_tkeep(ingress_tkeep[2]),
    .ingress2_tlast(ingress_tlast[2]),
    .ingress2_tuser(ingress_tuser[2]),
    .ingress2_tvalid(ingress_tvalid[2]),
    .ingress2_tready(dut_ingress_tready[2]),
    .egress2_tdata(dut_egress_tdata[2]),
    .egress2_tkeep(dut_egress_tkeep[2]),
    .egress2_tlast(dut_egress_tlast[2]),
    .egress2_tuser(dut_egress_tuser[2]),
    .egress2_tvalid(dut_egress_tvalid[2]),
    .egress2_tready(egress_tready[2]),
    .ingress3_tdata(ingress_tdata[3]),
    .ingress3_tkeep(ingress_tkeep[3]),
    .ingress3_tlast(ingress_tlast[3]),
    .ingress3_tuser(ingress_tuser[3]),
    .ingress3_tvalid(ingress_tvalid[3]),
    .ingress3_tready(dut_ingress_tready[3]),
    .egress3_tdata(dut_egress_tdata[3]),
    .egress3_tkeep(dut_egress_tkeep[3]),
    .egress3_tlast(dut_egress_tlast[3]),
    .egress3_tuser(dut_egress_tuser[3]),
    .egress3_tvalid(dut_egress_tvalid[3]),
    .egress3_tready(egress_tready[3]),
    .ingress4_tdata(ingress_tdata[4]),
    .ingress4_tkeep(ingress_tkeep[4]),
    .ingress4_tlast(ingress_tlast[4]),
    .ingress4_tuser(ingress_tuser[4]),
    .ingress4_tvalid(ingress_tvalid[4]),
    .ingress4_tready(dut_ingress_tready[4]),
    .egress4_tdata(dut_egress_tdata[4]),
    .egress4_tkeep(dut_egress_tkeep[4]),
    .egress4_tlast(dut_egress_tlast[4]),
    .egress4_tuser(dut_egress_tuser[4]),
    .egress4_tvalid(dut_egress_tvalid[4]),
    .egress4_tready(egress_tready[4]),
    .ingress5_tdata(ingress_tdata[5]),
    .ingress5_tkeep(ingress_tkeep[5]),
    .ingress5_tlast(ingress_tlast[5]),
    .ingress5_tuser(ingress_tuser[5]),
    .ingress5_tvalid(ingress_tvalid[5]),
    .ingress5_tready(dut_ingress_tready[5]),
    .egress5_tdata(dut_egress_tdata[5]),
    .egress5_tkeep(dut_egress_tkeep[5]),
    .egress5_tlast(dut_egress_tlast[5]),
    .egress5_tuser(dut_egress_tuser[5]),
    .egress5_tvalid(dut_egress_tvalid[5]),
    .egress5_tready(egress_tready[5]),
    .ingress6_tdata(ingress_tdata[6]),
    .ingress6_tkeep(ingress_tkeep[6]),
    .ingress6_tlast(ingress_tlast[6]),
    .ingress6_tuser(ingress_tuser[6]),
    .ingress6_tvalid(ingress_tvalid[6]),
    .ingress6_tready(dut_ingress_tready[6]),
    .egress6_tdata(dut_egress_tdata[6]),
    .egress6_tkeep(dut_egress_tkeep[6]),
    .egress6_tlast(dut_egress_tlast[6]),
    .egress6_tuser(dut_egress_tuser[6]),
    .egress6_tvalid(dut_egress_tvalid[6]),
    .egress6_tready(egress_tready[6]),
    .ingress7_tdata(ingress_tdata[7]),
    .ingress7_tkeep(ingress_tkeep[7]),
    .ingress7_tlast(ingress_tlast[7]),
    .ingress7_tuser(ingress_tuser[7]),
    .ingress7_tvalid(ingress_tvalid[7]),
    .ingress7_tready(dut_ingress_tready[7]),
    .egress7_tdata(dut_egress_tdata[7]),
    .egress7_tkeep(dut_egress_tkeep[7]),
    .egress7_tlast(dut_egress_tlast[7]),
    .egress7_tuser(dut_egress_tuser[7]),
    .egress7_tvalid(dut_egress_tvalid[7]),
    .egress7_tready(egress_tready[7]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(dut_apb_prdata),
    .apb_pready(dut_apb_pready),
    .apb_pslverr(dut_apb_pslverr)
  );

  golden_psc_top golden (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(golden_scan_out),
    .ingress0_tdata(ingress_tdata[0]),
    .ingress0_tkeep(ingress_tkeep[0]),
    .ingress0_tlast(ingress_tlast[0]),
    .ingress0_tuser(ingress_tuser[0]),
    .ingress0_tvalid(ingress_tvalid[0]),
    .ingress0_tready(golden_ingress_tready[0]),
    .egress0_tdata(golden_egress_tdata[0]),
    .egress0_tkeep(golden_egress_tkeep[0]),
    .egress0_tlast(golden_egress_tlast[0]),
    .egress0_tuser(golden_egress_tuser[0]),
    .egress0_tvalid(golden_egress_tvalid[0]),
    .egress0_tready(egress_tready[0]),
    .ingress1_tdata(ingress_tdata[1]),
    .ingress1_tkeep(ingress_tkeep[1]),
    .ingress1_tlast(ingress_tlast[1]),
    .ingress1_tuser(ingress_tuser[1]),
    .ingress1_tvalid(ingress_tvalid[1]),
    .ingress1_tready(golden_ingress_tready[1]),
    .egress1_tdata(golden_egress_tdata[1]),
    .egress1_tkeep(golden_egress_tkeep[1]),
    .egress1_tlast(golden_egress_tlast[1]),
    .egress1_tuser(golden_egress_tuser[1]),
    .egress1_tvalid(golden_egress_tvalid[1]),
    .egress1_tready(egress_tready[1]),
    .ingress2_tdata(ingress_tdata[2]),
    .ingress2_tkeep(ingress_tkeep[2]),
    .ingress2_tlast(ingress_tlast[2]),
    .ingress2_tuser(ingress_tuser[2]),
    .ingress2_tvalid(ingress_tvalid[2]),
    .ingress2_tready(golden_ingress_tready[2]),
    .egress2_tdata(golden_egress_tdata[2]),
    .egress2_tkeep(golden_egress_tkeep[2]),
    .egress2_tlast(golden_egress_tlast[2]),
    .egress2_tuser(golden_egress_tuser[2]),
    .egress2_tvalid(golden_egress_tvalid[2]),
    .egress2_tready(egress_tready[2]),
    .ingress3_tdata(ingress_tdata[3]),
    .ingress3_tkeep(ingress_tkeep[3]),
    .ingress3_tlast(ingress_tlast[3]),
    .ingress3_tuser(ingress_tuser[3]),
    .ingress3_tvalid(ingress_tvalid[3]),
    .ingress3_tready(golden_ingress_tready[3]),
    .egress3_tdata(golden_egress_tdata[3]),
    .egress3_tkeep(golden_egress_tkeep[3]),
    .egress3_tlast(golden_egress_tlast[3]),
    .egress3_tuser(golden_egress_tuser[3]),
    .egress3_tvalid(golden_egress_tvalid[3]),
    .egress3_tready(egress_tready[3]),
    .ingress4_tdata(ingress_tdata[4]),
    .ingress4_tkeep(ingress_tkeep[4]),
    .ingress4_tlast(ingress_tlast[4]),
    .ingress4_tuser(ingress_tuser[4]),
    .ingress4_tvalid(ingress_tvalid[4]),
    .ingress4_tready(golden_ingress_tready[4]),
    .egress4_tdata(golden_egress_tdata[4]),
    .egress4_tkeep(golden_egress_tkeep[4]),
    .egress4_tlast(golden_egress_tlast[4]),
    .egress4_tuser(golden_egress_tuser[4]),
    .egress4_tvalid(golden_egress_tvalid[4]),
    .egress4_tready(egress_tready[4]),
    .ingress5_tdata(ingress_tdata[5]),
    .ingress5_tkeep(ingress_tkeep[5]),
    .ingress5_tlast(ingress_tlast[5]),
    .ingress5_tuser(ingress_tuser[5]),
    .ingress5_tvalid(ingress_tvalid[5]),
    .ingress5_tready(golden_ingress_tready[5]),
    .egress5_tdata(golden_egress_tdata[5]),
    .egress5_tkeep(golden_egress_tkeep[5]),
    .egress5_tlast(golden_egress_tlast[5]),
    .egress5_tuser(golden_egress_tuser[5]),
    .egress5_tvalid(golden_egress_tvalid[5]),
    .egress5_tready(egress_tready[5]),
    .ingress6_tdata(ingress_tdata[6]),
    .ingress6_tkeep(ingress_tkeep[6]),
    .ingress6_tlast(ingress_tlast[6]),
    .ingress6_tuser(ingress_tuser[6]),
    .ingress6_tvalid(ingress_tvalid[6]),
    .ingress6_tready(golden_ingress_tready[6]),
    .egress6_tdata(golden_egress_tdata[6]),
    .egress6_tkeep(golden_egress_tkeep[6]),
    .egress6_tlast(golden_egress_tlast[6]),
    .egress6_tuser(golden_egress_tuser[6]),
    .egress6_tvalid(golden_egress_tvalid[6]),
    .egress6_tready(egress_tready[6]),
    .ingress7_tdata(ingress_tdata[7]),
    .ingress7_tkeep(ingress_tkeep[7]),
    .ingress7_tlast(ingress_tlast[7]),
    .ingress7_tuser(ingress_tuser[7]),
    .ingress7_tvalid(ingress_tvalid[7]),
    .ingress7_tready(golden_ingress_tready[7]),
    .egress7_tdata(golden_egress_tdata[7]),
    .egress7_tkeep(golden_egress_tkeep[7]),
    .egress7_tlast(golden_egress_tlast[7]),
    .egress7_tuser(golden_egress_tuser[7]),
    .egress7_tvalid(golden_egress_tvalid[7]),
    .egress7_tready(egress_tready[7]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(golden_apb_prdata),
    .apb_pready(golden_apb_pready),
    .apb_pslverr(golden_apb_pslverr)
  );

  int seed;
  longint cycle;
  longint compared;
  longint beats;
  bit comparing;
  int differences;
  ingress_driver drivers[PORTS];

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.12;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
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

  function automatic void differ(string what);
    differences++;
    if (differences <= 20)
      $error("cycle %0d: %s", cycle, what);
  endfunction

  // compare every output at every core_clk edge
  always @(posedge core_clk) begin
    bit taken;
    cycle = cycle + 1;
    if (comparing) begin
      compared++;
      for (int p = 0; p < PORTS; p++) begin
        if (dut_ingress_tready[p] !== golden_ingress_tready[p])
          differ($sformatf("ingress %0d TREADY %b, first accepted RTL %b", p, dut_ingress_tready[p],
                           golden_ingress_tready[p]));
        if (dut_egress_tvalid[p] !== golden_egress_tvalid[p])
          differ($sformatf("egress %0d TVALID %b, first accepted RTL %b", p, dut_egress_tvalid[p],
                           golden_egress_tvalid[p]));
        if (dut_egress_tdata[p] !== golden_egress_tdata[p] || dut_egress_tkeep[p] !== golden_egress_tkeep[p] ||
            dut_egress_tlast[p] !== golden_egress_tlast[p] || dut_egress_tuser[p] !== golden_egress_tuser[p])
          differ($sformatf("egress %0d (TVALID %b) beat %032h %04h %b %02h, first accepted RTL %032h %04h %b %02h", p,
                           dut_egress_tvalid[p], dut_egress_tdata[p], dut_egress_tkeep[p], dut_egress_tlast[p],
                           dut_egress_tuser[p], golden_egress_tdata[p], golden_egress_tkeep[p], golden_egress_tlast[p],
                           golden_egress_tuser[p]));
        if (dut_egress_tvalid[p] === 1'b1)
          beats++;
      end
      if (dut_scan_out !== golden_scan_out)
        differ($sformatf("scan_out %03h, first accepted RTL %03h", dut_scan_out, golden_scan_out));
    end

    // drive the workload from the current design's TREADY
    for (int p = 0; p < PORTS; p++) begin
      taken = drivers[p].valid && dut_ingress_tready[p] === 1'b1;
      drivers[p].clock(cycle, taken);
      ingress_tvalid[p] <= drivers[p].valid;
      ingress_tdata[p] <= drivers[p].data;
      ingress_tkeep[p] <= drivers[p].keep;
      ingress_tlast[p] <= drivers[p].last;
      ingress_tuser[p] <= drivers[p].user;
    end
  end

  always @(posedge apb_clk) begin
    if (comparing && (dut_apb_pready !== golden_apb_pready || dut_apb_pslverr !== golden_apb_pslverr ||
                      dut_apb_prdata !== golden_apb_prdata))
      differ($sformatf("APB PREADY %b PSLVERR %b PRDATA %08h, first accepted RTL %b %b %08h", dut_apb_pready,
                       dut_apb_pslverr, dut_apb_prdata, golden_apb_pready, golden_apb_pslverr, golden_apb_prdata));
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge apb_clk);
    while (dut_apb_pready !== 1'b1 && waits < 64) begin
      waits++;
      @(posedge apb_clk);
    end
    data = dut_apb_prdata;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge apb_clk);
    while (dut_apb_pready !== 1'b1 && waits < 64) begin
      waits++;
      @(posedge apb_clk);
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  function automatic bit drivers_idle();
    for (int p = 0; p < PORTS; p++)
      if (!drivers[p].idle())
        return 0;
    return 1;
  endfunction

  initial begin
    workload plan;
    logic [31:0] data;
    int polls;
    longint idle_since;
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
    compared = 0;
    beats = 0;
    differences = 0;
    comparing = 0;
    for (int p = 0; p < PORTS; p++) begin
      drivers[p] = new();
      ingress_tvalid[p] = 1'b0;
      ingress_tdata[p] = '0;
      ingress_tkeep[p] = '0;
      ingress_tlast[p] = 1'b0;
      ingress_tuser[p] = '0;
      egress_tready[p] = 1'b1;
    end
    $display("[0] lockstep: seed %0d, core_clk period %0.3f ns", seed, period_ns);

    // power-up
    repeat (3) @(posedge core_clk);
    comparing = 1;
    repeat (12) @(posedge apb_clk);
    #1.3 apb_rst_n = 1'b1;
    @(posedge core_clk);
    #(period_ns * 0.3) core_rst_n = 1'b1;
    polls = 0;
    do begin
      apb_read(12'h004, data);
      polls++;
    end while (data !== 32'h0000ff00 && polls < 40);
    $display("[%0d] lockstep: power-up done, STATUS %08h", cycle, data);

    // sustained workload
    plan = new(1, seed);
    plan.fill(drivers, cycle + 2, 64);
    $display("[%0d] lockstep: sustained workload on every port", cycle);
    idle_since = -1;
    while (idle_since < 0 || cycle - idle_since < 2000) begin
      repeat (500) @(posedge core_clk);
      if (drivers_idle() && idle_since < 0)
        idle_since = cycle;
      $display("[%0d] lockstep: %0d cycles and %0d egress beats compared, %0d differences", cycle, compared, beats,
               differences);
      if (differences > 0 || cycle > 40000)
        break;
    end

    // counters through APB
    apb_write(12'h010, 32'h1);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < 6; c++)
        apb_read(12'h100 + 12'(32 * p + 4 * c), data);
    if (differences == 0 && !drivers_idle()) begin
      differences++;
      $error("the workload did not finish within 40000 cycles");
    end
    $display("[%0d] lockstep: %0d cycles and %0d egress beats compared, %0d differences", cycle, compared, beats,
             differences);
    if (differences == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
