Closure from a clean checkout: the third run
============================================

The third ``make signoff`` (scripts/signoff.sh) started from a new clone of
c21af4a with an empty build folder, every layout stage on the 8 threads that
the Makefile pins (``FLOW_THREADS``), with an empty HOME. Its commit changed
three things against the second run (record "Closure from a clean checkout:
the tile"):

* The router runs until no marker is left, up to 20 passes
  (``DETAILED_ROUTE_END_ITERATION = 20`` at both levels), instead of four
  passes and then an ECO route. The ECO's route of 26 changed nets had re-read
  every guide and settled near 1,200 markers in the second run.
* The tile's repair on its global routes keeps 35 ps of setup instead of 20,
  since the second run lost 23 ps from global to detailed route (+18.6 to
  -4.6 ps).
* Both levels repair slew and capacitance on their global routes with 20% to
  spare (``BIRA_GRT_SLEW_MARGIN``), since the placement repair's 10% had left
  18 slew misses on the tile's routed wires.

scripts/signoff.sh now also runs the tile's two sign-off runs beside the
top's build, since they read only the tile's results. The clone was moved
forward to b61baee (``git pull``) while the tile was being finished; that
commit changed only the top's configuration, before the top's first stage ran.

The tile
--------

Synthesis, floorplan, placement and the tree step repeated the second run's
figures (36,272 synthesized cells; the tree step's balances printed the same
19 free registers, 20 gates delayed by 21 buffers and port registers from
-12.9 to +14.6 ps). On the global routes the hook printed::

    Global route balance, before: setup WNS -15.6 ps, TNS -273.4 ps, hold WNS 6.3 ps
    Free balance: 3 free registers moved one buffer up, 30 kept, 0 leaf buffers left without a load removed, free registers -9.5 to +47.6 ps about the mean of all registers
    Gate balance: 185 gates of clk, 11 delayed by 11 buffers, gated groups -54.7 to +60.2 ps about the mean of all registers
    Global route balance, balanced: setup WNS -15.6 ps, TNS -123.4 ps, hold WNS -5.5 ps
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 12 buffers in 6 nets.
    [INFO RSZ-0094] Found 1064 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 57 buffers.
    [INFO RSZ-0051] Resized 121 instances: 16 up, 0 up match, 0 down, 105 VT
    [INFO RSZ-0032] Inserted 291 hold buffers.
    Global route balance, repaired: setup WNS 30.8 ps, TNS 0.0 ps, hold WNS 14.6 ps

The figures before the repair equal the second run's, so the stages up to
there repeat at 8 threads. The repair reached +30.8 ps of the 35 asked.

Detailed route took 2 h 19 min on 8 threads (peak memory 33 GB, in its
seventh pass):

=====  ==============  ===========  ==========
pass   kind            markers      minutes
=====  ==============  ===========  ==========
0      optimization    20,328       21
1      optimization    4,975        32
2      optimization    4,194        28
3      optimization    96           16
4      guides tiles    14           13
5      guides tiles    14           3
6      stubborn tiles  0            22
=====  ==============  ===========  ==========

The ECO round's repair session then read, on the route's own extraction::

    func  before setup WNS 7.4 ps, TNS 0.0 ps, hold WNS 8.7 ps, 0 slew and 0 capacitance misses
    ECO status, func: clean changed 0 setup 7.4 hold 8.7 slew 0 capacitance 0 markers 0 port 14.3
    ECO: func is clean, nothing to repair

So the tile left detailed routing clean in every class of the ECO and the
round changed nothing: 23.4 ps of setup were lost from global to detailed
route, as in the second run (23.2 ps), and the 35 ps asked covered it. The
port registers stood within 14.3 ps of the mean of all registers (41.65 ps
allowed). The whole ``tile`` step (synthesis to views) took 10,502 s.

The routed tile is runs/pictures/bira_tile_route.png, the flow's final
report picture (final_all) of this run, copied unchanged.

The tile's sign-off
-------------------

The ``bira_tile-workload`` run, beside the top's build, passed every check
but ``record``::

    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 3.7057, recorded as 3.6315 (within 0.0726)
    figures: ... die_area_um2=9286.8 core_area_um2=8871.6 cell_area_um2=5736.8 wire_length_um=3.4302e+05 power_mw=3.7057 period_ns=0.833 setup_slack_ns=0.007369 hold_slack_ns=0.008693 ...
    SIGNOFF FAIL bira_tile-workload (not signed off): 26 passed; failed: record; ...

runs/signoff.csv held the previous layout's figures; the new layout's power
is 2.0% higher, just past the bar's 2%. Sign-off read setup +7.4 ps and
hold +8.7 ps, the ECO's own figures.

The ``bira_tile-shift`` run of the same make run read::

    SIGNOFF PASS bira_tile-shift: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

with 9.035 mW, 0.107% of IR drop, port skew 13.2 ps (at most 41.65), clock
skew 124.2 ps, and setup and hold slack at SS, TT and FF of every mode at
least +7.4 and +8.7 ps (func setup at SS and hold at FF bind; shift and
capture setup more than 2.5 ns). Its figures lay within 2% of the recorded
ones. The workload's figures were recorded from this layout by a run of
``signoff run signoff/bira_tile.toml --record`` on the same build (by hand,
after the make run's own), which read::

    SIGNOFF PASS bira_tile-workload: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

with 3.706 mW, 0.153% of IR drop, port skew 13.2 ps and the same slack. It
changed five rows of runs/signoff.csv (cell area 5,676.83 to 5,736.76 um2,
hold +5.237 to +8.693 ps, power 3.63151 to 3.70568 mW, setup +7.163 to
+7.369 ps, wire length 341,444 to 343,023 um). A ``make signoff`` on this
layout now finds its record.

The top, scratch run t5
-----------------------

While the tile was routed, a scratch run (t5) took the top from the clean
placement of record "The top at its fixed outline" (topx) through the tree,
the global route with this commit's hooks and the repair a corner at a time,
and detailed routing, on the working build's tile views and 6 threads:

=================================================  ==========  ==========
t5                                                 setup SS    hold FF
=================================================  ==========  ==========
global route, both corners, before repair          -21.6 ps    +8.5 ps
after grt_balance.tcl (both corners)               +10.8 ps    +15.0 ps
after the repair at FF alone                       n/a         +14.8 ps
after the repair at SS alone (margin 30)           +23.0 ps    n/a
detailed route (7 passes, 0 markers), own RCX      -10.8 ps    +9.1 ps
=================================================  ==========  ==========

Detailed routing took 2 h 12 min on 6 threads: 36 markers after five
passes, 25 through two single-threaded passes of 10 to 14 minutes each, and
0 after the seventh. The worst routed path runs from the result buffer of
tile 3 (``u_result_buffer3/u_stage/read_select``) down the spine to the
output stage (``data0[12]``), through ten wire buffers. Timed on both
databases in one corner at SS:

==============================================  ==============  ==============
                                                global route    routed
==============================================  ==============  ==============
launch clock                                    768.7 ps        719.2 ps
data path, clock pin to D                       844.5 ps        894.1 ps
of it, the read mux output to D (wire buffers)  419.2 ps        472.5 ps
capture clock with reconvergence credit         863.0 ps        822.5 ps
slack                                           +30.8 ps        -10.8 ps
==============================================  ==============  ==============

The clock tree reads 40 to 50 ps faster on its extraction than on the
global routes, and the long read wire 53 ps slower (its buffers' loads from
8.3 to 12.2 fF). Three hold buffers (72 ps) sit on ``read_select`` ahead of
its whole fanout. The top's setup margin on the global routes is now 50 ps
(b61baee); whether the repair reaches it, and what it leaves after detailed
route on the new tile's views, is the make run's question.

The top in the make run
-----------------------

The top's synthesis, floorplan, placement and tree step ran on the new
tile's views. Its placement repair inserted 592 buffers in 455 nets (446 in
348 in the clean placement topx on the working build's views), and the tree
step's hold repair 5,709 and then 237 buffers (5,966 and 169 in topx). Its
global route, started at 07:58, did not end: after each 30 extra iterations
with overflow left, the router dropped the non-default rule of more clock
roots and began again::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_counters\/g_lane\[7\].results_clk
    ...

By 10:17 it had begun its thirteenth round and dropped the rules of 27 nets:
the roots of 23 of the 32 counter clocks (``u_counters/g_lane[*]``), of three
port-stage clocks of lanes 3 and 4, and ``clk`` itself. Every one of them
lies at the spine's foot, where the counters sit, so the overflow is there
again, as before ``GPL_KEEP_OVERFLOW = 0`` (record "The top at its fixed
outline", section "The spine's foot: the placer's own buffers"). The router
writes no congestion report before it ends, so the overflow's size was not
read. The run was stopped there.

What was not run
----------------

The top's global route did not end, so its detailed route, ECO rounds, final
report and views, its sign-off runs and the project's scripts on both levels
did not run in this make run. The tile's build, GDS and views, and its two
sign-off runs, are this make run's; the record run of the tile's figures was
made by hand on the same build. The lock check read N/A in these runs, since
the clone lay where no locked copy is found beside it.
