// Beat input register, credited input FIFO and hash stage of the front-end switch.
module drp_switch_input
  import drp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // beats from the top
  input  logic                          beat_valid,
  input  logic [LANES*CODE_W-1:0]       beat_code,
  input  logic [LANES-1:0]              beat_keep,
  input  logic [BEAT_W-1:0]             beat_index,
  output logic                          beat_credit,

  // lane pools
  input  logic [LANES-1:0]              lane_room,
  output logic [LANES-1:0]              reserve,

  // hash stage
  output logic [LANES-1:0]              stage_keep,
  output logic [LANES*CODE_W-1:0]       stage_code,
  output logic [LANES-1:0][2:0]         stage_bank,
  output logic [BEAT_W-1:0]             stage_beat
);

  localparam int BEAT_BITS = LANES * CODE_W + LANES + BEAT_W;
  localparam int PTR_W = $clog2(BEAT_FIFO_DEPTH);
  localparam int COUNT_W = $clog2(BEAT_FIFO_DEPTH + 1);

  typedef logic [PTR_W-1:0] ptr_t;

  // INPUT REGISTER
  logic                 in_valid;
  logic [BEAT_BITS-1:0] in_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_beat <= {beat_index, beat_keep, beat_code};
  end

  // FIFO CONTROL
  logic                 accept;
  logic                 push;
  logic                 pop;
  ptr_t                 write_ptr;
  ptr_t                 read_ptr;
  logic [COUNT_W-1:0]   count;
  logic                 fifo_empty;

  assign fifo_empty = count == '0;
  assign pop = accept & ~fifo_empty;
  assign push = in_valid & ~(fifo_empty & accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == ptr_t'(BEAT_FIFO_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == ptr_t'(BEAT_FIFO_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // FIFO ENTRIES
  // The entries are written only while the lanes hold the stream back, so each has its own clock gate.
  logic [BEAT_FIFO_DEPTH-1:0][BEAT_BITS-1:0] entry;

  for (genvar slot = 0; slot < BEAT_FIFO_DEPTH; slot++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] stored;

    drp_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_ptr == ptr_t'(slot))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_beat;
    end

    assign entry[slot] = stored;
  end

  // HEAD BEAT, BYPASSING AN EMPTY FIFO
  logic [BEAT_BITS-1:0] head_beat;
  logic                 head_valid;
  logic [LANES-1:0]     head_keep;

  assign head_beat = fifo_empty ? in_beat : entry[read_ptr];
  assign head_valid = ~fifo_empty | in_valid;
  assign head_keep = head_beat[LANES*CODE_W +: LANES];
  assign accept = head_valid & (&(lane_room | ~head_keep));
  assign reserve = head_keep & {LANES{accept}};

  // HASH STAGE
  logic [LANES-1:0][15:0] head_hash;
  logic [LANES-1:0][2:0]  head_bank;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hash
    assign head_hash[lane] = drp_hash(head_beat[CODE_W*lane +: CODE_W]);
    assign head_bank[lane] = {head_hash[lane][6:5], head_hash[lane][7]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_keep <= '0;
      beat_credit <= 1'b0;
    end else begin
      stage_keep <= reserve;
      beat_credit <= accept;
    end
  end

  always_ff @(posedge clk) begin
    stage_code <= head_beat[LANES*CODE_W-1:0];
    stage_bank <= head_bank;
    stage_beat <= head_beat[LANES*CODE_W+LANES +: BEAT_W];
  end

endmodule
