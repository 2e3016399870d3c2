ECO of the tile, sixth route of the top
=======================================

The tile keeps its sixth route (RTL 9f40ffe). Its ECO on the routed wires ran
to the end for the first time, but its route did not converge. The top was built again from synthesis on RTL 70d15be,
in which each lane of the counters has a second clear flip-flop
(``gate_zero``) for its four clock gate enables. The fifth route had missed
setup by 58.3 ps there, because the gate enables shared the clear's hold
buffers. The flow changed in four places:

- The top is implemented on ``constraints/bira_top/flow.sdc``. It is the
  functional SDC with the APB ports at 9.5 ns of 10, so that the flow sees the
  0.5 ns that the 4.5 ns port delays leave in shift and capture, where the APB
  registers run on the 5 ns scan clock. The fifth route missed that by 13.8 ps
  from ``apb_penable``. Sign-off still times each mode on its own SDC.
- Both levels are repaired on their routed wires by ``route_eco.tcl``, which
  routes only the nets whose pins changed. The top runs it twice, in function
  and then for hold alone in scan shift. The top's router now runs up to six
  passes, in place of one pass and two reroutes of every net.
- Hold repair in the ECO can give up on a few endpoints (RSZ-0064), as it did
  on ``res_ready`` in the fifth route. Those get one buffer ahead of their own
  pin where setup leaves room. Neither ECO of this pass needed one.
- ``clock_slew.tcl`` no longer buffers a net that one of its own centred
  buffers drives. Its slews read stale within the session, so the top's fifth
  and first sixth trees got chains of up to six BUFx8 ahead of single counter
  registers (464 and 287 buffers). A new session read those pins at 12 ps.
  The chains put about 190 ps into the counters' launch clocks, and the tree
  step's repair ended at -43.7 ps in the counters' increment. With the change
  it added 87 buffers and the repair ended at -5.2 ps.

The tile's tree was not built again with the changed ``clock_slew.tcl``, which
added 46 buffers there with no pin left over the target.

The top
-------

The top took 16 minutes from synthesis to global route on 4 threads. The
top's two scan chains grew by the eight new flip-flops to 1,597 each, and the
STIL file was written again. After detailed placement the top read -180.7 ps, on the
result buffers' ready outputs into the tiles, which have no buffering yet at
that point. The tree step:

::

    clock pin slew          87 buffers (287 before the clock_slew.tcl change, 464 on the fifth route)
    tile balance            top registers trail the tile pins by 6.4 ps more than the tiles' 475.9 ps
    port registers          559 of clk, -20.7 to +20.1 ps about their mean, 19 buffers
    setup repair            -5.2 ps (u_counters/g_lane[7].fails[30], the counter's increment)
    hold repair             5,724 buffers, +1.0 ps at worst (res_ready into the output stage)
    shift hold              -375.2 to +15.0 ps, 139 cells
    global route            no overflow, M3 31.6%, M5 19.7%

Most of the hold buffers are at the lanes' port registers. The port budgets
count from the mean arrival of all of the top's registers, and the port
registers sit behind the lanes' data clock gates, about 80 ps later at FF
(``fail_data[53]`` into ``u_lane_pipe2/u_port_stage/data0[5]`` read -79.5 ps
on the tree before repair). The router converged in five passes, 34 minutes on
8 threads:

::

    [INFO DRT-0199]   Number of violations = 6211.
    [INFO DRT-0199]   Number of violations = 706.
    [INFO DRT-0199]   Number of violations = 434.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

The ECO, on the extraction of each routed database (``5_route_eco.rpt``):

::

    func  before setup WNS -14.6 ps, TNS -162.0 ps, hold WNS 3.6 ps, 1 slew and 0 capacitance misses
    func  after  setup WNS -16.1 ps, TNS -16.1 ps, hold WNS 12.9 ps, 0 slew and 0 capacitance misses
    shift before setup WNS 62.2 ps, TNS 0.0 ps, hold WNS -10.3 ps, 0 slew and 0 capacitance misses
    shift after  setup WNS 30.2 ps, TNS 0.0 ps, hold WNS 14.9 ps, 0 slew and 0 capacitance misses

In function it resized 12 cells, added 151 hold buffers and one port balance
buffer (170 cells added, resized or moved, 357 nets routed again), and its
route went 954, 487, 482, 0 markers (37 minutes on 6 threads). In shift it
added 46 hold buffers (92 nets), and its route went 288, 260, 260, 0 (41
minutes).

The tile's ECO
--------------

The ECO ran on the sixth route's database (``build/flow_eco``, a copy), on 8
threads. Its repair, on the sixth route's own extraction:

::

    func  before setup WNS -33.2 ps, TNS -2013.7 ps, hold WNS 5.3 ps, 18 slew and 0 capacitance misses
    func  after  setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 4.4 ps, 0 slew and 0 capacitance misses

It inserted 5 slew buffers, resized 57 cells (53 of them to a faster Vt) and
moved no port register (``Port balance: 119 port registers of clk, -13.8 to
+24.6 ps about their mean, 0 buffers``), so 61 cells changed and 208 nets lost
their wires. The router stopped in its third pass, as in the sixth route's
ECO:

::

    [ERROR DRT-1231] Pin g_analyzer\[1\].u_analyzer/g_entry\[21\].g_pairs.row_pair\[10\]$_DFF_P_/SE does not have access point

The retry failed in that first run, because it looked the instance up without
the escapes that the database keeps. With that fixed, the repair was run
again. Its router stopped the same way, the scan enable net (``net7334``) lost
its wires, and the second call of the router ran without the error. The
repair session took about two hours, 65 minutes of them in the second call,
and the route did not converge:

=====  ==========================  ==========================
pass   first call (stopped)        second call
=====  ==========================  ==========================
0      2,385                       3,508
1      1,166                       2,283
2      DRT-1231                    2,251
3                                  1,196
=====  ==========================  ==========================

The tile's router runs four passes (``DETAILED_ROUTE_END_ITERATION = 3``), and
its sixth route had dropped from 4,094 to 79 markers in the last. Each call
of the router in the ECO goes over the whole tile with the same four-pass
schedule, and the second ended at 1,196. So the ECO meets setup, hold and
slew on its extraction, but leaves 1,196 router markers against the sixth
route's 79. Its layout was not finished or checked, and the tile was not
signed off on it. The tile's sign-off stands on the sixth route, and the top
was built and signed off on the sixth route's views and GDS. The next step is more router
passes for the ECO's route (a count of its own, since the full route needs
only four), which takes about 13 minutes a pass on 8 threads.

Sign-off
--------

``signoff run signoff/bira_top.toml -j 10 --record`` (38 minutes) on the top's
sixth route, with the tile's sixth route as its views and GDS: SIGNOFF FAIL,
23 checks passed. Its four failures (routing, drc, lvs, clocks) are pending
rows under which nothing fails any more, and they are removed.

::

    OPEN  slack        setup/func/SS -16.1 ps, u_counters/result_event to
                       g_lane[3].u_results_gate/u_icg/ENA; 1 of 6,687 endpoints
                       hold +4.7 ps at worst, every mode
    OPEN  levels       the tile's report predates rtl/bira_counters.v
    PASS  clocks       port skew 26.3 ps at SS (at most 41.65), clock pin slew 59.8 ps at TT (at most 60)
    PASS  routing, lvs no router marker, no short
    PASS  drc          no marker outside the rules that stock blocks break, on the 196 of 980
                       windows that the deck ran
    PASS  power 38.86 mW (TT, workload, each tile at its own 3.627 mW), ir 0.452% VDD, 0.365% VSS
    PASS  bench (20 of 20, latency 11, 9.6038 fails/ns), mutants, coverage, gatesim, equiv,
          rtl, crossings, electrical, macros and the rest

The shift workload (``--only power,ir -D workload=shift -D power_mode=shift``)
read 5.056 mW and 0.172% (VDD), with the tiles' power left out, so it is an
estimate.

==========================  ======================  ======================
top figure                  fifth route             sixth route
==========================  ======================  ======================
setup, func SS              -58.3 ps (37)           -16.1 ps (1)
setup, shift and capture    -13.8 ps (6)            met
hold, worst of all modes    -3.1 ps (res_ready)     +4.7 ps
router markers, last pass   742                     0
markers in sign-off         534                     0
DRC rules (markers)         4 (54)                  0
LVS shorts                  19                      0
port skew                   42.2 ps FF (5 of 555)   26.3 ps SS (0)
clock pin slew, TT          54.1 ps                 59.8 ps
power, workload             38.96 mW                38.86 mW
IR drop                     0.535%                  0.452%
==========================  ======================  ======================

The remaining setup miss is the result counters' gate enable: ``result_event``
and the lane compare feed the gate of lane 3, which takes its clock ahead of
its registers. The ECO's setup repair ended at +5.9 ps on its own timing, and
its closing extraction, after the hold buffers and the new wires, read
-16.1 ps at this gate.

The tile's whole run was repeated on the same database
(``signoff run signoff/bira_tile.toml -j 8 --record``, 36 minutes), since the
top's hierarchy check found the tile's report older than the counters' RTL.
It gave the sixth route's figures again: SIGNOFF OPEN, 20 checks passed,
setup -33.2 ps, hold +5.3 ps, port skew 42.5 ps, 18 slew misses, 74 router
markers, 2 DRC markers and 10 shorts.

The project's scripts
---------------------

- Flat timing (``scripts/flat_timing.sh --jobs 3``, 38 minutes) on both
  levels' sign-off netlists and SPEF. The verdict now covers the paths between
  registers, and the top's port paths are listed apart, because their budgets
  count from the mean arrival of all registers, and flat, that mean takes in
  the tiles' registers. Run first on the fifth route's netlists at func FF, the
  changed script still failed on the hold of -3.7 ps through the tile ports.

::

    mode     corner    setup_wns    setup_tns     hold_wns     hold_tns  verdict
    func     slow          -33.2     -16318.6         20.1          0.0  FAIL
    func     fast          316.9          0.0          5.3          0.0  PASS
    shift    slow          658.1          0.0         18.0          0.0  PASS
    shift    fast          923.8          0.0          5.3          0.0  PASS
    capture  slow          632.4          0.0         18.0          0.0  PASS
    capture  fast          923.8          0.0          5.3          0.0  PASS

  The func SS miss is inside the tiles (-33.2 ps, as the tile's sign-off).
  Through the tile ports setup is +100.5 ps and hold +28.0 ps at SS, +5.4 ps
  at FF. The top's port paths, not judged, read -56.5 ps setup (to outputs) and
  -26.6 ps hold (from inputs).
- Scan shift simulation (``scripts/scan_sim.py`` on both routed netlists,
  driven from the STIL file written for this build): 18 of 18 chains pass,
  8,520 vectors.
- SLVT share (``make slvt``): 1.27% in the tile, 1.48% in the top with its
  tiles, 4.66% in the top's own cells.

What was not done
-----------------

The tile was not routed again, and its ECO's route did not converge, so the
tile's misses stand as before. The tile's tree was not built again with the
changed ``clock_slew.tcl``, and ``make`` would now build the tile with the ECO
(``ROUTE_ECO_bira_tile = 1``), whose route ended at 1,196 markers here. The top
was not built on views of the tile's ECO. The DRC deck ran on a fifth of the
top's windows, as sign-off draws them.
