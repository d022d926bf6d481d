// Pipelined two-iteration round-robin allocator from lane queues to slice banks.
module drp_switch_alloc
  import drp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic [LANES-1:0][QUEUES-1:0] queued_one,     // queue holds an unmatched entry
  input  logic [LANES-1:0][QUEUES-1:0] queued_two,     // queue holds two or more
  input  logic [QUEUES-1:0]            xbar_credit,
  output logic [LANES-1:0][QUEUES-1:0] match_one,      // iteration one of the matching started now
  output logic [LANES-1:0][QUEUES-1:0] match_two,      // iteration two of the matching started last cycle
  output logic [LANES-1:0][QUEUES-1:0] read_select,    // queue read at the end of this cycle
  output logic [LANES-1:0]             read_lane
);

  localparam int CREDIT_W = $clog2(XBAR_FIFO_DEPTH + 1);

  // CREDITS
  // The count and its two lowest thresholds are kept in registers, so that the requests start
  // from flops. A credit that arrives is usable in the cycle after it is captured.
  logic [QUEUES-1:0]   credit_in;
  logic [CREDIT_W-1:0] credits [QUEUES];
  logic [QUEUES-1:0]   credit_some;                    // one or more credits
  logic [QUEUES-1:0]   credit_more;                    // two or more
  logic [QUEUES-1:0]   credit_one;
  logic [QUEUES-1:0]   credit_two;
  logic [QUEUES-1:0]   matched_one;
  logic [QUEUES-1:0]   matched_two;

  always_comb begin
    for (int bank = 0; bank < QUEUES; bank++) begin
      credit_one[bank] = credit_some[bank] | credit_in[bank];
      credit_two[bank] = credit_more[bank] | (credit_some[bank] & credit_in[bank]);
    end
  end

  logic [CREDIT_W-1:0] credit_sum [QUEUES];
  logic [3:0]          credit_more_than [QUEUES];
  logic [CREDIT_W-1:0] credits_next [QUEUES];
  logic [QUEUES-1:0]   credit_some_next;
  logic [QUEUES-1:0]   credit_more_next;

  always_comb begin
    for (int bank = 0; bank < QUEUES; bank++) begin
      credit_sum[bank] = credits[bank] + CREDIT_W'(credit_in[bank]);
      for (int level = 0; level < 4; level++) begin
        credit_more_than[bank][level] = credit_sum[bank] > CREDIT_W'(level);
      end
      if (matched_one[bank] & matched_two[bank]) begin
        credits_next[bank] = credit_sum[bank] - CREDIT_W'(2);
        credit_some_next[bank] = credit_more_than[bank][2];
        credit_more_next[bank] = credit_more_than[bank][3];
      end else if (matched_one[bank] | matched_two[bank]) begin
        credits_next[bank] = credit_sum[bank] - CREDIT_W'(1);
        credit_some_next[bank] = credit_more_than[bank][1];
        credit_more_next[bank] = credit_more_than[bank][2];
      end else begin
        credits_next[bank] = credit_sum[bank];
        credit_some_next[bank] = credit_more_than[bank][0];
        credit_more_next[bank] = credit_more_than[bank][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= '0;
      credit_some <= '1;
      credit_more <= '1;
      for (int bank = 0; bank < QUEUES; bank++) begin
        credits[bank] <= CREDIT_W'(XBAR_FIFO_DEPTH);
      end
    end else begin
      credit_in <= xbar_credit;
      credit_some <= credit_some_next;
      credit_more <= credit_more_next;
      for (int bank = 0; bank < QUEUES; bank++) begin
        credits[bank] <= credits_next[bank];
      end
    end
  end

  // ROUND-ROBIN POINTERS AND HELD FIRST ITERATION
  logic [QUEUES-1:0][LANES-1:0] grant_above;           // per bank, lanes after the last accepted one
  logic [LANES-1:0][QUEUES-1:0] accept_above;          // per lane, banks after the last accepted one
  logic [LANES-1:0][QUEUES-1:0] held_match;
  logic [LANES-1:0]             held_lane;
  logic [QUEUES-1:0]            held_bank;

  // The second iteration of the previous matching runs in the same cycle as the first iteration of
  // the new one. It may only take an entry and a credit that the first iteration cannot also claim,
  // so it asks for two of each. Only the first iteration moves the pointers, to keep iSLIP fairness.

  // SECOND ITERATION REQUESTS
  logic [QUEUES-1:0][LANES-1:0] request_two;
  logic [QUEUES-1:0][LANES-1:0] grant_two;
  logic [LANES-1:0][QUEUES-1:0] offer_two;

  for (genvar bank = 0; bank < QUEUES; bank++) begin : g_request_two
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign request_two[bank][lane] = queued_two[lane][bank] & credit_two[bank] & ~held_lane[lane] & ~held_bank[bank];
    end
  end

  // FIRST ITERATION REQUESTS
  logic [QUEUES-1:0][LANES-1:0] request_one;
  logic [QUEUES-1:0][LANES-1:0] grant_one;
  logic [LANES-1:0][QUEUES-1:0] offer_one;

  for (genvar bank = 0; bank < QUEUES; bank++) begin : g_request_one
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign request_one[bank][lane] = queued_one[lane][bank] & credit_one[bank];
    end
  end

  // GRANT ARBITERS PER BANK
  for (genvar bank = 0; bank < QUEUES; bank++) begin : g_grant
    drp_switch_arbiter #(.WIDTH(LANES)) u_grant_one (
      .request (request_one[bank]),
      .above   (grant_above[bank]),
      .grant   (grant_one[bank])
    );

    drp_switch_arbiter #(.WIDTH(LANES)) u_grant_two (
      .request (request_two[bank]),
      .above   (grant_above[bank]),
      .grant   (grant_two[bank])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_offer
    for (genvar bank = 0; bank < QUEUES; bank++) begin : g_bank
      assign offer_one[lane][bank] = grant_one[bank][lane];
      assign offer_two[lane][bank] = grant_two[bank][lane];
    end
  end

  // ACCEPT ARBITERS PER LANE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_accept
    drp_switch_arbiter #(.WIDTH(QUEUES)) u_accept_one (
      .request (offer_one[lane]),
      .above   (accept_above[lane]),
      .grant   (match_one[lane])
    );

    drp_switch_arbiter #(.WIDTH(QUEUES)) u_accept_two (
      .request (offer_two[lane]),
      .above   (accept_above[lane]),
      .grant   (match_two[lane])
    );
  end

  // MATCH SUMMARIES
  always_comb begin
    matched_one = '0;
    matched_two = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      matched_one = matched_one | match_one[lane];
      matched_two = matched_two | match_two[lane];
    end
  end

  // A lane that is offered a bank always accepts one, so the offers tell early which lanes match.
  logic [LANES-1:0] offered_one;
  logic [LANES-1:0] offered_two;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      offered_one[lane] = |offer_one[lane];
      offered_two[lane] = |offer_two[lane];
    end
  end

  assign read_select = held_match | match_two;
  assign read_lane = held_lane | offered_two;

  // POINTER AND HELD MATCH UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_above <= '0;
      accept_above <= '0;
      held_match <= '0;
      held_lane <= '0;
      held_bank <= '0;
    end else begin
      held_match <= match_one;
      held_bank <= matched_one;
      held_lane <= offered_one;
      for (int lane = 0; lane < LANES; lane++) begin
        if (offered_one[lane]) begin
          accept_above[lane] <= above_of(match_one[lane]);
        end
      end
      for (int bank = 0; bank < QUEUES; bank++) begin
        if (matched_one[bank]) begin
          grant_above[bank] <= above_of(grant_one[bank]);
        end
      end
    end
  end

  function automatic logic [7:0] above_of(input logic [7:0] winner);
    logic [7:0] above;
    above[0] = 1'b0;
    for (int position = 1; position < 8; position++) begin
      above[position] = above[position-1] | winner[position-1];
    end
    return above;
  endfunction

endmodule
