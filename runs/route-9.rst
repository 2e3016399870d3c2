Port skew of the tile: a third ECO round
========================================

The tile keeps its sixth route and the ECO of the record "ECO routes of both
levels". Its last miss there was the port skew at SS: the input stage's two
valid flags, ``u_input_stage.skid_valid`` and ``main_valid``, stood 42.6 ps
after the mean arrival of all of clk's 5,676 registers (at most 41.65). This
pass gave the tile a third ECO round in function that moves them earlier, and
signed off both levels again on the result. The top's layout is that record's
second ECO round; only its final report and GDS were made again, with the
tile's new views and GDS.

The flow change (commit 8eb37c1)
--------------------------------

``port_balance.tcl`` has a second procedure, ``port_late``. Each port register
of clk whose clock arrives more than ``BIRA_ECO_PORT_LATE`` ps (35 for the
tile, with the SDC's 5% derates) after the mean arrival of all of clk's
registers takes its clock from the input net of its leaf buffer instead, one
buffer earlier. ``route_eco.tcl`` calls it in the functional repair after
``port_balance``, so the leaf net and the buffer's input net change pins and
are routed again with the ECO's other nets. ``port_balance`` only delays early
registers, and centres the port registers on their own mean, which lies about
28 ps after the mean of all registers; no step of the flow had moved a late
register earlier. The port registers are now listed by one procedure
(``port_register_pins``) for both.

The tile's round
----------------

Three sessions (``BIRA_ECO_STEP`` = extract, repair, route), 8 threads, from
the routed ECO's database, with the scripts run from a copy. In the repair:

::

    Port balance: 119 port registers of clk, -14.1 to +24.6 ps about their mean, 0 buffers
    Port late: u_input_stage.skid_valid$_SDFF_PN0_/CLK at +40.1 ps from the mean of all registers,
      moved from clknet_3_6__leaf_core_clk_regs to clknet_2_3_0_core_clk_regs
    Port late: u_input_stage.main_valid$_SDFF_PN0_/CLK at +39.3 ps from the mean of all registers,
      moved from clknet_3_6__leaf_core_clk_regs to clknet_2_3_0_core_clk_regs
    Port late: 2 clock pins moved, latest port register +32.4 ps from the mean of all registers

Setup repair then changed one cell's flavour, hold repair added two buffers,
and the route took 9 nets again (3 cells changed). Its passes:

=====  ========  =========
pass   markers   minutes
=====  ========  =========
0      589       17
1      468       15
2      459       9
3      5         9
4      3         4
5      3         4
6      0         2
=====  ========  =========

The ECO's extraction (``5_route_eco.rpt``):

::

    func  before setup WNS 4.7 ps, TNS 0.0 ps, hold WNS 4.2 ps, 0 slew and 0 capacitance misses
    func  after  setup WNS 7.2 ps, TNS 0.0 ps, hold WNS 5.2 ps, 0 slew and 0 capacitance misses

The route step found no markers left. Final report, GDS and one view a corner
(slow, typical, fast, each in a session of its own, from
``constraints/bira_tile/abstract.sdc``) took 4 minutes, and the results were
copied over ``build/flow/bira_tile``.

``signoff run signoff/bira_tile.toml -j 14 --record`` (19 minutes) passed
every check but one: nothing failed any more under the pending row
``bira_tile:clocks``, which was then removed. Run again with ``-j 12`` (18
minutes): **SIGNOFF PASS, 26 checks passed.**

::

    PASS  clocks       port_skew/func/SS/clk: 41.5 ps (at most 41.65),
                       u_result_stage.skid_valid at 450.1 ps, mean 408.6 ps; 0 of 119 over;
                       TT 30.1 ps, FF 22.6 ps; clock pin slew 56.3 ps at TT
    PASS  slack        setup +7.2 ps (func SS, into u_engine/pack_slot_row[57]),
                       hold +5.2 ps (func and shift FF, a scan input of the analyzer);
                       outputs: setup +173.8 ps, hold +55.0 ps
    PASS  electrical, routing, lvs, drc (36 of 99 windows), equiv, rtl, crossings
    PASS  power 3.632 mW, ir 0.167% (VSS), 0.140% (VDD)
    PASS  bench, coverage, gatesim, mutants and the rest

The port skew passes by 0.15 ps. The latest port registers are now the
result stage's two valid flags (``u_result_stage.skid_valid`` and
``main_valid``) on ``clknet_3_7__leaf_core_clk_regs``. A probe session on the
routed round, not part of the flow, read them at +39.2 and +39.1 ps and the
tile's ``reset_n`` flop at +37.8 ps, with the derates; ``port_late`` had read
+32.4 ps before the route. The moved flags load ``clknet_2_3_0``, which also
drives the leaf buffer of ``clknet_3_7``, and ``port_late`` times the changed
nets without parasitics, so its figure after the move left that load out.

The shift workload (``--only power,ir -D workload=shift -D power_mode=shift``,
on the same database) read 8.920 mW and 0.109% (VDD), 0.106% (VSS). After the
top's run, a whole run in that workload (``signoff run signoff/bira_tile.toml
-j 10 -D workload=shift -D power_mode=shift --record``, 28 minutes beside a
local CI run) read **SIGNOFF PASS, 26 checks passed**, with the same slack,
clock and power figures.

The top
-------

The top's routing is that of the record "ECO routes of both levels" (sixth
route, two ECO rounds). With the tile's new views and GDS copied in, its final
report and GDS were made again (4 threads, 3 minutes); no ECO ran.

Before that, a probe session read the top's hold and setup through the tiles'
``fail_ready`` and ``fail_valid`` pins on the earlier sign-off's database and
SPEF, since the moved flags launch the tile's ``fail_ready`` earlier. With the
tile's new views, hold through ``fail_ready`` at FF was +122.1 to +153.6 ps
(+118.2 to +149.8 ps with the earlier views) and through ``fail_valid``
+77.5 ps at the least; setup at SS was +267.3 ps at the least. The tile's
``fail_ready`` is launched by its ``reset_n`` flop in the worst case
(``output_setup`` in the tile's run), not by the moved flags.

The first ``signoff run signoff/bira_top.toml`` was stopped after 17 minutes,
before its end, because the pending row ``bira_top:levels`` would have failed
once the tile's report passed; the row was removed and the run started again
(``-j 14 --record``, 25 minutes): **SIGNOFF PASS, 29 checks passed.**

::

    PASS  levels       build/signoff/bira_tile-workload/report.json says PASS
    PASS  slack        setup, func SS: +5.6 ps between registers, +0.2 ps to res_data[56]
                       from the output stage's read_select; hold +4.7 ps at func FF
                       (fail_valid[5] into lane 5's port stage)
    PASS  clocks       port skew 26.3 ps at SS (at most 41.65), clock pin slew 59.8 ps at TT
    PASS  routing, lvs, drc (196 of 980 windows), electrical, macros, equiv, rtl, crossings
    PASS  power 38.90 mW (TT, workload, each tile at its own 3.632 mW), ir 0.452% VDD, 0.365% VSS
    PASS  bench (latency 11, 9.6038 fails/ns), mutants, coverage, gatesim and the rest

The shift workload (``--only power,ir -D workload=shift -D power_mode=shift``)
read 5.057 mW and 0.172% (VDD), with the tiles' power left out, so it was an
estimate. After the tile's whole run in that workload, a whole run of the top
in it (``signoff run signoff/bira_top.toml -j 12 -D workload=shift -D
power_mode=shift --record``, 34 minutes) read **SIGNOFF PASS, 29 checks
passed**, with its hierarchy check on the tile's shift report. It counts each
tile at the 8.92 mW of the tile's own shift run: 76.41 mW in all, and an IR
drop of 0.597% (VDD, at ``u_tile3``) and 0.558% (VSS), at most 1.8%. This
replaces the estimate.

The project's scripts
---------------------

Run after both sign-off runs, on their netlists and SPEF:

- Flat timing (``scripts/flat_timing.sh --jobs 6``, 20 minutes): PASS in
  every mode and corner.

::

    mode     corner    setup_wns    setup_tns     hold_wns     hold_tns  verdict
    func     slow            5.6          0.0         10.2          0.0  PASS
    func     fast          319.6          0.0          5.2          0.0  PASS
    shift    slow          658.5          0.0         10.2          0.0  PASS
    shift    fast          924.0          0.0          5.2          0.0  PASS
    capture  slow          632.9          0.0         10.2          0.0  PASS
    capture  fast          924.0          0.0          5.2          0.0  PASS

  Through the tile ports, setup is +134.7 ps and hold +31.2 ps at SS, +6.3 ps
  hold at FF. The top's port paths, listed apart and not judged, read
  -56.0 ps setup to outputs at SS and -27.2 ps hold from inputs at FF (against
  -56.4 and -26.5 ps before), since flat their budgets count from a mean that
  takes in the tiles' registers.
- Scan shift simulation (``scripts/scan_sim.py`` on both routed netlists, from
  dft/bira_top.stil, which the ECO leaves as it was): 18 of 18 chains pass,
  8,520 vectors.
- SLVT share (``make slvt``): 1.41% in the tile (565 of 40,092 cells), 1.61%
  in the top with its tiles, 4.67% in the top's own cells.

``make signoff`` from a clean clone
-----------------------------------

``make signoff NUM_CORES=6`` ran on a clean clone of commit 085a550, with an
empty HOME, beside the tile's ECO. In 70 minutes it built the tile through
synthesis (the same cell counts as the working build), floorplan, placement
with its checks, the clock tree and global route, whose clk slack was
-12.176 ps as in the working build, and it was then stopped in the first pass
of the tile's detailed route to free the cores for the sign-off runs. Its
later steps did not run.

What was not done
-----------------

- ``make signoff`` has not run to its end (above). ``make`` builds one ECO
  round a mode; the tile signed off here had three rounds in function and the
  top two in each mode.
- The tile's port skew passes by 0.15 ps. ``port_late`` judges the registers
  before the route, on the ECO's own extraction with the moved nets left
  without parasitics; it did not see that the moved flags' load made the
  result stage's flags later. A lower ``BIRA_ECO_PORT_LATE`` was not tried.
- The DRC deck ran on a share of each level's windows, as sign-off draws them.
- The top's clock tree keeps the SLVT buffers that ``repair_design`` put on it
  (plan: RVT clock buffers), and ``shift_hold.tcl`` still reads its database
  without ``DONT_USE_CELLS``; both are as in the record "ECO routes of both
  levels".
