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
