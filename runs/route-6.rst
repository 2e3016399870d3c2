Sixth route of the tile, fifth of the top
==========================================

Both levels were built again from synthesis on RTL 9f40ffe, which adds the
engine's packing register (latency 11 cycles) and the counters' registered
clear. The machine's build folder had been lost, so nothing was reused from
the earlier passes. Flow be81d1f brought four changes:

- The tile's port registers are balanced after its tree (``port_balance.tcl``,
  as the top's have been).
- Both levels repair slew and capacitance with 10% to spare at placement
  (``SLEW_MARGIN`` and ``CAP_MARGIN``).
- The tile's views can be written from its global route, with the wires of a
  global route run again in the view's session. The top was built on those
  views while the tile was in detailed routing. The abstract's covers are now
  the whole die, so the LEF written before the route is the routed tile's.
- The top repairs hold to 15 ps after the tree and on its routed wires,
  because flat timing of the fourth route read hold into the tiles up to
  14 ps worse than sign-off with the views.

The tile
--------

The tile synthesized to 36,272 cells, and its die grew to 84.510 x 109.890 um
at the same 58% utilization. The tree step now starts 167 ps short, because
the analyzers' data gates take their clock some 200 ps ahead of their
registers, and the enables from the engine arrive late. The bounded repair
closed it:

::

    detailed placement, ideal clocks         +13.4 ps
    tree step, before the bounded repair     -167.3 ps, g_analyzer[1] entry data gate enables
    after the bounded repair                 +10.3 ps (margin 5), 530 cells resized, 20 buffers
    hold                                     +15.0 ps with 2,921 buffers
    clock pin slew                           55.0 ps at SS, 46 buffers
    port registers                           -15.4 to +29.3 ps about their mean, 1 buffer
    shift hold                               +15.0 ps (1 cell)
    global route, no overflow                M2 67.9%, M3 69.4%, M4 50.1%, M5 47.8%, M6 20.3%
    setup at global route                    -12.2 ps, TNS -37.0 ps

The slack at global route was read in a session of its own from the global
route's wires (OpenROAD at SS, func constraints). Detailed routing took 74
minutes on 10 threads:

::

    [INFO DRT-0199]   Number of violations = 19193.   (pass 0, 13 min)
    [INFO DRT-0199]   Number of violations = 4907.    (pass 1, 25 min)
    [INFO DRT-0199]   Number of violations = 4094.    (pass 2, 23 min)
    [INFO DRT-0199]   Number of violations = 79.      (pass 3, 14 min)

The views written from the global route came close to the routed tile's. The
clock pin's insertion in each view:

===========  ==================  ============
corner       from global route   routed tile
===========  ==================  ============
slow, max    475.0 ps            475.9 ps
slow, min    323.2 ps            312.3 ps
typical      330.7 ps            333.8 ps
fast         248.7 ps            252.5 ps
===========  ==================  ============

Sign-off of the routed tile
---------------------------

``signoff run signoff/bira_tile.toml -j 8 --record`` (34 minutes): SIGNOFF
OPEN, 20 checks passed, six open under their pending rows.

::

    OPEN  slack        setup/func/SS -33.2 ps, u_engine/pivot_row_match[11] to
                       u_engine/g_unit[15].u_unit.slot4_fail[2]; 289 of 11,537 endpoints;
                       hold met in every mode (+5.3 ps at FF)
    OPEN  clocks       port_skew/func/SS/clk 42.5 ps (at most 41.65), 2 of 119 port registers,
                       u_input_stage.skid_valid latest; clock pin slew passes (56.3 ps at TT)
    OPEN  electrical   slew over 0.32 ns on 18 pins, worst u_engine/place6625/A 0.3415 ns
    OPEN  routing      74 markers in the checker; 10 shorts in the wiring trace
    OPEN  drc          M4.S.1 (2 markers)
    OPEN  lvs          10 shorts
    PASS  power 3.627 mW (TT, workload), ir 0.167% (at most 0.6)
    shift workload (--only power,ir -D workload=shift -D power_mode=shift):
          power 8.916 mW, ir 0.110%
    PASS  bench (16 of 16, latency 11), mutants, coverage, gatesim, equiv, rtl, crossings and the rest

==========================  ===================  ===================
tile figure                 fifth route          sixth route
==========================  ===================  ===================
setup, func SS              -62.9 ps (223)       -33.2 ps (289)
hold, worst of all modes    +2.3 ps              +5.3 ps
router markers, last pass   263                  79
markers in sign-off         217                  74
DRC rules (markers)         3 (11)               1 (2)
LVS shorts                  18                   10
clock pin slew, TT          63.6 ps (4 pins)     56.3 ps (passes)
port skew, SS               64.2 ps (65 of 119)  42.5 ps (2 of 119)
slew over 0.32 ns, SS       33 pins              18 pins
cells (placed, no fill)     40,028               40,085
power, workload             3.601 mW             3.627 mW
power, shift                9.003 mW             8.916 mW
IR drop                     0.192%               0.167%
==========================  ===================  ===================

The engine's packing register took the fifth route's miss away. What is left
runs from the engine's pivot matches into its coverage units' slot lines,
and the 18 slow pins are on two long placement buffers in the engine.

The top
-------

The top was synthesized (10,774 cells) and built on the tile's views from
its global route while the tile was in detailed routing. Its tree step:

::

    tile balance              top registers trail the tile pins by 16.9 ps more than the
                              tiles' 475.0 ps, 4 buffers
    port registers            -23.0 to +10.5 ps about their mean, 25 buffers
    clock pin slew            464 buffers, 72.6 ps at SS left on 127 pins (the loop's six rounds)
    hold, func                -232.2 to -135.2 ps with 80 buffers (scan data inputs of the
                              counters, which the flow's constraints leave free in func)
    shift hold                -375.0 to +14.7 ps, 495 cells
    global route, no overflow M2 15.1%, M3 31.7%, M4 7.1%, M5 20.3%, M6 1.6%, M7 4.3%

One router pass (6,294 markers, 23 minutes on 4 threads) fed the repair on
the routed wires, whose two reroutes ended at 761 and 742 markers. Its own
extraction read:

::

    func   before  setup WNS -101.8 ps, TNS -12912.5 ps, hold WNS 5.2 ps
    func   after   setup WNS -55.7 ps, TNS -197.3 ps, hold WNS -5.3 ps
    shift  before  setup WNS -6.1 ps, TNS -10.7 ps, hold WNS -0.6 ps
    shift  after   setup WNS -16.1 ps, TNS -68.2 ps, hold WNS 9.6 ps

The top's routed picture is runs/pictures/bira_top_route.png (the flow's
final report). The router's markers are nearly all in the spine, where the
lane pipes, the counters and the result path share a 25 um channel.

Sign-off of the top
-------------------

``signoff run signoff/bira_top.toml -j 8 --record`` (47 minutes), on the
routed tile's views, with the tile as signed off above: SIGNOFF FAIL, 21
checks passed. Both failures are pending rows that no longer fail (macros and
electrical), so their rows are removed. The LEF written before the tile's
route equals the routed tile's, as the macros check shows.

::

    OPEN  slack        setup/func/SS -58.3 ps, u_counters/g_lane[7].lane_zero to its fails
                       gate enable; 37 of 6,671 endpoints
                       hold/func/FF -3.1 ps, res_ready to the output stage's valid0 (2 endpoints)
                       setup/shift and capture/SS -13.8 ps, apb_penable to request_toggle (6)
                       hold/capture/FF -1.1 ps, res_ready (1)
    OPEN  clocks       port_skew/func/FF/clk 42.2 ps (at most 41.65), 5 of 555 port registers;
                       SS and TT pass, and so does clock pin slew (54.1 ps)
    OPEN  routing      534 markers in the checker; 21 shorts in the wiring trace
    OPEN  drc          M4.S.2 (24), V4.S.1-2-3 (25), V6.S.1-2-3 (3), M5.S.2 (2)
    OPEN  lvs          19 shorts
    OPEN  levels       the tile's own run is OPEN
    PASS  power 38.96 mW (TT, workload), ir 0.535% (at most 1.8)
    PASS  bench (20 of 20, latency 11, 9.6038 fails/ns), mutants (93.3%, control 90.0%),
          coverage (100% of lines and branches), gatesim, equiv, rtl, crossings, macros and the rest

The setup miss comes from hold repair. Each lane's ``lane_zero`` flip-flop
drives the clear of the lane's 128 counter bits and the enables of their
clock gates. The counter registers sit behind those gates, later on the tree
than ``lane_zero``, so the clear paths needed hold buffers, and the repair
put seven of them on the flip-flop's output ahead of the first split. The
path to the fails gate's enable passes eleven hold buffers, about 275 ps at
SS, and a gate takes its clock ahead of its registers. A second copy of the flip-flop for the
enables would keep them off the chain.

==========================  ======================  ======================
top figure                  fourth route            fifth route
==========================  ======================  ======================
setup, func SS              -37.2 ps (137)          -58.3 ps (37)
hold, worst of all modes    +3.8 ps                 -3.1 ps (res_ready)
router markers, last pass   713                     742
markers in sign-off         21,135                  534
DRC rules (markers)         13 (16,090)             4 (54)
LVS shorts                  25                      19
port skew                   42.6 ps SS (7 of 555)   42.2 ps FF (5 of 555)
clock pin slew, TT          67.85 ps (5 pins)       54.1 ps (passes)
capacitance                 24.0 fF on one pin      passes
power, workload             35.95 mW                38.96 mW
IR drop                     0.374%                  0.535%
==========================  ======================  ======================

The repair's database now keeps the router's patches: the 16,955 Min_Area
markers and 15,495 V1 enclosures of the fourth route are gone.

The project's scripts
---------------------

- Scan shift simulation (``scripts/scan_sim.py`` on both routed netlists,
  driven from the STIL file written for this build): 18 of 18 chains pass,
  8,520 vectors.
- SLVT share (``make slvt``): 1.27% in the tile, 1.52% in the top with its
  tiles, 5.05% in the top's own cells.
- Flat timing (``scripts/flat_timing.sh --jobs 3``, 27 minutes) on both
  levels' sign-off netlists and SPEF:

::

    mode     corner    setup_wns    setup_tns     hold_wns     hold_tns  verdict
    func     slow          -72.2     -17965.8        -35.5       -101.4  FAIL
    func     fast          116.7          0.0        -43.6       -308.7  FAIL
    shift    slow          -39.4       -208.0         16.4          0.0  FAIL
    shift    fast          200.7          0.0          5.3          0.0  PASS
    capture  slow          -39.4       -208.0         16.4          0.0  FAIL
    capture  fast          200.7          0.0          5.3          0.0  PASS

Hold through the tiles' ports is now -3.7 ps at worst (func FF), against
-9.9 and -19.0 ps on the fourth route, and +17.1 ps at func SS. The tiles'
own paths read as the tile's sign-off does (setup -33.2 ps, hold +5.3 ps).
The rest of the flat misses are at the top's ports: ``res_ready``, the fail
lanes and the result outputs (-72.2 ps on ``res_lane[0]``). Their budgets
count from the mean clock arrival of the port registers, and in a flat
design that mean takes in the tiles' registers too. The same paths read
-3.1 ps (hold) and met (setup) in sign-off, so these figures are not design
misses in themselves, but the script does not yet separate them.

What was not done
-----------------

The tile's ECO on its routed wires (``route_eco.tcl``) repaired slew, setup
(-33.2 to +6.0 ps on its own extraction) and hold, and then stopped in the
router's second pass with DRT-1231 on a pin of the scan enable net, which it
had not touched. The retry that routes such nets again was added and started
on the same repair, but had not finished when this record was written. So
neither level has been signed off on the repaired tile. The top was not
given more router passes, and its setup miss in the counters has no fix yet.

The top's shift workload (``--only power,ir -D workload=shift -D
power_mode=shift``) read 5.446 mW and 0.179% of drop (VDD), with the tiles'
power left out as before, so it is an estimate (fourth route: 4.916 mW and
0.123%).
