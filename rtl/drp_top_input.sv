// Stream input stage that numbers the beats of a chunk and sends them to the switch against credits.
module drp_top_input
  import drp_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      port_rst,
  input  logic                      logic_rst,

  // stream input
  input  logic [LANES*CODE_W-1:0]   s_axis_tdata,
  input  logic [LANES*4-1:0]        s_axis_tkeep,
  input  logic                      s_axis_tlast,
  input  logic                      s_axis_tvalid,
  output logic                      s_axis_tready,

  // sequencer and registers
  input  logic                      accepting,        // between chunk barriers
  input  logic                      enable,           // CONTROL.ENABLE
  output logic                      last_taken,       // the TLAST beat was accepted in the last cycle
  output logic                      beat_taken,       // a beat was accepted in the last cycle
  output logic [LANES-1:0]          lanes_taken,      // its kept lanes
  input  logic [1:0]                error_clear,      // write-one-to-clear request, one cfg_clk cycle long
  output logic [1:0]                error_flags,      // {ROW_WRAP, TKEEP_MIXED}

  // beats to the switch
  output logic                      beat_valid,
  output logic [LANES*CODE_W-1:0]   beat_code,
  output logic [LANES-1:0]          beat_keep,
  output logic [BEAT_W-1:0]         beat_index,
  input  logic                      beat_credit
);

  localparam int CREDIT_W = $clog2(BEAT_FIFO_DEPTH + 1);

  logic [LANES-1:0]         lane_kept;
  logic [LANES-1:0]         lane_mixed;
  logic                     accept;
  logic                     accept_send;
  logic                     last_accept;
  logic [BEAT_W-1:0]        beat_number;

  logic [CREDIT_W-1:0]      credits;
  logic                     credit_return;
  logic                     credit_ready;
  logic [CREDIT_W-1:0]      credits_next;

  logic                     hold_valid;
  logic [LANES*CODE_W-1:0]  hold_code;
  logic [LANES-1:0]         hold_keep;
  logic [BEAT_W-1:0]        hold_index;
  logic                     send_hold;
  logic                     send_input;
  logic                     send;
  logic                     load_hold;
  logic                     hold_valid_next;
  logic                     ready_next;

  logic                     mixed_seen;
  logic                     wrap_seen;
  logic [1:0]               error_clear_seen;
  logic [1:0]               error_clear_now;

  // LANE KEEP DECODE

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_kept[lane] = &s_axis_tkeep[4*lane +: 4];
      lane_mixed[lane] = |s_axis_tkeep[4*lane +: 4] & ~lane_kept[lane];
    end
  end

  assign accept = s_axis_tvalid & s_axis_tready;
  assign accept_send = accept & |lane_kept;
  assign last_accept = accept & s_axis_tlast;

  // BEAT NUMBER

  always_ff @(posedge core_clk) begin
    if (logic_rst) begin
      beat_number <= '0;
    end else if (accept) begin
      beat_number <= s_axis_tlast ? '0 : beat_number + 1'b1;
    end
  end

  // SEND OR HOLD
  // A beat goes straight into the boundary register when a credit is there, and
  // otherwise waits in the hold register. The hold register lets s_axis_tready
  // stay registered without giving up a cycle of the credit round trip.

  assign credit_ready = (credits != '0) | credit_return;
  assign send_hold = hold_valid & credit_ready;
  assign send_input = ~hold_valid & accept_send & credit_ready;
  assign send = send_hold | send_input;
  assign load_hold = accept_send & ~send_input;
  assign hold_valid_next = load_hold | (hold_valid & ~send_hold);
  assign credits_next = credits + CREDIT_W'(credit_return) - CREDIT_W'(send);

  always_ff @(posedge core_clk) begin
    if (logic_rst) begin
      credits <= CREDIT_W'(BEAT_FIFO_DEPTH);
      credit_return <= 1'b0;
      hold_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_return <= beat_credit;
      hold_valid <= hold_valid_next;
      beat_valid <= send;
    end
  end

  // The send and hold registers are enabled flops rather than gated ones. Their
  // enables come from the stream inputs late in the cycle, and a clock gate
  // must settle them ahead of the early clock of its branch.
  always_ff @(posedge core_clk) begin
    if (send) begin
      beat_code <= hold_valid ? hold_code : s_axis_tdata;
      beat_keep <= hold_valid ? hold_keep : lane_kept;
      beat_index <= hold_valid ? hold_index : beat_number;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_hold) begin
      hold_code <= s_axis_tdata;
      hold_keep <= lane_kept;
      hold_index <= beat_number;
    end
  end

  // READY
  // Ready is raised only when the beat it admits is sure of a place: either the
  // hold register is empty, or it will send on the next edge because a credit is
  // already counted.

  // last_taken reaches the sequencer a cycle after the TLAST handshake, so the
  // sequencer still reads accepting in that cycle: ready stays low for it too.
  // The registered last_taken keeps the stream pins out of the sequencer's
  // state, which stands at the far side of the top.
  assign ready_next = accepting & enable & ~last_accept & ~last_taken
                      & (~hold_valid_next | (credits_next != '0));

  always_ff @(posedge core_clk) begin
    if (port_rst | logic_rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // ACCEPTED BEATS FOR THE SEQUENCER

  always_ff @(posedge core_clk) begin
    if (logic_rst) begin
      beat_taken <= 1'b0;
      last_taken <= 1'b0;
      lanes_taken <= '0;
    end else begin
      beat_taken <= accept;
      last_taken <= last_accept;
      lanes_taken <= accept ? lane_kept : '0;
    end
  end

  // ERROR FLAGS
  // The clear request comes from a cfg_clk register and lasts two core cycles,
  // so only its first cycle clears. A new error in that cycle still sets its flag.

  always_ff @(posedge core_clk) begin
    error_clear_seen <= error_clear;
  end

  assign error_clear_now = error_clear & ~error_clear_seen;

  always_ff @(posedge core_clk) begin
    if (logic_rst) begin
      mixed_seen <= 1'b0;
      wrap_seen <= 1'b0;
      error_flags <= '0;
    end else begin
      mixed_seen <= accept & |lane_mixed;
      wrap_seen <= accept & ~s_axis_tlast & (&beat_number);
      error_flags <= (error_flags & ~error_clear_now) | {wrap_seen, mixed_seen};
    end
  end

endmodule
