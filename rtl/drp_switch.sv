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
endmodule
