// Egress sequencer

module psc_sequencer
  import psc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       reset_in_n,
  input  logic                       test_mode,
  input  logic                       clock_enable_force,
  input  logic [TICK_BITS-1:0]       arrival_tick,
  input  logic                       insert_a_valid,
  input  logic [DESCRIPTOR_BITS-1:0] insert_a_descriptor,
  input  logic                       insert_b_valid,
  input  logic [DESCRIPTOR_BITS-1:0] insert_b_descriptor,
  output logic                       head_valid,
  input  logic                       release_head,
  output logic                       release_valid,
  output logic [DESCRIPTOR_BITS-1:0] release_descriptor,
  output logic [5:0]                 occupancy
);

  localparam int DEPTH = SEQUENCER_DEPTH;
  localparam int RAM_WORDS = 32;
  localparam int RAM_BITS = 46;
  localparam int ADDRESS_BITS = 5;
  localparam int RANK_BITS = 3;
  localparam int WINDOW_BITS = $clog2(AGE_LIMIT);

  // The array keeps the low WINDOW_BITS tick bits only. recent is set while
  // the tick lies in the same block of AGE_LIMIT ticks as the current tick.
  typedef struct packed {
    logic                    valid;
    logic [RANK_BITS-1:0]    rank;
    logic                    aged;
    logic                    recent;
    logic [WINDOW_BITS-1:0]  tick;
    logic                    in_ram_b;
    logic [ADDRESS_BITS-1:0] slot;
  } key_t;

  localparam int KEY_BITS = $bits(key_t);

  function automatic logic reaches_age_limit(
    input logic [TICK_BITS-1:0] now,
    input logic [TICK_BITS-1:0] tick
  );
    logic [TICK_BITS-1:0] age;
    age = now - tick;
    return age >= TICK_BITS'(AGE_LIMIT);
  endfunction

  function automatic logic in_current_block(
    input logic [TICK_BITS-1:0] now,
    input logic [TICK_BITS-1:0] tick
  );
    return now[WINDOW_BITS] == tick[WINDOW_BITS];
  endfunction

  // Unaged keys lie within AGE_LIMIT ticks of the current tick, so the recent
  // flag and the low tick bits order them as one plain number
  function automatic logic goes_ahead(
    input key_t key,
    input key_t other
  );
    logic older;
    logic rank_above;
    logic rank_equal;
    older = {key.recent, key.tick} < {other.recent, other.tick};
    rank_above = key.rank > other.rank;
    rank_equal = key.rank == other.rank;
    return rank_above | (rank_equal & !other.aged & (key.aged | older));
  endfunction

  // Register the arrival tick
  logic [TICK_BITS-1:0] tick_now;
  logic                 tick_advanced;
  logic                 block_changes;

  always_ff @(posedge clk) begin
    tick_now <= arrival_tick;
  end

  assign tick_advanced = arrival_tick != tick_now;
  assign block_changes = arrival_tick[WINDOW_BITS] != tick_now[WINDOW_BITS];

  // Map the new classes to ranks
  descriptor_t          descriptor_a;
  descriptor_t          descriptor_b;
  (* keep *) logic [RANK_BITS-1:0] rank_a;
  (* keep *) logic [RANK_BITS-1:0] rank_b;

  assign descriptor_a = insert_a_descriptor;
  assign descriptor_b = insert_b_descriptor;

  psc_rank_table u_rank_a (
    .class_id (descriptor_a.class_id),
    .rank     (rank_a)
  );

  psc_rank_table u_rank_b (
    .class_id (descriptor_b.class_id),
    .rank     (rank_b)
  );

  // Allocate a slot in each descriptor RAM
  logic [ADDRESS_BITS-1:0] slot_a;
  logic [ADDRESS_BITS-1:0] slot_b;
  logic                    slot_a_available;
  logic                    slot_b_available;
  logic                    free_a;
  logic                    free_b;
  key_t                    entry [DEPTH];

  assign free_a = release_head & !entry[0].in_ram_b;
  assign free_b = release_head & entry[0].in_ram_b;

  psc_sequencer_free_list #(
    .SLOTS        (RAM_WORDS),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_free_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_in_n (reset_in_n),
    .allocate   (insert_a_valid),
    .free       (free_a),
    .free_slot  (entry[0].slot),
    .slot       (slot_a),
    .available  (slot_a_available)
  );

  psc_sequencer_free_list #(
    .SLOTS        (RAM_WORDS),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_free_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_in_n (reset_in_n),
    .allocate   (insert_b_valid),
    .free       (free_b),
    .free_slot  (entry[0].slot),
    .slot       (slot_b),
    .available  (slot_b_available)
  );

  // Form the new keys, aged at this tick for the compare and at the next for storage
  key_t compare_a;
  key_t compare_b;
  key_t stored_a;
  key_t stored_b;

  always_comb begin
    compare_a.valid = insert_a_valid;
    compare_a.rank = rank_a;
    compare_a.aged = reaches_age_limit(tick_now, descriptor_a.tick);
    compare_a.recent = in_current_block(tick_now, descriptor_a.tick);
    compare_a.tick = descriptor_a.tick[WINDOW_BITS-1:0];
    compare_a.in_ram_b = 1'b0;
    compare_a.slot = slot_a;
    stored_a = compare_a;
    stored_a.valid = 1'b1;
    stored_a.aged = compare_a.aged | reaches_age_limit(arrival_tick, descriptor_a.tick);
    stored_a.recent = in_current_block(arrival_tick, descriptor_a.tick);

    compare_b.valid = insert_b_valid;
    compare_b.rank = rank_b;
    compare_b.aged = reaches_age_limit(tick_now, descriptor_b.tick);
    compare_b.recent = in_current_block(tick_now, descriptor_b.tick);
    compare_b.tick = descriptor_b.tick[WINDOW_BITS-1:0];
    compare_b.in_ram_b = 1'b1;
    compare_b.slot = slot_b;
    stored_b = compare_b;
    stored_b.valid = 1'b1;
    stored_b.aged = compare_b.aged | reaches_age_limit(arrival_tick, descriptor_b.tick);
    stored_b.recent = in_current_block(arrival_tick, descriptor_b.tick);
  end

  // Compare each new key with every entry. Empty places and the place past
  // the array take a new key ahead of them.
  logic [DEPTH:0] ahead_a;
  logic [DEPTH:0] ahead_b;
  logic           b_first;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      ahead_a[index] = insert_a_valid & (!entry[index].valid | goes_ahead(compare_a, entry[index]));
      ahead_b[index] = insert_b_valid & (!entry[index].valid | goes_ahead(compare_b, entry[index]));
    end
    ahead_a[DEPTH] = insert_a_valid;
    ahead_b[DEPTH] = insert_b_valid;
    b_first = insert_b_valid & (!insert_a_valid | goes_ahead(compare_b, compare_a));
  end

  // Line up the comparisons with the places after the release. Bit j + 2 of
  // place_a[1] belongs to place j once the head has gone. The two lowest bits
  // stand for places -2 and -1, which no new key goes ahead of.
  logic [DEPTH+1:0] place_a [2];
  logic [DEPTH+1:0] place_b [2];

  assign place_a[0] = {ahead_a[DEPTH-1:0], 2'b00};
  assign place_a[1] = {ahead_a[DEPTH:1], 2'b00};
  assign place_b[0] = {ahead_b[DEPTH-1:0], 2'b00};
  assign place_b[1] = {ahead_b[DEPTH:1], 2'b00};

  // Decode each place's source for both release cases
  logic [DEPTH-1:0] stay [2];
  logic [DEPTH-1:0] back_one [2];
  logic [DEPTH-1:0] back_two [2];
  logic [DEPTH-1:0] take_a [2];
  logic [DEPTH-1:0] take_b [2];

  always_comb begin
    for (int released = 0; released < 2; released++) begin
      for (int place = 0; place < DEPTH; place++) begin
        stay[released][place] = !place_a[released][place + 2] & !place_b[released][place + 2];
        back_one[released][place] = place_a[released][place + 1] ^ place_b[released][place + 1];
        back_two[released][place] = place_a[released][place] & place_b[released][place];
        if (b_first) begin
          take_a[released][place] = place_a[released][place + 1] & !place_a[released][place];
          take_b[released][place] = place_b[released][place + 2] & !place_b[released][place + 1];
        end
        else begin
          take_a[released][place] = place_a[released][place + 2] & !place_a[released][place + 1];
          take_b[released][place] = place_b[released][place + 1] & !place_b[released][place];
        end
      end
    end
  end

  // Resolve the release last because it arrives late
  logic [DEPTH-1:0] select_next;
  logic [DEPTH-1:0] select_same;
  logic [DEPTH-1:0] select_back_one;
  logic [DEPTH-1:0] select_back_two;
  logic [DEPTH-1:0] select_a;
  logic [DEPTH-1:0] select_b;

  always_comb begin
    if (release_head) begin
      select_next = stay[1];
      select_same = back_one[1];
      select_back_one = back_two[1];
      select_back_two = '0;
      select_a = take_a[1];
      select_b = take_b[1];
    end
    else begin
      select_next = '0;
      select_same = stay[0];
      select_back_one = back_one[0];
      select_back_two = back_two[0];
      select_a = take_a[0];
      select_b = take_b[0];
    end
  end

  // Age the held keys against the next tick. An unaged key reaches AGE_LIMIT
  // ticks of age exactly when the tick is in the next block and its low bits
  // come round again, because the arrival tick moves at most once a cycle. By
  // the following block change every held key from before it is aged, so recent
  // simply clears there.
  key_t source [DEPTH + 3];

  always_comb begin
    source[0] = '0;
    source[1] = '0;
    for (int index = 0; index < DEPTH; index++) begin
      source[index + 2] = entry[index];
      source[index + 2].recent = entry[index].recent & !block_changes;
      source[index + 2].aged = entry[index].aged | (!source[index + 2].recent & arrival_tick[WINDOW_BITS-1:0] == entry[index].tick);
    end
    source[DEPTH + 2] = '0;
  end

  // Shift and insert
  key_t entry_next [DEPTH];

  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      entry_next[place] = ({KEY_BITS{select_next[place]}} & source[place + 3])
                        | ({KEY_BITS{select_same[place]}} & source[place + 2])
                        | ({KEY_BITS{select_back_one[place]}} & source[place + 1])
                        | ({KEY_BITS{select_back_two[place]}} & source[place])
                        | ({KEY_BITS{select_a[place]}} & stored_a)
                        | ({KEY_BITS{select_b[place]}} & stored_b);
    end
  end

  // Clock the array only on an insert, a release or a new tick
  logic array_enable;
  logic array_clk;

  assign array_enable = insert_a_valid | insert_b_valid | release_head | tick_advanced | !rst_n | clock_enable_force;

  cell_icg u_array_gate (
    .clk         (clk),
    .enable      (array_enable),
    .test_enable (test_mode),
    .gated_clk   (array_clk)
  );

  always_ff @(posedge array_clk) begin
    entry <= entry_next;
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        entry[index].valid <= 1'b0;
      end
    end
  end

  assign head_valid = entry[0].valid;

  // Count the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end
    else begin
      occupancy <= occupancy + 6'(insert_a_valid) + 6'(insert_b_valid) - 6'(release_head);
    end
  end

  // Store the descriptors and read the released one
  logic [RAM_BITS-1:0] read_data_a;
  logic [RAM_BITS-1:0] read_data_b;
  logic                released_from_b;

  ram_descriptor u_ram_a (
    .clk           (clk),
    .write_enable  (insert_a_valid),
    .write_address (slot_a),
    .write_data    ({{(RAM_BITS - DESCRIPTOR_BITS){1'b0}}, insert_a_descriptor}),
    .read_enable   (free_a),
    .read_address  (entry[0].slot),
    .read_data     (read_data_a)
  );

  ram_descriptor u_ram_b (
    .clk           (clk),
    .write_enable  (insert_b_valid),
    .write_address (slot_b),
    .write_data    ({{(RAM_BITS - DESCRIPTOR_BITS){1'b0}}, insert_b_descriptor}),
    .read_enable   (free_b),
    .read_address  (entry[0].slot),
    .read_data     (read_data_b)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end
    else begin
      release_valid <= release_head;
    end
    released_from_b <= entry[0].in_ram_b;
  end

  assign release_descriptor = released_from_b ? read_data_b[DESCRIPTOR_BITS-1:0] : read_data_a[DESCRIPTOR_BITS-1:0];

  // Check the array. A break in the order of the comparisons would lose one
  // descriptor and send another twice.
  logic [DEPTH-1:0] entry_valid;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_valid[index] = entry[index].valid;
    end
  end

  for (genvar index = 0; index + 1 < DEPTH; index++) begin : order_check
    sorted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_in_n !== 1'b1)
      entry[index + 1].valid |-> entry[index].valid && !goes_ahead(entry[index + 1], entry[index]))
      else $error("sequencer entries %0d and %0d out of order", index, index + 1);
  end

  for (genvar place = 0; place < DEPTH; place++) begin : select_check
    one_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_in_n !== 1'b1)
      $onehot0({select_next[place], select_same[place], select_back_one[place], select_back_two[place], select_a[place], select_b[place]}))
      else $error("sequencer place %0d selects more than one source", place);
  end

  comparisons_monotonic: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_in_n !== 1'b1)
    (ahead_a[DEPTH-1:0] & ~ahead_a[DEPTH:1]) == '0 && (ahead_b[DEPTH-1:0] & ~ahead_b[DEPTH:1]) == '0)
    else $error("sequencer comparisons not monotonic: A %b, B %b", ahead_a, ahead_b);
  count_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_in_n !== 1'b1)
    occupancy == 6'($countones(entry_valid)))
    else $error("sequencer holds %0d entries, counted %0d", $countones(entry_valid), occupancy);
  within_depth: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_in_n !== 1'b1)
    occupancy <= 6'(DEPTH))
    else $error("sequencer occupancy %0d above depth", occupancy);
  no_insert_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_in_n !== 1'b1)
    7'(occupancy) + 7'(insert_a_valid) + 7'(insert_b_valid) <= 7'(DEPTH))
    else $error("sequencer insert into a full array");
  release_when_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_in_n !== 1'b1)
    release_head |-> head_valid)
    else $error("sequencer release with no entry");
  ram_a_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_in_n !== 1'b1)
    insert_a_valid |-> slot_a_available)
    else $error("sequencer insert A with descriptor RAM A full");
  ram_b_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_in_n !== 1'b1)
    insert_b_valid |-> slot_b_available)
    else $error("sequencer insert B with descriptor RAM B full");

endmodule
