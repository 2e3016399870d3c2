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

The picture shows `bira_top` after its second detailed route (record "Second
route of the top and its sign-off runs" in runs/, from the flow's final report
of that run): eight tiles in two columns, the top's logic in the spine and the
south band, and the router's remaining markers (white) along the spine. The
routed tile is runs/pictures/bira_tile_route.png, the placed tile
runs/bira_tile_place.png and the placed top runs/pictures/bira_top_place.png.

## Status

The design is **not signed off**. In this pass both levels have a routed
database and a GDS (the top's merges the tile's), and each has a whole
`signoff run` for the functional workload and for random-fill shift, every
mode judged in each. Both routes were stopped early (the tile after two router
passes, the top after one), so routing, DRC and LVS fail on the router's
markers, and timing misses remain at both levels. RTL freeze is not declared:
the top's port-facing stages still call for an RTL change. signoff/pending
lists every open item with its figure.

| target | specified | measured | run |
|---|---|---|---|
| throughput, 8 lanes | 9.6 fails/ns | 9.6038 fails/ns | bench `test=workload` in the top's sign-off run at commit 6b260dc |
| latency, last fail to result | at most 12 cycles | 9 cycles | same runs |
| bench, coverage, gate-level simulation | all pass; 90% of lines and branches | pass at both levels, both workloads | whole sign-off runs: tile at commit a6350b9 (figures in bc0ebec), top at 6b260dc |
| model exactness | every verdict equals brute force | 20,000 of 20,000 regions | `python3 -m pytest tests/model`, commit 216f5af |
| tile cells | about 24,000 | 30,424 at sign-off, buffers and ties aside | `bira_tile-workload` sign-off run, record "Route of the tile" |
| tile setup / hold, SS | met | -162 ps (2,993 endpoints) / -350 ps | same run; signoff/pending `bira_tile:slack` |
| tile power, IR drop (inside the tile) | IR at most 0.6% | 3.436 mW func, 8.394 mW shift; 0.109% and 0.069% | `bira_tile-workload`, `bira_tile-shift` runs |
| top setup, SS, func | met | -146.5 ps (91 endpoints, port-facing stage gates) | `bira_top-workload` run, record "Second route of the top" |
| top hold, func and shift | met | -74.3 ps func SS, -101 ps shift SS | same run |
| clock port skew, top | at most 41.65 ps | 86.5 ps (94 of 479 port registers) | same run; signoff/pending `bira_top:clocks` |
| SLVT share | at most 32% | 3.31% (tile), 3.31% (top with tiles) | scripts/check_slvt.py on both final netlists of these runs |
| scan shift simulation | every chain | 18 of 18 chains | scripts/scan_sim.py on the routed netlists, record "Second route of the top" |
| flat timing | run in every mode | func SS -227.3 ps setup, -350.1 ps hold; shift SS -223.1, capture SS -219.5 ps setup | scripts/flat_timing.sh on the routed levels, record "Second route of the top" |
| static IR drop, top | 1.8% from the bumps | 0.48% at 32.5 mW (workload), 0.60% at 71.5 mW (shift) | `bira_top-workload`, `bira_top-shift` runs, 4 by 10 bumps (signoff/bira_top_bumps.csv) |
| DRC, LVS | clean | fail on the router's markers at both levels | signoff/pending `bira_tile:drc`, `bira_top:drc`, `:lvs` |

## Using the repository

The test command, which CI runs, is:

    make test

It runs the reference model's tests, the bench on the RTL at both levels, the
top's mutants and coverage in runs of their own, the four-state reset
simulation, `bira_tile` through global placement with the floorplan and
constraint checks, the tile's views from there and the top's synthesis, and
`signoff run --early` on both levels. It prints one line a step and a closing
count. Its flow part took 12 minutes on 4 cores in a local run; the mutants
take about 25 minutes beside it.

Other targets: `make cases` regenerates the bench's cases from the model.
`make place-tile`, `cts-tile`, `grt-tile`, `route-tile`, `final-tile` and
`views-tile` build the tile stage by stage, and the same `-top` targets the
top. A stage runs again when the content of its scripts or settings changes.
`ROUTE_REPAIR=0` takes the routed database as detailed route left it. `make
power-estimate` estimates both placed levels, `make stil` writes
dft/bira_top.stil from the chain reports, and `make signoff`
(scripts/signoff.sh) rebuilds both levels to GDS and runs the command at both
levels for both workloads, then the project's own scripts: the bump check
(scripts/bumps.py), flat timing (scripts/flat_timing.sh), the scan shift
simulation (scripts/scan_sim.py), the four-state simulation and the SLVT
share (scripts/check_slvt.py). `make signoff` has not yet been run to its end.

The project needs the tools of the machine image: `signoff` (the sign-off
command, which judges what the project builds), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
with pytest (`.ci/run` installs pytest).

## Documents

- doc/specification.rst: what the block does, cycle by cycle, with the
  floorplan, clocking and budgets.
- doc/interface.rst: ports, registers and the outcome of meeting requests.
- doc/design_review.rst: the faults found in the plan and what covers each.
- runs/README.rst: the run table and the records of runs that decided
  something.
