drp_slice, detailed routing stopped at the SRAM pins
====================================================

These two runs failed in the first pass of detailed routing. The first also
tried to keep the SRAM clock nets on M5.

After the third tree each SRAM clock net runs about 44 um from its buffer,
at the top of the rows, to the clock pin at the north end of the SRAM. The net
is a leaf of the tree, so global routing gives it the signal layers, and two
of the eight took M3. With global-route parasitics their slew at the pin was
98.7 and 103.2 ps, against 59 to 67 ps for those on M5 and the limit of 80 ps.
A non-default rule of 0.12 um on M5 pushed all eight onto M3 instead, and the
extraction rules of the kit have one width per layer, so a wider wire would
not show at sign-off anyway.

We then cut the M3 capacity to 30% in global routing. Seven of the eight
clock nets took M5, and global routing ended with no overflow and +4.6 ps of
setup. Detailed routing stopped on the SRAM pins in the pin channels::

    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[0\].u_bank/sram_rdata\[77\] in worker of routeBox ( 23940 55860 ) ( 27930 59850 ).
    Failed to find a path between pin g_bank\[0\].u_bank/g_way\[1\].u_sram/u_ram/rd_out[42] and source aps:

We dropped the M3 cut and routed again with the stock layer adjustment.
Global routing again ended with no overflow (+4.0 ps setup, +5.0 ps hold), and
detailed routing stopped on the same 16 nets, all on the channel edges of
``g_way[1]`` and ``g_way[2]`` of bank 0. So the M3 cut was not the cause. The
other end of each failed connection lies over the SRAM on M6::

    Failed to find a path between pin g_bank\[0\].u_bank/g_way\[1\].u_sram/u_ram/rd_out[13] and source aps:
    ( 615 511 5 ) (Idx) / ( 27930 57424 ) (coords)

Router warnings pointed at the pins themselves::

    [WARNING DRT-0419] No routing tracks pass through the center of Term g_bank\[1\].u_bank/g_way\[3\].u_sram/u_ram/rd_out[9]

The SRAMs stand flush with the north core edge at y = 53.58 um, so their pin
centres lie 24 nm above an M4 track on the 48 nm pitch, and the M4 tracks
pass 12 nm off every pin. Only the pins of three SRAMs failed, which also
depend on how the M3 tracks fall on each SRAM's pin edge. The next run moves
the M4 tracks of the slice onto the pin centres before global routing. It
also gives global routing no M5 or M6 capacity over the SRAMs, where the
supply straps leave little room for the vias up from a pin.

The SRAM clock slew stays open: the clock pin is at the far end of each SRAM,
and only a floorplan that turns the SRAM control pins towards the rows can
shorten that wire.

==============================  ===============  ===============
figure (global route)           M3 at 30%        stock layers
==============================  ===============  ===============
overflow                        0                0
setup WNS, slow corner          +4.6 ps          +4.0 ps
hold WNS, fast corner           +5.0 ps          +5.0 ps
SRAM clock nets on M5           7 of 8           6 of 8
detailed route                  DRT-0255, 16     DRT-0255, 16
==============================  ===============  ===============
