Floorplan check on a broken layout
==================================

The floorplan check (scripts/check_floorplan.tcl) holds each level's placed
layout and layout settings to the floorplan and scan targets. To see it
fail, it was run on a copy of the placed slice in which one bank was turned
to R180 and the pin lane_data[0] moved to the north edge, together with a
floorplan whose die was made 8.6 um taller. It exits with status 1:

::

   check_floorplan: FAIL utilization: 49.7% of the core less the macros, target 56%
   check_floorplan: FAIL pin_sides: 1 of 1939 pins off their side {lane_data[0] (north)}
   check_floorplan: FAIL macro_orientation: 1 macros turned otherwise {g_port\[0\].u_source.g_bank\[0\].u_bank.u_ram R180}
   check_floorplan: FAIL keepouts: 4614 cells inside the halo of a macro
   check_floorplan: 7 passed, 4 failed

The turned bank also fails the keep-out test, since turning it about its
origin moves it over placed cells. The bank pairing test passed, because it
looks only for each MY bank's R0 partner. On the unchanged layouts of the
three levels the check passes (11, 10 and 11 items).
