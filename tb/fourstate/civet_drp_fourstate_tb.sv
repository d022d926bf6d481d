// Four-state run of civet_drp that stops at the first unknown control output after reset.
`timescale 1ps/1ps
module civet_drp_fourstate_tb;
  import drp_pkg::*;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int READY_TIMEOUT = 1000;       // table clear takes about 260 cycles
  localparam int DRAIN_TIMEOUT = 400;
  localparam int WATCHDOG_CYCLES = 3000;

  // CLOCKS
  // core_clk is 909 ps, split 454/455 on the 1 ps grid. cfg_clk toggles in the same step as every
  // core_clk rise, so its rising edges line up with every second one and no domain sees the other early.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  int   cycle = 0;

  initial begin
    forever begin
      #454;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #455;
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic                      core_rst_n = 1'b0;
  logic                      cfg_rst_n = 1'b0;
  logic [LANES*CODE_W-1:0]   s_axis_tdata = '0;
  logic [LANES*4-1:0]        s_axis_tkeep = '0;
  logic                      s_axis_tlast = 1'b0;
  logic                      s_axis_tvalid = 1'b0;
  logic                      s_axis_tready;
  logic [LANES*REC_W-1:0]    m_rec_data;
  logic [LANES-1:0]          m_rec_valid;
  logic [LANES-1:0]          m_rec_ready = 8'b1100_1010;
  logic                      m_rec_chunk_done;
  logic [11:0]               s_axil_awaddr = '0;
  logic                      s_axil_awvalid = 1'b0;
  logic                      s_axil_awready;
  logic [31:0]               s_axil_wdata = '0;
  logic [3:0]                s_axil_wstrb = '0;
  logic                      s_axil_wvalid = 1'b0;
  logic                      s_axil_wready;
  logic [1:0]                s_axil_bresp;
  logic                      s_axil_bvalid;
  logic                      s_axil_bready = 1'b0;
  logic [11:0]               s_axil_araddr = '0;
  logic                      s_axil_arvalid = 1'b0;
  logic                      s_axil_arready;
  logic [31:0]               s_axil_rdata;
  logic [1:0]                s_axil_rresp;
  logic                      s_axil_rvalid;
  logic                      s_axil_rready = 1'b0;
  logic                      scan_en = 1'b0;
  logic [ALL_CHAINS-1:0]     scan_in = '0;
  logic [ALL_CHAINS-1:0]     scan_out;

  civet_drp dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .m_rec_data       (m_rec_data),
    .m_rec_valid      (m_rec_valid),
    .m_rec_ready      (m_rec_ready),
    .m_rec_chunk_done (m_rec_chunk_done),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // UNKNOWN CHECK
  // Outputs are checked at both edges of core_clk, which also covers every cfg_clk edge.
  logic checking = 1'b0;
  int   checked_edges = 0;

  task automatic require_known(input string name, input logic unknown);
    if (unknown) begin
      $display("FOURSTATE FAIL: %s is unknown at %0t ps (core cycle %0d)", name, $time, cycle);
      $fatal(1, "unknown control output");
    end
  endtask

  always @(core_clk) begin
    if (checking) begin
      require_known("s_axis_tready", $isunknown(s_axis_tready));
      require_known("m_rec_valid", $isunknown(m_rec_valid));
      require_known("m_rec_chunk_done", $isunknown(m_rec_chunk_done));
      require_known("s_axil_awready", $isunknown(s_axil_awready));
      require_known("s_axil_wready", $isunknown(s_axil_wready));
      require_known("s_axil_bvalid", $isunknown(s_axil_bvalid));
      require_known("s_axil_bresp", $isunknown(s_axil_bresp));
      require_known("s_axil_arready", $isunknown(s_axil_arready));
      require_known("s_axil_rvalid", $isunknown(s_axil_rvalid));
      require_known("s_axil_rresp", $isunknown(s_axil_rresp));
      require_known("scan_out", $isunknown(scan_out));
      checked_edges = checked_edges + 1;
    end
  end

  // RECORD SINK
  // Every lane sees ready for four cycles in eight, in a pattern that rotates each cycle.
  int records = 0;
  int chunks_done = 0;

  always @(negedge core_clk) begin
    m_rec_ready = {m_rec_ready[LANES-2:0], m_rec_ready[LANES-1]};
  end

  always @(posedge core_clk) begin
    if (checking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (m_rec_valid[lane] && m_rec_ready[lane]) begin
          records = records + 1;
        end
      end
      if (m_rec_chunk_done) begin
        chunks_done = chunks_done + 1;
      end
    end
  end

  // FAILURE
  task automatic fail(input string text);
    $display("FOURSTATE FAIL: %s at %0t ps (core cycle %0d)", text, $time, cycle);
    $fatal(1, "four-state run failed");
  endtask

  initial begin
    #(WATCHDOG_CYCLES * 909);
    fail("watchdog");
  end

  // STREAM
  // Inputs change only at the falling edge of core_clk, away from every rising edge of both clocks.
  int kept_codes = 0;

  task automatic send_beat(input logic [LANES*CODE_W-1:0] data, input logic [LANES*4-1:0] keep,
                           input logic last);
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    @(posedge core_clk);
    while (s_axis_tready !== 1'b1) begin
      @(posedge core_clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (&keep[4*lane +: 4]) begin
        kept_codes = kept_codes + 1;
      end
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // REGISTER ACCESS
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    logic address_taken;
    logic data_taken;
    address_taken = 1'b0;
    data_taken = 1'b0;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge cfg_clk);
      address_taken = address_taken | (s_axil_awvalid & s_axil_awready);
      data_taken = data_taken | (s_axil_wvalid & s_axil_wready);
      @(negedge core_clk);
      s_axil_awvalid = s_axil_awvalid & ~address_taken;
      s_axil_wvalid = s_axil_wvalid & ~data_taken;
    end
    @(posedge cfg_clk);
    while (s_axil_bvalid !== 1'b1) begin
      @(posedge cfg_clk);
    end
    response = s_axil_bresp;
    @(negedge core_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    @(posedge cfg_clk);
    while (s_axil_arready !== 1'b1) begin
      @(posedge cfg_clk);
    end
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    @(posedge cfg_clk);
    while (s_axil_rvalid !== 1'b1) begin
      @(posedge cfg_clk);
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge core_clk);
    s_axil_rready = 1'b0;
  endtask

  // SEQUENCE
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_data;
  int          wait_cycles;

  initial begin
    // Each reset is held for its minimum length, 8 cycles of its own clock.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge core_clk);
        cfg_rst_n = 1'b1;
      end
    join

    // Checks start at the fifth rising edge after the later release.
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;

    // TABLE CLEAR
    wait_cycles = 0;
    while (s_axis_tready !== 1'b1) begin
      if (wait_cycles == READY_TIMEOUT) begin
        fail("s_axis_tready did not rise after the table clear");
      end
      @(negedge core_clk);
      wait_cycles = wait_cycles + 1;
    end
    $display("s_axis_tready high at core cycle %0d", cycle);

    // ONE CHUNK
    // Codes 0 to 7 go to eight different partitions. The second beat repeats them, the third keeps
    // only lanes 0 to 3, and the last mixes repeats with new codes.
    send_beat({32'd7, 32'd6, 32'd5, 32'd4, 32'd3, 32'd2, 32'd1, 32'd0}, '1, 1'b0);
    send_beat({32'd0, 32'd1, 32'd2, 32'd3, 32'd4, 32'd5, 32'd6, 32'd7}, '1, 1'b0);
    send_beat({32'd1007, 32'd1006, 32'd1005, 32'd1004, 32'd1003, 32'd1002, 32'd1001, 32'd1000},
              32'h0000_ffff, 1'b0);
    send_beat({32'h8000_0001, 32'd1003, 32'h0123_4567, 32'd7, 32'd2000, 32'd1000, 32'hffff_ffff, 32'd0},
              '1, 1'b1);

    wait_cycles = 0;
    while (chunks_done == 0) begin
      if (wait_cycles == DRAIN_TIMEOUT) begin
        fail("m_rec_chunk_done did not pulse");
      end
      @(negedge core_clk);
      wait_cycles = wait_cycles + 1;
    end
    $display("m_rec_chunk_done at core cycle %0d after %0d records", cycle, records);

    // REGISTERS
    axil_write(12'h004, 32'h0000_0001, write_response);
    axil_read(12'h010, read_data, read_response);
    $display("CONTROL write response %b, CODES_LO read %0d response %b", write_response, read_data,
             read_response);

    repeat (20) @(posedge core_clk);
    @(negedge core_clk);

    // RESULT
    if (records != kept_codes) begin
      fail($sformatf("%0d records for %0d kept codes", records, kept_codes));
    end
    if (chunks_done != 1) begin
      fail($sformatf("%0d chunk ends for one chunk", chunks_done));
    end
    if (write_response !== 2'b00 || read_response !== 2'b00 || read_data !== 32'(kept_codes)) begin
      fail("register access");
    end
    $display("FOURSTATE PASS: %0d core_clk edges checked, %0d records", checked_edges, records);
    $finish;
  end

endmodule
