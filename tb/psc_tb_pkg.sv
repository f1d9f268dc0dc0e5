// Itapua-PSC testbench stimulus

package psc_tb_pkg;

  localparam int PORTS = 8;
  localparam int BEAT_BYTES = 16;
  localparam int WIRE_OVERHEAD = 20;
  localparam int PREAMBLE_BYTES = 8;
  localparam int LINE_BYTES_PER_CYCLE = 14;

  typedef struct {
    int id;
    int source;
    int egress;
    int class_id;
    int length;
    longint not_before;
    bit full_speed;
    int first_gap;
  } frame_request_t;

  // payload pattern
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Word 0 of every frame carries the frame identifier, so a misrouted frame is named by its first beat.
  function automatic logic [31:0] payload_word(int id, int word);
    if (word == 0)
      return id;
    return mix32(id * 32'h9e3779b1 + word);
  endfunction

  function automatic logic [127:0] payload_beat(int id, int beat);
    logic [127:0] data;
    for (int w = 0; w < 4; w++)
      data[32*w +: 32] = payload_word(id, 4 * beat + w);
    return data;
  endfunction

  function automatic int beats_of(int length);
    return (length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  function automatic logic [15:0] keep_of(int length, int beat);
    int bytes;
    bytes = length - BEAT_BYTES * beat;
    if (bytes >= BEAT_BYTES)
      return 16'hffff;
    return (16'h1 << bytes) - 16'h1;
  endfunction

  function automatic logic [127:0] byte_mask(logic [15:0] keep);
    logic [127:0] mask;
    for (int b = 0; b < BEAT_BYTES; b++)
      mask[8*b +: 8] = {8{keep[b]}};
    return mask;
  endfunction

  function automatic int count_ones(logic [15:0] keep);
    int n;
    n = 0;
    for (int b = 0; b < BEAT_BYTES; b++)
      n += keep[b];
    return n;
  endfunction

  // Ingress MAC: bytes arrive from the line at 14 a cycle, after an 8-byte preamble, and a frame
  // occupies its length plus 20 bytes of line time. Times below are in byte times (14 per cycle).
  // A beat is offered once its last byte has arrived. A frame is due by the end of its line time, or
  // by the edge at which it would finish without back-pressure if that is later (two beats can
  // complete in one cycle). A frame taken after it is due loses the difference, and the line
  // restarts from there.
  class ingress_driver;
    frame_request_t requests[$];

    bit active;
    frame_request_t current;
    int beat;
    longint start_time;
    longint line_free_time;
    longint first_accept;
    longint last_accept;
    longint due;

    longint offered_time;
    longint lost_cycles;
    longint worst_lag;

    bit valid;
    logic [127:0] data;
    logic [15:0] keep;
    bit last;
    logic [5:0] user;

    function new();
      active = 0;
      valid = 0;
      data = '0;
      keep = '0;
      last = 0;
      user = '0;
      line_free_time = 0;
      last_accept = -1;
      offered_time = 0;
      lost_cycles = 0;
      worst_lag = 0;
    endfunction

    function void push(frame_request_t request);
      requests.push_back(request);
    endfunction

    function bit idle();
      return !active && requests.size() == 0;
    endfunction

    function longint edge_after(longint time_bytes);
      return (time_bytes + LINE_BYTES_PER_CYCLE - 1) / LINE_BYTES_PER_CYCLE;
    endfunction

    function longint available_time(int beat_index);
      int bytes;
      bytes = BEAT_BYTES * (beat_index + 1);
      if (bytes > current.length)
        bytes = current.length;
      return start_time + PREAMBLE_BYTES + bytes;
    endfunction

    // Called at every core_clk edge with the TREADY seen at that edge. Sets the beat for the next edge.
    function void clock(longint cycle, bit ready);
      longint line_end;
      longint finish_edge;

      // retire the accepted beat
      if (valid && ready) begin
        if (beat == 0)
          first_accept = cycle;
        if (last) begin
          active = 0;
          last_accept = cycle;
          line_end = start_time + current.length + WIRE_OVERHEAD;
          offered_time += current.length + WIRE_OVERHEAD;
          if (!current.full_speed && cycle > due) begin
            lost_cycles += cycle - due;
            if (cycle - due > worst_lag)
              worst_lag = cycle - due;
            line_end += LINE_BYTES_PER_CYCLE * (cycle - due);
          end
          line_free_time = line_end;
        end
        beat++;
      end

      // start the next frame
      if (!active && requests.size() > 0 && requests[0].not_before <= cycle + 1) begin
        current = requests.pop_front();
        active = 1;
        beat = 0;
        start_time = line_free_time;
        if (start_time < LINE_BYTES_PER_CYCLE * current.not_before)
          start_time = LINE_BYTES_PER_CYCLE * current.not_before;

        // find when the frame is due
        finish_edge = last_accept;
        for (int k = 0; k < beats_of(current.length); k++) begin
          finish_edge++;
          if (finish_edge < edge_after(available_time(k)))
            finish_edge = edge_after(available_time(k));
        end
        due = edge_after(start_time + current.length + WIRE_OVERHEAD);
        if (due < finish_edge)
          due = finish_edge;
      end

      // present the beat once its bytes have arrived, and the second beat no earlier than first_gap
      // cycles after the first
      valid = 0;
      if (active && (current.full_speed || LINE_BYTES_PER_CYCLE * (cycle + 1) >= available_time(beat)) &&
          (beat == 0 || cycle + 1 >= first_accept + current.first_gap)) begin
        valid = 1;
        keep = keep_of(current.length, beat);
        data = payload_beat(current.id, beat) & byte_mask(keep);
        last = (beat == beats_of(current.length) - 1);
        user = {current.class_id[2:0], current.egress[2:0]};
      end
    endfunction

    // A MAC drops the frame it was sending when the core is reset.
    function void abort();
      active = 0;
      valid = 0;
      requests.delete();
    endfunction
  endclass

  // Egress MAC: it starts a frame when the second beat is taken and then needs 14 bytes a cycle,
  // so beat k is due by floor(16k / 14) edges after beat 1. A late beat stalls the MAC, and the
  // stall is counted as lost line time.
  class egress_line;
    longint second_beat;
    longint stall;
    longint offered_time;
    longint lost_cycles;
    int underruns;
    longint first_late_cycle;

    function new();
      offered_time = 0;
      lost_cycles = 0;
      underruns = 0;
      first_late_cycle = -1;
    endfunction

    function void beat(longint cycle, int beat_index, int frame_length);
      longint deadline;
      if (beat_index == 1) begin
        second_beat = cycle;
        stall = 0;
        offered_time += frame_length + WIRE_OVERHEAD;
      end
      else if (beat_index > 1) begin
        deadline = second_beat + stall + (BEAT_BYTES * beat_index) / LINE_BYTES_PER_CYCLE;
        if (cycle > deadline) begin
          underruns++;
          if (first_late_cycle < 0)
            first_late_cycle = cycle;
          lost_cycles += cycle - deadline;
          stall += cycle - deadline;
        end
      end
    endfunction
  endclass

  // Carried over offered line time, in hundredths of a percent, rounded down so that any loss reads
  // below 100.
  function automatic int carried_centi_pct(longint offered_bytes, longint lost_cycles);
    longint offered;
    if (offered_bytes == 0)
      return 10000;
    offered = offered_bytes;
    return int'((10000 * offered) / (offered + LINE_BYTES_PER_CYCLE * lost_cycles));
  endfunction

  // Sustained workload: rounds of eight frames of one size on every port, frame k of a round from
  // port p to egress (p + k) mod 8, so every egress is offered exactly line rate over a round.
  // Ports start at a random phase.
  localparam int WORKLOAD_ROUNDS = 20;
  localparam int WORKLOAD_SIZES [WORKLOAD_ROUNDS] = '{64, 65, 1518, 92, 128, 9216, 65, 256, 577, 64, 1024, 65, 200, 127,
                                                      4096, 66, 9216, 80, 1500, 64};

  class workload;
    int next_id;
    int seed;

    function new(int first_id, int random_seed);
      next_id = first_id;
      seed = random_seed;
    endfunction

    function void fill(ingress_driver drivers[PORTS], longint first_cycle, int phase_range);
      frame_request_t request;
      int unsigned state;
      state = seed;
      for (int p = 0; p < PORTS; p++) begin
        state = mix32(state + p + 1);
        for (int round = 0; round < WORKLOAD_ROUNDS; round++) begin
          for (int k = 0; k < PORTS; k++) begin
            request.id = next_id;
            next_id++;
            request.source = p;
            request.egress = (p + k) % PORTS;
            state = mix32(state);
            request.class_id = state % 8;
            request.length = WORKLOAD_SIZES[round];
            request.not_before = 0;
            request.full_speed = 0;
            request.first_gap = 0;
            drivers[p].push(request);
          end
        end
        state = mix32(state);
        drivers[p].requests[0].not_before = first_cycle + state % phase_range;
      end
    endfunction
  endclass

endpackage
