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

`make signoff` ran to its end as one run at 2cb6b27 and passed 15 of 15
steps: SIGNOFF PASS in `bira_tile-workload`, `bira_tile-shift`,
`bira_top-workload` and `bira_top-shift`, and the project's scripts (IR
budget, bumps, flat timing, scan shift simulation with its wrong-offset case,
four-state simulation, SLVT share) pass (record "Closure from a clean
checkout: the interleaved regions", section "make signoff as one run"). It
signed the layouts of the fourth clean run, which `make` targets in the same
clone had built and which its stamps found up to date; it did not rebuild
them. The requirements count the design signed off after one `make signoff`
that also rebuilds both levels from a clean checkout. That run has not
reached its end, so the design is **not signed off** in that sense.

The RTL changed at 25fc2f3: an analyzer that the engine copies at an edge
takes a new region's first record at that edge, so a region that opens on the
record after another region's end no longer waits a cycle. With it, the top's
functional constraints bound the acknowledge toggle's crossing to 400 ps, the
top's grid has its M5 straps every 16 rows as the tile, and the top's late
port registers are mended on the routed wires. Both levels were laid out by a
fourth `make` run from a clean clone (25fc2f3 on 8 threads, moved forward with
the flow and top changes before each level's stages ran, up to c48b424):

- The tile synthesized to 35,682 cells and routed to no marker in 2 h 3 min;
  its ECO read setup +13.8 ps and hold +9.4 ps and changed nothing.
- The top (port registers balanced about their own mean after the tree)
  routed to no marker in 1 h 6 min. Detailed routing left 369 of its 559
  port registers more than 35 ps after the mean of all registers (the latest
  +51.4 ps, 41.65 ps allowed). flow/scripts/port_vt.tcl gives them SLVT clock
  buffers on the routed wires ahead of the ECO (48 cells), after which two
  ECO rounds ended clean (setup +7.5 ps, hold +14.7 ps, shift hold +14.8 ps).
- Sign-off runs by hand with `--record` wrote runs/signoff.csv; the four runs
  of `make signoff` read the same figures (`record` 19 of 19 at the tile, 20
  of 20 at the top). The acknowledge bound reads +164.6 ps at SS in the top's
  timing reports. Flat timing is met in every mode and corner; its thinnest
  margins are shift hold across the tile's edge, +0.5 ps at SS and +0.7 ps at
  FF.

Open, each with its figure in signoff/pending:

- `make_signoff`: one `make signoff` from an empty build that rebuilds both
  levels at one commit. From the stage times of the fourth clean run, such a
  run takes about seven hours on this machine's 15 cores. One started at
  2e031ed rebuilt the tile, which came out different from the fourth run's
  (global route did not repeat) and read SIGNOFF PASS in both workloads
  (setup +12.3 ps, hold +10.1 ps), and was stopped in the top's detailed
  route.
- Release 1.0 waits for that run.

Each figure below names the run that made it and its commit. Figures without
a later run are from the last working builds, runs tile-eco-3 (RTL 9f40ffe,
flow 8eb37c1) and top-eco-2-final (RTL 70d15be, flow 8eb37c1), whose whole
sign-off runs are in the record "Port skew of the tile: a third ECO round"
(figures committed at 7ca5696 and 4c6ef18). They are from the RTL before
25fc2f3 and the previous top floorplan and tile tree, and will be made again
by the closing run.

| target | specified | measured | run, commit |
|---|---|---|---|
| throughput, 8 lanes | 9.6 fails/ns | 9.6038 fails/ns | bench `test=workload` in the `bira_top-workload` recording run of closure-top-7 (the fourth clean run's top at c48b424) |
| latency, last fail to result | at most 12 cycles | 11 cycles | same run |
| bench, coverage, gate-level simulation | all pass; 90% of lines and branches | pass at both levels | sign-off runs of closure-tile-4 (25fc2f3, flow 7501c3f) and closure-top-7 (the fourth clean run's top at c48b424) |
| bench, mutants, coverage on the RTL | all pass | 15 of 15 test steps pass; the four mutant survivors are caught by the count run or proved equal | local `.ci/run` on a clean clone of babc1eb; proofs record "Row count survivors of the top: a proof" |
| model exactness | every verdict equals brute force | 20,000 of 20,000 regions | `python3 -m pytest tests/model`, commit 216f5af |
| tile size | about 24,000 cells (corrected plan about 36,000 synthesized, 32,000 placed) | 35,682 synthesized at 25fc2f3 (36,272 before); 32,331 logic cells placed before 25fc2f3 | synthesis of the fourth clean run at 25fc2f3 and of RTL 70d15be (the same counts again in closure-tile-1 at 405d54a); placed cells from the `bira_tile-workload` run of tile-eco-3 (RTL 9f40ffe, flow 8eb37c1) |
| block size | about 204,000 cells (corrected plan about 300,000) | 300,922 synthesized | same syntheses |
| top outline | at most 92,500 um2 | 92,384 um2 (193.86 x 476.55 um), routed | `bira_top-workload` recording run of closure-top-7 (the fourth clean run's top at c48b424) |
| tile setup / hold, all modes | met | met (+13.8 ps / +9.4 ps); SIGNOFF PASS in `bira_tile-workload` and `bira_tile-shift`, by recording runs and again in `make signoff` (record 19 of 19) | closure-tile-4 (25fc2f3, flow 7501c3f); `make signoff` at 2cb6b27, record "Closure from a clean checkout: the interleaved regions" |
| tile power, IR drop (inside the tile) | IR at most 0.6% | 3.816 mW func, 0.228%; shift 9.031 mW, 0.116% | `bira_tile-workload` and `bira_tile-shift` recording runs on closure-tile-4 (25fc2f3, flow 7501c3f), by hand |
| top setup / hold, all modes | met | met (+7.5 ps / +14.8 ps); SIGNOFF PASS in `bira_top-workload` and `bira_top-shift`, by recording runs and again in `make signoff` (record 20 of 20) | closure-top-7 (the fourth clean run's top at c48b424); `make signoff` at 2cb6b27, record "Closure from a clean checkout: the interleaved regions" |
| clock port skew | at most 41.65 ps | tile 13.4 ps and top 32.4 ps at SS (top 34.3 ps at FF) | recording runs of closure-tile-4 (25fc2f3, flow 7501c3f) and closure-top-7 (the fourth clean run's top at c48b424) |
| top setup / hold after detailed route, fixed outline | met | +2.3 ps / +1.3 ps after detailed route; +7.5 ps / +14.7 ps and shift hold +14.8 ps after the SLVT clock buffers and two ECO rounds (own extraction) | closure-top-7 (the fourth clean run's top at c48b424), record "Closure from a clean checkout: the interleaved regions" |
| clock pin slew, TT | at most 60 ps | tile 57.8 ps, top 40.3 ps | recording runs of closure-tile-4 (25fc2f3, flow 7501c3f) and closure-top-7 (the fourth clean run's top at c48b424) |
| SLVT share | at most 32% | 1.50% (tile), 2.20% (top with tiles) | `make signoff` at 2cb6b27 on closure-tile-4 (25fc2f3, flow 7501c3f) and closure-top-7 (the fourth clean run's top at c48b424), record section "make signoff as one run" |
| scan shift simulation | every chain at the 5 ns scan clock | 18 of 18 chains at a 5 ns shift vector (8,527 vectors); the wrong-offset case fails exactly the 14 chains forced a vector ahead | `make signoff` at 2cb6b27 on closure-tile-4 (25fc2f3, flow 7501c3f) and closure-top-7 (the fourth clean run's top at c48b424), record section "make signoff as one run" |
| flat timing | every mode met | met in every mode and corner, the top's ports included (setup +7.5 ps between registers, +9.8 ps from `res_ready`; hold +0.5 ps at SS in shift from a lane pipe into `u_tile4`, +0.7 ps at FF from `scan_in[2]` into a chain of `u_tile1`) | `make signoff` at 2cb6b27 on closure-tile-4 (25fc2f3, flow 7501c3f) and closure-top-7 (the fourth clean run's top at c48b424), record section "make signoff as one run" |
| static IR drop, top | 1.8% from the bumps | 0.490% (workload, 40.567 mW with each tile at 3.816 mW); shift 0.599% (78.450 mW with each tile at its own 9.031 mW) | `bira_top-workload` and `bira_top-shift` recording runs of closure-top-7 (the fourth clean run's top at c48b424), 4 by 10 bumps |
| static IR drop, both levels | 3% per rail at 1.25 times the power | 0.893% (shift, VDD), 0.889% (func, VDD) | `make signoff` at 2cb6b27 on closure-tile-4 (25fc2f3, flow 7501c3f) and closure-top-7 (the fourth clean run's top at c48b424), record section "make signoff as one run" |
| DRC, LVS | clean | clean at both levels (DRC on the windows that the deck ran; LVS as a wiring trace, since asap7 has no deck) | sign-off runs of closure-tile-4 (25fc2f3, flow 7501c3f) and closure-top-7 (the fourth clean run's top at c48b424) |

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
stops make. Ahead of the top's ECO rounds, flow/scripts/port_vt.tcl gives the
port registers that lie more than 35 ps after the mean of all registers SLVT
clock buffers on the routed wires (same footprint and pins as the RVT ones).
`make views` writes the hand-off views of both routed levels
(build/views, doc/integration.rst), `make power-estimate` estimates both placed
levels, `make stil` writes dft/bira_top.stil from the chain reports, `make
ir-budget` sums both levels' IR drop from the sign-off runs and `make ir-maps`
draws their drop maps.

`make signoff` (scripts/signoff.sh) rebuilds both levels to GDS with their
views, runs the command at both levels for both workloads, then the project's
own scripts: the IR budget (scripts/ir_budget.py), the bump check
(scripts/bumps.py), flat timing (scripts/flat_timing.sh), the scan shift
simulation (scripts/scan_sim.py) with its wrong-offset case, the four-state
simulation and the SLVT share (scripts/check_slvt.py). It ran to its end at
2cb6b27 on layouts that it found up to date (15 of 15 steps in 2 h 20 min on
15 cores, `SIGNOFF_JOBS=6`). The STIL step compares the committed protocol with one written from
the layouts' chain reports. The committed protocol was written from the
placed chain reports of 25fc2f3's RTL (tile chains of 2,839 flops). The tile's two sign-off runs go side by side,
beside the top's build, and the top's two workloads run side by side. `SIGNOFF_JOBS`
(default 4) gives each run's threads and flat timing's sessions.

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
