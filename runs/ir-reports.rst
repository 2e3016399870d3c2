Static IR drop of both levels
=============================

The drops of a tile and of the top add up, since the tile's cells see the
top's drop at the tile's pins and their own drop inside the tile on top of it.
The specification ("Sizes and margins") allows 3% per rail at 1.25 times each
workload's power, so 2.4% at the measured power, of which 0.6% is the tile's
(from its M6 pins to its cells) and 1.8% the top's (from the bumps to the tile
pins and the top's cells). ``signoff run`` judges each level against its own
share. scripts/ir_budget.py adds the two levels' worst drops for each workload
and rail, scales the sum by 1.25 and holds it to 3%.

Every figure here comes from the previous sign-off runs, the whole runs
``bira_tile-workload``, ``bira_tile-shift``, ``bira_top-workload`` and
``bira_top-shift`` of the record "Port skew of the tile: a third ECO round"
(tile-eco-3 and top-eco-2-final in the run table), whose power figures are
the rows of runs/signoff.csv. They will be made again by the same scripts
from the closing sign-off run.

The analysis is static, at the typical corner and 0.7 V, with ideal
supplies. The tile is fed over its 25 M6 pin shapes of each rail. The top is
fed at the bump feed points of signoff/bira_top_sources.toml (220 for VDD,
200 for VSS) and counts each tile at the power of the tile's run in the same
workload, taken at one node of the tile near its centre.

The budget
----------

``python3 scripts/ir_budget.py`` on the four runs:

::

    func: bira_tile-workload 3.632 mW, bira_top-workload 38.896 mW (8 tiles at 3.632 mW), supply 0.7 V
    shift: bira_tile-shift 8.920 mW, bira_top-shift 76.415 mW (8 tiles at 8.920 mW), supply 0.7 V
    workload  rail    tile %     top %     sum %   x1.25 %  limit %  verdict
    func      VDD    0.14014   0.45200   0.59214   0.74018        3  PASS
    func      VSS    0.16729   0.36486   0.53214   0.66518        3  PASS
    shift     VDD    0.10943   0.59671   0.70614   0.88268        3  PASS
    shift     VSS    0.10557   0.55843   0.66400   0.83000        3  PASS
    ir_budget: PASS, 4 of 4 rails within 3% at 1.25 times the power

The worst rail is VDD in shift, at 0.883% against 3%. The sum adds the top's
worst pin wherever it lies. In shift that is a tile node (``u_tile3`` on VDD,
``u_tile7`` on VSS), but in function it is a clock cell in the spine, and
the tiles' own nodes read 0.259% (VDD) and 0.256% (VSS) there, so the sum is
pessimistic by 0.19% (VDD) and 0.11% (VSS) before the factor of 1.25.

The script takes each rail's worst drop from the solver's voltage file
(ir/VDD.voltage.csv and ir/VSS.voltage.csv, one line a pin at 1 uV), because
report.json gives only the worse rail as a figure (``ir_drop_pct``,
``ir_drop_mv``) and each rail's own drop only as rounded text in the items of
its ir check. It checks the two against each other: each rail's percentage,
millivolts and place in the report must be those of the voltage file, and
``ir_drop_mv`` its worse rail. The supply is the ratio of ``ir_drop_mv`` to
``ir_drop_pct``. It also checks that each run's power is of its own workload
and mode, and that the top counts a whole number of tiles at the power of the
tile's run, since a top run without the tiles' power (``--only power,ir``)
reads far too low. A missing run, report, rail, figure or unreadable line is
an error, and any error or a sum over 3% gives exit status 1.
tests/cases/ir_budget/run.sh runs it on trimmed copies of these runs and on
six bad inputs, each of which must fail with its own message.

The drop maps
-------------

Each picture is made by scripts/ir_map.py from the run's two voltage files,
written as a PNG by the script itself with zlib. VDD is on the left and VSS
on the right, on one colour scale from no drop (dark violet) to the run's worst
drop (yellow, the bar on the right). Each pixel shows the worst pin inside it.
A pixel without a pin between two that have pins takes the worse of them,
since the pins sit on the rails, and white is no pin. The red cross is the
worst pin of the rail. The tile's
pixel is 0.458 um and the top's 2.037 um. In the top, each tile is one node of
the voltage file and is drawn as a square with a grey edge.

::

    python3 scripts/ir_map.py build/signoff/bira_tile-workload runs/ir/bira_tile-workload.png

bira_tile, functional workload
------------------------------

The run ``bira_tile-workload`` read 3.632 mW on the run test=workload, mode
func, corner TT. Each rail's voltage file holds 81,235 pins.

====  =========  =========  ========  =======================  ===============
rail  drop (mV)  drop (%)   mean      worst pin                place (um)
====  =========  =========  ========  =======================  ===============
VDD   0.981      0.14014    0.062 mV  clkbuf_leaf_35_core_clk  (81.810, 36.990)
VSS   1.171      0.16729    0.063 mV  place5311                (83.187, 42.120)
====  =========  =========  ========  =======================  ===============

The limit is 0.6%. Both worst pins are at the east edge of the core. Fillers
and tap cells beside them read the same voltage, and the report names the
buffer.

.. image:: ir/bira_tile-workload.png

bira_tile, shift workload
-------------------------

The run ``bira_tile-shift`` read 8.920 mW on the run test=shift, mode shift,
corner TT.

====  =========  =========  ========  =======================  ===============
rail  drop (mV)  drop (%)   mean      worst pin                place (um)
====  =========  =========  ========  =======================  ===============
VDD   0.766      0.10943    0.152 mV  hold8000                 (82.917, 21.870)
VSS   0.739      0.10557    0.152 mV  hold8131                 (82.917, 22.140)
====  =========  =========  ========  =======================  ===============

Shift draws about 2.5 times the power of the functional workload. Its mean
drop is higher and its worst lower, and the map shows the current spread
more evenly over the core.

.. image:: ir/bira_tile-shift.png

bira_top, functional workload
-----------------------------

The run ``bira_top-workload`` read 38.896 mW on the run test=workload, mode
func, corner TT, of which 29.052 mW are the eight tiles at 3.632 mW. Each
rail's voltage file holds 80,257 pins.

====  =========  =========  ========  =======================  ================
rail  drop (mV)  drop (%)   mean      worst pin                place (um)
====  =========  =========  ========  =======================  ================
VDD   3.164      0.45200    0.947 mV  clkload6                 (109.674, 75.870)
VSS   2.554      0.36486    0.958 mV  clkbuf_leaf_18_core_clk  (88.128, 93.960)
====  =========  =========  ========  =======================  ================

The limit is 1.8%. The worst pins are clock cells in the south of the spine.

.. image:: ir/bira_top-workload.png

bira_top, shift workload
------------------------

The run ``bira_top-shift`` read 76.415 mW on the run test=shift, mode shift,
corner TT, of which 71.358 mW are the eight tiles at 8.920 mW.

====  =========  =========  ========  =======================  ================
rail  drop (mV)  drop (%)   mean      worst pin                place (um)
====  =========  =========  ========  =======================  ================
VDD   4.177      0.59671    1.088 mV  u_tile3                  (44.415, 431.328)
VSS   3.909      0.55843    1.133 mV  u_tile7                  (154.089, 430.944)
====  =========  =========  ========  =======================  ================

Here the tiles carry most of the current, and the worst nodes are those of
the two northern tiles.

.. image:: ir/bira_top-shift.png

What was not checked
--------------------

- The top takes each tile's current at one node, so the spread of the top's
  drop over a tile's pins is not seen, and the tile's run feeds all its pins
  at the full supply.
- The drop is static. Dynamic drop and current density (ir/NET.current.csv)
  were not judged.
- No run was made for this record. The scripts read the sign-off outputs of
  the runs named above.
