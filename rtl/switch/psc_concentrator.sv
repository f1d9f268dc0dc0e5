// Knockout concentrator of one egress

module psc_concentrator
  import psc_pkg::*;
#(
  parameter int EGRESS = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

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
  logic [PORT_BITS-1:0] pointer;
  logic                 first_found;
  logic [PORT_BITS-1:0] first;
  logic                 second_found;
  logic [PORT_BITS-1:0] second;

  always_comb begin
    first_found = 1'b0;
    first = pointer;
    second_found = 1'b0;
    second = pointer;
    for (int offset = 0; offset < PORTS; offset++) begin
      logic [PORT_BITS-1:0] source;
      source = pointer + PORT_BITS'(offset);
      if (request[source]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first = source;
        end
        else if (!second_found) begin
          second_found = 1'b1;
          second = source;
        end
      end
    end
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

  always_comb begin
    passed = '0;
    if (pass_a) begin
      passed[first] = 1'b1;
    end
    if (pass_b) begin
      passed[second] = 1'b1;
    end
  end

  // Count the credits for each number of passes ahead of the choice
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_less_one;
  logic [CREDIT_BITS-1:0] credits_less_two;

  assign credits_kept = credits + CREDIT_BITS'(release_credit);
  assign credits_less_one = credits_kept - CREDIT_BITS'(1);
  assign credits_less_two = credits_kept - CREDIT_BITS'(2);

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
        pointer <= second + PORT_BITS'(1);
      end
      else if (pass_a) begin
        pointer <= first + PORT_BITS'(1);
      end
      insert_a_valid <= pass_a;
      insert_b_valid <= pass_b;
    end
  end

  // Fill in the source of each passed descriptor
  descriptor_t descriptor_a;
  descriptor_t descriptor_b;

  always_comb begin
    descriptor_a = offer_descriptor[first];
    descriptor_a.source = first;
    descriptor_b = offer_descriptor[second];
    descriptor_b.source = second;
  end

  always_ff @(posedge clk) begin
    insert_a_descriptor <= descriptor_a;
    insert_b_descriptor <= descriptor_b;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credits <= CREDIT_BITS'(SEQUENCER_DEPTH))
        else $error("egress %0d holds %0d sequencer credits", EGRESS, credits);
    end
  end

endmodule
