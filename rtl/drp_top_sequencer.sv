// Chunk sequencer that ends a chunk once every accepted code has left as a record, then steps the slices' epoch.
module drp_top_sequencer
  import drp_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      port_rst,
  input  logic                      logic_rst,

  // input stage
  input  logic                      last_taken,       // the TLAST beat was accepted in the last cycle
  input  logic                      beat_taken,
  input  logic [LANES-1:0]          lanes_taken,
  output logic                      accepting,

  // record handshakes on m_rec
  input  logic [LANES-1:0]          delivered,
  input  logic [LANES-1:0]          delivered_new,
  input  logic [LANES-1:0]          delivered_overflow,

  // slices
  output logic [SLICES-1:0]         ctl_epoch_advance,
  input  logic [SLICES-1:0]         ctl_done,

  output logic                      chunk_done,

  // status
  output logic                      clearing,
  output logic                      barrier,
  output logic                      in_chunk,
  output logic [7:0]                epoch,

  // statistics increments
  output logic [3:0]                code_count,
  output logic [3:0]                record_count,
  output logic [3:0]                new_count,
  output logic [3:0]                overflow_count
);

  localparam int OUTSTANDING_W = 16;

  typedef enum logic [1:0] {
    CLEAR   = 2'd0,                 // waiting for ctl_done from every slice
    RUN     = 2'd1,
    DRAIN   = 2'd2                  // TLAST accepted, records still to leave
  } state_t;

  state_t                   state;
  logic [SLICES-1:0]        done_in;
  logic [SLICES-1:0]        done_seen;
  logic                     all_done;
  logic                     drained;
  logic                     chunk_end;

  logic [LANES-1:0]         delivered_q;
  logic [LANES-1:0]         delivered_new_q;
  logic [LANES-1:0]         delivered_overflow_q;
  logic [OUTSTANDING_W-1:0] outstanding;

  function automatic logic [3:0] count_ones(input logic [LANES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + 4'(bits[lane]);
    end
    return total;
  endfunction

  // CODE AND RECORD COUNTS

  always_ff @(posedge core_clk) begin
    if (logic_rst) begin
      delivered_q <= '0;
      delivered_new_q <= '0;
      delivered_overflow_q <= '0;
      code_count <= '0;
      record_count <= '0;
      new_count <= '0;
      overflow_count <= '0;
      outstanding <= '0;
    end else begin
      delivered_q <= delivered;
      delivered_new_q <= delivered_new;
      delivered_overflow_q <= delivered_overflow;
      code_count <= count_ones(lanes_taken);
      record_count <= count_ones(delivered_q);
      new_count <= count_ones(delivered_new_q);
      overflow_count <= count_ones(delivered_overflow_q);
      outstanding <= outstanding + OUTSTANDING_W'(code_count) - OUTSTANDING_W'(record_count);
    end
  end

  // A record is counted two cycles after its handshake, and a code two cycles
  // after its beat, so the count is only final once no accepted code is still
  // on its way into it. A record always leaves long after its code is counted.
  assign drained = (outstanding == '0) & (lanes_taken == '0) & (code_count == '0);

  // STATE

  assign all_done = &(done_seen | done_in);
  assign chunk_end = (state == DRAIN) & drained;

  always_ff @(posedge core_clk) begin
    if (logic_rst) begin
      state <= CLEAR;
      done_in <= '0;
      done_seen <= '0;
    end else begin
      done_in <= ctl_done;
      if (state == CLEAR) begin
        done_seen <= all_done ? '0 : (done_seen | done_in);
      end
      if ((state == CLEAR) & all_done) begin
        state <= RUN;
      end else if ((state == RUN) & last_taken) begin
        state <= DRAIN;
      end else if (chunk_end) begin
        state <= CLEAR;
      end
    end
  end

  assign accepting = (state == RUN);
  assign clearing = (state == CLEAR);
  assign barrier = (state == DRAIN);

  // CHUNK END
  // chunk_done is a port handshake, so it follows the earlier port reset.
  always_ff @(posedge core_clk) begin
    if (port_rst) begin
      chunk_done <= 1'b0;
    end else begin
      chunk_done <= chunk_end;
    end
  end

  always_ff @(posedge core_clk) begin
    if (logic_rst) begin
      ctl_epoch_advance <= '0;
      epoch <= '0;
      in_chunk <= 1'b0;
    end else begin
      ctl_epoch_advance <= {SLICES{chunk_end}};
      epoch <= epoch + 8'(chunk_end);
      in_chunk <= (in_chunk | beat_taken) & ~chunk_end;
    end
  end

endmodule
