# Mortar-BIRA

Mortar-BIRA is the built-in redundancy analyzer of an HBM3E base die, in ASAP7
at 1.2 GHz. The die's memory test engine streams the fail records of eight
channels into the block, one valid/ready lane per channel, and the block
answers every repair region with the three spare rows and three spare columns
that repair it, or says why nothing can. Each lane ends in a tile,
`bira_tile`, that stores the fails of its open regions and evaluates every
closed region exhaustively with twenty coverage units. The top, `bira_top`,
holds eight tiles, the lane pipes, result buffers and arbiter, an APB4
register port and test control.

![bira_top placed at its fixed outline](runs/pictures/bira_top_place.png)

The picture shows `bira_top` placed at its fixed outline of 193.86 by 476.55 um
(record "The top at its fixed outline"), with the units of the top in colours:
the port stages over their pins and the counters and APB block in the south
band, the result buffers and spine stages against their tiles, and the
arbiter's grant logic and the repeaters of the result words in the spine. It
is `make image-top` (flow/scripts/place_image.tcl and place_image.py) on the
placement of the third clean run at 2902939, on the new tile's views.

## Status

The design is **not signed off**. The requirements count it signed off when
one `make signoff` from a clean checkout gives SIGNOFF PASS at both levels and
the project's scripts pass, and that run has not reached its end.

The RTL changed at 25fc2f3: an analyzer that the engine copies at an edge
takes a new region's first record at that edge, so a region that opens on the
record after another region's end no longer waits a cycle (record "Closure
from a clean checkout: the interleaved regions"). With it, the top's
functional constraints bound the acknowledge toggle's crossing to 400 ps, the
top's grid has its M5 straps every 16 rows as the tile, and the top balances
its late port registers in the ECO against the mean of all registers, which
the third clean run's routed top had missed by 1.45 ps. Both levels
are therefore laid out again by a fourth `make signoff` from a clean clone
(25fc2f3 on 8 threads, moved forward with the flow and top changes before
each level's stages ran):

- The tile synthesized to 35,682 cells and routed to no marker in 2 h 3 min.
  Its ECO read setup +13.8 ps, hold +9.4 ps and port registers within
  12.7 ps of the mean of all registers on its own extraction, and changed
  nothing. Two whole sign-off runs on it, by hand with `--record`, read
  SIGNOFF PASS in both workloads (3.816 mW and 9.031 mW, IR 0.228% and
  0.116%, port skew 13.4 ps). make's own sign-off runs of the tile were
  stopped with the make run, below.
- The top's first attempt placed and built its tree against a 400 ps bound
  on every path of clk: the acknowledge bound named a flop that the
  floorplan's scan swap makes anew, and the floorplan wrote the bound back
  without its endpoint. The bound is now set once the synchronizer is a scan
  flop (abd4c18), and the top was started again by hand on the same tile.
  With its port registers balanced to the mean of all registers, the global
  routes read -48.0 ps at the lanes' input budgets: those port stages
  captured about 30 ps earlier in function, and in shift, clocked about
  145 ps after the input reference at FF, they took hold buffers from the
  shift repair. Balanced about their own mean again, as in the third clean
  run, the top's global routes read function setup +24.2 ps at SS and shift
  hold +15.0 ps at FF after every repair, with the port registers -1.5 to
  +44.4 ps from the mean of all registers (192 of 559 beyond the 35 ps at
  which the ECO moves them one clock buffer up). Its detailed route was
  running at this commit, and its ECO, final report, views and sign-off
  runs and the project's scripts have not run on the new layouts.

The last working builds (runs tile-eco-3 and top-eco-2-final, record "Port
skew of the tile: a third ECO round") read SIGNOFF PASS at both levels in both
workloads on the RTL before 25fc2f3, reached by ECO rounds run by hand on a
top outline over the 92,500 um2 that the limits hold.

Open, each with its figure in signoff/pending:

- `make_signoff`: the fourth clean run's top from its detailed route on, the
  top's sign-off runs, make's own sign-off runs of both levels on the new
  layouts and the project's scripts. runs/signoff.csv holds the new tile's
  figures and the previous top's.
- Release 1.0 waits for the closing run.

Each figure below names the run that made it and its commit. Figures without
a later run are from the last working builds, runs tile-eco-3 (RTL 9f40ffe,
flow 8eb37c1) and top-eco-2-final (RTL 70d15be, flow 8eb37c1), whose whole
sign-off runs are in the record "Port skew of the tile: a third ECO round"
(figures committed at 7ca5696 and 4c6ef18). They are from the RTL before
25fc2f3 and the previous top floorplan and tile tree, and will be made again
by the closing run.

| target | specified | measured | run, commit |
|---|---|---|---|
| throughput, 8 lanes | 9.6 fails/ns | 9.6038 fails/ns | bench `test=workload` in the `bira_top-workload` sign-off run of top-eco-2-final (RTL 70d15be, flow 8eb37c1) |
| latency, last fail to result | at most 12 cycles | 11 cycles | same run |
| bench, coverage, gate-level simulation | all pass; 90% of lines and branches | pass at both levels (100% lines and branches at the top) | `bira_tile-workload` run of tile-eco-3 (RTL 9f40ffe, flow 8eb37c1), `bira_top-workload` run of top-eco-2-final (RTL 70d15be, flow 8eb37c1) |
| bench, mutants, coverage on the RTL | all pass | 15 of 15 test steps pass; the four mutant survivors are caught by the count run or proved equal | local `.ci/run` on a clean clone of babc1eb; proofs record "Row count survivors of the top: a proof" |
| model exactness | every verdict equals brute force | 20,000 of 20,000 regions | `python3 -m pytest tests/model`, commit 216f5af |
| tile size | about 24,000 cells (corrected plan about 36,000 synthesized, 32,000 placed) | 35,682 synthesized at 25fc2f3 (36,272 before); 32,331 logic cells placed before 25fc2f3 | synthesis of the fourth clean run at 25fc2f3 and of RTL 70d15be (the same counts again in closure-tile-1 at 405d54a); placed cells from the `bira_tile-workload` run of tile-eco-3 (RTL 9f40ffe, flow 8eb37c1) |
| block size | about 204,000 cells (corrected plan about 300,000) | 300,922 synthesized | same syntheses |
| top outline | at most 92,500 um2 | 92,384 um2 (193.86 x 476.55 um), placed; top-eco-2-final (RTL 70d15be, flow 8eb37c1) was 97,062 um2 | top-floorplan-1 at 82dd608, record "The top at its fixed outline" |
| tile setup / hold, all modes | met | met (+7.2 ps / +5.2 ps) | `bira_tile-workload` run of tile-eco-3 (RTL 9f40ffe, flow 8eb37c1) |
| tile power, IR drop (inside the tile) | IR at most 0.6% | 3.816 mW func, 0.228%; shift 9.031 mW, 0.116% | `bira_tile-workload` and `bira_tile-shift` recording runs on closure-tile-4 (25fc2f3, flow 7501c3f), by hand |
| top setup / hold, all modes | met | met (+0.2 ps to `res_data[56]`, +5.6 ps between registers / +4.7 ps) | `bira_top-workload` run of top-eco-2-final (RTL 70d15be, flow 8eb37c1) |
| clock port skew | at most 41.65 ps | tile 41.5 ps and top 26.3 ps at SS | `bira_tile-workload` run of tile-eco-3 (RTL 9f40ffe, flow 8eb37c1), `bira_top-workload` run of top-eco-2-final (RTL 70d15be, flow 8eb37c1) |
| clock port skew, new layouts | at most 41.65 ps | tile 13.4 ps at SS (sign-off), 12.7 ps from the mean in the ECO's extraction; top 43.1 ps at SS on the previous layout, **not met** (51 of 555 port registers over, the output stage latest); the new top's port registers -1.5 to +44.4 ps at global route, 192 beyond the ECO's 35 ps, not yet routed | tile: recording runs on closure-tile-4 (25fc2f3, flow 7501c3f); new top: closure-top-5 at abd4c18; previous top: sign-off run of closure-top-4 before its ECO (scratch final report at 2902939), record "Closure from a clean checkout: the counters' group and the legalizer" |
| tile setup / hold, new flow, all modes | met | met (+13.8 ps / +9.4 ps); SIGNOFF PASS in `bira_tile-workload` and `bira_tile-shift`, run by hand with `--record` on the make-built tile (make's own sign-off runs were stopped) | closure-tile-4 at 25fc2f3 (make from a clean clone, 8 threads, flow 7501c3f), record "Closure from a clean checkout: the interleaved regions" |
| top setup / hold after detailed route, fixed outline | met | previous layout: function +6.3 ps / +7.3 ps; shift hold -0.8 ps at two tile scan inputs, **not met** (own extraction, and the same in a sign-off run before the ECO on a scratch final report). New top: +24.2 ps / +15.0 ps at global route after every repair (closure-top-6; -48.0 ps with the port registers on the mean of all registers, closure-top-5); detailed route not ended | closure-top-4, the top of the third clean run at 2902939; closure-top-5 at abd4c18 and 90fa868, record "Closure from a clean checkout: the counters' group and the legalizer" |
| clock pin slew, TT | at most 60 ps | tile 56.3 ps, top 59.8 ps | `bira_tile-workload` run of tile-eco-3 (RTL 9f40ffe, flow 8eb37c1), `bira_top-workload` run of top-eco-2-final (RTL 70d15be, flow 8eb37c1) |
| SLVT share | at most 32% | 1.41% (tile), 1.61% (top with tiles) | `make slvt` on the sign-off netlists of tile-eco-3 (RTL 9f40ffe, flow 8eb37c1) and top-eco-2-final (RTL 70d15be, flow 8eb37c1) |
| scan shift simulation | every chain at the 5 ns scan clock | 18 of 18 chains at a 5 ns shift vector (8,524 vectors) | scripts/scan_sim.py at c1f677c on the routed netlists of tile-eco-3 (RTL 9f40ffe, flow 8eb37c1) and top-eco-2-final (RTL 70d15be, flow 8eb37c1), record "Scan shift at the 5 ns scan clock" |
| flat timing | every mode met | met in every mode and corner, the top's ports included (setup +0.2 ps to `res_data[56]`, hold +4.7 ps from `fail_valid[5]`; between registers +5.6 ps / +5.2 ps) | flat-timing-1, scripts/flat_timing.sh at 4e92dd5 on the sign-off netlists and SPEF of tile-eco-3 (RTL 9f40ffe, flow 8eb37c1) and top-eco-2-final (RTL 70d15be, flow 8eb37c1), record "Flat timing of the top's ports" |
| static IR drop, top | 1.8% from the bumps | 0.452% (workload, 38.90 mW with each tile at 3.632 mW); shift 0.597% (76.41 mW with each tile at its own 8.920 mW) | `bira_top-workload` and `bira_top-shift` runs of top-eco-2-final (RTL 70d15be, flow 8eb37c1), 4 by 10 bumps |
| static IR drop, both levels | 3% per rail at 1.25 times the power | 0.883% (shift, VDD), 0.740% (func, VDD) | scripts/ir_budget.py at ba35e93 on the four sign-off runs of tile-eco-3 (RTL 9f40ffe, flow 8eb37c1) and top-eco-2-final (RTL 70d15be, flow 8eb37c1), record "Static IR drop of both levels" |
| DRC, LVS | clean | clean at both levels (DRC on the windows that the deck ran: 36 of 99 in the tile, 196 of 980 at the top; LVS as a wiring trace, since asap7 has no deck) | `bira_tile-workload` run of tile-eco-3 (RTL 9f40ffe, flow 8eb37c1), `bira_top-workload` run of top-eco-2-final (RTL 70d15be, flow 8eb37c1) |

## Using the repository

The test command, which CI runs, is:

    make test

It runs the reference model's tests, the bench on the RTL at both levels, the
top's mutants and coverage in runs of their own, the four-state reset
simulation, the checks of the IR budget script and of the STIL protocol on
small cases of their own, the proofs of the surviving mutants, `bira_tile` through global placement with the
floorplan and constraint checks, the tile's views from there and the top's
synthesis, and `signoff run --early` on both levels. Independent steps run
side by side. It prints one line a step and a closing count. A local run of
`.ci/run` on a clean clone of commit babc1eb, with an empty HOME, passed 15 of
15 steps in 1,127 s on a machine that was also running the top's detailed
route on 8 threads, and CI's own run on the landing of 45e2e8b took
1,082 s. The bench's count run takes every lane's FAILS counter past bit 19 in
about 90 s on one core,
too long for the runs of design.json, so it runs on the bench of the bench
step once that is built. scripts/prove_ack_sync.py proves that the acknowledge
synchronizer's surviving mutant changes no output, and scripts/prove_row_count.py
that the two surviving row count mutants of the analyzers change none (record
"Row count survivors of the top: a proof").

Other targets: `make cases` regenerates the bench's cases from the model.
`make place-tile`, `cts-tile`, `grt-tile`, `route-tile`, `final-tile` and
`views-tile` build the tile stage by stage, and the same `-top` targets the
top. A stage runs again when the content of its scripts or settings changes,
not their dates. Every stage that changes the layout runs on 8 threads
(`FLOW_THREADS` in the Makefile, which the command line can't change), since
placement, the tree and routing give other results at other counts. Both
levels end their route with ECO rounds on the routed wires
(flow/scripts/route_eco.tcl): each mode in turn (function, and at the top
scan shift for hold) is extracted, repaired and its changed nets routed again,
and the rounds end when every mode is clean and changes nothing. A round that
changes nothing while a mode is open, or a mode still open after four rounds,
stops make. `make views` writes the hand-off views of both routed levels
(build/views, doc/integration.rst), `make power-estimate` estimates both placed
levels, `make stil` writes dft/bira_top.stil from the chain reports, `make
ir-budget` sums both levels' IR drop from the sign-off runs and `make ir-maps`
draws their drop maps.

`make signoff` (scripts/signoff.sh) rebuilds both levels to GDS with their
views, runs the command at both levels for both workloads, then the project's
own scripts: the IR budget (scripts/ir_budget.py), the bump check
(scripts/bumps.py), flat timing (scripts/flat_timing.sh), the scan shift
simulation (scripts/scan_sim.py) with its wrong-offset case, the four-state
simulation and the SLVT share (scripts/check_slvt.py). It has not yet run to
its end. The STIL step compares the committed protocol with one written from
the layouts' chain reports. The committed protocol was written from the
placed chain reports of 25fc2f3's RTL (tile chains of 2,839 flops). The tile's sign-off runs go beside
the top's build, and the top's two workloads run side by side.

The project needs the tools of the machine image: `signoff` (the sign-off
command, which judges what the project builds), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with SymbiYosys, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with pytest (`.ci/run` installs pytest).

## Documents

- doc/specification.rst: what the block does, cycle by cycle, with the
  floorplan, clocking and budgets.
- doc/interface.rst: ports, registers and the outcome of meeting requests.
- doc/design_review.rst: the faults found in the plan and what covers each.
- doc/integration.rst: what the chip needs to place, connect, time, power
  and test the block, and the hand-off views.
- runs/README.rst: the run table and the records of runs that decided
  something.
