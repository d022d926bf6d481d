// Pending-insert window that holds new table entries of both banks until their SRAM write.
module drp_slice_window
  import drp_pkg::*;
#(
  localparam int SLOT_W = $clog2(SLICE_PARTS),
  localparam int COUNT_W = $clog2(WINDOW + 1)
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              flush,

  // compare stage of each bank
  input  logic [BANKS-1:0][CODE_W-1:0]      lookup_code,
  input  logic [BANKS-1:0][SET_W-1:0]       lookup_set,
  output logic [BANKS-1:0]                  lookup_hit,
  output logic [BANKS-1:0][LOCAL_W-1:0]     lookup_local,
  output logic [BANKS-1:0][WAYS-1:0]        lookup_ways,     // ways held in the same bank and set

  // new entries from the allocation stage
  input  logic [BANKS-1:0]                  insert,
  input  logic [BANKS-1:0][SET_W-1:0]       insert_set,
  input  logic [BANKS-1:0][WAYS-1:0]        insert_way,      // one-hot
  input  logic [BANKS-1:0][CODE_W-1:0]      insert_code,
  input  logic [BANKS-1:0][SLOT_W-1:0]      insert_part,
  input  logic [BANKS-1:0][LOCAL_W-1:0]     insert_local,

  // oldest-slot entry of each bank for its SRAM write
  output logic [BANKS-1:0]                  write_ready,
  output logic [BANKS-1:0][SET_W-1:0]       write_set,
  output logic [BANKS-1:0][WAYS-1:0]        write_way,
  output logic [BANKS-1:0][CODE_W-1:0]      write_code,
  output logic [BANKS-1:0][SLOT_W-1:0]      write_part,
  output logic [BANKS-1:0][LOCAL_W-1:0]     write_local,
  input  logic [BANKS-1:0]                  write_taken,

  output logic [COUNT_W-1:0]                count
);

  logic [WINDOW-1:0]              valid;
  logic [WINDOW-1:0]              free;
  logic [WINDOW-1:0]              slot_low;
  logic [WINDOW-1:0]              slot_high;
  logic [WINDOW-1:0]              load;
  logic [WINDOW-1:0]              load_bank1;
  logic [BANKS-1:0][WINDOW-1:0]   write_select;
  logic [WINDOW-1:0]              taken;

  logic [WINDOW-1:0]              entry_bank;
  logic [WINDOW-1:0][SET_W-1:0]   entry_set;
  logic [WINDOW-1:0][WAYS-1:0]    entry_way;
  logic [WINDOW-1:0][CODE_W-1:0]  entry_code;
  logic [WINDOW-1:0][SLOT_W-1:0]  entry_part;
  logic [WINDOW-1:0][LOCAL_W-1:0] entry_local;

  // COMPARE
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_hit[b] = 1'b0;
      lookup_local[b] = '0;
      lookup_ways[b] = '0;
      for (int i = 0; i < WINDOW; i++) begin
        if (valid[i] && entry_code[i] == lookup_code[b]) begin
          lookup_hit[b] = 1'b1;
          lookup_local[b] = lookup_local[b] | entry_local[i];
        end
        if (valid[i] && entry_bank[i] == b[0] && entry_set[i] == lookup_set[b]) begin
          lookup_ways[b] = lookup_ways[b] | entry_way[i];
        end
      end
    end
  end

  // INSERT SLOTS
  // Bank 0 fills from the low end and bank 1 from the high end, so two inserts in one
  // cycle never pick the same slot.
  assign free = ~valid;

  always_comb begin
    slot_low = '0;
    slot_high = '0;
    for (int i = WINDOW - 1; i >= 0; i--) begin
      if (free[i]) begin
        slot_low = WINDOW'(1) << i;
      end
    end
    for (int i = 0; i < WINDOW; i++) begin
      if (free[i]) begin
        slot_high = WINDOW'(1) << i;
      end
    end
  end

  assign load_bank1 = {WINDOW{insert[1]}} & slot_high;
  assign load = ({WINDOW{insert[0]}} & slot_low) | load_bank1;

  // WRITE SELECT
  logic [WINDOW-1:0] selected;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      selected = '0;
      for (int i = WINDOW - 1; i >= 0; i--) begin
        if (valid[i] && entry_bank[i] == b[0]) begin
          selected = WINDOW'(1) << i;
        end
      end
      write_select[b] = selected;
      write_ready[b] = |selected;
      write_set[b] = '0;
      write_way[b] = '0;
      write_code[b] = '0;
      write_part[b] = '0;
      write_local[b] = '0;
      for (int i = 0; i < WINDOW; i++) begin
        if (selected[i]) begin
          write_set[b] = write_set[b] | entry_set[i];
          write_way[b] = write_way[b] | entry_way[i];
          write_code[b] = write_code[b] | entry_code[i];
          write_part[b] = write_part[b] | entry_part[i];
          write_local[b] = write_local[b] | entry_local[i];
        end
      end
    end
  end

  always_comb begin
    taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      taken = taken | ({WINDOW{write_taken[b]}} & write_select[b]);
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid <= '0;
      count <= '0;
    end else begin
      valid <= (valid & ~taken) | load;
      count <= count + COUNT_W'(insert[0]) + COUNT_W'(insert[1])
                     - COUNT_W'(write_taken[0]) - COUNT_W'(write_taken[1]);
    end
  end

  // ENTRY STORAGE
  for (genvar i = 0; i < WINDOW; i++) begin : g_entry
    logic               entry_clk;
    logic               bank_q;
    logic [SET_W-1:0]   set_q;
    logic [WAYS-1:0]    way_q;
    logic [CODE_W-1:0]  code_q;
    logic [SLOT_W-1:0]  part_q;
    logic [LOCAL_W-1:0] local_q;

    drp_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank_q <= load_bank1[i];
      set_q <= load_bank1[i] ? insert_set[1] : insert_set[0];
      way_q <= load_bank1[i] ? insert_way[1] : insert_way[0];
      code_q <= load_bank1[i] ? insert_code[1] : insert_code[0];
      part_q <= load_bank1[i] ? insert_part[1] : insert_part[0];
      local_q <= load_bank1[i] ? insert_local[1] : insert_local[0];
    end

    assign entry_bank[i] = bank_q;
    assign entry_set[i] = set_q;
    assign entry_way[i] = way_q;
    assign entry_code[i] = code_q;
    assign entry_part[i] = part_q;
    assign entry_local[i] = local_q;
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

  bank0_finds_slot: assert property (@(posedge clk) disable iff (rst || flush || !checks_armed)
    !insert[0] || (|free));
  bank1_finds_slot: assert property (@(posedge clk) disable iff (rst || flush || !checks_armed)
    !insert[1] || (|(free & ~({WINDOW{insert[0]}} & slot_low))));
`endif

endmodule
