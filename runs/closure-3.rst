Closure from a clean checkout: the counters' group and the legalizer
====================================================================

The third ``make signoff`` (record "Closure from a clean checkout: the third
run") built the tile and its views, and then stopped in the top's global
route, which never ended. This record finds the cause, and follows the same
make run after the fix (2902939, ``git pull`` in the same clone). The tile's
stages found their inputs unchanged and were not run again.

The overflow
------------

A global route of the make run's tree database with ``-allow_congestion``
and one extra iteration read 11,173 overflows (M2 3,902, M4 4,312, M6 1,776),
where the same route of the clean placement topx (record "The top at its
fixed outline") read 15. Nearly all of them are horizontal, in the band at
the spine's foot (x 60 to 140 um). The demand differed most on the
horizontal layers (M4 80,727 against 58,916, M6 46,720 against 20,345), and
the half-perimeter of the counters' nets had grown from 21,800 to 54,800 um
in x. So the counters were spread wider, not packed tighter.

The counters' cells by x, in 20 um columns:

===================  =====  =====  =====  =====  =====
stage                40     60     80     100    120
===================  =====  =====  =====  =====  =====
global placement     323    1,113  1,386  1,186  811
resized              329    1,282  1,609  1,356  878
legalized            772    1,615  556    664    1,847
legalized, topx      334    1,316  1,459  1,389  931
===================  =====  =====  =====  =====  =====

Legalization had emptied the middle of the band (down to 6% of the area in
places) and packed the cells at both ends of the counters' region::

    total displacement      87715.3 u
    average displacement        4.5 u
    original HPWL          282669.4 u
    legalized HPWL         342791.4 u
    delta HPWL                   21 %

topx's legalization moved its cells 33,251 um in all.

The cause
---------

With the placer's debug output (``set_debug_level DPL place 1``), the
counters' group failed on one cell::

    [DEBUG DPL-place] diamond move wire17283 (52859, 21113) to (979, 78)
    [DEBUG DPL-place] Diamond search wire17283 (979, 78) bounds (983-2512, 14-100)
    [DEBUG DPL-place] Diamond search wire17283 (52859, 21113) to (0, 0)

``wire17283`` is a buffer of the placement repair, which the resizer put in
its driver's group (the counters), 0.22 um left of the region. The search
for a group member only looks inside the group's box, so it found no site.
When one member fails, the detailed placer drops the group's placement and
packs all its cells toward the edges of the region's box (``brickPlace`` in
its source). Resizer buffers outside their region by up to 2.07 um stood in
both placements (671 here, 609 in topx), but in topx all of them lay inside
the group's box, so none failed.

The fix
-------

top_region_cells.tcl, which runs ahead of legalization, now also moves every
group member that lies outside its region to the nearest place inside it. On
the same resized database:

=====================  ===========  ===========
legalization           before       after
=====================  ===========  ===========
members moved in       0            671
total displacement     87,715 um    25,616 um
legalized HPWL         +21%         +2%
counters at x 80-100   556          1,595
=====================  ===========  ===========

The make run repeated these figures once the fix was pulled.

The top after the fix
---------------------

The top's global route ended with no overflow after three extra iterations
(22.7% of the resources used). Its hooks printed::

    Global route balance, before: setup WNS -26.8 ps, TNS -455.4 ps, hold WNS 9.0 ps
    Global route balance, repaired: setup WNS 16.7 ps, TNS 0.0 ps, hold WNS 15.0 ps
    Global route repair at fast alone, repaired: setup WNS 136.6 ps, TNS 0.0 ps, hold WNS 15.0 ps
    Global route repair at slow alone, before: setup WNS -1.2 ps, TNS -1.2 ps, hold WNS 39.5 ps
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Global route repair at slow alone, repaired: setup WNS 38.2 ps, TNS 0.0 ps, hold WNS 32.3 ps

The repair reached +38.2 ps of the 50 asked, at the result ports
(``res_data[53]``). The read path from the result buffers down the spine to
the output stage, the worst routed path of scratch run t5, read +51.4 ps on
these global routes (+30.8 ps in t5).

Detailed route took 1 h 40 min on 8 threads (peak memory 18 GB):

=====  ==============  ===========  ==========
pass   kind            markers      minutes
=====  ==============  ===========  ==========
0      optimization    8,815        16
1      optimization    1,668        20
2      optimization    1,371        13
3      optimization    210          13
4      optimization    131          10
5      optimization    116          7
6      optimization    43           7
7      guides tiles    0            12
=====  ==============  ===========  ==========

The first ECO round read, on the route's own extraction with both corners::

    func  before setup WNS 6.3 ps, TNS 0.0 ps, hold WNS 7.3 ps, 0 slew and 0 capacitance misses
    shift before setup WNS 112.3 ps, TNS 0.0 ps, hold WNS -0.8 ps, 0 slew and 0 capacitance misses

So the function mode left detailed routing clean: 31.9 ps of setup were lost
between the global routes at SS alone and the routed wires (33.8 ps in t5),
and the 50 ps asked, of which the repair reached 38.2, left 6.3. Shift hold missed at 179 endpoints, which the round mended with 209
hold buffers, routing 409 nets again.

Shift hold at the tiles' scan inputs
------------------------------------

The shift misses lay at two scan inputs of tile 6, timed in shift at FF
alone on the same routed database::

    u_tile6/scan_in[1] (bira_tile)       2766.74 2765.91   -0.83 (VIOLATED)
    u_tile6/scan_in[0] (bira_tile)       2771.54 2770.94   -0.60 (VIOLATED)

The same corner read +14.8 ps of shift hold on the global routes, where the
tree step's repair had left the 15 ps asked. These paths run from the scan
ports up the spine to the tiles' pins, and their routed wires are 15.6 ps
faster than their global-route estimate. The ECO repairs every endpoint
below its 15 ps hold margin once a mode is open, so the two misses brought
179 endpoints and 209 hold buffers, and the ECO's route of 409 nets then
re-read every guide: it stopped on DRT-1231 in its first and third passes
(``u_lane_pipe0/u_port_stage/data1[21]/SE``,
``u_result_buffer0/u_stage/data1[61]/D``), cleared those nets and began again
from 825 and then 1,388 markers.

The fix (fd4a911) repairs shift hold on the global routes as well, a corner
at a time in sessions of their own, with the level's 15 ps and 30 ps at the
tiles' scan inputs, each of which gets a buffer ahead of its own pin while it
has less. A 30 ps margin for every endpoint took 3,697 hold buffers on the
same global routes, since the top's own chains sit at the 15 ps asked. On the
third run's global routes the new passes read::

    Global route repair at fast alone, shift, before: setup WNS 238.8 ps, TNS 0.0 ps, hold WNS 14.8 ps
    Global route repair at fast alone, shift: 8 buffers ahead of tile scan inputs, worst u_tile5/scan_in[0] at 31.1 ps
    Global route repair at fast alone, shift, repaired: setup WNS 238.8 ps, TNS 0.0 ps, hold WNS 15.0 ps
    Global route repair at slow alone, shift, before: setup WNS 90.9 ps, TNS 0.0 ps, hold WNS 20.7 ps
    Global route repair at slow alone, shift: 0 buffers ahead of tile scan inputs, worst u_tile3/scan_in[1] at 70.4 ps

These passes were run on a copy of the global-route database, not through
detailed routing: whether the routed scan inputs keep their hold, so that the
shift ECO finds nothing to do, is the next make run's question.

The shift ECO's route
---------------------

The make run's shift ECO routed its 409 nets into the existing wiring in
three attempts (two ended on DRT-1231, each clearing the net it named), and
the third ran its 20 passes from 1,388 to 563 markers::

    ECO status, shift: open changed 618 setup 18.6 hold 10.7 slew 0 capacitance 0 markers 563 port 0.0

Its route step then went on from the repaired database while markers were
left. This is the behaviour that the record "Closure from a clean checkout:
the tile" saw on the tile (an ECO route that re-reads every guide and
settles at hundreds of markers), and the reason for the repair of shift hold
on the global routes above.

A sign-off run of the routed top
--------------------------------

To read the top's sign-off before its ECO, the database that detailed
routing left (``5_route.odb`` before the shift ECO, at 2902939) was given its
final report and GDS in a scratch copy of the build (``do-finish``,
``do-gds``, 4 threads), and ``signoff run signoff/bira_top.toml -j 6`` ran on
it, with the tile of the same make run. It is not a make run, and its IR
check could not run there, since the copy held no tile sign-off report::

    ERROR ir           0 of 1 items passed, 1781 s
            error run: macro.report: there is no file build/signoff/bira_tile-workload/report.json

Two checks failed::

    FAIL  slack        43 of 45 items passed, 865 s
            fail hold/shift/FF: -0.000827 ns (at least 0), scan_in[13] to u_tile6/scan_in[1]; 2 of 6696 endpoints miss, by 0.001431 ns in all
            fail hold/capture/FF: -0.000827 ns (at least 0), scan_in[13] to u_tile6/scan_in[1]; 2 of 6705 endpoints miss, by 0.001431 ns in all
    FAIL  clocks       17 of 18 items passed, 1760 s
            fail port_skew/func/SS/clk: 0.043086 ns (at most 0.04165), u_result_arbiter/u_output_stage/data0[3]$_DFF_P_/CLK at 0.8305, mean 0.7874; 51 of 555 port registers over

The hold misses are the two scan inputs above, which the shift ECO and, in the
next run, the repair on the global routes address. Function setup and hold
passed at every corner, at +6.3 ps (SS) and +7.3 ps (FF), the ECO's own
figures.

The port skew is new at the top. Timed at SS alone with the SDC's derates,
the port registers stand against the mean arrival of all of clk's registers
as follows:

===============================  ===============  ==================  ================
database                         mean of all      mean of the ports   port registers
===============================  ===============  ==================  ================
global routes (after repair)     892.9 ps         915.3 ps            -0.7 to +36.0 ps
detailed routes (own extraction) 841.7 ps         875.1 ps            -24.3 to +47.9 ps
===============================  ===============  ==================  ================

The top's tree step balances its port registers about their own mean
(tile_balance.tcl, 25 ps), not about the mean of all registers as the tile's
does, and neither its repair on the global routes nor its ECO judges them
(the top sets no ``BIRA_ECO_PORT_LATE``). The ports' own mean lies 22 ps
after the mean of all registers on the global routes and 33 ps after it once
routed, and the output stage's registers are the latest. This is left for
the next run: balance the top's port registers against the mean of all
registers at the tree and again on the global routes, and let the ECO judge
them, as at the tile.

The whole run took about an hour beside the make run and ended::

    SIGNOFF FAIL bira_top-workload (not signed off): 23 passed; failed: power, ir, slack, clocks, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

``power``, ``ir`` and ``levels`` could not run, for the missing tile report
above. ``record`` compared the new floorplan with the previous top's row of
runs/signoff.csv (die area 92,384 against 97,062 um2, cell area 3,337.3
against 2,973.6 um2, wire length 325,980 against 265,360 um, 308 excepted
endpoints against 292), and these figures are to be recorded from the
closing run. Every other check passed, among them ``drc`` (3 of 3), ``lvs``,
``equiv``, ``crossings``, ``bench``, ``gatesim``, ``mutants``, ``electrical``
and ``routing``.

What was not run
----------------

The make run was stopped in the shift ECO's route step, so the top's final
report, GDS and views, the ``stil`` step, the top's two sign-off runs and the
project's scripts (IR budget, bumps, flat timing, scan shift simulation,
four-state simulation, SLVT share) did not run on these layouts within make.
The top's ``bira_top-shift`` sign-off was not run at all. The repair of shift
hold on the global routes (fd4a911) ran on a copy of the global-route
database only, not through detailed routing.
