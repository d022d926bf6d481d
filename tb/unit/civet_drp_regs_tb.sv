// Directed check of the top's register block, chunk sequencing and record lanes.
`timescale 1ns/1ps
module civet_drp_regs_tb;
  import drp_pkg::*;

  // CLOCKS
  // cfg_clk toggles on every core_clk rising edge, so its rising edges line up
  // with every second core_clk edge in the same time step.

  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  int unsigned cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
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
  logic [LANES-1:0]          m_rec_ready = '0;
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

  civet_drp dut (.*);

  // CHECK HELPERS

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endtask

  task automatic expect_equal(input string what, input longint unsigned seen, input longint unsigned wanted);
    if (seen != wanted) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
    end
  endtask

  // AXI4-LITE MASTER
  // Inputs change at cfg_clk falling edges. A handshake is taken as done when
  // valid and ready are both high at a falling edge, since it then completes
  // on the following rising edge.

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, output logic [1:0] resp);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit aw_fire;
    bit w_fire;
    @(negedge cfg_clk);
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = (order != 2);
    s_axil_wvalid = (order != 1);
    while (!(aw_done && w_done)) begin
      aw_fire = s_axil_awvalid & s_axil_awready;
      w_fire = s_axil_wvalid & s_axil_wready;
      @(negedge cfg_clk);
      if (aw_fire) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
        if (!w_done && !s_axil_wvalid) s_axil_wvalid = 1'b1;
      end
      if (w_fire) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
        if (!aw_done && !s_axil_awvalid) s_axil_awvalid = 1'b1;
      end
    end
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) @(negedge cfg_clk);
    resp = s_axil_bresp;
    @(negedge cfg_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge cfg_clk);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready) @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid) @(negedge cfg_clk);
    data = s_axil_rdata;
    resp = s_axil_rresp;
    @(negedge cfg_clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, 0, resp);
    expect_equal($sformatf("BRESP of write to 0x%03h", addr), resp, 2'b00);
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    expect_equal($sformatf("RRESP of read of 0x%03h", addr), resp, 2'b00);
  endtask

  task automatic read_counter(input logic [11:0] addr, output longint unsigned value);
    logic [31:0] low;
    logic [31:0] high;
    read_ok(addr, low);
    read_ok(addr + 12'h4, high);
    value = {high, low};
  endtask

  // STREAM SOURCE
  // Each queued beat is presented at a core_clk falling edge and held until
  // the ready seen at a falling edge admits it.

  typedef struct {
    logic [LANES*CODE_W-1:0] data;
    logic [LANES*4-1:0]      keep;
    logic                    last;
    int                      gap;
  } beat_t;

  beat_t beats[$];
  bit    presenting = 1'b0;
  bit    taking = 1'b0;
  int    gap_left = 0;
  int unsigned beat_in_chunk = 0;
  int unsigned accept_cycle[int unsigned];

  // expected records of the open chunk, keyed by row
  logic [CODE_W-1:0] expected_code[int unsigned];
  int unsigned       chunks_sent = 0;
  longint unsigned   codes_sent = 0;

  always @(negedge core_clk) begin
    if (taking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (&s_axis_tkeep[4*lane +: 4]) begin
          expected_code[8 * beat_in_chunk + lane] = s_axis_tdata[CODE_W*lane +: CODE_W];
          codes_sent++;
        end
      end
      accept_cycle[beat_in_chunk] = cycle;
      beat_in_chunk = s_axis_tlast ? 0 : beat_in_chunk + 1;
      if (s_axis_tlast) chunks_sent++;
      presenting = 1'b0;
      s_axis_tvalid = 1'b0;
    end
    if (!presenting && gap_left > 0) begin
      gap_left--;
    end else if (!presenting && beats.size() > 0) begin
      automatic beat_t next = beats.pop_front();
      s_axis_tdata = next.data;
      s_axis_tkeep = next.keep;
      s_axis_tlast = next.last;
      s_axis_tvalid = 1'b1;
      presenting = 1'b1;
      gap_left = next.gap;
    end
    taking = s_axis_tvalid & s_axis_tready;
  end

  // CHUNK BUILDERS

  logic [CODE_W-1:0] dictionary[64];

  function automatic logic [CODE_W-1:0] pick_code(input int spread);
    return dictionary[$urandom_range(spread - 1)];
  endfunction

  task automatic queue_chunk(input int beat_count, input int spread, input int gap, input bit sparse);
    for (int number = 0; number < beat_count; number++) begin
      beat_t beat;
      for (int lane = 0; lane < LANES; lane++) begin
        beat.data[CODE_W*lane +: CODE_W] = pick_code(spread);
        beat.keep[4*lane +: 4] = (sparse && $urandom_range(3) == 0) ? 4'h0 : 4'hF;
      end
      beat.last = (number == beat_count - 1);
      beat.gap = gap;
      beats.push_back(beat);
    end
  endtask

  // RECORD SINK
  // Every record is matched to the code sent on its row. Within a chunk a code
  // keeps its local code, new entries of a partition never share one, and at
  // chunk end each partition has handed out 0 to n-1 with no gap.

  bit checking = 1'b0;                // outputs mean nothing before the first reset has acted
  int ready_percent = 100;
  logic [LANES-1:0]  taking_record = '0;
  logic [LANES*REC_W-1:0] taken_data;
  longint unsigned   records_total = 0;
  longint unsigned   new_total = 0;
  longint unsigned   overflow_total = 0;
  int unsigned       done_pulses = 0;
  int                local_of[logic [CODE_W-1:0]];
  bit                local_used[128][int];
  int                max_latency = 0;
  logic [LANES-1:0]  held_valid = '0;
  logic [LANES*REC_W-1:0] held_data;

  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (taking_record[lane] && checking) begin
        automatic logic [REC_W-1:0] rec = taken_data[REC_W*lane +: REC_W];
        automatic logic [CODE_W-1:0] code = rec[REC_CODE_LSB +: CODE_W];
        automatic int unsigned row = rec[REC_ROW_LSB +: ROW_W];
        automatic logic [15:0] hash = drp_hash(code);
        automatic int local_code = rec[REC_LOCAL_LSB +: LOCAL_W];
        records_total++;
        if (!expected_code.exists(row)) begin
          fail($sformatf("lane %0d: record for row %0d (code 0x%08h), which is not outstanding", lane, row, code));
        end else begin
          if (expected_code[row] != code) fail($sformatf("row %0d: code 0x%08h, sent 0x%08h", row, code, expected_code[row]));
          expected_code.delete(row);
        end
        if (lane != 2 * hash[6:5] + hash[7]) fail($sformatf("code 0x%08h left on lane %0d", code, lane));
        if (rec[REC_PART_LSB +: PART_W] != hash[6:0]) fail($sformatf("code 0x%08h has partition %0d", code, rec[REC_PART_LSB +: PART_W]));
        if (rec[REC_OVERFLOW_BIT]) begin
          overflow_total++;
          if (local_code != 0 || rec[REC_NEW_BIT]) fail("overflow record with a local code or the new flag");
        end else if (rec[REC_NEW_BIT]) begin
          new_total++;
          if (local_of.exists(code)) fail($sformatf("code 0x%08h flagged new twice in a chunk", code));
          if (local_used[hash[6:0]].exists(local_code)) fail($sformatf("partition %0d gave local code %0d twice", hash[6:0], local_code));
          local_of[code] = local_code;
          local_used[hash[6:0]][local_code] = 1'b1;
        end else begin
          if (!local_of.exists(code)) fail($sformatf("code 0x%08h repeated before its new entry", code));
          else if (local_of[code] != local_code) fail($sformatf("code 0x%08h got local code %0d, first %0d", code, local_code, local_of[code]));
        end
      end
    end
    if (m_rec_chunk_done && checking) begin
      done_pulses++;
      if (expected_code.size() != 0) fail($sformatf("chunk done with %0d records missing", expected_code.size()));
      for (int part = 0; part < 128; part++) begin
        for (int number = 0; number < local_used[part].size(); number++) begin
          if (!local_used[part].exists(number)) fail($sformatf("partition %0d skipped local code %0d", part, number));
        end
        local_used[part].delete();
      end
      local_of.delete();
    end

    // a record stays until taken, and its latency counts from its first showing
    for (int lane = 0; lane < LANES; lane++) begin
      if (held_valid[lane] && core_rst_n && checking) begin
        if (!m_rec_valid[lane] || m_rec_data[REC_W*lane +: REC_W] != held_data[REC_W*lane +: REC_W]) begin
          fail($sformatf("lane %0d dropped or changed a record before it was taken", lane));
        end
      end else if (m_rec_valid[lane]) begin
        automatic int unsigned row = m_rec_data[REC_W*lane + REC_ROW_LSB +: ROW_W];
        if (accept_cycle.exists(row / 8)) begin
          automatic int latency = cycle - accept_cycle[row / 8];
          if (latency > max_latency) max_latency = latency;
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      m_rec_ready[lane] = ($urandom_range(99) < ready_percent);
    end
    taking_record = m_rec_valid & m_rec_ready;
    taken_data = m_rec_data;
    held_valid = m_rec_valid & ~m_rec_ready;
    held_data = m_rec_data;
  end

  // PHASES

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle();
    int guard = 0;
    while ((beats.size() != 0 || presenting || expected_code.size() != 0 || done_pulses < chunks_sent) && guard < 200000) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 200000) fail("stream did not drain");
    wait_cycles(40);
  endtask

  task automatic wait_ready_state();
    logic [31:0] status;
    int guard = 0;
    do begin
      read_ok(12'h008, status);
      guard++;
    end while (status[0] && guard < 1000);
    if (status[0]) fail("STATUS.CLEARING never fell");
  endtask

  // The ports go quiet four edges after the reset pin falls. Records taken
  // before then are still checked, and what was in flight is forgotten after.
  task automatic core_reset(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    if (s_axis_tready) fail("s_axis_tready high during core reset");
    if (m_rec_valid != 0) fail("m_rec_valid high during core reset");
    flush_expectations();
    core_rst_n = 1'b1;
  endtask

  task automatic flush_expectations();
    beats.delete();
    expected_code.delete();
    local_of.delete();
    for (int part = 0; part < 128; part++) local_used[part].delete();
    beat_in_chunk = 0;
    chunks_sent = 0;
    done_pulses = 0;
    codes_sent = 0;
    records_total = 0;
    new_total = 0;
    overflow_total = 0;
    presenting = 1'b0;
    taking = 1'b0;
    s_axis_tvalid = 1'b0;
  endtask

  logic [31:0]     word;
  logic [1:0]      resp;
  longint unsigned value;
  int              watchdog_done = 0;

  initial begin
    for (int index = 0; index < 64; index++) begin
      dictionary[index] = $urandom();
    end

    // reset
    wait_cycles(5);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(4);
    checking = 1'b1;
    read_ok(12'h008, word);
    if (!word[0]) fail("STATUS.CLEARING is clear right after reset");
    if (s_axis_tready) fail("s_axis_tready high before the table clear");

    // identity and decode
    read_ok(12'h000, word);
    expect_equal("ID", word, 32'h4452_5001);
    read_ok(12'h004, word);
    expect_equal("CONTROL after reset", word, 32'h1);
    axi_read(12'h038, word, resp);
    expect_equal("RRESP of 0x038", resp, 2'b10);
    expect_equal("RDATA of 0x038", word, 0);
    axi_read(12'h002, word, resp);
    expect_equal("RRESP of 0x002", resp, 2'b10);
    axi_write(12'h100, 32'hFFFF_FFFF, 4'hF, 1, resp);
    expect_equal("BRESP of write to 0x100", resp, 2'b10);
    axi_write(12'h000, 32'h0, 4'hF, 2, resp);
    expect_equal("BRESP of write to ID", resp, 2'b00);
    read_ok(12'h000, word);
    expect_equal("ID after write", word, 32'h4452_5001);
    axi_write(12'h004, 32'h0, 4'hE, 1, resp);
    read_ok(12'h004, word);
    expect_equal("CONTROL after a write without byte 0", word, 32'h1);
    wait_ready_state();

    // one code at a time meets no contention, which gives the latency
    for (int number = 0; number < 8; number++) begin
      beat_t single;
      single.data = {LANES{pick_code(64)}};
      single.keep = 32'hF << (4 * number);
      single.last = 1'b1;
      single.gap = 0;
      beats.push_back(single);
      wait_idle();
    end
    $display("latency without contention: %0d cycles", max_latency);
    if (max_latency > 15) fail($sformatf("latency %0d cycles over 15", max_latency));

    // chunks with repeats, empty lanes, idle gaps and record stalls
    ready_percent = 60;
    queue_chunk(40, 16, 0, 1'b1);
    queue_chunk(1, 4, 0, 1'b0);
    queue_chunk(25, 64, 2, 1'b1);
    begin
      beat_t empty_last;
      empty_last.data = '0;
      empty_last.keep = '0;
      empty_last.last = 1'b1;
      empty_last.gap = 0;
      beats.push_back(empty_last);
      beats.push_back(empty_last);
    end
    queue_chunk(60, 64, 0, 1'b0);
    wait_idle();

    // slow record ports push back through the switch to the stream input
    ready_percent = 15;
    queue_chunk(150, 64, 0, 1'b0);
    wait_idle();
    ready_percent = 100;
    expect_equal("chunk done pulses", done_pulses, chunks_sent);

    // statistics
    read_counter(12'h010, value);
    expect_equal("CODES", value, codes_sent);
    read_counter(12'h018, value);
    expect_equal("RECORDS", value, records_total);
    read_counter(12'h020, value);
    expect_equal("NEW", value, new_total);
    read_counter(12'h028, value);
    expect_equal("OVERFLOW", value, overflow_total);
    read_counter(12'h030, value);
    expect_equal("CHUNKS", value, chunks_sent);
    read_ok(12'h008, word);
    expect_equal("STATUS.EPOCH", word[15:8], chunks_sent % 256);
    expect_equal("STATUS flags when idle", word[2:0], 3'b000);

    // mixed TKEEP drops the lane and sets the sticky flag
    begin
      beat_t mixed;
      for (int lane = 0; lane < LANES; lane++) mixed.data[CODE_W*lane +: CODE_W] = pick_code(64);
      mixed.keep = 32'hFFFF_3FFF;
      mixed.last = 1'b1;
      mixed.gap = 0;
      beats.push_back(mixed);
    end
    wait_idle();
    read_ok(12'h00C, word);
    expect_equal("ERROR after a mixed TKEEP", word, 32'h1);
    axi_write(12'h00C, 32'h1, 4'h0, 0, resp);
    read_ok(12'h00C, word);
    expect_equal("ERROR after a write without byte 0", word, 32'h1);
    write_ok(12'h00C, 32'h1);
    read_ok(12'h00C, word);
    expect_equal("ERROR after write one to clear", word, 32'h0);

    // ENABLE holds the stream off
    write_ok(12'h004, 32'h0);
    queue_chunk(4, 64, 0, 1'b0);
    wait_cycles(50);
    if (presenting == 1'b0 || beat_in_chunk != 0) fail("beats taken with ENABLE clear");
    read_ok(12'h008, word);
    expect_equal("STATUS.IN_CHUNK with ENABLE clear", word[2], 1'b0);
    write_ok(12'h004, 32'h1);
    wait_idle();

    // CLEAR_STATS, then a core reset alone keeps CONTROL
    write_ok(12'h004, 32'h3);
    read_ok(12'h004, word);
    expect_equal("CONTROL after CLEAR_STATS", word, 32'h1);
    read_counter(12'h010, value);
    expect_equal("CODES after CLEAR_STATS", value, 0);
    read_counter(12'h030, value);
    expect_equal("CHUNKS after CLEAR_STATS", value, 0);
    write_ok(12'h004, 32'h0);
    ready_percent = 50;
    queue_chunk(30, 64, 0, 1'b0);
    write_ok(12'h004, 32'h1);
    wait_cycles(20);
    core_reset(5);
    ready_percent = 100;
    wait_cycles(3);
    if (s_axis_tready) fail("s_axis_tready high as core reset ends");
    read_ok(12'h004, word);
    expect_equal("CONTROL after core reset", word, 32'h1);
    wait_ready_state();
    read_counter(12'h010, value);
    expect_equal("CODES after core reset", value, 0);
    read_ok(12'h008, word);
    expect_equal("STATUS.EPOCH after core reset", word[15:8], 0);
    queue_chunk(20, 64, 0, 1'b1);
    wait_idle();
    read_counter(12'h010, value);
    expect_equal("CODES after reset traffic", value, codes_sent);

    // a cfg reset alone restores ENABLE and keeps the counters
    write_ok(12'h004, 32'h0);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(negedge cfg_clk);
    read_ok(12'h004, word);
    expect_equal("CONTROL after cfg reset", word, 32'h1);
    read_counter(12'h010, value);
    expect_equal("CODES after cfg reset", value, codes_sent);

    $display("records %0d, new %0d, overflow %0d, max latency %0d", records_total, new_total, overflow_total, max_latency);
    watchdog_done = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(200000.0 * period_ns);
    if (!watchdog_done) begin
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

endmodule
