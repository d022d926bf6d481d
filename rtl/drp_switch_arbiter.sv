// Round-robin arbiter that grants the lowest request above the last winner, wrapping to the lowest request.
module drp_switch_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] above,         // positions after the last accepted winner
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;

  assign masked = request & above;
  assign masked_below = any_below(masked);
  assign request_below = any_below(request);
  assign grant = (|masked) ? (masked & ~masked_below) : (request & ~request_below);


  function automatic logic [WIDTH-1:0] any_below(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] below;
    below[0] = 1'b0;
    for (int position = 1; position < WIDTH; position++) begin
      below[position] = below[position-1] | bits[position-1];
    end
    return below;
  endfunction

endmodule
