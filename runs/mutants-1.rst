Surviving mutants of the top
============================

The top's mutant check (``signoff run signoff/bira_top.toml --only mutants -j 3``,
commit ab87514, 1,143 s) passed its bars with the four survivors that every run
since the third route has shown:

::

    PASS  mutants      2 of 2 items passed, 1143 s
      note: survivor 0 (all): rtl/bira_counters.v:184: u_counters.g_lane[7].fails[19] stuck at 0 (Yosys's $dff, pin Q, bit 19 of 32)
      note: survivor 17 (all): rtl/bira_sync.v:14: u_apb_regs.u_ack_sync.stage1 inverted
      note: survivor 93 (control): rtl/bira_analyzer.v:205: u_tile2.g_analyzer[1].u_analyzer.g_entry[22].row_count[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 2)
      note: survivor 107 (control): rtl/bira_analyzer.v:205: u_tile4.g_analyzer[1].u_analyzer.g_entry[14].row_count[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 2)

The first now has a test, which the test command runs but sign-off's check
cannot. The other three change no output of the block, and we show why below.
Each mutant was applied by hand at the flop output in a scratch copy of
rtl/ in the build folder, which is not committed, and the bench was built from
it as sign-off builds its bench.

Counter bit 19
--------------

A FAILS counter only counts, and no port loads it (a clear gives 0 or 1), so
bit 19 is reached only after 2^19 accepted records in one lane. No run of
design.json offers a lane more than 13,998 (``directed``, with its units
case). The new bench run ``count`` takes the model's case ``count``. Every lane
opens ``REGIONS`` regions, skips a third one, offers one record of the skipped
region 524,288 times in a row (offers.hex of the case), then closes all of them
and opens the skipped number again. The tile drops the repeated records at the full rate, and the run checks
that ``fail_ready`` never falls while they are offered, then reads all 32
counters. On the RTL it passed in 91 s. On the copy with lane 7's ``fails[19]``
stuck at 0 it failed:

::

    BENCH FAIL: count counters: FAILS lane 7 is 19, expected 524307 [run count, 438945.800 ns]
    BENCH FAIL: 1 errors in run count

The bench simulates 3,500 to 6,600 core cycles a second, busy or idle, so
2^19 cycles take at least 80 s. Sign-off's twelve runs take 16.7 s of
processor time together, against the 40 s it aims at, and gatesim and the
mutant check repeat them. The count run is therefore not in design.json, and
sign-off still lists this survivor. The test command runs it (step ``count``,
scripts/count_run.sh) on the bench that its ``bench_top`` step has just built.

Acknowledge synchronizer, first stage inverted
----------------------------------------------

The APB domain acts on a change of the synchronized acknowledge only while an
access waits: the answer, the error on a core reset and the read data all need
``waiting``. With the first stage inverted, the synchronized level is the
complement of the true one, so every change is still seen at the same edge,
except just after an APB reset. Both stages and ``ack_last`` restart from zero,
and the mutant then shows one false change in the first cycle. An access can
only start to wait after ``issue``, which needs the synchronized ready flag,
and the ready synchronizer is cleared by the same reset and has the same two
stages. The first cycle in which an access can wait therefore comes after the
false change, and from then on both copies see the same changes.

scripts/prove_ack_sync.py proves this for bira_apb_regs with SymbiYosys (abc
pdr), from a zero start and with every input free in every cycle, the core's
acknowledge, ready flag and holding register included. It runs in 2 s as step
``proof`` of the test command.

=====================================================  ===========  ========
copy against the RTL                                   expected     proof
=====================================================  ===========  ========
``u_ack_sync.stage1`` inverted (the survivor)          equal        PASS
acknowledge inverted into the change detect (control)  differs      FAIL
survivor, with ``issue`` not waiting for ready         differs      FAIL
=====================================================  ===========  ========

The third line used a scratch copy of rtl/ (``RTL_DIR``), and shows that the
ready qualification is what hides the mutant. In the scratch bench the mutant
ran beside an unmutated copy of the synchronizer. Their change detects
differed in one cycle of every run (four in ``apb_reset``, two in
``test_exit``), never while an access waited, and every run passed.

Row counts of single analyzer entries
-------------------------------------

Each stored fail keeps the number of stored fails on its row, less one. A new
fail on the row increments the count of every entry it matches and takes the
incremented value itself, so all entries of one row hold the same count. The
count is read only through ORs over the entries that match the record's row:
the row is full when any of them holds 3, and a new entry's count is the
bitwise OR of theirs plus one. A count above 0 means that at least two entries
share the row, so a bit stuck at 0 in one entry is always supplied by another,
and a count of 0 has no bit to lose. The counts are not part of the image that
the engine copies. So no record is dropped or stored differently, and no output
changes, for any stream of records. This rests on the tile's rule that a
record's registered matches cover every stored fail. With free analyzer inputs
it does not hold, since stale matches could leave the entries of one row with
different counts, so no proof of the analyzer alone was attempted.

Both mutants were applied in the scratch copy together with the synchronizer's,
each beside a shadow of the count that the unmutated entry would hold. Every
run passed, and the table shows how often the stuck bit hid a 1 of the shadow,
how many decisions on that entry's row were made meanwhile, and how many of
those found the row full.

================  ============================  ============================
run               tile 2, entry 22, bit 1       tile 4, entry 14, bit 0
================  ============================  ============================
workload          0 cycles                      22 cycles, 1 decision
directed          94 cycles, 11 decisions       1,097 cycles, 77 (2 full)
stalls            0 cycles                      11 cycles, 2 (1 full)
random            155 cycles, 4 (1 full)        1,431 cycles, 73 (53 full)
core_reset        0 cycles                      60 cycles, 3 (3 full)
apb_reset         139 cycles, 1 (1 full)        961 cycles, 5 (1 full)
registers         64 cycles, 1 (1 full)         211 cycles, 5 (1 full)
test_exit         0 cycles                      60 cycles, 3 (3 full)
capture           34 cycles, 1 (1 full)         150 cycles, 2
full rows         9 cycles, 1 (1 full)          11 cycles, 1 (1 full)
================  ============================  ============================

The runs ``latency``, ``skip`` and ``shift`` never set the stuck bits. The
last line is a scratch case, run through ``test=skip`` with ``+cases``, in
which every lane's analyzer 1 stores a 24-fail region whose six rows and six
columns all end with four fails, and then gets a fifth fail on each row in a
fresh column. A wrong row-full decision there makes the region a store overflow
(status 2) instead of status 3. The case passed with both mutants, and failed
on lane 6 with bit 1 stuck at 0 in every entry of its analyzer 1:

::

    BENCH FAIL: lane 6 result 0 of case skip: expected 40c0000000000000 (region 0x20 status 3 rows - columns -), seen 4080000000000000 (region 0x20 status 2 rows - columns -) [run skip, 197.733 ns]

The existing runs already make these decisions, so the case was not added.

Mutant check after the change
-----------------------------

The mutant check was run again on the new bench (commit 5bb6ac7, 1,242 s) and
passed with the same draw and the same four survivors, since the count run is
not among its runs.

==============  ==================  ==================
draw            before (ab87514)    after (5bb6ac7)
==============  ==================  ==================
all modules     28 of 30, 93.3%     28 of 30, 93.3%
control logic   18 of 20, 90.0%     18 of 20, 90.0%
==============  ==================  ==================

Cost and what was not run
-------------------------

In the test command, the model's tests went from 39 to 43 s, the case check
from 19 to 20 s and the proof adds 2 s, all before the parallel steps. The
count run adds 92 s on one core after ``bench_top``, which ends long before the
mutant step, so the command's length should not change otherwise. The whole
test command was not run, since it needs about 15 cores and this work was held
to 3. Its steps were run one at a time: the model's tests, the case check, the
proof, ``--only lock,design,bench`` (20 of 20), the count run on that bench, the
mutant check above, ``--only coverage`` (100% of 321 lines and 92 branches)
and the tile's ``--only lock,design,bench`` (16 of 16), whose bench is the same
file. The flow steps, the four-state simulation and the early sign-off were not
run, since nothing they read has changed, and neither were the tile's mutant
and coverage checks. The count run has not been simulated on the netlists.
