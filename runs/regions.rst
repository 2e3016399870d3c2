Choosing REGIONS
================

``REGIONS`` was to be set within 1 to 3 so that the tile's placed cells come
nearest 24,000. The first synthesis of the tile at ``REGIONS = 2`` (flow
synthesis, hierarchical, logic mapped to LVT) gave these counts.

=============  ======  ===========================================
unit           cells   note
=============  ======  ===========================================
bira_analyzer   6,030  each; 1,448 flip-flops
bira_engine    19,723  closing register and twenty units
rest            3,058  input and result stages, dispatch
tile           34,841  at ``REGIONS = 2``
=============  ======  ===========================================

By that measure ``REGIONS = 1`` (about 28,800 cells before placement) is the
nearest. We ran the bench on a copy of the design with ``REGIONS = 1`` and the
test cases generated for it (``signoff run signoff/bira_top.toml --only
bench``). The workload run failed its throughput check:

::

    fail run/test=workload: BENCH FAIL: workload rate 8.9202 records/ns over
    edges 141 to 3372, at least 9.6 required

With one analyzer, the first record of each region finds the analyzer closed
and waits one cycle for the engine's copy (rule 4 of the lane rules), so a lane
loses one cycle per region. Regions of 10 to 16 records then run at about 93%
of the rate. With two analyzers the next region opens in the other analyzer,
and the same run gives 9.6038 records/ns.

So ``REGIONS = 2`` is the smallest value that meets the throughput target,
and it is the design's value. The tile is then larger than the planned 24,000
cells, and signoff/pending lists that miss with its figure.

=========  ============  ===================
REGIONS    tile cells    workload records/ns
=========  ============  ===================
1          about 28,800  8.9202 (fails)
2          34,841        9.6038
=========  ============  ===================

The same copy also failed three runs on a round-robin check of the bench that
failed at ``REGIONS = 2`` as well at that time, so those three say nothing
about ``REGIONS``.
