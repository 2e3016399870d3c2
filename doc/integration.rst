Mortar-BIRA integration
=======================

``bira_top`` is delivered as one hard macro. It holds eight copies of the
hardened tile ``bira_tile`` in two columns of four, with the lane pipes, result
arbiter, APB register port and test control in the spine between the columns
and in a band along the south edge. Everything inside the outline is routed
and has its own supply grid up to M9, so the chip only places the block,
connects its signal pins and lands supply bumps on it.

The ports and registers are given in the Mortar-BIRA interface document, and
the behaviour behind them in the Mortar-BIRA specification. This document
covers what the chip needs to place, connect, time, power and test the block.

Outline and pins
----------------

The block's outline is 193.86 um wide and 476.55 um high. The flow sets it as
a fixed outline (``BIRA_FLOORPLAN_DIE`` of the top's flow settings, snapped to
the 0.054 um site and 0.27 um row grid, on which it already lies), with a core
margin of 1.08 um. Each tile is 84.51 um by 109.89 um, also a fixed setting.
The LEF abstract obstructs M1 to M9 over the whole outline, so the chip routes
nothing across the block. The pad layer is left free for the bumps.

Every signal pin sits on the die edge, as a pin four wire widths long:

=====  =====  ==================================================================
edge   layer  pins, in order
=====  =====  ==================================================================
south  M5     west to east: lanes 0 to 3, ``clk``, ``rst_n``, ``res_ready``,
              ``res_valid``, ``res_lane[0]`` to ``[2]``, ``res_data[0]`` to
              ``[63]``, lanes 4 to 7
west   M4     south to north, from the south corner: ``apb_pclk``,
              ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
              ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``,
              ``apb_prdata`` (each bus from bit 0 up), ``apb_pready``,
              ``apb_pslverr``
north  M5     west to east, centred on the spine: ``test_mode``, ``scan_en``,
              ``scan_clk0`` to ``scan_clk3``, ``scan_in[0]`` to ``[17]``,
              ``scan_out[0]`` to ``[17]``
east          none
=====  =====  ==================================================================

Each lane ``i`` on the south edge is ``fail_data[24i]`` to ``fail_data[24i+23]``,
then ``fail_valid[i]`` and ``fail_ready[i]``, which is the test engine's pin
order. The 279 south pins are spread evenly over the core width in whole M5
tracks. The west pins are four M4 tracks apart and the north pins four M5
tracks apart. The LEF gives every pin's exact place.

The tile's pins all lie on its east edge on M4, facing the spine (the west
column is placed R0 and the east column MY). They matter to the chip only for a
flat analysis.

Clocks
------

===========  ==========  ==========================  =====================================
clock        period      waveform                    clocks
===========  ==========  ==========================  =====================================
clk          833 ps      rises at 0                  core logic of the tiles and the top
apb_pclk     10 ns       rises at 0                  APB register port
scan_clk0    5 ns        rises at 0, falls at 2.5    group 0: tiles of lanes 0 and 4, and
                                                     all of the top's own logic
scan_clk1    5 ns        rises at 1.25, falls 3.75   group 1: lanes 1 and 5
scan_clk2    5 ns        rises at 2.5, falls at 5    group 2: lanes 2 and 6
scan_clk3    5 ns        rises at 3.75, falls 6.25   group 3: lanes 3 and 7
===========  ==========  ==========================  =====================================

``clk`` runs at 1.2 GHz. ``apb_pclk`` (100 MHz) is asynchronous to it, and
every crossing between the two goes through a two-flop synchronizer. The block's
own constraints bound the crossings to one ``clk`` period from ``clk`` to
``apb_pclk`` and two from ``apb_pclk`` to ``clk``, so the chip need not relate
the two clocks at all.

Group ``g`` is tile row ``g`` (lanes ``g`` and ``g + 4``). ``test_mode`` selects
the scan clocks in every clock mux of the block, so the functional clocks and
the scan clocks never reach a register together. The four scan clocks must
come from one tester timing set with the offsets above, because functional
paths between groups are timed with those offsets in capture. The block has no
clock output, and no generated clock.

The clock insertion delay of the block, as its Liberty views give it (the
``max_clock_tree_path`` rise of ``clk``, from ``make views`` on the routed
databases of runs tile-eco-3 and top-eco-2-final), is:

=========  ======  ========  =====
level      slow    typical   fast
=========  ======  ========  =====
bira_top   864.1   627.8     491.5
bira_tile  475.7   333.7     252.5
=========  ======  ========  =====

Figures are in ps. The chip can use them to balance its own clock tree against
the block's registers.

Resets
------

``rst_n`` resets the core and ``apb_presetn`` the APB register port. Both are
active low and may change at any time and in any order, since each is
synchronized by two flip-flops in its own clock domain. Every register is
reset synchronously, so a reset acts only while its clock runs:

* ``rst_n`` must stay low for at least four ``clk`` cycles and three
  ``apb_pclk`` periods, with both clocks running, so that the APB domain sees
  every core reset.
* ``apb_presetn`` acts from the first rising edge of ``apb_pclk`` that samples
  it low, even if it rises again before the next edge.

The edges at which ``fail_ready``, ``res_valid``, ``apb_pready`` and
``apb_pslverr`` close and open are listed in the interface document, section
"Ports across resets and modes". A counter read or CLEAR write while the core
is in reset ends with ``apb_pslverr``, so software can poll the STATUS
register's CORE_READY bit after a core reset.

``test_mode`` may change only while both resets are low and every clock is
stopped, so that no clock mux passes a runt pulse. After ``test_mode`` falls,
both resets must stay low until at least four rising edges of ``clk`` and four
of ``apb_pclk`` have occurred. The block then never starts from scan data. The
specification section "Entering and leaving test mode" gives the reason.

Port budgets
------------

Port delays count from the mean arrival of the port's clock at the block's own
registers, not from the clock pin. A chip register that talks to the block
should therefore see its clock at about the block's insertion delay above.

===============================  ============  ========================  ===========================
ports                            mode          clock                     outside the block, max
===============================  ============  ========================  ===========================
``fail_valid``, ``fail_data``,   func          clk                       333 ps, in and out
``fail_ready``
``res_ready``, ``res_valid``,    func          clk                       417 ps, in and out
``res_data``, ``res_lane``
``apb_*`` except ``apb_pclk``    every mode    apb_pclk in func,         4.5 ns, in and out
                                               scan_clk0 in shift and
                                               capture
every other port                 shift,        scan_clk0, except each    2 ns, in and out
                                 capture       tile's ``scan_in`` and
                                               ``scan_out``, which use
                                               their group's clock
``rst_n``                        func          none                      833 ps from the pin to its
                                                                         synchronizer, no hold check
``scan_in``, ``scan_out``        func          none                      no timing (false paths)
===============================  ============  ========================  ===========================

Every minimum delay is 0. An input may change as soon as the clock edge has
reached the block's registers, and an output may change right after it. The
block was signed off with a ``BUFx4_ASAP7_75t_R`` driving each input and a load
of 10 fF on each output.
The APB budget is the same 4.5 ns on the 5 ns scan clock in the test modes,
which leaves half a nanosecond inside the block. The specification section
"Sizes and margins" derives all of these.

Supplies and bumps
------------------

The block has one supply domain, ``VDD`` and ``VSS``, at 0.7 V nominal. Its
timing views are at the kit's corners:

=======  =======  ===========  ===========
view     corner   supply       temperature
=======  =======  ===========  ===========
slow     SS       0.63 V       100 C
typical  TT       0.70 V       25 C
fast     FF       0.77 V       0 C
=======  =======  ===========  ===========

The supply pins are the M9 straps of the block's grid. Supply bumps sit on a
50 um pitch over the whole outline, with ``VDD`` and ``VSS`` alternating in a
checkerboard, and each 16 um pad feeds the M9 straps under it.
signoff/bira_top_bumps.csv lists the 40 bumps (4 by 10) with their net and
centre, and ``make bumps`` checks the map against the routed straps.

The IR-drop limit is 3% per rail at 1.25 times each workload's power, which is
2.4% at the measured power. It is split as 0.6% inside a tile (from its M6
pins to its cells) and 1.8% at the top (from the bumps to the tile pins and
the top's cells), and it covers the block from its bumps inward. Any drop ahead
of the bumps belongs to the chip. The last sign-off runs (record "Static IR
drop of both levels") read 38.90 mW for the functional workload and 76.41 mW
for scan shift, and the two levels' drops add up to at most 0.706% (VDD in
shift), 0.883% at 1.25 times the power.

Layers
------

==========  ================  ================  ======================================
level       signal layers     clock layers      supply
==========  ================  ================  ======================================
bira_tile   M2 to M6          M4 to M6          M1 and M2 rails, M5 and M6 straps;
                                                pins on the M6 straps
bira_top    M2 to M7          M4 to M7          M7 to M9; pins on the M9 straps
==========  ================  ================  ======================================

Test
----

dft/bira_top.stil is the STIL protocol of the whole block. It holds 18 scan
chains: top chains ``2t`` and ``2t + 1`` are tile ``t``'s, 2,839 flip-flops
each, and chains 16 and 17 are the top's own, 1,597 each. ``scan_en`` is the
scan enable and ``test_mode`` selects the scan clocks. The ``test_setup`` macro
holds both resets low with every clock stopped while it raises ``test_mode``,
and ``load_unload`` shifts all 18 chains at once, one 5 ns vector a bit, with
each group's clock at its own edges. The file holds the chain test only, and no
ATPG patterns. The waveform table, the force and strobe times of each group and
the preload vector that gives groups 0 to 2 their data a vector ahead are
described in the specification section "Test protocol".

To run it:

::

    make stil        # writes dft/bira_top.stil again from both levels' chain reports
    make scan-sim    # simulates the protocol's shift on both routed netlists

``make stil`` needs both levels placed, and ``make scan-sim`` both levels
routed. The scan simulation (scripts/scan_sim.py) reads the STIL file, checks
its timing against the scan clocks and compares every strobe of the scan
outputs with the value that the protocol expects.

Views
-----

``make views`` writes the hand-off views of both routed levels into
build/views/bira_tile/ and build/views/bira_top/, after ``make final-tile
views-tile final-top``. Each level's views are checked once written, and its
checks.done is written only when all six checks pass. A check that cannot run
stops make.

==================  ===================================  ========================================
view                written by                           checked with
==================  ===================================  ========================================
LEVEL.gds           the flow's final GDS, copied; the    KLayout reads it: one top cell named
                    top's holds the tile's layout        after the level, spanning the LEF's
                                                         outline, and at the top eight tiles
                                                         whose cell spans the tile's outline
LEVEL.lef           tile: ``views-tile``, copied; top:   OpenROAD reads it with the kit's
                    write_abstract_lef on the routed     technology LEF, and its signal pins
                    database                             must be the netlist's ports, name for
                                                         name
LEVEL_slow.lib,     tile: ``views-tile``, copied; top:   OpenSTA reads each view: its pins must
LEVEL_typical.lib,  write_timing_model, one session      be the LEF's, its arcs the same at the
LEVEL_fast.lib      for each corner with that corner     three corners, and its clock insertion
                    alone loaded                         must fall from slow to fast
LEVEL.v             write_verilog on the routed          linked in OpenROAD with the kit's LEF
                    database                             (and the tile's LEF at the top): no
                                                         fill, tap or decap cell, eight tiles at
                                                         the top
LEVEL.spef          extract_parasitics on the routed     read_spef on the netlist at each corner:
                    database                             every driver with a load is annotated
LEVEL_func.sdc,     write_sdc on the routed database     OpenSTA on the netlist and SPEF with the
LEVEL_shift.sdc,    after the committed mode SDC         written SDC: worst setup and hold slack
LEVEL_capture.sdc                                        at each corner equal those of the
                                                         committed SDC on the database
==================  ===================================  ========================================

Some properties of the views are worth knowing:

* The netlist leaves out the fill, tap and decap cells, which have no logic
  and no signal pin. It is meant for timing, simulation and equivalence, and
  the SPEF matches it. The physical-only cells are in the GDS.
* The SPEF comes from one extraction with the kit's OpenRCX rules, which have
  one corner, so the same file serves all three corners. The corner comes from
  the Liberty alone.
* The Liberty views carry the block's propagated clock tree and the 5% on-chip
  derates, and no clock uncertainty. They were written from the clocks alone,
  without input drivers, since write_timing_model folds the clock port's
  driver into every arc. They list ``VDD`` and ``VSS`` as inputs without arcs.
* The SDC files are written by write_sdc, not copied. The committed mode SDC
  places each port budget at the registers' mean clock arrival through the
  sign-off installation's ``at_mean_arrival`` procedure, and write_sdc turns that into a
  ``-reference_pin`` on the register nearest the mean at all three corners.
  The written files therefore need only the netlist, but they lose the
  comments, so the written reason of every timing exception stays in the
  committed files (constraints/bira_top and constraints/bira_tile).
* The tile's LEF and Liberty are the ones that the top was built and signed
  off with. The top's Liberty is written with exactly these tile views.
* The view-writing sessions read the kit's sequential Liberty without the
  condition on the clock gates' falling arc, as sign-off does. Read as the kit
  gives it, a gate held open by ``scan_en`` passes no rising edge in OpenSTA,
  so in shift mode every gated register goes unclocked. A session that read
  the kit's files chose the shift SDC's reference pin from the free registers
  alone and read hold -15.8 ps at SS from ``apb_paddr[11]``; with the mended
  copies the same session on the same top reads +17.44 ps, sign-off's figure,
  on sign-off's worst path. An integration timer that reads the kit's files
  unchanged must mend them the same way before it times shift or capture.

``make views`` on the routed databases of runs tile-eco-3 and top-eco-2-final
took 18 minutes on two threads. Its checks printed, among others:

::

    VIEWS PASS bira_tile check_lef: LEF 84.510 x 109.890 um, 101 signal pins equal the netlist's 101 ports; 40092 instances, 0 macros, no physical-only cell
    VIEWS PASS bira_tile check_liberty: three corners, 103 pins, 262 arcs each, clk insertion slow 475.69965 typical 333.72018 fast 252.49458 ps
    VIEWS PASS bira_top check_liberty: three corners, 413 pins, 1235 arcs each, clk insertion slow 864.10828 typical 627.78436 fast 491.54886 ps
    VIEWS PASS bira_top check_timing: func: SPEF annotates every driver with a load (288 without one); slacks as with the committed SDC (slow setup 1.20 hold 20.13, typical setup 88.56 hold 17.24, fast setup 133.91 hold 4.31 ps)

The drivers without a load are the clock tree's dummy loads, spare tie cells
and unread input ports, which have no wire to annotate. Each check was also
run once on a bad input (a LEF without one pin, a typical view copied from the
slow one, a SPEF without one loaded net, an SDC with another hold uncertainty,
the tile's GDS given as the top's, a missing SDC), and each failed.

Known limits
------------

Both levels' current layouts (runs closure-tile-4 and closure-top-7) read
SIGNOFF PASS in both workloads, and ``make signoff`` ran to its end on them
with every one of the project's checks passing. That run found the layouts
built and did not rebuild them, and the requirements count the block signed
off only after one ``make signoff`` that also rebuilds both levels from a
clean checkout, so the block is not yet signed off; the item stands open in
the sign-off configuration's pending list. The clock insertion, view checks,
power and IR figures above come from the earlier layouts of runs tile-eco-3
and top-eco-2-final (RTL before 25fc2f3, top outline 198.50 by 488.97 um).
The current layouts' views and sign-off figures are in the run record
"Closure from a clean checkout: the interleaved regions".
