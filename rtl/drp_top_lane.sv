// Record lane that queues one slice bank's records and drives them onto an m_rec port.
module drp_top_lane
  import drp_pkg::*;
(
  input  logic                core_clk,
  input  logic                port_rst,
  input  logic                logic_rst,
  input  logic                scan_en,

  // from the slice bank
  input  logic                rec_valid,
  input  logic [REC_W-1:0]    rec_data,
  output logic                rec_credit,

  // record port
  output logic                m_rec_valid,
  output logic [REC_W-1:0]    m_rec_data,
  input  logic                m_rec_ready,

  // handshake on the port in this cycle
  output logic                delivered,
  output logic                delivered_new,
  output logic                delivered_overflow
);

  localparam int PTR_W = $clog2(REC_FIFO_DEPTH);
  localparam int COUNT_W = $clog2(REC_FIFO_DEPTH + 1);

  logic                       in_valid;
  logic [REC_W-1:0]           in_data;

  logic [REC_W-1:0]           entry [REC_FIFO_DEPTH];
  logic [REC_FIFO_DEPTH-1:0]  entry_clk;
  logic [PTR_W-1:0]           write_ptr;
  logic [PTR_W-1:0]           read_ptr;
  logic [COUNT_W-1:0]         count;
  logic                       empty;

  logic                       out_free;
  logic                       take_entry;
  logic                       take_input;
  logic                       push;
  logic                       out_load;
  logic                       out_clk;

  function automatic logic [PTR_W-1:0] next_slot(input logic [PTR_W-1:0] slot);
    return (slot == PTR_W'(REC_FIFO_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  // BOUNDARY CAPTURE

  always_ff @(posedge core_clk) begin
    if (logic_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rec_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_data <= rec_data;
  end

  // QUEUE CONTROL
  // An empty queue is bypassed, so a record can reach the port on the cycle
  // after it is captured.

  assign empty = (count == '0);
  assign out_free = ~m_rec_valid | m_rec_ready;
  assign take_entry = out_free & ~empty;
  assign take_input = out_free & empty & in_valid;
  assign push = in_valid & ~take_input;
  assign out_load = take_entry | take_input;

  always_ff @(posedge core_clk) begin
    if (logic_rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      rec_credit <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= next_slot(write_ptr);
      end
      if (take_entry) begin
        read_ptr <= next_slot(read_ptr);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(take_entry);
      rec_credit <= out_load;
    end
  end

  // QUEUE STORAGE
  // The entry under the write pointer is written with every captured record,
  // bypassed or not, to keep the port's ready out of the gate enables. The
  // pointer only moves on a push, so a bypassed record leaves the slot free.

  for (genvar slot = 0; slot < REC_FIFO_DEPTH; slot++) begin : g_entry
    drp_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (in_valid & (write_ptr == PTR_W'(slot))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[slot])
    );

    logic [REC_W-1:0] stored;

    always_ff @(posedge entry_clk[slot]) begin
      stored <= in_data;
    end

    assign entry[slot] = stored;
  end

  // OUTPUT STAGE

  always_ff @(posedge core_clk) begin
    if (port_rst | logic_rst) begin
      m_rec_valid <= 1'b0;
    end else begin
      m_rec_valid <= out_load | (m_rec_valid & ~m_rec_ready);
    end
  end

  drp_clock_gate u_out_gate (
    .clk       (core_clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_rec_data <= empty ? in_data : entry[read_ptr];
  end

  assign delivered = m_rec_valid & m_rec_ready;
  assign delivered_new = delivered & m_rec_data[REC_NEW_BIT];
  assign delivered_overflow = delivered & m_rec_data[REC_OVERFLOW_BIT];

endmodule
