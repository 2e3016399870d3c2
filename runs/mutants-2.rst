Row count survivors of the top: toward a proof
==============================================

The top's mutant check leaves two survivors in the analyzers' per-entry row
counts, each a single flop bit stuck at 0 at its Q pin:

::

    93   u_tile2.g_analyzer[1].u_analyzer.g_entry[22].row_count[1] stuck at 0
    107  u_tile4.g_analyzer[1].u_analyzer.g_entry[14].row_count[0] stuck at 0

Record "Surviving mutants of the top" argues from the RTL that both change no
output. This record restates the argument, shows where it depends on the tile,
and gives the state of a formal proof (scripts/prove_row_count.py). The proof
is not finished, so both stay survivors, and the bench was not changed.

The argument
------------

Every stored fail keeps the number of other stored fails on its row (0 to 3).
The count is read only through ORs over the entries that the record in the
decision stage matches: the row is full when any of them holds 3, and a new
entry takes the OR of theirs plus one while each of them adds one. When the
matches cover exactly the stored fails on the record's row, every entry of a
row holds the same count, and a count above 0 means that another entry shares
the row. A bit stuck at 0 only ever removes a 1 from one entry's reading
(bit 1 stuck reads ``{0, q0}``, and bit 0 stuck reads ``{q1, 0}`` where ``q1``
stops following carries, so it can only trail the true bit 1). That 1 is always
supplied by another entry of the row, so the row-full flag and the new count
are the same, no record is stored differently, and the image that the engine
copies (which holds no counts) is the same in every cycle.

The condition on the matches holds in the tile but not for free analyzer
inputs. With free inputs, ``next_row`` and ``fail_row`` need not be the same
record, the registered matches can be stale, and one row can end up with two
counts. So the proof takes the analyzer in the tile's own compare stage
(``bira_skid_buffer``) and dispatch, with the tile's record input, reset and
the engine's ``load_ready`` free, and ``scan_en`` held at 0. With ``scan_en``
high the RTL opens every clock gate and writes the record into every entry,
but the block never leaves test mode without a reset (specification, "Entering
and leaving test mode"), and sign-off's own analysis holds ``scan_en`` at 0 as
well.

The proof
---------

The script works on copies of the RTL in which every clock gate becomes a flop
enable, as scripts/prove_ack_sync.py does. The mutant copy masks the stuck bit
wherever ``row_count`` is read, including its own increment, and both copies
get a probe port with the state that the image leaves out. It then proves:

1. in ``bira_dispatch`` alone, with every input free, that no analyzer is
   selected and cleared in the same cycle (abc pdr);
2. for each mutant, a miter of the real analyzer against the mutant copy,
   both behind one compare stage and dispatch, that the images and all other
   state are equal except the stuck entry's stored count, with the invariants
   that make this inductive: entries fill up from entry 0, a held record comes
   after the store's reset, the held record's matches equal the stored fails on
   its row (entry by entry), equal-row entries hold equal counts, and a count
   above 0 has a sibling entry.

Every flop starts at zero. The miter's 77 properties are proved one at a time
by k-induction (smtbmc, yices), each assuming all 77 in the cycle before, which
is sound because the first property to fail would fail with all of them holding
before. A copy with bit 1 stuck in every entry is the control, and it must fail.

Results
-------

Runs on the RTL of this commit, one or two proofs at a time:

======================================================  =================  =======
proof                                                   verdict            time
======================================================  =================  =======
dispatch, select and clear apart (abc pdr)              PASS               1 s
entry 22 bit 1, images equal (property 0)               PASS               45 s
entry 22 bit 1, other state equal (property 1)          PASS               10 s
entry 22 bit 1, matches of entry 0 (property 5)         PASS               4 s
entry 22 bit 1, equal counts for entry 11 (property 40) no verdict         300 s
entry 22 bit 1, sibling of entry 7 (property 60)        no verdict         300 s
all properties as one k-induction, depth 1 or 2         no verdict         900 s
control, bit 1 stuck in every entry (bmc, depth 14)     FAIL at step 7     7 s
======================================================  =================  =======

The control, run with the image assertion alone, fails as it should:

::

    Assert failed in miter: miter.sv:100.7-100.24 (_witness_.check_assert_miter_sv_100_20)
    failed assertion ... at miter.sv:100.7-100.24 step 7

Each match property of a single entry proves in a few seconds, but the
24-entry match property as one assertion did not finish in 5 minutes (6
entries took 14 s). The equal-count property of one entry did not finish in 5
minutes, even in a reduced copy whose store decision was cut to a free input
(kept blocked by the row-full flag), where the sibling property proved in 71 s.
abc pdr on the whole set did not finish in 400 s. A property for a single pair
of entries fails induction within 3 s, as it is too weak on its own, so the
solver is quick when there is a counterexample and slow on these proofs. The
results for properties 0 and 1 hold only once every other property is proved.

Open
----

The equal-count and sibling properties are undecided, so the mutants are not
proved equivalent. A run of the script now ends in FAIL, and it should not go
into the test command until it passes in about 3 minutes on 2 threads. The
next step is to give the solver the row classes in smaller steps, for example
a same-cycle lemma that the OR of the matched counts equals each matched
entry's count, proved apart from the induction. The free-input control (the
analyzer alone, expected to fail) did not find its trace in a 120 s BMC of
depth 20 and was left out of the script. The script was not run end to end
in its final form, since its equal-count proofs each run into the 120 s limit.
No bench run, gate-level simulation or mutant check was made, since the bench
and the RTL are unchanged.
