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

  localparam int SWITCH_SCAN = TOP_CHAINS;
  localparam int SLICE_SCAN = TOP_CHAINS + SWITCH_CHAINS;

  logic                         core_port_rst;
  logic                         core_rst;
  logic                         cfg_port_rst;
  logic                         cfg_rst;

  logic                         beat_valid;
  logic [LANES*CODE_W-1:0]      beat_code;
  logic [LANES-1:0]             beat_keep;
  logic [BEAT_W-1:0]            beat_index;
  logic                         beat_credit;

  logic [QUEUES-1:0]            xbar_valid;
  logic [QUEUES*CODE_W-1:0]     xbar_code;
  logic [QUEUES*ROW_W-1:0]      xbar_row;
  logic [QUEUES-1:0]            xbar_credit;

  logic [LANES-1:0]             rec_valid;
  logic [LANES*REC_W-1:0]       rec_data;
  logic [LANES-1:0]             rec_credit;

  logic [SLICES-1:0]            ctl_epoch_advance;
  logic [SLICES-1:0]            ctl_done;

  logic                         accepting;
  logic                         last_taken;
  logic                         beat_taken;
  logic [LANES-1:0]             lanes_taken;
  logic [LANES-1:0]             delivered;
  logic [LANES-1:0]             delivered_new;
  logic [LANES-1:0]             delivered_overflow;

  logic                         enable;
  logic                         stats_clear;
  logic [1:0]                   error_clear;
  logic [1:0]                   error_flags;
  logic                         clearing;
  logic                         barrier;
  logic                         in_chunk;
  logic [7:0]                   epoch;

  logic [3:0]                   code_count;
  logic [3:0]                   record_count;
  logic [3:0]                   new_count;
  logic [3:0]                   overflow_count;
  logic [63:0]                  codes;
  logic [63:0]                  records;
  logic [63:0]                  new_entries;
  logic [63:0]                  overflows;
  logic [63:0]                  chunks;

  // RESETS
  drp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .port_rst  (core_port_rst),
    .logic_rst (core_rst)
  );

  drp_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .port_rst  (cfg_port_rst),
    .logic_rst (cfg_rst)
  );

  // STREAM INPUT

  drp_top_input u_input (
    .core_clk      (core_clk),
    .port_rst      (core_port_rst),
    .logic_rst     (core_rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .accepting     (accepting),
    .enable        (enable),
    .last_taken    (last_taken),
    .beat_taken    (beat_taken),
    .lanes_taken   (lanes_taken),
    .error_clear   (error_clear),
    .error_flags   (error_flags),
    .beat_valid    (beat_valid),
    .beat_code     (beat_code),
    .beat_keep     (beat_keep),
    .beat_index    (beat_index),
    .beat_credit   (beat_credit)
  );

  // CHUNK SEQUENCER AND STATISTICS

  drp_top_sequencer u_sequencer (
    .core_clk           (core_clk),
    .port_rst           (core_port_rst),
    .logic_rst          (core_rst),
    .last_taken         (last_taken),
    .beat_taken         (beat_taken),
    .lanes_taken        (lanes_taken),
    .accepting          (accepting),
    .delivered          (delivered),
    .delivered_new      (delivered_new),
    .delivered_overflow (delivered_overflow),
    .ctl_epoch_advance  (ctl_epoch_advance),
    .ctl_done           (ctl_done),
    .chunk_done         (m_rec_chunk_done),
    .clearing           (clearing),
    .barrier            (barrier),
    .in_chunk           (in_chunk),
    .epoch              (epoch),
    .code_count         (code_count),
    .record_count       (record_count),
    .new_count          (new_count),
    .overflow_count     (overflow_count)
  );

  drp_top_stats u_stats (
    .core_clk       (core_clk),
    .logic_rst      (core_rst),
    .clear_request  (stats_clear),
    .code_count     (code_count),
    .record_count   (record_count),
    .new_count      (new_count),
    .overflow_count (overflow_count),
    .chunk_done     (m_rec_chunk_done),
    .codes          (codes),
    .records        (records),
    .new_entries    (new_entries),
    .overflows      (overflows),
    .chunks         (chunks)
  );

  // REGISTER BLOCK

  drp_top_regs u_regs (
    .cfg_clk        (cfg_clk),
    .port_rst       (cfg_port_rst),
    .logic_rst      (cfg_rst),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .enable         (enable),
    .stats_clear    (stats_clear),
    .error_clear    (error_clear),
    .clearing       (clearing),
    .barrier        (barrier),
    .in_chunk       (in_chunk),
    .epoch          (epoch),
    .error_flags    (error_flags),
    .codes          (codes),
    .records        (records),
    .new_entries    (new_entries),
    .overflows      (overflows),
    .chunks         (chunks)
  );

  // RECORD LANES
  // Lane j carries bank j % 2 of slice j / 2.

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    drp_top_lane u_lane (
      .core_clk           (core_clk),
      .port_rst           (core_port_rst),
      .logic_rst          (core_rst),
      .scan_en            (scan_en),
      .rec_valid          (rec_valid[lane]),
      .rec_data           (rec_data[REC_W*lane +: REC_W]),
      .rec_credit         (rec_credit[lane]),
      .m_rec_valid        (m_rec_valid[lane]),
      .m_rec_data         (m_rec_data[REC_W*lane +: REC_W]),
      .m_rec_ready        (m_rec_ready[lane]),
      .delivered          (delivered[lane]),
      .delivered_new      (delivered_new[lane]),
      .delivered_overflow (delivered_overflow[lane])
    );
  end

  // FRONT-END SWITCH

  drp_switch u_switch (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .beat_valid  (beat_valid),
    .beat_code   (beat_code),
    .beat_keep   (beat_keep),
    .beat_index  (beat_index),
    .beat_credit (beat_credit),
    .xbar_valid  (xbar_valid),
    .xbar_code   (xbar_code),
    .xbar_row    (xbar_row),
    .xbar_credit (xbar_credit),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SWITCH_SCAN +: SWITCH_CHAINS]),
    .scan_out    (scan_out[SWITCH_SCAN +: SWITCH_CHAINS])
  );

  // REMAP SLICES

  drp_slice u_slice0 (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .xbar_valid        (xbar_valid[BANKS*0 +: BANKS]),
    .xbar_code         (xbar_code[BANKS*CODE_W*0 +: BANKS*CODE_W]),
    .xbar_row          (xbar_row[BANKS*ROW_W*0 +: BANKS*ROW_W]),
    .xbar_credit       (xbar_credit[BANKS*0 +: BANKS]),
    .ctl_epoch_advance (ctl_epoch_advance[0]),
    .ctl_done          (ctl_done[0]),
    .rec_valid         (rec_valid[BANKS*0 +: BANKS]),
    .rec_data          (rec_data[BANKS*REC_W*0 +: BANKS*REC_W]),
    .rec_credit        (rec_credit[BANKS*0 +: BANKS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[SLICE_SCAN + SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out          (scan_out[SLICE_SCAN + SLICE_CHAINS*0 +: SLICE_CHAINS])
  );

  drp_slice u_slice1 (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .xbar_valid        (xbar_valid[BANKS*1 +: BANKS]),
    .xbar_code         (xbar_code[BANKS*CODE_W*1 +: BANKS*CODE_W]),
    .xbar_row          (xbar_row[BANKS*ROW_W*1 +: BANKS*ROW_W]),
    .xbar_credit       (xbar_credit[BANKS*1 +: BANKS]),
    .ctl_epoch_advance (ctl_epoch_advance[1]),
    .ctl_done          (ctl_done[1]),
    .rec_valid         (rec_valid[BANKS*1 +: BANKS]),
    .rec_data          (rec_data[BANKS*REC_W*1 +: BANKS*REC_W]),
    .rec_credit        (rec_credit[BANKS*1 +: BANKS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[SLICE_SCAN + SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out          (scan_out[SLICE_SCAN + SLICE_CHAINS*1 +: SLICE_CHAINS])
  );

  drp_slice u_slice2 (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .xbar_valid        (xbar_valid[BANKS*2 +: BANKS]),
    .xbar_code         (xbar_code[BANKS*CODE_W*2 +: BANKS*CODE_W]),
    .xbar_row          (xbar_row[BANKS*ROW_W*2 +: BANKS*ROW_W]),
    .xbar_credit       (xbar_credit[BANKS*2 +: BANKS]),
    .ctl_epoch_advance (ctl_epoch_advance[2]),
    .ctl_done          (ctl_done[2]),
    .rec_valid         (rec_valid[BANKS*2 +: BANKS]),
    .rec_data          (rec_data[BANKS*REC_W*2 +: BANKS*REC_W]),
    .rec_credit        (rec_credit[BANKS*2 +: BANKS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[SLICE_SCAN + SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out          (scan_out[SLICE_SCAN + SLICE_CHAINS*2 +: SLICE_CHAINS])
  );

  drp_slice u_slice3 (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .xbar_valid        (xbar_valid[BANKS*3 +: BANKS]),
    .xbar_code         (xbar_code[BANKS*CODE_W*3 +: BANKS*CODE_W]),
    .xbar_row          (xbar_row[BANKS*ROW_W*3 +: BANKS*ROW_W]),
    .xbar_credit       (xbar_credit[BANKS*3 +: BANKS]),
    .ctl_epoch_advance (ctl_epoch_advance[3]),
    .ctl_done          (ctl_done[3]),
    .rec_valid         (rec_valid[BANKS*3 +: BANKS]),
    .rec_data          (rec_data[BANKS*REC_W*3 +: BANKS*REC_W]),
    .rec_credit        (rec_credit[BANKS*3 +: BANKS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[SLICE_SCAN + SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out          (scan_out[SLICE_SCAN + SLICE_CHAINS*3 +: SLICE_CHAINS])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis.

  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
