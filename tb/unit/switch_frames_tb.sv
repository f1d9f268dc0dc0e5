// Frames through the core

`timescale 1ns/1ps

module switch_frames_tb;
  import psc_pkg::*;

  localparam int MAX_BEATS = 600;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #0.56 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  // Pins
  logic [PORTS-1:0][BEAT_BITS-1:0]  in_data;
  logic [PORTS-1:0][BEAT_BYTES-1:0] in_keep;
  logic [PORTS-1:0]                 in_last;
  logic [PORTS-1:0][USER_BITS-1:0]  in_user;
  logic [PORTS-1:0]                 in_valid;
  logic [PORTS-1:0]                 in_ready;
  logic [PORTS-1:0][BEAT_BITS-1:0]  out_data;
  logic [PORTS-1:0][BEAT_BYTES-1:0] out_keep;
  logic [PORTS-1:0]                 out_last;
  logic [PORTS-1:0][USER_BITS-1:0]  out_user;
  logic [PORTS-1:0]                 out_valid;
  logic [PORTS-1:0]                 out_ready;
  logic [11:0]                      scan_out;
  logic [31:0]                      apb_prdata;
  logic                             apb_pready;
  logic                             apb_pslverr;

  psc_top dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .apb_clk (apb_clk), .apb_rst_n (apb_rst_n),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out),
    .ingress0_tdata (in_data[0]), .ingress0_tkeep (in_keep[0]), .ingress0_tlast (in_last[0]),
    .ingress0_tuser (in_user[0]), .ingress0_tvalid (in_valid[0]), .ingress0_tready (in_ready[0]),
    .ingress1_tdata (in_data[1]), .ingress1_tkeep (in_keep[1]), .ingress1_tlast (in_last[1]),
    .ingress1_tuser (in_user[1]), .ingress1_tvalid (in_valid[1]), .ingress1_tready (in_ready[1]),
    .ingress2_tdata (in_data[2]), .ingress2_tkeep (in_keep[2]), .ingress2_tlast (in_last[2]),
    .ingress2_tuser (in_user[2]), .ingress2_tvalid (in_valid[2]), .ingress2_tready (in_ready[2]),
    .ingress3_tdata (in_data[3]), .ingress3_tkeep (in_keep[3]), .ingress3_tlast (in_last[3]),
    .ingress3_tuser (in_user[3]), .ingress3_tvalid (in_valid[3]), .ingress3_tready (in_ready[3]),
    .ingress4_tdata (in_data[4]), .ingress4_tkeep (in_keep[4]), .ingress4_tlast (in_last[4]),
    .ingress4_tuser (in_user[4]), .ingress4_tvalid (in_valid[4]), .ingress4_tready (in_ready[4]),
    .ingress5_tdata (in_data[5]), .ingress5_tkeep (in_keep[5]), .ingress5_tlast (in_last[5]),
    .ingress5_tuser (in_user[5]), .ingress5_tvalid (in_valid[5]), .ingress5_tready (in_ready[5]),
    .ingress6_tdata (in_data[6]), .ingress6_tkeep (in_keep[6]), .ingress6_tlast (in_last[6]),
    .ingress6_tuser (in_user[6]), .ingress6_tvalid (in_valid[6]), .ingress6_tready (in_ready[6]),
    .ingress7_tdata (in_data[7]), .ingress7_tkeep (in_keep[7]), .ingress7_tlast (in_last[7]),
    .ingress7_tuser (in_user[7]), .ingress7_tvalid (in_valid[7]), .ingress7_tready (in_ready[7]),
    .egress0_tdata (out_data[0]), .egress0_tkeep (out_keep[0]), .egress0_tlast (out_last[0]),
    .egress0_tuser (out_user[0]), .egress0_tvalid (out_valid[0]), .egress0_tready (out_ready[0]),
    .egress1_tdata (out_data[1]), .egress1_tkeep (out_keep[1]), .egress1_tlast (out_last[1]),
    .egress1_tuser (out_user[1]), .egress1_tvalid (out_valid[1]), .egress1_tready (out_ready[1]),
    .egress2_tdata (out_data[2]), .egress2_tkeep (out_keep[2]), .egress2_tlast (out_last[2]),
    .egress2_tuser (out_user[2]), .egress2_tvalid (out_valid[2]), .egress2_tready (out_ready[2]),
    .egress3_tdata (out_data[3]), .egress3_tkeep (out_keep[3]), .egress3_tlast (out_last[3]),
    .egress3_tuser (out_user[3]), .egress3_tvalid (out_valid[3]), .egress3_tready (out_ready[3]),
    .egress4_tdata (out_data[4]), .egress4_tkeep (out_keep[4]), .egress4_tlast (out_last[4]),
    .egress4_tuser (out_user[4]), .egress4_tvalid (out_valid[4]), .egress4_tready (out_ready[4]),
    .egress5_tdata (out_data[5]), .egress5_tkeep (out_keep[5]), .egress5_tlast (out_last[5]),
    .egress5_tuser (out_user[5]), .egress5_tvalid (out_valid[5]), .egress5_tready (out_ready[5]),
    .egress6_tdata (out_data[6]), .egress6_tkeep (out_keep[6]), .egress6_tlast (out_last[6]),
    .egress6_tuser (out_user[6]), .egress6_tvalid (out_valid[6]), .egress6_tready (out_ready[6]),
    .egress7_tdata (out_data[7]), .egress7_tkeep (out_keep[7]), .egress7_tlast (out_last[7]),
    .egress7_tuser (out_user[7]), .egress7_tvalid (out_valid[7]), .egress7_tready (out_ready[7]),
    .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr ('0), .apb_pwdata ('0),
    .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr)
  );

  // Random numbers of our own, the same in every simulator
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

  // Frames
  typedef struct {
    int          source;
    int          egress;
    int          class_id;
    int          length;
    longint      not_before;
  } frame_t;

  frame_t frames [$];
  int     to_send [PORTS][$];
  int     expected [PORTS][PORTS][8][$];
  int     errors = 0;
  int     frames_received = 0;

  function automatic logic [7:0] payload_byte(int id, int index);
    if (index < 4) begin
      return 8'(id >> (8 * index));
    end
    return 8'((id * 131) + (index * 7) + (index >> 8));
  endfunction

  function automatic int add_frame(int source, int egress, int class_id, int length, longint not_before);
    frame_t frame;
    frame.source = source;
    frame.egress = egress;
    frame.class_id = class_id;
    frame.length = length;
    frame.not_before = not_before;
    frames.push_back(frame);
    to_send[source].push_back(frames.size() - 1);
    expected[egress][source][class_id].push_back(frames.size() - 1);
    return frames.size() - 1;
  endfunction

  // Cycle counter and traffic controls
  longint cycle = 0;
  int     gap_percent = 0;
  int     pause_percent = 0;
  bit     check_schedule = 1'b0;
  int     schedule_misses = 0;
  int     backpressure_in_frame = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Ingress drivers
  longint frame_start_edge [int];

  for (genvar port = 0; port < PORTS; port++) begin : g_driver
    int current = -1;
    int beat = 0;
    int beats = 0;

    initial begin
      in_valid[port] = 1'b0;
      in_last[port] = 1'b0;
      in_data[port] = '0;
      in_keep[port] = '0;
      in_user[port] = '0;
    end

    always @(posedge core_clk) begin
      // Count a transfer
      if (in_valid[port] & in_ready[port]) begin
        if (beat == 0) begin
          frame_start_edge[current] = cycle;
        end
        beat = beat + 1;
        if (beat == beats) begin
          current = -1;
        end
      end
      else if (in_valid[port] & !in_ready[port] & (beat != 0)) begin
        backpressure_in_frame++;
      end

      // Present the next beat
      if (current < 0 && to_send[port].size() != 0 && frames[to_send[port][0]].not_before <= cycle) begin
        current = to_send[port].pop_front();
        beat = 0;
        beats = (frames[current].length + 15) / 16;
      end
      if (current >= 0 && (beat == 0 || pick(100) >= gap_percent)) begin
        int bytes;
        bytes = frames[current].length - 16 * beat;
        if (bytes > 16) begin
          bytes = 16;
        end
        in_valid[port] <= 1'b1;
        in_last[port] <= beat == beats - 1;
        in_user[port] <= USER_BITS'({3'(frames[current].class_id), 3'(frames[current].egress)});
        for (int index = 0; index < 16; index++) begin
          in_data[port][8*index +: 8] <= (index < bytes) ? payload_byte(current, 16 * beat + index) : 8'hxx;
          in_keep[port][index] <= index < bytes;
        end
      end
      else begin
        in_valid[port] <= 1'b0;
      end
    end
  end

  // Egress checkers
  int latency_worst = 0;
  int latency_last = 0;

  for (genvar port = 0; port < PORTS; port++) begin : g_checker
    logic [7:0] bytes [$];
    int         beat = 0;
    longint     first_valid = -1;
    longint     beat_one_edge = 0;

    initial begin
      out_ready[port] = 1'b1;
    end

    always @(posedge core_clk) begin
      if (out_valid[port] & (beat == 0) & (first_valid < 0)) begin
        first_valid = cycle - 1;
      end
      if (out_valid[port] & out_ready[port]) begin
        int keep_bytes;
        keep_bytes = 0;
        for (int index = 0; index < 16; index++) begin
          if (out_keep[port][index]) begin
            keep_bytes = index + 1;
            bytes.push_back(out_data[port][8*index +: 8]);
          end
        end
        if (!out_last[port] & (keep_bytes != 16)) begin
          $display("ERROR egress %0d: TKEEP %h on a beat that is not last", port, out_keep[port]);
          errors++;
        end
        if (beat == 1) begin
          beat_one_edge = cycle;
        end
        if (check_schedule & (beat >= 2) & (cycle > beat_one_edge + (16 * beat) / 14)) begin
          schedule_misses++;
          if (schedule_misses < 10) begin
            $display("ERROR egress %0d: beat %0d taken at %0d, beat 1 at %0d", port, beat, cycle, beat_one_edge);
          end
        end
        beat++;
        if (out_last[port]) begin
          check_frame(port, bytes, out_user[port], first_valid);
          bytes.delete();
          beat = 0;
          first_valid = -1;
        end
      end
      if (pause_percent != 0) begin
        out_ready[port] <= pick(100) >= pause_percent;
      end
      else begin
        out_ready[port] <= 1'b1;
      end
    end
  end

  task automatic check_frame(int port, ref logic [7:0] bytes [$], input logic [5:0] user, input longint first_valid);
    int id;
    int source;
    int class_id;
    if (bytes.size() < 4) begin
      $display("ERROR egress %0d: frame of %0d bytes", port, bytes.size());
      errors++;
      return;
    end
    id = {bytes[3], bytes[2], bytes[1], bytes[0]};
    source = user[2:0];
    class_id = user[5:3];
    frames_received++;
    if (id < 0 || id >= frames.size()) begin
      $display("ERROR egress %0d: unknown frame %0d", port, id);
      errors++;
      return;
    end
    if (frames[id].egress != port || frames[id].source != source || frames[id].class_id != class_id) begin
      $display("ERROR egress %0d: frame %0d from %0d class %0d arrived with TUSER %h", port, id,
               frames[id].source, frames[id].class_id, user);
      errors++;
    end
    if (expected[port][source][class_id].size() == 0 || expected[port][source][class_id][0] != id) begin
      $display("ERROR egress %0d: frame %0d out of order", port, id);
      errors++;
    end
    else begin
      void'(expected[port][source][class_id].pop_front());
    end
    if (bytes.size() != frames[id].length) begin
      $display("ERROR egress %0d: frame %0d has %0d bytes, sent %0d", port, id, bytes.size(), frames[id].length);
      errors++;
    end
    else begin
      for (int index = 0; index < bytes.size(); index++) begin
        if (bytes[index] !== payload_byte(id, index)) begin
          $display("ERROR egress %0d: frame %0d byte %0d is %h, sent %h", port, id, index, bytes[index],
                   payload_byte(id, index));
          errors++;
          break;
        end
      end
    end
    latency_last = int'(first_valid - frame_start_edge[id]);
    if (latency_last > latency_worst) begin
      latency_worst = latency_last;
    end
  endtask

  // Length mismatches reported by the slices
  int mismatches = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      mismatches += $countones(dut.length_mismatch);
    end
  end

  // Wait until every frame has left, or give up
  task automatic drain(longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (frames_received < frames.size() && cycle < deadline) begin
      @(posedge core_clk);
    end
    repeat (40) @(posedge core_clk);
    if (frames_received != frames.size()) begin
      $display("ERROR %0d of %0d frames left the core", frames_received, frames.size());
      errors++;
    end
  endtask

  // Every free list must be whole again once the core is empty
  task automatic check_cells();
    int free_total;
    free_total = 0;
    free_total += dut.u_slice0.g_port[0].u_source.u_writer.free_cells;
    free_total += dut.u_slice0.g_port[1].u_source.u_writer.free_cells;
    free_total += dut.u_slice1.g_port[0].u_source.u_writer.free_cells;
    free_total += dut.u_slice1.g_port[1].u_source.u_writer.free_cells;
    free_total += dut.u_slice2.g_port[0].u_source.u_writer.free_cells;
    free_total += dut.u_slice2.g_port[1].u_source.u_writer.free_cells;
    free_total += dut.u_slice3.g_port[0].u_source.u_writer.free_cells;
    free_total += dut.u_slice3.g_port[1].u_source.u_writer.free_cells;
    if (free_total != PORTS * CELLS) begin
      $display("ERROR %0d cells free after the drain, expected %0d", free_total, PORTS * CELLS);
      errors++;
    end
  endtask

  // Tests
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state * 32'h9e37_79b9 + 1;
    end
    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait (&dut.port_built);
    repeat (5) @(posedge core_clk);
    $display("core out of reset at cycle %0d", cycle);

    case (test_name)
      "smoke": begin
        // One frame per port, each to another egress
        for (int port = 0; port < PORTS; port++) begin
          void'(add_frame(port, (port + 3) % PORTS, port % 8, 64 + 37 * port, cycle + 2));
        end
        drain(2000);
        $display("smoke: %0d frames, worst latency %0d", frames_received, latency_worst);
      end

      "latency": begin
        // One frame at a time on every pair, with an idle core
        int worst;
        worst = 0;
        for (int source = 0; source < PORTS; source++) begin
          for (int egress = 0; egress < PORTS; egress++) begin
            int lengths [4] = '{64, 65, 300, 1518};
            void'(add_frame(source, egress, 0, lengths[(source + egress) % 4], cycle + 2));
            drain(4000);
            if (latency_last > worst) begin
              worst = latency_last;
            end
          end
        end
        $display("FIGURE latency_cycles %0d", worst);
      end

      "rate": begin
        // Line rate on every port, destinations rotating so that every egress gets line rate
        int lengths [5] = '{64, 65, 66, 128, 1518};
        check_schedule = 1'b1;
        for (int source = 0; source < PORTS; source++) begin
          longint start;
          start = cycle + 4 + pick(7);
          for (int index = 0; index < 60; index++) begin
            int length;
            length = lengths[(index / 12) % 5];
            void'(add_frame(source, (source + index) % PORTS, index % 3, length, start));
            start += (length + 20 + 13) / 14;
          end
        end
        drain(40000);
        $display("rate: %0d frames, %0d schedule misses, %0d cycles of back-pressure within frames",
                 frames_received, schedule_misses, backpressure_in_frame);
        if (backpressure_in_frame != 0 || schedule_misses != 0) begin
          errors++;
        end
      end

      "random": begin
        // Random frames, gaps and pauses, short frames included
        gap_percent = 20;
        pause_percent = 30;
        for (int index = 0; index < 1200; index++) begin
          int length;
          length = (pick(4) == 0) ? 4 + pick(60) : 4 + pick(700);
          void'(add_frame(pick(PORTS), pick(PORTS), pick(8), length, cycle));
        end
        drain(400000);
        $display("random: %0d frames", frames_received);
      end

      "shared": begin
        // Two egresses read one source each at line rate, while the other sources feed them too
        int lengths [4] = '{65, 64, 129, 1000};
        check_schedule = 1'b1;
        for (int source = 0; source < 2; source++) begin
          longint start;
          start = cycle + 3 + 2 * source;
          for (int index = 0; index < 80; index++) begin
            int length;
            length = lengths[(index / 20) % 4];
            void'(add_frame(source, (index % 2 == 0) ? 2 + source : 4 + source, 1, length, start));
            start += (length + 20 + 13) / 14;
          end
        end
        drain(40000);
        $display("shared: %0d frames, %0d schedule misses, %0d cycles of back-pressure within frames",
                 frames_received, schedule_misses, backpressure_in_frame);
        if (backpressure_in_frame != 0 || schedule_misses != 0) begin
          errors++;
        end
      end

      "short": begin
        // Back-to-back frames of one to four beats
        for (int index = 0; index < 2000; index++) begin
          void'(add_frame(pick(PORTS), pick(PORTS), pick(8), 4 + pick(61), cycle));
        end
        drain(200000);
        $display("short: %0d frames", frames_received);
      end

      "hotspot": begin
        // Three sources to one egress at line rate
        for (int source = 1; source < 4; source++) begin
          longint start;
          start = cycle + source;
          for (int index = 0; index < 150; index++) begin
            int length;
            length = (index % 3 == 0) ? 64 : (index % 3 == 1) ? 92 : 128;
            void'(add_frame(source, 0, 2, length, start));
            start += (length + 20 + 13) / 14;
          end
        end
        drain(100000);
        $display("hotspot: %0d frames", frames_received);
      end

      default: begin
        $display("ERROR unknown test %s", test_name);
        errors++;
      end
    endcase

    check_cells();
    if (mismatches != 0) begin
      $display("ERROR %0d length mismatches", mismatches);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end
    else begin
      $display("FAIL %s with %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
