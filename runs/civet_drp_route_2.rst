civet_drp, second route to GDS and its sign-off run
===================================================

The top was built again from synthesis (``make top-synth``, ``make
top-gds``) on the partitions' closing views: the slice's ECO variant ``a0``
and the front end's second ECO round. It has the balanced tree of
``flow/civet_drp/cts_repair.tcl`` (no clock loop), the chains in clock order
(``runs/civet_drp_cts_3.rst``) and the global-route adjustments of
``flow/civet_drp/route.tcl``. The constraints of this run include the cut to
the partitions' scan inputs (``sdc/civet_drp.func.sdc``), which made the
flow place and build the tree again. Global-route repair was skipped
(``SKIP_INCREMENTAL_REPAIR=1`` on the command line) because hold repair at
global route could not finish in the time left (``runs/civet_drp_grt_2.rst``).
14 threads, on the working tree of commit ``bc30fb0``.

Stages::

    tree stage: 2,439 hold buffers; chains: links between leaves 6043 before, 1491 after
    global route: no overflow (M3 16.3%, M5 8.5%)
    detailed route: 16,085 violations after the first pass, 0 after the last; 413,402 um of wire; 65 minutes
    targets.py: SLVT 4.0%, hold buffers 3.24% of cell area, widest channel 11.99 um, longest chain 243, TARGETS PASS

Sign-off (``signoff run signoff/civet_drp.toml --out build/signoff/civet_drp
--record -j 14``) ends::

    SIGNOFF FAIL civet_drp (not signed off): 16 passed; failed: structure, crossings, macros, constrained;
    open: gatesim, equiv, rtl, power, ir, slack, clocks, electrical, levels

It ran with the pending rows of the first routed top. Crossings, macros and
constrained failed only on those rows ("nothing fails under the pending row
... remove the row"), and structure on them and on 17 undriven pins that no
row named. With the rows rewritten for this top, a run of those four checks
alone (``--only structure,crossings,macros,constrained``) gives crossings,
macros and constrained PASS and structure OPEN. Levels is open on the front
end's OPEN report. DRC passed (the deck on 227 of the die's 1,131 windows),
and LVS passed. What failed or is open, from the log of the whole run::

    structure  undriven: 17 undriven nets and pins: clock_branch_18311_delay_3_more_buffer_0.A, ...
    electrical slew/func/SS: 896 pins over; worst place11633/A 2.737 ns (at most 0.16)
               capacitance/func/SS: 34 pins over; worst g_lane[3].u_lane.g_entry[4].stored[2]$_DFF_P_/QN 99.13 fF
    slack      setup/func/SS: -1.2644 ns, u_slice1/ctl_done to u_sequencer.done_in[1]$_SDFF_PP0_/D; 1521 of 16392 endpoints miss
               output_setup/func/SS: -0.80551 ns, u_slice1/scan_out[0] to scan_out[72]
               hold/func/SS: -0.68425 ns, g_lane[2].u_lane.in_data[49]$_DFF_P_/QN to g_lane[2].u_lane.g_entry[1].stored[49]$_DFF_P_/D
               hold/func/FF: -0.60029 ns; 2307 of 16390 endpoints miss
    clocks     port_skew/func/SS/core_clk: 0.59625 ns (at most 0.04545), u_sequencer.delivered_q[1]$_SDFF_PP0_/CLK at 1.132, mean 0.5353
    equiv      registers: 14 of 7767 registers' next states differ from the synthesised netlist:
               g_lane[0].u_lane.g_entry[0].stored[60], ... u_stats.chunks[60..63], u_regs.chunks_hi[28]
    rtl        registers: 15 of 7769 registers' next states differ from the RTL (the 14 above and u_regs.s_axil_bresp[1])
    gatesim    every bench run fails on the final netlist: lane 0 chunk 0 ... repeat, expected local code 2, got new 0
    power, ir  the activity bench fails on the final netlist

The first routed top's misses from its clock loop are gone: structure (loop),
crossings, constrained and macros pass, and so do placement, grid, routing,
parasitics, corners, sdc, exceptions, bench, coverage, mutants and LVS.

Causes, as read from the database and the reports:

- The 14 registers: the reorder moved the input of a buffer on the old last
  flop's output that led to ``scan_out``, and two such buffers also drove
  logic, which went with them to another flop. A probe on the earlier tree
  database compared, before and after the reorder, the source of every input
  that is not a scan input: 4 of 65,090 changed with the code of this run, 0
  with the fix (commit ``c685ce4``), which moves only the port or a port
  buffer that drives nothing else.
- Slew and capacitance: the reorder makes chain links of up to a few hundred
  um, driven by SDFHx1 outputs, after the last slew repair of the flow, and
  this run skipped the repair at global route. The tree stage needs a slew
  repair after the reorder.
- Port skew and hold: see ``runs/civet_drp_grt_2.rst``. The balance step
  sets the partitions' clock pins on placement estimates, which after global
  routing put the front end's pin 177 ps late against the top's flops.
- Undriven: 17 delay buffers of the balance step have no input net; the
  earlier tree database has 25. Their loads were moved to another tap in a
  later balance pass. No register's clock differs from the synthesized
  netlist.

Flat timing (``scripts/signoff/flat_timing.tcl`` with this top's netlist and
extracted parasitics and the partitions' sign-off parasitics) annotates every
driver and fails::

    func   SS  setup    -1300.3 ps  TNS  -347328.5 ps  u_core_reset.meta_n$_DFF_P_/D
    func   SS  hold      -684.3 ps  TNS  -289001.7 ps  u_regs.s_axil_rdata[18]$_SDFFE_PP0P_/SI
    func   FF  setup     -891.0 ps  TNS   -45874.8 ps  u_core_reset.meta_n$_DFF_P_/D
    func   FF  hold      -600.3 ps  TNS  -338151.0 ps  u_regs.ar_addr[4]$_DFFE_PP_/D
    shift  SS  setup      873.7 ps
    shift  SS  hold      -684.3 ps
    shift  FF  setup      892.4 ps
    shift  FF  hold      -600.3 ps

The own checks on this top: ``targets.py`` passes (above); ``clock_slew.tcl``
fails, 302 pins over 80 ps, the worst 1,615 ps at
``clock_branch_20036_feed_3/A``, a repeater of a branch that the balance step
feeds from a far tap; ``scan_shift.sh`` passes on all 120 chains (longest
243).
