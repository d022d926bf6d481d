drp_slice, repair after detailed routing (not finished)
=======================================================

These runs tried to close the three electrical and hold misses of the first
sign-off on the routed slice: extract, buffer the 16 scan_out ports, repair
slew with a 10% margin and hold with 5 ps, legalize, and route the changed
nets again. None reached a routed database, and the flow has no such step.

- As a hook after detailed routing (``POST_DETAIL_ROUTE_TCL``), the first
  attempt stopped after 40 minutes of detailed routing, before the repair,
  because the route stage drops ``HOLD_SLACK_MARGIN``::

      Error: detail_route.tcl, 73 can't read "::env(HOLD_SLACK_MARGIN)": no such variable

- In a session of its own on ``5_2_route.odb`` the repair itself worked. It
  found no slew to repair on the extracted wires (so the five pins over
  160 ps at sign-off are not seen by ``repair_design``), and it inserted 42
  hold buffers::

      [INFO FLW-0941] Buffered 16 scan_out ports.
      final |  0 | 42 |  0 | +0.1% | 5.293 | 0.000 | u_window/g_entry[9].way_q[0]$_DFF_P_/SI

  Detailed routing after it did not keep the routes of that session: it
  reported 413,753 markers at 60% of its first pass. With the routed cells
  locked and only the 849 nets of the new cells unrouted it still reported
  389,504, and we stopped it.

What is open, for the next round:

- run the repair inside the route stage, where global and detailed routes
  are still in memory, with the margin under a name that the stage keeps;
- find the five slew pins from the sign-off report and size their drivers by
  name, since ``repair_design`` does not see them;
- stitch the scan chains before the ports are buffered, or buffer the
  scan_out ports in the scan stitching script, which needs a new placement.
