First placement of the tile
===========================

``bira_tile`` at ``REGIONS = 2`` was synthesized (hierarchical, logic mapped to
LVT), swapped to scan flops, placed on its floorplan and repaired by the flow,
with the functional constraints at 833 ps. The run is ``make place-tile`` at
commit de91807.

The floorplan check reported the die from the synthesized area:

::

    Tile: die 82.620 x 107.460 um, aspect 1:1.3007, utilization at floorplan 58.02%
    Scan chains 0 1, lengths 2684 2684
    PASS floorplan and scan targets of bira_tile

Global placement left the analyzer's write decision 97.5 ps short. The path
runs from the input stage's region bits through the dispatch's region match
and skip-mark lookup into the analyzer's store decision, and then fans out to
the data inputs of about 600 triangle and flag flip-flops. The repair step in
the placement hook (buffering the fan-out and resizing onto SLVT where LVT was
short) brought it to -4.2 ps after detailed placement. The worst path is now
the tile's ``rst_n`` input (333 ps budget) through the analyzer's write enable
into a triangle flip-flop.

=========================  =============  ===========
figure                     global place   detail place
=========================  =============  ===========
setup WNS (ps)             -97.5          -4.2
setup TNS (ps)             -165,577       -75.3
hold WNS (ps), fast                       -0.9
placed cells                              35,231
SLVT cells                                439 (1.2%)
utilization                               60.3%
=========================  =============  ===========

The slack is with ideal clocks, so the clock tree's skew and the real wires
after routing are still to come. The analyzers were placed in the west half
and the engine in the east half, not south and north as planned, because the
placer follows the east-edge pins. Nothing was done about it in this run.
Not run: clock tree, routing, parasitics, hold repair and every sign-off check
beyond the early run.
