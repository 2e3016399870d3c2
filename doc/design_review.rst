Design review
=============

The plan was reviewed twice against the requirements, by readers who had no
part in it and who worked concrete cases through it. Each row below is a fault
that they showed with a failing case, the fix that is now in the specification,
and the test or run that covers it. A case marked *open* has no passing test or
run yet, and signoff/pending lists it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Two analyzers, each with twenty units and two completion slots over
       24-by-24 matrices, came to 31,000 to 48,000 cells at ``REGIONS = 2``
       against a 24,000-cell tile, and overfilled the 58% outline.
     - One evaluation engine per tile shared through a closing register. Each
       completion stage has a fixed letter. The fail-to-fail relation is kept
       as one triangle per matrix. ``REGIONS`` is set from the placed cells.
     - cell count per unit at the first synthesis and the placed-cell count,
       both in the run table
   * - R2
     - high
     - The last fail still in the write bypass while coverage read the store:
       (5,3) then (9,3, last) reported row 5 only, a single-fail region reported
       a stale entry, and a diagonal of six pivots then (3,0, last) took unit 0.
     - The closing register is loaded one cycle after the last entry is
       written. There is no write bypass, and the latency is 11 cycles (9
       before the compare stage and the engine's packing register;
       specification, "Pipeline and latency").
     - bench run ``directed``; model tests of the three streams
   * - R3
     - high
     - An analyzer stayed busy for three cycles after its last fail, so regions
       of eight fails ran at 80% of the rate with ``res_ready`` high.
     - The store is copied into the closing register, and the analyzer takes
       a new region's first record on the edge of the copy. The stall cases
       are stated exactly.
     - bench runs ``stalls`` (one-fail regions, two interleaved regions, and
       regions that open on the record after another's end) and ``workload``
   * - R4
     - high
     - ``REGIONS + 1`` overlapping regions (A1, B1, C1, A2 last) hung a lane,
       since C1 waited for an analyzer that only A2, queued behind it, could
       free.
     - A record that would open a region while every analyzer is open is not
       stalled. Its region is skipped and reports status 4. An APB counter
       counts skipped regions, and the ID register reports ``REGIONS``.
     - bench run ``skip``; model lane tests
   * - R5
     - high
     - A core reset alone broke the counter handshake. After an odd number of
       reads, a waiting read completed OKAY without a copy, or at random with
       an error.
     - Each domain sees the other's reset through its own synchronizer. The
       core holds its acknowledge during reset and clears it before it signals
       ready. A waiting read ends with ``apb_pslverr``. An APB reset clears the
       core's request synchronizer and acknowledge.
     - bench runs ``core_reset`` (odd and even read counts, a read right after
       the reset) and ``apb_reset``
   * - R6
     - medium
     - With synchronous reset assertion, lanes accepted records and a result
       could leave for two to three cycles after ``rst_n`` fell.
     - Every port is qualified by its level's synchronized reset. The
       specification gives the closing and opening edge of each port.
     - bench runs ``core_reset`` and ``apb_reset``
   * - R7
     - medium
     - Leaving test mode with a plain clock mux and no reset started the block
       from scan data, and a mux could pass a runt pulse.
     - ``fail_ready``, ``res_valid`` and ``apb_pready`` are low while
       ``scan_en`` is high. The test setup holds both resets low, clocks
       stopped, while ``test_mode`` changes.
     - bench run ``test_exit``; the four-state reset simulation
       (scripts/fourstate.sh); the test protocol's setup (open)
   * - R8
     - medium
     - The coverage and completion step runs about 843 ps in RVT at SS before
       derate and uncertainty, against 833 ps.
     - Logic is mapped to LVT, flip-flops and the tree's clock buffers are RVT
       (SLVT only above the routed top's late port registers), and SLVT is used
       only where LVT misses. One spare latency cycle is left for a split.
     - placed timing of the tile at SS in the run table
   * - R9
     - medium
     - Each rail on its own 50 um grid put bumps 35 um apart. At a true 50 um
       pitch each rail has half the bumps and the top's drop roughly doubles.
     - Bumps on a 50 um checkerboard, each fed over its pad footprint on M9.
       A power estimate at placement sizes the M8 and M9 straps.
     - power estimate at placement and ``signoff ir`` for both workloads
       (open)
   * - R10
     - medium
     - Scan ports of groups 1 to 3 timed against ``scan_clk0`` missed shift
       setup by about 1 ns, and no single strobe served all four groups.
     - Each group's scan ports are timed against its own clock, and the test
       protocol gives each group its own timing.
     - shift-mode timing at both levels and the scan shift simulation (open)
   * - R11
     - medium
     - A 2 ns budget on every port in the test modes relaxed the APB ports'
       4.5 ns.
     - The APB ports keep 4.5 ns in every mode.
     - the sdc check of ``signoff run --early`` in every mode

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - With regions A and B open, B's last fail followed in the next cycle by
       C's first fail found B neither open nor free. A design that treated B
       as open skipped C, a legal region, and lost its repair.
     - An analyzer is closed as soon as its last fail is taken. A new region
       takes a free analyzer, waits while one is closed, and is skipped only
       when every analyzer is open. Records match open analyzers only.
     - bench run ``directed``; model lane tests
   * - S2
     - high
     - A small skipped-region table overflowed. A region that was dropped
       without being remembered was analyzed later from its last fail alone and
       reported a false repair.
     - One skip mark per region number (128 a tile), set by the first skipped
       record and cleared by the region's last fail.
     - bench run ``skip`` (ten regions skipped at once); model lane tests
   * - S3
     - medium
     - After test mode, a reset release timed on four ``clk`` cycles could come
       before any ``apb_pclk`` edge, so the APB domain started from scan data.
     - Both resets stay low until four rising edges of ``clk`` and four of
       ``apb_pclk`` have occurred after ``test_mode`` falls.
     - bench run ``test_exit``; the test protocol's setup (open)
   * - S4
     - medium
     - A core reset of four ``clk`` cycles between two ``apb_pclk`` edges was
       never seen by the APB domain, which took the cleared acknowledge as the
       answer to a waiting read.
     - ``rst_n`` must stay low for at least three ``apb_pclk`` periods. The core
       holds its acknowledge unchanged during reset, clears it after, and
       signals ready one cycle later.
     - bench run ``core_reset``
