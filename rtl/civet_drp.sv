// Civet-DRP top: stream input, chunk sequencing, registers, record retiming, one switch and four slices.
module civet_drp
  import drp_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      cfg_clk,
  input  logic                      core_rst_n,
  input  logic                      cfg_rst_n,

  // stream input
  input  logic [LANES*CODE_W-1:0]   s_axis_tdata,
  input  logic [LANES*4-1:0]        s_axis_tkeep,
  input  logic                      s_axis_tlast,
  input  logic                      s_axis_tvalid,
  output logic                      s_axis_tready,

  // record lanes
  output logic [LANES*REC_W-1:0]    m_rec_data,
  output logic [LANES-1:0]          m_rec_valid,
  input  logic [LANES-1:0]          m_rec_ready,
  output logic                      m_rec_chunk_done,

  // register block
  input  logic [11:0]               s_axil_awaddr,
  input  logic                      s_axil_awvalid,
  output logic                      s_axil_awready,
  input  logic [31:0]               s_axil_wdata,
  input  logic [3:0]                s_axil_wstrb,
  input  logic                      s_axil_wvalid,
  output logic                      s_axil_wready,
  output logic [1:0]                s_axil_bresp,
  output logic                      s_axil_bvalid,
  input  logic                      s_axil_bready,
  input  logic [11:0]               s_axil_araddr,
  input  logic                      s_axil_arvalid,
  output logic                      s_axil_arready,
  output logic [31:0]               s_axil_rdata,
  output logic [1:0]                s_axil_rresp,
  output logic                      s_axil_rvalid,
  input  logic                      s_axil_rready,

  // scan
  input  logic                      scan_en,
  input  logic [ALL_CHAINS-1:0]     scan_in,
  output logic [ALL_CHAINS-1:0]     scan_out
);
endmodule
