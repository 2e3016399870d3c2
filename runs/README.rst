Runs
====

One row a run that decided something. Slack is at SS (0.63 V, 100 C) with 5%
derate and 25 ps setup uncertainty, with ideal clocks before the clock tree.
Hold is at the flow's fast corner. Cells count placed standard cells without
taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - tile-synth-1
     - de91807
     - bira_tile
     - synthesis, ``REGIONS = 2``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 34,841
     - 4,518
     - "Choosing REGIONS"
   * - regions-1
     - 0272463
     - bira_tile
     - bench on RTL, ``REGIONS = 1``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - about 28,800
     - n/a
     - "Choosing REGIONS"
   * - tile-place-1
     - de91807
     - bira_tile
     - detailed placement
     - -4.2
     - -75.3
     - -0.9
     - not routed
     - not run
     - 35,231
     - 5,107
     - "First placement of the tile"
   * - top-place-1
     - 14a2712 flow, de91807 RTL
     - bira_top
     - detailed placement
     - -622 (tile pins), -219 (top)
     - -212,449
     - -757
     - not routed
     - not run
     - 16,596 and 8 tiles
     - 2,237 and 71,027 of tiles
     - "First placement of the top"
   * - tile-place-2
     - add71e4
     - bira_tile
     - detailed placement, checks
     - +1.8
     - 0.0
     - not read
     - not routed
     - not run
     - not read
     - not read
     - "Clock tree of the tile"
   * - tile-cts-2
     - add71e4
     - bira_tile
     - clock tree, bounded repair
     - -31.13
     - -6,499
     - +15.0 (margin)
     - not routed
     - not run
     - not read
     - +3.6% (hold buffers)
     - "Clock tree of the tile"
   * - top-cts-2
     - ce6dd29
     - bira_top
     - clock tree, balanced to the tiles
     - -298.8
     - not read
     - +10.0 (margin)
     - not routed
     - not run
     - not read
     - not read
     - "Clock tree of the top"
   * - top-route-1
     - ce6dd29 and this record's commit
     - bira_top
     - detailed route, one pass; sign-off run
     - -292.7 (sign-off, SS)
     - -193,200 (867 endpoints)
     - -13.1 func FF, -240.3 shift SS
     - 0 at global route
     - 5,711 router markers
     - not read
     - not read
     - "First route of the top and its sign-off run"
   * - tile-route-1
     - 8901687 flow, runs at a6350b9
     - bira_tile
     - detailed route, two passes; views; sign-off, both workloads
     - -162 (sign-off, SS)
     - -276,800 (2,993 endpoints)
     - -350.1 SS (scan inputs behind a delay chain)
     - 0 at global route
     - 7,945 router markers
     - 30,424 (buffers and ties aside)
     - 5,395.9
     - "Route of the tile and its whole sign-off runs"
   * - tile-cts-A
     - scratch, from tile-place-2
     - bira_tile
     - clock tree with ``-no_insertion_delay``, not routed
     - -38.99
     - -13,241.8
     - -19.97
     - not routed
     - not run
     - not read
     - not read
     - "Route of the tile and its whole sign-off runs"
   * - top-cts-3
     - fde4c4f (reverted)
     - bira_top
     - clock tree, stages held by enables
     - -140.5
     - not read (1,396 endpoints)
     - not read
     - not routed
     - not run
     - not read
     - not read
     - "Second route of the top and its sign-off runs"
   * - top-route-2
     - 6b260dc
     - bira_top
     - detailed route, one pass; sign-off, both workloads
     - -146.5 (sign-off, SS)
     - -2,959 (91 endpoints)
     - -74.3 func SS, -101.0 shift SS
     - 0 at global route
     - 5,362 router markers
     - 17,526 and 8 tiles
     - not read
     - "Second route of the top and its sign-off runs"
   * - top-grt-A
     - 2b26628
     - bira_top
     - global route, port buffers placed freely
     - -94.9 (placement parasitics)
     - -9,823
     - -24.5
     - 0
     - not routed
     - not read
     - not read
     - "Third route of both levels"
   * - top-grt-B
     - 2b26628, band regions
     - bira_top
     - global route, port stages in band regions
     - -144.3 (placement parasitics)
     - -29,722
     - +8.6
     - 0
     - not routed
     - not read
     - not read
     - "Third route of both levels"
   * - tile-route-2
     - 2b26628 RTL, 0391eff flow
     - bira_tile
     - detailed route, two passes; views; sign-off, workload (shift: power and IR)
     - -126.8 (sign-off, SS)
     - -235,600 (3,054 endpoints)
     - +4.6 (sign-off, all modes)
     - 0 at global route
     - 7,308 router markers
     - 30,228 logic cells
     - 5,450.3
     - "Third route of both levels"
   * - top-route-3
     - e54f754 RTL, 0391eff flow
     - bira_top
     - detailed route, one pass; sign-off, workload
     - -51.3 (sign-off, SS)
     - -752.5 (68 endpoints)
     - -62.1 func SS, -254.6 shift SS
     - 0 at global route
     - 5,517 router markers
     - 16,827 and 8 tiles
     - not read
     - "Third route of both levels"
   * - tile-route-4
     - 4ea926e RTL, ec33ada flow
     - bira_tile
     - detailed route, three passes; views; sign-off, workload
     - -140.7 (sign-off, SS)
     - -209,500 (3,031 endpoints)
     - +6.3 (sign-off, all modes)
     - 0 at global route
     - 5,050 router markers
     - 38,818
     - 5,435.1
     - "Fourth route of both levels"
   * - top-route-4
     - 4ea926e RTL, a28d51b flow
     - bira_top
     - detailed route, one pass; repair on the routed wires; sign-off, workload (shift: power and IR)
     - -37.2 (sign-off, SS)
     - -1,164 (137 endpoints)
     - +3.8 (sign-off, all modes)
     - 0 at global route
     - 713 router markers (21,135 in sign-off, patches lost)
     - 20,785 and 8 tiles
     - 2,936.9
     - "Fourth route of both levels"
   * - tile-route-5
     - ab65486 RTL, 7152492 flow
     - bira_tile
     - detailed route, four passes; views; sign-off, workload (shift: power and IR)
     - -62.9 (sign-off, SS)
     - -4,368 (223 endpoints)
     - +2.3 (sign-off, all modes)
     - 0 at global route
     - 263 router markers (217 in sign-off, 11 in the GDS)
     - 40,028
     - 5,650.1
     - "Fifth route of the tile"
   * - tile-route-6
     - 9f40ffe RTL, be81d1f flow
     - bira_tile
     - detailed route, four passes; views; sign-off, workload (shift: power and IR)
     - -33.2 (sign-off, SS)
     - -2,014 (289 endpoints)
     - +5.3 (sign-off, all modes)
     - 0 at global route
     - 79 router markers (74 in sign-off, 2 in the GDS)
     - 40,085
     - 5,676.3
     - "Sixth route of the tile, fifth of the top"
   * - top-route-5
     - 9f40ffe RTL, be81d1f flow
     - bira_top
     - detailed route, one pass; repair on the routed wires; sign-off, workload (shift: power and IR)
     - -58.3 (sign-off, SS)
     - -302 (37 endpoints)
     - -3.1 (sign-off, func FF, res_ready)
     - 0 at global route
     - 742 router markers (534 in sign-off, 54 in the GDS)
     - 22,457 and 8 tiles
     - 3,107.7
     - "Sixth route of the tile, fifth of the top"
   * - tile-eco-1
     - 9f40ffe RTL, 8a6d9a2 flow (DRT-1231 lookup fixed after it)
     - bira_tile
     - ECO on the sixth route's routed wires, router in two calls of four passes; not signed off
     - +5.0 (ECO's extraction, SS)
     - 0.0
     - +4.4
     - n/a
     - 1,196 router markers
     - 40,090
     - not read
     - "ECO of the tile, sixth route of the top"
   * - top-route-6
     - 70d15be RTL, efcf6c7 flow
     - bira_top
     - detailed route, five passes; ECO in function and shift; sign-off, workload (shift: power and IR)
     - -16.1 (sign-off, SS)
     - -16.1 (1 endpoint)
     - +4.7 (sign-off, all modes)
     - 0 at global route
     - 0 router markers (0 in sign-off)
     - 21,237 and 8 tiles
     - 2,972.9
     - "ECO of the tile, sixth route of the top"
   * - tile-eco-2
     - 9f40ffe RTL, 51058c6 flow
     - bira_tile
     - tile-eco-1 routed on (route step, eight passes); sign-off, workload (shift: power and IR)
     - +4.7 (sign-off, SS)
     - 0.0
     - +4.2 (sign-off, all modes)
     - n/a
     - 0 router markers (0 in sign-off)
     - 40,090
     - 5,676.7
     - "ECO routes of both levels"
   * - top-eco-2
     - 70d15be RTL, 51058c6 flow
     - bira_top
     - second ECO round on top-route-6, function and shift; sign-off, workload (shift: power and IR)
     - +0.2 (sign-off, SS, to res_data[56]); +5.6 between registers
     - 0.0
     - +4.7 (sign-off, all modes)
     - n/a
     - 0 router markers (0 in sign-off)
     - 21,245 and 8 tiles
     - 2,973.6
     - "ECO routes of both levels"
   * - tile-eco-3
     - 9f40ffe RTL, 8eb37c1 flow
     - bira_tile
     - third ECO round on tile-eco-2 (function, ``port_late``), routed; views; whole sign-off runs, workload and shift
     - +7.2 (sign-off, SS)
     - 0.0
     - +5.2 (sign-off, all modes)
     - n/a
     - 0 router markers (0 in sign-off)
     - 40,092
     - 5,676.8
     - "Port skew of the tile: a third ECO round"
   * - top-eco-2-final
     - 70d15be RTL, 8eb37c1 flow
     - bira_top
     - top-eco-2's layout, final report and GDS again with tile-eco-3's views and GDS; whole sign-off runs, workload and shift
     - +0.2 (sign-off, SS, to res_data[56]); +5.6 between registers
     - 0.0
     - +4.7 (sign-off, all modes)
     - n/a
     - 0 router markers (0 in sign-off)
     - 21,245 and 8 tiles
     - 2,973.6
     - "Port skew of the tile: a third ECO round"
   * - mutants-1
     - 5bb6ac7
     - bira_top
     - RTL: mutant check, count run, proof of the synchronizer survivor
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - "Surviving mutants of the top"
   * - tile-port-skew-1
     - cf8d088
     - bira_tile
     - tree and global route in a scratch run from the working build's placement, 3 threads
     - -19.6 (global route)
     - -781.5
     - +2.4
     - not read
     - not routed
     - not read
     - not read
     - "Port skew of the tile at the clock tree"
   * - flat-timing-1
     - 4e92dd5
     - bira_top with 8 tiles
     - flat timing on the sign-off netlists and SPEF of tile-eco-3 and top-eco-2-final, every mode at SS and FF, ports judged
     - +0.2 (func SS, ``res_data[56]``)
     - 0.0
     - +4.7 (func FF, ``fail_valid[5]``)
     - n/a
     - n/a
     - n/a
     - n/a
     - "Flat timing of the top's ports"
   * - top-floorplan-1
     - 82dd608
     - bira_top
     - detailed placement at the fixed outline, checks, global route on the placement (scratch, routed tile's views)
     - -114.5 (tile pins, ideal clocks), -1.9 (top)
     - -906.7
     - not read
     - 159 (spine's foot)
     - not run
     - not read
     - not read
     - "The top at its fixed outline"
   * - top-floorplan-2
     - 3280083 (scripts not kept)
     - bira_top
     - three corridor layouts at the spine's foot, detailed placement and global route (scratch)
     - -241.2 to -319.3 (counters)
     - -98,090.6 to -109,208.6
     - not read
     - 4,312 at best
     - not run
     - not read
     - not read
     - "The top at its fixed outline", section "The spine's foot"
   * - top-floorplan-3
     - 3a25a9f
     - bira_top
     - placement without the placer's kept buffers: scratch to global route (3 threads), and make from a clean clone through global route after the tree (8 threads, working build's tile views)
     - -107.7 at placement (scratch)
     - -1,383.4 at placement (scratch)
     - not read
     - 0 (both)
     - not run
     - not read
     - not read
     - "The top at its fixed outline", section "The spine's foot: the placer's own buffers"
   * - top-route-3 (topx)
     - 3a25a9f
     - bira_top
     - make from a clean clone through detailed route and the first ECO round's reading (8 threads, working build's tile views)
     - -38.8 at global route, -42.6 after detailed route
     - -1,812.5 at global route
     - -8.9 after detailed route
     - 0
     - 9 after detailed route
     - not read
     - not read
     - "The top routed at its fixed outline"
   * - top-grt-t1 to t3
     - working tree before 3d95a82 (t1), 3d95a82 (t2), 245b94c (t3)
     - bira_top
     - tree step and global route with the repair on the global routes, from topx's placement (scratch, 6 threads)
     - +6.0 on sign-off's reference (t3)
     - 0.0 (t3)
     - -2.6 at FF alone (t3)
     - 0
     - not routed
     - not read
     - not read
     - "The top routed at its fixed outline"
   * - top-route-3 (t3 routed)
     - 245b94c
     - bira_top
     - detailed route of t3's global routes (scratch, 6 threads), own extraction, both corners
     - -8.2
     - -21.6
     - +4.1
     - 0
     - 7 markers
     - not read
     - not read
     - "The top routed at its fixed outline", section "Detailed route of t3"
   * - closure-tile-2
     - d78515f, then 3d95a82 from the tree step
     - bira_tile
     - make signoff from a clean clone on 8 threads: detailed route and the first ECO round's repair (its route still running at the landing)
     - +18.6 at global route, -4.6 after detailed route
     - -5.1 after detailed route
     - +14.6 at global route, +9.1 after detailed route
     - 0
     - 174 after detailed route
     - not read
     - not read
     - "Closure from a clean checkout: the tile", section "The second clean run"
   * - closure-tile-3
     - c21af4a
     - bira_tile
     - make signoff from a clean clone on 8 threads: routed to no marker, ECO round clean and unchanged, final report, GDS, views; bira_tile-workload sign-off run
     - +30.8 at global route, +7.4 after detailed route (sign-off +7.369)
     - 0.0
     - +14.6 at global route, +8.7 after detailed route (sign-off +8.693)
     - 0
     - 0
     - not read
     - 5,736.8 (sign-off)
     - "Closure from a clean checkout: the third run"
   * - top-route-3 (t5)
     - c21af4a
     - bira_top
     - scratch from topx's placement on the working build's tile views, 6 threads: tree, global route with the corner repairs, detailed route to no marker, own extraction a corner at a time
     - +23.0 at global route (SS alone), -10.8 routed (SS)
     - -42.7 routed (SS)
     - +14.8 at global route (FF alone), +9.1 routed (FF)
     - 0
     - 0
     - not read
     - not read
     - "Closure from a clean checkout: the third run", section "The top, scratch run t5"
   * - closure-top-4
     - 2902939
     - bira_top
     - the top of the third make signoff, after the legalizer fix: placement, tree, global route with the corner repairs, detailed route to no marker (1 h 40 min, 8 threads), first ECO round (function clean and unchanged; shift open, its ECO route at 563 markers after 20 passes); a sign-off run before the ECO on a scratch final report (SIGNOFF FAIL: shift hold, port skew 43.1 ps, record, and power, ir and levels not run)
     - +38.2 at global route (SS alone), +6.3 routed (both corners, own extraction)
     - 0.0 routed
     - +15.0 at global route (FF alone), +7.3 routed in function, -0.8 in shift
     - 0
     - 0 after detailed route
     - not read
     - not read
     - "Closure from a clean checkout: the counters' group and the legalizer"
   * - closure-tile-4
     - 25fc2f3, moved to 7501c3f before the tree step
     - bira_tile
     - make from a clean clone on 8 threads, the RTL that takes a new region at the copy edge: routed to no marker (2 h 3 min), ECO round clean and unchanged, final report, GDS, views; bira_tile-workload and bira_tile-shift sign-off runs with --record (SIGNOFF PASS both)
     - +24.0 at global route, +13.8 after detailed route (sign-off +13.755)
     - 0.0
     - +15.0 at global route, +9.4 after detailed route (sign-off +9.402)
     - 0
     - 0
     - 35,682 synthesized
     - 5,697.2 (sign-off)
     - "Closure from a clean checkout: the interleaved regions"
   * - closure-top-5
     - abd4c18, global route again at 90fa868
     - bira_top
     - the top of the fourth clean run on closure-tile-4's views: placement, tree with the port registers balanced to the mean of all registers, global route with the corner repairs (first attempt stopped on EST-0104 after port register moves); not routed further (the lanes' input paths hold shift hold and function setup apart)
     - -5.3 after the tree, +6.9 at global route (SS alone); -48.0 in a timing session of the same routes
     - not read
     - -70.6 after the tree, +14.1 at global route (FF alone), +15.0 in shift
     - not read
     - not routed
     - not read
     - not read
     - "Closure from a clean checkout: the interleaved regions"
   * - closure-top-6
     - this record's commit
     - bira_top
     - closure-top-5 with the port registers balanced about their own mean again: tree and global route with the corner repairs; routed on as closure-top-7
     - +2.3 after the tree, +24.2 at global route (SS alone and after the shift repair)
     - 0.0 at global route
     - +11.9 after the tree, +15.0 at global route (FF alone), +15.0 in shift
     - not read
     - not routed at the record
     - not read
     - not read
     - "Closure from a clean checkout: the interleaved regions", section "Port registers about their own mean again"
   * - closure-top-7
     - babc1eb's global routes; 040639e and c48b424 from the ECO on
     - bira_top
     - closure-top-6 routed on: detailed route to no marker (1 h 6 min, 8 threads), port_vt.tcl (48 clock buffers to SLVT above late port registers), two ECO rounds clean, final report, GDS, views; bira_top-workload and bira_top-shift sign-off runs with --record (SIGNOFF PASS both)
     - +2.3 after detailed route, +7.5 after the ECO (sign-off +7.462)
     - 0.0
     - +1.3 after detailed route, +14.7 after the ECO, +14.8 in shift (sign-off +14.83)
     - 0
     - 0
     - 10,746 synthesized
     - 3,268.1 (sign-off)
     - "Closure from a clean checkout: the interleaved regions", sections "The top routed, and its port registers on SLVT clock cells" and "The top's sign-off runs"
   * - signoff-make-1
     - 2cb6b27 (layouts of closure-tile-4 and closure-top-7)
     - both
     - ``make signoff`` as one run, the layouts found up to date by their stamps: 15 of 15 steps, SIGNOFF PASS in the four sign-off runs (record 19 of 19 and 20 of 20), flat timing and the other scripts pass
     - +7.5 (top, func, SS), +13.8 (tile); flat +7.5
     - 0.0
     - +14.8 (top), +9.4 (tile); flat +0.5 (shift, SS)
     - n/a
     - 0 (sign-off drc)
     - n/a
     - n/a
     - "Closure from a clean checkout: the interleaved regions", section "make signoff as one run"
   * - views-shift-1
     - d78515f (before); the fix lands with the record
     - bira_top
     - view-writing session in shift mode on the routed top of top-eco-2-final, before and after the mended Liberty
     - n/a
     - n/a
     - -15.8 before, +17.44 after (SS, shift)
     - n/a
     - n/a
     - n/a
     - n/a
     - "Shift timing of the hand-off views"
   * - closure-tile-1
     - 405d54a to cf8d088
     - bira_tile
     - make from a clean clone on 8 threads: detailed route, first ECO round (stopped in its route step)
     - -49.6 after route, -17.9 after the ECO round's route
     - -254.3 after the ECO round
     - +3.3 after route, +5.0 after the ECO round
     - 0 at global route
     - 154 after detailed route, 1,269 after the ECO round
     - not read
     - not read
     - "Closure from a clean checkout: the tile"

The bench figures of commits c598f6d and 216f5af are 9.6038 fails/ns on the
workload run and a latency of 9 cycles in every uncontended result. The tile's
placement picture is runs/bira_tile_place.png, the top's placement and route
pictures are runs/pictures/bira_top_place.png and bira_top_route.png.

Records of this pass: "Clock tree of the tile" (tile-cts-1.rst), "Clock tree
of the top" (top-cts-1.rst), "First route of the top and its sign-off run"
(top-route-1.rst), "First power estimate and the top's straps"
(power-estimate-1.rst) and "First scan shift simulation" (scan-sim-1.rst).
Later: "Route of the tile and its whole sign-off runs" (tile-route-1.rst) and
"Second route of the top and its sign-off runs" (top-route-2.rst).
The third pass: "Third route of both levels" (route-3.rst).
The fourth pass: "Fourth route of both levels" (route-4.rst). Its runs' rows
in runs/signoff.csv were replaced by later ones, and its figures stand in that
record.
The fifth route of the tile: "Fifth route of the tile" (route-5.rst). Its
figures stand in that record.
The sixth route of the tile and the fifth of the top: "Sixth route of the
tile, fifth of the top" (route-6.rst), the `bira_tile-workload` and
`bira_top-workload` rows of runs/signoff.csv and the `power_mw` rows of both
`-shift` names (their other rows come from older whole runs in shift).
The top's surviving mutants, with the count run and the synchronizer proof:
"Surviving mutants of the top" (mutants-1.rst).
The tile's ECO and the sixth route of the top: "ECO of the tile, sixth route
of the top" (route-7.rst), the `bira_top-workload` rows of runs/signoff.csv and
the `power_mw` row of `bira_top-shift`.
The tile's ECO routed to the end, the top's second ECO round, both levels'
whole sign-off runs and the RTL freeze: "ECO routes of both levels"
(route-8.rst), the `bira_tile-workload` and `bira_top-workload` rows of
runs/signoff.csv and the `power_mw` rows of both `-shift` names (their other
rows come from older whole runs in shift).
The tile's third ECO round, which closed its port skew, and both levels'
SIGNOFF PASS runs: "Port skew of the tile: a third ECO round" (route-9.rst),
and every row of runs/signoff.csv, from whole runs of both levels in both
workloads.
This pass: the tile's port registers balanced in the tree step, "Port skew of
the tile at the clock tree" (tile-port-skew-1.rst); the STIL at the 5 ns scan
clock, "Scan shift at the 5 ns scan clock" (scan-sim-2.rst); flat timing with
the top's ports judged, "Flat timing of the top's ports" (flat-timing-1.rst);
the summed IR drop of both levels with drop maps, "Static IR drop of both
levels" (ir-reports.rst), from the whole sign-off runs of the record "Port
skew of the tile: a third ECO round"; the top at its fixed outline, "The top
at its fixed outline" (top-floorplan-1.rst); the row count survivors, "Row count survivors of the top: a proof" (mutants-2.rst); the tile
rebuilt by make from a clean clone, "Closure from a clean checkout: the tile"
(closure-1.rst), with its second clean run; the top's first detailed route at
its fixed outline and its repair on the global routes, "The top routed at its
fixed outline" (top-route-3.rst); and the shift timing of the hand-off views,
"Shift timing of the hand-off views" (views-1.rst); the third clean run, "Closure from a clean
checkout: the third run" (closure-2.rst), and its top after the legalizer's
fix, "Closure from a clean checkout: the counters' group and the legalizer"
(closure-3.rst); the fourth clean run, on the RTL that takes a new region at
the copy edge, "Closure from a clean checkout: the interleaved regions"
(closure-4.rst).
