Fifth route of the tile
=======================

The tile was built again from synthesis with two RTL changes and two flow
changes, to take on its setup miss and its router markers (run record "Fourth
route of both levels"). The top was not rebuilt in this pass, so it still
holds the fourth route's tile.

- RTL ab65486: the compare stage. A second two-entry stage sits between the
  input stage and the dispatch. As a record loads into it, every analyzer
  compares it with its stored fails and pivots and registers the matches,
  and the dispatch registers its region compares and the skip mark. A
  record-to-record compare covers the one entry that the record ahead can
  store on that edge. Latency goes from 9 to 10 cycles of the 12 allowed
  (specification, "Fail store" and "Pipeline and latency").
- RTL ab65486: each analyzer registers the tile's reset once more beside its
  clock gates. The tile's copy of ``rst_n`` is a port register on the late
  branch of the tree, and it missed setup into some sixty gate enables by
  140.7 ps. The analyzers are now wiped one edge after the rest of the tile
  (specification, "Core reset alone").
- Flow 7152492: the placement density 0.04 above the utilization instead of
  0.10, and four router passes instead of three.

The top and tile benches pass on the new RTL (20 of 20 and 16 of 16, latency
10 cycles, 9.6038 fails/ns), as do the model tests, the case check, the top's
mutants (2 of 2 items, survivors of the same kinds as before: a counter's
high bit, an APB synchronizer stage, two analyzer count bits) and coverage.
These ran with ``signoff run --only`` in folders of their own, on RTL ab65486.

The tile's build
----------------

The cell area at synthesis rose 4.6% (4,846.0 to 5,068.0 um2 with the scan
flops counted), so the die grew from 82.080 x 106.650 to 83.916 x 109.080 um
at the same 58% utilization.

::

    tree step, before the bounded repair    -162.8 ps (placement parasitics)
    after the bounded repair                -24.7 ps, 60 endpoints, u_result_stage.main_data[32]
    hold                                    +15.0 ps with 2,791 buffers
    clock pin slew                          54.8 ps at SS, 91 buffers, none over 55 ps
    shift hold                              +15.0 ps
    global route, no overflow               M2 69.2%, M3 70.7%, M4 52.0%, M5 51.4%, M6 21.6%
    slack at global route                   -52.4 ps (fourth route -116.2 ps)

At the tree the worst path is no longer in the analyzers but in the engine,
from its winner pick through the slot lines and the packing into the result
stage, which is a port register whose clock arrives early.

The spread placement filled the tile's corners. The layers' usage at global
route stayed as it was, and so did the router's first three passes. The
fourth pass then removed nearly all of what was left:

::

    [INFO DRT-0199]   Number of violations = 20343.   (pass 0, 27 min on 12 threads)
    [INFO DRT-0199]   Number of violations = 5593.    (pass 1, 39 min)
    [INFO DRT-0199]   Number of violations = 4995.    (pass 2, 32 min)
    [INFO DRT-0199]   Number of violations = 263.     (pass 3, 22 min)

Of the 263, 103 are end-of-line keep-out on M2 to M5, 75 metal spacing
(43 on M3), 29 shorts, 21 cut spacing on V3 and V4 and 17 end-of-line spacing.
The routed tile is runs/pictures/bira_tile_route.png, from the flow's final
report. So the fourth route had stopped one pass short of the router's own
cleanup, and its density was not what held it.

The tile's views (its LEF and a Liberty file for each corner, each corner
written in a session of its own) were written from the routed tile. The top
has not been built with them.

Sign-off
--------

``signoff run signoff/bira_tile.toml -j 12 --record`` (34 minutes): SIGNOFF
OPEN, 20 checks passed, six open under their pending rows.

::

    OPEN  slack        setup/func/SS -62.9 ps, u_engine/g_unit[6].u_unit.success to
                       u_result_stage.main_data[26]; 223 of 11,298 endpoints; hold met in every mode (+2.3 ps)
    OPEN  clocks       port_skew/func/SS/clk 64.2 ps (at most 41.65), 65 of 119 port registers,
                       u_result_stage.skid_valid latest; 49.4 ps at TT on one;
                       slew/TT 63.6 ps (at most 60) on 4 of 5,557 pins
    OPEN  electrical   slew over 0.32 ns on 33 pins at SS, worst _3283_/B1 0.331 ns
    OPEN  routing      217 markers in the checker; 27 shorts in the wiring trace
    OPEN  drc          M4.S.2 (7), M4.AUX.3 (2), V4.S.1-2-3 (2)
    OPEN  lvs          18 shorts
    PASS  power 3.601 mW (TT, workload), ir 0.192% (at most 0.6)
    shift workload (--only power,ir -D workload=shift -D power_mode=shift):
          power 9.003 mW, ir 0.105%
    PASS  bench (16 of 16, latency 10), mutants, coverage, gatesim, equiv, rtl, crossings and the rest

==========================  ===================  ===================
tile figure                 fourth route         fifth route
==========================  ===================  ===================
setup, func SS              -140.7 ps (3,031)    -62.9 ps (223)
hold, worst of all modes    +6.3 ps              +2.3 ps
router markers, last pass   5,050                263
markers in sign-off         4,463                217
DRC rules (markers)         10 (272)             3 (11)
LVS shorts                  279                  18
clock pin slew, TT          69.4 ps (5 pins)     63.6 ps (4 pins)
port skew, SS               44.7 ps (7 of 119)   64.2 ps (65 of 119)
slew over 0.32 ns, SS       12 pins              33 pins
cells (placed, no fill)     38,818               40,028
power, workload             3.284 mW             3.601 mW
power, shift                not run              9.003 mW (0.105%)
IR drop                     0.164%               0.192%
==========================  ===================  ===================

The analyzers' paths, the whole of the fourth route's miss, now pass, and
the engine's selection into the result stage is all that is left. The result
stage is both the worst setup endpoint and the latest port register. Its
registers sit behind their own clock gates, and at SS they trail the mean of
the port registers by 64 ps, where the input stage and the rest lead it.
The port balance that the top uses (``port_balance.tcl``, which only delays
early registers) was tried on this tile's placement in a scratch run of the
tree step: it left the spread at -11.5 to +71.2 ps about the mean with 9
buffers, so it was not kept. The late branch itself has to come earlier.

A packing register in the engine, between the selection and the packing,
was written and tried at synthesis: the engine-to-result-stage paths went from
+179.9 to +473.8 ps there (OpenSTA at SS, no wires), for 119 flip-flops and a
latency of 11 cycles. It is the next RTL change (commit after this record).

What was not done
-----------------

The top was not rebuilt on this tile, so the top's sign-off figures are the
fourth route's, and the top's next build (with the counters' registered
clear and the repair's database fix) is open. The tile's placement checks
(``make place-tile``) were not run on this placement, since the build went
straight to global route; sign-off's own placement check ran. A make of the
route started the tile's synthesis again, because a top-only RTL edit changes
the one RTL stamp of both levels. It was stopped, and the synthesized netlist
and database were made again from the same RTL in a folder of their own and
copied in before the route went on.
