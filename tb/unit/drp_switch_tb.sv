`timescale 1ns/1ps
// Unit testbench of the front-end switch with a credited beat source and eight credited slice bank models.
module drp_switch_tb;
  import drp_pkg::*;

  localparam int ITEM_W = CODE_W + ROW_W;
  localparam int RING = 256;                       // expected entries per lane and bank
  localparam int AGE_LIMIT = 5000;                 // cycles a code may wait before it counts as starved

  // CLOCK AND RESET
  real  period_ns;
  logic core_clk;
  logic core_rst;
  int   cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic                      beat_valid;
  logic [LANES*CODE_W-1:0]   beat_code;
  logic [LANES-1:0]          beat_keep;
  logic [BEAT_W-1:0]         beat_index;
  logic                      beat_credit;
  logic [QUEUES-1:0]         xbar_valid;
  logic [QUEUES*CODE_W-1:0]  xbar_code;
  logic [QUEUES*ROW_W-1:0]   xbar_row;
  logic [QUEUES-1:0]         xbar_credit;
  logic                      scan_en;
  logic [SWITCH_CHAINS-1:0]  scan_in;
  logic [SWITCH_CHAINS-1:0]  scan_out;

  drp_switch dut (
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
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ERRORS
  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // HASH
  function automatic logic [2:0] bank_of(input logic [CODE_W-1:0] code);
    logic [15:0] hash;
    hash = drp_hash(code);
    return {hash[6:5], hash[7]};
  endfunction

  function automatic logic [CODE_W-1:0] code_for(input int bank);
    logic [CODE_W-1:0] code;
    code = $urandom;
    while (bank_of(code) != 3'(bank)) begin
      code = $urandom;
    end
    return code;
  endfunction

  // EXPECTED CODES PER LANE AND BANK
  logic [ITEM_W-1:0] expected [LANES*QUEUES][RING];
  int                sent_at [LANES*QUEUES][RING];
  int                write_at [LANES*QUEUES];
  int                read_at [LANES*QUEUES];
  int                outstanding;
  int                delivered;
  int                delivered_before;
  int                max_age;

  // SOURCE SETTINGS
  localparam int CODES_UNIFORM = 0;
  localparam int CODES_HOT = 1;                    // lanes in hot_lanes send to hot_bank
  localparam int CODES_OWN_BANK = 2;               // lane l sends to bank l

  int               beats_left;
  int               code_mode;
  int               hot_bank;
  logic [LANES-1:0] hot_lanes;
  logic [LANES-1:0] keep_mask;                     // lanes that may be kept
  int               keep_random;                   // keep a random nonzero subset of keep_mask
  int               idle_percent;

  // BEAT SOURCE
  // The source adds a returned credit in the cycle it is captured, which is the shortest loop the
  // top can build.
  int   source_credits;
  logic credit_seen;
  logic credit_late;
  bit   source_lag;                                // add a returned credit one cycle after capture
  int   beat_number;

  always @(posedge core_clk) begin
    int               available;
    logic [LANES-1:0] keep;
    logic [CODE_W-1:0] code;
    int               queue;
    if (core_rst) begin
      beat_valid <= 1'b0;
      credit_seen <= 1'b0;
      credit_late <= 1'b0;
      source_credits = BEAT_FIFO_DEPTH;
    end else begin
      credit_seen <= beat_credit;
      credit_late <= credit_seen;
      available = source_credits + (source_lag ? int'(credit_late) : int'(credit_seen));
      if (available > BEAT_FIFO_DEPTH) begin
        fail("more beat credits returned than beats sent");
      end
      beat_valid <= 1'b0;
      if (beats_left > 0 && available > 0 && int'($urandom % 100) >= idle_percent) begin
        keep = keep_mask;
        if (keep_random != 0) begin
          keep = LANES'($urandom) & keep_mask;
          while (keep == '0) begin
            keep = LANES'($urandom) & keep_mask;
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (code_mode == CODES_OWN_BANK) begin
            code = code_for(lane);
          end else if (code_mode == CODES_HOT && hot_lanes[lane]) begin
            code = code_for(hot_bank);
          end else begin
            code = $urandom;
          end
          beat_code[CODE_W*lane +: CODE_W] <= code;
          if (keep[lane]) begin
            queue = QUEUES * lane + int'(bank_of(code));
            if (write_at[queue] - read_at[queue] >= RING) begin
              fail("testbench expected ring full");
            end
            expected[queue][write_at[queue] % RING] = {code, BEAT_W'(beat_number), 3'(lane)};
            sent_at[queue][write_at[queue] % RING] = cycle;
            write_at[queue]++;
            outstanding++;
          end
        end
        beat_valid <= 1'b1;
        beat_keep <= keep;
        beat_index <= BEAT_W'(beat_number);
        beat_number++;
        beats_left--;
        available--;
      end
      source_credits = available;
    end
  end

  // SLICE BANK MODELS
  // Each bank registers its input, queues it in a FIFO of the credited depth, drains at a set rate,
  // and returns a registered credit through an optional delay line.
  int                drain_percent [QUEUES];
  int                credit_delay [QUEUES];
  logic [QUEUES-1:0] slice_in_valid;
  int                slice_count [QUEUES];
  logic [QUEUES-1:0] slice_credit;
  logic [31:0]       credit_line [QUEUES];
  int                in_flight [QUEUES];

  always @(posedge core_clk) begin
    logic drain;
    for (int bank = 0; bank < QUEUES; bank++) begin
      if (core_rst) begin
        slice_in_valid[bank] <= 1'b0;
        slice_count[bank] = 0;
        slice_credit[bank] <= 1'b0;
        credit_line[bank] <= '0;
        in_flight[bank] = 0;
      end else begin
        in_flight[bank] = in_flight[bank] + int'(xbar_valid[bank]) - int'(xbar_credit[bank]);
        if (in_flight[bank] > XBAR_FIFO_DEPTH) begin
          fail($sformatf("bank %0d holds %0d codes against %0d credits", bank, in_flight[bank], XBAR_FIFO_DEPTH));
        end
        if (slice_in_valid[bank]) begin
          slice_count[bank]++;
        end
        if (slice_count[bank] > XBAR_FIFO_DEPTH) begin
          fail($sformatf("bank %0d input FIFO overflow", bank));
        end
        drain = slice_count[bank] > 0 && int'($urandom % 100) < drain_percent[bank];
        if (drain) begin
          slice_count[bank]--;
        end
        slice_credit[bank] <= drain;
        credit_line[bank] <= {credit_line[bank][30:0], slice_credit[bank]};
        slice_in_valid[bank] <= xbar_valid[bank];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < QUEUES; bank++) begin
      xbar_credit[bank] = credit_delay[bank] == 0 ? slice_credit[bank] : credit_line[bank][credit_delay[bank] - 1];
    end
  end

  // SCOREBOARD AT THE SWITCH OUTPUTS
  // The code and row outputs of a bank must hold while its valid is low.
  logic [ITEM_W-1:0] held_out [QUEUES];
  logic [QUEUES-1:0] held_seen;
  logic              checking;
  int   window_start;
  int   window_codes;
  int   lane_codes [LANES];
  int   first_out_cycle;

  always @(posedge core_clk) begin
    logic [CODE_W-1:0] code;
    logic [ROW_W-1:0]  row;
    int                queue;
    int                age;
    if ($isunknown(xbar_valid) || $isunknown(beat_credit) || $isunknown(scan_out)) begin
      if (!core_rst) begin
        fail("control output unknown");
      end
    end
    for (int bank = 0; bank < QUEUES; bank++) begin
      if (checking && xbar_valid[bank] === 1'b1) begin
        code = xbar_code[CODE_W*bank +: CODE_W];
        row = xbar_row[ROW_W*bank +: ROW_W];
        queue = QUEUES * int'(row[2:0]) + bank;
        delivered++;
        window_codes++;
        lane_codes[row[2:0]]++;
        if (first_out_cycle < 0) begin
          first_out_cycle = cycle;
        end
        if (bank_of(code) != 3'(bank)) begin
          fail($sformatf("code %h on bank %0d, hash names bank %0d", code, bank, bank_of(code)));
        end else if (read_at[queue] == write_at[queue]) begin
          fail($sformatf("code %h row %0d on bank %0d was not expected", code, row, bank));
        end else if (expected[queue][read_at[queue] % RING] != {code, row}) begin
          fail($sformatf("bank %0d lane %0d: got code %h row %0d, expected code %h row %0d", bank, row[2:0],
                         code, row, expected[queue][read_at[queue] % RING][ITEM_W-1 -: CODE_W],
                         expected[queue][read_at[queue] % RING][ROW_W-1:0]));
          read_at[queue]++;
          outstanding--;
        end else begin
          age = cycle - sent_at[queue][read_at[queue] % RING];
          if (age > max_age) begin
            max_age = age;
          end
          read_at[queue]++;
          outstanding--;
        end
      end
    end
    for (int bank = 0; bank < QUEUES; bank++) begin
      if (!checking) begin
        held_seen[bank] <= 1'b0;
      end else if (xbar_valid[bank] === 1'b1) begin
        held_out[bank] <= {xbar_code[CODE_W*bank +: CODE_W], xbar_row[ROW_W*bank +: ROW_W]};
        held_seen[bank] <= 1'b1;
      end else if (held_seen[bank] && held_out[bank] !== {xbar_code[CODE_W*bank +: CODE_W], xbar_row[ROW_W*bank +: ROW_W]}) begin
        fail($sformatf("bank %0d output changed while not valid", bank));
      end
    end
    for (int waiting = 0; waiting < LANES * QUEUES; waiting++) begin
      if (read_at[waiting] != write_at[waiting] && cycle - sent_at[waiting][read_at[waiting] % RING] > AGE_LIMIT) begin
        fail($sformatf("lane %0d bank %0d starved for %0d cycles", waiting / QUEUES, waiting % QUEUES, AGE_LIMIT));
        sent_at[waiting][read_at[waiting] % RING] = cycle;
      end
    end
  end

  // TEST CONTROL
  task automatic set_slices(input int percent, input int delay);
    for (int bank = 0; bank < QUEUES; bank++) begin
      drain_percent[bank] = percent;
      credit_delay[bank] = delay;
    end
  endtask

  task automatic set_source(input int mode, input logic [LANES-1:0] mask, input int random_keep, input int idle);
    code_mode = mode;
    keep_mask = mask;
    keep_random = random_keep;
    idle_percent = idle;
  endtask

  task automatic clear_scoreboard();
    for (int queue = 0; queue < LANES * QUEUES; queue++) begin
      write_at[queue] = 0;
      read_at[queue] = 0;
    end
    outstanding = 0;
  endtask

  // The source may start at the first edge that samples the reset low, so its first beat reaches the
  // switch in the second cycle after the release.
  task automatic apply_reset(input int cycles, input int beats_after);
    core_rst = 1'b1;
    checking = 1'b0;
    beats_left = 0;
    repeat (cycles) @(posedge core_clk);
    clear_scoreboard();
    #(period_ns / 4.0);
    core_rst = 1'b0;
    beats_left = beats_after;
    @(posedge core_clk);
    #(period_ns / 4.0);
    checking = 1'b1;
  endtask

  // Sends the beats and waits until every code has come out and every credit has come back.
  task automatic run_beats(input string name, input int beats);
    int limit;
    beats_left = beats_left + beats;
    limit = 200 * beats + 2000;
    while ((beats_left > 0 || outstanding > 0) && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (limit == 0) begin
      fail($sformatf("%s: %0d codes still queued at the time limit", name, outstanding));
    end
    repeat (48) @(posedge core_clk);
    for (int bank = 0; bank < QUEUES; bank++) begin
      if (in_flight[bank] != 0) begin
        fail($sformatf("%s: bank %0d has %0d credits missing", name, bank, in_flight[bank]));
      end
    end
    $display("%s: done, %0d codes checked so far, longest wait %0d cycles", name, delivered, max_age);
  endtask

  // Measures delivered codes per cycle over a window after the pools have filled.
  task automatic measure(input string name, input int warm_cycles, input int window_cycles, output real rate);
    beats_left = 1 << 30;
    repeat (warm_cycles) @(posedge core_clk);
    window_codes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_codes[lane] = 0;
    end
    window_start = cycle;
    repeat (window_cycles) @(posedge core_clk);
    rate = real'(window_codes) / real'(cycle - window_start);
    beats_left = 0;
    $display("%s: %0.3f codes per cycle over %0d cycles", name, rate, window_cycles);
    run_beats({name, " drain"}, 0);
  endtask

  // TESTS
  task automatic test_latency();
    int sent_cycle;
    set_slices(100, 0);
    set_source(CODES_UNIFORM, 8'b0000_0100, 0, 0);
    first_out_cycle = -1;
    beats_left = 1;
    @(posedge core_clk);
    while (beat_valid !== 1'b1) begin
      @(posedge core_clk);
    end
    sent_cycle = cycle;
    run_beats("latency", 0);
    $display("latency: beat port to slice input register %0d cycles", first_out_cycle - sent_cycle);
    if (first_out_cycle - sent_cycle != 6) begin
      fail($sformatf("latency %0d cycles, planned 6", first_out_cycle - sent_cycle));
    end
  endtask

  task automatic test_first_beat();
    set_slices(100, 0);
    set_source(CODES_UNIFORM, '1, 0, 0);
    delivered_before = delivered;
    apply_reset(8, 4);
    run_beats("first beats after reset", 0);
    if (delivered - delivered_before != 4 * LANES) begin
      fail("beats sent straight after reset were lost");
    end
  endtask

  task automatic test_directed();
    real rate;
    test_latency();

    set_slices(100, 0);
    set_source(CODES_OWN_BANK, '1, 0, 0);
    measure("lane l to bank l", 500, 4000, rate);
    if (rate < 7.9) begin
      fail($sformatf("one bank per lane gave %0.3f codes per cycle", rate));
    end

    hot_bank = 5;
    hot_lanes = '1;
    set_source(CODES_HOT, 8'b0001_0000, 0, 0);
    measure("one lane to one bank", 500, 4000, rate);
    if (rate < 0.99) begin
      fail($sformatf("back-to-back reads of one queue gave %0.3f codes per cycle", rate));
    end

    set_source(CODES_HOT, '1, 0, 0);
    run_beats("all lanes to one bank", 600);

    // Every lane keeps a backlog for one slow bank, and must get an even share of it.
    set_slices(100, 0);
    drain_percent[hot_bank] = 35;
    credit_delay[hot_bank] = 5;
    measure("all lanes to one slow bank", 3000, 8000, rate);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_codes[lane] * LANES * 10 < window_codes * 8 || lane_codes[lane] * LANES * 10 > window_codes * 12) begin
        fail($sformatf("lane %0d got %0d of %0d codes on one bank", lane, lane_codes[lane], window_codes));
      end
    end

    hot_bank = 2;
    hot_lanes = 8'b1000_0001;
    set_slices(40, 3);
    set_source(CODES_HOT, '1, 1, 0);
    run_beats("two lanes to a slow bank", 1500);

    set_slices(100, 0);
    set_source(CODES_UNIFORM, '1, 1, 60);
    run_beats("sparse beats", 1500);

    test_first_beat();
  endtask

  task automatic test_random();
    for (int round = 0; round < 6; round++) begin
      for (int bank = 0; bank < QUEUES; bank++) begin
        drain_percent[bank] = 30 + int'($urandom % 71);
        credit_delay[bank] = int'($urandom % 12);
      end
      hot_bank = int'($urandom % QUEUES);
      hot_lanes = LANES'($urandom);
      set_source(int'($urandom % 2), '1, int'($urandom % 2), int'($urandom % 30));
      run_beats($sformatf("random round %0d", round), 600);
    end

    // Reset in the middle of traffic, then run again from a clean state.
    set_slices(70, 2);
    set_source(CODES_UNIFORM, '1, 1, 0);
    beats_left = 1 << 30;
    repeat (300 + int'($urandom % 50)) @(posedge core_clk);
    apply_reset(6, 0);
    set_slices(100, 0);
    run_beats("after reset in traffic", 800);
  endtask

  task automatic test_throughput();
    real rate;
    int  delay;
    delay = 0;
    if ($value$plusargs("credit_delay=%d", delay)) begin
      $display("slice credits returned %0d cycles late", delay);
    end
    set_slices(100, delay);
    set_source(CODES_UNIFORM, '1, 0, 0);
    measure("uniform codes", 2000, 20000, rate);
    if (rate < 7.2) begin
      fail($sformatf("sustained %0.3f codes per cycle is under 7.2", rate));
    end
  endtask

  // MAIN
  string test;
  int    seed;

  initial begin
    errors = 0;
    delivered = 0;
    max_age = 0;
    cycle = 0;
    beats_left = 0;
    beat_number = 0;
    first_out_cycle = -1;
    hot_bank = 0;
    hot_lanes = '0;
    checking = 1'b0;
    core_rst = 1'b1;
    set_slices(100, 0);
    set_source(CODES_UNIFORM, '1, 0, 0);
    clear_scoreboard();
    held_seen = '0;
    source_lag = $test$plusargs("source_lag");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "directed";
    end

    apply_reset(10, 0);
    repeat (4) @(posedge core_clk);

    if (test == "directed") begin
      test_directed();
    end else if (test == "random") begin
      test_random();
    end else if (test == "throughput") begin
      test_throughput();
    end else begin
      fail({"unknown test ", test});
    end

    if (delivered == 0) begin
      fail("no code was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * 400000.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
