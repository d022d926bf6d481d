// Crossbar from the lane register file outputs to the registered slice bank outputs.
module drp_switch_xbar
  import drp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic [LANES-1:0][QUEUES-1:0] read_select,
  input  logic [LANES-1:0][CODE_W-1:0] read_code,
  input  logic [LANES-1:0][BEAT_W-1:0] read_beat,
  output logic [QUEUES-1:0]            xbar_valid,
  output logic [QUEUES*CODE_W-1:0]     xbar_code,
  output logic [QUEUES*ROW_W-1:0]      xbar_row
);

  // SOURCE LANE OF EACH BANK
  logic [QUEUES-1:0][LANES-1:0] source;
  logic [QUEUES-1:0]            source_valid;
  logic [QUEUES-1:0]            bank_read;
  logic [QUEUES-1:0][LANES-1:0] bank_select;           // read_select by bank

  always_comb begin
    bank_read = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bank_read = bank_read | read_select[lane];
    end
  end

  for (genvar bank = 0; bank < QUEUES; bank++) begin : g_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign bank_select[bank][lane] = read_select[lane][bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source <= '0;
      source_valid <= '0;
    end else begin
      source <= bank_select;
      source_valid <= bank_read;
    end
  end

  // SELECT AND REGISTER
  // Only the lane that read in the last cycle contributes, because the other register file outputs are
  // undefined after an idle cycle.
  logic [QUEUES-1:0][CODE_W-1:0] select_code;
  logic [QUEUES-1:0][BEAT_W-1:0] select_beat;
  logic [QUEUES-1:0][2:0]        select_lane;
  logic [LANES-1:0]              bank_source;

  always_comb begin
    for (int bank = 0; bank < QUEUES; bank++) begin
      bank_source = source[bank];
      select_code[bank] = '0;
      select_beat[bank] = '0;
      select_lane[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (bank_source[lane]) begin
          select_code[bank] = select_code[bank] | read_code[lane];
          select_beat[bank] = select_beat[bank] | read_beat[lane];
          select_lane[bank] = select_lane[bank] | 3'(lane);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_valid <= '0;
    end else begin
      xbar_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < QUEUES; bank++) begin
      if (source_valid[bank]) begin
        xbar_code[CODE_W*bank +: CODE_W] <= select_code[bank];
        xbar_row[ROW_W*bank +: ROW_W] <= {select_beat[bank], select_lane[bank]};
      end
    end
  end

endmodule
