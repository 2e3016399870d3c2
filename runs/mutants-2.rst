Row count survivors of the top: a proof
=======================================

The top's mutant check leaves two survivors in the analyzers' per-entry row
counts, each a single flop bit stuck at 0 at its Q pin:

::

    93   u_tile2.g_analyzer[1].u_analyzer.g_entry[22].row_count[1] stuck at 0
    107  u_tile4.g_analyzer[1].u_analyzer.g_entry[14].row_count[0] stuck at 0

Record "Surviving mutants of the top" argues from the RTL that both change no
output. scripts/prove_row_count.py now proves it for the tile, so both
mutants are equivalent. The bench was not changed.

The argument
------------

Every stored fail keeps the number of other stored fails on its row (0 to 3).
The count is read only through ORs over the entries that the record in the
decision stage matches. The row is full when any of them holds 3, and a new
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
enable, as scripts/prove_ack_sync.py does. Every flop starts at zero. The
mutant copy masks the stuck bit wherever ``row_count`` is read, including its
own increment, and every copy gets a probe port with the state that the image
leaves out. There are three steps.

=========  ===============================================  ===========================
step       proved                                           tool
=========  ===============================================  ===========================
dispatch   no analyzer is selected and cleared in the same  sby, abc pdr
           cycle (``bira_dispatch`` alone, inputs free)
store      304 invariants and 50 lemmas of the real         yosys ``sat``, one property
           analyzer behind the compare stage and dispatch   a call
mutant     images, other state and the trailing bit equal,  yosys ``sat``
           real analyzer against the mutant copy
=========  ===============================================  ===========================

The store's invariants are:

* the stored fails fill up from entry 0, and a record is held only after the
  store's own reset;
* the held record's matches equal the stored fails on its row (one per
  entry);
* two valid entries on the same row hold equal counts (one per pair of
  entries, 276 in all);
* a stuck entry's count above 0 has another valid entry on its row.

Each is proved by 1-induction, assuming every invariant and lemma in the
cycle before. This is sound because the first property to fail would fail
with all of them holding before. The lemmas are same-cycle facts, proved for
every state that meets the invariants. For each entry and bit, the OR of the
matched counts equals a matched entry's count, and for each stuck entry that
matches with a count above 0, the OR of the other matched counts equals its
count. The first lemma is what makes the equal-count invariant inductive when
a new entry is written, and the second is what the mutant step uses.

The store step runs on a copy whose store decision is a free input, still
blocked by the row-full flag and by a full store. This cut is sound, because
the real decision is one of the values that the free input can take and
everything else in the copy is unchanged, so every trace of the real analyzer
is a trace of the cut one, and the invariants and lemmas hold for it. The
mutant step then assumes them in every cycle for the real copy, together with
the three equalities in the cycle before.

Two changes made this decidable. The equal-count invariant is stated per pair
of entries, since one entry's 24 pairs as a single property took 320 s in
MiniSAT and 200 s in ABC's ``ind`` (3 million conflicts), against about 1 s
for each pair. The OR lemma is proved apart from the induction, and a pair
without it takes 3 to 10 s. MiniSAT through yosys ``sat`` also decided the
pairs that yices through smtbmc left open. Each yosys process loads the design
once and runs its half of the properties, each with a limit of 60 s. A time-out,
a missing verdict or a crash fails the script.

A copy with bit 1 stuck in every entry is the control, and its bounded check
(smtbmc, yices, depth 14) must find an image difference.

Results
-------

Run on the RTL of this commit with ``FORMAL_DIR`` set to a scratch folder, 2
threads, 279 s in all:

::

    PASS dispatch: 1 of 1 as expected, 1 s
    PASS store: 354 of 354 as expected, 204 s
    PASS entry22_bit1: 3 of 3 as expected, 33 s
    PASS entry14_bit0: 3 of 3 as expected, 33 s
    PASS every_bit1: 1 of 1 as expected, 8 s

Some lines from the logs (a count pair, an OR lemma, the images of entry 14
and the control):

::

    [induction step 1] Solving problem with 75166 variables and 211826 clauses..
    Induction step proven: SUCCESS!
    Solving problem with 36174 variables and 101214 clauses..
    SAT proof finished - no model found: SUCCESS!
    [induction step 1] Solving problem with 182070 variables and 497646 clauses..
    Induction step proven: SUCCESS!
    summary: failed assertion miter._witness_.check_assert_miter_sv_450_2224 at miter.sv:450.15-450.32 step 7

The script was also run once on a bad input, a copy of rtl/ whose row-full
flag takes entry 22's own count whenever entry 22 matches
(``row_match[22] ? row_count_low[22] & row_count_high[22] : ...``). The
counts stay consistent there, so the store step still passes, but bit 1 of
entry 22 stuck at 0 now lets a fifth fail onto a full row:

::

    RTL_DIR=<copy> scripts/prove_row_count.py 22 1

    PASS store: 352 of 352 as expected, 177 s
    FAIL entry22_bit1: 1 of 3 as expected, first images FAIL (PASS expected) state FAIL (PASS expected), 15 s
    PASS every_bit1: 1 of 1 as expected, 7 s

The images property failed its induction step (``Reached maximum number of
time steps -> proof failed.``), and the script ended with exit status 1. The
failing step is not a trace from reset. The bad copy was made in a scratch
folder and is not kept in the repository.

=============================================  ==================  ==================
proof                                          before              after
=============================================  ==================  ==================
dispatch, select and clear apart               PASS, 1 s           PASS, 1 s
match invariants                               PASS, 4 s each      PASS
equal counts                                   no verdict, 300 s   PASS (276 pairs)
sibling of a count above 0                     no verdict, 300 s   PASS (entries 22, 14)
entry 22 bit 1, images and state equal         PASS given the      PASS, 33 s
                                               open invariants
entry 14 bit 0, images and state equal         not run             PASS, 33 s
control, bit 1 stuck in every entry            FAIL at step 7      FAIL at step 7
bad RTL copy (entry 22 bit 1)                  not run             FAIL, 199 s
whole script                                   FAIL                PASS, 279 s
=============================================  ==================  ==================

Not run
-------

The proof covers the tile's analyzer with ``scan_en`` at 0, as argued above.
It was run on 2 threads of this machine only, and not yet inside the test
command. No bench run, gate-level simulation or mutant check was made, since
the bench and the RTL are unchanged.
