// Local-code counters of the slice's 32 partitions, common to both banks.
module drp_slice_counters
  import drp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              clear,

  input  logic [BANKS-1:0]                  alloc,
  input  logic [BANKS-1:0][SLICE_PARTS-1:0] alloc_select,   // one-hot partition within the slice
  output logic [BANKS-1:0][LOCAL_W-1:0]     alloc_local
);

  logic [SLICE_PARTS-1:0][LOCAL_W-1:0] count;
  logic [LOCAL_W-1:0]                  count0;
  logic [LOCAL_W-1:0]                  count1;
  logic                                same;
  logic [LOCAL_W-1:0]                  next0;
  logic [LOCAL_W-1:0]                  next1;

  // ALLOCATION
  // When both banks allocate in one partition, bank 0 takes the count and bank 1 the
  // count plus one, and the counter steps by two. The sums are formed in parallel and
  // selected late because this loop closes in one cycle.
  always_comb begin
    count0 = '0;
    count1 = '0;
    for (int p = 0; p < SLICE_PARTS; p++) begin
      count0 = count0 | ({LOCAL_W{alloc_select[0][p]}} & count[p]);
      count1 = count1 | ({LOCAL_W{alloc_select[1][p]}} & count[p]);
    end
  end

  assign same = alloc[0] && (|(alloc_select[0] & alloc_select[1]));

  assign alloc_local[0] = count0;
  assign alloc_local[1] = same ? count0 + LOCAL_W'(1) : count1;
  assign next0 = count0 + LOCAL_W'(1);
  assign next1 = same ? count0 + LOCAL_W'(2) : count1 + LOCAL_W'(1);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= '0;
    end else begin
      for (int p = 0; p < SLICE_PARTS; p++) begin
        if (alloc[1] && alloc_select[1][p]) begin
          count[p] <= next1;
        end else if (alloc[0] && alloc_select[0][p]) begin
          count[p] <= next0;
        end
      end
    end
  end

endmodule
