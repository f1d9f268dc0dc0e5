// Knockout concentrator of one egress

module psc_concentrator
  import psc_pkg::*;
#(
  parameter int EGRESS = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  reset_in_n,

  input  logic [PORTS-1:0]                      offer_new,
  input  logic [PORTS-1:0][PORT_BITS-1:0]       offer_egress,
  input  logic [PORTS-1:0][DESCRIPTOR_BITS-1:0] offer_descriptor,
  output logic [PORTS-1:0]                      passed,

  input  logic                                  release_credit,

  output logic                                  insert_a_valid,
  output logic [DESCRIPTOR_BITS-1:0]            insert_a_descriptor,
  output logic                                  insert_b_valid,
  output logic [DESCRIPTOR_BITS-1:0]            insert_b_descriptor
);

  localparam int CREDIT_BITS = $clog2(SEQUENCER_DEPTH + 1);

  // Offers for this egress
  logic [PORTS-1:0] request;

  for (genvar source = 0; source < PORTS; source++) begin : g_request
    assign request[source] = offer_new[source] & (offer_egress[source] == PORT_BITS'(EGRESS));
  end

  // First and second offer in round-robin order
  // The order comes from the pointer register alone, early in the cycle, and the offers arrive late,
  // so each source decides for itself from the offers ahead of it. Both picks stay one-hot.
  logic [PORT_BITS-1:0]        pointer;
  logic [PORTS-1:0][PORTS-1:0] ahead;
  logic [PORTS-1:0]            first;
  logic [PORTS-1:0]            second;
  logic                        first_found;
  logic                        second_found;

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      for (int other = 0; other < PORTS; other++) begin
        logic source_late;
        logic other_late;
        source_late = PORT_BITS'(source) >= pointer;
        other_late = PORT_BITS'(other) >= pointer;
        ahead[source][other] = (other != source) & ((other_late & !source_late) | ((other_late == source_late) & (other < source)));
      end
    end
  end

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      logic [PORTS-1:0] earlier;
      earlier = request & ahead[source];
      first[source] = request[source] & (earlier == '0);
      second[source] = request[source] & (earlier != '0) & ((earlier & (earlier - PORTS'(1))) == '0);
    end
    first_found = |request;
    second_found = |second;
  end

  // Pass as many as the sequencer has room for
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_one;
  logic                   credit_two;
  logic                   pass_a;
  logic                   pass_b;

  assign credit_one = credits != '0;
  assign credit_two = credits > CREDIT_BITS'(1);
  assign pass_a = first_found & credit_one;
  assign pass_b = second_found & credit_two;
  assign passed = ({PORTS{pass_a}} & first) | ({PORTS{pass_b}} & second);

  // Count the credits for each number of passes ahead of the choice
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_less_one;
  logic [CREDIT_BITS-1:0] credits_less_two;

  assign credits_kept = credits + CREDIT_BITS'(release_credit);
  assign credits_less_one = credits_kept - CREDIT_BITS'(1);
  assign credits_less_two = credits_kept - CREDIT_BITS'(2);

  // Index of a one-hot pick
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

  logic [PORT_BITS-1:0] first_index;
  logic [PORT_BITS-1:0] second_index;

  assign first_index = encode(first);
  assign second_index = encode(second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(SEQUENCER_DEPTH);
      pointer <= '0;
      insert_a_valid <= 1'b0;
      insert_b_valid <= 1'b0;
    end
    else begin
      credits <= pass_b ? credits_less_two : pass_a ? credits_less_one : credits_kept;
      if (pass_b) begin
        pointer <= second_index + PORT_BITS'(1);
      end
      else if (pass_a) begin
        pointer <= first_index + PORT_BITS'(1);
      end
      insert_a_valid <= pass_a;
      insert_b_valid <= pass_b;
    end
  end

  // Fill in the source of each passed descriptor
  // Without an offer the pick falls back to the pointer's port, as a binary select would.
  logic [PORTS-1:0] pointer_onehot;
  logic [PORTS-1:0] select_a;
  logic [PORTS-1:0] select_b;
  descriptor_t      descriptor_a;
  descriptor_t      descriptor_b;

  assign pointer_onehot = PORTS'(1) << pointer;
  assign select_a = first_found ? first : pointer_onehot;
  assign select_b = second_found ? second : pointer_onehot;

  always_comb begin
    descriptor_a = '0;
    descriptor_b = '0;
    for (int source = 0; source < PORTS; source++) begin
      descriptor_a = descriptor_a | ({DESCRIPTOR_BITS{select_a[source]}} & offer_descriptor[source]);
      descriptor_b = descriptor_b | ({DESCRIPTOR_BITS{select_b[source]}} & offer_descriptor[source]);
    end
    descriptor_a.source = encode(select_a);
    descriptor_b.source = encode(select_b);
  end

  always_ff @(posedge clk) begin
    insert_a_descriptor <= descriptor_a;
    insert_b_descriptor <= descriptor_b;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n & reset_in_n) begin
      assert (credits <= CREDIT_BITS'(SEQUENCER_DEPTH))
        else $error("egress %0d holds %0d sequencer credits", EGRESS, credits);
    end
  end

endmodule
