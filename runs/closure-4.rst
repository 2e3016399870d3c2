Closure from a clean checkout: the interleaved regions
======================================================

A region that opened on the record right after another region's end waited a
cycle while every other analyzer was open. The record of the last fail was
stored at edge ``t`` and the engine copied its analyzer at ``t + 1``, but the
dispatch counted an analyzer as free only once neither open nor closed, so the
new region's first record was stored at ``t + 2``. Since 25fc2f3 an analyzer
that the engine copies at an edge is free for a record stored at that edge.
The analyzer then decides that record against an empty store, writes only its
first entry and pivot (every gate is open on a clear), and masks the
registered matches of the record that enters the compare stage on that edge,
which were taken against the region being copied out. This record follows
the fourth ``make`` run from a clean clone that the change needs, with the
other changes that went into the same layout.

The stream and the rate
-----------------------

A stream of one record a cycle on one tile, ``res_ready`` high, with two
regions of four records open in rotation and each new region on the record
after an end (A1 B1 A2 B2 C1 A3 C2 A4 D1 ...), measured over 600 cycles in a
probe bench of the tile alone (Icarus, outside the repository):

================================  ==============  ============
stream                            before 25fc2f3  at 25fc2f3
================================  ==============  ============
``REGIONS = 2``, regions of 4     481 records     600 records
``REGIONS = 3``, regions of 6     515 records     600 records
``REGIONS = 1``, regions of 10    2,781 of 3,000  3,000 of 3,000
to 16 in a row, 3,000 cycles
================================  ==============  ============

The testbench's ``stalls`` test now plays this stream as the case
``turnover`` on lane 0 of the top and checks 600 records in 600 cycles and no
stall (14c8255). Built on the RTL before 25fc2f3 it fails with 480 records
in 600 cycles, 167 stall cycles and the ``interleave`` case's stalls twice
the specification's count. On 25fc2f3 it passes, and the rule 4 prediction,
now taking an analyzer as free at its copy edge, equals the measured stalls
of ``interleave`` on every lane (4 of 4 on lane 0, where the old prediction
said 8).

With one analyzer a lane whose regions follow one another now keeps the
full rate too (last row), which the run record "Choosing REGIONS" had found
at 8.92 records/ns. ``REGIONS`` stays 2, since one analyzer skips every
region that opens while another is open.

The sign-off mutant run on 25fc2f3 (``--only mutants``, 4 jobs, 1,051 s)
passed and listed one new survivor, a stuck-at-1 bit of the new mask in
``row_match`` (entry 17 of tile 1's analyzer 0). A wipe leaves the line
counts of the entries it does not write, so a stale match with such an entry
reads its old count, and the record is dropped as row-full when that entry's
row held four fails. The ``directed`` case now ends on every lane with a
region of 24 stored fails on six full lines in each analyzer in turn, then a
record on one full row and one full column, either right after a new region
opened at the copy edge or after the analyzer was only cleared (413ec7e).
Built with the mask's bit 17 forced to 1 in every analyzer, ``directed``
fails on all eight lanes, and with any one of the 60 mask bits of entries
and pivots forced to 1 it fails too, where the old cases let 24 of them pass.
The sign-off mutant run on 413ec7e caught the survivor in ``directed`` and
left the four known ones (a counter bit past the count run's reach, the
acknowledge synchronizer and two row count bits, each with its proof or
count run), 28 of 30 and 18 of 20 caught. The row count proof (scripts/prove_row_count.py) had assumed
that no analyzer is selected and cleared at one edge, which is no longer so:
its lemma failed on the new dispatch. The proof now drops that assumption,
lets a clear override the row-full flag and the full store in its cut
decision as the analyzer does, and carries the ``renewed`` flag in its probe.
It reads 354 of 354 store invariants, both row count survivors equal and the
every-entry control failing, as before.

The other changes in this layout
--------------------------------

* The acknowledge toggle's crossing to ``apb_pclk`` is bounded to 400 ps
  (``set_max_delay`` in the functional constraints), so that the cleared
  toggle reaches its synchronizer at least 400 ps before the ready flag after
  a core reset, less the skew of their launching flops. See "The bound on the
  acknowledge" below.
* The unread-input allowance of the top's sign-off names ``apb_pwdata[1]``
  to ``[31]`` and ``apb_pstrb[1]`` to ``[3]`` only, since bit 0 of each
  feeds CLEAR.
* ``make signoff-tile`` and ``make signoff-top`` fail unless both workloads
  read SIGNOFF PASS. With a stand-in ``signoff`` on PATH that printed PASS
  or FAIL, both targets exited 2 when either run failed and 0 when both
  passed.
* The top's M5 cell straps are every 16 rows, as in the tile, whose router
  had found a quarter of its markers at the via stacks of 8-row straps.
* The top's ECO judges its port registers against the mean of all of clk's
  registers, as sign-off counts port skew, and moves those later than
  35 ps one clock buffer up (``BIRA_ECO_PORT_LATE``), and it no longer
  balances them about their own mean: the third clean run's routed top had
  them 33 ps after that mean on average and 43.1 ps at worst (41.65
  allowed). Balancing them to that mean after the tree, and moving late ones
  on the global routes, were tried in this run and taken out again (below).
* The STIL protocol was written again: each analyzer holds one more flop, so
  each tile chain is 2,839 flops long.

The tile
--------

The clean clone at 25fc2f3 was moved forward (``git pull``) during the
tile's placement to take the flow changes above before its tree step. The
tile synthesized to 35,682 cells (analyzers 5,890 each, engine 20,567,
dispatch 223). The tree step balanced 48 gates with 49 buffers and the 119
port registers to -1.9 to +14.6 ps about the mean of all registers, and its
repair reached +3.1 ps of setup at SS with 3,120 hold buffers. On the
global routes::

    Global route balance, before: setup WNS -33.8 ps, TNS -440.7 ps, hold WNS 1.5 ps
    Gate balance: 185 gates of clk, 10 delayed by 10 buffers, gated groups -53.2 to +24.5 ps about the mean of all registers
    Global route balance, balanced: setup WNS -38.3 ps, TNS -314.9 ps, hold WNS -1.4 ps
    [INFO RSZ-0094] Found 1191 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 285 hold buffers.
    Global route balance, repaired: setup WNS 24.0 ps, TNS 0.0 ps, hold WNS 15.0 ps

The repair reached +24.0 ps of the 35 asked, where the third clean run had
reached +30.8 ps from -15.6 ps.

Detailed route took 2 h 3 min on 8 threads (peak memory 16.9 GB), in nine
passes: 14,696, 4,746, 4,204, 266, 46, 10, 10, 3, 3 and 0 markers. The ECO
round read, on the route's own extraction::

    func  before setup WNS 13.8 ps, TNS 0.0 ps, hold WNS 9.4 ps, 0 slew and 0 capacitance misses
    ECO status, func: clean changed 0 setup 13.8 hold 9.4 slew 0 capacitance 0 markers 0 port 12.7
    ECO: func is clean, nothing to repair

so 10.2 ps of setup were lost from global to detailed route (23.4 ps in the
third clean run). The routed tile is runs/pictures/bira_tile_route.png, the
flow's final report picture of this run.

The tile's sign-off runs of the make run were stopped with it (see below).
Two whole runs on the same build, by hand with ``--record`` and their own
folders, 3 jobs each, side by side, read::

    SIGNOFF PASS bira_tile-workload: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bira_tile-shift: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

=====================  ===============  ===============
figure                 workload         shift
=====================  ===============  ===============
power                  3.816 mW         9.031 mW
IR drop                0.228%           0.116%
setup / hold slack     +13.8 / +9.4 ps  +13.8 / +9.4 ps
port skew (SS)         13.4 ps          13.4 ps
clock pin slew (TT)    57.8 ps          57.8 ps
cell area              5,697.2 um2      5,697.2 um2
wire length            349,635 um       349,635 um
=====================  ===============  ===============

They wrote the tile's rows of runs/signoff.csv (power 3.706 to 3.816 mW and
8.920 to 9.031 mW, 36,272 to 35,682 synthesized cells, 34,813 to 34,825
timed endpoints).

The bound on the acknowledge
----------------------------

The make run went on to the top, whose tree step ended at -1,047 ps of setup
and whose global routes read -1,350.9 ps (TNS -1,386 ns). The worst path ran
from ``fail_valid[7]`` to ``u_counters/fail_event[7]``, held to 400 ps::

    400.00  400.00   max_delay
    -41.81  358.19   library setup time
                    -1000.86   slack (VIOLATED)

The bound had been written as ``-to`` the D pin of the synchronizer's first
flop, and the synthesis stage's constraints held it. The floorplan's scan
swap (flow/scripts/scan_swap.tcl) destroys every flop and creates its scan
twin under the same name, and the timer dropped the destroyed pin from the
exception, which the floorplan then wrote back as::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {clk}] 400.0000

a bound of 400 ps on every path that starts at clk, which placement and the
tree's repair then worked against. The run was stopped there. A bound
``-through`` the toggle's net, which the swap keeps, crashed the timer
(signal 11 in ``sta::ExceptionThru::matches``). The bound is now set only
once the synchronizer is a scan flop (abd4c18): synthesis and the floorplan
see no bound, and the stages from the tree on, which read the constraints
again, and sign-off do. On the placed top the bound reads 274.8 ps of slack
and ``fail_event[7]`` is back at +395.1 ps (TT, placement wires). The top
was started again from its synthesis on the same tile.

The top
-------

Started again at abd4c18, the top placed with a legalizer displacement of
26,002 um (HPWL +2%). The tree step balanced the top's registers to 4.9 ps
of the tiles' 464.8 ps insertion and its 559 port registers to -14.4 to
+14.4 ps about the mean of all of clk's registers (46 buffers, 15 branches,
24 gates moved up the tree); its repair ended at -5.3 ps of setup and
-70.6 ps of hold (157 hold buffers, at a counters' scan input).

On the global routes the port registers' moves of ``BIRA_GRT_PORT_LATE``
(30 clock pins, latest port register +19.8 ps) left the resizer's
parasitics inconsistent, and the repair after them stopped::

    [ERROR EST-0104] inconsistent parasitics state

The moves were taken out of the top's settings (90fa868) and the global route
step run again. grt_balance.tcl keeps them for a level that sets the
variable, since a change to it would build the tile's route again, and no
level sets it now. The step then read:

=================================================  ==========  ==========
global route                                       setup SS    hold FF
=================================================  ==========  ==========
both corners, before repair                        -117.4 ps   -16.0 ps
after grt_balance.tcl's repair (both corners)      -22.3 ps    -21.7 ps
after the repair at FF alone                       n/a         +14.1 ps
shift, after the repair at FF alone                n/a         +15.0 ps
after the repair at SS alone (margin 50)           +6.9 ps     n/a
=================================================  ==========  ==========

The shift repair at FF added 182 hold buffers and 4 ahead of tile scan
inputs (worst ``u_tile7/scan_in[1]`` at +30.4 ps), and the repair at SS
alone stopped short of its margin (RSZ-0062).

The third clean run had reached +38.2 ps there from -1.2 ps. A timing
session of the final global routes at SS with the flow's constraints
(outside make) read the port registers -20.5 to +26.9 ps about the mean of
all registers, and its worst paths were the lanes' input budgets, from
``fail_valid[0]`` to ``u_lane_pipe0/u_port_stage/write_select`` at -48.0 ps
and the valid flags of the port stages of lanes 0, 1, 2 and 6 at -30 to
-46 ps. The acknowledge bound read +145.2 ps there.

The +6.9 ps of the repair at SS was undone by the shift repair at FF that
follows it (182 hold buffers). With a second repair at SS after the shift
repairs (a trial of the step's order, not committed), the second repair
started from the same -48.0 ps and stopped at -23.3 ps (RSZ-0062), and the
routes then read function hold -5.4 ps at FF and shift hold +2.7 ps at FF.
The lanes' input paths carry both bounds. ``fail_valid[0]`` reaches its port
stage through 21 hold buffers, five of them added on the global routes. In
shift at FF the input delay counts from ``u_result_buffer2/u_stage/data1[0]``
(clock at 361.8 ps, the register nearest the mean of scan_clk0's
registers), and the port stage's clock arrives at 506.8 ps, after the
port balance's buffers and a resizer repeater on the clock wire::

    92.67  396.36 ^ max_length18797/Y (BUFx12f_ASAP7_75t_SL)
    88.68  485.04 ^ tile_balance_port_4318910/Y (BUFx4_ASAP7_75t_R)
    20.81  505.85 ^ tile_balance_branch_618896/Y (BUFx8_ASAP7_75t_R)
               2.74   slack (MET)

so shift hold asks for about 150 ps of path delay, while in function at SS
the same port stage captures at the mean of all registers, about 30 ps
earlier than on the third clean run, and the budget no longer holds it. The
trial was stopped and the step's order left as it was.

The lanes' port stages need a clock that gives their input paths room for
both bounds: later in function than the mean of all registers, or less late
in shift than the port balance's branches put them.

Port registers about their own mean again
-----------------------------------------

The tree step was run once more with the port registers balanced about
their own mean, as in the third clean run, and the ECO's move of port
registers later than 35 ps kept (the commit of this record). The tree put
them at -25.0 to +11.0 ps about their mean with 21 buffers and no branch,
and its repair ended at +2.3 ps of setup and +11.9 ps of hold. On the global
routes:

=================================================  ==========  ==========
global route                                       setup SS    hold FF
=================================================  ==========  ==========
both corners, before repair                        -41.8 ps    +3.8 ps
after grt_balance.tcl's repair (both corners)      +18.5 ps    +14.9 ps
after the repair at FF alone                       n/a         +15.0 ps
after the repair at SS alone (margin 50)           +24.2 ps    n/a
shift, after the repair at FF alone                n/a         +15.0 ps
=================================================  ==========  ==========

The shift repair at FF added 11 hold buffers and 3 ahead of tile scan
inputs, and a timing session of the final routes read function setup
+24.2 ps at SS and shift hold +15.0 ps at FF, so the shift repair no longer
undoes the function repair. The port registers lay -1.5 to +44.4 ps from
the mean of all registers at SS, their mean +30.7 ps, and 192 of the 559
beyond the 35 ps at which the ECO moves them (41.65 ps allowed). On the
third clean run detailed routing moved their mean 11 ps later. The ECO's
moves will take those registers one clock buffer earlier, and their input
budgets with them, which no run has measured yet.

Detailed routing started from these routes (babc1eb).

The top routed, and its port registers on SLVT clock cells
-----------------------------------------------------------

The top's detailed route, started again from the global routes above in
the same clone (7b9ecc6, 8 threads), ended at no marker after five passes
(7,040, 1,175, 982, 98 and 0 markers) in 1 h 6 min. The ECO's extraction
of the routed top then read, with both corners loaded::

    ECO status, func: open changed 0 setup 2.3 hold 1.3 slew 0 capacitance 0 markers 0 port 51.4

so detailed routing kept setup and hold but moved the port registers later
again. A timing session of the same database and extraction at SS alone
(outside make) grouped them by the clock gate and leaf buffer above them,
against the mean of all of clk's registers:

=============================================  =========  ================
port registers                                 registers  from the mean
=============================================  =========  ================
result output stage (16 leaf groups)           134        +46.0 to +51.4 ps
port stages of lanes 0 and 1                   96         +39.0 to +43.9 ps
port stages of lanes 2, 6 and 7                144        +32.8 to +37.4 ps
port stages of lanes 3, 4 and 5                144        +27.5 to +30.7 ps
ungated, behind the tree balance's buffers     38         +17.8 to +44.9 ps
counter bits behind the counters' gates        2          +40.1 and +43.1 ps
a result buffer's register                     1          -22.5 ps
=============================================  =========  ================

369 of the 559 lay beyond 35 ps, and every gated group hangs on a gate
whose clock arrives 69 to 82 ps before the mean, through a first buffer and
a leaf buffer of about 36 and 40 ps. The ECO's ``port_late`` moved 365 clock
pins from the leaf buffers onto the first buffers, which then drove up to 67
registers each, and stopped the make run::

    Port late: 365 clock pins moved, latest port register +44.5 ps from the mean of all registers
    Error: route_eco.tcl, 247 port_late: a port register still lies 44.5 ps after the mean

A move one gate up the tree would take the gated groups 65 to 100 ps
earlier, past the window on the other side. The clock cells above the late
registers went instead from RVT to SLVT, whose cells in the kit have the
same footprint and pins as the RVT cells (only the threshold implant
layers differ), so the routed wires stand: flow/scripts/port_vt.tcl, a
session of its own ahead of the ECO rounds, on the routed database and the
ECO extract step's parasitics (040639e). Its first form changed a cell only
if every register below it was a port register. It changed 46 cells and
left two counter bits at +42.6 and +45.5 ps, whose gated groups hold the
counters' other bits; ``port_late`` moved their two clock pins, and the
ECO's incremental global route stopped on them::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Since c48b424 a buffer below a clock gate may change too. The step then
read::

    Port Vt: round 0, 369 port registers beyond 35.0 ps of the mean of all registers, 43 cells to SLVT
    Port Vt: round 1, 66 port registers beyond 35.0 ps of the mean of all registers, 3 cells to SLVT
    Port Vt: round 2, 4 port registers beyond 35.0 ps of the mean of all registers, 2 cells to SLVT
    Port Vt: round 3, 0 port registers beyond 35.0 ps of the mean of all registers, 0 cells to SLVT
    Port Vt: 48 cells to SLVT, port registers -19.9 to +34.0 ps about the mean of all registers, 0 beyond 35.0 ps
    Port Vt: after, setup -1.1 ps, hold 3.2 ps

The 48 cells are 40 BUFx8 (the leaf buffers of the output stage and of five
lanes' port stages, the output stage's two first buffers and two counter
leaves) and 8 of the tree balance's BUFx4; no clock gate changed. The
worst setup path, now into the output stage (``data1[9]``), went from +2.3
to -1.1 ps. The ECO rounds then read:

=========================  ========  ========  =======  =====================================================================
ECO step                   setup     hold      port     changes
=========================  ========  ========  =======  =====================================================================
round 1, function, before  -1.1 ps   +3.2 ps   34.0 ps  n/a
round 1, function, after   +7.4 ps   +14.7 ps  33.8 ps  139 hold buffers, 1 cell resized; 280 nets routed again, to no marker
round 1, shift, before     +99.2 ps  -0.3 ps   n/a      n/a
round 1, shift, after      +98.7 ps  +14.7 ps  n/a      5 hold buffers; 10 nets routed again, 123 markers after 20 passes
round 1, shift, route on   +99.2 ps  +14.8 ps  n/a      six passes (212, 212, 212, 1, 1 and 0 markers)
round 2, function          +7.5 ps   +14.7 ps  33.9 ps  clean, nothing changed
round 2, shift             +99.2 ps  +14.8 ps  n/a      clean, nothing changed
=========================  ========  ========  =======  =====================================================================

(port: the latest port register from the mean of all registers; the ECO's
own extraction with both corners loaded.) The 123 markers after the shift
repair's route were 122 metal spacing markers and one short, most between
gated clock nets and the rails in the south band; the route step after it
cleared them in six passes. The final report and GDS followed. The routed
top is runs/pictures/bira_top_route.png, the flow's final report picture of
this run.

The top's sign-off runs
-----------------------

Two whole runs of the command on this build, by hand with ``--record`` and
their own output folders (6 jobs each, side by side, the shift run from a
second clone of the same commit over the same build), wrote the top's rows
of runs/signoff.csv:

====================  ===================  ===================
figure                bira_top-workload    bira_top-shift
====================  ===================  ===================
verdict               SIGNOFF PASS         SIGNOFF PASS
power                 40.567 mW            78.450 mW
IR drop               0.490%               0.599%
setup, every mode     +7.5 ps (func, SS)   same
hold, every mode      +14.8 ps (FF)        same
port skew of clk      32.4 ps (SS)         same
clock pin slew, TT    40.3 ps              40.3 ps
die                   92,384 um2           92,384 um2
placed cells          22,644               22,644
====================  ===================  ===================

In both, ``record`` does not apply (the runs wrote the record), and ``lock``,
``frozen``, ``antenna``, ``rebuilt`` and ``faults`` do not apply to the
top. The port skew of clk is 32.4 ps at SS and 34.3 ps at FF against 41.65
ps; the clocks check's port window read, at SS::

    port_skew/func/SS/clk: 0.032376 ns (at most 0.04165), u_counters/fail_event[4]$_SDFF_PN0_/CLK at 0.8131, mean 0.7807; 0 of 555 port registers over

The acknowledge toggle's 400 ps bound is the first path of the sign-off's
setup report at each corner of the functional mode
(timing/func/CORNER/setup.rpt, path group "path delay"); at SS::

    Startpoint: u_counters/ack_toggle$_SDFFCE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_apb_regs/u_ack_sync/stage1$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by apb_pclk)
                                        0.2043   data arrival time
                              0.4000    0.4000   max_delay
                             -0.0311    0.3689   library setup time
                                        0.1646   slack (MET)

and +244.5 ps at TT and +286.0 ps at FF.

The tile's two sign-off runs were repeated on the same tile build exactly as
``make signoff-tile`` runs them (no ``--record``, 4 jobs, default output
folders), against the tile rows that the recording runs had written: both
read SIGNOFF PASS, ``record`` 19 of 19 in each.

With those four runs in build/signoff, three of the project's scripts were
run by hand on them: ``make ir-budget`` (PASS; the highest rail 0.893% at
1.25 times the power, shift VDD, against 3%), ``make slvt`` (PASS; 1.50% in
the tile, 2.20% in the top with its tiles, against 32%) and ``make bumps``
(PASS; 4 by 10 bumps, 8 to 12 feed points each). On the routed netlists of
this build, ``make scan-sim`` passed (18 of 18 chains at a 5 ns shift vector,
8,527 vectors), tests/scan/wrong_offset.sh passed (the simulation fails on
exactly the 14 chains forced a vector ahead) and scripts/fourstate.sh passed.
scripts/flat_timing.sh (4 jobs) was stopped unfinished after 40 minutes, when
the time for this record ran out; flat timing has not been read on these
layouts.

``make signoff`` itself had not run as one run on these layouts when the
runs above were made (the next section has that run): its make
run had stopped at ``port_late``, and the top's stages after it ran as
``make place-top final-top`` and ``make views`` in the same clone (the views'
checks passed at both levels). The STIL written from this build's chain
reports equals the committed one.

``make signoff`` as one run
---------------------------

``make signoff`` (scripts/signoff.sh at 2cb6b27, ``SIGNOFF_JOBS=6``,
``NUM_CORES=8``, an empty ``HOME``) ran to its end in the clone of this
build, on 15 cores, in 2 h 20 min. Its layout steps found the tile, the top
and both levels' views up to date by their content stamps (0 s each), so it
signed the layouts that the make runs above had built; it did not rebuild
them. The tile's two sign-off runs went side by side (the script ran them
one after the other until 2cb6b27), then the top's two. Each step's status,
from build/signoff_all::

    PASS tile (0 s)
    PASS top (0 s)
    PASS views (0 s)
    PASS stil (1 s)
    PASS signoff_tile_shift (2402 s)
    PASS signoff_tile (2450 s)
    PASS signoff_top (3587 s)
    PASS signoff_top_shift (3656 s)
    PASS ir_budget (4 s)
    PASS bumps (1 s)
    PASS flat_timing (2005 s)
    PASS scan_sim (245 s)
    PASS scan_sim_offset (26 s)
    PASS fourstate (112 s)
    PASS slvt (1 s)
    signoff: 15 passed, 0 failed

The four sign-off runs' last lines::

    SIGNOFF PASS bira_tile-workload: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bira_tile-shift: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bira_top-workload: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS bira_top-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` passed 19 of 19 items in each tile run and 20 of 20 in each top
run, so every figure that runs/signoff.csv holds from the recording runs came
out the same. The IR budget read 0.893% at 1.25 times the power on the worst
rail (shift VDD: 0.116% in the tile, 0.599% at the top), the SLVT share 1.50%
in the tile and 2.20% in the top with its tiles, the scan simulation 18 of 18
chains, its wrong-offset case 4 of 18 (failing on exactly the 14 chains
forced a vector ahead), and the STIL written from the chain reports equals
the committed one.

The hand-off views that ``make views`` had written on these layouts (which
``make signoff`` found up to date) printed in their checks, among others::

    VIEWS PASS bira_tile check_lef: LEF 84.510 x 109.890 um, 101 signal pins equal the netlist's 101 ports; 40384 instances, 0 macros, no physical-only cell
    VIEWS PASS bira_tile check_liberty: three corners, 103 pins, 262 arcs each, clk insertion slow 464.76492 typical 325.60895 fast 247.08339 ps
    VIEWS PASS bira_tile check_timing: func: SPEF annotates every driver with a load (336 without one); slacks as with the committed SDC (slow setup 13.76 hold 30.48, typical setup 186.77 hold 19.90, fast setup 264.08 hold 9.40 ps)
    VIEWS PASS bira_top check_lef: LEF 193.860 x 476.550 um, 411 signal pins equal the netlist's 411 ports; 22652 instances, 8 macros, no physical-only cell
    VIEWS PASS bira_top check_liberty: three corners, 413 pins, 1235 arcs each, clk insertion slow 841.08148 typical 626.45410 fast 501.29074 ps
    VIEWS PASS bira_top check_timing: func: SPEF annotates every driver with a load (298 without one); slacks as with the committed SDC (slow setup 7.46 hold 35.29, typical setup 124.95 hold 23.12, fast setup 185.02 hold 14.83 ps)

Flat timing (six sta sessions side by side, 2,005 s), in ps::

    mode     corner  setup_wns  setup_tns   hold_wns   hold_tns setup_ports  hold_ports  verdict
    func     slow          7.5        0.0       30.5        0.0         9.8        60.5  PASS
    func     fast        181.6        0.0        9.3        0.0       181.6        27.1  PASS
    shift    slow         82.2        0.0        0.5        0.0        82.2        21.3  PASS
    shift    fast        256.0        0.0        0.7        0.0       256.0         0.7  PASS
    capture  slow         82.2        0.0        0.5        0.0        82.2        21.3  PASS
    capture  fast        256.0        0.0        0.7        0.0       256.0         0.7  PASS

The func and shift rows equal those of the by-hand run that was stopped
above. The thinnest margins are in shift: hold +0.5 ps at SS from
``u_lane_pipe4/u_spine_stage/valid1`` into ``u_tile4/u_input_stage.main_valid``
(scan_clk0), and +0.7 ps at FF from ``scan_in[2]`` into the head of a chain of
``u_tile1``. Both cross the tile's edge, where neither level's own sign-off
sees the whole path. They are met, with nothing to spare for a later change
at either level.

A ``make signoff`` from an empty build, which also rebuilds both levels, was
started in a new clone at 2e031ed (8 threads, ``SIGNOFF_JOBS=6``, an empty
``HOME``). Its stages up to the tile's clock tree repeated the fourth run's
exactly (every log figure equal). The tile's global route after its repair
did not: its guides differ in a few nets (312,928 pin vias against 312,929,
3D usage 1,916,319 against 1,916,315), so its detailed route differs from the
first pass on (19,395 markers against 18,839). It routed to no marker in
1 h 50 min, and its ECO round found it clean and changed nothing (setup
+12.3 ps, hold +10.1 ps, port 13.4 ps, against +13.8, +9.4 and 12.7 ps in
the fourth run). The tile step took 8,562 s. Its two sign-off runs, side by
side beside the top's build, read::

    SIGNOFF PASS bira_tile-workload: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bira_tile-shift: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

with ``record`` 19 of 19 in each (3.815 mW and 9.030 mW, IR 0.228% and
0.115%, setup +12.3 ps, hold +10.1 ps, port skew 13.8 ps). The top's stages
ran up to its detailed route, which was under way when this record was
written and was then stopped unfinished. Because global routing did not
repeat, this run's layouts are new ones and are judged on their own; the
fourth run's sign-off does not stand for them. This run, resumed, is the one
that the requirements count (signoff/pending, ``make_signoff``).
