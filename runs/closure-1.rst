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

The stopped step did leave its 5_route.odb behind: every ECO step rewrites
that file, and the run was stopped from outside, not by a signal that make
acts on. The next ``make route-tile`` would have taken the database with
1,269 markers as finished. The rule's target is now 5_route.done, which the
recipe removes first and touches only once the rounds end clean.

The route step, continued
-------------------------

The round's route step was started again on that database, outside make, with
the command that make gives it (8 threads). Its first pass re-read every guide and
ended at 551 markers after 20 minutes, and it was stopped in its second pass
to free the cores for the runs below, since the balance of the next section
replaces this tree. A repair that reroutes 440 nets costs a whole router
session on this tile (its first pass visits the whole die, 20 minutes), so the
ECO is the slowest part of closure; the fix below goes after the setup that
it repairs.

Where the setup goes
--------------------

One session read the routed database before the ECO twice, first on
placement wires (the tree step's estimate) and then on the route's own
extraction, for the worst path from ``written`` to an entry's row count
(``g_analyzer[1]``, entry 13), at SS:

======================================  ==============  ==============
                                        placement       routed
                                        wires           extraction
======================================  ==============  ==============
launch clock at ``written``             478.3 ps        479.6 ps
capture clock at the row count          389.5 ps        391.3 ps
data arrival                            1,106.3 ps      1,208.5 ps
slack                                   +62.3 ps        -38.0 ps
design WNS, TNS                         +10.2, 0.0 ps   -49.6, -13,350.8 ps
======================================  ==============  ==============

The clock is the same in both: the capture lies 88 ps before the launch. The
data path is 102 ps longer routed, most of it in one OR3x1 (166 ps) on a long
net of the store decision. Grouped by the clock gate above them, the tree
step's database (placement wires) shows why the clock is skewed: 5,619 of the
5,676 registers sit behind 185 clock gates, and the 57 free ones, among them
the analyzers' ``written`` flags and the engine's ``success`` flags, hang on a
tree of their own with seven delay buffers at its root, 42.7 ps after the mean
arrival of all registers. The gated groups spread from -53.2 ps (the engine's
pack gate) to +60 ps about that mean.

Balance at the tree
-------------------

flow/scripts/port_balance.tcl has two new balances, which the tile's tree
step (cts_repair.tcl, ``BIRA_TREE_BALANCE``) runs before the port registers'
balance:

* ``free_balance``: a free register that is not a port register and lies more
  than 15 ps after the mean takes its clock one buffer up the tree, where its
  inputs keep 20 ps beyond that buffer's delay.
* ``gate_balance``: a clock gate whose registers' mean lies more than 15 ps
  before the mean gets a buffer ahead of its clock pin, a round at a time,
  while its registers' outputs keep 20 ps beyond the delay. Gates that clock a
  port register are left to the port balance.

A scratch run from this clone's placement (tree step and global route on 4
threads, run b1) printed::

    Free balance: 19 free registers moved one buffer up, 33 kept, free registers -6.1 to +51.0 ps about the mean of all registers
    Gate balance: 185 gates of clk, 20 delayed by 21 buffers, gated groups -51.3 to +62.0 ps about the mean of all registers
    Port balance: 119 port registers of clk, -12.9 to +14.6 ps about the mean of all registers, 10 buffers, 11 branches, 2 gates moved

and at global route::

    MEASURE 5_1_grt.odb: mean of 5676 registers 453.7 ps; port registers -12.2 to +15.0; worst clock pin slew 68.0 ps
    MEASURE setup WNS -13.3 TNS -234.8 hold WNS 3.4

against -19.6, -781.5 and +2.4 ps with the tree alone (worst clock pin slew
62.6 ps). The 33 kept free registers are the first entry's counts and flags of
each analyzer and the analyzers' status, whose inputs have no room. The worst paths now end behind the engine's pack
gate, which the balance had brought within 15 ps on placement wires and which
stood 55 ps early on the global routes: the tree step cannot see the skew that
the routes give.

Balance and repair on the global routes
---------------------------------------

flow/scripts/grt_balance.tcl runs after the stock global route step
(``POST_GLOBAL_ROUTE_TCL`` of the tile). It balances the free registers and
gated branches again on the global routes, routing every net again after each
round, and then repairs setup with 20 ps to spare and hold with the flow's
15 ps on the same parasitics, and writes the guides again. Two scratch
sessions on run b1's global route tried its parts:

=============================================================  ==========  ==========  =========
session on run b1's global route                               setup WNS   TNS         hold WNS
=============================================================  ==========  ==========  =========
before                                                         -13.3 ps    -234.8 ps   +3.4 ps
balanced (26 free registers moved, 9 gates delayed) and hold   -16.8 ps    -116.1 ps   +15.0 ps
repaired (286 hold buffers)
routed globally again, setup repaired with 10 ps to spare      +9.6 ps     0.0 ps      +15.0 ps
(21 endpoints: 10 buffers, 24 cells resized) and hold (81)
=============================================================  ==========  ==========  =========

The flow's hook asks for 20 ps instead of 10, since detailed routing read the
worst path 30 ps below its global route in the first clean run. Whether that
margin survives detailed routing is the question of the second clean run.

The second clean run
--------------------

``make signoff`` started from a new clone of d78515f with an empty build
folder, on 8 threads, at 00:02. Synthesis and placement repeated the first
run's figures (placement +13.4 ps). The tree step's balances printed the same
figures as the scratch run b1 on 4 threads (19 free registers moved, 20 gates
delayed by 21 buffers, port registers -12.9 to +14.6 ps), and its global
route step printed::

    Global route balance, before: setup WNS -13.3 ps, TNS -234.8 ps, hold WNS 3.4 ps
    Free balance: 26 free registers moved one buffer up, 7 kept, free registers -5.0 to +57.3 ps about the mean of all registers
    Gate balance: 185 gates of clk, 10 delayed by 10 buffers, gated groups -53.1 to +60.2 ps about the mean of all registers
    Global route balance, balanced: setup WNS -11.3 ps, TNS -57.7 ps, hold WNS -5.8 ps
    [INFO RSZ-0094] Found 78 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 19 buffers.
    [INFO RSZ-0051] Resized 46 instances: 6 up, 0 up match, 0 down, 40 VT
    [INFO RSZ-0032] Inserted 270 hold buffers.
    Global route balance, repaired: setup WNS 20.0 ps, TNS 0.0 ps, hold WNS 15.0 ps

so the tile entered detailed routing with 20 ps of setup and 15 ps of hold on
its global routes, against -19.6 and +2.4 ps in the first run. Detailed
routing stopped two minutes in::

    [ERROR DRT-0222] Pin clkbuf_3_3__f_core_clk_regs/Y is not visited by any guide

``free_balance`` had moved every register of two leaf buffers up the tree, and
the leaf nets, left with their driver alone, got no guide. The balance now
removes a leaf buffer that it leaves without a load (a scratch session on the
first run's tree removed two and left no clock buffer without a load). The
same commit reads the constraints again on the global routes, so that the
repair there counts from the reference pin that sign-off finds on those
routes, and balances the top's port registers against the mean of all
registers (see the top's record). The clone was moved forward to 3d95a82 with
``git pull`` and ``make signoff`` started again at 01:10. Synthesis, floorplan
and placement were kept, since their stamps did not change; the tree step and
everything after it ran again.

The tree step gave the same figures as before (the free balance now also
removed one leaf buffer left without a load). On the global routes, with the
constraints read again, the hook printed::

    Global route balance, before: setup WNS -15.6 ps, TNS -273.4 ps, hold WNS 6.3 ps
    Free balance: 3 free registers moved one buffer up, 30 kept, 0 leaf buffers left without a load removed, free registers -9.5 to +47.6 ps about the mean of all registers
    Gate balance: 185 gates of clk, 11 delayed by 11 buffers, gated groups -54.7 to +60.2 ps about the mean of all registers
    Global route balance, balanced: setup WNS -15.6 ps, TNS -123.4 ps, hold WNS -5.5 ps
    [INFO RSZ-0094] Found 359 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 286 hold buffers.
    Global route balance, repaired: setup WNS 18.6 ps, TNS 0.0 ps, hold WNS 14.6 ps

Detailed route took 101 minutes on 8 threads in four passes (20,378, 5,178,
4,085, then 174 markers). The first ECO round's repair session read, on the
route's own extraction::

    func  before setup WNS -4.6 ps, TNS -5.1 ps, hold WNS 9.1 ps, 18 slew and 0 capacitance misses
    ECO status, func: open changed 0 setup -4.6 hold 9.1 slew 18 capacitance 0 markers 174 port 15.0

against -49.6 ps, TNS -13,350.8 ps, hold +3.3 ps and 40 slew misses in the
first run at the same point. The tile lost 23 ps of setup from its global
routes to detailed route, where the first run lost 30; the 20 ps of margin
did not cover all of it. The port registers stood within 15.0 ps of the mean
of all registers. The round's repair changed 9 cells (4 slew misses, 11 setup
endpoints) and routed 26 nets again, and its route started at 03:27. Its
passes read 1,356, 1,183 and 1,170 markers, as the first run's ECO route had
settled near 1,269, and the run was stopped in its fourth pass at 04:15 to
land this record. The ECO's route re-reads every guide and visits the whole
die in its first pass, so even 26 changed nets cost a whole router session on
this tile; the next step is to enter detailed routing with enough margin that
the first round changes nothing, and to let the stock route run until its
markers are gone.
