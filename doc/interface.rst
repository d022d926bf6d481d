Civet-DRP interface
===================

Civet-DRP takes dictionary-encoded column data as eight 32-bit global codes per beat and sends each code to one of 128 partitions with a dense local code. It returns one 80-bit record for every kept code on one of eight record lanes. This note gives everything that is seen at the ports and registers, and is the reference for the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - 1.1 GHz (909 ps) stream and table clock
   * - ``cfg_clk``
     - in
     - 1
     -
     - 550 MHz, divided by two from ``core_clk`` outside the block, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     -
     - reset of the ``core_clk`` domain, active low
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - reset of the ``cfg_clk`` domain, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - core
     - lane ``i`` code in bits ``32i+31:32i``
   * - ``s_axis_tkeep``
     - in
     - 32
     - core
     - lane ``i`` is kept when bits ``4i+3:4i`` are all set
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - ends the chunk with this beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - registered
   * - ``m_rec_data``
     - out
     - 640
     - core
     - lane ``j`` record in bits ``80j+79:80j``
   * - ``m_rec_valid``
     - out
     - 8
     - core
     - one per lane, registered
   * - ``m_rec_ready``
     - in
     - 8
     - core
     - one per lane
   * - ``m_rec_chunk_done``
     - out
     - 1
     - core
     - one-cycle pulse after the last record of a chunk is accepted
   * - ``s_axil_*``
     -
     -
     - cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot`` signals
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock-gate test enable, 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 120 each
     -
     - one bit per scan chain

Both stream interfaces follow AXI4-Stream rules. A transfer happens on a rising ``core_clk`` edge where valid and ready are both 1. The block never makes ``m_rec_valid`` depend on ``m_rec_ready``, and holds a record unchanged until it is accepted. ``m_rec_chunk_done`` has no ready and must be sampled on every cycle.

Stream input
------------

A beat carries eight codes. Lane ``i`` is kept when its four TKEEP bits are set and dropped when they are clear. A lane whose four bits are mixed is dropped and sets ``ERROR.TKEEP_MIXED``. A beat with no kept lane is still accepted and still counts as a beat.

The beat number is the count of beats accepted in the chunk, from zero. Each kept code gets the row index ``8 x beat number + lane``, 27 bits. The beat number has 24 bits. A chunk longer than 2^24 beats wraps it to zero and sets ``ERROR.ROW_WRAP`` when its 2^24th beat is accepted without TLAST.

TLAST ends the chunk with that beat. After a TLAST beat ``s_axis_tready`` stays low until the chunk has ended (see Chunks). ``s_axis_tready`` is also low while ``CONTROL.ENABLE`` is 0, during a reset, and after a reset until the table clear has finished.

Hash
----

Every code ``c`` is hashed to 16 bits by a fixed linear map over GF(2). Hash bit ``j`` is the parity of ``c & row[j]``.

.. list-table::
   :header-rows: 1

   * - bit
     - row
     - bit
     - row
     - bit
     - row
     - bit
     - row
   * - 0
     - ``1d500001``
     - 4
     - ``46940019``
     - 8
     - ``8fe10100``
     - 12
     - ``4e4c1b2f``
   * - 1
     - ``64860003``
     - 5
     - ``dbb00020``
     - 9
     - ``dea903bb``
     - 13
     - ``4dbd3ced``
   * - 2
     - ``fc340007``
     - 6
     - ``bdd8006b``
     - 10
     - ``3b1307e6``
     - 14
     - ``ccb76032``
   * - 3
     - ``7e63000e``
     - 7
     - ``2b7200c2``
     - 11
     - ``fa700dc6``
     - 15
     - ``998dd1c1``

The low 16 columns of the matrix are unit lower triangular, so codes 0 to 127 go to 128 different partitions and codes 0 to 65535 give 65536 different hashes.

.. list-table::
   :header-rows: 1

   * - hash bits
     - meaning
   * - 6:0
     - partition (0 to 127)
   * - 6:5
     - slice that owns the partition
   * - 7
     - bank within the slice
   * - 15:8
     - set within the bank

Global bank ``g = 2 x slice + bank`` owns record lane ``g``. Every record of a code leaves on that lane.

Records
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - global code
   * - 58:32
     - row index
   * - 70:59
     - local code
   * - 77:71
     - partition
   * - 78
     - new entry
   * - 79
     - overflow

Every kept code gives exactly one record. Within a chunk, each partition hands out local codes from zero, one per distinct code, with no gaps. The first record of a code in the chunk has the new-entry flag. An overflow record never carries the new-entry flag. Later records of the same code carry the same local code and no flag.

Each bank holds a four-way table of 256 sets. A code takes a way of its set when it is first seen in the chunk. When all four ways of its set already hold other codes of the chunk, the code gets the overflow flag and local code zero, and uses no local code. Every later record of that code in the chunk is an overflow record too, because ways are never freed within a chunk. A slice therefore holds at most 2,048 codes per chunk and the block 8,192.

Order
-----

A lane carries the records of its bank in the order in which the bank processed them. On every lane the new-entry record of a code comes before its repeats. Records of codes from one input lane leave in row order on their record lane. Records of codes from different input lanes may leave in any order, and lanes are not ordered against each other. A stopped record lane stops the stream once its codes fill the front end's queues, and every lane then waits for it. A receiver must not hold one lane's ``m_rec_ready`` until another lane delivers.

The order of local codes within a partition is free. It follows the order in which the two banks of the slice process the codes, which the front end's allocator sets, and need not follow row order. Within one record lane, the new-entry records of one partition carry increasing local codes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - both banks of a slice give a new code to one partition in one cycle
     - bank 0 takes local code ``n``, bank 1 takes ``n + 1``; both are used
   * - a code repeats while its new entry is still being written
     - same local code, no new-entry flag, no stall
   * - two new codes for one set in consecutive cycles
     - each takes its own way; if only one way is free, the second overflows
   * - a new code finds its set full
     - overflow flag, local code zero, no local code used
   * - the pending-insert window is full
     - the bank waits; no record is lost or reordered
   * - TLAST while codes of the chunk are in flight
     - the chunk ends only after all its records are accepted
   * - a counter, STATUS or ERROR is read while it changes
     - the read returns the value sampled on the ``cfg_clk`` edge after its address handshake, for a counter both halves from that edge
   * - an AXI4-Lite read and write of one register
     - a read whose address handshake is on the same ``cfg_clk`` edge as the write's last address or data handshake, or earlier, returns the value before the write; a later one returns the new value
   * - an error event meets a W1C of ERROR
     - the write clears the events of beats accepted up to one ``core_clk`` cycle after its last address or data handshake; later events set the flag again
   * - CLEAR_STATS meets events that the counters count
     - the counters drop the events up to one ``core_clk`` cycle after the write's last address or data handshake and count every event from four cycles after it; events in between may or may not be counted

Chunks
------

After the TLAST beat the block counts the kept codes accepted in the chunk against the records accepted on ``m_rec``. When they are equal it pulses ``m_rec_chunk_done`` for one cycle and starts the next chunk. The pulse comes at most 4 cycles after the later of the TLAST beat and the acceptance of the chunk's last record, and ``s_axis_tready`` rises at most 5 cycles after the pulse when the epoch does not wrap and ``CONTROL.ENABLE`` is 1. Local codes, table entries and the new-entry flags restart in the new chunk. A chunk with no kept code ends at once.

So every record of a chunk is accepted before ``m_rec_chunk_done``, and the pulse comes before any record of the next chunk. A receiver can assign records to chunks by that pulse alone.

Every 256 chunks the tables are cleared, which holds ``s_axis_tready`` low for about 260 cycles. The same clear follows every core reset.

Throughput and latency
----------------------

With all ``m_rec_ready`` high and ``s_axis_tvalid`` high, the block sustains at least 7.0 codes per cycle, barriers counted, on the workload below. This workload is the one that the performance model and the testbench share.

- Chunks of 2,048 beats, all eight lanes kept.
- For each code, a global bank is drawn uniformly from 0 to 7. With probability 1/16 the code is new: a random 32-bit code not yet used in the chunk, whose hash names that bank. Otherwise it repeats a code already seen in the chunk on that bank, chosen uniformly, or is new when the bank has none yet.

Every occurrence draws its bank uniformly. Input in which a few hot codes load one bank is bounded by that bank instead. For example, 1,024 distinct codes each repeated 16 times in a 2,048-beat chunk give about 6.7 codes per cycle. Shorter chunks give less, because each chunk end costs a barrier of about 25 cycles, from the TLAST beat of a one-beat chunk entering an idle block to the next beat. The figures for shorter chunks are in the performance model's record.

Latency from the edge that accepts a beat to the edge where its record is first valid on ``m_rec`` is at most 15 cycles when the block is idle and all ``m_rec_ready`` are high.

Registers
---------

The register block sits on ``cfg_clk``. It takes one write and one read at a time. AW and W may arrive in either order. Responses are OKAY (``00``) or SLVERR (``10``).

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - offset
     - name
     - access
     - contents
   * - ``0x000``
     - ID
     - RO
     - ``0x44525001``
   * - ``0x004``
     - CONTROL
     - RW
     - bit 0 ENABLE, reset 1: 0 holds ``s_axis_tready`` low from the ``cfg_clk`` edge at which the write's response is first valid. Bit 1 CLEAR_STATS: writing 1 clears the five counters, and it reads 0
   * - ``0x008``
     - STATUS
     - RO
     - bit 0 CLEARING (table clear or epoch step in progress), bit 1 BARRIER (TLAST accepted, chunk not yet ended), bit 2 IN_CHUNK (a beat of the current chunk accepted), bits 15:8 EPOCH (chunks ended since reset, modulo 256)
   * - ``0x00C``
     - ERROR
     - W1C
     - bit 0 TKEEP_MIXED, bit 1 ROW_WRAP
   * - ``0x010``, ``0x014``
     - CODES_LO, _HI
     - RO
     - kept codes accepted
   * - ``0x018``, ``0x01C``
     - RECORDS_LO, _HI
     - RO
     - records accepted on ``m_rec``
   * - ``0x020``, ``0x024``
     - NEW_LO, _HI
     - RO
     - accepted records with the new-entry flag
   * - ``0x028``, ``0x02C``
     - OVERFLOW_LO, _HI
     - RO
     - accepted records with the overflow flag
   * - ``0x030``, ``0x034``
     - CHUNKS_LO, _HI
     - RO
     - chunks ended

The counters have 64 bits, count in the ``core_clk`` domain and wrap. A read of a low word returns the low half and stores the high half for that counter's high word. A read of a high word returns the half stored by the latest read of the same counter's low word, or zero if there was none since the last cfg reset. Addresses with bits 1:0 not zero are other addresses. Reads of any other address return zero with SLVERR, and writes to them are ignored with SLVERR. Writes to read-only registers are ignored with OKAY. Bits not listed read 0, and writes to them are ignored. WSTRB byte enables apply to CONTROL and ERROR. The error flags are sticky and are cleared by writing 1 or by a core reset.

Resets
------

Each reset is synchronized to its own clock for assertion and release. Its synchronizer first clears the handshake outputs of its domain (``s_axis_tready``, ``m_rec_valid`` and ``m_rec_chunk_done`` for ``core_rst_n``; ``s_axil_awready``, ``wready``, ``bvalid``, ``arready`` and ``rvalid`` for ``cfg_rst_n``), and resets the logic behind them one cycle later. So no port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Handshake outputs cleared at the fourth rising ``core_clk`` edge after the fall (the fifth for a fall close to an edge; they read low from the next edge on), the logic behind them reset at the fifth (the sixth). Records and codes in flight are lost, counters, error flags and the epoch go to zero. After release the tables are cleared (about 260 cycles) before ``s_axis_tready`` rises. CONTROL keeps its value.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - AXI4-Lite outputs cleared at the fourth rising ``cfg_clk`` edge after the fall (the fifth for a fall close to an edge; they read low from the next edge on), interface state and CONTROL (ENABLE back to 1) reset at the fifth (the sixth). An outstanding transaction gets no response. The stream path runs on.

A write whose response the reset cuts off may or may not have acted. A register read while only the core domain is in reset returns the counters' reset value, zero. The first transfer after a reset may come in the first cycle that its ready is high.

Scan
----

``scan_en`` selects shift on every scan flop and opens every clock gate. In operation it must be 0. ``scan_in`` and ``scan_out`` carry one chain per bit. Chains hold at most 300 flops, one clock domain each. In shift mode both clock ports carry 100 MHz in phase. The chain order and polarity are given with the netlist.
