First placement of the top
==========================

``bira_top`` was synthesized with the tile as a black box, given its floorplan
by the project's hooks, and placed with the tile's abstract written from the
placed tile of run ``tile-place-1``. The run is ``make place-top`` at commit
14a2712, without the RTL change of that commit (the shift-mode fix below).

The floorplan check passed:

::

    Scan chains 16 17, lengths 1551 1551
    PASS floorplan and scan targets of bira_top

The die is 194.7 by 474.4 um with a 25.2 um spine, 8.64 um channels between
the tiles of a column and a 14.3 um band along the south edge. West tiles are
R0 and east tiles MY. The top has 10,846 cells of its own after synthesis and
16,596 placed.

The placed timing is not meaningful yet. The tile's view was written from the
placed tile, whose clock is not buffered, so it adds about 800 ps of clock
insertion to every tile arc, and the top's worst setup slack of -622 ps and
hold slack of -757 ps are at the tile pins. Paths inside the top are at
-219 ps.

The picture (runs/pictures/bira_top_place.png) shows what the placer did
without region constraints. The
counters (blue) fill the south end of the spine, the result buffers (purple)
and the arbiter (green) sit in the middle of the spine instead of beside the
output port, and lane-pipe cells (orange) spread into the channels between the
tiles, which the plan keeps plain. A band region for the south logic made the
global placer stop (GPL-0302, GPL-0305), and a blockage over the channels made
detailed placement fail its row check, so both were taken out again. These
are the next floorplan work.

The shift-mode placement check failed with 85 unconstrained endpoints, like
the tile's 12. The lane pipes forced their stages' valid low with ``scan_en``,
so the timer took those stages' clock gates as stopped in shift mode and the
chain flip-flops behind them as unclocked. Commit 14a2712 closes only the
ports, and the next top run has to confirm the fix.

Not run: clock tree, routing, power and IR, and every sign-off check beyond the
early run of the synthesized netlist.
