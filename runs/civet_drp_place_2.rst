civet_drp, placement with the scan_en budget
============================================

.. image:: civet_drp_place.png

The same views and RTL as the first run, with ``scan_en`` given no outside
delay in the functional SDC. The place stage now ends clean at the slow corner
with ideal clocks::

    tns max 0.00
    wns max 0.00
    worst slack max 1.81

The worst functional endpoint is ``u_input.s_axis_tready`` at +10.7 ps. The
scan outputs have +1.8 to +11.8 ps against their 450 ps outside budget.

The top logic settles in the two horizontal channels, in the band east of the
switch and in the east strip, as the records run east. The west strip above and
below the stream pins stays empty. The global placer reports about 71% of its
tiles in routing overflow, but that figure counts the partitions, whose M1 to
M6 are blocked. A global route of the placed database on M2 to M7 found no
overflow at all (15.9% of the resources used, M7 at 1.4%).

The early sign-off run on the placed database, with the partition views and
port entries for the scan and shift-mode ports, passed constraints, exceptions,
SDC and taps. The reserved M7 tracks carry no supply shape, and both supply
nets are connected to every partition.

========================  ==========  ==========
figure                    first run   this run
========================  ==========  ==========
setup WNS, slow corner    -19.6 ps    0.0 ps
setup TNS                 -15,893 ps  0 ps
hold WNS, ideal clocks    -1.3 ps     -2.2 ps
global route overflow     not run     0
top cell area             4,690 um2   4,690 um2
========================  ==========  ==========

Open items:

- The top has 7,759 scan flops and the package gives it 24 chains, so the
  chains hold up to 328 flops against the limit of 300. Both runs stitched with
  a limit of 340. The top needs at least 27 chains, or fewer flops.
- The views are early (slice after its clock tree, switch after placement), so
  the top's clock tree was not built. Hold, clock skew and the partitions'
  insertion delay are unchecked here.
- Detailed routing and DRC were not run.
