The top at its fixed outline
============================

From RTL freeze the top's outline is a setting of the flow
(``BIRA_FLOORPLAN_DIE = 193.86 476.55`` in flow/bira_top/config.mk) instead of
a result. flow/scripts/top_die.tcl used to build the die up from the tile, a
spine sized for every tile pin at half the vertical tracks, and a band sized
for the top's cells at 50%, and it gave 198.504 by 488.970 um (97,062.5 um2),
over the locked 92,500 um2:

::

    Top: tile 84.510 x 109.890 um, spine 25.164 um (101 pins a tile), band 14.850 um (1433.5 um2 of cells)
    Top: die 198.504 x 488.970 um

It now takes the die and divides it. The margin is the tile's own 1.08 um. The
channels between the tiles of a column carry no cells and no wires, since every
tile pin faces the spine, so they are 2.16 um (8 rows), and the band gets the
rest of the height. The spine gets the width left by the two tiles:

::

    Top: die 193.860 x 476.550 um (92384.0 um2), core margin 1.080 um, tile gap 2.160 um
    Top: tile 84.510 x 109.890 um, spine 22.680 um (101 pins a tile, 55% of its vertical tracks)
    Top: band 27.270 um (1433.5 um2 of cells, 27% of it)

The run is floorplan to detailed placement with the placement checks, on the
flow at commit bbcfe92 with the changes of this record, the frozen RTL's
netlist and the routed tile's views that sign-off used.

Placement by the data flow
--------------------------

The open item on the band said that a few port-stage cells still landed up the
spine because the band's regions ended after global placement. The previous
placement shows otherwise. Every synthesized cell of a port stage was within
9.8 um of its lane's pins after detailed placement. The far cells are buffers
that timing-driven global placement put on each lane's ``spine_ready`` wire,
which runs from the spine stage beside the tile down to the port stage and
takes the port stage's name, so they lie along that wire by design. Lane 7's
three sit at y = 105.8, 186.8 and 278.6 um, the farthest 343.0 um from the
lane's pins in x plus y. What did stray were the
arbiter, whose cells the placer spread up to 292.7 um into the spine, and the
result buffers, up to 159.8 um from their tile's result pins (scripts/check_floorplan.tcl
on the previous 3_place.odb).

Every unit of the top now has a region where its data enters or leaves
(flow/scripts/top_tiles.tcl):

=====================  ========================================================
unit                   region
=====================  ========================================================
port stage of a lane   over the lane's 26 pins, from the south edge
arbiter data, output   over the result pins, from the south edge
stage
APB block              band's west end, above lane 0's port stage
counters               band's middle, above the port stages and around the
                       arbiter
spine stage            against its tile's input pins
result buffer          against its tile's result pins
grant logic            middle of the spine, halfway along the result buffers
=====================  ========================================================

The global placer spreads a region's cells over all of it, so each region is
sized for its unit's cells at 45%. The first regions, a band deep and wide,
spread the counters over 170 um and left their event buses 103 ps short.

The grant logic of the arbiter (its last grant and everything back from each
buffer's ready) does not sit at the pins. With the whole arbiter over the
result pins, the loop from a far buffer's valid through the grant to another
buffer's ready crossed the spine twice in one cycle and read -132.5 ps after
repair (``u_result_buffer7`` valid to ``u_result_buffer3`` read select). In
the middle of the spine it reads +117.4 ps at the last grant and +9.3 ps at
the buffers, and the data AND-OR still sits with the output stage.

The regions now last through detailed placement. The detailed placer treats a
region as a fence, so flow/scripts/top_region_cells.tcl first adds each cell
that placement and repair left inside a region (port buffers, repair buffers)
to its group, and the regions are removed after legalization
(flow/scripts/top_release_regions.tcl). Region boxes are snapped to whole sites
and rows, and boxes of one region meet only along row edges, since a cell
across a box edge fails the placer's region check (DPL-0008), even between two
boxes of one region.

Output stage
------------

The output stage is placed at its pins, and flow/scripts/top_place_repair.tcl
repairs setup before legalization with the result ports' budgets 60 ps
shorter, about the loss from placement (+52.7 ps) to sign-off (+0.2 ps) of
``res_data[56]`` on the previous build. The repair sizes the output stage's
select tree and port buffers for that, and the result ports leave placement at
+68.3 ps (``res_data[54]``), 8.3 ps beyond the margin.

Results
-------

Slack is at SS with ideal clocks on placement parasitics
(flow/scripts/place_timing.tcl). Distances are from the box around a unit's
pins, in x plus y, without the buffers on the wires between stages.

==================================  ======================  ======================
figure                              previous build          after
==================================  ======================  ======================
die (um)                            198.504 x 488.970       193.860 x 476.550
die area (um2)                      97,062.5                92,384.0
core margin, channel (um)           2.16, 8.64              1.08, 2.16
spine, band (um)                    25.164, 14.850          22.680, 27.270
port stage, farthest cell (um)      9.8                     4.6
output stage, farthest cell (um)    9.9                     4.9
result buffer, farthest cell (um)   159.8                   4.6
global placement WNS, TNS (ps)      -254.4, -22,601.3       -325.2, -101,426.7
detailed placement WNS, TNS (ps)    -180.7, -1,707.3        -114.5, -906.7
top's own paths, worst (ps)         -0.2, output stage      -1.9, output stage (4
                                    (2 endpoints)           endpoints); -0.2,
                                                            counters (1)
tile pins, worst (ps)               -180.6 (68 endpoints)   -114.5 (18 endpoints)
result ports, worst (ps)            +52.7                   +68.3
global route on the placement       no overflow, M3 27.4%   159 overflow, M3 43.7%
==================================  ======================  ======================

The tile pins read as before: their ideal clock carries the tile's insertion
and the top's tree, which tile_balance.tcl builds, closes them. Global
placement is worse than before because its worst paths, valid through the
grant to the output stage, are repaired only afterwards.

The floorplan check (scripts/check_floorplan.tcl) now also checks the outline
and the distances above (port and output stages at most 10 um, result buffers
at most 15 um). On the previous build's 3_place.odb it fails as it should:

::

    FAIL die 198.504 x 488.970 um, outside the 193.860 x 476.550 um outline
    FAIL arbiter: u_result_arbiter/_0671_ 292.7 um from its pins, at most 15.0
    FAIL result buffer 0: u_result_buffer0/u_stage/_255_ 159.8 um from its pins, at most 15.0

The buffers on the ``spine_ready`` wires are still there, now up to 372.3 um
from lane 7's pins, since its spine stage sits against its tile. On the new
placement:

::

    port stage 7: 122 cells, farthest 4.6 um from its pins (u_lane_pipe7/u_port_stage/_099_)
    output stage: 292 cells, farthest 4.9 um from its pins (u_result_arbiter/u_output_stage/data0\[3\]$_DFF_P_)
    result buffer 4: 280 cells, farthest 4.6 um from its pins (u_result_buffer4/u_stage/_372_)
    PASS floorplan and scan targets of bira_top
    PASS placement checks with func.sdc
    PASS placement checks with shift.sdc
    PASS placement checks with capture.sdc

Global route
------------

Global route was run on the placed database alone (no clock tree), with the
flow's layer adjustments (flow/scripts/grt_layers.tcl), for its overflow:

::

    M2   312092   58608   18.78%   3 / 0 / 30
    M3   535244  233767   43.67%   0 / 3 / 62
    M4   453501   59785   13.18%   4 / 0 / 11
    M5   456461  149868   32.83%   0 / 4 / 32
    M6   344895   12371    3.59%   1 / 0 / 4
    M7   377160   50032   13.27%   0 / 2 / 20
    Total                 22.77%   8 / 9 / 159

All 121 congested cells lie at the spine's foot (x 80 to 120 um, y 20 to
40 um), where the spine's lane and result wires turn into the band above the
counters, and the previous placement routed without overflow. Counters split
to both sides of the foot made it worse (2,615 overflow, the counters' event
buses 158 ps short), so that layout was dropped.

Open and not run
----------------

The 159 overflow at the spine's foot is open. The next step is to keep the
counters' top rows clear under the spine so the turning wires have room, and
to judge it at global route again. The clock tree, detailed routing,
sign-off, IR drop and ``make bumps`` on a routed top were not run. The bump
map and feed points (signoff/bira_top_bumps.csv, signoff/bira_top_sources.toml)
were written again by scripts/bumps.py from the M9 straps of this floorplan,
which moved with the core margin, and its check passed (4 by 10 bumps, 8 to
12 feed points a bump).

The placed picture is runs/pictures/bira_top_place.png (``make image-top`` on
this placement).

The spine's foot
----------------

The 159 overflow of the fixed outline sit where the spine meets the band. We
ran global route again on that placement (the same 3_place.odb, the flow's
layer adjustments, no clock tree, no timing) and read its guides for every net
that crosses the band's top 4 um under the spine (x 85.6 to 108.3 um, y 25.5
to 29.4 um). Buffers were traced through to the units they connect. Of the nets into the
arbiter, 421 have a source that the trace did not reach, but every one of them
ends in the arbiter:

=====================================  ==========  ======================
nets crossing the spine's foot         nets        of them on M3 / M5
=====================================  ==========  ======================
counters to counters                   617         518 / 121
into the arbiter                       554         173 / 305
port stages to spine stages            134         61 / 92
=====================================  ==========  ======================

That run read 147 overflow, 45 on M3 and 49 on M5. The vertical overflow is
1 to 3 tracks a gcell over the spine's width and the band's top 10 rows. The
horizontal overflow lies in gcells that the tiles' corners block completely
(capacity 0), where the router pushed wires aside. Half the nets at the foot
are the counters' own wires. Their region fills the band's middle from the
arbiter up to the band's top, right under the spine. In addition, 216 of the
457 buffers that timing-driven global placement added to the counters are
free cells, and they sit in the free spine rows just above the band, the free
area nearest to the counters' region.

We tried three changes in flow/scripts/top_tiles.tcl. The counters' region
left a corridor in its top rows, and fixed DECAPx10 fill cells kept the
corridor clear until detailed placement. A placement blockage does not work
with the regions, since the global placer diverges (GPL-0305) as soon as the
block holds any blockage, soft or hard. The fill cannot reach into the spine
either, because the tap cell step then leaves the rows beside the tiles uncut
and the end caps overlap the tiles (DPL-0005). Every run was floorplan to
detailed placement with 2 or 3 threads, followed by global route on its
3_place.odb:

============================  ==========  ===========  ==================  ===========  ========
run                           corridor    legalizer    3_place WNS, TNS    counters     global
                              (um)        HPWL         (ps)                worst (ps)   route
                                                                                        overflow
============================  ==========  ===========  ==================  ===========  ========
fixed outline (before)        none        +2%          -114.5, -906.7      -0.2         159
over the result pins, fill    45.7 x 5.4  +22%         -319.3, -98,090.6   -319.3       22,917
  removed after legalizing
under the spine, fill         20.7 x 2.7  +21%         -241.2, -105,517.0  -241.2       4,829
  removed after legalizing
under the spine, fill         20.7 x 2.7  +21%         -245.0, -109,208.6  not read     4,312
  removed before legalizing
============================  ==========  ===========  ==================  ===========  ========

Setup repair before legalization read about the same as before (-104.8 ps in
the second run, -114.3 ps before), so the loss comes from legalization, which moved cells
by up to 80 um and added 21% to the wire length where the previous floorplan
added 2%. Why it does so with the changed counters' region was not found. The
buffers at the spine's foot stayed in every run (152 to 363 cells), since
nothing keeps free cells out of the spine's rows.

None of the three is kept, and the scripts are those of the fixed outline. The
overflow at the spine's foot is still open. Two things should come first: to
find what the legalizer moves once the counters' region has a corridor, and
to keep the counters' buffers out of the spine's first rows, either by adding
them to the counters' group before legalization or by a fence over the
spine's foot. A floorplan check that counts the cells at the spine's foot
(the band's top 5 um and the spine's rows up to 1.5 um above the tiles' south
edge, fixed cells and taps aside) failed on the placement of the fixed outline
as it should, and on every run above:

::

    FAIL spine's foot: 536 cells where the spine's wires turn into the band (u_counters/place6899)

It is not in scripts/check_floorplan.tcl, since it would fail the top's build
until the foot is clear. The clock tree, detailed routing and sign-off were
not run, and the output stage's four endpoints at -1.9 ps were not looked at.

The spine's foot: the placer's own buffers
------------------------------------------

The counters' buffers at the spine's foot were not placed there by the
legalizer. Timing-driven global placement runs the resizer once its overflow
falls to 0.63 and, by default, keeps what it inserts:

::

    [INFO GPL-0101]    Iter: 177, overflow: 0.633, keep resizer changes at: 1, HPWL: 240917178
    [INFO RSZ-0038] Inserted 3509 buffers in 674 nets.

Those buffers join no region, and the placer keeps every cell that is not in
a region's group out of it. The counters' buffers therefore went to the free
rows nearest to the counters' region, the spine's first rows above the band:
216 cells of ``u_counters`` lay above the band on the placement of the fixed
outline, 246 on a scratch run that also moved the arbiter's select logic to
the spine's foot (global route overflow 1,057).

flow/bira_top/config.mk now sets ``GPL_KEEP_OVERFLOW = 0``, so the placer's
repair passes stay virtual (``keep resizer changes at: 0``). The buffers then
come from the resize step, which puts them on their nets, mostly inside the
regions, and top_region_cells.tcl adds them to the group of the region they
lie in before legalization, as it did before. Each run below is floorplan to
detailed placement with the placement checks and global route on its
3_place.odb (the flow's layer adjustments, no clock tree), with the routed
tile's views of the working build:

==========================================  =======  ===========  ====================  =========
run                                         threads  counters'    3_place WNS, TNS      global
                                                     cells above  (ps)                  route
                                                     the band                           overflow
==========================================  =======  ===========  ====================  =========
fixed outline (before)                      3        216          -114.5, -906.7        147
arbiter's select at the spine's foot        4        246          -109.8, -1,039.8      1,057
``GPL_KEEP_OVERFLOW = 0``                   3        0            -107.7, -1,383.4      0
both                                        3        not read     -256.0, -100,228.2    3,382
==========================================  =======  ===========  ====================  =========

The select at the spine's foot is not kept. On the third run every placement
check passed (the same lines as above for the port stages, 4.4 to 4.6 um from
their pins; the output stage 5.7 um, the result buffers 4.5 um), and its worst
slack by unit at placement was -5.5 ps in the counters (89 endpoints), -17.7
ps into the output stage (38) and -107.7 ps at the tiles' ``res_ready`` (28),
all before the clock tree and its repair.

The same scripts built by make on 8 threads from a clean clone at 3a25a9f,
with the tile's views of the working build standing in for the tile, gave a
global route without overflow after the clock tree and its repair:

::

    Total          2479217        570838           23.02%             0 /  0 /  0

The placed picture, runs/pictures/bira_top_place.png, is ``make image-top`` on
that placement. ``top_floorplan_band`` leaves signoff/pending.
