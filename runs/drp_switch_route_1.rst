drp_switch, detailed routing of the turned register files
=========================================================

With the register files on their side (fifth switch placement), global
routing converged, but only after the layer reduction was cut to 10% on M2,
M4 and M6 and 15% on M3 and M5. With the platform's 25% it kept about 1,800
overflowed tiles::

    M2   363940   201241   55.30%   0 / 0 / 0
    M4   356812   177920   49.86%   0 / 0 / 0
    Total 1789464 625763   34.97%   0 / 0 / 0

Detailed routing then did not converge. We stopped it after ten passes and
about 80 minutes::

    [INFO DRT-0199]   Number of violations = 25283.
    [INFO DRT-0199]   Number of violations = 12129.
    [INFO DRT-0199]   Number of violations = 10985.
    [INFO DRT-0199]   Number of violations = 8164.
    ...
    [INFO DRT-0199]   Number of violations = 7863.

Of the 7,930 markers in the report of the sixth pass, 7,924 were on M4 at the pin edges
of the register files (y = 17.55 and 25.886 um): 4,671 end-of-line keep-out,
1,648 metal spacing and 1,552 end-of-line spacing. The register file pins are
M4 squares 0.096 um apart along the edge. Upright, that edge is vertical and
each pin is left on its own M4 track. Turned, the pins sit side by side on one
M4 track, and every via down from M5 needs an M4 landing whose end-of-line
rules reach the next pin.

So the turn does not serve with this register file, and the switch is back
on its upright floorplan (mirrored pairs, 8.64 um channels, density 0.60).
That floorplan does not route either: its global routing kept about 800
overflowed tiles at the reduced layer adjustment (first switch global route).
Neither fix is in the files owned by the flow. Routing needs one of:

- a taller switch outline with the same area, so the 28 um register files
  leave more of the height to the crossbar, which moves the top floorplan;
- the register files in two groups near the ends of the switch, which the
  plan places in the middle to keep the crossbar within 100 um of them.
