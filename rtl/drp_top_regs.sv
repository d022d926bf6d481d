// AXI4-Lite register block on cfg_clk.
module drp_top_regs (
  input  logic          cfg_clk,
  input  logic          port_rst,
  input  logic          logic_rst,

  // AXI4-Lite slave
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  // to the core domain
  output logic          enable,
  output logic          stats_clear,        // one cfg_clk cycle per write
  output logic [1:0]    error_clear,        // one cfg_clk cycle per write

  // from the core domain, timed as synchronous paths
  input  logic          clearing,
  input  logic          barrier,
  input  logic          in_chunk,
  input  logic [7:0]    epoch,
  input  logic [1:0]    error_flags,
  input  logic [63:0]   codes,
  input  logic [63:0]   records,
  input  logic [63:0]   new_entries,
  input  logic [63:0]   overflows,
  input  logic [63:0]   chunks
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_ERROR       = 12'h00C;
  localparam logic [11:0] ADDR_CODES_LO    = 12'h010;
  localparam logic [11:0] ADDR_CODES_HI    = 12'h014;
  localparam logic [11:0] ADDR_RECORDS_LO  = 12'h018;
  localparam logic [11:0] ADDR_RECORDS_HI  = 12'h01C;
  localparam logic [11:0] ADDR_NEW_LO      = 12'h020;
  localparam logic [11:0] ADDR_NEW_HI      = 12'h024;
  localparam logic [11:0] ADDR_OVERFLOW_LO = 12'h028;
  localparam logic [11:0] ADDR_OVERFLOW_HI = 12'h02C;
  localparam logic [11:0] ADDR_CHUNKS_LO   = 12'h030;
  localparam logic [11:0] ADDR_CHUNKS_HI   = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4452_5001;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  logic           aw_full;
  logic [11:0]    aw_addr;
  logic           w_full;
  logic [1:0]     w_data;           // only CONTROL and ERROR bits 1:0 are writable
  logic           w_strb;
  logic           aw_take;
  logic           w_take;
  logic           write_go;
  logic           aw_full_next;
  logic           w_full_next;
  logic           bvalid_next;
  logic           write_control;
  logic           write_error;
  logic           write_known;

  logic           ar_full;
  logic [11:0]    ar_addr;
  logic           ar_take;
  logic           read_go;
  logic           ar_full_next;
  logic           rvalid_next;
  logic [31:0]    read_word;
  logic           read_known;

  logic [31:0]    codes_hi;
  logic [31:0]    records_hi;
  logic [31:0]    new_hi;
  logic [31:0]    overflow_hi;
  logic [31:0]    chunks_hi;

  // WRITE CHANNELS
  // AW and W are each held until both are in, then the write is applied on the
  // next edge. Neither is taken again until the response has been accepted.

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign write_go = aw_full & w_full & ~s_axil_bvalid;
  assign aw_full_next = (aw_full | aw_take) & ~write_go;
  assign w_full_next = (w_full | w_take) & ~write_go;
  assign bvalid_next = write_go | (s_axil_bvalid & ~s_axil_bready);

  always_ff @(posedge cfg_clk) begin
    if (logic_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      aw_addr <= s_axil_awaddr;
    end
    if (w_take) begin
      w_data <= s_axil_wdata[1:0];
      w_strb <= s_axil_wstrb[0];
    end
  end

  // WRITE DECODE

  assign write_control = (aw_addr == ADDR_CONTROL);
  assign write_error = (aw_addr == ADDR_ERROR);

  always_comb begin
    case (aw_addr)
      ADDR_ID,
      ADDR_CONTROL,
      ADDR_STATUS,
      ADDR_ERROR,
      ADDR_CODES_LO,
      ADDR_CODES_HI,
      ADDR_RECORDS_LO,
      ADDR_RECORDS_HI,
      ADDR_NEW_LO,
      ADDR_NEW_HI,
      ADDR_OVERFLOW_LO,
      ADDR_OVERFLOW_HI,
      ADDR_CHUNKS_LO,
      ADDR_CHUNKS_HI: write_known = 1'b1;
      default:        write_known = 1'b0;
    endcase
  end

  // CONTROL AND REQUESTS

  always_ff @(posedge cfg_clk) begin
    if (logic_rst) begin
      enable <= 1'b1;
      stats_clear <= 1'b0;
      error_clear <= '0;
      s_axil_bresp <= RESP_OKAY;
    end else begin
      if (write_go & write_control & w_strb) begin
        enable <= w_data[0];
      end
      stats_clear <= write_go & write_control & w_strb & w_data[1];
      error_clear <= (write_go & write_error & w_strb) ? w_data : 2'b00;
      if (write_go) begin
        s_axil_bresp <= write_known ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // READ CHANNEL
  // The address is held for one cycle before the word is read.

  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign read_go = ar_full & ~s_axil_rvalid;
  assign ar_full_next = (ar_full | ar_take) & ~read_go;
  assign rvalid_next = read_go | (s_axil_rvalid & ~s_axil_rready);

  always_ff @(posedge cfg_clk) begin
    if (logic_rst) begin
      ar_full <= 1'b0;
    end else begin
      ar_full <= ar_full_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_take) begin
      ar_addr <= s_axil_araddr;
    end
  end

  // READ DECODE

  always_comb begin
    read_known = 1'b1;
    case (ar_addr)
      ADDR_ID:          read_word = ID_VALUE;
      ADDR_CONTROL:     read_word = {31'b0, enable};
      ADDR_STATUS:      read_word = {16'b0, epoch, 5'b0, in_chunk, barrier, clearing};
      ADDR_ERROR:       read_word = {30'b0, error_flags};
      ADDR_CODES_LO:    read_word = codes[31:0];
      ADDR_CODES_HI:    read_word = codes_hi;
      ADDR_RECORDS_LO:  read_word = records[31:0];
      ADDR_RECORDS_HI:  read_word = records_hi;
      ADDR_NEW_LO:      read_word = new_entries[31:0];
      ADDR_NEW_HI:      read_word = new_hi;
      ADDR_OVERFLOW_LO: read_word = overflows[31:0];
      ADDR_OVERFLOW_HI: read_word = overflow_hi;
      ADDR_CHUNKS_LO:   read_word = chunks[31:0];
      ADDR_CHUNKS_HI:   read_word = chunks_hi;
      default: begin
        read_word = '0;
        read_known = 1'b0;
      end
    endcase
  end

  // READ DATA AND HIGH HALVES
  // A low-word read keeps the high half sampled on the same edge, so the two
  // halves always come from one core cycle.

  always_ff @(posedge cfg_clk) begin
    if (logic_rst) begin
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
      codes_hi <= '0;
      records_hi <= '0;
      new_hi <= '0;
      overflow_hi <= '0;
      chunks_hi <= '0;
    end else if (read_go) begin
      s_axil_rdata <= read_word;
      s_axil_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
      if (ar_addr == ADDR_CODES_LO) begin
        codes_hi <= codes[63:32];
      end
      if (ar_addr == ADDR_RECORDS_LO) begin
        records_hi <= records[63:32];
      end
      if (ar_addr == ADDR_NEW_LO) begin
        new_hi <= new_entries[63:32];
      end
      if (ar_addr == ADDR_OVERFLOW_LO) begin
        overflow_hi <= overflows[63:32];
      end
      if (ar_addr == ADDR_CHUNKS_LO) begin
        chunks_hi <= chunks[63:32];
      end
    end
  end

  // HANDSHAKE OUTPUTS

  always_ff @(posedge cfg_clk) begin
    if (port_rst | logic_rst) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_awready <= ~aw_full_next & ~bvalid_next;
      s_axil_wready <= ~w_full_next & ~bvalid_next;
      s_axil_bvalid <= bvalid_next;
      s_axil_arready <= ~ar_full_next & ~rvalid_next;
      s_axil_rvalid <= rvalid_next;
    end
  end

endmodule
