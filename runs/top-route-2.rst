Second route of the top and its sign-off runs
=============================================

The top was built again from synthesis against the routed tile's views (run
record "Route of the tile and its whole sign-off runs"), with the changes that
the first whole sign-off run of the top called for:

- RTL 7e37562: the counters take their events from a register of their own
  (the miss of -292.7 ps into the counters' gate enables).
- Flow bf53a1b: hold repair in shift in a session of its own
  (flow/scripts/shift_hold.tcl), port registers of ``clk`` balanced to their
  mean arrival, ``apb_pclk``'s port net buffered, the core reset
  synchronizer fixed at the middle of the spine, a higher cap on hold buffers,
  and smaller sink clusters in the tree.
- Constraints 20c4cb8: the scan ports false in function, and APB-to-core paths
  bounded to two ``clk`` periods.

At the tree (``make grt-top``, 8 threads, placement parasitics at the flow's
slow corner):

::

    Tile balance: top registers trail the tile pins by 9.0 ps more than the tiles' 464.0, 7 buffers
    Port balance: 483 port registers of clk, -24.8 to +18.3 ps about their mean, 22 buffers
    setup, bounded repair:  -266.1 ps -> -147.6 ps, 61 endpoints (u_result_arbiter/u_output_stage/u_skid_gate/u_icg/ENA)
    hold, function:         563 buffers, -79.8 ps left (u_lane_pipe6/u_port_stage/skid_data[7]/D)
    hold, shift:            -351.8 ps -> -19.1 ps, 101 cells (u_apb_regs/error/D)

In the first top run the same bounded repair ended at -298.8 ps, hold took
3,241 buffers, and shift hold was not repaired at all. Global route had no
overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              422810         56248           13.30%             0 /  0 /  0
    M3              697256        211793           30.38%             0 /  0 /  0
    M4              587348         32156            5.47%             0 /  0 /  0
    M5              595590        105158           17.66%             0 /  0 /  0
    M6              456013          3854            0.85%             0 /  0 /  0
    M7              486097         10431            2.15%             0 /  0 /  0

What is left at the tree is the top's skid stages that face a port or a tile:
the enable of a stage's clock gate follows ``res_ready``, ``fail_valid`` or a
tile's valid or ready within the cycle, and the gate's clock arrives about
280 ps ahead of the flip-flops behind it.

Experiment: the top's stages without clock gates
------------------------------------------------

Commit fde4c4f held the top's stage data with an enable in front of the
flip-flops instead of a gate. At the tree the miss moved to the data pins, as
the same signals then select every data bit: -140.5 ps at 1,396 endpoints,
against -147.6 ps at 61 with the gates. The change was reverted (19ce03d). The
stages need their port- and tile-side valid and ready registered before any
decision, which changes their cycle behaviour; that is open.

Route
-----

Detailed route ran one pass (``DETAILED_ROUTE_END_ITERATION=0``,
``ROUTE_REPAIR=0``, 14 threads), to reach the sign-off runs in this pass.

::

    [INFO DRT-0199]   Number of violations = 5362.

The markers lie along the spine, as in the first route
(runs/pictures/bira_top_route.png, from the flow's final report). The GDS
merges the routed tile's.

Sign-off, both workloads
------------------------

The functional workload's run took 88 minutes at ``-j 7`` beside the shift
run, most of it in DRC over the merged GDS and in the mutants. Its verdict,
with the pending list of the run's start:

::

    SIGNOFF FAIL bira_top-workload: 19 passed; failed: crossings, power, ir, record
      (each only "nothing fails under the pending row": those rows are removed);
      open: routing, drc, lvs, slack, clocks, electrical, levels
    PASS  structure, crossings (the new entries), equiv, rtl, bench 20 of 20, coverage,
          gatesim 24 of 24, mutants (same four survivors as before), macros, sdc, constrained
    power 32.458 mW (tiles at 3.436 mW each from their own run); IR 0.48% VDD, 0.44% VSS
      at the 420 bump feed points (limit 1.8%); shift: 71.5 mW, 0.58% and 0.60%
    slack     setup func SS -146.5 ps (91 endpoints); hold func SS -74.3 ps (32);
              setup shift/capture SS -113.1 ps (7); hold shift SS -101 ps (61)
    clocks    port skew 86.5 ps at SS (94 of 479 port registers, at most 41.65);
              clock pin slew 132.7 ps at TT (36 pins, at most 60)
    electrical apb_pclk's net still unbuffered: 2.721 ns at its mux (at most 0.32)
    routing   5,362-marker route: 1,026 end-of-line on M2, 536 spacing on M3, ...
    drc       16 rules at the markers, M4.AUX.3 (252) and V4.S.1-2-3 (245) the largest
    lvs       290 shorts; levels: the tile's own report says FAIL

The random-fill shift run (``-D workload=shift -D power_mode=shift``) ended
with the same verdict and the same failing and open checks: 19 passed,
mutants passing with the same survivors.

The first-route misses that this pass set out to remove: the counters' gate
enables (-292.7 ps) are gone, shift hold at the tiles' scan inputs went from
-240.3 ps to within the -101 ps above (now on chain paths into the APB read
data), crossings and structure pass, power and IR are judged with the bumps.
``apb_pclk`` is still unbuffered: with its clock taken off, repair_design did
not touch a net that no cell drives, so the port needs an inserted buffer first.

``signoff run signoff/bira_top.toml -j 7 --record`` and the same with
``-D workload=shift -D power_mode=shift``, side by side on this layout, with
the routed tile's views and its two sign-off reports. The worst setup path in
function, at SS, is a lane's ``fail_valid`` into its port stage's gate enable:

::

    reference (mean arrival)  u_result_buffer7/u_stage/skid_data[11]/CLK    0.6807 ns
    input external delay      0.3330                                         1.0137
    fail_valid[6] -> hold9204 (HB4xp67) -> input223 -> _188_ -> _189_ -> 3 buffers
    u_lane_pipe6/u_port_stage/u_main_gate/u_icg/ENA                          1.3296 arrival
    gate clock u_icg/CLK 1.2649, uncertainty -0.025, gate setup -0.0568      1.1831 required
                                                                              -0.1465 slack

The project's own scripts on these layouts
------------------------------------------

Scan shift simulation (``python3 scripts/scan_sim.py dft/bira_top.stil
build/scan_sim/bira_top.v build/scan_sim/bira_tile.v --jobs 2``, netlists of
both routed levels from tests/scan/write_netlist.tcl, the STIL written again
from the new chain reports):

::

    scan_sim: 8061 vectors, 137145 drive events, 145098 strobes, build 793 s, run 27 s, total 837 s
    chain0 to chain15   2,684 or 2,685 flip-flops, scan_clk0 to scan_clk3, 0 misses    pass
    chain16, chain17    1,559 and 1,558 flip-flops, scan_clk0, 0 misses                 pass
    scan_sim: 18 of 18 chains pass

SLVT share (``python3 scripts/check_slvt.py`` on both final netlists of the
sign-off runs):

::

    level                         cells      LVT      RVT     SLVT  SLVT %  verdict
    bira_tile                     38422    30276     6873     1273   3.31%  PASS
    bira_top without tiles        17526    12992     3949      585   3.34%  -
    bira_top with 8 tiles        324902   255200    58933    10769   3.31%  PASS

Flat timing (``scripts/flat_timing.sh --jobs 2``: both final netlists of the
sign-off runs, each tile copy with the tile's SPEF, the top's constraints, one
session a mode and corner):

::

    mode   corner  setup WNS   hold WNS   setup: tiles / top / through tile ports   hold: tiles / top / through
    func   slow    -227.3 ps   -350.1 ps  -162.0 / -227.3 / -90.2                   -350.1 / -72.3 / -53.8
    func   fast     +61.8 ps   -194.8 ps  +252.9 / +61.8 / +356.9                   -194.8 / -46.7 / +0.8
    shift  slow    -223.1 ps   -350.1 ps  +2349.6 / -223.1 / +584.6                 -350.1 / -100.1 / -0.3
    shift  fast    +109.9 ps   -194.8 ps  +2613.9 / +109.9 / +851.0                 -194.8 / -46.7 / +10.4
    capture slow   -219.5 ps  -350.1 ps  +2353.2 / -219.5 / +584.6                 -350.1 / -100.1 / -13.8
    capture fast   +112.0 ps  -194.8 ps  +2616.0 / +112.0 / +851.0                 -194.8 / -46.7 / +10.4

Every session ended with a miss (status 1 in build/flat_timing).

Flat, the top's worst setup path is the same port stage gate as at sign-off,
81 ps worse (-227.3 against -146.5 ps); the difference was not traced in
this pass. The tiles' hold
miss is the tile's own (tile_clock_skew). Paths through the tile ports miss
setup by 90.2 ps and hold by 53.8 ps in function at SS, which the tile's
Liberty views do not show at sign-off of the top.
