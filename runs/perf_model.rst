Performance model
=================

``model/perf.py`` is a cycle model of the top input stage, the front end, the four slices and the record lanes. Every register of the pipeline in the plan (Data flow and pipeline) is one edge in the model, and every boundary is registered on both sides with credits. It runs the workload of ``model/drp_workload.py`` and checks every record it delivers with the reference model (``model/drp_ref.py``), so a figure from a run that breaks the function is never reported.

We ran it with ``python3 model/perf.py --sweep`` on one seed and with ``--seed 2`` to ``--seed 6`` on 2,048-beat chunks. Each rate counts all codes over all cycles from the first accepted beat to the edge where the top could accept the beat after the last chunk, so every chunk barrier is counted. The table clear after reset is not counted, because the top accepts nothing before it.

Results
-------

Depths are those of ``rtl/drp_pkg.sv`` unless the row says otherwise. The write rule is described under Model below.

.. list-table::
   :header-rows: 1

   * - workload
     - beat FIFO
     - window writes
     - chunks
     - codes per cycle
   * - uniform, 2,048-beat chunks
     - 4
     - plan only
     - 8
     - 6.34
   * - uniform, 2,048-beat chunks
     - 5
     - plan only
     - 8
     - 6.66
   * - uniform, 2,048-beat chunks
     - 5
     - at 5 own entries
     - 8
     - 7.21
   * - same, seeds 2 to 6
     - 5
     - at 5 own entries
     - 8 each
     - 7.17 to 7.21 (mean 7.19)
   * - uniform, 1,024-beat chunks
     - 5
     - at 5 own entries
     - 16
     - 7.08
   * - uniform, 512-beat chunks
     - 5
     - at 5 own entries
     - 32
     - 6.80
   * - uniform, 256-beat chunks
     - 5
     - at 5 own entries
     - 64
     - 6.44
   * - uniform, 64-beat chunks
     - 5
     - at 5 own entries
     - 256
     - 5.03
   * - uniform, 2,048-beat chunks, one epoch wrap in the run
     - 5
     - at 5 own entries
     - 8
     - 7.11
   * - 1,024 codes each repeated 16 times, 2,048-beat chunks
     - 5
     - at 5 own entries
     - 8
     - 6.70

The last row is outside the specified workload. Each code there draws its bank once, so the bank with the most distinct codes (about 144 of 1,024, each seen 16 times) bounds the rate near 6.7.

The least latency from an accepted beat to ``m_rec_valid`` is 13 cycles in every run, as in the plan. Under the sustained workload, codes wait up to about 350 cycles in the lane pools, which the 15-cycle bound (without contention) does not cover. The window held at most 10 of its 12 entries.

Findings
--------

**Beat credits.** With ``BEAT_FIFO_DEPTH`` at 4 the rate stops at 6.34, because a beat credit takes five edges to come back and the top then sends at most four beats in five cycles (6.4 codes per cycle). The loop, register by register:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - top input register takes the beat and spends a credit
   * - 1
     - front-end input register
   * - 2
     - beat leaves the FIFO for the hash stage, credit pulse register set
   * - 3
     - top credit input register
   * - 4
     - credit counter and ``s_axis_tready`` register updated
   * - 5
     - next beat accepted on that credit

The depth must be at least 5. The other two boundaries are covered. A code credit comes back six edges after the first allocator iteration that spent it (grant, second iteration, front-end output register, slice input register, lookup issue with its credit pulse, front-end credit input register), which ``XBAR_FIFO_DEPTH`` of 6 just covers. A depth of 8 adds about 0.01 codes per cycle. A record credit comes back seven edges after the issue that spent it (compare, allocation, slice output register, top input register, move into the ``m_rec`` register with its credit pulse, slice credit input register), inside ``REC_FIFO_DEPTH`` of 8.

**Window writes.** If a bank writes its window entries only in slots where the plan's issue condition stops it, the window stays nearly full, and every forced skip also stops the other bank, which often has no entry to write. The rate is then 6.66, and a larger window helps little (6.82 at 20 entries, 6.89 at 32). We added one rule: a bank that holds five or more window entries of its own, allocated before this cycle, writes the oldest of them instead of issuing. Every new entry needs one bank cycle for its write in any case, so the rule moves the write earlier and costs nothing else. The rate rises to 7.19 on average. Thresholds of 4 and 6 give the same within 0.015.

**Ceiling of the workload.** Each code slot draws its bank independently, so in a chunk of 16,384 codes the busiest bank gets about 2,090 codes, some 40 above the mean. With its one write per new code, that bank needs about 2,230 cycles, and the barrier adds about 20 (8 to fill the pipeline, 6 from its last lookup to the last record, 6 from the last record to the next accepted beat). This bounds the rate near 7.24 for seed 1, and the model reaches 7.21. So the planned 7.2 holds only on average and has no margin, while the required 7.0 holds with about 0.17 to spare.

**Short chunks.** The barrier and the imbalance weigh more in short chunks. The rate falls under 7.0 somewhere between 1,024 and 512 beats.

**Epoch wrap.** The clear of all 256 sets when the epoch wraps costs about 260 cycles. Once in 256 chunks that is 0.05% of the time. A run of eight chunks with the wrap inside it gives 7.11.

Model
-----

The model follows the plan and these choices, which the plan leaves open:

- The top input register drives the front-end boundary. ``s_axis_tready`` is a register set from the credit counter, so a credit pulse that reaches the top at edge ``e`` lets a beat in at ``e + 2``. A beat whose kept lanes are all clear spends no credit but still counts in the beat number.
- The front end takes a beat from its input FIFO into the hash stage when the hash stage is free or moves on. The hash stage writes the pools only when every kept lane has a free entry. Each lane pool holds 64 entries less one spare tail slot per queue, so 56 codes, and an entry is free again one edge after its read.
- The allocator starts an allocation every cycle. Its first iteration runs in the same cycle as the second iteration of the previous allocation, so a queue or a bank credit that the second iteration may still take is requested by the first only when two or more are left. Round-robin pointers move on first-iteration accepts only. A queue can be read on consecutive cycles, because the next pointer comes out of the read in time for the next read address.
- A slice bank issues a lookup when its FIFO has a code, it holds a record credit (its credit input register counts in the same cycle), no table clear runs, and the window has a slot for this lookup and for every lookup already issued in either bank. The window count used is the one before this edge's allocations, and bank 0 is decided before bank 1.
- A bank that does not issue writes its oldest window entry, and the entry leaves the window at that edge. The lookup issued the edge before still compares against it.
- A record leaves the top lane FIFO into the ``m_rec`` register when that register is empty or handshakes, and the credit pulse is sent then. The runs hold ``m_rec_ready`` high, apart from one check with ready at 70% (5.40 codes per cycle, every record correct).
- The chunk barrier is counted at the ``m_rec`` handshakes. The top sees the counts equal one edge after the last handshake and pulses ``m_rec_chunk_done`` and ``ctl_epoch_advance``. A slice acts one edge after it registers the advance and pulses ``ctl_done`` at once, or after 256 clear cycles when the epoch wraps. The top registers ``ctl_done`` and raises ``s_axis_tready`` on the next edge. The last record's handshake and the next accepted beat are six edges apart.
- The functional result of each lookup is taken from the reference model's rules at the allocation edge. The slice pipeline itself, with its tables and bypasses, is checked by the Murphi model described in the protocol models record.

Workload
--------

The generator in ``model/drp_workload.py`` is the project's only one, and ``python3 model/drp_workload.py --out FILE`` writes two 2,048-beat chunks of it (seed 1), one beat a line as the hexadecimal word ``{last, keep[7:0], data[255:0]}``. Its random numbers are the upper 32 bits of the 64-bit state ``x`` after ``x = x * 6364136223846793005 + 1442695040888963407`` (modulo 2 to the 64), with ``x`` first set to the seed. Every code slot, lane 0 to 7 of each beat in turn, takes these draws:

1. bank ``g`` = draw >> 29;
2. new when draw >> 28 is 0, or when no code of bank ``g`` was seen yet in this chunk;
3. a new code is the first draw that is not yet used in the chunk and whose hash gives bank ``g`` (lane ``2 x h[6:5] + h[7]``), otherwise the repeat is code number (draw x n) >> 32 of the n codes of bank ``g`` in the order they first appeared.

All eight lanes are kept and TLAST is set on the last beat of each chunk.

Not run
-------

- Random ``m_rec_ready`` was run once, at 70%. Stalls of single lanes were not modelled.
- The model has no reset in the middle of traffic and no register block.
- Only seeds 1 to 6 were run on 2,048-beat chunks, and seed 1 on the other lengths.
