// Read grants

module psc_read_grant
  import psc_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,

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

  typedef struct packed {
    logic                   found;
    logic [PORT_BITS-1:0]   index;
  } pick_t;

  // First set bit at or after the pointer, in round-robin order
  function automatic pick_t pick(input logic [PORTS-1:0] request, input logic [PORT_BITS-1:0] pointer);
    pick_t result;
    result.found = 1'b0;
    result.index = pointer;
    for (int offset = PORTS - 1; offset >= 0; offset--) begin
      logic [PORT_BITS-1:0] index;
      index = pointer + PORT_BITS'(offset);
      if (request[index]) begin
        result.found = 1'b1;
        result.index = index;
      end
    end
    return result;
  endfunction

  // One-hot pick of the first set bit at or after the pointer
  function automatic logic [PORTS-1:0] pick_one(input logic [PORTS-1:0] request, input logic [PORT_BITS-1:0] pointer);
    logic [PORTS-1:0] ahead;
    logic [PORTS-1:0] chosen;
    ahead = request & ({PORTS{1'b1}} << pointer);
    chosen = (ahead != '0) ? ahead : request;
    return chosen & (~chosen + PORTS'(1));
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
  frame_t [PORTS-1:0]                        current;
  frame_t [PORTS-1:0]                        upcoming;
  logic [PORTS-1:0][BEAT_COUNT_BITS-1:0]     granted;
  logic [PORTS-1:0][CREDIT_BITS-1:0]         credits;
  logic [PORTS-1:0]                          under_way;
  logic [PORTS-1:0]                          eligible;
  logic [PORTS-1:0]                          frame_end;
  logic [PORTS-1:0][1:0]                     bank;
  logic [PORTS-1:0]                          cell_end;

  // Beat k of a frame is in bank k mod 4
  always_comb begin
    for (int egress = 0; egress < PORTS; egress++) begin
      bank[egress] = granted[egress][1:0];
      cell_end[egress] = (bank[egress] == 2'd3) | frame_end[egress];
    end
  end

  // Source state
  logic [PORTS-1:0][PORT_BITS-1:0]           pointer;
  logic [PORTS-1:0][PORT_BITS-1:0]           start_pointer;
  logic [PORTS-1:0][1:0][3:0]                bank_history;
  logic [PORTS-1:0][1:0]                     reading;
  logic [PORTS-1:0][PORTS-1:0][FRAME_TAG_BITS-1:0] next_tag;

  // Beats that cannot share a cycle at one source: one bank, or two cell ends
  logic [PORTS-1:0][PORTS-1:0] clash;

  always_comb begin
    for (int egress = 0; egress < PORTS; egress++) begin
      for (int other = 0; other < PORTS; other++) begin
        clash[egress][other] = (bank[egress] == bank[other]) | (cell_end[egress] & cell_end[other]);
      end
    end
  end

  // Match egresses to the two lanes of each source
  // At most two frames of a source are under way, so they need no search. Two that clash take turns,
  // and a frame start takes a lane only beside a frame under way that it does not clash with.
  logic [PORTS-1:0][PORTS-1:0]                granted_to;
  logic [PORTS-1:0][LANES-1:0]                lane_found;
  logic [PORTS-1:0][LANES-1:0][PORT_BITS-1:0] lane_egress;
  logic [PORTS-1:0]                           won;

  always_comb begin
    granted_to = '0;
    for (int source = 0; source < PORTS; source++) begin
      logic [PORTS-1:0] request;
      logic [PORTS-1:0] going;
      logic [PORTS-1:0] starting;
      logic [PORTS-1:0] going_granted;
      logic [PORTS-1:0] start_candidates;
      logic [PORTS-1:0] start_granted;
      logic             going_clash;

      // Eligible egresses on a bank that was not read in both of the last two cycles
      for (int egress = 0; egress < PORTS; egress++) begin
        request[egress] = eligible[egress] & (current[egress].source == PORT_BITS'(source))
                        & !(bank_history[source][0][bank[egress]] & bank_history[source][1][bank[egress]]);
      end
      going = request & under_way;
      starting = request & ~under_way;

      going_clash = 1'b0;
      for (int egress = 0; egress < PORTS; egress++) begin
        for (int other = egress + 1; other < PORTS; other++) begin
          going_clash = going_clash | (going[egress] & going[other] & clash[egress][other]);
        end
      end
      going_granted = going_clash ? pick_one(going, pointer[source]) : going;

      for (int egress = 0; egress < PORTS; egress++) begin
        start_candidates[egress] = starting[egress] & (reading[source] != 2'd2) & !(|(going & clash[egress]));
      end
      start_granted = pick_one(start_candidates, pointer[source]);

      granted_to[source] = going_granted | start_granted;
    end

    won = '0;
    for (int source = 0; source < PORTS; source++) begin
      won = won | granted_to[source];
    end
  end

  // Put the lowest egress on lane 0 and the other on lane 1
  logic [PORTS-1:0][LANES-1:0][PORTS-1:0] lane_mask;

  always_comb begin
    lane_found = '0;
    lane_egress = '0;
    for (int source = 0; source < PORTS; source++) begin
      lane_mask[source][0] = granted_to[source] & (~granted_to[source] + PORTS'(1));
      lane_mask[source][1] = granted_to[source] & ~lane_mask[source][0];
      for (int lane = 0; lane < LANES; lane++) begin
        lane_found[source][lane] = lane_mask[source][lane] != '0;
        for (int egress = 0; egress < PORTS; egress++) begin
          if (lane_mask[source][lane][egress]) begin
            lane_egress[source][lane] = lane_egress[source][lane] | PORT_BITS'(egress);
          end
        end
      end
    end
  end

  // Send one frame start per source
  logic [PORTS-1:0]                start_found;
  logic [PORTS-1:0][PORT_BITS-1:0] start_choice;
  logic [PORTS-1:0]                start_current;
  logic [PORTS-1:0]                start_upcoming;

  always_comb begin
    start_current = '0;
    start_upcoming = '0;
    for (int source = 0; source < PORTS; source++) begin
      logic [PORTS-1:0] waiting_current;
      logic [PORTS-1:0] waiting_upcoming;
      pick_t            choice;
      for (int egress = 0; egress < PORTS; egress++) begin
        waiting_current[egress] = current[egress].valid & !current[egress].started
                                & (current[egress].source == PORT_BITS'(source));
        waiting_upcoming[egress] = upcoming[egress].valid & !upcoming[egress].started
                                 & current[egress].started
                                 & (upcoming[egress].source == PORT_BITS'(source));
      end
      choice = pick(waiting_current | waiting_upcoming, start_pointer[source]);
      start_found[source] = choice.found;
      start_choice[source] = choice.index;
      if (choice.found) begin
        start_current[choice.index] = waiting_current[choice.index];
        start_upcoming[choice.index] = waiting_upcoming[choice.index];
      end
    end
  end

  // Outlook for the next cycle: no grant, a grant in_frame the frame, or a grant that ends it
  outlook_t [PORTS-1:0]                    hold_outlook;
  outlook_t [PORTS-1:0]                    step_outlook;
  outlook_t [PORTS-1:0]                    turn_outlook;
  frame_t [PORTS-1:0]                      current_next;
  frame_t [PORTS-1:0]                      upcoming_next;
  logic [PORTS-1:0][BEAT_COUNT_BITS-1:0]   granted_next;
  logic [PORTS-1:0][CREDIT_BITS-1:0]       credits_next;
  outlook_t [PORTS-1:0]                    outlook_next;

  always_comb begin
    for (int egress = 0; egress < PORTS; egress++) begin
      frame_t                     held;
      frame_t                     following;
      frame_t                     arriving;
      logic [CREDIT_BITS-1:0]     credits_kept;
      logic [CREDIT_BITS-1:0]     credits_spent;
      logic [PORT_BITS-1:0]       held_source;
      logic [PORT_BITS-1:0]       following_source;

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
      held_source = held.source;
      following_source = following.source;

      hold_outlook[egress] = look(held, granted[egress], credits_kept,
                                  report_count[held_source][egress], report_end[held_source][egress],
                                  report_tag[held_source][egress]);
      step_outlook[egress] = look(held, granted[egress] + BEAT_COUNT_BITS'(1), credits_spent,
                                  report_count[held_source][egress], report_end[held_source][egress],
                                  report_tag[held_source][egress]);
      turn_outlook[egress] = look(following, '0, credits_spent,
                                  report_count[following_source][egress], report_end[following_source][egress],
                                  report_tag[following_source][egress]);

      // Move up the next frame after the last beat, and queue a new request
      current_next[egress] = held;
      upcoming_next[egress] = following;
      granted_next[egress] = granted[egress];
      credits_next[egress] = credits_kept;
      if (won[egress]) begin
        credits_next[egress] = credits_spent;
        granted_next[egress] = granted[egress] + BEAT_COUNT_BITS'(1);
        if (frame_end[egress]) begin
          current_next[egress] = upcoming_next[egress];
          upcoming_next[egress].valid = 1'b0;
          granted_next[egress] = '0;
        end
      end
      outlook_next[egress] = won[egress] ? (frame_end[egress] ? turn_outlook[egress] : step_outlook[egress])
                                         : hold_outlook[egress];
      if (arriving.valid) begin
        if (current_next[egress].valid) begin
          upcoming_next[egress] = arriving;
        end
        else begin
          current_next[egress] = arriving;
        end
      end
    end
  end

  // Banks read at each source
  logic [PORTS-1:0][3:0] bank_used;

  always_comb begin
    bank_used = '0;
    for (int source = 0; source < PORTS; source++) begin
      for (int egress = 0; egress < PORTS; egress++) begin
        if (granted_to[source][egress]) begin
          bank_used[source][bank[egress]] = 1'b1;
        end
      end
    end
  end

  // Frames under way at each source
  logic [PORTS-1:0][1:0] reading_next;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      reading_next[source] = reading[source];
      for (int egress = 0; egress < PORTS; egress++) begin
        if (granted_to[source][egress] & !under_way[egress] & !frame_end[egress]) begin
          reading_next[source] = reading_next[source] + 2'd1;
        end
        if (granted_to[source][egress] & under_way[egress] & frame_end[egress]) begin
          reading_next[source] = reading_next[source] - 2'd1;
        end
      end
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
      under_way <= '0;
      eligible <= '0;
      frame_end <= '0;
      pointer <= '0;
      start_pointer <= '0;
      bank_history <= '0;
      reading <= '0;
      next_tag <= '0;
      grant_valid <= '0;
      grant_done <= '0;
      grant_select <= '0;
      start_valid <= '0;
    end
    else begin
      for (int egress = 0; egress < PORTS; egress++) begin
        current[egress] <= current_next[egress];
        upcoming[egress] <= upcoming_next[egress];
        granted[egress] <= granted_next[egress];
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
        grant_select[egress] <= '0;
        for (int source = 0; source < PORTS; source++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            grant_select[egress][LANES*source+lane] <= lane_found[source][lane]
                                                     & (lane_egress[source][lane] == PORT_BITS'(egress));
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
        bank_history[source] <= {bank_history[source][0], bank_used[source]};
        reading[source] <= reading_next[source];

        start_valid[source] <= start_found[source];
        if (start_found[source]) begin
          start_pointer[source] <= start_choice[source] + PORT_BITS'(1);
          start_egress[source] <= start_choice[source];
          start_head[source] <= start_current[start_choice[source]] ? current[start_choice[source]].head
                                                                     : upcoming[start_choice[source]].head;
          start_tag[source] <= start_current[start_choice[source]] ? current[start_choice[source]].tag
                                                                    : upcoming[start_choice[source]].tag;
        end
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int egress = 0; egress < PORTS; egress++) begin
        assert (!(request_valid[egress] & current_next[egress].valid & upcoming[egress].valid
                  & !(won[egress] & frame_end[egress])))
          else $error("egress %0d requested a third frame", egress);
        assert (credits[egress] <= CREDIT_BITS'(OUTPUT_CREDITS))
          else $error("egress %0d holds %0d output credits", egress, credits[egress]);
      end
    end
  end

endmodule
