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

The picture shows `bira_top` after its third detailed route (record "Third
route of both levels" in runs/, from the flow's final report of that run):
eight tiles in two columns, the top's logic in the spine and the south band,
and the router's remaining markers (white) after its single pass. The routed
tile is runs/pictures/bira_tile_route.png from the same record, the placed
tile runs/bira_tile_place.png and the placed top runs/pictures/bira_top_place.png.

## Status

The design is **not signed off**. In the fourth pass the tile was routed
again with half as many grid via stacks (three router passes, 5,050 markers)
and had a whole `signoff run` (SIGNOFF OPEN, 20 checks passed, record "Fourth
route of both levels"). The top was rebuilt with RTL 4ea926e and the tree and
shift fixes of that record and repaired on its routed wires, but its GDS and
sign-off run were not finished in this pass, so the top's figures below are
still those of the third pass. RTL freeze is not declared: the tile misses
setup by about 140 ps, and its next RTL change (a compare stage) is described
in that record. signoff/pending lists every open item with its figure.

| target | specified | measured | run |
|---|---|---|---|
| throughput, 8 lanes | 9.6 fails/ns | 9.6038 fails/ns | bench `test=workload` in both sign-off runs of the third pass |
| latency, last fail to result | at most 12 cycles | 9 cycles | same runs |
| bench, coverage, gate-level simulation | all pass; 90% of lines and branches | pass at both levels | `bira_tile-workload` and `bira_top-workload` runs of the third pass |
| model exactness | every verdict equals brute force | 20,000 of 20,000 regions | `python3 -m pytest tests/model`, commit 216f5af |
| tile cells | about 24,000 | 30,228 logic cells at sign-off (34,303 synthesized) | `bira_tile-workload` run, record "Third route of both levels" |
| tile setup / hold, SS | met | -140.7 ps (3,031 endpoints) / met (+6.3 ps) | `bira_tile-workload` run, record "Fourth route of both levels"; signoff/pending `bira_tile:slack` |
| tile power, IR drop (inside the tile) | IR at most 0.6% | 3.284 mW func, 0.164% (fourth pass); shift 8.368 mW, 0.057% (third pass, `--only power,ir`) | `bira_tile-workload` run, record "Fourth route of both levels" |
| top setup, SS, func | met | -51.3 ps (68 endpoints: the core reset into the counters' clock gate enables); -146.5 ps in the second pass | `bira_top-workload` run, record "Third route of both levels" |
| top hold, func and shift | met | -62.1 ps func SS (spine stages into the tiles' inputs), -254.6 ps shift SS (chain paths into the APB read data) | same run |
| clock port skew, top | at most 41.65 ps | 42.5 ps at SS (3 of 555 port registers; 86.5 ps in the second pass); in shift 288.1 ps on scan_clk0 (at most 250, the APB read data registers) | same run |
| clock pin slew, TT | at most 60 ps | tile 69.4 ps (5 pins, fourth pass); top passes (third pass) | `bira_tile-workload` and `bira_top-workload` runs |
| SLVT share | at most 32% | 3.33% (tile), 3.33% (top with tiles) | scripts/check_slvt.py on both final netlists of the third pass |
| scan shift simulation | every chain | 18 of 18 chains (8,061 vectors) | scripts/scan_sim.py on the third pass's routed netlists |
| flat timing | run in every mode | not run on the third pass; second pass: func SS -227.3 ps setup, -350.1 ps hold | scripts/flat_timing.sh, record "Second route of the top" |
| static IR drop, top | 1.8% from the bumps | not judged in the third pass (the tile's report was missing when the top's check ran); second pass: 0.48% (workload), 0.60% (shift) | `bira_top-workload` run, 4 by 10 bumps (signoff/bira_top_bumps.csv) |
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
The top's route is repaired on its routed wires (flow/scripts/route_repair.tcl),
which routes every net again; `ROUTE_REPAIR_bira_tile=1` adds the same to the
tile. `make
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
