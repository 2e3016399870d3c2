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

![bira_top after routing](runs/pictures/bira_top_route.png)

The picture shows `bira_top` after its sixth route and second ECO round
(record "ECO routes of both levels" in runs/), from the flow's final report made
again with the tile's third ECO round (record "Port skew of the tile: a third
ECO round"): eight tiles in two columns and the top's logic in the spine and
the south band, with no router marker left. The routed tile is
runs/pictures/bira_tile_route.png from the tile's third ECO round (same record),
the placed tile runs/bira_tile_place.png and the placed top
runs/pictures/bira_top_place.png.

## Status

Both levels are **signed off**: `signoff run` reads SIGNOFF PASS for
`bira_tile` (26 checks passed) and for `bira_top` (29 checks passed, its
hierarchy check on the tile's passing report), for the functional workload
and for the shift workload in whole runs of their own, record "Port skew of the tile:
a third ECO round". The tile's last miss, its port skew, was closed by a third
ECO round that moves port registers trailing the mean arrival of all
registers one clock buffer up (flow/scripts/port_balance.tcl, `port_late`).
The tile's port skew now passes by 0.15 ps (41.5 ps at SS, at most 41.65).
Both levels meet setup and hold in every mode and corner, and flat timing
passes in every mode. RTL freeze is declared at commit 70d15be (record "ECO
routes of both levels"); an RTL change from here needs a reason from a report,
a review or a failing test, written in its commit. signoff/pending lists the
items still open, each with its figure: the tile's cell count against the
plan, the locked planned sizes, the top's floorplan band, the STIL shift rate,
the top's port paths in flat timing and the surviving mutants. `make signoff`
has not been run to its end (see below).

| target | specified | measured | run |
|---|---|---|---|
| throughput, 8 lanes | 9.6 fails/ns | 9.6038 fails/ns | bench `test=workload`, `bira_top-workload` run, record "Port skew of the tile: a third ECO round" |
| latency, last fail to result | at most 12 cycles | 11 cycles | same run |
| bench, coverage, gate-level simulation | all pass; 90% of lines and branches | pass at both levels (100% lines and branches at the top) | `bira_tile-workload` and `bira_top-workload` runs, same record |
| model exactness | every verdict equals brute force | 20,000 of 20,000 regions | `python3 -m pytest tests/model`, commit 216f5af |
| tile cells | about 24,000 | 32,331 logic cells at sign-off (36,272 synthesized, 272 over 1.5 times the specified 24,000) | `bira_tile-workload` run, same record; signoff/pending `lock_planned_cells` |
| tile setup / hold, all modes | met | met (+7.2 ps / +5.2 ps) | `bira_tile-workload` run, same record |
| tile power, IR drop (inside the tile) | IR at most 0.6% | 3.632 mW func, 0.167%; shift 8.920 mW, 0.109% | `bira_tile-workload` and `bira_tile-shift` runs, same record |
| top setup / hold, all modes | met | met (+0.2 ps to `res_data[56]`, +5.6 ps between registers / +4.7 ps) | `bira_top-workload` run, same record |
| clock port skew | at most 41.65 ps | met: tile 41.5 ps at SS, top 26.3 ps at SS | `bira_tile-workload` and `bira_top-workload` runs, same record |
| clock pin slew, TT | at most 60 ps | met at both levels (tile 56.3 ps, top 59.8 ps) | same runs |
| SLVT share | at most 32% | 1.41% (tile), 1.61% (top with tiles) | `make slvt` on both sign-off netlists, same record |
| scan shift simulation | every chain | 18 of 18 chains (8,520 vectors) | scripts/scan_sim.py on both routed netlists, same record |
| flat timing | every mode met | met in every mode and corner (setup +5.6 ps, hold +5.2 ps; through the tile ports hold +6.3 ps at FF) | scripts/flat_timing.sh, same record |
| static IR drop, top | 1.8% from the bumps | 0.452% (workload, 38.90 mW with each tile at 3.632 mW); shift 0.597% (76.41 mW with each tile at its own 8.920 mW) | `bira_top-workload` and `bira_top-shift` runs, same record, 4 by 10 bumps (signoff/bira_top_bumps.csv) |
| DRC, LVS | clean | clean at both levels (DRC on the windows that the deck ran: 36 of 99 in the tile, 196 of 980 at the top; LVS as a wiring trace, since asap7 has no deck) | `bira_tile-workload` and `bira_top-workload` runs, same record |

## Using the repository

The test command, which CI runs, is:

    make test

It runs the reference model's tests, the bench on the RTL at both levels, the
top's mutants and coverage in runs of their own, the four-state reset
simulation, `bira_tile` through global placement with the floorplan and
constraint checks, the tile's views from there and the top's synthesis, and
`signoff run --early` on both levels. It prints one line a step and a closing
count. Its flow part took 12 minutes on 4 cores in a local run; the mutants
take about 25 minutes beside it. Two steps answer surviving mutants of the top
(run record "Surviving mutants of the top"). The bench's count run takes every
lane's FAILS counter past bit 19 in about 90 s on one core, too long for the
runs of design.json, so it runs on the bench of the bench step once that is
built. scripts/prove_ack_sync.py proves that the acknowledge synchronizer's
surviving mutant changes no output.

Other targets: `make cases` regenerates the bench's cases from the model.
`make place-tile`, `cts-tile`, `grt-tile`, `route-tile`, `final-tile` and
`views-tile` build the tile stage by stage, and the same `-top` targets the
top. A stage runs again when the content of its scripts or settings changes.
Both levels' last misses are mended by an ECO on their routed wires
(flow/scripts/route_eco.tcl, `ROUTE_ECO_bira_tile=1` and `ROUTE_ECO_bira_top=1`),
which routes only the nets whose pins changed, in function and, at the top, in
scan shift for hold, and routes on while markers remain. In the tile it also
moves port registers that trail the mean arrival of all registers by more
than `BIRA_ECO_PORT_LATE` one clock buffer up. The older repair that routes
every net again
(flow/scripts/route_repair.tcl) is kept behind `ROUTE_REPAIR_bira_top=1`. `make
power-estimate` estimates both placed levels, `make stil` writes
dft/bira_top.stil from the chain reports, and `make signoff`
(scripts/signoff.sh) rebuilds both levels to GDS and runs the command at both
levels for both workloads, then the project's own scripts: the bump check
(scripts/bumps.py), flat timing (scripts/flat_timing.sh), the scan shift
simulation (scripts/scan_sim.py), the four-state simulation and the SLVT
share (scripts/check_slvt.py). `make signoff` has not yet been run to its end:
a run from a clean clone at commit 085a550 (6 cores) built the tile through
synthesis, floorplan, placement with its checks, the clock tree and global
route, and was stopped in the tile's detailed route after 70 minutes to free
the cores for the sign-off runs (record "Port skew of the tile: a third ECO
round"). signoff/pending `make_signoff` lists it.

The project needs the tools of the machine image: `signoff` (the sign-off
command, which judges what the project builds), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with SymbiYosys, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with pytest (`.ci/run` installs pytest).

## Documents

- doc/specification.rst: what the block does, cycle by cycle, with the
  floorplan, clocking and budgets.
- doc/interface.rst: ports, registers and the outcome of meeting requests.
- doc/design_review.rst: the faults found in the plan and what covers each.
- runs/README.rst: the run table and the records of runs that decided
  something.
