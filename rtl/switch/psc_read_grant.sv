// Read grants

module psc_read_grant
  import psc_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 reset_in_n,

  input  logic [PORTS-1:0]                                     request_valid,
  input  logic [PORTS-1:0][PORT_BITS-1:0]                      request_source,
  input  logic [PORTS-1:0][CELL_BITS-1:0]                      request_head,
  input  logic [PORTS-1:0][LENGTH_BITS-1:0]                    request_length,

  input  logic [PORTS-1:0][PORTS-1:0][REPORT_BITS-1:0]         report_count,
  input  logic [PORTS-1:0][PORTS-1:0]                          report_end,
  input  logic [PORTS-1:0][PORTS-1:0][FRAME_TAG_BITS-1:0]      report_tag,
  input  logic [PORTS-1:0]                                     credit_return,

  output logic [PORTS-1:0][LANES-1:0]                          grant_valid,
  output logic [PORTS-1:0][LANES-1:0][PORT_BITS-1:0]           grant_egress,
  output logic [PORTS-1:0][LANES-1:0][1:0]                     grant_bank,
  output logic [PORTS-1:0][LANES-1:0]                          grant_cell_end,
  output logic [PORTS-1:0][LANES-1:0]                          grant_frame_end,
  output logic [PORTS-1:0]                                     grant_done,
  output logic [PORTS-1:0][PORTS*LANES-1:0]                    grant_select,

  output logic [PORTS-1:0]                                     start_valid,
  output logic [PORTS-1:0][PORT_BITS-1:0]                      start_egress,
  output logic [PORTS-1:0][CELL_BITS-1:0]                      start_head,
  output logic [PORTS-1:0][FRAME_TAG_BITS-1:0]                 start_tag
);

  localparam int BEAT_COUNT_BITS = 10;
  localparam int CREDIT_BITS = 4;

  typedef struct packed {
    logic                       valid;
    logic                       started;
    logic [PORT_BITS-1:0]       source;
    logic [CELL_BITS-1:0]       head;
    logic [BEAT_COUNT_BITS-1:0] beats;
    logic [FRAME_TAG_BITS-1:0]  tag;
  } frame_t;

  typedef struct packed {
    logic eligible;
    logic frame_end;
  } outlook_t;

  // Round-robin order from a pointer
  // ahead[index][other] is set when other comes before index. The matrix depends on the pointer
  // register alone, so it is ready early in the cycle.
  function automatic logic [PORTS-1:0][PORTS-1:0] order_from(input logic [PORT_BITS-1:0] pointer);
    logic [PORTS-1:0][PORTS-1:0] ahead;
    for (int index = 0; index < PORTS; index++) begin
      for (int other = 0; other < PORTS; other++) begin
        logic index_late;
        logic other_late;
        index_late = PORT_BITS'(index) >= pointer;
        other_late = PORT_BITS'(other) >= pointer;
        ahead[index][other] = (other != index) & ((other_late & !index_late) | ((other_late == index_late) & (other < index)));
      end
    end
    return ahead;
  endfunction

  // One-hot pick of the first request in round-robin order
  function automatic logic [PORTS-1:0] pick_one(input logic [PORTS-1:0] request, input logic [PORTS-1:0][PORTS-1:0] ahead);
    logic [PORTS-1:0] chosen;
    for (int index = 0; index < PORTS; index++) begin
      chosen[index] = request[index] & !(|(request & ahead[index]));
    end
    return chosen;
  endfunction

  // Index of a one-hot vector
  function automatic logic [PORT_BITS-1:0] encode(input logic [PORTS-1:0] onehot);
    logic [PORT_BITS-1:0] index;
    index = '0;
    for (int position = 0; position < PORTS; position++) begin
      if (onehot[position]) begin
        index = index | PORT_BITS'(position);
      end
    end
    return index;
  endfunction

  // Whether a frame may take its next beat, and whether that beat ends it
  function automatic outlook_t look(input frame_t frame,
                                    input logic [BEAT_COUNT_BITS-1:0] granted,
                                    input logic [CREDIT_BITS-1:0] credits,
                                    input logic [REPORT_BITS-1:0] count,
                                    input logic ended,
                                    input logic [FRAME_TAG_BITS-1:0] tag);
    outlook_t                   result;
    logic [REPORT_BITS-1:0]     ahead;
    logic                       reported;
    logic                       blind;
    logic                       in_frame;
    ahead = count - granted[REPORT_BITS-1:0];
    reported = (tag == frame.tag) & (ahead != '0) & (ahead <= REPORT_BITS'(16));
    if (frame.beats == '0) begin
      blind = granted < BEAT_COUNT_BITS'(4);
      in_frame = 1'b1;
      result.frame_end = (tag == frame.tag) & ended & (ahead == REPORT_BITS'(1));
    end
    else begin
      blind = (granted < BEAT_COUNT_BITS'(4)) & (granted < frame.beats);
      in_frame = granted < frame.beats;
      result.frame_end = granted + BEAT_COUNT_BITS'(1) == frame.beats;
    end
    result.eligible = frame.valid & frame.started & (credits != '0) & in_frame & (blind | reported);
    return result;
  endfunction

  // Egress state
  // source_onehot and bank_onehot copy current.source and the low bits of granted in one-hot form,
  // because the grant match starts from them.
  frame_t [PORTS-1:0]                        current;
  frame_t [PORTS-1:0]                        upcoming;
  logic [PORTS-1:0][BEAT_COUNT_BITS-1:0]     granted;
  logic [PORTS-1:0][CREDIT_BITS-1:0]         credits;
  logic [PORTS-1:0]                          under_way;
  logic [PORTS-1:0]                          eligible;
  logic [PORTS-1:0]                          frame_end;
  logic [PORTS-1:0][PORTS-1:0]               source_onehot;
  logic [PORTS-1:0][3:0]                     bank_onehot;
  logic [PORTS-1:0][1:0]                     bank;
  logic [PORTS-1:0]                          cell_end;

  // Beat k of a frame is in bank k mod 4
  always_comb begin
    for (int egress = 0; egress < PORTS; egress++) begin
      bank[egress] = granted[egress][1:0];
      cell_end[egress] = bank_onehot[egress][3] | frame_end[egress];
    end
  end

  // Source state
  // bank_last marks the banks read in the last cycle, blocked those read in both of the last two.
  // zero_earlier marks a read of bank 0 in the cycle before the last.
  logic [PORTS-1:0][PORT_BITS-1:0]           pointer;
  logic [PORTS-1:0][PORT_BITS-1:0]           start_pointer;
  logic [PORTS-1:0][3:0]                     bank_last;
  logic [PORTS-1:0]                          zero_earlier;
  logic [PORTS-1:0][3:0]                     blocked;
  logic [PORTS-1:0][1:0]                     reading;
  logic [PORTS-1:0][PORTS-1:0][FRAME_TAG_BITS-1:0] next_tag;

  // Beats that cannot share a cycle at one source
  // Banks 0 and 2 and banks 1 and 3 of a port stand in one pair each, and a pair's channel has room for
  // one read beat. Two reads of a source in one cycle must therefore be on banks of different parity.
  logic [PORTS-1:0]            odd_bank;
  logic [PORTS-1:0][PORTS-1:0] clash;

  always_comb begin
    for (int egress = 0; egress < PORTS; egress++) begin
      odd_bank[egress] = bank_onehot[egress][1] | bank_onehot[egress][3];
    end
    for (int egress = 0; egress < PORTS; egress++) begin
      for (int other = 0; other < PORTS; other++) begin
        clash[egress][other] = odd_bank[egress] == odd_bank[other];
      end
    end
  end

  // Match egresses to the two lanes of each source
  // At most two frames of a source are under way, so they need no search. Two that clash take turns,
  // and a frame start takes a lane only beside a frame under way that it does not clash with.
  // Two frames under way clash only after one of them was not granted, and the one granted in the last
  // cycle goes first, so that one frame's wait does not cost the other frame a beat. At most one of them
  // can have been granted, since two granted frames keep to different parities. While a frame is
  // under way at the source, a frame start is also refused in the two cycles after a read of bank 0,
  // which leaves the cell writer its cycles in bank 0 between short frames. A frame under way then meets
  // a bank read in both of the last two cycles only at its second beat, which a MAC does not wait for.
  logic [PORTS-1:0][PORTS-1:0]                granted_to;
  logic [PORTS-1:0][PORTS-1:0]                going_granted;
  logic [PORTS-1:0][PORTS-1:0]                start_granted;
  logic [PORTS-1:0][LANES-1:0]                lane_found;
  logic [PORTS-1:0][LANES-1:0][PORT_BITS-1:0] lane_egress;
  logic [PORTS-1:0]                           won;
  logic [PORTS-1:0]                           won_last;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      logic [PORTS-1:0][PORTS-1:0] order;
      logic [PORTS-1:0]            request;
      logic [PORTS-1:0]            going;
      logic [PORTS-1:0]            starting;
      logic [PORTS-1:0]            start_candidates;
      logic                        start_open;
      logic                        going_clash;
      logic [PORTS-1:0]            paced;

      order = order_from(pointer[source]);

      // Eligible egresses on a bank that was not read in both of the last two cycles
      for (int egress = 0; egress < PORTS; egress++) begin
        request[egress] = eligible[egress] & source_onehot[egress][source]
                        & !(|(bank_onehot[egress] & blocked[source]));
      end
      going = request & under_way;
      starting = request & ~under_way;

      going_clash = 1'b0;
      for (int egress = 0; egress < PORTS; egress++) begin
        for (int other = egress + 1; other < PORTS; other++) begin
          going_clash = going_clash | (going[egress] & going[other] & clash[egress][other]);
        end
      end
      paced = going & won_last;
      going_granted[source] = !going_clash ? going
                            : (paced != '0) ? paced
                            : pick_one(going, order);

      // Every frame starts in bank 0, so the start rule needs only that bank
      start_open = (reading[source] == 2'd0)
                 | ((reading[source] != 2'd2) & !bank_last[source][0] & !zero_earlier[source]);
      for (int egress = 0; egress < PORTS; egress++) begin
        start_candidates[egress] = starting[egress] & start_open & !(|(going & clash[egress]));
      end
      start_granted[source] = pick_one(start_candidates, order);

      granted_to[source] = going_granted[source] | start_granted[source];
    end

    won = '0;
    for (int source = 0; source < PORTS; source++) begin
      won = won | granted_to[source];
    end
  end

  // Put the lowest egress on lane 0 and the other on lane 1
  logic [PORTS-1:0][LANES-1:0][PORTS-1:0] lane_mask;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      lane_mask[source][0] = granted_to[source] & (~granted_to[source] + PORTS'(1));
      lane_mask[source][1] = granted_to[source] & ~lane_mask[source][0];
      for (int lane = 0; lane < LANES; lane++) begin
        lane_found[source][lane] = lane_mask[source][lane] != '0;
        lane_egress[source][lane] = encode(lane_mask[source][lane]);
      end
    end
  end

  // Send one frame start per source
  // The pick is kept one-hot, so that the head and tag are taken by an AND-OR of the waiting frames.
  logic [PORTS-1:0]                start_found;
  logic [PORTS-1:0][PORTS-1:0]     start_onehot;
  logic [PORTS-1:0]                start_current;
  logic [PORTS-1:0]                start_upcoming;
  logic [PORTS-1:0]                waiting_current;
  logic [PORTS-1:0]                waiting_upcoming;
  logic [PORTS-1:0][CELL_BITS-1:0]      start_head_next;
  logic [PORTS-1:0][FRAME_TAG_BITS-1:0] start_tag_next;

  always_comb begin
    for (int egress = 0; egress < PORTS; egress++) begin
      waiting_current[egress] = current[egress].valid & !current[egress].started;
      waiting_upcoming[egress] = upcoming[egress].valid & !upcoming[egress].started & current[egress].started;
    end

    start_current = '0;
    start_upcoming = '0;
    for (int source = 0; source < PORTS; source++) begin
      logic [PORTS-1:0] waiting_here_current;
      logic [PORTS-1:0] waiting_here_upcoming;
      for (int egress = 0; egress < PORTS; egress++) begin
        waiting_here_current[egress] = waiting_current[egress] & source_onehot[egress][source];
        waiting_here_upcoming[egress] = waiting_upcoming[egress] & (upcoming[egress].source == PORT_BITS'(source));
      end
      start_onehot[source] = pick_one(waiting_here_current | waiting_here_upcoming, order_from(start_pointer[source]));
      start_found[source] = |(waiting_here_current | waiting_here_upcoming);
      start_current = start_current | (start_onehot[source] & waiting_here_current);
      start_upcoming = start_upcoming | (start_onehot[source] & waiting_here_upcoming);

      start_head_next[source] = '0;
      start_tag_next[source] = '0;
      for (int egress = 0; egress < PORTS; egress++) begin
        if (start_onehot[source][egress] & waiting_here_current[egress]) begin
          start_head_next[source] = start_head_next[source] | current[egress].head;
          start_tag_next[source] = start_tag_next[source] | current[egress].tag;
        end
        if (start_onehot[source][egress] & waiting_here_upcoming[egress]) begin
          start_head_next[source] = start_head_next[source] | upcoming[egress].head;
          start_tag_next[source] = start_tag_next[source] | upcoming[egress].tag;
        end
      end
    end
  end

  // Next state of each egress, once for a grant and once without
  // won arrives last, so every other input is settled into both outcomes first and won selects.
  frame_t [PORTS-1:0]                      current_next;
  frame_t [PORTS-1:0]                      upcoming_next;
  logic [PORTS-1:0][BEAT_COUNT_BITS-1:0]   granted_next;
  logic [PORTS-1:0][CREDIT_BITS-1:0]       credits_next;
  outlook_t [PORTS-1:0]                    outlook_next;
  logic [PORTS-1:0][PORTS-1:0]             source_onehot_next;
  logic [PORTS-1:0][3:0]                   bank_onehot_next;

  always_comb begin
    for (int egress = 0; egress < PORTS; egress++) begin
      frame_t                     held;
      frame_t                     following;
      frame_t                     arriving;
      frame_t                     idle_current;
      frame_t                     idle_upcoming;
      frame_t                     step_current;
      frame_t                     step_upcoming;
      logic [BEAT_COUNT_BITS-1:0] step_granted;
      outlook_t                   hold_outlook;
      outlook_t                   step_outlook;
      outlook_t                   turn_outlook;
      logic [CREDIT_BITS-1:0]     credits_kept;
      logic [CREDIT_BITS-1:0]     credits_spent;
      logic [REPORT_BITS-1:0]     held_count;
      logic                       held_end;
      logic [FRAME_TAG_BITS-1:0]  held_tag;

      held = current[egress];
      held.started = held.started | start_current[egress];
      following = upcoming[egress];
      following.started = following.started | start_upcoming[egress];
      arriving.valid = request_valid[egress];
      arriving.started = 1'b0;
      arriving.source = request_source[egress];
      arriving.head = request_head[egress];
      arriving.beats = BEAT_COUNT_BITS'(((LENGTH_BITS+1)'(request_length[egress]) + (LENGTH_BITS+1)'(15)) >> 4);
      arriving.tag = next_tag[egress][request_source[egress]];

      credits_kept = credits[egress] + CREDIT_BITS'(credit_return[egress]);
      credits_spent = credits_kept - CREDIT_BITS'(1);

      // Report of the current frame's source, selected by the one-hot copy
      held_count = '0;
      held_end = 1'b0;
      held_tag = '0;
      for (int source = 0; source < PORTS; source++) begin
        if (source_onehot[egress][source]) begin
          held_count = held_count | report_count[source][egress];
          held_end = held_end | report_end[source][egress];
          held_tag = held_tag | report_tag[source][egress];
        end
      end

      hold_outlook = look(held, granted[egress], credits_kept, held_count, held_end, held_tag);
      step_outlook = look(held, granted[egress] + BEAT_COUNT_BITS'(1), credits_spent, held_count, held_end, held_tag);
      turn_outlook = look(following, '0, credits_spent,
                          report_count[following.source][egress], report_end[following.source][egress],
                          report_tag[following.source][egress]);

      // Keep the frames without a grant, and queue a new request behind them
      idle_current = held;
      idle_upcoming = following;
      if (arriving.valid) begin
        if (held.valid) begin
          idle_upcoming = arriving;
        end
        else begin
          idle_current = arriving;
        end
      end

      // Step the beat count with a grant, or move the next frame up after the last beat
      if (frame_end[egress]) begin
        step_current = following;
        step_upcoming = following;
        step_upcoming.valid = 1'b0;
        step_granted = '0;
      end
      else begin
        step_current = held;
        step_upcoming = following;
        step_granted = granted[egress] + BEAT_COUNT_BITS'(1);
      end
      if (arriving.valid) begin
        if (step_current.valid) begin
          step_upcoming = arriving;
        end
        else begin
          step_current = arriving;
        end
      end

      current_next[egress] = won[egress] ? step_current : idle_current;
      upcoming_next[egress] = won[egress] ? step_upcoming : idle_upcoming;
      granted_next[egress] = won[egress] ? step_granted : granted[egress];
      credits_next[egress] = won[egress] ? credits_spent : credits_kept;
      outlook_next[egress] = won[egress] ? (frame_end[egress] ? turn_outlook : step_outlook) : hold_outlook;
      source_onehot_next[egress] = won[egress] ? PORTS'(1) << step_current.source : PORTS'(1) << idle_current.source;
      bank_onehot_next[egress] = !won[egress] ? bank_onehot[egress]
                                 : frame_end[egress] ? 4'b0001
                                 : {bank_onehot[egress][2:0], bank_onehot[egress][3]};
    end
  end

  // Banks read at each source, and frames under way
  logic [PORTS-1:0][3:0] bank_used;
  logic [PORTS-1:0][1:0] reading_next;

  // The count steps by one of four amounts, each added ahead of the grant that selects it
  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      logic             opened;
      logic [PORTS-1:0] ending;
      logic             closed_one;
      logic             closed_two;
      bank_used[source] = '0;
      for (int egress = 0; egress < PORTS; egress++) begin
        if (granted_to[source][egress]) begin
          bank_used[source] = bank_used[source] | bank_onehot[egress];
        end
      end
      opened = |(start_granted[source] & ~frame_end);
      ending = going_granted[source] & frame_end;
      closed_two = (ending & (ending - PORTS'(1))) != '0;
      closed_one = (ending != '0) & !closed_two;
      case ({opened, closed_one, closed_two})
        3'b100:  reading_next[source] = reading[source] + 2'd1;
        3'b010:  reading_next[source] = reading[source] - 2'd1;
        3'b001:  reading_next[source] = reading[source] - 2'd2;
        3'b101:  reading_next[source] = reading[source] - 2'd1;
        default: reading_next[source] = reading[source];
      endcase
    end
  end

  function automatic logic [1:0] select_bank(input logic [PORTS-1:0] mask, input logic [PORTS-1:0][1:0] banks);
    logic [1:0] result;
    result = '0;
    for (int egress = 0; egress < PORTS; egress++) begin
      result = result | ({2{mask[egress]}} & banks[egress]);
    end
    return result;
  endfunction

  // Move the round robin past the last egress granted
  function automatic logic [PORT_BITS-1:0] pointer_after(input logic [PORTS-1:0] granted_vector);
    logic [PORT_BITS-1:0] last;
    last = '0;
    for (int egress = 0; egress < PORTS; egress++) begin
      if (granted_vector[egress]) begin
        last = PORT_BITS'(egress);
      end
    end
    return last + PORT_BITS'(1);
  endfunction

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int egress = 0; egress < PORTS; egress++) begin
        current[egress].valid <= 1'b0;
        current[egress].started <= 1'b0;
        upcoming[egress].valid <= 1'b0;
        upcoming[egress].started <= 1'b0;
        credits[egress] <= CREDIT_BITS'(OUTPUT_CREDITS);
      end
      granted <= '0;
      bank_onehot <= {PORTS{4'b0001}};
      under_way <= '0;
      won_last <= '0;
      eligible <= '0;
      frame_end <= '0;
      pointer <= '0;
      start_pointer <= '0;
      bank_last <= '0;
      zero_earlier <= '0;
      blocked <= '0;
      reading <= '0;
      next_tag <= '0;
      grant_valid <= '0;
      grant_done <= '0;
      grant_select <= '0;
      start_valid <= '0;
    end
    else begin
      won_last <= won;
      for (int egress = 0; egress < PORTS; egress++) begin
        current[egress] <= current_next[egress];
        upcoming[egress] <= upcoming_next[egress];
        granted[egress] <= granted_next[egress];
        bank_onehot[egress] <= bank_onehot_next[egress];
        source_onehot[egress] <= source_onehot_next[egress];
        credits[egress] <= credits_next[egress];
        if (won[egress]) begin
          under_way[egress] <= !frame_end[egress];
        end
        eligible[egress] <= outlook_next[egress].eligible;
        if (request_valid[egress]) begin
          next_tag[egress][request_source[egress]] <= next_tag[egress][request_source[egress]] + FRAME_TAG_BITS'(1);
        end
        frame_end[egress] <= outlook_next[egress].frame_end;
        grant_done[egress] <= won[egress] & frame_end[egress];
        for (int source = 0; source < PORTS; source++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            grant_select[egress][LANES*source+lane] <= lane_mask[source][lane][egress];
          end
        end
      end

      for (int source = 0; source < PORTS; source++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          grant_valid[source][lane] <= lane_found[source][lane];
          grant_egress[source][lane] <= lane_egress[source][lane];
          grant_bank[source][lane] <= select_bank(lane_mask[source][lane], bank);
          grant_cell_end[source][lane] <= |(lane_mask[source][lane] & cell_end);
          grant_frame_end[source][lane] <= |(lane_mask[source][lane] & frame_end);
        end
        if (granted_to[source] != '0) begin
          pointer[source] <= pointer_after(granted_to[source]);
        end
        bank_last[source] <= bank_used[source];
        zero_earlier[source] <= bank_last[source][0];
        blocked[source] <= bank_used[source] & bank_last[source];
        reading[source] <= reading_next[source];

        start_valid[source] <= start_found[source];
        if (start_found[source]) begin
          start_pointer[source] <= encode(start_onehot[source]) + PORT_BITS'(1);
          start_egress[source] <= encode(start_onehot[source]);
          start_head[source] <= start_head_next[source];
          start_tag[source] <= start_tag_next[source];
        end
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n & reset_in_n) begin
      for (int egress = 0; egress < PORTS; egress++) begin
        assert (!(request_valid[egress] & current_next[egress].valid & upcoming[egress].valid
                  & !(won[egress] & frame_end[egress])))
          else $error("egress %0d requested a third frame", egress);
        assert (credits[egress] <= CREDIT_BITS'(OUTPUT_CREDITS))
          else $error("egress %0d holds %0d output credits", egress, credits[egress]);
      end
      for (int source = 0; source < PORTS; source++) begin
        assert ($countones(granted_to[source]) <= LANES)
          else $error("source %0d granted to more than two egresses", source);
        assert (($countones(granted_to[source] & odd_bank) <= 1) & ($countones(granted_to[source] & ~odd_bank) <= 1))
          else $error("source %0d granted two banks of one parity", source);
      end
      for (int egress = 0; egress < PORTS; egress++) begin
        assert (under_way[egress] | bank_onehot[egress][0])
          else $error("egress %0d starts a frame outside bank 0", egress);
        assert (!(eligible[egress] & under_way[egress] & (|(bank_onehot[egress] & blocked[current[egress].source])))
                | (granted[egress] == BEAT_COUNT_BITS'(1)))
          else $error("egress %0d under way was refused beat %0d by the bank rule", egress, granted[egress]);
      end
    end
  end

endmodule
