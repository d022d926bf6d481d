// Reset synchronizer that asserts and releases on the clock, quieting the ports one cycle before the logic.
module drp_reset_sync (
  input  logic clk,
  input  logic rst_n,           // raw reset port, asynchronous to nothing but held for the minimum length
  output logic port_rst,        // resets the handshake output registers
  output logic logic_rst        // resets everything else, one cycle later
);

  logic meta_n;
  logic sync_n;
  logic port_rst_q;
  logic logic_rst_q;

  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
    port_rst_q <= ~sync_n;
    logic_rst_q <= port_rst_q;
  end

  assign port_rst = port_rst_q;
  assign logic_rst = logic_rst_q;

endmodule
