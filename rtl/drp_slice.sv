// Remap slice: two banks of four-way hash tables that give each code of 32 partitions a dense local code.
module drp_slice
  import drp_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst,         // synchronous, from the top's synchronizer

  // codes from the switch
  input  logic [BANKS-1:0]              xbar_valid,
  input  logic [BANKS*CODE_W-1:0]       xbar_code,
  input  logic [BANKS*ROW_W-1:0]        xbar_row,
  output logic [BANKS-1:0]              xbar_credit,

  // chunk control from the top
  input  logic                          ctl_epoch_advance,
  output logic                          ctl_done,

  // records to the top
  output logic [BANKS-1:0]              rec_valid,
  output logic [BANKS*REC_W-1:0]        rec_data,
  input  logic [BANKS-1:0]              rec_credit,

  // scan
  input  logic                          scan_en,
  input  logic [SLICE_CHAINS-1:0]       scan_in,
  output logic [SLICE_CHAINS-1:0]       scan_out
);
endmodule
