civet_drp, third route to GDS and its sign-off run
==================================================

The top that ``make signoff`` built from a clean checkout of commit
``48d6bef`` (``runs/make_signoff_1.rst``), 14 threads, on the views of the
partitions that the same run built. Against the second routed top the flow
has the chain reorder's corrected end (``c685ce4``), slew repair after the
reorder, removal of the tree buffers that the balance step left off the tree,
and ``SKIP_INCREMENTAL_REPAIR`` in the top's configuration.

Stages, from the logs of the run::

    tree stage: 31 clock buffers that drove nothing removed; after the reorder
                116 slew and 14 capacitance violations, 427 buffers in 116 nets;
                setup repair left violations (RSZ-0062)
    global route: no overflow, 4 min 50 s
    detailed route: 0 violations after the last pass, 418,689 um of wire, 53.6 minutes
    targets.py: SLVT 4.7%, hold buffers 3.21% of cell area, widest channel 11.99 um,
                longest chain 243, TARGETS PASS

The sign-off inside ``make signoff`` read the pending rows of the second top
and ended SIGNOFF FAIL: equivalence, RTL, gate-level, power and structure
failed only on rows under which nothing failed any more, and record on the
top's first power figure (335.8 mW), which had not been recorded. With the
rows rewritten, the whole sign-off ran again on the same databases
(``signoff run signoff/civet_drp.toml --out build/signoff/civet_drp_record
-j 14 --record``) and ends::

    SIGNOFF OPEN civet_drp (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

DRC passed (the deck on 227 of the die's 1,131 windows), and LVS, routing,
equivalence, the RTL comparison (6 of 6 items), the gate-level benches (24 of
24), coverage and mutants passed. Levels is open on the front end's OPEN
report. What is open::

    ir          drop/VDD: 33.271 % (at most 1.5), 233 mV at u_switch (139.887, 140.757)
                drop/VSS: 32.279 % (at most 1.5), 226 mV at u_switch (139.887, 140.373)
    slack       setup/func/SS: -1.2495 ns, g_lane[0].u_lane.read_ptr[0] to g_lane[0].u_lane.m_rec_data[38]; 1574 of 16392 endpoints
                output_setup/func/SS: -0.72716 ns, u_slice1/scan_out[0] to scan_out[72]
                hold/func/SS: -0.6867 ns, g_lane[1].u_lane.m_rec_data[78] to u_sequencer.delivered_new_q[1]
                hold/func/FF: -0.61745 ns, the same path; 2369 of 16390 endpoints
    clocks      port_skew/func/SS/core_clk: 0.60907 ns (at most 0.04545), u_sequencer.delivered_q[1] at 1.149, mean 0.5395
    electrical  slew/func/SS: 918 pins over; worst g_lane[0].u_lane.g_entry[5].stored[2]/SI 3.263 ns
                capacitance/func/SS: 32 pins over; worst g_lane[0].u_lane.rec_credit/QN 114.5 fF

Diagnosis. The slack, skew and slew misses have the cause read in
``runs/civet_drp_clock_feeds.rst``: the tree is balanced on placement
estimates, while routing takes the feeds round the partitions and along
crowded channels, and the long data links of the clock-ordered chains are
routed the same way. The IR drop is the first figure at the top (the
activity bench failed on the earlier tops' netlists); its worst points lie
near the middle of the front end, and how the top's grid feeds the front
end's M6 straps there was not read. Power is 335.8 mW, of which 310.5 mW in
the partitions, each counted with its own run (an estimate on the SRAMs'
typical views).

Own checks on this top: clock slew fails (298 pins, up to 1,602.8 ps at
``clock_branch_31039_feed_3/A``), flat timing fails (setup -1,249.5 ps, hold
-686.7 ps at SS and -617.4 ps at FF), scan shift passes on all 120 chains,
targets pass.

Hand-off views. ``make top-handoff THREADS=6`` on the same databases wrote
the top's LEF, netlist, Liberty and SPEF for the slow, typical and fast
corners, one session each, with the GDS and both modes' constraints. The
sessions' worst slacks, SS -1,249.5 / -686.7 ps, TT -970.6 / -644.5 ps and
FF -799.0 / -617.5 ps (setup / hold), are those of the sign-off.
