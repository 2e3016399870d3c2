Scan shift at the 5 ns scan clock
=================================

The STIL protocol shifted in a 10 ns vector, half the rate of the 5 ns scan
clock that the shift constraints time. The scan ports have 2 ns outside the
block in both directions, so a group's scan inputs must be forced in the 2 ns
after its previous rising edge and its outputs strobed in the 2 ns before its
next one. The four groups rise 1.25 ns apart and span 3.75 ns, so in any 5 ns
vector at least two groups have their force window open before the vector
begins. This pass makes the protocol shift at 5 ns and lets the scan shift
simulation check that rate and the port timing. The work is on top of commit
ba35e93 and is not committed.

The protocol
------------

scripts/gen_stil.py now writes a 5 ns vector that starts 1 ns before
``scan_clk0`` rises, with every clock at its constrained edges. Each group
forces 1 ns after its previous edge and strobes 1 ns before its next one, the
middle of both budgets. Groups 0, 1 and 2 then force after their own pulse, for
the next vector's edge. ``load_unload`` gives them their first bit in a
preload vector with every clock at rest, and their data in each call carries
one more WFC, which is forced after the last pulse. Group 3 forces at 0.75 ns,
before its own edge at 4.75 ns. Every strobe comes before its own pulse, so
unload has no offset.

The high phases of clocks 2 and 3 (rising at 3.5 and 4.75 ns) run into the next
vector. We let these two clocks rest high and pulse low (return to one), which
keeps their edges and 2.5 ns high phase and starts and ends every vector with
them at rest. ``test_setup`` raises them in a vector of their own after
``test_mode``, with ``scan_en`` low and the resets held. The specification's
"Test protocol" section has the timing table.

The checks
----------

scripts/scan_sim.py now also fails a protocol whose ``Shift`` vectors do not
last the scan clock period (``--clock-period``, 5 ns), a scan input that
changes in the 3 ns before a shift edge of its chain's clock, and a compared
strobe in the 3 ns after a rising edge of that clock (``--port-budget``,
2 ns). Its table has a ``timing`` column for the last two. Our first run of the
strobe check also judged the strobes that the simulation takes where the STIL
expects X, and flagged them in the vector that raises clocks 2 and 3, so it
now judges compared strobes only.

Runs
----

All runs use the routed netlists of the working build without fill (written
by tests/scan/write_netlist.tcl), on which the record "Port skew of the tile:
a third ECO round" read 8,520 vectors. The Verilator build took 320 s on 3
jobs and was reused by every later run.

The protocol before this pass, with the old checker and with the new one:

::

    scan_sim: 8520 vectors, 144947 drive events, 153360 strobes, build 320 s, run 12 s, total 342 s
    scan_sim: 18 of 18 chains pass

    scan_sim: shift vectors of 10 ns against the 5 ns scan clock: FAIL
    scan_sim: 18 of 18 chains pass

dft/bira_top.stil as now written:

::

    gen_stil: 18 chains of 1597 and 2838 flops, 5 ns shift vector, groups 0 1 2 forced a vector ahead, written to dft/bira_top.stil
    scan_sim: 8524 vectors, 144949 drive events, 153432 strobes, build 0 s, run 13 s, total 24 s
    chain      scan_in      scan_out      clock      length inv   STIL  miss  model  miss timing  result
    chain0     scan_in[0]   scan_out[0]   scan_clk0    2838   0   5676     0   5680     0      0  pass
    chain4     scan_in[4]   scan_out[4]   scan_clk2    2838   0   5676     0   5680     0      0  pass
    chain6     scan_in[6]   scan_out[6]   scan_clk3    2838   0   5676     0   5680     0      0  pass
    chain16    scan_in[16]  scan_out[16]  scan_clk0    1597   1   3194     0   6921     0      0  pass
    scan_sim: shift vectors of 5 ns against the 5 ns scan clock: pass
    scan_sim: 18 of 18 chains pass

The same protocol without its preload vector (``gen_stil.py --no-preload``,
run by tests/scan/wrong_offset.sh) fails on exactly the 14 chains of groups 0
to 2. The netlist shifts what the edges give, so the shift model agrees with
it, and the STIL's expectations are a bit late:

::

    chain0     scan_in[0]   scan_out[0]   scan_clk0    2838   0   5676  2826   5678     0      0  FAIL
    chain6     scan_in[6]   scan_out[6]   scan_clk3    2838   0   5676     0   5678     0      0  pass
    chain16    scan_in[16]  scan_out[16]  scan_clk0    1597   1   3194  1617   6919     0      0  FAIL
    scan_sim: chain0: first STIL miss at vector 2846 (bira_top_chain_test random shift 3), expected 1, got 0
    scan_sim: 4 of 18 chains pass
    wrong_offset: pass, the scan simulation fails on exactly the chains forced a vector ahead

``python3 -m pytest tests/scan`` runs the checks without the netlist on the
small protocols of tests/cases/stil (a good one, one without its preload, one
outside the port budgets, one at 10 ns) and on protocols that gen_stil.py
writes for short chains, with and without the preload vector: 6 passed.

======================================  ====================  ====================
                                        before                after
======================================  ====================  ====================
shift vector                            10 ns                 5 ns
vectors of one ``load_unload``          2,839                 2,840
vectors of the chain test               8,520                 8,524
tester time of the chain test           85.2 us               42.62 us
chains passing the simulation           18 of 18              18 of 18
shift rate check                        FAIL                  pass
port timing faults                      0                     0
======================================  ====================  ====================

What was not done
-----------------

- No commercial ATPG tool or tester read the protocol. The offset of groups 0
  to 2 lives in the force times of the waveform table, so a reader that orders
  every force before the pulse of its own vector would take their data one bit
  off.
- ``make stil`` was not run, because its prerequisites would run the top's
  placement checks again on the working build. gen_stil.py ran with the
  arguments that ``make stil`` passes, twice, and wrote the same file both
  times. The ``git diff`` step of scripts/signoff.sh was not run.
- The simulation has no delays (the kit's typical Liberty), so shift timing
  inside the block stays with the timing sign-off, which this pass did not run
  again. The constraints did not change.
- tests/scan/test_protocol.py and tests/scan/wrong_offset.sh are not yet steps
  of the test command or of scripts/signoff.sh.
