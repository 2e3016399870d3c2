ECO routes of both levels
=========================

Both levels keep their routes of the record "ECO of the tile, sixth route of
the top" (tile: sixth route on RTL 9f40ffe, whose tile modules equal those of
70d15be; top: sixth route on RTL 70d15be). This pass finished the tile's ECO,
whose route had stopped at 1,196 markers, and gave the top a second ECO round.
The flow changed in two places (commit 51058c6):

- ``route_eco.tcl`` has a third step, ``BIRA_ECO_STEP = route``. When the
  repair's route left markers, it reads the repaired database and runs the
  router again, up to ``BIRA_ECO_ROUTE_END_ITERATION`` passes (20 at both
  levels), then fills, writes and extracts. The repair's own route now also
  runs that many passes. On a routed database the router's first three passes
  route only the nets without wires, and the later ones rip up nets at
  markers. The tile's ``DETAILED_ROUTE_END_ITERATION = 3`` had stopped its
  ECO after the first pass of the second kind.
- The ECO and ``route_repair.tcl`` now apply ``DONT_USE_CELLS``, which
  ``read_db`` leaves out. Without it, the top's first ECO buffered a long wire
  of lane 3's result counter gate enable with an HB1xp67 hold cell (108 ps at
  SS). That was the top's -16.1 ps endpoint. The 5_4 database before that ECO
  has no such instance.

The tile
--------

The route step ran on the ECO's repaired database (``build/flow_eco``, 8
threads, 77 minutes). Its first three passes routed nothing and took 17, 16
and 10 minutes. The marker count, as the router counts it on reading the
database, stayed at 641. The later passes rip up nets at markers:

=====  ========  =========
pass   markers   minutes
=====  ========  =========
0      641       17
1      641       16
2      641       10
3      56        11
4      12        5
5      10        1
6      10        1
7      0         12
=====  ========  =========

Most of the ECO's markers had been spacing markers between the clock gates'
root nets and the supply rails on M1 and M2 (1,114 of 1,196, on 543 nets).
The ECO's extraction after the route (``5_route_eco.rpt``):

::

    func  before setup WNS -33.2 ps, TNS -2013.7 ps, hold WNS 5.3 ps, 18 slew and 0 capacitance misses
    func  after  setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 4.4 ps, 0 slew and 0 capacitance misses
    func  route  1196 markers before, 0 after
    func  routed setup WNS 4.7 ps, TNS 0.0 ps, hold WNS 4.2 ps, 0 slew and 0 capacitance misses

Final report, GDS and one view a corner (slow, typical, fast, each in a
session of its own, from ``constraints/bira_tile/abstract.sdc``) took 4
minutes. The results were copied over ``build/flow/bira_tile``.

``signoff run signoff/bira_tile.toml -j 14 --record`` (19 minutes): SIGNOFF
OPEN, 25 checks passed. A first run on the same database (-j 7) failed only
on the pending rows ``bira_tile:slack``, ``electrical``, ``routing``, ``lvs``
and ``drc``, under which nothing failed any more, so they and the row of the
tile's route were removed before this run.

::

    OPEN  clocks       port_skew/func/SS/clk: 42.6 ps (at most 41.65),
                       u_input_stage.skid_valid at 450.9 ps, mean 408.3 ps;
                       2 of 119 port registers over (main_valid at 450.8 ps)
    PASS  slack        setup +4.7 ps, hold +4.2 ps, every mode and corner
    PASS  electrical   no slew, capacitance or fanout miss
    PASS  routing, lvs no router marker, no short in the wiring trace
    PASS  drc          no marker outside the rules that stock blocks break,
                       on the 36 of 99 windows that the deck ran
    PASS  power 3.630 mW, ir 0.167% (VSS), 0.140% (VDD); clock pin slew 56.3 ps at TT
    PASS  bench, coverage, mutants, gatesim, equiv, rtl, crossings and the rest

The shift workload (``--only power,ir -D workload=shift -D power_mode=shift``,
on the same database) read 8.919 mW and 0.109%.

==========================  ======================  ======================
tile figure                 sixth route             its ECO, routed
==========================  ======================  ======================
setup, func SS              -33.2 ps (289)          +4.7 ps
hold, all modes             +5.3 ps                 +4.2 ps
slew misses, SS             18                      0
router markers              79 (74 in sign-off)     0
DRC rules (markers)         1 (2)                   0
LVS shorts                  10                      0
port skew, SS               42.5 ps (2 of 119)      42.6 ps (2 of 119)
clock pin slew, TT          56.3 ps                 56.3 ps
power, workload             3.627 mW                3.630 mW
==========================  ======================  ======================

The port skew miss is a difference of definitions. Sign-off counts each port
register's offset from the mean arrival of all of clk's 5,676 registers
(408.3 ps at SS). ``port_balance.tcl`` centres the port registers on their own
mean, about 28 ps later, and delays only early ones. The two valid flags of
the input stage sit on the ungated tree, 42.6 ps after the all-register mean,
and no step of the flow moves a late register earlier. A probe session on the
routed tile, not part of the flow, moved their clock pins onto the net ahead
of their leaf buffer (``clknet_3_6__leaf_core_clk_regs`` to
``clknet_2_3_0_core_clk_regs``). The latest port register then read +32.4 ps
from the mean, with the SDC's derates. That change needs a route of the two
clock nets, and it launches the tile's ``fail_ready`` about 40 ps earlier, so
the top's hold would have to be judged again. It was not made in this pass.
A faster flavour of the leaf buffer keeps the wires, but the plan keeps clock
buffers in RVT.

The top
-------

The second ECO round ran on the top's sixth route after its first ECO, with
the tile's sixth-route views (the tile's routed ECO was not ready when it
started), 6 threads. Its extraction (``5_route_eco.rpt``):

::

    func  before setup WNS -16.1 ps, TNS -16.1 ps, hold WNS 14.5 ps, 0 slew and 0 capacitance misses
    func  after  setup WNS 5.6 ps, TNS 0.0 ps, hold WNS 15.0 ps, 0 slew and 0 capacitance misses
    shift before setup WNS 29.8 ps, TNS 0.0 ps, hold WNS 15.0 ps, 0 slew and 0 capacitance misses
    shift after  setup WNS 30.2 ps, TNS 0.0 ps, hold WNS 15.0 ps, 0 slew and 0 capacitance misses

In function it resized 5 cells for setup and added 7 hold buffers (11 cells
changed, 27 nets routed again). Its route went 325, 203, 203, 0 markers in 35
minutes. In shift it changed one cell (2 nets), and its route went 184, 177,
177, 0 in 31 minutes. The route steps found no markers left.

The func repair session ended with a Tcl error (``invalid command name
"ty"``) after it had written the database, the SPEF and its summary line:
``route_eco.tcl`` had been edited while the session read it, since OpenSTA's
``source`` reads a script as it runs. The route and shift steps were run from
a copy of the scripts.

Final report and GDS were made after the tile's routed ECO had been copied in,
so the top's GDS holds the tile's new layout.

``signoff run signoff/bira_top.toml -j 14 --record`` (27 minutes), after the
tile's run, on the top's sixth route after both ECO rounds, with the tile's
routed ECO as its views and GDS: SIGNOFF OPEN, 28 checks passed. A first run
beside the tile's second run stopped in ir, because the tile's run had emptied
its folder, whose report the top reads for the tiles' power, so the top was
run again on its own. The pending row ``bira_top:slack`` was removed before
it.

::

    OPEN  levels       the tile's report says OPEN (port skew)
    PASS  slack        every mode and corner; setup, func SS: +5.6 ps between registers,
                       +0.2 ps to res_data[56] from the output stage's read_select;
                       hold +4.7 ps at func FF (fail_valid[5] into lane 5's port stage)
    PASS  clocks       port skew 26.3 ps at SS (at most 41.65), clock pin slew 59.8 ps at TT
    PASS  routing, lvs no router marker, no short
    PASS  drc          no marker outside the rules that stock blocks break, on the 196 of 980
                       windows that the deck ran
    PASS  power 38.88 mW (TT, workload, each tile at its own 3.63 mW), ir 0.452% VDD, 0.365% VSS
    PASS  bench (20 of 20, latency 11, 9.6038 fails/ns), mutants, coverage, gatesim, equiv,
          rtl, crossings, electrical, macros and the rest

The shift workload (``--only power,ir -D workload=shift -D power_mode=shift``)
read 5.057 mW and 0.172% (VDD), with the tiles' power left out, so it is an
estimate.

==========================  ======================  ======================
top figure                  first ECO               second ECO
==========================  ======================  ======================
setup, func SS              -16.1 ps (1)            +0.2 ps (output), +5.6 ps (registers)
hold, worst of all modes    +4.7 ps                 +4.7 ps
router markers              0                       0
port skew, SS               26.3 ps                 26.3 ps
clock pin slew, TT          59.8 ps                 59.8 ps
power, workload             38.86 mW                38.88 mW
IR drop                     0.452%                  0.452%
==========================  ======================  ======================

The output path to ``res_data[56]`` meets setup by 0.2 ps at SS. The flow
times the outputs on the same SDC, and its ECO read it at +5.6 ps with the rest.

The project's scripts
---------------------

Run after both sign-off runs, on their netlists and SPEF:

- Flat timing (``scripts/flat_timing.sh --jobs 6``, 19 minutes): PASS in
  every mode and corner.

::

    mode     corner    setup_wns    setup_tns     hold_wns     hold_tns  verdict
    func     slow            4.7          0.0          9.9          0.0  PASS
    func     fast          319.6          0.0          4.2          0.0  PASS
    shift    slow          658.2          0.0          9.9          0.0  PASS
    shift    fast          923.9          0.0          4.2          0.0  PASS
    capture  slow          632.8          0.0          9.9          0.0  PASS
    capture  fast          923.9          0.0          4.2          0.0  PASS

  Through the tile ports, setup is +134.6 ps and hold +31.1 ps at SS, +6.3 ps
  hold at FF. The top's port paths, listed apart and not judged, read
  -56.4 ps setup to outputs at SS and -26.5 ps hold from inputs at FF (against
  -56.5 and -26.6 ps before), since flat their budgets count from a mean that
  takes in the tiles' registers.
- Scan shift simulation (``scripts/scan_sim.py`` on both routed netlists, from
  dft/bira_top.stil, which the ECOs leave as it was): 18 of 18 chains pass,
  8,520 vectors.
- SLVT share (``make slvt``): 1.41% in the tile (564 of 40,090 cells), 1.61%
  in the top with its tiles, 4.67% in the top's own cells.

RTL freeze
----------

No run of this pass calls for an RTL change: both levels meet timing, and the
one open item, the tile's port skew, lies in the clock tree. The benches pass
at both levels, coverage passes in both sign-off runs (100% of lines and
branches at the top) and runs in the test command. RTL freeze is declared at
commit 70d15be, the last change to rtl/. From here an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

What was not done
-----------------

The tile's two late port registers were not moved (see above). The top's
second ECO was repaired against the tile's sixth-route views, and signed off
with the tile's ECO views. ``make`` would build each level with one ECO round
a mode; the top here had two. The DRC deck ran on a share of each level's
windows, as sign-off draws them. ``make signoff`` has not been run to its end.
The tile's tree was not built again with the changed ``clock_slew.tcl``.
