// Bank input FIFO of the slice, bypassed when empty.
module drp_slice_fifo
  import drp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [CODE_W-1:0] in_code,
  input  logic [ROW_W-1:0]  in_row,

  input  logic              pop,
  output logic              head_valid,
  output logic [CODE_W-1:0] head_code,
  output logic [ROW_W-1:0]  head_row,
  output logic [SET_W-1:0]  head_set
);

  localparam int DEPTH = XBAR_FIFO_DEPTH;

  logic [DEPTH-1:0]             used;
  logic [DEPTH-1:0]             write_ptr;      // one-hot
  logic [DEPTH-1:0]             read_ptr;       // one-hot
  logic [DEPTH-1:0][CODE_W-1:0] entry_code;
  logic [DEPTH-1:0][ROW_W-1:0]  entry_row;
  logic [DEPTH-1:0][SET_W-1:0]  entry_set;
  logic [15:0]                  in_hash;
  logic                         empty;
  logic                         push;
  logic                         drain;

  // The set index is hashed on the way in, so that the SRAM address of a queued code
  // comes straight from its entry.
  assign in_hash = drp_hash(in_code);

  assign empty = ~|used;
  assign head_valid = in_valid | ~empty;

  // The incoming code goes to the lookup directly only when nothing older waits.
  assign push = in_valid & ~(empty & pop);
  assign drain = pop & ~empty;

  // HEAD
  always_comb begin
    head_code = in_code;
    head_row = in_row;
    head_set = in_hash[15:8];
    if (!empty) begin
      head_code = '0;
      head_row = '0;
      head_set = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_code = head_code | ({CODE_W{read_ptr[i]}} & entry_code[i]);
        head_row = head_row | ({ROW_W{read_ptr[i]}} & entry_row[i]);
        head_set = head_set | ({SET_W{read_ptr[i]}} & entry_set[i]);
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      write_ptr <= DEPTH'(1);
      read_ptr <= DEPTH'(1);
    end else begin
      used <= (used & ~({DEPTH{drain}} & read_ptr)) | ({DEPTH{push}} & write_ptr);
      if (push) begin
        write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
      end
      if (drain) begin
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      end
    end
  end

  // ENTRY STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [CODE_W-1:0] code_q;
    logic [ROW_W-1:0]  row_q;
    logic [SET_W-1:0]  set_q;

    drp_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_ptr[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      code_q <= in_code;
      row_q <= in_row;
      set_q <= in_hash[15:8];
    end

    assign entry_code[i] = code_q;
    assign entry_row[i] = row_q;
    assign entry_set[i] = set_q;
  end

  // CHECKS
`ifndef SYNTHESIS
  // A random start state means nothing until the first reset, so the checks wait for one.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst || !checks_armed) !(push && (&used)));
`endif

endmodule
