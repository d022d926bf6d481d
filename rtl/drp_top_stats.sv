// Statistics counters of the stream, counted in the core clock domain.
module drp_top_stats (
  input  logic          core_clk,
  input  logic          logic_rst,
  input  logic          clear_request,      // CONTROL.CLEAR_STATS, one cfg_clk cycle long

  input  logic [3:0]    code_count,
  input  logic [3:0]    record_count,
  input  logic [3:0]    new_count,
  input  logic [3:0]    overflow_count,
  input  logic          chunk_done,

  output logic [63:0]   codes,
  output logic [63:0]   records,
  output logic [63:0]   new_entries,
  output logic [63:0]   overflows,
  output logic [63:0]   chunks
);

  logic clear_seen;
  logic clear_now;

  // CLEAR REQUEST
  // The request is held for two core cycles, so only its first one clears.

  always_ff @(posedge core_clk) begin
    clear_seen <= clear_request;
  end

  assign clear_now = clear_request & ~clear_seen;

  // COUNTERS

  always_ff @(posedge core_clk) begin
    if (logic_rst | clear_now) begin
      codes <= '0;
      records <= '0;
      new_entries <= '0;
      overflows <= '0;
      chunks <= '0;
    end else begin
      codes <= codes + 64'(code_count);
      records <= records + 64'(record_count);
      new_entries <= new_entries + 64'(new_count);
      overflows <= overflows + 64'(overflow_count);
      chunks <= chunks + 64'(chunk_done);
    end
  end

endmodule
