Fourth route of both levels
===========================

Both levels were built again with the changes that the third sign-off runs
called for (run record "Third route of both levels"). The tile was rebuilt
from its floorplan (its RTL did not change), the top from its floorplan with
RTL 4ea926e.

- RTL 4ea926e: the counters clear from a registered copy of the core reset,
  one flip-flop a lane beside the lane's clock gates. The reset synchronizer
  also drives the ports, so the port balance clocks it late, and its fanout
  into 32 gate enables and 1,024 clear selects missed setup by 51.3 ps. The
  counters now clear one cycle after the reset (specification, "Core reset alone"); no
  read can see it, since the core's ready flag is low from edge 2.
- Flow ec33ada: the tile's M5 straps every 16 rows instead of 8, and its
  placement density back to 0.10 above the utilization.
- Flow 0f70632: the shift hold step and the repair on the routed wires read
  the same mended Liberty as the placement checks (flow/scripts/timing_view.tcl),
  the APB clock nets are kept from the tree step's repair_design, and the
  shift step stops when an APB register trails the mean of scan_clk0 by more
  than 200 ps.
- Flow 1c7521f: at the top, the clock tree cells are kept out of the tree
  step's setup and hold repair.
- Flow b44a2b9 and a28d51b: the repair on the routed wires routes every net
  again from the guides, and is on for the top.

Why the top missed in shift
---------------------------

The shift hold step read the kit's sequential Liberty, in which a clock gate
held open by SE passes no rising edge. In a shift session 3,020 of the top's
3,178 scan_clk0 registers therefore had no clock, the 32 APB read data
registers among them, and the step's hold repair never saw the -254.6 ps
paths into them (it reported -293.8 to +15.4 ps on the registers it could
see). Read with the mended Liberty, the third route's tree at the clock tree
stage already put ``read_data[19]`` 278.6 ps behind the mean (sign-off: 288.1
on the routed top), so routing was not the cause.

The read data registers were that late because the tree step's repair_design
runs with ``apb_pclk`` removed, and it buffered the gated read clock as a data
net into three tiers (``load_slew7082`` and ``load_slew7083``). The tree
builder then built three nested trees, one for each tier, about 95 ps apart.

Why the top missed hold into the tiles
--------------------------------------

The spine stages missed hold into the tiles' ``fail_data`` pins by 62.1 ps at
SS. The tree step's setup repair ran after the tile balance and swapped the
core clock trunk (its mux and six buffers) to SLVT, which brought the top's
registers about 100 ps closer to the tile pins than the balance had set them.
Putting those seven cells back to RVT on the routed top took the miss to
-5.2 ps on one pin, with setup unchanged. The trunk is now kept out of the
repair.

The tile
--------

The tile's third route ended with 1,767 spacing markers between signal wires
on M3 and the M3 pads of the grid's M2-to-M5 via stacks, a quarter of its
7,308. Each stack's M3 pads cover four M3 tracks, and with M5 straps every
eight rows there was a stack on every rail that each strap crossed. The
stacks were halved. At global route of the third route's placement with the
new grid, M3 had 5.5% more capacity (274,888 against 260,536):

::

    grid       M5 pitch   M3 capacity   M3 usage   M5 usage
    before     2.16 um    260,536       74.4%      59.9%
    after      4.32 um    274,888       71.9%      54.6%

The tile's own build with both changes:

::

    tree step: setup -96.7 ps after the bounded repair, hold closed with 2,839 buffers,
               clock pin slew 54.4 ps at SS (21 buffers), shift hold +15.0 ps (6 cells)
    global route, no overflow: M2 66.6%, M3 71.9%, M4 51.8%, M5 52.5%, M6 21.6%

    [INFO DRT-0199]   Number of violations = 20597.   (pass 0, 23 min on 12 threads)
    [INFO DRT-0199]   Number of violations = 5638.    (pass 1, 31 min)
    [INFO DRT-0199]   Number of violations = 5050.    (pass 2, 29 min)

==========================  ============  ============
router markers              third route   this route
==========================  ============  ============
pass 0                      25,962        20,597
pass 1                      7,308         5,638
pass 2                      (stopped)     5,050
M3 spacing to the grid      1,767         758
==========================  ============  ============

The route still does not converge. What is left is mostly end-of-line
keep-out on M2 (1,065) and M3/M4 (417 each), and the picture
(then runs/pictures/bira_tile_route.png, since replaced by the fifth route's) shows the markers bunched in the middle of
the tile's west half while its north-west and south-west corners hold no
cells. The density target of 0.10 above the utilization leaves the corners
empty, and the even spread (0.04) did not help either, so the next step is to
find what packs the middle (the analyzers' flag arrays) rather than to move
the density again.

The tile's setup miss
---------------------

At the tree the tile read -96.7 ps again. The worst paths run from the input
stage's record through the comparisons against every entry and pivot of both
analyzers, a 24-way OR into the store decision and its write gating, to about
700 D pins an analyzer: 426 ps of logic, 295 ps of buffers and 104 ps of wire
on the worst path, and 73.5 ps of clock skew because the input stage is a port
register on a late branch. Making the comparisons a cycle earlier, in a compare
stage between the input stage and the dispatch, with a bypass for the one
record ahead that can change the store on the same edge, took the tile from
-49.3 to +173.2 ps at synthesis (OpenSTA at SS, no wires) for 3% more area,
and the latency from 9 to 10 cycles of the 12 allowed. The tile's bench passes
on it with the latency updated. It was tried in a scratch copy only and is not
in this build, since the tile's route had started; it is the next tile RTL
change. The reset into the analyzers' gate enables (-107.1 ps) and the engine
into the result stage (-101.3 ps) miss for other reasons and need changes of
their own.

The top
-------

The top was floorplanned and placed again against the routed tile's LEF
(whose obstructions differ from the third route's by up to 48 nm at the
edges) and built with the routed tile's views (insertion 478.8 ps at SS).
Its tree step (from the flow's logs):

::

    Clock slew: 133 buffers, worst clock pin 76.0 ps at SS, 58 pins over 55 ps
    Tile balance: top registers trail the tile pins by -0.6 ps more than the tiles' 478.8, 4 buffers
    Port balance: 559 port registers of clk, -23.9 to +23.4 ps about their mean, 23 buffers
    Clock tree cells kept out of the repair: 971
    setup after the bounded repair -14.6 ps; hold +10.0 ps after 4,771 hold buffers
    APB balance in shift: latest u_apb_regs/read_data[0] at +46.7 ps from the mean of 868.5 ps
    shift hold -367.9 ps -> +13.4 ps, 1,010 cells added; shift setup +36.6 ps

The APB read data registers are now 46.7 ps from the mean of scan_clk0 at the
tree (278.6 ps before). The clock pin slew at SS is worse than the third
route's tree step (76.0 against 54.9 ps), which the sign-off run will have to
show at TT.

Global route had no overflow (M3 27.5%). The first detailed route ran one
pass (5,865 markers). The repair on the routed wires then ran in both modes,
each routing every net again in two passes:

::

    func  before setup WNS -76.2 ps, TNS -25835.2 ps, hold WNS 7.9 ps
    func  after  setup WNS -23.1 ps, TNS -969.5 ps, hold WNS 5.5 ps     (106 cells; 6,101 then 724 markers)
    shift before setup WNS 93.0 ps, TNS 0.0 ps, hold WNS -88.6 ps
    shift after  setup WNS 13.0 ps, TNS 0.0 ps, hold WNS -1.5 ps       (99 cells; 6,018 then 713 markers)

These are the repair's own figures on its extraction at both corners, not
sign-off's. The top's detailed route after the repair ended with 713 markers,
against 5,517 for the third route's one pass.

Sign-off
--------

``signoff run signoff/bira_tile.toml -j 6 --record`` on the tile (50 minutes):
SIGNOFF OPEN, 20 checks passed, six open under their pending rows.

::

    OPEN  slack        setup/func/SS -0.14066 ns, reset_n to g_analyzer[0]...g_entry[2].u_data_gate.u_icg/ENA;
                       3031 of 10917 endpoints miss; hold passes in every mode (+6.3 ps)
    OPEN  clocks       port_skew/func/SS/clk 44.7 ps (at most 41.65), 7 of 119 port registers;
                       slew/TT 69.44 ps (at most 60), 5 of 5369 pins
    OPEN  electrical   slew/SS 12 pins over, worst u_engine/place7042/A 0.3513 ns (at most 0.32)
    OPEN  routing      the router's markers; lvs 279 shorts
    OPEN  drc          10 rules at the markers, M4.S.2 (89), M4.AUX.3 (68), M4.S.1 (52), V4.S.1-2-3 (41), ...
    PASS  power 3.284 mW (TT, workload), ir 0.133% VDD and 0.164% VSS (at most 0.6)
    PASS  mutants, bench, coverage, gatesim, equiv, crossings and the rest

========================  ==================  ===================
tile figure               third route         fourth route
========================  ==================  ===================
setup, func SS            -126.8 ps (3,054)   -140.7 ps (3,031)
hold, worst of all modes  +4.6 ps             +6.3 ps
clock pin slew, TT        73.8 ps (37 pins)   69.4 ps (5 pins)
port skew, SS             41.6 ps             44.7 ps (7 of 119)
slew over 0.32 ns, SS     18 pins             12 pins
router markers            7,308               5,050
LVS shorts                299                 279
power, workload           3.296 mW            3.284 mW
IR drop                   0.127%              0.164%
========================  ==================  ===================

The worst setup path moved from the input stage to the analyzers' reset into
their data gates' enables, one of the groups that the compare stage above
does not touch.

The top's sign-off run
----------------------

The top's GDS was written from the repaired route in the following pass, and
``signoff run signoff/bira_top.toml -j 8 --record`` ran on it (77 minutes):
SIGNOFF FAIL, 19 checks passed. Its RTL checks (bench, coverage, mutants, the
RTL comparison) read the working copy, which then held the tile's compare
stage (RTL ab65486, latency 10 cycles) but not yet the counters' change that
followed during the run; its layout is the fourth route's (RTL 4ea926e).

::

    FAIL  power, ir    both pass, and fail only on their stale pending rows:
                       35.949 mW (workload), IR drop 0.374% VDD, 0.352% VSS (at most 1.8)
    FAIL  electrical   capacitance: u_counters/_8968_/Y 24.0 fF (at most 23.04), every mode and corner
    OPEN  slack        setup/func/SS -37.2 ps, u_counters/core_ready to the counters' gate enables
                       (137 of 6,671 endpoints, -1.164 ns in all); hold met in every mode and
                       corner, worst +3.8 ps (shift SS, u_counters/holding[12] to the APB read data)
    OPEN  clocks       port skew 42.6 ps SS, 42.0 TT, 42.3 FF (at most 41.65; 7 or 8 of 555);
                       clock pin slew 67.85 ps at TT on 5 of 3,186 pins (counters' result registers)
    OPEN  routing      21,135 markers: Min_Area M2 16,955, M3 839, M4 1,347; Corner_Spacing M3 824; ...
    OPEN  drc          V1.M2.EN.2 15,495, M3.S.6 665, M2.S.6 108, M4.S.2 94, M4.AUX.3 86, ...
    OPEN  lvs          25 shorts; one M2 shape missing from the GDS
    OPEN  macros       the tile masters differ from the fourth route's LEF in 12 obstructions
    OPEN  levels       the tile's own run is OPEN and its RTL changed since
    PASS  bench (20 of 20), coverage (100% lines and branches), mutants (90%, control 85%),
          gatesim, equiv, rtl, crossings, sdc, constrained, exceptions, corners, grid, ...

Every hold miss of the third route is gone: the spine into the tiles' inputs
(-62.1 ps) and the chain paths into the APB read data in shift (-254.6 ps)
now pass, with the mended Liberty in the shift step and the clock tree kept
out of the repair. Setup moved from the reset synchronizer (-51.3 ps) to the
served clear: ``core_ready``, the request toggles and ``apb_running`` reach
the 32 counter gate enables within the cycle. The clear is now registered in
each lane's zero flop (RTL, specification "Counter reads across the clock
domains"), which the top's next build will carry.

The router's markers rose from 713 in the repair's own count to 21,135 in
sign-off, almost all minimum-area and V1 enclosure on M2. The repair wrote its
database after its closing ``extract_parasitics``, which drops the router's
patches; the tile, which has no repair on its routed wires, shows none. The
script now writes the database before that extraction, and copies its input
unchanged when no cell changed (flow/scripts/route_repair.tcl); that also
waits for the top's next build.

The ``macros`` item traced the tile masters of the top's database to its
synthesized database: the top was rebuilt from its floorplan, and its
``1_synth.odb`` (written at 09:45 that day) held the tile LEF of that time,
so the fourth route's LEF (written at 11:17) never reached it. The top's synthesis runs again
whenever the tile's LEF changes, unless make is told with ``-o`` to keep it,
as it was here.

With the random-fill shift workload, ``signoff run signoff/bira_top.toml
--only power,ir -D workload=shift -D power_mode=shift`` ran on the same
layout; the tile's own shift run is the third route's, so the tile's share is
an estimate there (the command says so).

With the random-fill shift workload the top read 4.916 mW and an IR drop of
0.123% (``--only power,ir -D workload=shift -D power_mode=shift``). The
tile's own shift run is the third route's and its RTL has changed since, so
the command counted the tiles only with what their Liberty states, and says
that both figures are estimates. The tile's shift workload was not run on the
fourth route.

The project's own scripts on these layouts:

::

    scripts/scan_sim.py       18 of 18 chains pass, 8,061 vectors (make scan-sim)
    scripts/check_slvt.py     SLVT 4.22% of the cells, tile and top with tiles (limit 32%)
    scripts/flat_timing.sh    both final netlists and the sign-off runs' SPEF of each level

    flat timing (ps)     setup SS   hold SS   setup FF   hold FF
    func                 -140.8     -9.9      +149.6     +1.7
    shift                -70.4      -19.0     +189.5     +3.6
    capture              -70.4      -19.0     +189.5     +3.6

The func setup miss is the tile's own (-140.8 in every copy, as in the tile's
run), and the top's own paths read -39.5 ps against sign-off's -37.2. Flat,
the hold through the tile ports misses where the top's run, with the tiles'
views, passed: -9.9 ps from the spine into ``u_tile3``'s input stage in func,
and -19.0 ps from ``u_test_ctrl``'s tile reset into ``u_tile4``'s reset
register in the test modes. The closing notes of the command say that hold
inside a block reads 4 to 6 ps worse flat than alone, and here the gap is
larger, so the top's next build needs more hold margin on the paths into the
tiles. The -70.4 ps in shift and capture is from ``apb_paddr`` to the APB
decode registers, which sign-off read at +2.6 ps. The constraints place the
APB budget at the mean arrival of scan_clk0, and flat, that mean takes in the
group-0 tiles' registers (``u_tile4``'s launch is 782 ps, about 120 ps later than
the top's registers), so the input arrives later than the budget intends. It
is a limit of how flat timing reads the port budget, and was left as it is.

The STIL was written again from the new placement's chain reports and did not
change (1,593 flip-flops in each top chain).
