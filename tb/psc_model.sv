// Itapua-PSC reference model

package psc_model;

  import psc_tb_pkg::*;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_TICK_INTERVAL = 12'h008;
  localparam logic [11:0] ADDRESS_CLOCK_CONTROL = 12'h00c;
  localparam logic [11:0] ADDRESS_SNAPSHOT = 12'h010;
  localparam logic [11:0] ADDRESS_COUNTERS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h50534301;
  localparam int TICK_INTERVAL_RESET = 16;
  localparam int COUNTERS_PER_PORT = 6;

  typedef enum int {
    INGRESS_FRAMES = 0,
    INGRESS_BYTES = 1,
    EGRESS_FRAMES = 2,
    EGRESS_BYTES = 3,
    BACKPRESSURE_CYCLES = 4,
    LENGTH_MISMATCHES = 5
  } counter_t;

  function automatic logic [11:0] counter_address(int port, int counter);
    return ADDRESS_COUNTERS + 12'(32 * port + 4 * counter);
  endfunction

  // The ECO revision changes only this table (classes 0 to 5 at rank 0, 6 at 1, 7 at 2).
  function automatic int rank_of(int class_id);
    return class_id;
  endfunction

  function automatic bit address_mapped(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word <= ADDRESS_SNAPSHOT)
      return 1;
    if (word >= ADDRESS_COUNTERS && word < ADDRESS_COUNTERS + 12'h100)
      return word[4:2] < 3'(COUNTERS_PER_PORT);
    return 0;
  endfunction

  function automatic bit address_in_core(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == ADDRESS_TICK_INTERVAL || word == ADDRESS_SNAPSHOT || word >= ADDRESS_COUNTERS;
  endfunction

  // How a low ingress TREADY is judged while two egresses read 65-byte frames of the port
  typedef enum int {
    BANK_UNJUDGED,
    BANK_AT_LINE_RATE,
    BANK_ABOVE_LINE_RATE
  } bank_rule_t;

  class frame_record;
    int id;
    int source;
    int egress;
    int class_id;
    int length;
    longint first_in;
    longint first_out;
    longint second_out;
    longint last_out;
    longint cell_in;
    bit line_rate_in;
    bit delivered;
    bit dropped;
  endclass

  class reference_model;
    frame_record frames[int];
    int order_queue[PORTS * 8 * PORTS][$];
    frame_record delivered[PORTS][$];

    // egress state
    bit in_frame[PORTS];
    frame_record current[PORTS];
    bit current_known[PORTS];
    int beat[PORTS];
    logic [5:0] frame_user[PORTS];
    egress_line lines[PORTS];
    bit guarantee_holds[PORTS];

    // counters at the pins
    longint unsigned count[PORTS][COUNTERS_PER_PORT];

    // results
    int faults;
    int reported;
    longint worst_latency;
    int worst_latency_source;
    int worst_latency_egress;
    int started_frames;
    int delivered_frames;
    int dropped_frames;
    int late_frames;
    longint least_margin;
    int least_margin_beat;
    string least_margin_at;
    bit late_is_fault;
    bit strict_readers;
    int reads_at_once[PORTS];
    int worst_reads_at_once[PORTS];
    bank_rule_t bank_rule[PORTS];
    longint low_first[PORTS];
    longint low_last[PORTS];
    int low_cycles[PORTS];
    int longest_low[PORTS];

    function new();
      faults = 0;
      reported = 0;
      worst_latency = -1;
      started_frames = 0;
      delivered_frames = 0;
      dropped_frames = 0;
      late_frames = 0;
      least_margin = -1;
      least_margin_beat = -1;
      late_is_fault = 0;
      strict_readers = 0;
      for (int p = 0; p < PORTS; p++) begin
        lines[p] = new();
        in_frame[p] = 0;
        reads_at_once[p] = 0;
        worst_reads_at_once[p] = 0;
        bank_rule[p] = BANK_UNJUDGED;
        low_last[p] = -10;
        low_cycles[p] = 0;
        longest_low[p] = 0;
        for (int c = 0; c < COUNTERS_PER_PORT; c++)
          count[p][c] = 0;
      end
    endfunction

    function void fault(string message);
      faults++;
      if (reported < 40) begin
        reported++;
        $error("%s", message);
      end
    endfunction

    function int order_key(int source, int class_id, int egress);
      return (source * 8 + class_id) * PORTS + egress;
    endfunction

    // ingress events
    function void ingress_first(frame_request_t request, longint cycle);
      frame_record record;
      record = new();
      record.id = request.id;
      record.source = request.source;
      record.egress = request.egress;
      record.class_id = request.class_id;
      record.length = request.length;
      record.first_in = cycle;
      record.line_rate_in = 1;
      record.delivered = 0;
      record.dropped = 0;
      record.first_out = -1;
      record.last_out = -1;
      record.cell_in = -1;
      frames[request.id] = record;
      started_frames++;
      order_queue[order_key(request.source, request.class_id, request.egress)].push_back(request.id);
    endfunction

    function void ingress_beat(int port, int id, int beat_index, longint cycle, logic [15:0] keep, bit last);
      frame_record record;
      count[port][INGRESS_BYTES] += count_ones(keep);
      if (last)
        count[port][INGRESS_FRAMES]++;
      if (!frames.exists(id))
        return;
      record = frames[id];
      if (cycle > record.first_in + (16 * beat_index + 13) / 14)
        record.line_rate_in = 0;
      if (record.cell_in < 0 && (beat_index == 3 || last))
        record.cell_in = cycle;
    endfunction

    function void backpressure(int port);
      count[port][BACKPRESSURE_CYCLES]++;
    endfunction

    // Bank waits at an ingress port
    // While bank_rule is set for a port, its frames are of 65 bytes, cells are free and its egresses are not
    // congested, so a low TREADY can only come from the writer waiting for bank 0. At line rate the writer never
    // waits. Faster than line rate TREADY may fall, but the port still accepts the frames at line rate or faster.
    function void ingress_wait(int port, longint cycle);
      if (low_last[port] != cycle - 1)
        low_first[port] = cycle;
      low_last[port] = cycle;
      low_cycles[port]++;
      if (cycle - low_first[port] + 1 > longest_low[port])
        longest_low[port] = cycle - low_first[port] + 1;
      if (bank_rule[port] == BANK_AT_LINE_RATE)
        fault($sformatf("ingress %0d: TREADY low at cycle %0d for a bank while 65-byte frames arrive at line rate", port,
                        cycle));
    endfunction

    // Frames first_id to last_id of a port, all of one length, are accepted within the time that they take on the
    // wire, from the edge that accepts the first beat to the edge that accepts the last.
    function void check_burst_rate(int port, int first_id, int last_id, int length, longint last_accept);
      longint span;
      longint line_time;
      span = last_accept - frames[first_id].first_in + 1;
      line_time = ((last_id - first_id + 1) * (length + WIRE_OVERHEAD) + LINE_BYTES_PER_CYCLE - 1) /
                  LINE_BYTES_PER_CYCLE;
      if (span > line_time)
        fault($sformatf("ingress %0d: %0d frames of %0d bytes accepted in %0d cycles, slower than their %0d on the wire",
                        port, last_id - first_id + 1, length, span, line_time));
    endfunction

    function void set_bank_rule(int port, bank_rule_t rule);
      bank_rule[port] = rule;
      low_cycles[port] = 0;
      longest_low[port] = 0;
    endfunction

    // A frame of 1 to 3 bytes carries only the low bytes of its identifier, and the rest of word 0 is
    // not specified. Take the oldest waiting frame of its source, class and length whose low bytes match.
    function int short_frame_id(int port, logic [31:0] word, logic [15:0] keep, logic [5:0] user);
      int key;
      int bytes;
      logic [31:0] mask;
      bytes = count_ones(keep);
      mask = (32'h1 << (8 * bytes)) - 32'h1;
      key = order_key(user[2:0], user[5:3], port);
      foreach (order_queue[key][i])
        if (frames[order_queue[key][i]].length == bytes && ((order_queue[key][i] ^ word) & mask) == 0)
          return order_queue[key][i];
      return word;
    endfunction

    // egress events
    function void egress_beat(int port, longint cycle, logic [127:0] data, logic [15:0] keep, bit last,
                              logic [5:0] user, bit ready_held);
      frame_record record;
      int id;
      int key;
      int position;
      logic [15:0] expected_keep;
      logic [127:0] mask;
      logic [127:0] expected;
      longint deadline;

      count[port][EGRESS_BYTES] += count_ones(keep);
      if (last)
        count[port][EGRESS_FRAMES]++;

      // first beat names the frame
      if (!in_frame[port]) begin
        in_frame[port] = 1;
        beat[port] = 0;
        frame_user[port] = user;
        guarantee_holds[port] = ready_held;
        id = data[31:0];
        if (last && count_ones(keep) < 4)
          id = short_frame_id(port, data[31:0], keep, user);
        current_known[port] = 0;
        if (!frames.exists(id)) begin
          fault($sformatf("egress %0d: frame with unknown tag %08h from source %0d class %0d", port, data[31:0],
                          user[2:0], user[5:3]));
        end
        else begin
          record = frames[id];
          current[port] = record;
          current_known[port] = 1;
          if (record.dropped)
            fault($sformatf("egress %0d: frame %0d was dropped by a core reset but was sent", port, id));
          else if (record.delivered)
            fault($sformatf("egress %0d: frame %0d sent twice", port, id));
          if (record.egress != port)
            fault($sformatf("egress %0d: frame %0d from source %0d belongs to egress %0d", port, id, record.source,
                            record.egress));
          if (user != {record.class_id[2:0], record.source[2:0]})
            fault($sformatf("egress %0d: frame %0d has TUSER %02h, expected class %0d source %0d", port, id, user,
                            record.class_id, record.source));

          // order within source and class
          key = order_key(record.source, record.class_id, record.egress);
          position = -1;
          foreach (order_queue[key][i])
            if (order_queue[key][i] == id && position < 0)
              position = i;
          if (position > 0)
            fault($sformatf("egress %0d: frame %0d overtook %0d frame(s) of source %0d class %0d, first %0d", port, id,
                            position, record.source, record.class_id, order_queue[key][0]));
          if (position >= 0)
            order_queue[key].delete(position);

          record.first_out = cycle;
          delivered[port].push_back(record);
          if (!record.dropped && !record.delivered) begin
            if (cycle - record.first_in > worst_latency) begin
              worst_latency = cycle - record.first_in;
              worst_latency_source = record.source;
              worst_latency_egress = port;
            end
            reads_at_once[record.source]++;
            if (reads_at_once[record.source] > worst_reads_at_once[record.source])
              worst_reads_at_once[record.source] = reads_at_once[record.source];

            // The line-rate guarantee covers at most two egresses reading one source. With
            // strict_readers set, the core itself must hold a third egress back, so no frame is excused.
            if (reads_at_once[record.source] > 2 && !strict_readers)
              for (int e = 0; e < PORTS; e++)
                if (in_frame[e] && current_known[e] && current[e].source == record.source)
                  guarantee_holds[e] = 0;
          end
        end
      end
      else if (user != frame_user[port]) begin
        fault($sformatf("egress %0d: TUSER changed within a frame, %02h then %02h", port, frame_user[port], user));
      end

      // payload, TKEEP and TLAST
      if (current_known[port]) begin
        record = current[port];
        expected_keep = keep_of(record.length, beat[port]);
        if (beat[port] >= beats_of(record.length)) begin
          fault($sformatf("egress %0d: frame %0d of %0d bytes has more than %0d beats", port, record.id,
                          record.length, beats_of(record.length)));
        end
        else begin
          mask = byte_mask(expected_keep);
          expected = payload_beat(record.id, beat[port]) & mask;
          if (keep != expected_keep)
            fault($sformatf("egress %0d: frame %0d beat %0d TKEEP %04h, expected %04h", port, record.id, beat[port],
                            keep, expected_keep));
          if ((data & mask) != expected)
            fault($sformatf("egress %0d: frame %0d beat %0d data %032h, expected %032h", port, record.id, beat[port],
                            data & mask, expected));
          if (last != (beat[port] == beats_of(record.length) - 1))
            fault($sformatf("egress %0d: frame %0d beat %0d TLAST %0d, frame has %0d beats", port, record.id,
                            beat[port], last, beats_of(record.length)));
        end

        // line-rate guarantee of the second beat
        if (beat[port] == 1)
          record.second_out = cycle;
        if (!ready_held)
          guarantee_holds[port] = 0;
        if (beat[port] >= 1) begin
          lines[port].beat(cycle, beat[port], record.length);
        end
        if (beat[port] >= 2 && guarantee_holds[port] && record.line_rate_in) begin
          deadline = record.second_out + (16 * beat[port]) / 14;
          if (least_margin_beat < 0 || deadline - cycle < least_margin) begin
            least_margin = deadline - cycle;
            least_margin_beat = beat[port];
            least_margin_at = $sformatf("egress %0d, frame %0d of %0d bytes, beat 1 at %0d, beat %0d at %0d", port,
                                        record.id, record.length, record.second_out, beat[port], cycle);
          end
          if (cycle > deadline) begin
            late_frames++;
            if (late_is_fault)
              fault($sformatf("egress %0d: frame %0d beat %0d taken at %0d, guaranteed by %0d", port, record.id,
                              beat[port], cycle, deadline));
            guarantee_holds[port] = 0;
          end
        end
      end

      beat[port]++;
      if (last) begin
        in_frame[port] = 0;
        if (current_known[port]) begin
          record = current[port];
          record.last_out = cycle;
          if (!record.delivered && !record.dropped) begin
            delivered_frames++;
            reads_at_once[record.source]--;
          end
          record.delivered = 1;
        end
      end
    endfunction

    // A core reset drops every frame that has not fully left, and the counters return to 0.
    function void core_reset();
      foreach (frames[id])
        if (!frames[id].delivered && !frames[id].dropped) begin
          frames[id].dropped = 1;
          dropped_frames++;
        end
      foreach (order_queue[key])
        order_queue[key].delete();
      for (int p = 0; p < PORTS; p++) begin
        in_frame[p] = 0;
        reads_at_once[p] = 0;
        for (int c = 0; c < COUNTERS_PER_PORT; c++)
          count[p][c] = 0;
      end
    endfunction

    function int outstanding();
      return started_frames - delivered_frames - dropped_frames;
    endfunction

    function void check_all_delivered();
      int lost;
      lost = 0;
      foreach (frames[id])
        if (!frames[id].delivered && !frames[id].dropped) begin
          lost++;
          if (lost <= 8)
            fault($sformatf("frame %0d from source %0d to egress %0d (class %0d, %0d bytes) never left", id,
                            frames[id].source, frames[id].egress, frames[id].class_id, frames[id].length));
        end
      if (lost > 8)
        fault($sformatf("%0d frames never left", lost));
    endfunction

    // Order after a pause. Among the frames first_id to last_id, every frame sent at the egress from
    // position `first` on must not be behind a later one in the sequencer order. Frames whose first
    // beats were accepted at least tick_cycles apart have distinct ticks, and closer ones may share a
    // tick. Ticks are compared only while the frame that left first was younger than 1,022 ticks when
    // it left, because aged frames of one rank are equal. With tick_cycles at 0 only classes count.
    function void check_sequencer_order(int port, int first, int tick_cycles, int first_id, int last_id);
      frame_record early;
      frame_record late;
      int checked;
      int by_tick;
      checked = 0;
      by_tick = 0;
      for (int i = first; i < delivered[port].size(); i++) begin
        early = delivered[port][i];
        if (early.id < first_id || early.id > last_id)
          continue;
        for (int j = i + 1; j < delivered[port].size(); j++) begin
          late = delivered[port][j];
          if (late.id < first_id || late.id > last_id)
            continue;
          checked++;
          if (rank_of(late.class_id) > rank_of(early.class_id))
            fault($sformatf("egress %0d: frame %0d (class %0d) left ahead of frame %0d (class %0d)", port, early.id,
                            early.class_id, late.id, late.class_id));
          else if (tick_cycles > 0 && rank_of(late.class_id) == rank_of(early.class_id) &&
                   early.first_out - early.first_in < 1022 * tick_cycles) begin
            by_tick++;
            if (early.first_in - late.first_in >= tick_cycles)
              fault($sformatf("egress %0d: frame %0d (class %0d, in at %0d) left ahead of older frame %0d (in at %0d)",
                              port, early.id, early.class_id, early.first_in, late.id, late.first_in));
          end
        end
      end
      $display("  order checked on %0d pairs of frames at egress %0d, %0d of them by tick", checked, port, by_tick);
      if (checked == 0)
        fault($sformatf("egress %0d: no frames to check the order on", port));
    endfunction

    // Order under traffic. A frame is taken to wait in the sequencer from settle_cycles after its
    // first cell was accepted. With frames longer than 256 bytes the egress holds only the frame it
    // sends and the next one, so a frame at least two places behind those whose first beat had left
    // by a cycle was taken after that cycle. Pairs are checked only where the older frame was
    // waiting when the younger one was taken, with one tick a cycle.
    function void check_sequencer_order_live(int port, int settle_cycles, int first_id, int last_id);
      frame_record early;
      frame_record late;
      int started;
      int checked;
      checked = 0;
      for (int i = 0; i < delivered[port].size(); i++) begin
        early = delivered[port][i];
        if (early.id < first_id || early.id > last_id)
          continue;
        for (int j = i + 1; j < delivered[port].size(); j++) begin
          late = delivered[port][j];
          if (late.id < first_id || late.id > last_id)
            continue;
          started = 0;
          while (started < delivered[port].size() &&
                 delivered[port][started].first_out <= late.cell_in + settle_cycles)
            started++;
          if (i < started + 2)
            continue;
          checked++;
          if (rank_of(late.class_id) > rank_of(early.class_id))
            fault($sformatf("egress %0d: frame %0d (class %0d) left ahead of frame %0d (class %0d)", port, early.id,
                            early.class_id, late.id, late.class_id));
          else if (rank_of(late.class_id) == rank_of(early.class_id) && early.first_out - early.first_in < 1022 &&
                   early.first_in > late.first_in)
            fault($sformatf("egress %0d: frame %0d (class %0d, in at %0d) left ahead of older frame %0d (in at %0d)",
                            port, early.id, early.class_id, early.first_in, late.id, late.first_in));
        end
      end
      $display("  order checked on %0d pairs of frames at egress %0d", checked, port);
      if (checked == 0)
        fault($sformatf("egress %0d: no frames to check the order on", port));
    endfunction
  endclass

endpackage
