civet_drp, fourth routed top
============================

The fourth routed top is run 5 of ``runs/civet_drp_place_4.rst``: the 3:2
floorplan with plain channels, the designed clock trunk balanced on global
routes, repair at global route, the grid with M7 straps over the partitions,
and the top's scan chains kept in their regions. It was built with the make
targets of the top (synthesis to GDS, 4 threads to global route and 11 for
the detailed route) on the working tree of commit ``8531ad1``, on the
partitions' closing views of ``make signoff`` at ``48d6bef``, and signed off
with ``signoff run signoff/civet_drp.toml --record -j 8``.

Route
-----

Global route ended with no overflow (M2 at 22%, M7 at 0.1%), and the repair
after it left setup at -49.7 ps on 5 scan inputs and hold at +5.0 ps. The
detailed route took 66 minutes and 23 GB, and ended with 6 markers after 64
iterations, all of them the kit's rectangle-only rule on M5 where the clock
trunk's north leg (``clock_trunk_north_0_net``) bends at x = 227.7 and
262.7 um::

    fail rules/Rect_Only/M5: 6 in .../routing/violations.txt: clock_trunk_north_0_net at 227.718 175.644 um, ...

The trunk's rule doubled width on M4 to M6. A double-width M5 wire with a
jog is not a rectangle, and sign-off's deck adds 9 markers on the same wires
(width an even multiple of the minimum on M4 and M5, M4.W.3 and M5.W.3, and a
bend on M5, M5.AUX.3)::

    fail rule/M4.W.3: 6 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (273.49, 175.40) ...
    fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (227.71, 175.66) ...

The rule now keeps every width at its minimum and doubles spacing only
(``flow/civet_drp/clock.tcl``). That change was not yet run.

Sign-off
--------

Against the third routed top (both SS unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - third routed top
     - fourth routed top
   * - setup, register to register
     - -1,249.5 ps (1,574 endpoints)
     - passes
   * - output setup
     - -727.2 ps
     - -50.8 ps, 13 endpoints (``u_switch/scan_out[6]`` to ``scan_out[38]``)
   * - hold, SS / FF
     - -686.7 / -617.5 ps
     - -10.1 ps on 3 / -14.0 ps on 116 endpoints (``s_axis_tvalid`` to ``u_input.beat_number[1]``, scan inputs)
   * - port skew, core_clk
     - 609.1 ps, 1,024 of 1,435 port registers over
     - 88.4 ps, 5 of 1,430 over (``u_input.beat_code[127]`` at 621.4 ps, mean 533.1 ps)
   * - data slew over 160 ps
     - 918 pins, up to 3.263 ns
     - 114 pins, up to 338.8 ps (``wire13737/A``, ``scan_out[4]``)
   * - clock slew (own check), every pin, SS, TT, FF, both modes
     - 298 pins over 80 ps, up to 1,602.8 ps
     - passes, worst 75.5 ps (``clkbuf_leaf_64_clock_group_east_net_regs/A``, FF)
   * - routing markers, DRC
     - none, passes
     - 6 (Rect_Only, M5) and 9 DRC markers, all on the clock trunk; LVS passes

The remaining slew, output-setup and hold misses are on the scan ports and
scan links of the chains and on the stream inputs. Every functional
register-to-register path meets setup.

Two failures are new and point at one fault in the netlist. Structure finds
two drivers on ``scan_out[3]``: the port's net and a net left with the
port's name, driven from the 111th flop of chain 3 (a west-strip chain) and
feeding the other 50 flops of that chain. The own chain check and the scan
shift simulation fail on that chain (23,691 of 23,741 flops on chains; chain 3
shifts through 161 flops where 111 are counted). Equivalence finds 9 of
7,767 registers whose next state differs from the synthesised netlist
(``g_lane[0].u_lane.g_entry[0..7].stored[0]`` and
``g_lane[0].u_lane.m_rec_data[0]``). Where the stitch, the reorder or a
repair joined the two nets was not found in this session.

The own targets check also fails on logic cells in the channels: 34, 13, 33
and 8 cells (65.7, 58.0, 44.8 and 46.7 um2), among them the record input
registers of lanes 0 and 4 (``g_lane[0].u_lane.in_data[32]``), against 1,210,
873 and 911 on the third top. The check admits repeaters, clock buffers, taps
and fill only, while the boundary registers of a wire through a channel are
allowed there; it does not yet tell them apart.

Flat timing with every partition inside fails on scan paths into the
partitions in the functional mode (worst ``scan_in[58]`` to a scan input of
``u_slice0``, -248.5 ps at SS), which the top's SDC excludes only by
hierarchical pins that flat timing cannot name, and on hold at FF
(-12.1 ps, ``u_regs.overflow_hi[2]``).

The sign-off run had not ended when this record was written: every group above
reported, but ir and the groups that follow it (levels, goals, record) had
not. The ir tool's own log for VDD reads::

    Worstcase IR drop: 2.82e-01 V
    Percentage drop  : 40.28 %
    Average IR drop  : 6.69e-02 V

with the worst nodes at the top's own cells in the east region (``u_stats``
near x = 426 um), where the grid is one single-track M7 strap per net every
5.376 um over the M1 and M2 rails. VSS was not read. ``runs/signoff.csv`` was
not renewed by this run.

Not run: the top's ECO round, the hand-off views (``make handoff``) and
``make signoff`` on a clean checkout.
