// Unit testbench of the remap slice, checked against a reference of its tables.
`timescale 1ns / 1ps

module drp_slice_tb;
  import drp_pkg::*;

  localparam int  SLICE_INDEX = 2;            // partition bits 6:5 of every code sent
  localparam int  LATENCY = 5;                // xbar input edge to rec_valid edge, no contention
  localparam int  WATCHDOG = 200000;          // ns
  localparam real MIXED_RATE = 0.9;           // codes per cycle and bank, one in sixteen new

  typedef struct packed {
    logic              valid;                 // clear for an idle cycle
    logic [CODE_W-1:0] code;
    logic [ROW_W-1:0]  row;
    int                sent;
  } item_t;

  typedef struct packed {
    logic [REC_W-1:0] data;
    int               captured;
  } record_t;

  // CLOCK AND RESET
  real  period_ns;
  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  int   cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic [BANKS-1:0]        xbar_valid = '0;
  logic [BANKS*CODE_W-1:0] xbar_code = '0;
  logic [BANKS*ROW_W-1:0]  xbar_row = '0;
  logic [BANKS-1:0]        xbar_credit;
  logic                    ctl_epoch_advance = 1'b0;
  logic                    ctl_done;
  logic [BANKS-1:0]        rec_valid;
  logic [BANKS*REC_W-1:0]  rec_data;
  logic [BANKS-1:0]        rec_credit = '0;
  logic [SLICE_CHAINS-1:0] scan_out;

  drp_slice dut (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .xbar_valid        (xbar_valid),
    .xbar_code         (xbar_code),
    .xbar_row          (xbar_row),
    .xbar_credit       (xbar_credit),
    .ctl_epoch_advance (ctl_epoch_advance),
    .ctl_done          (ctl_done),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_credit        (rec_credit),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, text);
    end
  endfunction

  // CODES
  // The low 16 columns of the hash matrix are unit lower triangular, so the low half of
  // a code can be solved bit by bit for any hash and any high half.
  function automatic logic [CODE_W-1:0] code_for(int bank, int set, int part, int salt);
    logic [15:0]       target;
    logic [CODE_W-1:0] code;
    target = {set[7:0], bank[0], SLICE_INDEX[1:0], part[4:0]};
    code = {salt[15:0], 16'h0000};
    for (int j = 0; j < 16; j++) begin
      if ((^(code & HASH_ROWS[CODE_W*j +: CODE_W])) != target[j]) begin
        code[j] = 1'b1;
      end
    end
    return code;
  endfunction

  // SWITCH MODEL
  // Credits come back through one register and can be spent at the next edge.
  item_t            send_q [BANKS][$];
  item_t            expect_q [BANKS][$];
  int               xbar_credits [BANKS];
  logic [BANKS-1:0] credit_seen = '0;
  int               gap_percent = 0;
  int               next_row = 0;

  always @(posedge core_clk) begin
    credit_seen <= xbar_credit;
    for (int b = 0; b < BANKS; b++) begin
      if (core_rst) begin
        xbar_credits[b] = XBAR_FIFO_DEPTH;
        xbar_valid[b] <= 1'b0;
      end else begin
        xbar_credits[b] = xbar_credits[b] + int'(credit_seen[b]);
        if (xbar_credits[b] > XBAR_FIFO_DEPTH) begin
          fail($sformatf("bank %0d returned more credits than its FIFO depth", b));
        end
        xbar_valid[b] <= 1'b0;
        if (send_q[b].size() > 0 && ($urandom_range(99) >= gap_percent)) begin
          if (!send_q[b][0].valid) begin
            void'(send_q[b].pop_front());
          end else if (xbar_credits[b] > 0) begin
            item_t item;
            item = send_q[b].pop_front();
            item.sent = cycle;
            xbar_valid[b] <= 1'b1;
            xbar_code[b*CODE_W +: CODE_W] <= item.code;
            xbar_row[b*ROW_W +: ROW_W] <= item.row;
            xbar_credits[b] = xbar_credits[b] - 1;
            expect_q[b].push_back(item);
          end
        end
      end
    end
  end

  // RECORD LANE MODEL
  // One capture register, then the lane FIFO, then a registered credit per record taken.
  record_t          lane_q [BANKS][$];
  logic [BANKS-1:0] captured_valid = '0;
  logic [REC_W-1:0] captured_data [BANKS];
  int               ready_percent = 100;
  int               stall_until [BANKS] = '{0, 0};
  int               taken_cycle [BANKS][$];
  int               taken_count [BANKS] = '{0, 0};
  int               min_latency = 1000;
  int               max_latency = 0;

  always @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      rec_credit[b] <= 1'b0;
      if (core_rst) begin
        captured_valid[b] <= 1'b0;
        lane_q[b].delete();
      end else begin
        if (lane_q[b].size() > 0 && cycle >= stall_until[b] && $urandom_range(99) < ready_percent) begin
          record_t record;
          record = lane_q[b].pop_front();
          check_record(b, record);
          rec_credit[b] <= 1'b1;
          taken_cycle[b].push_back(cycle);
          taken_count[b]++;
        end
        if (captured_valid[b]) begin
          lane_q[b].push_back('{data: captured_data[b], captured: cycle - 1});
        end
        captured_valid[b] <= rec_valid[b];
        captured_data[b] <= rec_data[b*REC_W +: REC_W];
        if (lane_q[b].size() + int'(rec_valid[b]) > REC_FIFO_DEPTH) begin
          fail($sformatf("record lane %0d holds more than %0d records", b, REC_FIFO_DEPTH));
        end
      end
    end
  end

  // REFERENCE
  int unsigned local_of [logic [CODE_W-1:0]];
  bit          overflowed [logic [CODE_W-1:0]];
  int unsigned pinned [logic [CODE_W-1:0]];
  int          set_fill [BANKS][SETS];
  int          part_count [SLICE_PARTS];
  bit          part_used [int];
  int          records_seen = 0;
  int          new_seen = 0;
  int          overflow_seen = 0;

  function automatic void reference_clear();
    local_of.delete();
    overflowed.delete();
    pinned.delete();
    part_used.delete();
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SETS; s++) begin
        set_fill[b][s] = 0;
      end
    end
    for (int p = 0; p < SLICE_PARTS; p++) begin
      part_count[p] = 0;
    end
  endfunction

  function automatic void check_record(int bank, record_t record);
    item_t             sent;
    logic [CODE_W-1:0] code;
    logic [ROW_W-1:0]  row;
    logic [LOCAL_W-1:0] local_code;
    logic [PART_W-1:0] part;
    logic              is_new;
    logic              is_overflow;
    logic [15:0]       hash;
    int                set;
    int                slot;
    int                latency;

    code = record.data[REC_CODE_LSB +: CODE_W];
    row = record.data[REC_ROW_LSB +: ROW_W];
    local_code = record.data[REC_LOCAL_LSB +: LOCAL_W];
    part = record.data[REC_PART_LSB +: PART_W];
    is_new = record.data[REC_NEW_BIT];
    is_overflow = record.data[REC_OVERFLOW_BIT];
    records_seen++;

    if (expect_q[bank].size() == 0) begin
      fail($sformatf("lane %0d: record for code %h that was never sent", bank, code));
      return;
    end
    sent = expect_q[bank].pop_front();
    latency = record.captured - sent.sent - 1;
    if (latency < min_latency) begin
      min_latency = latency;
    end
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (code !== sent.code || row !== sent.row) begin
      fail($sformatf("lane %0d: code %h row %0d, expected code %h row %0d",
                     bank, code, row, sent.code, sent.row));
      return;
    end

    hash = drp_hash(code);
    set = int'(hash[15:8]);
    slot = int'(hash[4:0]);
    if (part !== hash[6:0]) begin
      fail($sformatf("code %h: partition %0d, expected %0d", code, part, hash[6:0]));
    end

    if (local_of.exists(code)) begin
      if (is_new || is_overflow || local_code != local_of[code]) begin
        fail($sformatf("repeat of %h: new %b overflow %b local %0d, expected local %0d",
                       code, is_new, is_overflow, local_code, local_of[code]));
      end
    end else if (overflowed.exists(code)) begin
      if (is_new || !is_overflow || local_code != 0) begin
        fail($sformatf("repeat of overflowed %h: new %b overflow %b local %0d",
                       code, is_new, is_overflow, local_code));
      end
    end else if (set_fill[bank][set] < WAYS) begin
      if (!is_new || is_overflow) begin
        fail($sformatf("first %h in bank %0d set %0d (%0d held): new %b overflow %b",
                       code, bank, set, set_fill[bank][set], is_new, is_overflow));
      end
      if (part_used.exists(slot * 4096 + int'(local_code))) begin
        fail($sformatf("partition %0d: local code %0d given twice", slot, local_code));
      end
      part_used[slot * 4096 + int'(local_code)] = 1'b1;
      part_count[slot]++;
      local_of[code] = local_code;
      set_fill[bank][set]++;
      new_seen++;
    end else begin
      if (is_new || !is_overflow || local_code != 0) begin
        fail($sformatf("code %h in full bank %0d set %0d: new %b overflow %b local %0d",
                       code, bank, set, is_new, is_overflow, local_code));
      end
      overflowed[code] = 1'b1;
      overflow_seen++;
    end

    if (pinned.exists(code) && local_code != pinned[code]) begin
      fail($sformatf("code %h: local %0d, expected exactly %0d", code, local_code, pinned[code]));
    end
  endfunction

  // Every partition must have handed out local codes 0 to n-1 and nothing else.
  function automatic void check_dense();
    for (int p = 0; p < SLICE_PARTS; p++) begin
      for (int l = 0; l < part_count[p]; l++) begin
        if (!part_used.exists(p * 4096 + l)) begin
          fail($sformatf("partition %0d: %0d codes but local code %0d unused", p, part_count[p], l));
        end
      end
    end
  endfunction

  // STIMULUS
  function automatic void send(int bank, logic [CODE_W-1:0] code);
    send_q[bank].push_back('{valid: 1'b1, code: code, row: ROW_W'(next_row), sent: 0});
    next_row++;
  endfunction

  function automatic void idle(int bank, int cycles);
    for (int i = 0; i < cycles; i++) begin
      send_q[bank].push_back('{valid: 1'b0, code: '0, row: '0, sent: 0});
    end
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Wait until every code sent has come back, then a few more cycles for window writes.
  task automatic drain();
    int start;
    start = cycle;
    while (send_q[0].size() + send_q[1].size() + expect_q[0].size() + expect_q[1].size()
           + lane_q[0].size() + lane_q[1].size() != 0 || captured_valid != '0) begin
      @(negedge core_clk);
      if (cycle - start > 20000) begin
        fail("records did not drain");
        return;
      end
    end
    wait_cycles(24);
  endtask

  int advances = 0;

  task automatic wait_done(int expected_min, int expected_max, string what);
    int start;
    start = cycle;
    while (ctl_done !== 1'b1) begin
      @(negedge core_clk);
      if (cycle - start > expected_max) begin
        fail($sformatf("no ctl_done within %0d cycles after %s", expected_max, what));
        return;
      end
    end
    if (cycle - start < expected_min) begin
      fail($sformatf("ctl_done %0d cycles after %s, expected at least %0d",
                     cycle - start, what, expected_min));
    end
    @(negedge core_clk);
    if (ctl_done !== 1'b0) begin
      fail("ctl_done longer than one cycle");
    end
  endtask

  task automatic end_chunk();
    drain();
    check_dense();
    reference_clear();
    ctl_epoch_advance = 1'b1;
    @(negedge core_clk);
    ctl_epoch_advance = 1'b0;
    advances++;
    if (advances % (1 << EPOCH_W) == 0) begin
      wait_done(SETS, SETS + 16, "the epoch wrap");
    end else begin
      wait_done(0, 8, "an epoch advance");
    end
  endtask

  task automatic reset_slice();
    core_rst = 1'b1;
    wait_cycles(6);
    core_rst = 1'b0;
    advances = 0;
    reference_clear();
    wait_done(SETS, SETS + 16, "reset");
  endtask

  // TESTS
  task automatic test_directed();
    logic [CODE_W-1:0] codes [8];
    int                latency_run;

    // Codes queued during the table clear are looked up in its first free cycle.
    core_rst = 1'b1;
    wait_cycles(6);
    core_rst = 1'b0;
    reference_clear();
    wait_cycles(100);
    send(0, code_for(0, 9, 1, 1));
    send(1, code_for(1, 9, 1, 2));
    wait_done(SETS - 110, SETS, "reset");
    drain();

    // Repeats back to back, one and two cycles apart, from the window and from the table
    for (int i = 0; i < 3; i++) begin
      send(0, code_for(0, 5, 3, 10));
    end
    send(0, code_for(0, 5, 3, 11));
    idle(0, 1);
    send(0, code_for(0, 5, 3, 11));
    idle(0, 2);
    send(0, code_for(0, 5, 3, 11));
    send(0, code_for(0, 5, 3, 10));
    idle(0, 20);
    send(0, code_for(0, 5, 3, 10));
    send(0, code_for(0, 5, 3, 11));
    drain();

    // Exactly four distinct codes fit one bank and set
    for (int i = 0; i < 6; i++) begin
      send(1, code_for(1, 40, i, 20 + i));
    end
    for (int i = 0; i < 6; i++) begin
      send(1, code_for(1, 40, i, 20 + i));
    end
    drain();
    for (int i = 0; i < 6; i++) begin
      send(1, code_for(1, 40, i, 20 + i));
    end
    drain();

    // Two new codes of one set in consecutive cycles, with one free way and with two
    for (int i = 0; i < 3; i++) begin
      send(0, code_for(0, 60, 4, 30 + i));
    end
    idle(0, 20);
    send(0, code_for(0, 60, 5, 33));
    send(0, code_for(0, 60, 6, 34));
    idle(0, 20);
    send(0, code_for(0, 60, 5, 33));
    send(0, code_for(0, 60, 6, 34));
    for (int i = 0; i < 2; i++) begin
      send(0, code_for(0, 61, 4, 40 + i));
    end
    idle(0, 20);
    send(0, code_for(0, 61, 5, 42));
    send(0, code_for(0, 61, 6, 43));
    idle(0, 20);
    send(0, code_for(0, 61, 5, 42));
    send(0, code_for(0, 61, 6, 43));
    drain();

    // The same, with the earlier entries still in the window
    for (int i = 0; i < 3; i++) begin
      send(1, code_for(1, 62, 8, 50 + i));
    end
    send(1, code_for(1, 62, 8, 53));
    send(1, code_for(1, 62, 8, 54));
    for (int i = 0; i < 2; i++) begin
      send(1, code_for(1, 63, 8, 60 + i));
    end
    send(1, code_for(1, 63, 8, 62));
    send(1, code_for(1, 63, 8, 63));
    send(1, code_for(1, 63, 8, 62));
    send(1, code_for(1, 63, 8, 63));
    drain();
    for (int i = 0; i < 5; i++) begin
      send(1, code_for(1, 62, 8, 50 + i));
    end
    for (int i = 0; i < 4; i++) begin
      send(1, code_for(1, 63, 8, 60 + i));
    end
    drain();

    // Both banks allocate in one partition in the same cycles
    for (int k = 0; k < 3; k++) begin
      codes[2 * k] = code_for(0, 70 + k, 12, 70 + k);
      codes[2 * k + 1] = code_for(1, 80 + k, 12, 80 + k);
      pinned[codes[2 * k]] = 2 * k;
      pinned[codes[2 * k + 1]] = 2 * k + 1;
      send(0, codes[2 * k]);
      send(1, codes[2 * k + 1]);
    end
    drain();
    for (int k = 0; k < 6; k++) begin
      send(k % 2, codes[k]);
    end
    drain();

    // Isolated code for the latency
    min_latency = 1000;
    max_latency = 0;
    send(0, code_for(0, 90, 13, 90));
    drain();
    latency_run = min_latency;
    if (min_latency != LATENCY || max_latency != LATENCY) begin
      fail($sformatf("latency %0d to %0d cycles, expected %0d", min_latency, max_latency, LATENCY));
    end
    $display("latency from xbar register to rec register: %0d cycles", latency_run);

    // A new chunk sees none of the old entries, in the table or in the window
    for (int i = 0; i < 4; i++) begin
      send(0, code_for(0, 100, 14, 100 + i));
    end
    end_chunk();
    for (int i = 0; i < 4; i++) begin
      send(0, code_for(0, 100, 14, 100 + i));
    end
    send(0, code_for(0, 5, 3, 10));
    for (int i = 0; i < 6; i++) begin
      send(1, code_for(1, 40, i, 20 + i));
    end
    pinned[code_for(0, 100, 14, 100)] = 0;
    end_chunk();
  endtask

  // Every code new, both banks at full rate, so the window fills and forces writes.
  task automatic test_burst();
    logic [CODE_W-1:0] codes [BANKS][300];
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        ready_percent = 60;
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < 300; i++) begin
          codes[b][i] = code_for(b, i % 70, i % 32, 1000 * pass + 3 * i + b);
          send(b, codes[b][i]);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < 300; i++) begin
          send(b, codes[b][299 - i]);
        end
      end
      end_chunk();
    end
    ready_percent = 100;
  endtask

  // All codes repeat, so each bank must take one code every cycle.
  task automatic test_sustained();
    logic [CODE_W-1:0] codes [BANKS][48];
    int                first [BANKS];
    int                count = 400;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 48; i++) begin
        codes[b][i] = code_for(b, 20 + i / 4, i % 32, 200 + 2 * i + b);
        send(b, codes[b][i]);
      end
    end
    drain();
    for (int b = 0; b < BANKS; b++) begin
      first[b] = taken_count[b];
      for (int i = 0; i < count; i++) begin
        send(b, codes[b][$urandom_range(47)]);
      end
    end
    drain();
    for (int b = 0; b < BANKS; b++) begin
      if (taken_count[b] - first[b] != count) begin
        fail($sformatf("lane %0d: %0d records", b, taken_count[b] - first[b]));
      end
    end
    end_chunk();

    // The same run timed from its first record to its last
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 48; i++) begin
        send(b, codes[b][i]);
      end
    end
    drain();
    for (int b = 0; b < BANKS; b++) begin
      first[b] = taken_count[b];
      for (int i = 0; i < count; i++) begin
        send(b, codes[b][$urandom_range(47)]);
      end
    end
    drain();
    for (int b = 0; b < BANKS; b++) begin
      int span;
      span = taken_cycle[b][first[b] + count - 1] - taken_cycle[b][first[b]] + 1;
      $display("lane %0d: %0d repeats in %0d cycles", b, count, span);
      if (span != count) begin
        fail($sformatf("lane %0d took %0d cycles for %0d repeats", b, span, count));
      end
    end
    end_chunk();
  endtask

  // One code in sixteen is new and both banks run at full rate, so every bank must find
  // idle SRAM cycles for its window writes without starving the other bank.
  task automatic test_mixed();
    logic [CODE_W-1:0] known [BANKS][$];
    int                first [BANKS];
    int                count = 2000;
    int                salt = 5000;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 64; i++) begin
        known[b].push_back(code_for(b, i, i % 32, salt));
        send(b, known[b][i]);
        salt++;
      end
    end
    drain();
    for (int b = 0; b < BANKS; b++) begin
      first[b] = taken_count[b];
      for (int i = 0; i < count; i++) begin
        if ($urandom_range(15) == 0) begin
          known[b].push_back(code_for(b, $urandom_range(255), $urandom_range(31), salt));
          send(b, known[b][$]);
          salt++;
        end else begin
          send(b, known[b][$urandom_range(known[b].size() - 1)]);
        end
      end
    end
    drain();
    for (int b = 0; b < BANKS; b++) begin
      int  span;
      real rate;
      span = taken_cycle[b][first[b] + count - 1] - taken_cycle[b][first[b]] + 1;
      rate = real'(count) / real'(span);
      $display("lane %0d: %0d codes, one in sixteen new, in %0d cycles (%0.3f per cycle)",
               b, count, span, rate);
      if (rate < MIXED_RATE) begin
        fail($sformatf("lane %0d: %0.3f codes per cycle, expected at least %0.2f", b, rate, MIXED_RATE));
      end
    end
    end_chunk();
  endtask

  // Record lanes held off for 1, 2, 3 and many cycles, then random ready, under mixed traffic.
  task automatic test_stalls();
    int stalls [5] = '{1, 2, 3, 60, 7};
    for (int round = 0; round < 5; round++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < 80; i++) begin
          send(b, code_for(b, ((i % 50) * 7) % 24, (i % 50 + round) % 32, 300 + (i % 50) + 100 * round));
        end
      end
      wait_cycles(20);
      stall_until[0] = cycle + stalls[round];
      wait_cycles(8);
      stall_until[1] = cycle + stalls[round];
      wait_cycles(stalls[round] + 4);
      stall_until[0] = cycle + stalls[round];
      stall_until[1] = cycle + stalls[round];
      if (round == 4) begin
        ready_percent = 40;
      end
      end_chunk();
    end
    ready_percent = 100;
  endtask

  // An entry written 256 chunks earlier must not match after the epoch wraps.
  task automatic test_wrap();
    logic [CODE_W-1:0] stale [2];
    stale[0] = code_for(1, 33, 9, 77);
    stale[1] = code_for(1, 33, 9, 78);
    send(1, stale[0]);
    send(1, stale[1]);
    end_chunk();
    for (int i = 1; i < (1 << EPOCH_W); i++) begin
      if (i == 128) begin
        send(0, code_for(0, 33, 9, 79));
        send(1, code_for(1, 34, 9, 80));
      end
      end_chunk();
    end
    pinned[stale[1]] = 0;
    pinned[stale[0]] = 1;
    send(1, stale[1]);
    send(1, stale[0]);
    send(1, stale[1]);
    end_chunk();
  endtask

  // Small code pools, so that sets fill and codes repeat while in flight.
  task automatic test_random();
    logic [CODE_W-1:0] pool [BANKS][64];
    for (int chunk = 0; chunk < 4; chunk++) begin
      gap_percent = (chunk % 2) * 30;
      ready_percent = 100 - 20 * chunk;
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < 64; i++) begin
          pool[b][i] = code_for(b, $urandom_range(11), $urandom_range(31), $urandom_range(65535));
        end
      end
      for (int i = 0; i < 600; i++) begin
        for (int b = 0; b < BANKS; b++) begin
          if ($urandom_range(9) == 0) begin
            idle(b, $urandom_range(3));
          end
          send(b, pool[b][$urandom_range(63)]);
        end
      end
      end_chunk();
    end
    gap_percent = 0;
    ready_percent = 100;
  endtask

  // MAIN
  initial begin
    string test;
    int    seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "directed";
    end

    if (test == "directed") begin
      test_directed();
    end else begin
      reset_slice();
      if (test == "burst") begin
        test_burst();
      end else if (test == "sustained") begin
        test_sustained();
      end else if (test == "mixed") begin
        test_mixed();
      end else if (test == "stalls") begin
        test_stalls();
      end else if (test == "wrap") begin
        test_wrap();
      end else if (test == "random") begin
        test_random();
      end else begin
        fail($sformatf("unknown test %s", test));
      end
    end

    $display("test %s: %0d records, %0d new, %0d overflow, %0d epoch advances",
             test, records_seen, new_seen, overflow_seen, advances);
    if (errors == 0 && records_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 1.0);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
