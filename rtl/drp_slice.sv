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

  localparam int SLOT_W = $clog2(SLICE_PARTS);
  localparam int COUNT_W = $clog2(WINDOW + 1);
  localparam int CREDIT_W = $clog2(REC_FIFO_DEPTH + 1);

  // BOUNDARY INPUTS
  logic                          rst;
  logic                          advance;
  logic [BANKS-1:0]              in_valid;
  logic [BANKS-1:0][CODE_W-1:0]  in_code;
  logic [BANKS-1:0][ROW_W-1:0]   in_row;
  logic [BANKS-1:0]              credit_back;

  always_ff @(posedge core_clk) begin
    rst <= core_rst;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      advance <= 1'b0;
      in_valid <= '0;
      credit_back <= '0;
    end else begin
      advance <= ctl_epoch_advance;
      in_valid <= xbar_valid;
      credit_back <= rec_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    in_code <= xbar_code;
    in_row <= xbar_row;
  end

  // EPOCH AND TABLE CLEAR
  // The table is cleared after reset and whenever the epoch wraps to zero, because an
  // entry left from 256 chunks earlier would otherwise match the current epoch.
  logic [EPOCH_W-1:0] epoch;
  logic               clearing;
  logic [SET_W-1:0]   clear_set;
  logic               done;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      epoch <= '0;
      clearing <= 1'b1;
      clear_set <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (clearing) begin
        clear_set <= clear_set + SET_W'(1);
        if (clear_set == SET_W'(SETS - 1)) begin
          clearing <= 1'b0;
          done <= 1'b1;
        end
      end
      if (advance) begin
        epoch <= epoch + EPOCH_W'(1);
        if (epoch == '1) begin
          clearing <= 1'b1;
          clear_set <= '0;
        end else begin
          done <= 1'b1;
        end
      end
    end
  end

  assign ctl_done = done;

  // INPUT FIFOS
  logic [BANKS-1:0]              head_valid;
  logic [BANKS-1:0][CODE_W-1:0]  head_code;
  logic [BANKS-1:0][ROW_W-1:0]   head_row;
  logic [BANKS-1:0][SET_W-1:0]   head_set;
  logic [BANKS-1:0]              issue;

  for (genvar b = 0; b < BANKS; b++) begin : g_fifo
    drp_slice_fifo u_fifo (
      .clk        (core_clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .in_valid   (in_valid[b]),
      .in_code    (in_code[b]),
      .in_row     (in_row[b]),
      .pop        (issue[b]),
      .head_valid (head_valid[b]),
      .head_code  (head_code[b]),
      .head_row   (head_row[b]),
      .head_set   (head_set[b])
    );
  end

  // RECORD CREDITS
  logic [BANKS-1:0][CREDIT_W-1:0] rec_credits;
  logic [BANKS-1:0]               has_credit;

  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    // A credit returned this cycle can be spent in the same cycle.
    assign has_credit[b] = rec_credits[b] != '0 || credit_back[b];

    always_ff @(posedge core_clk) begin
      if (rst) begin
        rec_credits[b] <= CREDIT_W'(REC_FIFO_DEPTH);
      end else begin
        rec_credits[b] <= rec_credits[b] + CREDIT_W'(credit_back[b]) - CREDIT_W'(issue[b]);
      end
    end

`ifndef SYNTHESIS
    // A random start state means nothing until the first reset, so the check waits for one.
    logic checks_armed = 1'b0;

    always_ff @(posedge core_clk) begin
      if (rst) begin
        checks_armed <= 1'b1;
      end
    end

    credit_in_range: assert property (@(posedge core_clk) disable iff (rst || !checks_armed)
      rec_credits[b] <= CREDIT_W'(REC_FIFO_DEPTH));
`endif
  end

  // LOOKUP ISSUE
  // Every lookup in flight keeps a window slot until it has allocated or found its code,
  // so a new entry always finds a free slot and nothing after the issue stalls.
  logic [BANKS-1:0][1:0]  pending;
  logic [COUNT_W-1:0]     window_count;
  logic [COUNT_W:0]       window_used;
  logic                   room_one;
  logic                   room_two;
  logic [BANKS-1:0]       ready;
  logic                   favour_bank1;

  assign window_used = (COUNT_W + 1)'(window_count)
                     + (COUNT_W + 1)'(pending[0][0]) + (COUNT_W + 1)'(pending[0][1])
                     + (COUNT_W + 1)'(pending[1][0]) + (COUNT_W + 1)'(pending[1][1]);
  assign room_one = window_used <= (COUNT_W + 1)'(WINDOW - 1);
  assign room_two = window_used <= (COUNT_W + 1)'(WINDOW - 2);

  assign ready = head_valid & has_credit & {BANKS{!clearing}};
  assign issue[0] = ready[0] && (room_two || (room_one && (!ready[1] || !favour_bank1)));
  assign issue[1] = ready[1] && (room_two || (room_one && (!ready[0] || favour_bank1)));

  // The last free slot alternates between the banks.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      favour_bank1 <= 1'b0;
    end else if (&ready && room_one && !room_two) begin
      favour_bank1 <= !favour_bank1;
    end
  end

  // Each freed FIFO entry, or each code taken straight from the input register, returns a credit.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      xbar_credit <= '0;
    end else begin
      xbar_credit <= issue;
    end
  end

  // PENDING-INSERT WINDOW
  logic [BANKS-1:0][CODE_W-1:0]            compare_code;
  logic [BANKS-1:0][SET_W-1:0]             compare_set;
  logic [BANKS-1:0]                        window_hit;
  logic [BANKS-1:0][LOCAL_W-1:0]           window_local;
  logic [BANKS-1:0][WAYS-1:0]              window_ways;

  logic [BANKS-1:0]                        alloc;
  logic [BANKS-1:0][SLOT_W-1:0]            alloc_part;
  logic [BANKS-1:0][SLICE_PARTS-1:0]       alloc_select;
  logic [BANKS-1:0][LOCAL_W-1:0]           alloc_local;
  logic [BANKS-1:0][SET_W-1:0]             alloc_set;
  logic [BANKS-1:0][WAYS-1:0]              alloc_way;
  logic [BANKS-1:0][CODE_W-1:0]            alloc_code;

  logic [BANKS-1:0]                        write_ready;
  logic [BANKS-1:0][SET_W-1:0]             write_set;
  logic [BANKS-1:0][WAYS-1:0]              write_way;
  logic [BANKS-1:0][CODE_W-1:0]            write_code;
  logic [BANKS-1:0][SLOT_W-1:0]            write_part;
  logic [BANKS-1:0][LOCAL_W-1:0]           write_local;
  logic [BANKS-1:0]                        write;

  // A bank writes one window entry to its SRAMs in every cycle in which it issues no lookup.
  assign write = write_ready & ~issue & {BANKS{!clearing}};

  drp_slice_window u_window (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .flush        (advance),
    .lookup_code  (compare_code),
    .lookup_set   (compare_set),
    .lookup_hit   (window_hit),
    .lookup_local (window_local),
    .lookup_ways  (window_ways),
    .insert       (alloc),
    .insert_set   (alloc_set),
    .insert_way   (alloc_way),
    .insert_code  (alloc_code),
    .insert_part  (alloc_part),
    .insert_local (alloc_local),
    .write_ready  (write_ready),
    .write_set    (write_set),
    .write_way    (write_way),
    .write_code   (write_code),
    .write_part   (write_part),
    .write_local  (write_local),
    .write_taken  (write),
    .count        (window_count)
  );

  // LOCAL-CODE COUNTERS
  drp_slice_counters u_counters (
    .clk          (core_clk),
    .rst          (rst),
    .clear        (advance),
    .alloc        (alloc),
    .alloc_select (alloc_select),
    .alloc_local  (alloc_local)
  );

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    drp_slice_bank u_bank (
      .clk          (core_clk),
      .rst          (rst),
      .epoch        (epoch),
      .clearing     (clearing),
      .clear_set    (clear_set),
      .issue        (issue[b]),
      .issue_code   (head_code[b]),
      .issue_row    (head_row[b]),
      .issue_set    (head_set[b]),
      .write        (write[b]),
      .write_set    (write_set[b]),
      .write_way    (write_way[b]),
      .write_code   (write_code[b]),
      .write_part   (write_part[b]),
      .write_local  (write_local[b]),
      .compare_code (compare_code[b]),
      .compare_set  (compare_set[b]),
      .window_hit   (window_hit[b]),
      .window_local (window_local[b]),
      .window_ways  (window_ways[b]),
      .alloc        (alloc[b]),
      .alloc_part   (alloc_part[b]),
      .alloc_select (alloc_select[b]),
      .alloc_local  (alloc_local[b]),
      .alloc_set    (alloc_set[b]),
      .alloc_way    (alloc_way[b]),
      .alloc_code   (alloc_code[b]),
      .pending      (pending[b]),
      .rec_valid    (rec_valid[b]),
      .rec_data     (rec_data[b*REC_W +: REC_W])
    );
  end

  // SCAN
  // Chains are stitched by the flow, so the RTL leaves scan_in open and scan_out low.
  assign scan_out = '0;

endmodule
