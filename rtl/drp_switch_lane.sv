// Queue pool of one input lane: one register file that holds eight linked-list queues, one per slice bank.
module drp_switch_lane
  import drp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // beat acceptance
  input  logic                   reserve,              // an accepted beat holds one entry
  output logic                   has_room,

  // enqueue
  input  logic                   enqueue,
  input  logic [2:0]             enqueue_bank,
  input  logic [CODE_W-1:0]      enqueue_code,
  input  logic [BEAT_W-1:0]      enqueue_beat,

  // allocator
  output logic [QUEUES-1:0]      queued_one,
  output logic [QUEUES-1:0]      queued_two,
  input  logic [QUEUES-1:0]      match_one,
  input  logic [QUEUES-1:0]      match_two,
  input  logic [QUEUES-1:0]      read_select,
  input  logic                   read_lane,            // read_select has a bit set, known early

  // dequeued entry, the cycle after its read
  output logic [CODE_W-1:0]      read_code,
  output logic [BEAT_W-1:0]      read_beat
);

  localparam int NEXT_LSB = CODE_W + BEAT_W;
  localparam int ROOM = POOL_DEPTH - QUEUES;           // every queue keeps one spare tail slot

  typedef logic [POOL_ADDR_W-1:0] slot_t;

  // QUEUE STATE
  slot_t                  head [QUEUES];
  slot_t                  tail [QUEUES];
  logic [POOL_ADDR_W-1:0] unmatched [QUEUES];
  logic [POOL_DEPTH-1:0]  free_map;
  logic [POOL_ADDR_W-1:0] room;

  // LAST READ
  logic                   last_read;
  logic [QUEUES-1:0]      last_bank;
  slot_t                  last_slot;
  logic [63:0]            pool_rdata;
  slot_t                  read_next;

  assign has_room = room != '0;
  assign read_next = pool_rdata[NEXT_LSB +: POOL_ADDR_W];
  assign read_code = pool_rdata[CODE_W-1:0];
  assign read_beat = pool_rdata[CODE_W +: BEAT_W];

  // QUEUE THRESHOLDS
  // Whether a queue holds one or two unmatched entries is kept in registers, so that the allocator
  // requests start from flops. The matches arrive late, so they only choose among thresholds of the
  // count that are formed early. A queue takes at most one of the two matches in a cycle.
  logic [POOL_ADDR_W-1:0] added [QUEUES];
  logic [2:0]             more_than [QUEUES];
  logic [POOL_ADDR_W-1:0] unmatched_next [QUEUES];
  logic [QUEUES-1:0]      queued_one_next;
  logic [QUEUES-1:0]      queued_two_next;

  always_comb begin
    for (int bank = 0; bank < QUEUES; bank++) begin
      added[bank] = unmatched[bank] + POOL_ADDR_W'(enqueue & (enqueue_bank == 3'(bank)));
      for (int level = 0; level < 3; level++) begin
        more_than[bank][level] = added[bank] > POOL_ADDR_W'(level);
      end
      if (match_one[bank] | match_two[bank]) begin
        unmatched_next[bank] = added[bank] - POOL_ADDR_W'(1);
        queued_one_next[bank] = more_than[bank][1];
        queued_two_next[bank] = more_than[bank][2];
      end else begin
        unmatched_next[bank] = added[bank];
        queued_one_next[bank] = more_than[bank][0];
        queued_two_next[bank] = more_than[bank][1];
      end
    end
  end

  // HEAD OF EACH QUEUE
  // A queue read in the last cycle has its new head only in the register file output, so it is
  // taken from there for a second read straight after the first.
  slot_t head_now [QUEUES];
  slot_t read_slot;

  always_comb begin
    read_slot = '0;
    for (int bank = 0; bank < QUEUES; bank++) begin
      head_now[bank] = last_bank[bank] ? read_next : head[bank];
      read_slot = read_slot | (head_now[bank] & {POOL_ADDR_W{read_select[bank]}});
    end
  end

  // The slot read in the last cycle is still the head register of its queue.
  always_comb begin
    last_slot = '0;
    for (int bank = 0; bank < QUEUES; bank++) begin
      last_slot = last_slot | (head[bank] & {POOL_ADDR_W{last_bank[bank]}});
    end
  end

  // FREE SLOT SEARCH
  // The next slot to hand out is chosen a cycle ahead and held in spare_slot, so an enqueue never
  // waits on the search. The search skips the held slot, and runs again whenever that slot is
  // used or no slot was held. The room count keeps a held slot ready for every enqueue.
  slot_t                 spare_slot;
  logic                  spare_valid;
  logic [POOL_DEPTH-1:0] spare_map;
  logic [POOL_DEPTH-1:0] search_map;
  logic [7:0]            group_free;
  logic [2:0]            group_first [8];
  logic [2:0]            first_group;
  slot_t                 found_slot;

  always_comb begin
    spare_map = '0;
    spare_map[spare_slot] = spare_valid;
  end

  assign search_map = free_map & ~spare_map;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_free[group] = |search_map[8*group +: 8];
      group_first[group] = lowest_set(search_map[8*group +: 8]);
    end
  end

  assign first_group = lowest_set(group_free);
  assign found_slot = {first_group, group_first[first_group]};

  // POOL
  logic [63:0] pool_wdata;

  assign pool_wdata = {{(64 - NEXT_LSB - POOL_ADDR_W){1'b0}}, spare_slot, enqueue_beat, enqueue_code};

  drp_regfile_64x64 u_pool (
    .clk   (clk),
    .write (enqueue),
    .waddr (tail[enqueue_bank]),
    .wdata (pool_wdata),
    .read  (read_lane),
    .raddr (read_slot),
    .rdata (pool_rdata)
  );

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int bank = 0; bank < QUEUES; bank++) begin
        head[bank] <= slot_t'(bank);
        tail[bank] <= slot_t'(bank);
        unmatched[bank] <= '0;
      end
      queued_one <= '0;
      queued_two <= '0;
      free_map <= {{(POOL_DEPTH - QUEUES){1'b1}}, {QUEUES{1'b0}}};
      spare_slot <= slot_t'(QUEUES);
      spare_valid <= 1'b1;
      room <= POOL_ADDR_W'(ROOM);
      last_read <= 1'b0;
      last_bank <= '0;
    end else begin
      for (int bank = 0; bank < QUEUES; bank++) begin
        head[bank] <= head_now[bank];
        unmatched[bank] <= unmatched_next[bank];
      end
      queued_one <= queued_one_next;
      queued_two <= queued_two_next;
      if (enqueue) begin
        tail[enqueue_bank] <= spare_slot;
        free_map[spare_slot] <= 1'b0;
      end
      if (enqueue | ~spare_valid) begin
        spare_slot <= found_slot;
        spare_valid <= |group_free;
      end
      // A read slot returns to the map one cycle late, to keep the read address off this path.
      if (last_read) begin
        free_map[last_slot] <= 1'b1;
      end
      room <= room - POOL_ADDR_W'(reserve) + POOL_ADDR_W'(last_read);
      last_read <= read_lane;
      last_bank <= read_select;
    end
  end

  function automatic logic [2:0] lowest_set(input logic [7:0] bits);
    logic [2:0] half;
    logic [2:0] position;
    position[2] = ~|bits[3:0];
    half = position[2] ? bits[6:4] : bits[2:0];
    position[1] = ~|half[1:0];
    position[0] = position[1] ? ~half[2] : ~half[0];
    return position;
  endfunction

  // CHECKS
`ifndef SYNTHESIS
  // A random start state means nothing until the first reset, so the check waits for one.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // The two iterations in one cycle belong to different allocations, and the allocator
  // never lets both take the same queue, so a count steps down by one at most.
  one_match_per_queue: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(|(match_one & match_two)));
`endif

endmodule
