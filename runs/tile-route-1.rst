Route of the tile and its whole sign-off runs
=============================================

The tile was routed from its clock tree (run record "Clock tree of the tile")
with the flow of commit 8901687 and the layer adjustments of
flow/scripts/grt_layers.tcl. Global route had no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              137743         94672           68.73%             0 /  0 /  0
    M3              260827        196877           75.48%             0 /  0 /  0
    M4              228791        123739           54.08%             0 /  0 /  0
    M5              226293        128900           56.96%             0 /  0 /  0
    M6              176819         42836           24.23%             0 /  0 /  0

Detailed routing was stopped after its second pass
(``DETAILED_ROUTE_END_ITERATION=1``, ``ROUTE_REPAIR=0``, 8 threads), which
took 1 h 40 min:

::

    [INFO DRT-0199]   Number of violations = 26066.     (pass 0)
    [INFO DRT-0199]   Number of violations = 7945.      (pass 1)

The views for the top were then written from the final database, one corner a
session (``make views-tile``). The slow view's clock insertion at ``clk`` is
464.0 ps at most and 344.0 ps at least, against 390.4 and 270.2 ps in the
views from the clock tree that the top's first route used.

Sign-off, both workloads
------------------------

``signoff run signoff/bira_tile.toml -j 4 --record`` and the same with
``-D workload=shift -D power_mode=shift``, side by side on this layout, about
87 minutes each. Both: SIGNOFF FAIL, 20 checks passed (lock, placement, size,
grid, structure, design, equiv, crossings, parasitics, corners, rtl,
coverage, power, ir, bench, exceptions, constrained, sdc, gatesim, mutants),
six failed. The figures went to runs/signoff.csv.

::

    FAIL  slack        setup/func/SS -0.162 ns, g_analyzer[1].u_analyzer/g_entry[0].row_count[0] to
                       g_entry[20].g_pairs.col_pair[7]; 2993 of 10917 endpoints miss
                       hold/func/SS -0.35007 ns, g_entry[17].col_count[1]/QN to g_entry[0].col_count[1]/SI;
                       52 endpoints (the same path is the worst hold in shift and capture)
    FAIL  clocks       slew/func/TT 64.025 ps (at most 60), 18 of 5369 pins
                       (port skew passes: 25.4 ps at SS, at most 41.65)
    FAIL  electrical   slew/func/SS 18 pins over, worst u_engine/_21816_/B2 0.3932 ns (at most 0.32)
    FAIL  routing      29 of 33 rule items: the router's markers (1,527 end-of-line on M2 and more)
    FAIL  lvs          343 shorts, from the unfinished route
    FAIL  drc          9 rules that stock blocks do not break: M4.AUX.3 (167), M4.S.2 (128),
                       M4.S.1 (118), V4.S.1-2-3 (41), M5.S.2 (32) and four more
    PASS  power        3.436 mW workload, 8.394 mW shift (TT)
    PASS  ir           0.109% workload, 0.069% shift (at most 0.6), ideal supplies on the M6 pins
    PASS  size         30,424 cells, buffers and ties aside

Diagnosis
---------

The hold miss is a clock outlier, not the repair: the 16 flip-flops behind
``g_entry[0]``'s flag gate in each analyzer (32 in all) are clocked at
0.786 ns at SS, while the other 5,337 clock pins lie between 0.382 and
0.464 ns (5th to 95th percentile 0.390 to 0.464). The tree builder put a chain
of 13 delay buffers (``delaybuf_47`` to ``delaybuf_59``) ahead of that gate,
and the scan chain enters those flip-flops from neighbours clocked 0.46 ns
earlier. The setup misses are spread over the analyzers' flag logic: the
tile's worst slack went from -31.1 ps at the tree (placement parasitics) to
-162 ps on the extracted wires of an unfinished route, whose detours follow
the crowded M2 and M3.

Experiment: the tree without the gates' insertion delay
-------------------------------------------------------

The tile's clock tree step was run again in a scratch work folder from the same
placement, with ``-no_insertion_delay`` in ``CTS_ARGS`` (as at the top). Timing
with placement parasitics at SS, read by a separate session:

==============================  ==================  ==========================
figure                          tree of the record  ``-no_insertion_delay``
==============================  ==================  ==========================
setup before repair             -192.75 ps          -128.25 ps
setup after bounded repair      -31.13 ps           -38.99 ps
hold buffers                    2,580               727
hold after repair               +23.8 ps            -19.97 ps (RSZ-0064)
clock pins, 5th-95th pct.       411 to 489 ps       347 to 470 ps
==============================  ==================  ==========================

Fewer hold buffers, but hold was not closed and the spread grew at the low
end, so the change was not taken into the flow in this pass. Neither tree was
routed.
