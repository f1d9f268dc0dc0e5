// Sequencer unit testbench

`timescale 1ns/1ps

module sequencer_tb;
  import psc_pkg::*;

  localparam int DEPTH = SEQUENCER_DEPTH;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       test_mode = 1'b0;
  logic                       clock_enable_force = 1'b0;
  logic [TICK_BITS-1:0]       arrival_tick = '0;
  logic                       insert_a_valid = 1'b0;
  logic [DESCRIPTOR_BITS-1:0] insert_a_descriptor = '0;
  logic                       insert_b_valid = 1'b0;
  logic [DESCRIPTOR_BITS-1:0] insert_b_descriptor = '0;
  logic                       head_valid;
  logic                       release_head = 1'b0;
  logic                       release_valid;
  logic [DESCRIPTOR_BITS-1:0] release_descriptor;
  logic [5:0]                 occupancy;

  psc_sequencer dut (.*);

  always #0.56 clk = ~clk;

  // Draw numbers from a generator of our own, so that every simulator sees the same traffic
  int unsigned random_state = 32'h1234_5678;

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

  // Reference queue
  typedef struct {
    logic [DESCRIPTOR_BITS-1:0] descriptor;
    int                         rank;
    bit                         aged;
    int unsigned                inserted_at;
  } model_key_t;

  model_key_t model_queue [$];

  function automatic int rank_of_class(int class_id);
    return class_id;
  endfunction

  function automatic bit aged_at(logic [TICK_BITS-1:0] now, logic [TICK_BITS-1:0] tick);
    logic [TICK_BITS-1:0] age;
    age = now - tick;
    return age >= TICK_BITS'(AGE_LIMIT);
  endfunction

  // Order by rank, then aged ahead of unaged, then the older tick within 2,047 ticks
  function automatic bit model_ahead(model_key_t key, model_key_t other);
    logic [TICK_BITS-1:0] gap;
    if (key.rank != other.rank) begin
      return key.rank > other.rank;
    end
    if (key.aged || other.aged) begin
      return key.aged && !other.aged;
    end
    gap = other.descriptor[TICK_BITS-1:0] - key.descriptor[TICK_BITS-1:0];
    return gap >= 1 && gap <= 2047;
  endfunction

  // Place a new key behind every key that it does not go ahead of
  function automatic void model_insert(model_key_t key);
    int position;
    position = model_queue.size();
    for (int index = 0; index < model_queue.size(); index++) begin
      if (model_ahead(key, model_queue[index])) begin
        position = index;
        break;
      end
    end
    model_queue.insert(position, key);
  endfunction

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      if (failed <= 20) begin
        $display("MISMATCH at %0t: %s", $time, what);
      end
    end
  endfunction

  // Traffic settings of the running phase
  int unsigned percent_a;
  int unsigned percent_b;
  int unsigned percent_release;
  int unsigned tick_interval;
  int unsigned class_mix;
  int unsigned age_mix;
  bit          hold_reset;

  int unsigned          tick_countdown = 1;
  int unsigned          ticks_elapsed = 0;
  int unsigned          aged_while_held = 0;
  int unsigned          aged_at_insert = 0;
  int unsigned          longest_hold = 0;
  int unsigned          serial = 0;
  int unsigned          cycle_count = 0;
  int unsigned          release_count = 0;
  bit                   expect_release = 1'b0;
  logic [DESCRIPTOR_BITS-1:0] expected_descriptor;

  function automatic int draw_class();
    case (class_mix)
      0: return int'(pick(8));
      1: return chance(99) ? 4 + int'(pick(4)) : 0;
      2: return 3;
      default: return chance(50) ? 0 : int'(pick(8));
    endcase
  endfunction

  // Draw an age. Mix 4 stamps the first or last tick of a block of 1,024, so
  // that held keys reach the age limit just as the block changes.
  function automatic int unsigned draw_age(logic [TICK_BITS-1:0] now);
    int unsigned near_limit [10] = '{1022, 1023, 1024, 1025, 0, 1, 2047, 2048, 3000, 4095};
    int unsigned into_block;
    into_block = int'(now) % AGE_LIMIT;
    case (age_mix)
      0: return pick(64);
      1: return pick(1100);
      2: return chance(60) ? near_limit[pick(10)] : pick(1030);
      3: return 0;
      default: begin
        case (pick(6))
          0, 1, 2: return into_block;
          3: return into_block + 1;
          4: return AGE_LIMIT + pick(64);
          default: return pick(8);
        endcase
      end
    endcase
  endfunction

  // Give every descriptor its own head and length, so that a lost or repeated one shows
  function automatic logic [DESCRIPTOR_BITS-1:0] draw_descriptor(logic [TICK_BITS-1:0] now);
    descriptor_t descriptor;
    serial++;
    descriptor.head = serial[7:0];
    descriptor.length = serial[21:8];
    descriptor.source = PORT_BITS'(pick(PORTS));
    descriptor.class_id = CLASS_BITS'(draw_class());
    descriptor.tick = now - TICK_BITS'(draw_age(now));
    return descriptor;
  endfunction

  function automatic model_key_t model_key(logic [DESCRIPTOR_BITS-1:0] descriptor, logic [TICK_BITS-1:0] now);
    model_key_t key;
    descriptor_t fields;
    fields = descriptor;
    key.descriptor = descriptor;
    key.rank = rank_of_class(int'(fields.class_id));
    key.aged = aged_at(now, fields.tick);
    key.inserted_at = ticks_elapsed;
    aged_at_insert += key.aged;
    return key;
  endfunction

  // Check what the last edge gave, then drive the next cycle
  task automatic run_cycle();
    logic [TICK_BITS-1:0] now;
    int                   held;
    int                   room;
    bit                   want_a;
    bit                   want_b;

    @(negedge clk);
    cycle_count++;

    // Check the outputs
    check(head_valid === (model_queue.size() != 0), $sformatf("head_valid %b with %0d held", head_valid, model_queue.size()));
    check(occupancy === 6'(model_queue.size()), $sformatf("occupancy %0d, expected %0d", occupancy, model_queue.size()));
    if (expect_release) begin
      check(release_valid === 1'b1 && release_descriptor === expected_descriptor,
            $sformatf("release %b %h, expected %h", release_valid, release_descriptor, expected_descriptor));
      release_count++;
    end
    else begin
      check(release_valid === 1'b0, "release_valid without a release");
    end

    // Age the reference with the tick that the sequencer holds in this cycle
    now = arrival_tick;
    foreach (model_queue[index]) begin
      if (!model_queue[index].aged && aged_at(now, model_queue[index].descriptor[TICK_BITS-1:0])) begin
        model_queue[index].aged = 1'b1;
        aged_while_held++;
      end
    end
    for (int index = 0; index + 1 < model_queue.size(); index++) begin
      check(!model_ahead(model_queue[index + 1], model_queue[index]), $sformatf("reference out of order at %0d", index));
    end

    // Hold the reset with no traffic
    if (hold_reset) begin
      rst_n = 1'b0;
      release_head = 1'b0;
      insert_a_valid = 1'b0;
      insert_b_valid = 1'b0;
      expect_release = 1'b0;
      model_queue.delete();
    end
    else begin
      rst_n = 1'b1;

      // Release the head
      held = model_queue.size();
      release_head = held != 0 && chance(percent_release);
      expect_release = release_head;
      if (release_head) begin
        if (ticks_elapsed - model_queue[0].inserted_at > longest_hold) begin
          longest_hold = ticks_elapsed - model_queue[0].inserted_at;
        end
        expected_descriptor = model_queue.pop_front().descriptor;
      end

      // Insert within the room that the credits leave
      room = DEPTH - held;
      want_a = chance(percent_a);
      want_b = chance(percent_b);
      if (room == 0) begin
        want_a = 1'b0;
        want_b = 1'b0;
      end
      if (room == 1 && want_a && want_b) begin
        if (chance(50)) begin
          want_a = 1'b0;
        end
        else begin
          want_b = 1'b0;
        end
      end
      insert_a_valid = want_a;
      insert_b_valid = want_b;
      insert_a_descriptor = want_a ? draw_descriptor(now) : DESCRIPTOR_BITS'(next_random());
      insert_b_descriptor = want_b ? draw_descriptor(now) : DESCRIPTOR_BITS'(next_random());
      if (want_a) begin
        model_insert(model_key(insert_a_descriptor, now));
      end
      if (want_b) begin
        model_insert(model_key(insert_b_descriptor, now));
      end
    end

    // Advance the arrival tick
    tick_countdown--;
    if (tick_countdown == 0) begin
      arrival_tick = arrival_tick + 1'b1;
      ticks_elapsed++;
      tick_countdown = tick_interval;
    end

    if (cycle_count % 20000 == 0) begin
      $display("cycle %0d: %0d released, %0d held, tick %0d, %0d passed, %0d failed",
               cycle_count, release_count, model_queue.size(), arrival_tick, passed, failed);
    end
  endtask

  task automatic run_phase(string name, int unsigned cycles);
    $display("phase %s: %0d cycles", name, cycles);
    tick_countdown = tick_interval;
    repeat (cycles) begin
      run_cycle();
    end
  endtask

  // Release every entry, then check that none is left
  task automatic drain();
    percent_a = 0;
    percent_b = 0;
    percent_release = 100;
    $display("drain: %0d held", model_queue.size());
    repeat (DEPTH + 2) begin
      run_cycle();
    end
    check(model_queue.size() == 0 && head_valid === 1'b0 && occupancy === 6'd0, "entries left after the drain");
  endtask

  task automatic apply_reset(int unsigned cycles);
    $display("reset for %0d cycles with %0d held", cycles, model_queue.size());
    hold_reset = 1'b1;
    repeat (cycles) begin
      run_cycle();
    end
    hold_reset = 1'b0;
  endtask

  int unsigned length;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("cycles=%d", length)) begin
      length = 20000;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
      if (random_state == 0) begin
        random_state = 1;
      end
    end
    $display("sequencer unit test: depth %0d, %0d cycles a phase", DEPTH, length);

    // Start in reset
    percent_a = 0;
    percent_b = 0;
    percent_release = 0;
    tick_interval = 16;
    class_mix = 0;
    age_mix = 0;
    apply_reset(4);

    // Run mixed traffic at the reset value of the tick interval
    percent_a = 45;
    percent_b = 30;
    percent_release = 60;
    run_phase("mixed", length);

    // Keep the array full while the tick moves every cycle, so that low
    // classes age past 1,024 ticks and their ticks wrap
    percent_a = 70;
    percent_b = 50;
    percent_release = 25;
    tick_interval = 1;
    age_mix = 1;
    run_phase("full array", length);
    class_mix = 1;
    run_phase("starved low class", length);
    class_mix = 3;
    age_mix = 4;
    percent_release = 4;
    run_phase("ticks at block edges", length);
    drain();

    // Insert equal keys, to check that new keys go behind equal ones and A ahead of B
    class_mix = 2;
    age_mix = 3;
    tick_interval = 1000000;
    percent_a = 70;
    percent_b = 70;
    percent_release = 45;
    run_phase("equal keys", length / 4);
    drain();

    // Insert ages around the limit and past the window
    class_mix = 3;
    age_mix = 2;
    tick_interval = 1;
    percent_a = 50;
    percent_b = 50;
    percent_release = 50;
    run_phase("ages at the limit", length);

    // Insert two and release one every cycle, with the clock gates forced open
    clock_enable_force = 1'b1;
    class_mix = 0;
    age_mix = 1;
    tick_interval = 3;
    percent_a = 100;
    percent_b = 100;
    percent_release = 100;
    run_phase("two inserts a cycle, gates forced", length / 4);
    clock_enable_force = 1'b0;
    test_mode = 1'b1;
    percent_a = 30;
    percent_b = 90;
    percent_release = 55;
    run_phase("insert B alone, test mode", length / 4);
    test_mode = 1'b0;

    // Reset in mid-traffic and insert in the first cycle after it
    apply_reset(3);
    percent_a = 100;
    percent_b = 100;
    percent_release = 50;
    run_phase("after reset", 8);
    percent_a = 45;
    percent_b = 30;
    percent_release = 60;
    tick_interval = 16;
    run_phase("mixed after reset", length / 2);
    drain();

    $display("%0d cycles, %0d descriptors released", cycle_count, release_count);
    $display("%0d keys aged at insert, %0d aged while held, longest hold %0d ticks", aged_at_insert, aged_while_held, longest_hold);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sequencer unit test failed");
    end
    $finish;
  end

endmodule
