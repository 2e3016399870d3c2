The top routed at its fixed outline
===================================

The first detailed route of ``bira_top`` at its fixed outline of 193.86 by
476.55 um, and the repair on its global routes that followed from it. The
tile's views are the working build's (run tile-eco-3), since the tile's own
clean rebuild had not reached its views; the tile's outline and pins are the
same (84.51 by 109.89 um). Slack is the flow's func constraints at SS unless a
corner is named.

Make from a clean clone
-----------------------

``make route-top`` from a clean clone of 3a25a9f on 8 threads (run topx), with
the working build's tile views standing in for the tile's own (``make -o`` on
them), built synthesis, floorplan, placement and the tree with the flow's
hooks. Global route had no overflow (record "The top at its fixed outline").
The tree step inserted 5,966 hold buffers. Detailed route took 76 minutes in
five passes (8,740, 1,730, 1,231, 122, 41, then 9 markers), and the first ECO
round's repair session read::

    ECO status, func: open changed 0 setup -42.6 hold -8.9 slew 3 capacitance 0 markers 9 port 0.0

The ECO was stopped there to free the cores; its route would have been a
whole router session (about 75 minutes on the top) a mode.

Where the setup goes
--------------------

A session on the global routes of that run (the stock ``5_1_grt.odb``, the
func constraints read again, both corners loaded) read setup WNS -38.8 ps and
TNS -1,812.5 ps, all at the result ports. The worst path::

    u_result_arbiter/u_output_stage/read_select$_SDFF_PN0_/CLK    892.0   (clock, +55.6 ps after the mean 836.4)
    ...load_slew17497/Y (BUFx24, fanout 64)                     1106.0
    u_result_arbiter/u_output_stage/_266_/Y (AOI21x1, 117 ps slew) 1256.6
    res_data[55] (out)                                          1300.4
    data required (reference pin u_lane_pipe0/u_spine_stage/data1[0], 870.6 ps)  1261.6
    slack                                                        -38.8

The output stage's select register launches late, and its select fans out to
64 weak AOI21 gates ahead of the output buffers. No step of the flow repairs
setup on the global routes (``SKIP_INCREMENTAL_REPAIR``), and the tree step's
repair had seen the path on placement wires.

Repair on the global routes
---------------------------

flow/scripts/grt_balance.tcl now runs after the stock global route step at
both levels (``POST_GLOBAL_ROUTE_TCL``): it repairs setup with
``BIRA_GRT_SETUP_MARGIN`` ps to spare (30 at the top) and hold with the level's
margin on the global routes, keeps the top's clock tree as built, and writes
the guides again. Three scratch runs from run topx's placement (tree step and
global route on 6 threads, the same tile views) tried its forms: t1 on the
working tree before 3d95a82, t2 at 3d95a82 and t3 at 245b94c. Each was then
timed by a session that read the func constraints again on its global routes,
with both corners, with SS alone and with FF alone, as sign-off reads one
corner at a time:

=====================================  ===================  ====================  ==================  ================
run                                    repair's own         both corners          SS alone            FF alone
                                       figures (setup,      (setup WNS, TNS,      (setup, hold)       (hold)
                                       TNS, hold)           hold)
=====================================  ===================  ====================  ==================  ================
t1: constraints of the tree step,      +14.0, 0.0, +15.0    -2.9, -10.6, +15.0    -2.9, +25.3         not read
port registers not balanced
t2: constraints read again, port       -40.4, -379.3,       -57.1, -1,693.8,      -55.2, +7.3         not read
registers about the mean of all        -13.8                -41.8
t3: constraints read again, port       +8.0, 0.0, +14.9     +6.0, 0.0, -2.5       +6.0, +25.1         -2.6
registers about their own mean
=====================================  ===================  ====================  ==================  ================

In t1 the port balance against the mean of all registers moved nothing: a
tile's clock pin without an arrival made that mean -inf (the balance now
leaves out the hardened blocks' pins, as sign-off does). In t2 it moved 20 clock gates
and six branches up the tree (port registers -23.0 to +24.6 ps about that
mean), and the repair started from -114.8 ps; that form is not kept. The flow
is t3's. Its repair could not reach its 30 ps (the top's setup ends at +6.0 ps
on sign-off's reference), and hold at FF alone reads -2.6 ps where the session
with both corners read +14.9: the reference pin that ``at_mean_arrival``
chooses with both corners loaded is not the one that it chooses at FF alone,
and the repair saw the first. Both stand open.

Detailed route of t3
--------------------

t3's global routes were routed in detail on 6 threads, beside the tile's clean
rebuild on 8 (108 minutes, six passes: 9,070, 1,663, 1,154, 71, 7, then 7
markers). A session on the result, extracted with the kit's rules and the
func constraints read again with both corners, read::

    ROUTED slow fast func setup WNS -8.2 TNS -21.6 hold 4.1

against -42.6 ps of setup and -8.9 ps of hold after run topx's detailed route.
The result ports pass; the worst endpoints are the output stage's data
registers (-8.2 ps into ``data0[12]``) and one counter (-3.3 ps), and the
worst hold is +4.1 ps into a counter's fail event. The shift mode, the single
corners, the ECO and sign-off were not run on it, and the 7 markers remain.

A corner at a time
------------------

flow/scripts/grt_corner_repair.tcl repairs on the global routes in a session
with one corner loaded, reading the constraints again there, as sign-off
reads them: hold at FF, then setup at SS. On t3's global routes (run t4, the
sessions on 4 threads):

::

    Global route repair at fast alone, before: setup WNS 161.8 ps, TNS 0.0 ps, hold WNS -2.6 ps
    Global route repair at fast alone, repaired: setup WNS 161.8 ps, TNS 0.0 ps, hold WNS 14.8 ps
    Global route repair at slow alone, before: setup WNS -11.3 ps, TNS -27.0 ps, hold WNS 25.1 ps
    Global route repair at slow alone, repaired: setup WNS 23.8 ps, TNS 0.0 ps, hold WNS 25.1 ps

278 hold buffers at FF cost 17 ps of setup at SS, which the SS session then
repaired (2 buffers, 56 cells resized). A session at FF alone on the result
read hold +14.0 ps and setup +165.7 ps. The Makefile now runs both sessions
after the top's global route step (``GRT_CORNER_REPAIR_bira_top``); the route
stage's target is 5_1_grt.done, touched once every session has written its
database. The step has not yet run by make, and t4 was not routed in detail.

What is open
------------

On t3, without the sessions a corner at a time, detailed routing took 14 ps
of the top's setup (+6.0 to -8.2 ps). With them the top enters detailed
routing at +23.8 ps of setup at SS and +14.0 ps of hold at FF on sign-off's
references; whether that survives detailed routing, the shift mode and
sign-off is not yet known.
