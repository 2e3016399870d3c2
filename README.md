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

![bira_tile after placement](runs/bira_tile_place.png)

The picture shows `bira_tile` after detailed placement (run `tile-place-1`
in runs/README.rst, commit de91807): the two analyzers in blue at the west, the engine in red,
the dispatch in green and the input stage in orange at the east edge, where
every pin is.

## Status

The design is **not signed off**. Both levels end at placement, and no whole
`signoff run` has been made yet. signoff/pending lists every open item with
its figure.

| target | specified | measured | run |
|---|---|---|---|
| throughput, 8 lanes | 9.6 fails/ns | 9.6038 fails/ns | bench `test=workload`, commit c598f6d |
| latency, last fail to result | at most 12 cycles | 9 cycles | bench `test=latency`, commit c598f6d |
| bench runs | all pass | 12 of 12 at both levels | `signoff run ... --only design,bench` at both levels, commit 216f5af |
| mutants caught | 85% of 30, 70% of 20 in control | 87% (26 of 30), 90% (18 of 20) | `signoff run signoff/bira_top.toml --only mutants`, commit 216f5af |
| model exactness | every verdict equals brute force | 20,000 of 20,000 regions | `python3 -m pytest tests/model`, commit 216f5af |
| tile cells | about 24,000 | 34,841 synthesized, 35,231 placed | `tile-synth-1`, `tile-place-1`, commit de91807 |
| tile setup at placement, SS | no worse than -42 ps | -4.2 ps (ideal clocks) | `tile-place-1`, commit de91807 |
| tile utilization, aspect | 58%, 1:1.3 | 58.02%, 1:1.3007 at floorplan | `tile-place-1`, commit de91807 |
| clock 1.2 GHz, 5% OCV, 25 ps | setup met at SS | not routed yet | none yet, listed in signoff/pending |
| hold at SS and FF, func and shift | met | not run yet | none yet, listed in signoff/pending |
| SLVT share | at most 32% | 1.2% of placed tile cells | `tile-place-1`, commit de91807 |
| static IR drop, both workloads | 3% at 1.25x power | not run yet | none yet, listed in signoff/pending |
| DRC, LVS | clean | not run yet | none yet, listed in signoff/pending |

## Using the repository

The test command, which CI runs, is:

    make test

It runs the reference model's tests, the bench on the RTL at both levels with
the mutants of the top, the four-state reset simulation, `bira_tile` through
placement with the floorplan and constraint checks, and `signoff run --early`
on both levels. It prints one line a step and a closing count. A run from a
clean checkout took about 50 minutes on 15 cores, most of it in the mutants
(32 minutes) and the tile's synthesis and placement (39 minutes) side by side.

Other targets: `make cases` regenerates the bench's cases from the model,
`make place-tile` and `make place-top` build each level through placement.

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
