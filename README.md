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

The picture shows `bira_top` after its fourth route (record "Fourth route of
both levels" in runs/, from the flow's final report of that run): eight tiles
in two columns, the top's logic in the spine and the south band, and the
router's remaining markers (white) after the repair on its routed wires. The
routed tile is runs/pictures/bira_tile_route.png from the tile's fifth route
(record "Fifth route of the tile"), the placed tile runs/bira_tile_place.png
and the placed top runs/pictures/bira_top_place.png.

## Status

The design is **not signed off**. The fourth pass (record "Fourth route of
both levels") routed both levels and ran a whole `signoff run` on each. The
top came out SIGNOFF FAIL (19 checks passed): it meets hold in every mode,
misses setup by 37.2 ps, has one pin over its capacitance limit, and two
pending rows that no longer fail (power and IR now pass). Its router markers
came from lost patches, which a flow fix now prevents. The tile was then built
again with its compare stage (RTL ab65486, latency 10 cycles) and routed in
four passes (record "Fifth route of the tile"). It is SIGNOFF OPEN with 20
checks passed, misses setup by 62.9 ps in the engine's packing, and shows 11
DRC markers. The top has not yet been rebuilt on that tile, and the engine's
packing register (latency 11 cycles) is in the RTL but in no layout. RTL
freeze is not declared. signoff/pending lists every open item with its
figure.

| target | specified | measured | run |
|---|---|---|---|
| throughput, 8 lanes | 9.6 fails/ns | 9.6038 fails/ns | bench `test=workload`, `bira_top-workload` run of the fourth pass (RTL with the compare stage) |
| latency, last fail to result | at most 12 cycles | 10 cycles with the compare stage; 11 in the RTL since (the engine's packing register, benches only) | same run |
| bench, coverage, gate-level simulation | all pass; 90% of lines and branches | pass at both levels (100% lines and branches at the top) | `bira_tile-workload` and `bira_top-workload` runs of the fourth pass |
| model exactness | every verdict equals brute force | 20,000 of 20,000 regions | `python3 -m pytest tests/model`, commit 216f5af |
| tile cells | about 24,000 | 31,919 logic cells at sign-off (35,825 synthesized) | `bira_tile-workload` run, record "Fifth route of the tile" |
| tile setup / hold, SS | met | -62.9 ps (223 endpoints) / met (+2.3 ps) | `bira_tile-workload` run, record "Fifth route of the tile"; signoff/pending `bira_tile:slack` |
| tile power, IR drop (inside the tile) | IR at most 0.6% | 3.601 mW func, 0.192%; shift 9.003 mW, 0.105% (fifth route) | `bira_tile-workload` run and `--only power,ir` in shift, record "Fifth route of the tile" |
| top setup, SS, func | met | -37.2 ps (137 endpoints: the counters' served clear into their clock gate enables; registered since in the RTL) | `bira_top-workload` run, record "Fourth route of both levels" |
| top hold, func and shift | met | met in every mode and corner (+3.8 ps, shift SS) | same run |
| clock port skew | at most 41.65 ps | top 42.6 ps at SS (7 of 555 port registers, fourth pass); tile 64.2 ps at SS (65 of 119, fifth route) | `bira_top-workload` and `bira_tile-workload` runs |
| clock pin slew, TT | at most 60 ps | tile 63.6 ps (4 pins, fifth route), top 67.85 ps (5 pins, fourth pass) | `bira_tile-workload` and `bira_top-workload` runs |
| SLVT share | at most 32% | 4.22% (tile), 4.22% (top with tiles) | scripts/check_slvt.py on both final netlists of the fourth pass |
| scan shift simulation | every chain | 18 of 18 chains (8,061 vectors) | scripts/scan_sim.py on the fourth pass's routed netlists |
| flat timing | run in every mode | func SS setup -140.8 ps (the tile's), hold -9.9 ps into a tile; shift and capture SS -70.4 and -19.0 ps; FF met | scripts/flat_timing.sh on the fourth pass, record "Fourth route of both levels" |
| static IR drop, top | 1.8% from the bumps | 0.374% (workload, 35.95 mW); shift 0.123% with the tiles' power left out (estimate) | `bira_top-workload` run and `--only power,ir` in shift, fourth pass, 4 by 10 bumps (signoff/bira_top_bumps.csv) |
| DRC, LVS | clean | tile 11 DRC markers and 18 shorts (fifth route); top fails on the router's markers and lost patches (fourth pass) | signoff/pending `bira_tile:drc`, `bira_top:drc`, `:lvs` |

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
`$FLOW_HOME`, Yosys with SymbiYosys, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with pytest (`.ci/run` installs pytest).

## Documents

- doc/specification.rst: what the block does, cycle by cycle, with the
  floorplan, clocking and budgets.
- doc/interface.rst: ports, registers and the outcome of meeting requests.
- doc/design_review.rst: the faults found in the plan and what covers each.
- runs/README.rst: the run table and the records of runs that decided
  something.
