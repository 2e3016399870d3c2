Closure from a clean checkout: the tile
=======================================

This run rebuilds ``bira_tile`` with ``make`` from a clean clone, with an empty
build folder, on the flow that closure asks for: the die fixed at its RTL
freeze outline, every layout stage on 8 threads pinned in the Makefile, the
port registers balanced in the tree step against the mean of all registers
(record "Port skew of the tile at the clock tree"), and ECO rounds on the
routed wires that end on their own condition. It is the first part of
``make signoff`` (the ``tile`` step of scripts/signoff.sh), run as separate
make goals so that the tree step could wait for the new balance.

The clone started at commit 405d54a for synthesis, floorplan and placement
and was moved forward (``git pull``) to c1f677c and then cf8d088 before the
tree step. None of the commits in between changed a file or setting that the
earlier stages' stamps read, and make rebuilt nothing before the tree step.

Repeated stages
---------------

Synthesis, floorplan and placement gave the previous working build's figures:

==============================================  ==================  ==========================
figure                                          working build       this run
==============================================  ==================  ==========================
synthesized cells, every unit                    36,272              36,272, every unit equal
die (um)                                        84.510 x 109.890    84.510 x 109.890
utilization at floorplan                        57.96%              57.96%
setup WNS at detailed placement, SS             +13.4 ps            +13.4 ps
clk slack at global route, previous tree        -12.176 ps          -12.176 ps
==============================================  ==================  ==========================

The previous tree was built once in this clone (from c1f677c, before the new
balance landed) to compare global route with the working build and with the
clean clone of commit 085a550, which ran on 6 threads and also read
-12.176 ps. Its detailed route was stopped after half an hour, and the tree
step was then run again with the new balance.

The new tree
------------

The tree step (7 minutes on 8 threads) printed::

    Port balance: 119 port registers of clk, -12.8 to +9.7 ps about the mean of all registers,
      2 buffers, 3 branches, 2 gates moved

Its groups differ from the scratch run of the record "Port skew of the tile at
the clock tree", which ran on 3 threads (the skid stage's gate moved 10 port
registers from +31.3 ps there, 14 from +24.8 ps in the scratch run), and the
final window is the same. The tree's own repair ended at +10.322 ps setup and
+15.003 ps hold (2,918 hold buffers, +3.9% area). A probe at global route read
the port registers from -13.4 to +10.0 ps about the mean of all 5,676
registers at SS, with setup WNS -19.6 ps and TNS -781.5 ps.

The worst paths at global route all run inside the analyzers, from the
``written`` flag through the store decision (a net of fanout 102) into an
entry's row count or flags. They launch on the ungated trunk at 493 ps and are
captured behind the entry's flag gate at 403 ps, 90 ps earlier, so they carry
the gated branches' skew as in the earlier builds.

Detailed route and the ECO
--------------------------

Detailed route took 95 minutes on 8 threads (four passes) and left 154
markers. The first ECO round's repair session read, before repair::

    ECO status, func: open changed 0 setup -49.6 hold 3.3 slew 40 capacitance 0 markers 154 port 12.5

The port registers stood at most 12.5 ps from the mean of all registers, so
the ECO's port step had nothing to move. Setup repair resized 140 cells and
ended at +5.06 ps, hold repair at +5.49 ps, and the round changed 143 cells and
routed 440 nets again.

The ECO's route took three passes (3,563, then 1,299 markers) and stopped in
its third with::

    [ERROR DRT-1231] Pin u_engine/entry_row\[188\]$_DFF_P_/SI does not have access point

``route_eco.tcl`` cleared the wires of that pin's net
(``g_analyzer[0].u_analyzer/_0940_``) and routed again from the first pass,
which read 4,832 markers. Passes 1 to 4 brought that to 1,269 (1,065 of them
metal spacing, 105 end-of-line keep-outs, 69 shorts), and the sixteen passes
after them removed none. The round's extraction then read::

    func  after  setup WNS -17.9 ps, TNS -254.3 ps, hold WNS 5.0 ps, 0 slew and 0 capacitance misses
    ECO status, func: open changed 583 setup -17.9 hold 5.0 slew 0 capacitance 0 markers 1269 port 12.3

So the repair's +5.06 ps on the routed wires it started from was lost by the
new route of 440 nets, by 23 ps. The route step of the same round then began
to route on from the 1,269 markers, and it was stopped there, 3.5 hours into
the ECO. In the working build the tile's first ECO route likewise stopped at
1,196 markers, and the route step then took them to 0 (record "ECO routes of
both levels").

What was not run
----------------

The ECO rounds did not end, so the tile's final report, GDS and views, its sign-off runs and every part of the top are
still to come from the same clone and build folder. The top's own build will
start from its fixed outline, whose global route overflowed at the spine's
foot in its scratch runs (record "The top at its fixed outline"). Detailed
route figures here are the ECO's own extraction, not sign-off's.

The stopped step leaves no 5_route.odb (make deletes a target whose recipe
fails), so the next ``make`` in the same clone repeats the ECO rounds from the
detailed route's database, which it keeps. A repair that reroutes 440 nets of
the analyzers and engine costs a full router session each time on this tile,
so the ECO is the slowest part of closure as it stands; a smaller first repair
(more setup margin from the tree step, whose repair ended at +10.3 ps against
-49.6 ps after detailed route) would shorten it.

