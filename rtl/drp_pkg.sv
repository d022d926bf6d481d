// Shared sizes, field layouts and the partition hash of Civet-DRP.
package drp_pkg;

  // STREAM AND RECORD SIZES
  localparam int LANES = 8;
  localparam int CODE_W = 32;
  localparam int BEAT_W = 24;                 // beat number within a chunk
  localparam int ROW_W = BEAT_W + 3;          // 8 x beat + lane
  localparam int LOCAL_W = 12;
  localparam int PART_W = 7;
  localparam int REC_W = 80;

  // TABLE SIZES
  localparam int SLICES = 4;
  localparam int BANKS = 2;                   // banks per slice
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int SLICE_PARTS = 32;            // partitions per slice
  localparam int EPOCH_W = 8;
  localparam int WINDOW = 12;                 // pending-insert entries per slice

  // FRONT-END POOLS
  localparam int POOL_DEPTH = 64;
  localparam int POOL_ADDR_W = 6;
  localparam int QUEUES = SLICES * BANKS;     // destination banks

  // BOUNDARY FIFOS (credits start at the receiver's depth)
  localparam int BEAT_FIFO_DEPTH = 4;         // switch input, per beat
  localparam int XBAR_FIFO_DEPTH = 6;         // slice bank input, per code
  localparam int REC_FIFO_DEPTH = 8;          // top record lane, per record

  // SCAN CHAINS PER LEVEL
  localparam int SLICE_CHAINS = 16;
  localparam int SWITCH_CHAINS = 24;
  localparam int TOP_CHAINS = 32;
  localparam int ALL_CHAINS = TOP_CHAINS + SWITCH_CHAINS + SLICES * SLICE_CHAINS;

  // RECORD FIELDS
  localparam int REC_CODE_LSB = 0;
  localparam int REC_ROW_LSB = 32;
  localparam int REC_LOCAL_LSB = 59;
  localparam int REC_PART_LSB = 71;
  localparam int REC_NEW_BIT = 78;
  localparam int REC_OVERFLOW_BIT = 79;

  // TABLE ENTRY FIELDS
  localparam int ENTRY_W = 64;
  localparam int ENTRY_PART_LSB = 32;
  localparam int ENTRY_LOCAL_LSB = 37;
  localparam int ENTRY_EPOCH_LSB = 49;
  localparam int ENTRY_VALID_BIT = 57;

  // Row j of the hash matrix, in bits 32j+31:32j, gives hash bit j as the parity of (code & row).
  // The low 16 columns are unit lower triangular, so dense codes from zero spread evenly.
  // Rows are listed from 15 down to 0.
  localparam logic [16*CODE_W-1:0] HASH_ROWS = {
    32'h998dd1c1, 32'hccb76032, 32'h4dbd3ced, 32'h4e4c1b2f,
    32'hfa700dc6, 32'h3b1307e6, 32'hdea903bb, 32'h8fe10100,
    32'h2b7200c2, 32'hbdd8006b, 32'hdbb00020, 32'h46940019,
    32'h7e63000e, 32'hfc340007, 32'h64860003, 32'h1d500001
  };

  function automatic logic [15:0] drp_hash(input logic [CODE_W-1:0] code);
    logic [15:0] hash;
    for (int row = 0; row < 16; row++) begin
      hash[row] = ^(code & HASH_ROWS[CODE_W*row +: CODE_W]);
    end
    return hash;
  endfunction

endpackage
