Own sign-off checks on bad inputs
=================================

The project's own checks cover what the sign-off command does not measure:
the clock slew limit on the clock tree, the targets of the specification that
have no figure in sign-off, flat timing of the whole design, and a scan shift
through every chain. Each was run once on an input that it must reject, and
once more with an input file missing. ``make signoff`` runs all of them after
the sign-off command, through the targets in ``flow/signoff.mk``.

Only the slice had a routed database, and only late in these runs. The bad
inputs were therefore made from the partitions at the clock tree stage and
from the top at global placement (a trial run without a clock tree), with
parasitics estimated from placement by the platform's wire resistance and
capacitance. Those figures are estimates and sign nothing off. The flat timing
run on the trial top shows only that the check reads, links, annotates and
times the whole design.

Bad inputs
----------

Each bad input is in ``tests/cases``. The databases were made from the
current ones by the scripts named there and left in ``build/checks/cases``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - check
     - bad input
     - line printed
   * - ``scan_shift.sh``
     - ``scan_shift_stuck_enable.v``: two chains of three scan flops with a
       clock gate and clock buffers of different depth, and one flop of the
       second chain with its scan enable tied low
     - ``SHIFT chain 1: 36 of 64 bits wrong, the output matches no shift of
       the input``, then ``SCAN SHIFT FAIL: scan_pair``. With the enable
       connected, both chains pass.
   * - ``targets.py``
     - the switch's placed database with every cell swapped to its SLVT
       twin (``targets_all_slvt.tcl``)
     - ``SLVT share 100.0% <= 35% FAIL 30422 of 30422 cells``, then
       ``TARGETS FAIL: drp_switch: SLVT share``
   * - ``targets.py``
     - the trial top with a VDD strap on a reserved M7 track and
       ``u_slice1`` moved 20 um east (``targets_top_m7_wire.tcl``)
     - ``widest channel 31.99 um <= 12 um FAIL``, ``M7 tracks taken 1 0
       FAIL ... wires on x 0.592 (VDD)``, then ``TARGETS FAIL: civet_drp:
       widest channel, M7 tracks taken, longest scan chain``
   * - ``clock_slew.tcl``
     - the slice's clock tree with every clock buffer swapped to BUFx2
       (``clock_slew_weak_tree.tcl``)
     - ``func SS: 150.2 ps at clkbuf_1_0_0_core_clk_regs/Y, over 80 ps``,
       then ``CLOCK SLEW FAIL: drp_slice, 3454 pins over the limit``
   * - ``clock_slew.tcl``
     - the slice's database with the parasitics of another design
     - ``CLOCK SLEW FAIL: shift SS: 97 drivers on clock nets have no parasitics in
       .../6_final.spef``, from every session
   * - ``flat_timing.tcl``
     - the trial top, whose clock has no tree yet, with the partitions at
       the clock tree stage
     - ``func SS setup -7812.5 ps TNS -29415150.6 ps
       u_core_reset.meta_n$_DFF_P_/D``, then ``FLAT TIMING FAIL: 8 negative
       slacks or sessions without a result``

A later check, ``scan_inputs.py``, proves the top's functional-mode false
path to the partitions' scan inputs (each scan_in bit reaches the SI pin of
one scan flop and nothing else). On ``scan_inputs_functional_load.v``, where
one scan input also feeds a D pin through a buffer, it printed
``scan_in[1]: 1 scan inputs, other loads chain0_0/D (SDFHx1_ASAP7_75t_R)``,
then ``SCAN INPUTS FAIL: scan_leak: 1 of 2 scan_in bits reach one SI pin and
nothing else``; on a missing netlist, ``SCAN INPUTS FAIL: drp_slice: netlist
build/none.v is missing``. On the partitions' final netlists (variant ``a0``)
it passes: 16 of 16 bits of the slice and 24 of 24 of the front end.

Two later cases followed the fourth routed top.

- ``targets.py`` now tells a channel's boundary registers (a flop whose D
  comes from a partition pin, or whose output reaches one, through buffers
  and inverters only) from other logic. ``targets_channel_nand.tcl`` puts a
  NAND2 with a register behind it into the empty channel between
  ``u_slice0`` and ``u_slice1``, beside two boundary registers. The check
  printed ``channel u_slice0-u_slice1: channel_nand (NAND2x1_ASAP7_75t_R)``
  and ``channel_gated_reg (SDFHx1_ASAP7_75t_L)``, then failed that channel
  with ``2 boundary registers of 0.7 um2, 2 other cells``. On the fourth top
  it admits 78 lane capture registers and still fails two channels on five
  AND2x4 reset gates in front of ``in_valid`` and ``done_in`` registers.
- ``flat_timing.tcl`` now makes the top's cut to the partitions' scan_in
  pins at the SI pin that each of them reaches through buffers (88 pins at
  each functional corner). ``flat_timing_scan_leak.tcl`` writes a slice
  netlist with an inverter on ``scan_in[0]``; flat timing printed
  ``FLAT TIMING FAIL: func SS: u_slice0/scan_in[0] reaches 1 SI pins and 1
  other loads u_slice0/scan_leak/A`` and exited 1. On the fourth top the
  functional setup miss at SS went from -248.5 ps (``scan_in[58]`` into
  ``u_slice0``) to -24.0 ps (``u_switch`` to ``scan_out[38]``, about 370 um
  of top wire against the 450 ps output delay). The worst hold at FF was
  recorded as ``u_regs.overflow_hi[2]`` because the report took the first
  path group's endpoint; sorted by slack it is ``u_input.beat_code[157]``,
  -12.1 ps.

``ir_top.tcl`` stands in for sign-off's ir check at the top, which puts
each partition's power on one node. It spreads each partition's power evenly
over the V6 joins of the top's M7 straps on that partition's M6 pins, gives
the top's own cells sign-off's power (``power/instances.tsv``) and feeds
both nets at the configuration's sources. On the fourth routed top with its
own feed points it printed ``VDD: worst 56.8 mV (8.12%) at
clock_pad_west_south_1_0_buffer_0 (17.604, 131.490) um`` and ``IR TOP FAIL:
civet_drp, VDD 8.12% and VSS 8.49% over 1.5%``; with the configuration's
new feed points, which that grid lacks, ``IR TOP FAIL: 4052 of 15561 VDD
feed points ... lie on no M7 wire of VDD``; without the power file
(``ir_top_missing_power.sh``), ``IR TOP FAIL: top cells' power
.../power/instances.tsv is missing``. In its lumped mode with sign-off's
32 nm feed boxes it gave sign-off's own 282.0 mV (40.28%) at ``u_stats``,
which showed that sign-off's solver had dropped most VDD feed points, since
they held none of its nodes.

``flow/lib/eco_check.tcl``, the router's check after an ECO round, was run
by hand on a copy of the slice's A0 database: with no list of routed nets it
stopped with ``[ERROR FLW-0997] No list of routed nets in
.../6_0_eco_routed_nets.txt``, and with a line that is neither a box nor a
net with ``[ERROR FLW-0999] Unread line in ...: bogus line``. Given the
slice's whole box and one net that an earlier check had named, it printed
``[WARNING FLW-0994] Metal Spacing:  net:u_window/net4295`` and ``5 of 190
markers of the router's check name a routed net``.

With a missing database or netlist every check stops before it measures
anything, for example ``TARGETS FAIL: drp_slice: database
build/checks/cases/none.odb is missing`` and ``SCAN SHIFT FAIL: missing
netlist build/checks/cases/none.v``. A session of ``clock_slew.tcl`` or
``flat_timing.tcl`` that ends without its result line counts as a failure.

Current databases
-----------------

The routed slice was checked with the flow's own extracted parasitics, and
the switch at the clock tree stage with placement estimates.

==================  ======================  ======================
figure              drp_slice (routed)      drp_switch (clock tree)
==================  ======================  ======================
SLVT share          21.3%                   18.6%
hold buffer area    3.17%                   3.80%
utilization         52.3%                   48.8% (fails 46 +- 1)
longest scan chain  180                     189
scan shift          pass, 16 chains         pass, 24 chains
clock slew, SS      94.9 ps (fails 80)      164.4 ps (estimate)
==================  ======================  ======================

The hold buffers are the flow's ``holdN`` instances, nearly all BUFx2. The
switch gained 2.4 points of utilization from the clock tree and its hold
buffers, so it is already outside the window.

On the routed slice every pin over the limit is an SRAM clock pin, for
example::

    func SS: 94.9 ps at g_bank[0].u_bank/g_way[3].u_sram/u_ram/clk, over 80 ps
    CLOCK SLEW FAIL: drp_slice, 36 pins over the limit or sessions without a result

Six of the eight SRAM clock pins are over 80 ps in every mode and corner, and
the flops' clock pins are all within it. The worst estimate of the switch is
at leaf buffer inputs. That estimate uses the platform's clock wire
resistance of 51 ohm/um, which is well above that of the upper layers, so it
overstates the slew.

The scan shift of the top ran on the trial top with the partitions' clock
tree netlists inside it. All 112 chains shifted correctly through the
partitions, in 3 minutes with the build. The trial top's own chains run to
328 flops, over the limit of 300, which ``targets.py`` reports. Flat timing
there is dominated by a clock network delay of about 7 ns, because the trial
has no clock tree.

Not run: any check on a routed switch or top, since neither existed, and
``make signoff`` itself, which rebuilds every level and takes hours.
