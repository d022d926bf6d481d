Protocol models
===============

Two Murphi models were checked with Rumur before the RTL, and ``make model`` runs both. Each verifier is compiled with ``cc -O2 -mcx16 -pthread`` and run on three threads under a five-minute limit. ``make model`` also runs the reference model's self-test.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
     - result
   * - ``model/drp_flow.m``, chunk and record flow
     - 2 input lanes, 2 slices of one bank, pools of 2, credit depth 1, chunks of up to 2 beats, 2 epochs
     - 74,352
     - 1 s
     - no error
   * - ``model/drp_slice_pipe.m``, one slice cycle by cycle
     - 2 banks, 2 sets, 2 ways, 2 partitions, 5 codes, window of 3, 2 epochs
     - 3,017,343
     - 174 s
     - no error

Flow model
----------

Every component of the chunk path is a set of rules that take one message at a time: the top input with its beat credits, the lane pools, the crossbar, the bank lookups, the record lanes, the chunk barrier, the epoch advance and ``ctl_done``. The crossbar may match any lane with any bank that holds a credit, so every allocator order is explored. Each code carries its row and chunk as ghost state, and each record carries the epoch in which its slice looked it up.

A message that its receiver does not expect stops the check: a code that reaches a slice during its table clear or before its epoch advance, an advance while a code is queued in the slice, a credit beyond the depth, a record while the barrier is closed, and ``ctl_done`` outside the wait. The checks are:

- every accepted code gives exactly one record, in the epoch of its chunk;
- every record of a chunk is delivered before ``m_rec_chunk_done``, and no record of the next chunk comes before it;
- no code is in flight while the barrier is closed;
- from every state the block can drain and accept again (a Rumur liveness property), and no state is without a successor.

A depth of 2 at every boundary and chunks of 3 beats gave 26 million states and took 628 s, over the limit, so the model keeps depth 1 and 2 beats.

Pipeline model
--------------

One rule is one clock edge of a slice, from the head of each bank input FIFO to the record. The model has the tables of both banks with their epoch fields, the window, the partition counters of both banks, the compare stage and the allocation stage, and only the stalls and bypasses of the plan:

- a bank issues when its FIFO has a code, no clear runs, and the window has a slot for this lookup and every lookup already issued in either bank;
- a bank that does not issue writes its oldest window entry;
- the compare uses the ways, the window and the allocation in flight of its bank, for the hit and for the free way;
- a lookup that matches the allocation in flight takes that allocation's local code through a bypass;
- bank 0 takes the count and bank 1 the count plus one when both allocate in one partition;
- the epoch advance clears the counters and drops the window, and the wrap clears one set of every way per cycle.

The codes are chosen so that three share one set of bank 0 (so the third overflows), one partition has a code in each bank, and bank 1 uses both sets. At every edge the switch may send any code of a bank whose FIFO head is free, and a bank may skip an issue slot. The skip stands for a missing record credit and for the write rule of the performance model, so both are covered.

At every record the model checks one local code per code per chunk, no local code given twice in a partition, the same local code on every repeat, the new-entry record before any repeat, and overflow exactly when the set holds as many codes as ways. At the epoch advance it checks that the local codes of each partition are dense. The window may never overflow, and the window plus the lookups in flight never exceed its size. For deadlock, a rule in every state stops the input and clocks the slice until it is empty, and fails if the pipeline, the window or a clear is still busy after 12 edges. A liveness property did the same job but its proof ran past 12 minutes.

Probes, run once and removed, showed that the checked state space contains a hit on the allocation in flight, an overflow, and both banks allocating in one partition in the same cycle. A full window with no lookup in flight is never reached, because the issue condition reserves a slot for every lookup in flight.

Planted faults
--------------

Each model was run once with a fault planted in a copy under ``build/model``.

In the flow model the top ended the chunk when the front end was empty, instead of when the counts matched (the fault of DR5 in the design review). Rumur stopped after 15 rules:

.. code-block:: text

   Assertion failed: build/model/flow_planted.m:340.5-87: chunk done before every record
   Rule "top accepts a beat", target0: 2, target1: 2, last: true fired.
   Rule "top ends the chunk" fired.
   ...
   Rule "top accepts a beat", target0: 0, target1: 2, last: true fired.
   Rule "front end writes a beat into the lane pools" fired.
   Rule "crossbar moves a code", lane: 0, bank: 0 fired.
   Rule "top ends the chunk" fired.

In the pipeline model the compare left the way of the allocation in flight out of the free-way choice (the fault of DR2). Rumur stopped after three codes:

.. code-block:: text

   Assertion failed: pipe_planted.m:218.5-61: set holds more codes than ways
   Rule "clock edge", input0: 1, input1: 0, skip0: false, skip1: false fired.
   Rule "clock edge", input0: 2, input1: 0, skip0: false, skip1: false fired.
   Rule "clock edge", input0: 3, input1: 0, skip0: false, skip1: false fired.

Both models were restored and pass.

Scenarios for the testbench
---------------------------

Each of these comes from a counterexample or a probe above, at full size:

- After reset, one beat with TLAST and every keep clear, then a one-beat chunk with one kept code. ``m_rec_chunk_done`` pulses once for the empty chunk, and for the second chunk only after that code's record.
- After the table clear, five new codes with one bank and set (``WAYS + 1``) on consecutive cycles. The fifth is sent with the overflow flag and local code 0, and a repeat of each of the first four returns its own local code. The same with three codes already in the set and two new ones in consecutive cycles.
- A new code and its repeat on consecutive cycles on one lane. The repeat has the same local code and no flag.
- Two new codes of one partition, one for each bank of a slice, reaching their allocation in the same cycle. They get local codes ``n`` and ``n + 1``, and the next new code of the partition gets ``n + 2``.
- A code in a chunk, then 255 chunks so that the epoch wraps, then the code again. It must come back as new with local code 0.

Left out
--------

- The flow model has no reset in the middle of traffic, no register block, and message order within a channel is kept, as the registered boundaries keep it.
- The pipeline model starts at the bank FIFO head, so the boundary credits and the input FIFO depth are not in it. It has two ways instead of four, a window of 3 instead of 12, and one clear cycle per set of its two sets.
