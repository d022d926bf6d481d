`timescale 1ns/1ps

package civet_drp_tb_pkg;

  // SIZES AND RECORD FIELDS
  localparam int LANES = 8;
  localparam int CODE_W = 32;
  localparam int BEAT_W = 24;
  localparam int ROW_W = 27;
  localparam int LOCAL_W = 12;
  localparam int PART_W = 7;
  localparam int REC_W = 80;
  localparam int SLICES = 4;
  localparam int SLICE_PARTS = 32;
  localparam int SETS = 256;
  localparam int REC_CODE_LSB = 0;
  localparam int REC_ROW_LSB = 32;
  localparam int REC_LOCAL_LSB = 59;
  localparam int REC_PART_LSB = 71;
  localparam int REC_NEW_BIT = 78;
  localparam int REC_OVERFLOW_BIT = 79;

  // STREAM BEATS
  typedef struct {
    logic [LANES*CODE_W-1:0] data;
    logic [LANES*4-1:0]      keep;
    logic                    last;
    int                      gap;           // idle cycles before the beat is offered
  } beat_t;

  localparam logic [31:0] ID_VALUE = 32'h44525001;
  localparam int FULL_WAYS = 4;             // ways per bank seen at the ports

  // Hash rows are typed here rather than taken from drp_pkg, so that a fault in the package
  // shows. Row j gives hash bit j.
  localparam logic [CODE_W-1:0] HASH_ROWS [16] = '{
    32'h1d500001, 32'h64860003, 32'hfc340007, 32'h7e63000e,
    32'h46940019, 32'hdbb00020, 32'hbdd8006b, 32'h2b7200c2,
    32'h8fe10100, 32'hdea903bb, 32'h3b1307e6, 32'hfa700dc6,
    32'h4e4c1b2f, 32'h4dbd3ced, 32'hccb76032, 32'h998dd1c1
  };
  localparam int MAX_LOCAL = 1 << LOCAL_W;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_CODES_LO = 12'h010;
  localparam logic [11:0] REG_CHUNKS_HI = 12'h034;

  // HASH FIELDS
  function automatic logic [15:0] code_hash(logic [CODE_W-1:0] code);
    logic [15:0] hash;
    for (int row = 0; row < 16; row++) begin
      hash[row] = ^(code & HASH_ROWS[row]);
    end
    return hash;
  endfunction

  function automatic int record_lane(logic [CODE_W-1:0] code);
    logic [15:0] hash;
    hash = code_hash(code);
    return int'({hash[6:5], hash[7]});
  endfunction

  function automatic logic [15:0] lane_hash_bits(int lane);
    logic [2:0] global_bank;
    global_bank = 3'(lane);
    return {8'h00, global_bank[0], global_bank[2:1], 5'h00};
  endfunction

  // Bits 15:0 of the code enter the matrix unit lower triangular, so setting them one at a time
  // from bit 0 reaches any hash for any choice of bits 31:16.
  function automatic logic [CODE_W-1:0] code_with_hash(logic [15:0] target);
    logic [CODE_W-1:0] code;
    code = {16'($urandom()), 16'h0000};
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if ((^(code & HASH_ROWS[bit_index])) != target[bit_index]) begin
        code[bit_index] = ~code[bit_index];
      end
    end
    return code;
  endfunction

  // CODE SOURCE
  class code_source;
    bit used [logic [CODE_W-1:0]];
    logic [CODE_W-1:0] by_lane [LANES][$];

    function void new_chunk();
      used.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        by_lane[lane].delete();
      end
    endfunction

    // Returns a code not yet used in the chunk whose hash matches value under mask.
    function logic [CODE_W-1:0] fresh(logic [15:0] mask, logic [15:0] value);
      logic [CODE_W-1:0] code;
      logic [15:0] target;
      do begin
        target = (16'($urandom()) & ~mask) | (value & mask);
        code = code_with_hash(target);
      end while (used.exists(code));
      used[code] = 1'b1;
      by_lane[record_lane(code)].push_back(code);
      return code;
    endfunction

    function logic [CODE_W-1:0] fresh_on_lane(int lane);
      return fresh(16'h00E0, lane_hash_bits(lane));
    endfunction

    function logic [CODE_W-1:0] fresh_in_set(int lane, int set);
      logic [15:0] value;
      value = lane_hash_bits(lane);
      value[15:8] = 8'(set);
      return fresh(16'hFFE0, value);
    endfunction

    function logic [CODE_W-1:0] fresh_in_partition(int partition, int bank);
      logic [15:0] value;
      value = {8'h00, 1'(bank), 7'(partition)};
      return fresh(16'h00FF, value);
    endfunction

    function logic [CODE_W-1:0] repeat_on_lane(int lane);
      return by_lane[lane][$urandom_range(by_lane[lane].size() - 1)];
    endfunction

    function logic [CODE_W-1:0] draw_on_lane(int lane, int new_in_16);
      if ($urandom_range(15) < new_in_16 || by_lane[lane].size() == 0) begin
        return fresh_on_lane(lane);
      end
      return repeat_on_lane(lane);
    endfunction

    // One occurrence of the sustained workload: the bank is drawn first, then the code is
    // new with probability new_in_16 / 16 or when the bank has no code yet.
    function logic [CODE_W-1:0] draw(int new_in_16);
      int lane;
      lane = $urandom_range(LANES - 1);
      if ($urandom_range(15) < new_in_16 || by_lane[lane].size() == 0) begin
        return fresh_on_lane(lane);
      end
      return repeat_on_lane(lane);
    endfunction

    // Codes drawn from a few sets of a few lanes, so that sets fill and overflow.
    function logic [CODE_W-1:0] draw_narrow(int new_in_16);
      int lane;
      int set;
      lane = $urandom_range(1);
      set = $urandom_range(2);
      if ($urandom_range(15) < new_in_16 || by_lane[lane].size() == 0) begin
        return fresh_in_set(lane, set);
      end
      return repeat_on_lane(lane);
    endfunction
  endclass

  // EXPECTED STATE OF ONE CHUNK
  class chunk_context;
    int beats;                                  // beats accepted
    bit closed;                                 // TLAST accepted
    int kept;                                   // kept codes accepted
    logic [CODE_W-1:0] pending_code [int];      // row index -> code not yet delivered
    longint pending_cycle [int];                // row index -> accepting cycle
    int local_of [logic [CODE_W-1:0]];          // code -> local code, -1 for overflow
    int set_fill [int];                         // lane * 256 + set -> codes holding a way
    int partition_count [int];                  // partition -> local codes handed out
    bit local_used [int];                       // partition * 4096 + local code
    int last_row [int];                         // record lane * 8 + input lane -> row index
    int last_new_local [int];                   // record lane * 128 + partition -> local code
  endclass

endpackage

module civet_drp_tb;
  import civet_drp_tb_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real period_ns = 0.909;
  real fall_offset_ns = 0.3;
  real drive_delay_ns = 0.18;

  // STREAM INPUT
  logic [LANES*CODE_W-1:0] s_axis_tdata = '0;
  logic [LANES*4-1:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;

  // RECORD LANES
  logic [LANES*REC_W-1:0] m_rec_data;
  logic [LANES-1:0] m_rec_valid;
  logic [LANES-1:0] m_rec_ready = '1;
  logic m_rec_chunk_done;

  // REGISTER BLOCK
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  // SCAN
  logic scan_en = 1'b0;
  logic [drp_pkg::ALL_CHAINS-1:0] scan_in = '0;
  logic [drp_pkg::ALL_CHAINS-1:0] scan_out;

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

  // RUN CONTROL
  string test_name = "";
  int seed = 1;
  int error_count = 0;
  longint watchdog_cycles = 400000;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // CLOCK GENERATION
  // cfg_clk toggles on every core_clk rise in the same time step, so both rising edges coincide
  // and neither clock sees the other's flops update first.
  initial begin
    int period_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = int'(period_ns * 1000.0);
    low_ps = period_ps / 2;
    fall_offset_ns = period_ns / 3.0;
    drive_delay_ns = period_ns / 5.0;
    forever begin
      #(low_ps / 1000.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #((period_ps - low_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // A reset falls between edges. The handshake outputs are cleared at the fourth edge, so they
  // must read low from the fifth, where the logic is reset and the scoreboard drops its state.
  localparam int QUIET_EDGE = 5;
  localparam int RESET_EDGE = 5;

  // SCOREBOARD STATE
  longint cycle = 0;                      // core edge number, advanced after every edge
  int core_low_edges = 0;                 // core edges seen with core_rst_n low
  int cfg_low_edges = 0;
  bit core_started = 1'b0;                // initial reset has acted
  bit cfg_started = 1'b0;
  int core_resets = 0;
  int cfg_resets = 0;

  chunk_context contexts [int];
  int accept_chunk = 0;
  int done_chunk = 0;
  int outstanding = 0;

  longint expected_codes = 0;
  longint expected_records = 0;
  longint expected_new = 0;
  longint expected_overflow = 0;
  longint expected_chunks = 0;
  int epoch = 0;
  bit error_mixed = 1'b0;
  bit expected_enable = 1'b1;
  longint enable_off_cycle = 0;
  bit control_write_active = 1'b0;
  longint history [7][256];
  longint enable_touch = -100;            // last cycle a write could change ENABLE
  longint stats_touch = -100;             // last cycle a write could clear the counters
  longint error_touch = -100;             // last cycle a write could clear ERROR
  longint write_accept_cycle = 0;
  longint write_response_cycle = 0;

  longint first_accept_cycle = -1;
  longint last_done_cycle = -1;
  longint codes_total = 0;
  longint new_total = 0;
  longint overflow_total = 0;
  int max_latency = 0;
  int latency_samples = 0;

  bit awaiting_first_ready = 1'b0;
  int first_ready_events = 0;
  int first_ready_with_beat = 0;

  bit record_pending [LANES];
  logic [REC_W-1:0] record_held [LANES];

  // queue fairness: input lane -> record lane whose queue it keeps full, or -1
  int backlog_lane [LANES];
  int side_latency_limit = 0;
  int side_latency_max = 0;

  // reset replay: record and beat events counted from the first s_axis_tready after a core reset
  bit replay_on = 1'b0;
  int replay_pass = 0;
  longint replay_start = -1;
  longint replay_event [2][$];
  logic [REC_W-1:0] replay_record [2][$];

  // reset phases hit
  bit core_phase [8];
  bit cfg_phase [8];

  // STREAM AND READY DRIVERS
  beat_t beat_queue [$];
  beat_t current_beat;
  bit have_beat = 1'b0;
  int gap_left = 0;
  int ready_percent = 100;
  int stall_left [LANES];

  function automatic chunk_context context_of(int chunk);
    if (!contexts.exists(chunk)) begin
      contexts[chunk] = new();
    end
    return contexts[chunk];
  endfunction

  function automatic void wipe_core_state();
    contexts.delete();
    accept_chunk = 0;
    done_chunk = 0;
    outstanding = 0;
    expected_codes = 0;
    expected_records = 0;
    expected_new = 0;
    expected_overflow = 0;
    expected_chunks = 0;
    epoch = 0;
    error_mixed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      record_pending[lane] = 1'b0;
    end
    awaiting_first_ready = 1'b1;
    core_resets++;
  endfunction

  // RECORD CHECK
  function automatic void check_record(int lane, logic [REC_W-1:0] record);
    chunk_context expected;
    logic [CODE_W-1:0] code;
    logic [15:0] hash;
    int row;
    int local_code;
    int partition;
    bit is_new;
    bit is_overflow;
    int input_lane;
    int set_key;
    int order_key;
    int latency;
    string where;

    code = record[REC_CODE_LSB +: CODE_W];
    row = int'(record[REC_ROW_LSB +: ROW_W]);
    local_code = int'(record[REC_LOCAL_LSB +: LOCAL_W]);
    partition = int'(record[REC_PART_LSB +: PART_W]);
    is_new = record[REC_NEW_BIT];
    is_overflow = record[REC_OVERFLOW_BIT];
    hash = code_hash(code);
    input_lane = row % LANES;
    where = $sformatf("lane %0d chunk %0d code %08h row %0d", lane, done_chunk, code, row);

    expected_records++;
    expected_new += is_new;
    expected_overflow += is_overflow;
    new_total += is_new;
    overflow_total += is_overflow;

    if (record_lane(code) != lane) begin
      fail($sformatf("%s: record on the wrong lane, hash names lane %0d", where, record_lane(code)));
    end
    if (partition != int'(hash[6:0])) begin
      fail($sformatf("%s: partition %0d, expected %0d", where, partition, hash[6:0]));
      partition = int'(hash[6:0]);
    end

    expected = context_of(done_chunk);
    if (!expected.pending_code.exists(row)) begin
      fail($sformatf("%s: no kept code of this chunk waits for this row", where));
      return;
    end
    if (expected.pending_code[row] != code) begin
      fail($sformatf("%s: row carries code %08h", where, expected.pending_code[row]));
    end
    latency = int'(cycle - 1 - expected.pending_cycle[row]);
    if (latency > max_latency) begin
      max_latency = latency;
    end
    latency_samples++;
    if (backlog_lane[input_lane] >= 0 && lane != backlog_lane[input_lane]) begin
      if (latency > side_latency_max) begin
        side_latency_max = latency;
      end
      if (side_latency_limit > 0 && latency > side_latency_limit) begin
        fail($sformatf("%s: %0d cycles from its beat while input lane %0d kept the queue of lane %0d full", where,
                       latency, input_lane, backlog_lane[input_lane]));
      end
    end
    expected.pending_code.delete(row);
    expected.pending_cycle.delete(row);
    outstanding--;

    order_key = lane * LANES + input_lane;
    if (expected.last_row.exists(order_key) && expected.last_row[order_key] >= row) begin
      fail($sformatf("%s: follows row %0d of the same input lane", where, expected.last_row[order_key]));
    end
    expected.last_row[order_key] = row;

    if (!expected.local_of.exists(code)) begin
      set_key = lane * SETS + int'(hash[15:8]);
      if (!expected.set_fill.exists(set_key)) begin
        expected.set_fill[set_key] = 0;
      end
      if (expected.set_fill[set_key] >= FULL_WAYS) begin
        if (!is_overflow || is_new || local_code != 0) begin
          fail($sformatf("%s: set %0d is full, expected overflow with local code 0, got new %0d overflow %0d local %0d",
                         where, hash[15:8], is_new, is_overflow, local_code));
        end
        expected.local_of[code] = -1;
      end else begin
        if (!is_new || is_overflow) begin
          fail($sformatf("%s: first record of the code, expected new entry, got new %0d overflow %0d (set holds %0d)",
                         where, is_new, is_overflow, expected.set_fill[set_key]));
        end
        if (expected.local_used.exists(partition * MAX_LOCAL + local_code)) begin
          fail($sformatf("%s: local code %0d of partition %0d already given to another code", where, local_code, partition));
        end
        expected.local_used[partition * MAX_LOCAL + local_code] = 1'b1;
        if (!expected.partition_count.exists(partition)) begin
          expected.partition_count[partition] = 0;
        end
        expected.partition_count[partition]++;
        expected.set_fill[set_key]++;
        expected.local_of[code] = local_code;
        order_key = lane * 128 + partition;
        if (expected.last_new_local.exists(order_key) && expected.last_new_local[order_key] >= local_code) begin
          fail($sformatf("%s: local code %0d after %0d on the same lane and partition", where, local_code,
                         expected.last_new_local[order_key]));
        end
        expected.last_new_local[order_key] = local_code;
      end
    end else if (expected.local_of[code] < 0) begin
      if (!is_overflow || is_new || local_code != 0) begin
        fail($sformatf("%s: repeat of an overflowed code, got new %0d overflow %0d local %0d", where, is_new,
                       is_overflow, local_code));
      end
    end else begin
      if (is_new || is_overflow || local_code != expected.local_of[code]) begin
        fail($sformatf("%s: repeat, expected local code %0d, got new %0d overflow %0d local %0d", where,
                       expected.local_of[code], is_new, is_overflow, local_code));
      end
    end
  endfunction

  // CHUNK END
  function automatic void end_chunk();
    chunk_context expected;
    int partition;
    expected = context_of(done_chunk);
    if (!expected.closed) begin
      fail($sformatf("m_rec_chunk_done for chunk %0d before its TLAST beat", done_chunk));
    end
    if (expected.pending_code.size() != 0) begin
      fail($sformatf("m_rec_chunk_done for chunk %0d with %0d records not delivered", done_chunk,
                     expected.pending_code.size()));
      outstanding -= expected.pending_code.size();
    end
    foreach (expected.local_used[key]) begin
      partition = key / MAX_LOCAL;
      if (key % MAX_LOCAL >= expected.partition_count[partition]) begin
        fail($sformatf("chunk %0d partition %0d: local code %0d with only %0d codes, codes are not dense", done_chunk,
                       partition, key % MAX_LOCAL, expected.partition_count[partition]));
      end
    end
    contexts.delete(done_chunk);
    done_chunk++;
    expected_chunks++;
    epoch = (epoch + 1) % 256;
    last_done_cycle = cycle;
  endfunction

  // BEAT ACCEPT
  function automatic void accept_beat();
    chunk_context expected;
    int beat_number;
    int row;
    logic [3:0] nibble;
    if (done_chunk < accept_chunk) begin
      fail($sformatf("beat accepted while chunk %0d waits for its end", done_chunk));
    end
    if (!expected_enable && !control_write_active && cycle > enable_off_cycle + 2) begin
      fail("beat accepted while CONTROL.ENABLE is 0");
    end
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
    end
    expected = context_of(accept_chunk);
    beat_number = expected.beats % (1 << BEAT_W);
    for (int lane = 0; lane < LANES; lane++) begin
      nibble = s_axis_tkeep[4*lane +: 4];
      if (nibble == 4'hF) begin
        row = beat_number * LANES + lane;
        expected.pending_code[row] = s_axis_tdata[CODE_W*lane +: CODE_W];
        expected.pending_cycle[row] = cycle;
        expected.kept++;
        outstanding++;
        expected_codes++;
        codes_total++;
      end else if (nibble != 4'h0) begin
        error_mixed = 1'b1;
      end
    end
    expected.beats++;
    if (s_axis_tlast) begin
      expected.closed = 1'b1;
      accept_chunk++;
    end
  endfunction

  function automatic void note_history();
    int slot;
    slot = int'(cycle % 256);
    history[0][slot] = expected_codes;
    history[1][slot] = expected_records;
    history[2][slot] = expected_new;
    history[3][slot] = expected_overflow;
    history[4][slot] = expected_chunks;
    history[5][slot] = longint'(epoch);
    history[6][slot] = longint'(error_mixed);
  endfunction

  // Register reads sample core values some cycles before the address handshake, so a value is
  // accepted if the bench held it at any edge from eight cycles before the handshake to the data.
  function automatic bit seen_in_history(int index, longint value, longint from_cycle, longint to_cycle);
    longint first;
    first = from_cycle - 8;
    if (first < to_cycle - 250) begin
      first = to_cycle - 250;
    end
    if (first < 0) begin
      first = 0;
    end
    for (longint edge_number = first; edge_number <= to_cycle + 1 && edge_number < cycle; edge_number++) begin
      if (history[index][int'(edge_number % 256)] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Events are numbered 16 x cycle + lane for a record, + 8 for a beat and + 9 for m_rec_chunk_done.
  function automatic void note_replay();
    longint offset;
    if (replay_start < 0 && s_axis_tready) begin
      replay_start = cycle;
    end
    if (replay_start < 0) begin
      return;
    end
    offset = 16 * (cycle - replay_start);
    for (int lane = 0; lane < LANES; lane++) begin
      if (m_rec_valid[lane] && m_rec_ready[lane]) begin
        replay_event[replay_pass].push_back(offset + lane);
        replay_record[replay_pass].push_back(m_rec_data[REC_W*lane +: REC_W]);
      end
    end
    if (s_axis_tvalid && s_axis_tready) begin
      replay_event[replay_pass].push_back(offset + 8);
      replay_record[replay_pass].push_back('0);
    end
    if (m_rec_chunk_done) begin
      replay_event[replay_pass].push_back(offset + 9);
      replay_record[replay_pass].push_back('0);
    end
  endfunction

  // CORE EDGE
  always @(posedge core_clk) begin
    int low_edges;
    bit [LANES-1:0] ready_next;
    low_edges = core_rst_n ? 0 : core_low_edges + 1;

    if (low_edges == RESET_EDGE) begin
      if (core_started) begin
        wipe_core_state();
      end
      core_started = 1'b1;
    end

    // handshake outputs held low in reset
    if (low_edges >= QUIET_EDGE) begin
      if (s_axis_tready || (|m_rec_valid) || m_rec_chunk_done) begin
        fail($sformatf("core domain in reset (%0d edges) but tready %0d m_rec_valid %02h chunk_done %0d", low_edges,
                       s_axis_tready, m_rec_valid, m_rec_chunk_done));
      end
    end else if (core_started) begin
      if (low_edges >= 1) begin
        core_phase[0] |= s_axis_tvalid && s_axis_tready;
        core_phase[1] |= s_axis_tvalid && !s_axis_tready;
        core_phase[2] |= !s_axis_tvalid;
        core_phase[3] |= |(m_rec_valid & m_rec_ready);
        core_phase[4] |= |(m_rec_valid & ~m_rec_ready);
        core_phase[5] |= m_rec_chunk_done;
        core_phase[6] |= (s_axil_arvalid && s_axil_arready) || s_axil_rvalid;
      end

      // record hold rule
      for (int lane = 0; lane < LANES; lane++) begin
        if (record_pending[lane]) begin
          if (!m_rec_valid[lane]) begin
            fail($sformatf("lane %0d withdrew m_rec_valid before ready", lane));
          end else if (m_rec_data[REC_W*lane +: REC_W] != record_held[lane]) begin
            fail($sformatf("lane %0d changed its record before ready", lane));
          end
        end
        record_pending[lane] = m_rec_valid[lane] && !m_rec_ready[lane];
        record_held[lane] = m_rec_data[REC_W*lane +: REC_W];
      end

      if (replay_on) begin
        note_replay();
      end
      if (m_rec_chunk_done) begin
        end_chunk();
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (m_rec_valid[lane] && m_rec_ready[lane]) begin
          check_record(lane, m_rec_data[REC_W*lane +: REC_W]);
        end
      end
      if (s_axis_tready && awaiting_first_ready) begin
        awaiting_first_ready = 1'b0;
        first_ready_events++;
        if (s_axis_tvalid) begin
          first_ready_with_beat++;
        end
      end
      if (s_axis_tvalid && s_axis_tready) begin
        accept_beat();
      end
    end
    note_history();

    if (cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end

    // stream driver
    if (s_axis_tvalid && s_axis_tready && core_started && low_edges < QUIET_EDGE) begin
      have_beat = 1'b0;
    end
    if (!have_beat && beat_queue.size() > 0) begin
      current_beat = beat_queue.pop_front();
      have_beat = 1'b1;
      gap_left = current_beat.gap;
    end
    if (have_beat && gap_left == 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= current_beat.data;
      s_axis_tkeep <= current_beat.keep;
      s_axis_tlast <= current_beat.last;
    end else begin
      if (have_beat) begin
        gap_left--;
      end
      s_axis_tvalid <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        s_axis_tdata[CODE_W*lane +: CODE_W] <= $urandom();
      end
      s_axis_tkeep <= $urandom();
      s_axis_tlast <= 1'($urandom());
    end

    // record ready driver
    for (int lane = 0; lane < LANES; lane++) begin
      if (stall_left[lane] > 0) begin
        ready_next[lane] = 1'b0;
        stall_left[lane]--;
      end else if (ready_percent >= 100) begin
        ready_next[lane] = 1'b1;
      end else begin
        ready_next[lane] = $urandom_range(99) < ready_percent;
      end
    end
    m_rec_ready <= ready_next;

    core_low_edges <= low_edges;
    cycle <= cycle + 1;
  end

  // CFG EDGE
  int cfg_generation = 0;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;

  always @(posedge cfg_clk) begin
    int low_edges;
    low_edges = cfg_rst_n ? 0 : cfg_low_edges + 1;
    if (low_edges == RESET_EDGE) begin
      if (cfg_started) begin
        cfg_resets++;
        expected_enable = 1'b1;
        enable_touch = cycle;
      end
      cfg_started = 1'b1;
      cfg_generation++;
    end
    if (low_edges >= QUIET_EDGE) begin
      if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid) begin
        fail($sformatf("cfg domain in reset but awready %0d wready %0d bvalid %0d arready %0d rvalid %0d",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
      end
    end else if (cfg_started) begin
      if (low_edges >= 1) begin
        cfg_phase[0] |= s_axil_arvalid && s_axil_arready;
        cfg_phase[1] |= s_axil_rvalid && s_axil_rready;
        cfg_phase[2] |= s_axil_rvalid && !s_axil_rready;
        cfg_phase[3] |= s_axil_awvalid && s_axil_awready;
        cfg_phase[4] |= s_axil_wvalid && s_axil_wready;
        cfg_phase[5] |= s_axil_bvalid;
        cfg_phase[6] |= (s_axil_arvalid && !s_axil_arready) || (s_axil_awvalid && !s_axil_awready);
      end
      if (s_axil_bvalid && !write_busy) begin
        fail("bvalid with no write outstanding");
      end
      if (s_axil_rvalid && !read_busy) begin
        fail("rvalid with no read outstanding");
      end
    end
    cfg_low_edges <= low_edges;
  end

  // AXI4-LITE MASTER
  // The transfer tasks sample at the rising edge and drive a fifth of a period later. Verilator
  // commits nonblocking writes of a resumed task before the design's flops see the edge.
  bit axil_random_ready = 1'b0;
  int axil_timeouts = 0;

  function automatic bit cfg_in_reset();
    return !cfg_rst_n && cfg_low_edges + 1 >= QUIET_EDGE;
  endfunction

  task automatic write_transfer(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int aw_delay, input int w_delay, output logic [1:0] response, output bit completed);
    bit aw_done;
    bit w_done;
    bit b_held;
    logic [1:0] b_value;
    int count;
    bit address_valid;
    bit data_valid;
    bit changes_enable;
    bit clears_stats;
    bit clears_error;
    bit accepted;
    accepted = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_held = 1'b0;
    b_value = 2'b00;
    count = 0;
    completed = 1'b0;
    response = 2'b11;
    changes_enable = address == REG_CONTROL && strobe[0] && data[0] != expected_enable;
    clears_stats = address == REG_CONTROL && strobe[0] && data[1];
    clears_error = address == REG_ERROR && strobe[0] && data[0];
    write_busy = 1'b1;
    control_write_active = changes_enable;
    forever begin
      #(drive_delay_ns);
      if (changes_enable) begin
        enable_touch = cycle;
      end
      if (clears_stats) begin
        stats_touch = cycle;
      end
      if (clears_error) begin
        error_touch = cycle;
      end
      address_valid = !aw_done && count >= aw_delay;
      data_valid = !w_done && count >= w_delay;
      s_axil_awvalid = address_valid;
      s_axil_awaddr = address_valid ? address : 12'($urandom());
      s_axil_wvalid = data_valid;
      s_axil_wdata = data_valid ? data : $urandom();
      s_axil_wstrb = data_valid ? strobe : 4'($urandom());
      s_axil_bready = aw_done && w_done && (!axil_random_ready || $urandom_range(2) == 0);
      @(posedge cfg_clk);
      if (cfg_in_reset()) begin
        break;
      end
      if (b_held && (!s_axil_bvalid || s_axil_bresp != b_value)) begin
        fail("bvalid withdrawn or bresp changed before bready");
      end
      if (s_axil_bvalid) begin
        if (!(aw_done && w_done)) begin
          fail("bvalid before both AW and W were taken");
        end
        if (s_axil_bready) begin
          response = s_axil_bresp;
          completed = 1'b1;
          write_response_cycle = cycle;
          break;
        end
        b_held = 1'b1;
        b_value = s_axil_bresp;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        aw_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_done = 1'b1;
      end
      if (aw_done && w_done && !accepted) begin
        accepted = 1'b1;
        write_accept_cycle = cycle;
      end
      count++;
      if (count > 3000) begin
        fail($sformatf("AXI4-Lite write to %03h got no response", address));
        axil_timeouts++;
        break;
      end
    end
    #(drive_delay_ns);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    write_busy = 1'b0;
    if (completed) begin
      apply_write(address, data, strobe, response);
    end
    control_write_active = 1'b0;
  endtask

  task automatic read_transfer(input logic [11:0] address, input int ar_delay, output logic [31:0] data,
                               output logic [1:0] response, output bit completed, output longint ar_cycle,
                               output longint r_cycle);
    bit ar_done;
    bit r_held;
    logic [33:0] r_value;
    int count;
    bit address_valid;
    ar_done = 1'b0;
    r_held = 1'b0;
    r_value = '0;
    count = 0;
    completed = 1'b0;
    data = '0;
    response = 2'b11;
    ar_cycle = cycle;
    r_cycle = cycle;
    read_busy = 1'b1;
    forever begin
      #(drive_delay_ns);
      address_valid = !ar_done && count >= ar_delay;
      s_axil_arvalid = address_valid;
      s_axil_araddr = address_valid ? address : 12'($urandom());
      s_axil_rready = ar_done && (!axil_random_ready || $urandom_range(2) == 0);
      @(posedge cfg_clk);
      if (cfg_in_reset()) begin
        break;
      end
      if (r_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_value)) begin
        fail("rvalid withdrawn or read data changed before rready");
      end
      if (s_axil_rvalid) begin
        if (!ar_done) begin
          fail("rvalid before the read address was taken");
        end
        if (s_axil_rready) begin
          data = s_axil_rdata;
          response = s_axil_rresp;
          r_cycle = cycle;
          completed = 1'b1;
          break;
        end
        r_held = 1'b1;
        r_value = {s_axil_rresp, s_axil_rdata};
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_done = 1'b1;
        ar_cycle = cycle;
      end
      count++;
      if (count > 3000) begin
        fail($sformatf("AXI4-Lite read of %03h got no data", address));
        axil_timeouts++;
        break;
      end
    end
    #(drive_delay_ns);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  // TRANSFER SERVERS
  // Every access goes through one process per channel, so the transfer code is built once
  // rather than at each call.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int first_delay;
    int second_delay;
    bit check;                    // compare the read with the register model
    logic [31:0] mask;            // and with value under this mask
    logic [31:0] value;
  } request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    bit aborted;                  // cut short by a cfg reset
    longint ar_cycle;
    longint r_cycle;
  } result_t;

  request_t write_request;
  request_t read_request;
  result_t write_result;
  result_t read_result;
  int writes_asked = 0;
  int writes_served = 0;
  int reads_asked = 0;
  int reads_served = 0;

  initial begin
    forever begin
      wait (writes_asked > writes_served);
      write_transfer(write_request.address, write_request.data, write_request.strobe, write_request.first_delay,
                     write_request.second_delay, write_result.response, write_result.completed);
      writes_served++;
    end
  end

  initial begin
    forever begin
      wait (reads_asked > reads_served);
      read_transfer(read_request.address, read_request.first_delay, read_result.data, read_result.response,
                    read_result.completed, read_result.ar_cycle, read_result.r_cycle);
      read_result.aborted = cfg_in_reset();
      if (read_request.check) begin
        if (!read_result.completed) begin
          if (!read_result.aborted) begin
            fail($sformatf("read of %03h did not complete", read_request.address));
          end
        end else begin
          check_read(read_request.address, read_result.data, read_result.response, read_result.ar_cycle,
                     read_result.r_cycle);
          if ((read_result.data & read_request.mask) != (read_request.value & read_request.mask)) begin
            fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", read_request.address,
                           read_result.data, read_request.value, read_request.mask));
          end
        end
      end
      reads_served++;
    end
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int aw_delay, input int w_delay, output logic [1:0] response, output bit completed);
    int ticket;
    write_request.address = address;
    write_request.data = data;
    write_request.strobe = strobe;
    write_request.first_delay = aw_delay;
    write_request.second_delay = w_delay;
    writes_asked++;
    ticket = writes_asked;
    wait (writes_served == ticket);
    response = write_result.response;
    completed = write_result.completed;
  endtask

  task automatic register_read(input logic [11:0] address, input int ar_delay, input bit check, input logic [31:0] mask,
                               input logic [31:0] value, output logic [31:0] data, output bit completed);
    int ticket;
    read_request.address = address;
    read_request.first_delay = ar_delay;
    read_request.check = check;
    read_request.mask = mask;
    read_request.value = value;
    reads_asked++;
    ticket = reads_asked;
    wait (reads_served == ticket);
    data = read_result.data;
    completed = read_result.completed;
  endtask

  // REGISTER MODEL
  function automatic bit is_mapped(logic [11:0] address);
    return address[1:0] == 2'b00 && address <= REG_CHUNKS_HI;
  endfunction

  function automatic void clear_statistics();
    expected_codes = 0;
    expected_records = 0;
    expected_new = 0;
    expected_overflow = 0;
    expected_chunks = 0;
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                      logic [1:0] response);
    if (!is_mapped(address)) begin
      if (response != 2'b10) begin
        fail($sformatf("write to unmapped %03h gave response %0d, expected SLVERR", address, response));
      end
      return;
    end
    if (response != 2'b00) begin
      fail($sformatf("write to %03h gave response %0d, expected OKAY", address, response));
    end
    if (address == REG_CONTROL && strobe[0]) begin
      if (expected_enable && !data[0]) begin
        enable_off_cycle = cycle;
      end
      expected_enable = data[0];
      if (data[1]) begin
        clear_statistics();
      end
    end
    if (address == REG_ERROR && strobe[0] && data[0]) begin
      error_mixed = 1'b0;
    end
  endfunction

  function automatic bit touched(longint touch, longint from_cycle);
    return touch >= from_cycle - 8;
  endfunction

  function automatic void check_read(logic [11:0] address, logic [31:0] data, logic [1:0] response,
                                     longint ar_cycle, longint r_cycle);
    int index;
    string where;
    where = $sformatf("read of %03h returned %08h response %0d", address, data, response);
    if (!is_mapped(address)) begin
      if (response != 2'b10 || data != 32'h0) begin
        fail($sformatf("%s, expected zero with SLVERR", where));
      end
      return;
    end
    if (response != 2'b00) begin
      fail($sformatf("%s, expected OKAY", where));
    end
    case (address)
      REG_ID: begin
        if (data != ID_VALUE) begin
          fail($sformatf("%s, expected the ID %08h", where, ID_VALUE));
        end
      end
      REG_CONTROL: begin
        if (data[1] != 1'b0) begin
          fail($sformatf("%s, CLEAR_STATS must read 0", where));
        end
        if (!touched(enable_touch, ar_cycle) && data[0] != expected_enable) begin
          fail($sformatf("%s, expected ENABLE %0d", where, expected_enable));
        end
      end
      REG_STATUS: begin
        if (!seen_in_history(5, longint'(data[15:8]), ar_cycle, r_cycle)) begin
          fail($sformatf("%s, EPOCH %0d was never the count of chunks ended (now %0d)", where, data[15:8], epoch));
        end
      end
      REG_ERROR: begin
        if (data[1] != 1'b0) begin
          fail($sformatf("%s, ROW_WRAP set although no chunk reached 2^24 beats", where));
        end
        if (!touched(error_touch, ar_cycle) && !seen_in_history(6, longint'(data[0]), ar_cycle, r_cycle)) begin
          fail($sformatf("%s, TKEEP_MIXED expected %0d", where, error_mixed));
        end
      end
      default: begin
        index = int'(address - REG_CODES_LO) / 8;
        if (address[2]) begin
          if (data != 32'h0) begin
            fail($sformatf("%s, the high words stay zero in every run", where));
          end
        end else if (!touched(stats_touch, ar_cycle) && !seen_in_history(index, longint'(data), ar_cycle, r_cycle)) begin
          fail($sformatf("%s, the bench counted %0d", where, history[index][int'((cycle - 1) % 256)]));
        end
      end
    endcase
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    register_read(address, 0, 1'b1, 32'h0, 32'h0, data, completed);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    bit completed;
    axil_write(address, data, strobe, 0, 0, response, completed);
    if (!completed) begin
      fail($sformatf("write of %03h did not complete", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    bit completed;
    register_read(address, 0, 1'b1, mask, value, data, completed);
  endtask

  // TEST SEQUENCING
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic push_beat(logic [LANES*CODE_W-1:0] data, logic [LANES*4-1:0] keep, bit last, int gap);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beat.gap = gap;
    beat_queue.push_back(beat);
  endtask

  task automatic close_chunk();
    push_beat({8{$urandom()}}, '0, 1'b1, 0);
  endtask

  function automatic bit drained();
    return beat_queue.size() == 0 && !have_beat && outstanding == 0 && done_chunk == accept_chunk;
  endfunction

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d beats queued, %0d records owed, chunk %0d of %0d ended",
                       limit, beat_queue.size() + have_beat, outstanding, done_chunk, accept_chunk));
        return;
      end
    end
  endtask

  task automatic wait_stream_ready(int limit);
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("s_axis_tready still low after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_core(20);
    #(fall_offset_ns);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_stream_ready(2000);
  endtask

  task automatic check_quiet_registers();
    bit in_chunk;
    if (expected_enable) begin
      wait_stream_ready(1000);
    end
    wait_core(16);
    in_chunk = contexts.exists(accept_chunk) && contexts[accept_chunk].beats > 0;
    for (int index = 0; index < 14; index++) begin
      logic [11:0] address;
      logic [31:0] mask;
      logic [31:0] value;
      address = 12'(4 * index);
      mask = '1;
      value = 32'h0;
      case (index)
        0: value = ID_VALUE;
        1: begin
          mask = 32'h3;
          value = {31'h0, expected_enable};
        end
        2: begin
          mask = 32'hFF07;
          value = {16'h0, 8'(epoch), 5'h0, in_chunk, 2'b00};
        end
        3: begin
          mask = 32'h3;
          value = {31'h0, error_mixed};
        end
        4: value = 32'(expected_codes);
        6: value = 32'(expected_records);
        8: value = 32'(expected_new);
        10: value = 32'(expected_overflow);
        12: value = 32'(expected_chunks);
        default: value = 32'h0;
      endcase
      expect_register(address, mask, value);
    end
  endtask

  task automatic finish_traffic(int limit);
    close_chunk();
    wait_drained(limit);
    check_quiet_registers();
  endtask

  // BEAT BUILDERS
  function automatic logic [LANES*4-1:0] random_keep(int mode);
    logic [LANES*4-1:0] keep;
    int draw;
    keep = '1;
    if (mode == 0) begin
      return keep;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      draw = $urandom_range(99);
      if (draw < 20) begin
        keep[4*lane +: 4] = 4'h0;
      end else if (mode == 2 && draw < 30) begin
        do begin
          keep[4*lane +: 4] = 4'($urandom());
        end while (keep[4*lane +: 4] == 4'h0 || keep[4*lane +: 4] == 4'hF);
      end
    end
    return keep;
  endfunction

  function automatic logic [LANES*CODE_W-1:0] random_data(code_source source, int new_in_16, bit narrow);
    logic [LANES*CODE_W-1:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      data[CODE_W*lane +: CODE_W] = narrow ? source.draw_narrow(new_in_16) : source.draw(new_in_16);
    end
    return data;
  endfunction

  // BACKGROUND TRAFFIC
  bit traffic_on = 1'b0;
  int traffic_new_in_16 = 2;
  int traffic_keep_mode = 0;
  int traffic_gap_percent = 0;
  int traffic_chunk_min = 32;
  int traffic_chunk_max = 256;
  int traffic_narrow_percent = 0;

  task automatic traffic_loop();
    code_source source;
    int beat_in_chunk;
    int chunk_length;
    bit last;
    bit narrow;
    int gap;
    source = new();
    beat_in_chunk = 0;
    chunk_length = $urandom_range(traffic_chunk_max, traffic_chunk_min);
    narrow = 1'b0;
    while (traffic_on) begin
      while (beat_queue.size() < 8) begin
        last = beat_in_chunk >= chunk_length - 1;
        gap = $urandom_range(99) < traffic_gap_percent ? $urandom_range(4, 1) : 0;
        push_beat(random_data(source, traffic_new_in_16, narrow), random_keep(traffic_keep_mode), last, gap);
        beat_in_chunk++;
        if (last) begin
          source.new_chunk();
          beat_in_chunk = 0;
          chunk_length = $urandom_range(traffic_chunk_max, traffic_chunk_min);
          narrow = $urandom_range(99) < traffic_narrow_percent;
        end
      end
      @(posedge core_clk);
    end
  endtask

  // Register traffic that leaves the stream alone: reads of every register and writes that
  // change nothing (CONTROL with ENABLE 1, read-only and unmapped addresses).
  bit register_traffic_on = 1'b0;
  int register_reads = 0;
  int register_writes = 0;

  function automatic logic [11:0] random_address();
    int draw;
    draw = $urandom_range(99);
    if (draw < 85) begin
      return 12'(4 * $urandom_range(13));
    end else if (draw < 95) begin
      return 12'(4 * $urandom_range(1023, 14));
    end
    return 12'($urandom());
  endfunction

  int register_generation = 0;

  task automatic read_loop(int generation);
    logic [11:0] address;
    logic [31:0] data;
    bit completed;
    while (register_traffic_on && generation == register_generation) begin
      if (cfg_rst_n !== 1'b1) begin
        @(posedge cfg_clk);
        continue;
      end
      address = random_address();
      address[1:0] = 2'b00;
      register_read(address, $urandom_range(2), 1'b1, 32'h0, 32'h0, data, completed);
      register_reads += completed;
      repeat ($urandom_range(2)) @(posedge cfg_clk);
    end
  endtask

  task automatic write_loop(int generation);
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] response;
    bit completed;
    while (register_traffic_on && generation == register_generation) begin
      if (cfg_rst_n !== 1'b1) begin
        @(posedge cfg_clk);
        continue;
      end
      address = $urandom_range(2) == 0 ? REG_CONTROL : random_address();
      if (address == REG_ERROR) begin
        address = REG_STATUS;
      end
      data = $urandom();
      strobe = 4'($urandom());
      if (address == REG_CONTROL) begin
        data = 32'h1;
        strobe = 4'hF;
      end
      axil_write(address, data, strobe, $urandom_range(3), $urandom_range(3), response, completed);
      if (completed) begin
        register_writes++;
      end
      repeat ($urandom_range(3)) @(posedge cfg_clk);
    end
  endtask

  task automatic start_registers();
    register_generation++;
    register_traffic_on = 1'b1;
    fork
      read_loop(register_generation);
      write_loop(register_generation);
    join_none
  endtask

  task automatic stop_registers();
    register_traffic_on = 1'b0;
    wait_core(1);
    wait (!read_busy && !write_busy);
    wait_core(1);
  endtask

  task automatic start_background(bit registers);
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none
    if (registers) begin
      start_registers();
    end
  endtask

  task automatic stop_background();
    traffic_on = 1'b0;
    stop_registers();
    wait_core(4);
  endtask

  // RESET PULSES
  task automatic pulse_core_reset(int cycles);
    #(fall_offset_ns);
    core_rst_n = 1'b0;
    wait_core(cycles);
    #(fall_offset_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(int cfg_cycles);
    #(fall_offset_ns);
    cfg_rst_n = 1'b0;
    wait_core(2 * cfg_cycles);
    #(fall_offset_ns);
    cfg_rst_n = 1'b1;
  endtask

  // Waits for a core edge on which cfg_clk rises (second is 0) or the one after it (second is 1).
  task automatic align_to_cfg(bit second);
    do begin
      @(posedge core_clk);
    end while (cfg_clk !== 1'b1);
    if (second) begin
      @(posedge core_clk);
    end
  endtask

  task automatic report_phases(string domain, bit phases [8], int count, bit required [8]);
    string line;
    line = "";
    for (int index = 0; index < count; index++) begin
      line = {line, phases[index] ? "1" : "0"};
      if (required[index] && !phases[index]) begin
        fail($sformatf("%s reset never fell in phase %0d of a transfer", domain, index));
      end
    end
    $display("%s reset phases hit: %s", domain, line);
  endtask

  // WORKLOAD
  task automatic test_workload();
    code_source source;
    int chunks;
    real figure;
    if (!$value$plusargs("chunks=%d", chunks)) begin
      chunks = 4;
    end
    source = new();
    for (int chunk = 0; chunk < chunks; chunk++) begin
      source.new_chunk();
      for (int beat = 0; beat < 2048; beat++) begin
        push_beat(random_data(source, 1, 1'b0), '1, beat == 2047, 0);
      end
    end
    wait_drained(chunks * 4000);
    figure = real'(codes_total) / real'(last_done_cycle - first_accept_cycle);
    $display("FIGURE codes_per_cycle %0.3f", figure);
    $display("workload: %0d codes from cycle %0d to %0d", codes_total, first_accept_cycle, last_done_cycle);
    if (figure < 7.0) begin
      fail($sformatf("sustained throughput %0.3f codes per cycle, below 7.0", figure));
    end
    check_quiet_registers();
  endtask

  // LATENCY
  task automatic test_latency();
    code_source source;
    logic [LANES*CODE_W-1:0] data;
    logic [LANES*4-1:0] keep;
    int order [$];
    source = new();
    for (int beat = 0; beat < 72; beat++) begin
      wait_drained(500);
      wait_core($urandom_range(12, 4));
      data = '0;
      keep = '0;
      order.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        order.push_back(lane);
      end
      order.shuffle();
      case (beat % 3)
        0: begin
          data[CODE_W*(beat%LANES) +: CODE_W] = source.fresh_on_lane((beat / LANES) % LANES);
          keep[4*(beat%LANES) +: 4] = 4'hF;
        end
        default: begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (beat % 3 == 2 && source.by_lane[order[lane]].size() > 0) begin
              data[CODE_W*lane +: CODE_W] = source.repeat_on_lane(order[lane]);
            end else begin
              data[CODE_W*lane +: CODE_W] = source.fresh_on_lane(order[lane]);
            end
          end
          keep = '1;
        end
      endcase
      push_beat(data, keep, beat % 12 == 11, 0);
      if (beat % 12 == 11) begin
        source.new_chunk();
      end
    end
    wait_drained(500);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("latency: %0d records measured", latency_samples);
    if (max_latency > 15) begin
      fail($sformatf("latency %0d cycles on an idle block, above 15", max_latency));
    end
    finish_traffic(1000);
  endtask

  // RECORD LANE STALLS
  task automatic test_stalls();
    int lengths [4] = '{1, 2, 3, 60};
    traffic_new_in_16 = 2;
    start_background(1'b0);
    wait_core(100);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (lengths[index]) begin
        for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
          do begin
            @(posedge core_clk);
          end while (!m_rec_valid[lane]);
          stall_left[lane] = lengths[index];
          wait_core(lengths[index] + $urandom_range(6, 1));
        end
      end
    end

    // several lanes at once
    for (int round = 0; round < 40; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ($urandom_range(1)) begin
          stall_left[lane] = $urandom_range(3, 1);
        end
      end
      wait_core($urandom_range(8, 2));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      stall_left[lane] = 150;
    end
    wait_core(200);

    // random ready on every lane
    ready_percent = 50;
    wait_core(1500);
    ready_percent = 15;
    wait_core(1000);
    ready_percent = 90;
    wait_core(1000);
    ready_percent = 100;
    stop_background();
    close_chunk();
    wait_drained(4000);
    test_queue_drain();
    test_queue_fairness();
    finish_traffic(4000);
  endtask

  // A rival lane sends to every bank in turn while each other lane feeds one bank, so that the rival
  // keeps turning banks away in the first iteration and the other lanes drain through the second.
  // The record lanes stop first, so every queue starts full. Over 16 rounds each input lane meets
  // every bank.
  task automatic test_queue_drain();
    code_source source;
    logic [LANES*CODE_W-1:0] data;
    logic [LANES*4-1:0] keep;
    int rival;
    int shift;
    source = new();
    for (int round = 0; round < 16; round++) begin
      shift = round % LANES;
      rival = (round + round / LANES) % LANES;
      source.new_chunk();
      for (int lane = 0; lane < LANES; lane++) begin
        stall_left[lane] = 60;
      end
      for (int beat = 0; beat < 100; beat++) begin
        keep = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          data[CODE_W*lane +: CODE_W] = $urandom();
          if (lane == rival) begin
            data[CODE_W*lane +: CODE_W] = source.draw_on_lane(beat % LANES, 1);
            keep[4*lane +: 4] = 4'hF;
          end else if ($urandom_range(99) < 30) begin
            data[CODE_W*lane +: CODE_W] = source.draw_on_lane((lane + shift) % LANES, 1);
            keep[4*lane +: 4] = 4'hF;
          end
        end
        push_beat(data, keep, beat == 99, 0);
      end
      wait_drained(3000);
    end
  endtask

  // Each input lane keeps the queue of its own record lane full, and in the middle third of the
  // chunk sends a few codes to other banks. The allocator must not let a full queue starve those.
  task automatic test_queue_fairness();
    code_source source;
    logic [LANES*CODE_W-1:0] data;
    int lane_of_code;
    source = new();
    side_latency_limit = 32;
    for (int round = 0; round < 2; round++) begin
      source.new_chunk();
      for (int lane = 0; lane < LANES; lane++) begin
        backlog_lane[lane] = round == 0 ? lane : LANES - 1 - lane;
        stall_left[lane] = 60;
      end
      for (int beat = 0; beat < 240; beat++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_of_code = backlog_lane[lane];
          if (beat >= 80 && beat < 160 && $urandom_range(15) == 0) begin
            lane_of_code = $urandom_range(LANES - 1);
          end
          data[CODE_W*lane +: CODE_W] = source.draw_on_lane(lane_of_code, 1);
        end
        push_beat(data, '1, beat == 239, 0);
      end
      wait_drained(3000);
    end
    $display("stalls: codes beside a full queue waited at most %0d cycles", side_latency_max);
    side_latency_limit = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      backlog_lane[lane] = -1;
    end
  endtask

  // CHUNK BOUNDARIES
  task automatic test_chunks();
    code_source source;
    logic [LANES*4-1:0] keep;
    logic [31:0] data;
    source = new();

    // one-beat chunks after idle
    for (int chunk = 0; chunk < 10; chunk++) begin
      wait_drained(500);
      wait_core($urandom_range(20, 5));
      push_beat(random_data(source, 8, 1'b0), random_keep(chunk % 2), 1'b1, 0);
      source.new_chunk();
    end

    // back-to-back TLAST
    wait_drained(500);
    for (int chunk = 0; chunk < 30; chunk++) begin
      keep = chunk % 5 == 3 ? '0 : random_keep(1);
      push_beat(random_data(source, 6, 1'b0), keep, 1'b1, 0);
      source.new_chunk();
    end

    // TKEEP holes
    wait_drained(2000);
    for (int beat = 0; beat < 120; beat++) begin
      push_beat(random_data(source, 4, 1'b0), random_keep(1), 1'b0, $urandom_range(3) == 0);
    end
    push_beat(random_data(source, 4, 1'b0), '0, 1'b1, 0);
    source.new_chunk();
    wait_drained(2000);
    check_quiet_registers();

    // mixed TKEEP groups
    for (int beat = 0; beat < 40; beat++) begin
      push_beat(random_data(source, 4, 1'b0), random_keep(2), beat == 39, 0);
    end
    source.new_chunk();
    wait_drained(2000);
    check_quiet_registers();
    expect_register(REG_ERROR, 32'h3, 32'h1);
    write_register(REG_ERROR, 32'h0, 4'hF);
    expect_register(REG_ERROR, 32'h3, 32'h1);
    write_register(REG_ERROR, 32'h1, 4'h0);
    expect_register(REG_ERROR, 32'h3, 32'h1);
    write_register(REG_ERROR, 32'h1, 4'h1);
    expect_register(REG_ERROR, 32'h3, 32'h0);

    // one mixed lane
    keep = '1;
    keep[4*5 +: 4] = 4'b0110;
    push_beat(random_data(source, 4, 1'b0), keep, 1'b1, 0);
    source.new_chunk();
    wait_drained(500);
    expect_register(REG_ERROR, 32'h3, 32'h1);
    write_register(REG_ERROR, 32'h1, 4'h1);

    // empty beats inside a chunk
    push_beat(random_data(source, 4, 1'b0), '1, 1'b0, 0);
    push_beat(random_data(source, 4, 1'b0), '0, 1'b0, 0);
    push_beat(random_data(source, 4, 1'b0), '0, 1'b0, 2);
    push_beat(random_data(source, 4, 1'b0), random_keep(1), 1'b0, 0);
    push_beat(random_data(source, 4, 1'b0), '1, 1'b1, 0);
    source.new_chunk();
    wait_drained(500);

    // chunks with no kept code
    wait_drained(500);
    push_beat(random_data(source, 4, 1'b0), '0, 1'b1, 0);
    wait_drained(500);
    for (int beat = 0; beat < 4; beat++) begin
      push_beat(random_data(source, 4, 1'b0), '0, beat == 3, 0);
    end
    wait_drained(500);
    keep = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      do begin
        data[3:0] = 4'($urandom());
      end while (data[3:0] == 4'h0 || data[3:0] == 4'hF);
      keep[4*lane +: 4] = data[3:0];
    end
    push_beat(random_data(source, 4, 1'b0), keep, 1'b1, 0);
    wait_drained(500);
    for (int chunk = 0; chunk < 6; chunk++) begin
      push_beat(random_data(source, 4, 1'b0), '0, 1'b1, 0);
    end
    wait_drained(1000);
    check_quiet_registers();
    write_register(REG_ERROR, 32'h1, 4'h1);
    finish_traffic(1000);
  endtask

  // TABLES
  task automatic push_single(logic [CODE_W-1:0] code, int lane, bit last, int gap);
    logic [LANES*CODE_W-1:0] data;
    logic [LANES*4-1:0] keep;
    for (int index = 0; index < LANES; index++) begin
      data[CODE_W*index +: CODE_W] = $urandom();
    end
    keep = '0;
    data[CODE_W*lane +: CODE_W] = code;
    keep[4*lane +: 4] = 4'hF;
    push_beat(data, keep, last, gap);
  endtask

  task automatic test_tables();
    code_source source;
    logic [CODE_W-1:0] codes [$];
    logic [CODE_W-1:0] extra;
    logic [LANES*CODE_W-1:0] data;
    int lane;
    int set;
    int partition;
    source = new();

    // Extreme codes come first after the reset, because storage without a reset may still hold
    // all zeros or all ones. Each is new and then repeated.
    data = {32'h0000FFFF, 32'hFFFF0000, 32'hAAAAAAAA, 32'hFFFFFFFE, 32'h7FFFFFFF, 32'h80000000, 32'h00000000,
            32'hFFFFFFFF};
    push_beat(data, '1, 1'b0, 0);
    push_beat({data[CODE_W*6-1:0], 32'h55555555, 32'h00000001}, '1, 1'b0, 0);
    push_beat({data[CODE_W*2-1:0], data[CODE_W*8-1:CODE_W*2]}, '1, 1'b1, 0);
    wait_drained(500);

    // full set and overflow, and the same codes in the next chunk, on every lane
    for (int full_lane = 0; full_lane < LANES; full_lane++) begin
      source.new_chunk();
      lane = full_lane;
      set = $urandom_range(255);
      codes.delete();
      for (int index = 0; index < 6; index++) begin
        codes.push_back(source.fresh_in_set(lane, set));
        push_single(codes[index], 0, 1'b0, 0);
      end
      wait_drained(500);
      data = '0;
      for (int index = 0; index < 6; index++) begin
        data[CODE_W*index +: CODE_W] = codes[5 - index];
      end
      data[CODE_W*6 +: CODE_W] = codes[4];
      data[CODE_W*7 +: CODE_W] = codes[0];
      push_beat(data, '1, 1'b0, 0);
      extra = source.fresh_in_set(lane, set);
      push_single(extra, 3, 1'b0, 0);
      push_single(extra, 3, 1'b0, 0);
      push_single(codes[5], 7, 1'b1, 0);
      wait_drained(500);

      // same codes in the next chunk
      source.new_chunk();
      for (int index = 5; index >= 0; index--) begin
        push_single(codes[index], index, index == 0, 0);
      end
      wait_drained(500);
    end

    // new codes of one set in one beat
    source.new_chunk();
    for (int round = 0; round < 8; round++) begin
      lane = round;
      set = $urandom_range(255);
      data = '0;
      for (int index = 0; index < LANES; index++) begin
        if (index < 5 + (round % 3)) begin
          data[CODE_W*index +: CODE_W] = source.fresh_in_set(lane, set);
        end else begin
          data[CODE_W*index +: CODE_W] = data[CODE_W*(index - 5) +: CODE_W];
        end
      end
      push_beat(data, '1, 1'b0, round % 2);
    end
    close_chunk();
    wait_drained(500);

    // consecutive new codes for one set
    source.new_chunk();
    for (int free_ways = 1; free_ways <= 2; free_ways++) begin
      for (int variant = 0; variant < 3; variant++) begin
        lane = $urandom_range(7);
        set = $urandom_range(255);
        for (int index = 0; index < FULL_WAYS - free_ways; index++) begin
          push_single(source.fresh_in_set(lane, set), $urandom_range(7), 1'b0, 0);
        end
        wait_drained(500);
        case (variant)
          0: begin
            push_single(source.fresh_in_set(lane, set), 2, 1'b0, 0);
            push_single(source.fresh_in_set(lane, set), 2, 1'b0, 0);
          end
          1: begin
            push_single(source.fresh_in_set(lane, set), 6, 1'b0, 0);
            push_single(source.fresh_in_set(lane, set), 1, 1'b0, 0);
          end
          default: begin
            data = '0;
            data[CODE_W*0 +: CODE_W] = source.fresh_in_set(lane, set);
            data[CODE_W*1 +: CODE_W] = source.fresh_in_set(lane, set);
            for (int index = 2; index < LANES; index++) begin
              data[CODE_W*index +: CODE_W] = source.fresh_on_lane((lane + index) % LANES);
            end
            push_beat(data, '1, 1'b0, 0);
          end
        endcase
        wait_drained(500);
      end
    end
    close_chunk();
    wait_drained(500);

    // local codes past 256 in every partition, one partition of each slice a chunk, then a
    // code of the next partition, whose count must not take bits of the first
    for (int part = 0; part < SLICE_PARTS; part++) begin
      source.new_chunk();
      for (int beat = 0; beat < 150; beat++) begin
        data = '0;
        for (int index = 0; index < LANES; index++) begin
          data[CODE_W*index +: CODE_W] = source.fresh_in_partition((index / 2) * SLICE_PARTS + part, index % 2);
        end
        push_beat(data, '1, 1'b0, 0);
      end
      data = '0;
      for (int index = 0; index < LANES; index++) begin
        data[CODE_W*index +: CODE_W] = source.fresh_in_partition((index / 2) * SLICE_PARTS + (part + 1) % SLICE_PARTS, index % 2);
      end
      push_beat(data, '1, 1'b1, 0);
      wait_drained(2000);
    end

    // repeats in flight
    source.new_chunk();
    codes.delete();
    for (int index = 0; index < 8; index++) begin
      codes.push_back(source.fresh_on_lane(index));
    end
    for (int beat = 0; beat < 24; beat++) begin
      data = '0;
      for (int index = 0; index < LANES; index++) begin
        data[CODE_W*index +: CODE_W] = codes[(beat / 3 + index * (beat % 2)) % 8];
      end
      push_beat(data, '1, 1'b0, 0);
      if (beat % 6 == 5) begin
        codes[beat % 8] = source.fresh_on_lane($urandom_range(7));
      end
    end
    close_chunk();
    wait_drained(500);

    // every code new
    source.new_chunk();
    for (int beat = 0; beat < 320; beat++) begin
      push_beat(random_data(source, 16, 1'b0), '1, beat == 319, 0);
    end
    wait_drained(3000);
    check_quiet_registers();

    // both banks on one partition
    source.new_chunk();
    for (int beat = 0; beat < 64; beat++) begin
      data = '0;
      if (beat % 4 == 3) begin
        partition = $urandom_range(127);
        for (int index = 0; index < LANES; index++) begin
          data[CODE_W*index +: CODE_W] = source.fresh_in_partition(partition, index % 2);
        end
      end else begin
        for (int slice = 0; slice < SLICES; slice++) begin
          partition = slice * SLICE_PARTS + $urandom_range(2);
          data[CODE_W*(2*slice) +: CODE_W] = source.fresh_in_partition(partition, 0);
          data[CODE_W*(2*slice + 1) +: CODE_W] = source.fresh_in_partition(partition, 1);
        end
      end
      push_beat(data, '1, beat == 63, 0);
    end
    wait_drained(1000);
    test_full_window();
    finish_traffic(1000);
  endtask

  // Two lanes feed one bank of every slice with new codes, five to a set in turn, so the window
  // stays full of that bank's entries and each new code finds earlier codes of its set in many
  // different slots. Every code then repeats in the same chunk, which shows a way given twice.
  task automatic test_full_window();
    code_source source;
    logic [LANES*CODE_W-1:0] data;
    logic [CODE_W-1:0] codes [$];
    source = new();
    for (int bank = 0; bank < 2; bank++) begin
      source.new_chunk();
      codes.delete();
      for (int beat = 0; beat < 40; beat++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          data[CODE_W*lane +: CODE_W] = source.fresh_in_set(2 * (lane / 2) + bank, (2 * beat + lane % 2) / 5);
          codes.push_back(data[CODE_W*lane +: CODE_W]);
        end
        push_beat(data, '1, 1'b0, 0);
      end
      for (int beat = 0; beat < 40; beat++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          data[CODE_W*lane +: CODE_W] = codes[LANES*beat + lane];
        end
        push_beat(data, '1, beat == 39, 0);
      end
      wait_drained(3000);
    end
  endtask

  // EPOCH WRAP
  task automatic push_epoch_chunk(logic [CODE_W-1:0] reused, logic [CODE_W-1:0] group [$], code_source source);
    logic [LANES*CODE_W-1:0] data;
    logic [LANES*4-1:0] keep;
    source.new_chunk();
    data = random_data(source, 8, 1'b0);
    keep = random_keep(1);
    data[CODE_W*0 +: CODE_W] = reused;
    keep[3:0] = 4'hF;
    foreach (group[index]) begin
      data[CODE_W*(index + 1) +: CODE_W] = group[index];
      keep[4*(index + 1) +: 4] = 4'hF;
    end
    push_beat(data, keep, 1'b0, 0);
    push_single(reused, 3, 1'b1, 0);
  endtask

  task automatic test_epoch();
    code_source source;
    logic [CODE_W-1:0] reused;
    logic [CODE_W-1:0] first_group [$];
    logic [CODE_W-1:0] second_group [$];
    logic [CODE_W-1:0] no_group [$];
    int lane;
    int set;
    source = new();
    reused = $urandom();
    lane = $urandom_range(7);
    set = $urandom_range(255);
    for (int index = 0; index < 4; index++) begin
      first_group.push_back(source.fresh_in_set(lane, set));
      second_group.push_back(source.fresh_in_set(lane, set));
    end
    push_epoch_chunk(reused, first_group, source);
    for (int chunk = 1; chunk < 250; chunk++) begin
      push_epoch_chunk(reused, no_group, source);
    end
    wait_drained(40000);
    check_quiet_registers();
    for (int chunk = 250; chunk < 256; chunk++) begin
      push_epoch_chunk(reused, no_group, source);
    end
    wait_drained(2000);
    if (epoch != 0 || expected_chunks != 256) begin
      fail("bench lost count of the chunks");
    end
    expect_register(REG_STATUS, 32'hFF01, 32'h0001);
    check_quiet_registers();

    // Chunk 256 runs in epoch 0 again, so stale entries of chunk 0 would fill the set.
    push_epoch_chunk(reused, second_group, source);
    for (int chunk = 257; chunk < 262; chunk++) begin
      push_epoch_chunk(reused, no_group, source);
    end
    wait_drained(4000);
    finish_traffic(1000);
  endtask

  // REGISTERS
  // A read of CONTROL taken on or before the edge that completes the write must return the old
  // value, and one taken after the write response the new value. Returns whether both met on one edge.
  task automatic same_cycle_access(input logic [31:0] old_value, input logic [31:0] new_value, input int write_delay,
                                   input int read_delay, output bit same_edge);
    logic [31:0] data;
    logic [1:0] write_response;
    bit read_done;
    bit write_done;
    longint ar_cycle;
    fork
      axil_write(REG_CONTROL, new_value, 4'hF, write_delay, write_delay, write_response, write_done);
      register_read(REG_CONTROL, read_delay, 1'b0, 32'h0, 32'h0, data, read_done);
    join
    ar_cycle = read_result.ar_cycle;
    same_edge = ar_cycle == write_accept_cycle;
    if (!read_done || !write_done) begin
      fail("concurrent read and write of CONTROL did not both complete");
    end else if (ar_cycle <= write_accept_cycle && data[1:0] != old_value[1:0]) begin
      fail($sformatf("read of CONTROL taken at cycle %0d, write taken at %0d: read %08h, expected the old value %08h",
                     ar_cycle, write_accept_cycle, data, old_value));
    end else if (ar_cycle > write_response_cycle && data[1:0] != new_value[1:0]) begin
      fail($sformatf("read of CONTROL taken at cycle %0d after the write response at %0d: read %08h, expected %08h",
                     ar_cycle, write_response_cycle, data, new_value));
    end
  endtask

  task automatic test_registers();
    code_source source;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    longint previous;
    int changes;
    bit same_edge;
    int same_edges;
    source = new();

    // identity and reset values
    check_quiet_registers();

    // counters after traffic
    for (int beat = 0; beat < 200; beat++) begin
      push_beat(random_data(source, 3, beat > 150), random_keep(1), beat == 199, 0);
    end
    wait_drained(3000);
    check_quiet_registers();

    // reads while the counters count
    previous = 0;
    changes = 0;
    source.new_chunk();
    for (int beat = 0; beat < 600; beat++) begin
      push_beat(random_data(source, 3, 1'b0), '1, beat == 599, 0);
    end
    for (int index = 0; index < 40; index++) begin
      read_register(REG_CODES_LO + 12'(8 * (index % 5)), data);
      if (index % 5 == 0 && data != previous) begin
        changes++;
        previous = data;
      end
    end
    if (changes < 3) begin
      fail("reads during traffic never saw the code counter move");
    end
    wait_drained(3000);
    check_quiet_registers();

    // low word then high words
    expect_register(REG_CODES_LO + 12'h8, '1, 32'(expected_records));
    expect_register(REG_CODES_LO + 12'h4, '1, 32'h0);
    expect_register(REG_CODES_LO + 12'h24, '1, 32'h0);

    // CLEAR_STATS
    write_register(REG_CONTROL, 32'h3, 4'hF);
    check_quiet_registers();
    push_beat(random_data(source, 3, 1'b0), '1, 1'b1, 0);
    wait_drained(500);
    check_quiet_registers();

    // WSTRB on CONTROL
    write_register(REG_CONTROL, 32'h0, 4'h0);
    expect_register(REG_CONTROL, 32'h3, 32'h1);
    write_register(REG_CONTROL, 32'h0, 4'hE);
    expect_register(REG_CONTROL, 32'h3, 32'h1);
    write_register(REG_CONTROL, 32'h2, 4'hE);
    check_quiet_registers();

    // ENABLE held at 0
    write_register(REG_CONTROL, 32'h0, 4'h1);
    expect_register(REG_CONTROL, 32'h3, 32'h0);
    wait_core(2);
    for (int beat = 0; beat < 20; beat++) begin
      push_beat(random_data(source, 3, 1'b0), '1, beat == 19, 0);
    end
    for (int index = 0; index < 200; index++) begin
      @(posedge core_clk);
      if (s_axis_tready) begin
        fail("s_axis_tready high while CONTROL.ENABLE is 0");
        break;
      end
    end
    if (beat_queue.size() + have_beat != 20) begin
      fail("beats were taken while CONTROL.ENABLE was 0");
    end
    write_register(REG_CONTROL, 32'h1, 4'h1);
    wait_drained(1000);
    check_quiet_registers();

    // STATUS bits
    push_beat(random_data(source, 3, 1'b0), '1, 1'b0, 0);
    wait_drained(500);
    expect_register(REG_STATUS, 32'h7, 32'h4);
    for (int lane = 0; lane < LANES; lane++) begin
      stall_left[lane] = 400;
    end
    push_beat(random_data(source, 3, 1'b0), '1, 1'b1, 0);
    wait_core(60);
    expect_register(REG_STATUS, 32'h3, 32'h2);
    for (int lane = 0; lane < LANES; lane++) begin
      stall_left[lane] = 0;
    end
    wait_drained(1000);
    check_quiet_registers();

    // ERROR clearing
    push_beat(random_data(source, 3, 1'b0), {{28{1'b1}}, 4'b0011}, 1'b1, 0);
    wait_drained(500);
    expect_register(REG_ERROR, 32'h3, 32'h1);
    write_register(REG_ERROR, 32'h2, 4'hF);
    expect_register(REG_ERROR, 32'h3, 32'h1);
    write_register(REG_ERROR, 32'hFFFFFFFF, 4'hE);
    expect_register(REG_ERROR, 32'h3, 32'h1);
    write_register(REG_ERROR, 32'h1, 4'h1);
    expect_register(REG_ERROR, 32'h3, 32'h0);

    // unmapped addresses and read-only registers
    for (int index = 0; index < 6; index++) begin
      logic [11:0] address;
      address = index == 0 ? 12'h038 : index == 1 ? 12'h03C : index == 2 ? 12'h100 : index == 3 ? 12'h800 :
                index == 4 ? 12'hFFC : 12'h040;
      read_register(address, data);
      axil_write(address, 32'hFFFFFFFF, 4'hF, 0, 0, response, completed);
    end
    for (logic [11:0] address = REG_ID; address <= REG_CHUNKS_HI; address += 4) begin
      if (address == REG_CONTROL || address == REG_ERROR) begin
        continue;
      end
      write_register(address, 32'hFFFFFFFF, 4'hF);
    end
    check_quiet_registers();

    // write channel order
    axil_write(REG_CONTROL, 32'h0, 4'h1, 0, 4, response, completed);
    expect_register(REG_CONTROL, 32'h3, 32'h0);
    axil_write(REG_CONTROL, 32'h1, 4'h1, 5, 0, response, completed);
    expect_register(REG_CONTROL, 32'h3, 32'h1);
    axil_write(REG_ERROR, 32'h1, 4'h1, 3, 0, response, completed);
    axil_write(REG_CODES_LO, 32'h1, 4'h1, 0, 3, response, completed);
    axil_random_ready = 1'b1;
    for (int index = 0; index < 12; index++) begin
      read_register(12'(4 * index), data);
    end
    axil_write(REG_CONTROL, 32'h1, 4'h1, 2, 1, response, completed);
    axil_random_ready = 1'b0;
    check_quiet_registers();

    // read and write on one edge
    same_edges = 0;
    for (int index = 0; index < 8; index++) begin
      same_cycle_access(32'(index % 2 == 0), 32'(index % 2 == 1), index / 4, (index / 2) % 2, same_edge);
      same_edges += same_edge;
    end
    if (same_edges == 0) begin
      fail("no read of CONTROL was taken on the edge that completed a write");
    end
    write_register(REG_CONTROL, 32'h1, 4'h1);
    check_quiet_registers();
    finish_traffic(1000);
  endtask


  // RESETS
  // Reads STATUS in the table clear that follows a core reset, with the register loops paused.
  task automatic check_clearing_after_reset(bit loops_running);
    logic [31:0] data;
    if (loops_running) begin
      stop_registers();
    end
    wait_core(24);
    if (s_axis_tready !== 1'b1) begin
      read_register(REG_STATUS, data);
      if (s_axis_tready !== 1'b1 && data[0] !== 1'b1) begin
        fail($sformatf("STATUS %08h during the table clear, CLEARING expected", data));
      end
    end
    if (loops_running) begin
      start_registers();
    end
  endtask

  task automatic check_first_beat(int hits_before);
    wait_stream_ready(1000);
    wait_core(2);
    if (first_ready_with_beat == hits_before) begin
      fail("no beat was waiting in the first cycle that s_axis_tready was high after reset");
    end
  endtask

  task automatic pulse_core_reset_with_reads();
    logic [31:0] data;
    #(fall_offset_ns);
    core_rst_n = 1'b0;
    wait_core(6);
    for (int index = 0; index < 5; index++) begin
      read_register(REG_CODES_LO + 12'(8 * index), data);
      if (data != 0) begin
        fail($sformatf("counter %0d reads %0d during a core reset", index, data));
      end
    end
    read_register(REG_STATUS, data);
    if (data[15:8] != 0) begin
      fail("STATUS.EPOCH not zero during a core reset");
    end
    wait_core(4);
    #(fall_offset_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic test_reset_core();
    bit required [8];
    int hits;
    traffic_new_in_16 = 3;
    traffic_keep_mode = 2;
    traffic_gap_percent = 20;
    traffic_chunk_min = 4;
    traffic_chunk_max = 80;
    traffic_narrow_percent = 20;
    ready_percent = 70;
    start_background(1'b1);
    for (int point = 0; point < 26; point++) begin
      hits = first_ready_with_beat;
      wait_core(30 + point + $urandom_range(12));
      case (point)
        0: begin
          // ENABLE kept through a core reset
          stop_registers();
          write_register(REG_CONTROL, 32'h0, 4'h1);
          pulse_core_reset(8);
          wait_core(400);
          if (s_axis_tready) begin
            fail("s_axis_tready high after a core reset with CONTROL.ENABLE 0");
          end
          expect_register(REG_CONTROL, 32'h3, 32'h0);
          write_register(REG_CONTROL, 32'h1, 4'h1);
          start_registers();
        end
        1: begin
          // reads during a core reset
          stop_registers();
          pulse_core_reset_with_reads();
          start_registers();
        end
        default: begin
          pulse_core_reset(8);
          check_clearing_after_reset(1'b1);
        end
      endcase
      check_first_beat(hits);
    end
    stop_background();
    ready_percent = 100;
    for (int index = 0; index < 8; index++) begin
      required[index] = index <= 4;
    end
    report_phases("core", core_phase, 7, required);
    $display("core resets %0d, register reads %0d, writes %0d", core_resets, register_reads, register_writes);
    close_chunk();
    wait_drained(2000);
    test_reset_replay();
    finish_traffic(2000);
  endtask

  // A core reset returns every control flop of the core domain to its reset value, so the same
  // beats after two core resets must give the same records in the same cycles, whatever ran
  // before. The first two beats make bank 0 and bank 7 offer input lane 1 a code together before
  // lane 1 has taken any, and before each reset lane 1 last sent to a different bank.
  task automatic test_reset_replay();
    code_source source;
    beat_t stimulus [$];
    beat_t beat;
    source = new();
    beat.keep = '1;
    beat.last = 1'b0;
    beat.gap = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat.data[CODE_W*lane +: CODE_W] = source.fresh_on_lane(0);
    end
    stimulus.push_back(beat);
    for (int lane = 0; lane < LANES; lane++) begin
      beat.data[CODE_W*lane +: CODE_W] = source.fresh_on_lane(lane == 0 ? 3 : 7);
    end
    stimulus.push_back(beat);
    for (int index = 0; index < 40; index++) begin
      beat.data = random_data(source, 2, 1'b0);
      beat.last = index == 39;
      stimulus.push_back(beat);
    end

    traffic_keep_mode = 0;
    traffic_gap_percent = 0;
    for (int pass = 0; pass < 2; pass++) begin
      ready_percent = 70;
      start_background(1'b0);
      wait_core(300 + 37 * pass);
      stop_background();
      ready_percent = 100;
      close_chunk();
      wait_drained(2000);
      push_single(source.fresh_on_lane(2 + 5 * pass), 1, 1'b1, 0);
      wait_drained(200);
      align_to_cfg(1'b0);
      #(fall_offset_ns);
      core_rst_n = 1'b0;
      wait_core(8);
      foreach (stimulus[index]) begin
        beat_queue.push_back(stimulus[index]);
      end
      replay_pass = pass;
      replay_start = -1;
      replay_on = 1'b1;
      #(fall_offset_ns);
      core_rst_n = 1'b1;
      wait_stream_ready(1000);
      wait_drained(2000);
      replay_on = 1'b0;
    end

    if (replay_event[0].size() != replay_event[1].size()) begin
      fail($sformatf("reset replay: %0d events after the first reset, %0d after the second", replay_event[0].size(),
                     replay_event[1].size()));
    end
    foreach (replay_event[0][index]) begin
      if (index >= replay_event[1].size()) begin
        break;
      end
      if (replay_event[0][index] != replay_event[1][index] || replay_record[0][index] != replay_record[1][index]) begin
        fail($sformatf("reset replay: event %0d is %0d (%020h) after the first reset, %0d (%020h) after the second",
                       index, replay_event[0][index], replay_record[0][index], replay_event[1][index],
                       replay_record[1][index]));
        break;
      end
    end
    $display("reset replay: %0d events compared", replay_event[0].size());
  endtask

  task automatic test_reset_cfg();
    bit required [8];
    traffic_new_in_16 = 3;
    traffic_keep_mode = 1;
    traffic_gap_percent = 10;
    ready_percent = 80;
    start_background(1'b1);
    axil_random_ready = 1'b1;
    for (int point = 0; point < 32; point++) begin
      wait_core(12 + point % 7 + $urandom_range(6));
      case (point)
        0: begin
          // ENABLE back to 1
          stop_registers();
          write_register(REG_CONTROL, 32'h0, 4'h1);
          wait_core(40);
          align_to_cfg(1'b0);
          pulse_cfg_reset(8);
          start_registers();
          wait_stream_ready(100);
        end
        1: begin
          // error flags kept
          stop_registers();
          push_beat({8{32'h5a5a0001}}, {28'hFFFFFFF, 4'b1001}, 1'b0, 0);
          wait_core(60);
          align_to_cfg(1'b1);
          pulse_cfg_reset(8);
          wait_core(8);
          expect_register(REG_ERROR, 32'h1, 32'h1);
          write_register(REG_ERROR, 32'h1, 4'h1);
          start_registers();
        end
        default: begin
          align_to_cfg(point % 2);
          pulse_cfg_reset(8);
        end
      endcase
    end
    stop_background();
    axil_random_ready = 1'b0;
    ready_percent = 100;
    for (int index = 0; index < 8; index++) begin
      required[index] = index != 2 && index != 6;
    end
    report_phases("cfg", cfg_phase, 7, required);
    $display("cfg resets %0d, register reads %0d, writes %0d", cfg_resets, register_reads, register_writes);
    finish_traffic(2000);
  endtask

  task automatic test_reset_both();
    bit required [8];
    int hits;
    traffic_new_in_16 = 3;
    traffic_keep_mode = 1;
    traffic_gap_percent = 15;
    traffic_chunk_min = 8;
    traffic_chunk_max = 120;
    ready_percent = 75;
    start_background(1'b1);
    axil_random_ready = 1'b1;
    for (int point = 0; point < 14; point++) begin
      hits = first_ready_with_beat;
      wait_core(40 + point + $urandom_range(10));
      align_to_cfg(point % 2);
      fork
        pulse_core_reset(8);
        begin
          wait_core(point % 3);
          pulse_cfg_reset(8);
        end
      join
      check_clearing_after_reset(1'b1);
      check_first_beat(hits);
    end
    stop_background();
    axil_random_ready = 1'b0;
    ready_percent = 100;
    for (int index = 0; index < 8; index++) begin
      required[index] = index <= 4;
    end
    report_phases("core", core_phase, 7, required);
    for (int index = 0; index < 8; index++) begin
      required[index] = index == 0 || index == 1 || index == 3;
    end
    report_phases("cfg", cfg_phase, 7, required);
    $display("core resets %0d, cfg resets %0d", core_resets, cfg_resets);
    finish_traffic(2000);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    int phases;
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 12;
    end
    start_background(1'b1);
    axil_random_ready = 1'b1;
    for (int phase = 0; phase < phases; phase++) begin
      traffic_new_in_16 = $urandom_range(8, 1);
      traffic_keep_mode = $urandom_range(2);
      traffic_gap_percent = $urandom_range(3) == 0 ? 0 : $urandom_range(40);
      traffic_chunk_min = 1;
      traffic_chunk_max = $urandom_range(3) == 0 ? 4 : $urandom_range(400, 20);
      traffic_narrow_percent = $urandom_range(40);
      ready_percent = $urandom_range(2) == 0 ? 100 : $urandom_range(95, 10);
      for (int step = 0; step < 10; step++) begin
        wait_core($urandom_range(200, 50));
        if ($urandom_range(4) == 0) begin
          stall_left[$urandom_range(7)] = $urandom_range(30, 1);
        end
      end
    end
    stop_background();
    axil_random_ready = 1'b0;
    ready_percent = 100;
    close_chunk();
    wait_drained(20000);
    $display("random: %0d codes, %0d chunks, %0d register reads, %0d writes", codes_total, expected_chunks,
             register_reads, register_writes);
    write_register(REG_ERROR, 32'h1, 4'h1);
    finish_traffic(2000);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      stall_left[lane] = 0;
      record_pending[lane] = 1'b0;
      backlog_lane[lane] = -1;
    end
    for (int index = 0; index < 8; index++) begin
      core_phase[index] = 1'b0;
      cfg_phase[index] = 1'b0;
    end
    for (int index = 0; index < 7; index++) begin
      for (int slot = 0; slot < 256; slot++) begin
        history[index][slot] = 0;
      end
    end
    $display("civet_drp_tb: test %s seed %0d", test_name, seed);

    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "stalls": test_stalls();
      "chunks": test_chunks();
      "tables": test_tables();
      "epoch": test_epoch();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (axil_timeouts != 0) begin
      fail($sformatf("%0d AXI4-Lite accesses timed out", axil_timeouts));
    end
    $display("%s: %0d cycles, %0d codes, %0d new, %0d overflow", test_name, cycle, codes_total, new_total,
             overflow_total);
    finish_run();
  end

endmodule
