drp_switch, first placement
===========================

The first placement of the switch missed setup by 73.8 ps. The RTL was the
version being written at the time (25,176 cells at synthesis, 3,298 um2 of
standard cells), and the constraints time the freed ``scan_en`` with the
582 ps budget of the other scan ports.

The setup repair ended with::

    final |  2 | 529 | 24 | 25 | 0 | +0.3% | -75.146 | -411.5 | -188763.1 | 3637 | u_input/in_beat\[60\]$_DFF_P_/SE

All failing endpoints were scan paths, and functional paths met timing:

=============================  =========
paths                          worst
=============================  =========
from ``scan_en``               -73.8 ps
register to ``scan_out``       -55.7 ps
register to register           +5.8 ps
input to register              +19.7 ps
=============================  =========

Cause. ``scan_en`` entered on the east edge and had to reach flops at the west
end, about 320 um away. Repair built a string of nine BUFx12f along the wire
(about 320 ps), against the 251 ps that the budget leaves after setup and
uncertainty. The chains were cut from one serpentine sweep of the whole core,
so most chain ends lay far from their ports, which stood together on the east
edge.

Fix. The clock, reset and scan enable pins moved to the middle of an edge
(north on the switch, south on the slice). The scan ports were spread along
that edge, one pair per strip of flops, and each chain now runs out from its
``scan_in`` and back to its ``scan_out`` within its strip. A fanout limit of 32
in the flow makes repair build a placed tree for ``scan_en``. The second run
shows the result.

Clocks were ideal. Hold, global routing and DRC were not run.
