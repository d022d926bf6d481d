// Front-end switch: hashes each lane's codes, queues them by bank and moves them through the crossbar.
module drp_switch
  import drp_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst,         // synchronous, from the top's synchronizer

  // beats from the top input stage
  input  logic                          beat_valid,
  input  logic [LANES*CODE_W-1:0]       beat_code,
  input  logic [LANES-1:0]              beat_keep,
  input  logic [BEAT_W-1:0]             beat_index,
  output logic                          beat_credit,

  // codes to the slice banks, bank g = 2 x slice + bank
  output logic [QUEUES-1:0]             xbar_valid,
  output logic [QUEUES*CODE_W-1:0]      xbar_code,
  output logic [QUEUES*ROW_W-1:0]       xbar_row,
  input  logic [QUEUES-1:0]             xbar_credit,

  // scan
  input  logic                          scan_en,
  input  logic [SWITCH_CHAINS-1:0]      scan_in,
  output logic [SWITCH_CHAINS-1:0]      scan_out
);

  // RESET ENTRY
  // The reset is registered once here, so a beat is taken from the second cycle after core_rst falls.
  logic rst;

  always_ff @(posedge core_clk) begin
    rst <= core_rst;
  end

  // INPUT FIFO AND HASH STAGE
  logic [LANES-1:0]        lane_room;
  logic [LANES-1:0]        reserve;
  logic [LANES-1:0]        stage_keep;
  logic [LANES*CODE_W-1:0] stage_code;
  logic [LANES-1:0][2:0]   stage_bank;
  logic [BEAT_W-1:0]       stage_beat;

  drp_switch_input u_input (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_code   (beat_code),
    .beat_keep   (beat_keep),
    .beat_index  (beat_index),
    .beat_credit (beat_credit),
    .lane_room   (lane_room),
    .reserve     (reserve),
    .stage_keep  (stage_keep),
    .stage_code  (stage_code),
    .stage_bank  (stage_bank),
    .stage_beat  (stage_beat)
  );

  // LANE QUEUE POOLS
  logic [LANES-1:0][QUEUES-1:0] queued_one;
  logic [LANES-1:0][QUEUES-1:0] queued_two;
  logic [LANES-1:0][QUEUES-1:0] match_one;
  logic [LANES-1:0][QUEUES-1:0] match_two;
  logic [LANES-1:0][QUEUES-1:0] read_select;
  logic [LANES-1:0]             read_lane;
  logic [LANES-1:0][CODE_W-1:0] read_code;
  logic [LANES-1:0][BEAT_W-1:0] read_beat;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    drp_switch_lane u_lane (
      .clk          (core_clk),
      .rst          (rst),
      .reserve      (reserve[lane]),
      .has_room     (lane_room[lane]),
      .enqueue      (stage_keep[lane]),
      .enqueue_bank (stage_bank[lane]),
      .enqueue_code (stage_code[CODE_W*lane +: CODE_W]),
      .enqueue_beat (stage_beat),
      .queued_one   (queued_one[lane]),
      .queued_two   (queued_two[lane]),
      .match_one  (match_one[lane]),
      .match_two (match_two[lane]),
      .read_select  (read_select[lane]),
      .read_lane    (read_lane[lane]),
      .read_code    (read_code[lane]),
      .read_beat    (read_beat[lane])
    );
  end

  // ALLOCATOR
  drp_switch_alloc u_alloc (
    .clk          (core_clk),
    .rst          (rst),
    .queued_one   (queued_one),
    .queued_two   (queued_two),
    .xbar_credit  (xbar_credit),
    .match_one  (match_one),
    .match_two (match_two),
    .read_select  (read_select),
    .read_lane    (read_lane)
  );

  // CROSSBAR AND OUTPUT REGISTER
  drp_switch_xbar u_xbar (
    .clk         (core_clk),
    .rst         (rst),
    .read_select (read_select),
    .read_code   (read_code),
    .read_beat   (read_beat),
    .xbar_valid  (xbar_valid),
    .xbar_code   (xbar_code),
    .xbar_row    (xbar_row)
  );

  // SCAN
  // Chains are stitched after synthesis, so the RTL ties its own outputs low.
  assign scan_out = '0;

endmodule
