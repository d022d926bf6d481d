// One table bank of the slice: lookup, tag compare, allocation and record output.
module drp_slice_bank
  import drp_pkg::*;
#(
  localparam int SLOT_W = $clog2(SLICE_PARTS)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [EPOCH_W-1:0]          epoch,

  // table clear
  input  logic                        clearing,
  input  logic [SET_W-1:0]            clear_set,

  // lookup issue
  input  logic                        issue,
  input  logic [CODE_W-1:0]           issue_code,
  input  logic [ROW_W-1:0]            issue_row,
  input  logic [SET_W-1:0]            issue_set,

  // window entry write
  input  logic                        write,
  input  logic [SET_W-1:0]            write_set,
  input  logic [WAYS-1:0]             write_way,
  input  logic [CODE_W-1:0]           write_code,
  input  logic [SLOT_W-1:0]           write_part,
  input  logic [LOCAL_W-1:0]          write_local,

  // window compare
  output logic [CODE_W-1:0]           compare_code,
  output logic [SET_W-1:0]            compare_set,
  input  logic                        window_hit,
  input  logic [LOCAL_W-1:0]          window_local,
  input  logic [WAYS-1:0]             window_ways,

  // allocation
  output logic                        alloc,
  output logic [SLOT_W-1:0]           alloc_part,
  output logic [SLICE_PARTS-1:0]      alloc_select,   // one-hot alloc_part
  input  logic [LOCAL_W-1:0]          alloc_local,
  output logic [SET_W-1:0]            alloc_set,
  output logic [WAYS-1:0]             alloc_way,
  output logic [CODE_W-1:0]           alloc_code,

  // lookups issued and not yet allocated
  output logic [1:0]                  pending,

  // records
  output logic                        rec_valid,
  output logic [REC_W-1:0]            rec_data
);

  // PARTITION OF THE ISSUED CODE
  logic [15:0] issue_hash;

  assign issue_hash = drp_hash(issue_code);

  // SRAM PORTS
  logic [SET_W-1:0]             sram_addr;
  logic [ENTRY_W-1:0]           sram_wdata;
  logic [WAYS-1:0][ENTRY_W-1:0] sram_rdata;

  always_comb begin
    sram_addr = write_set;
    if (issue) begin
      sram_addr = issue_set;
    end else if (clearing) begin
      sram_addr = clear_set;
    end
  end

  always_comb begin
    sram_wdata = '0;
    if (!clearing) begin
      sram_wdata[CODE_W-1:0] = write_code;
      sram_wdata[ENTRY_PART_LSB +: SLOT_W] = write_part;
      sram_wdata[ENTRY_LOCAL_LSB +: LOCAL_W] = write_local;
      sram_wdata[ENTRY_EPOCH_LSB +: EPOCH_W] = epoch;
      sram_wdata[ENTRY_VALID_BIT] = 1'b1;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic way_write;

    assign way_write = clearing | (write & write_way[w]);

    drp_sram_256x64 u_sram (
      .clk    (clk),
      .enable (issue | way_write),
      .write  (way_write),
      .addr   (sram_addr),
      .wdata  (sram_wdata),
      .rdata  (sram_rdata[w])
    );
  end

  // STAGE 8: LOOKUP ISSUED
  logic               lookup_valid;
  logic [CODE_W-1:0]  lookup_code;
  logic [ROW_W-1:0]   lookup_row;
  logic [PART_W-1:0]  lookup_part;
  logic [SET_W-1:0]   lookup_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    lookup_code <= issue_code;
    lookup_row <= issue_row;
    lookup_part <= issue_hash[PART_W-1:0];
    lookup_set <= issue_set;
  end

  assign compare_code = lookup_code;
  assign compare_set = lookup_set;

  // STAGE 9: TAG COMPARE
  // SRAM read data is used only in the cycle after a lookup, when every way was enabled.
  logic               match_valid;
  logic               match_repeat;
  logic               match_hit;
  logic               match_alloc;
  logic               match_overflow;
  logic [LOCAL_W-1:0] match_local;
  logic [WAYS-1:0]    match_way;
  logic [CODE_W-1:0]  match_code;
  logic [ROW_W-1:0]   match_row;
  logic [PART_W-1:0]  match_part;
  logic [SET_W-1:0]   match_set;
  logic [SLICE_PARTS-1:0] match_select;   // one-hot partition within the slice

  logic [WAYS-1:0]    way_live;
  logic [WAYS-1:0]    way_hit;
  logic [WAYS-1:0]    way_held;
  logic [WAYS-1:0]    free_way;
  logic               table_hit;
  logic               repeat_in_flight;
  logic               set_full;
  logic [LOCAL_W-1:0] hit_local;
  logic [WAYS-1:0][LOCAL_W-1:0] way_local;   // local code of the hitting way, else zero

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign way_live[w] = sram_rdata[w][ENTRY_VALID_BIT]
                         && sram_rdata[w][ENTRY_EPOCH_LSB +: EPOCH_W] == epoch;
    assign way_hit[w] = way_live[w] && sram_rdata[w][CODE_W-1:0] == lookup_code;
    assign way_local[w] = {LOCAL_W{way_hit[w]}} & sram_rdata[w][ENTRY_LOCAL_LSB +: LOCAL_W];
  end

  always_comb begin
    hit_local = {LOCAL_W{window_hit}} & window_local;
    for (int w = 0; w < WAYS; w++) begin
      hit_local = hit_local | way_local[w];
    end
  end

  // A way is held by a live entry, by a window entry, or by the allocation one stage
  // ahead, so that two new codes of one set in consecutive cycles take different ways.
  assign way_held = way_live
                  | window_ways
                  | ({WAYS{match_valid && match_alloc && match_set == lookup_set}} & match_way);

  always_comb begin
    free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!way_held[w]) begin
        free_way = WAYS'(1) << w;
      end
    end
  end

  assign set_full = &way_held;
  assign table_hit = |way_hit || window_hit;

  // The allocation one stage ahead gives a repeat its local code one cycle later.
  assign repeat_in_flight = match_valid && match_code == lookup_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
      match_repeat <= 1'b0;
      match_hit <= 1'b0;
      match_alloc <= 1'b0;
      match_overflow <= 1'b0;
    end else begin
      match_valid <= lookup_valid;
      match_repeat <= lookup_valid && repeat_in_flight;
      match_hit <= lookup_valid && !repeat_in_flight && table_hit;
      match_alloc <= lookup_valid && !repeat_in_flight && !table_hit && !set_full;
      match_overflow <= lookup_valid && !repeat_in_flight && !table_hit && set_full;
    end
  end

  always_ff @(posedge clk) begin
    match_local <= hit_local;
    match_way <= free_way;
    match_code <= lookup_code;
    match_row <= lookup_row;
    match_part <= lookup_part;
    match_set <= lookup_set;
    match_select <= SLICE_PARTS'(1) << lookup_part[SLOT_W-1:0];
  end

  assign alloc = match_valid && match_alloc;
  assign alloc_part = match_part[SLOT_W-1:0];
  assign alloc_select = match_select;
  assign alloc_set = match_set;
  assign alloc_way = match_way;
  assign alloc_code = match_code;

  assign pending = {match_valid, lookup_valid};

  // STAGE 10: ALLOCATION AND RECORD
  logic               record_valid;
  logic               record_new;
  logic               record_overflow;
  logic [LOCAL_W-1:0] record_local;
  logic [CODE_W-1:0]  record_code;
  logic [ROW_W-1:0]   record_row;
  logic [PART_W-1:0]  record_part;
  logic [LOCAL_W-1:0] next_local;

  always_comb begin
    next_local = '0;
    if (match_alloc) begin
      next_local = alloc_local;
    end else if (match_hit) begin
      next_local = match_local;
    end else if (match_repeat) begin
      next_local = record_local;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      record_new <= 1'b0;
      record_overflow <= 1'b0;
    end else begin
      record_valid <= match_valid;
      record_new <= match_valid && match_alloc;
      record_overflow <= match_valid && (match_overflow || (match_repeat && record_overflow));
    end
  end

  always_ff @(posedge clk) begin
    record_local <= next_local;
    record_code <= match_code;
    record_row <= match_row;
    record_part <= match_part;
  end

  // STAGE 11: OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    rec_data[REC_CODE_LSB +: CODE_W] <= record_code;
    rec_data[REC_ROW_LSB +: ROW_W] <= record_row;
    rec_data[REC_LOCAL_LSB +: LOCAL_W] <= record_local;
    rec_data[REC_PART_LSB +: PART_W] <= record_part;
    rec_data[REC_NEW_BIT] <= record_new;
    rec_data[REC_OVERFLOW_BIT] <= record_overflow;
  end

endmodule
