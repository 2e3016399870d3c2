Mortar-BIRA specification
=========================

Mortar-BIRA is the built-in redundancy analyzer of an HBM3E base die. The die's
memory test engine streams the fail records of eight channels into the block, one
valid/ready lane per channel, and the block answers every repair region with the
spare rows and columns that repair it, or with the reason why nothing can. The
base die carries two of these blocks for its 16 channels.

Each lane ends in its own tile. The tile is one hardened block, ``bira_tile``,
placed eight times in the top level, ``bira_top``. The top holds the lane pipes,
a two-entry result buffer per tile, the result arbiter, an APB4 register port on
its own clock, and test control. The kit is ASAP7 and the core clock ``clk`` runs
at 1.2 GHz (833 ps), an eighth of the 9.6 Gb/s pin rate.

The port and register tables are in the Mortar-BIRA interface document. This
document defines what the block does with them.

Fail records
------------

A fail record is 24 bits.

======  =========  ===============================================
bits    field      meaning
======  =========  ===============================================
23      last       last fail record of this region
22:16   region     repair region select (0 to 127)
15:6    row        row within the 1,024-row region
5:0     col        column group within 64
======  =========  ===============================================

A repair region has three spare rows and three spare columns. A region exists
from its first record to the record with ``last`` set. A region with a single
record has ``last`` set on it. The records of up to ``REGIONS`` regions of one
lane can interleave. ``REGIONS`` is the tile's size parameter (accepted 1 to 3,
set to 2) and the ID register reports it.

Analyzing one region
--------------------

Each tile holds ``REGIONS`` analyzers and one evaluation engine that they
share. An analyzer is the fail store of one open region. When the region's last
fail has been stored, the store is copied into the engine's closing register
and the engine evaluates it while the analyzer takes a new region.

Fail store
~~~~~~~~~~

The store holds up to 24 fails (row and column) in arrival order, up to six
pivots, and a status. Each record of the region is handled in order, as long as
the status is 0:

1. The record is dropped if its row and column equal a stored fail, if its row
   already holds four stored fails, or if its column already holds four stored
   fails. A line with four fails must take a spare, because four columns (or
   rows) would otherwise be needed for it, and that spare then covers the
   dropped record too.
2. Otherwise, a record that shares no row and no column with any pivot would
   become a pivot. If six pivots exist already, the status becomes 1 (more than
   six pivots). Seven fails that share no line need seven spares.
3. Otherwise, if 24 fails are stored, the status becomes 2 (fail store
   overflow). Six spare lines of at most four stored fails each cover at most
   24 stored fails.
4. Otherwise the record is stored at the next index. If step 2 found it free of
   every pivot line, it becomes the next pivot.

Once the status is 1 or 2, the rest of the region's records are accepted and
ignored up to its last fail, and the result carries the status and no spares.
The drop and pivot decision for a record is made in the cycle in which the
record reaches the store, because the next record of the same region compares
against it.

The comparisons themselves are made a cycle earlier. Records reach the store
through the tile's compare stage, and as a record is loaded into it, every
analyzer compares it with its stored fails and pivots and registers the result.
Only the fail that the record ahead of it stores on that same edge is missed,
so that entry, and the new pivot if it became one, take their match from a
compare of the two records, registered on the same edge. Nothing else is
stored while the record waits in the compare stage, and a copy that empties the
analyzer meanwhile clears the valid bits that the registered matches are
qualified with. The dispatch registers the record's region compares and its
skip mark in the same way, and a region opened or a mark set or cleared by the
record ahead takes a compare of the two region numbers. The decision cycle then
starts from flip-flops and not from the record's fanout to the comparators of
every analyzer.

For every stored fail and every pivot, the store keeps a row-match and a
column-match flag. The same comparators that make the drop and pivot decisions
fill them: a new fail fills its own row of flags, and a new pivot fills its
column of flags. For the completion stages, the store also keeps the upper
triangle of the 24-by-24 fail-to-fail row-match and column-match matrices. The
entry for fails ``i < j`` is set when ``j`` is stored. Only the upper triangle
is needed, because the completion always looks forward from the first
uncovered fail. Each stored fail also keeps the number of stored fails on its
row and on its column (1 to 4), so "the row holds four" is an OR over the
comparator outputs and not a count.

Coverage units
~~~~~~~~~~~~~~

The engine holds twenty coverage units, one for each ordering of three R and
three C letters over six slots. They are numbered in lexicographic order with R
before C.

====  ======  ====  ======  ====  ======  ====  ======
unit  slots   unit  slots   unit  slots   unit  slots
====  ======  ====  ======  ====  ======  ====  ======
0     RRRCCC  5     RCRCRC  10    CRRRCC  15    CRCCRR
1     RRCRCC  6     RCRCCR  11    CRRCRC  16    CCRRRC
2     RRCCRC  7     RCCRRC  12    CRRCCR  17    CCRRCR
3     RRCCCR  8     RCCRCR  13    CRCRRC  18    CCRCRR
4     RCRRCC  9     RCCCRR  14    CRCRCR  19    CCCRRR
====  ======  ====  ======  ====  ======  ====  ======

With ``p`` pivots, slot ``j < p`` gives pivot ``j`` its row (R) or its column
(C). These are the unit's pivot lines, and a stored fail on one of them is
covered. Each unit's letters are constants, so the pivot lines are a fixed
choice of match flags.

The two completion stages then add lines one at a time. The slot 4 stage runs
when ``p <= 4`` and the slot 5 stage runs when ``p <= 5``, in that order. A
stage takes the first stored fail, in store order, that the unit's lines do not
yet cover, and adds its row (if the unit's letter for that slot is R) or its
column (C). If every stored fail is covered already, the stage adds nothing and
the spare stays unused. Because every fail ahead of the first uncovered one is
covered, the new line only needs the upper triangle of the match matrices. At
``p <= 3`` the same two stages run, still with the letters of slots 4 and 5, and
slots ``p`` to 3 stay unused. A subset of a unit's slots never holds more than
three of either letter, so a unit never assigns more than three rows or three
columns.

A unit succeeds when its lines cover every stored fail.

Selection
~~~~~~~~~

The lowest-numbered successful unit gives the result with status 0. Its spare
rows are its R lines in the order they were assigned (pivot slots in slot
order, then slot 4, then slot 5), and its spare columns likewise. If no unit
succeeds and ``p <= 3``, the result has status 0 with every pivot's row and
every pivot's column, in pivot order (the fallback). This is always a repair,
because a stored fail that shared no line with a pivot would have become one.
If no unit succeeds and ``p >= 4``, the region is unrepairable with status 3.

The search is exact. Every fail must be covered by its row or its column. The
pivots share no line, so a repair gives each pivot a line of its own, and the
orderings try every such choice. A completion stage branches on the first fail
that the earlier lines leave uncovered, and the ordering of the letters left
over tries both ways for it. For ``p >= 4`` the pivots and the two completion
slots reach all six spares. For ``p <= 3`` a repair always exists. The
reference model checks the verdict against a brute-force search over every
choice of up to three rows and three columns, on the region's dropped fails
too.

Example
~~~~~~~

Six fails on a diagonal, (0,0) to (5,5), are all pivots. A seventh record
(3,0) with ``last`` set shares column 0 with pivot 0 and row 3 with pivot 3, so
it is stored. Unit 0 (RRRCCC) gives pivots 0 to 2 their rows and pivots 3 to 5
their columns, which leaves (3,0) uncovered. Unit 1 (RRCRCC) gives pivot 3 its
row, which covers it, so the result is rows 0, 1, 3 and columns 2, 4, 5.

Results
-------

The result is 64 bits, one for each region that had at least one fail record.

======  ============================================================
bits    field
======  ============================================================
63:57   region
56:54   status: 0 repaired, 1 more than six pivots, 2 fail store
        overflow, 3 no assignment covers, 4 not analyzed
53:43   first spare row: valid (53), row (52:43)
42:32   second spare row: valid (42), row (41:32)
31:21   third spare row: valid (31), row (30:21)
20:14   first spare column: valid (20), column group (19:14)
13:7    second spare column: valid (13), column group (12:7)
6:0     third spare column: valid (6), column group (5:0)
======  ============================================================

Unused spares and every spare field of a result with status 1 to 4 are zero.
The top adds the lane number on ``res_lane``, so the 64 bits stay the tile's.

Regions in a lane
-----------------

A tile tracks each analyzer as free, open (holding region ``x`` and accepting
its records) or closed (its last fail stored, waiting to be copied). A skip
mark bit for each of the 128 region numbers records regions that could not be
analyzed. Each record in the tile's compare stage is handled by the first rule
that applies:

1. Region ``x`` is marked skipped. The record is dropped. If it is the last
   fail, the mark is cleared and a result with status 4 is issued.
2. An open analyzer holds ``x``. The record goes to that analyzer. If it is the
   last fail, the analyzer becomes closed.
3. A free analyzer exists. The lowest-numbered free analyzer opens for ``x``
   and takes the record (a single-record region opens and closes at once).
4. Some analyzer is closed. The record waits in the compare stage until the
   engine copies that analyzer, and is stored at the edge of the copy.
5. Every analyzer is open. Region ``x`` is skipped. If the record is its last
   fail, a result with status 4 is issued. Otherwise ``x`` is marked.

A record is never stalled waiting for an open region to close, because the
last fail that would close it may be queued behind that record. Rule 4 waits
only on a closed analyzer, which the engine frees within a bounded time while
results drain. Records match only open analyzers, so a region number may be
reused right after its last fail, while the earlier region with that number is
still closed.

Whether a region is analyzed or skipped depends only on the order of the
lane's records, never on timing. Results of a lane leave in the order of the
last fails that produced them. The reference model relies on both rules.

Closing and the close queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every record that ends a region (rule 1 or 5 with ``last`` set, or rule 2 or 3
with ``last`` set) puts a token into the tile's close queue. The queue holds
``REGIONS + 2`` tokens. A token names either a closed analyzer or a skipped
region number. The engine takes tokens in order. For an analyzer token it
copies the analyzer's store into the closing register, and the analyzer is
free for a record stored at the edge of the copy: that record is decided
against an empty store and becomes the first entry of its new region. For a
skipped token it loads the region number with status 4.

The last fail's entry is written to the store at the end of the store cycle,
and the copy happens one cycle later, so a copy always contains it.

Engine
~~~~~~

The engine evaluates one closing register in three cycles and packs the result
in a fourth:

1. coverage of each unit's pivot lines and the slot 4 stage,
2. the slot 5 stage,
3. selection of the winning unit or the fallback, which gives the line of each
   slot and whether it is a spare row or a spare column, into the packing
   register,
4. packing of those lines into the result word, from the packing register into
   the tile's result stage.

The packing register holds the slot lines, the status and the region, so the
closing register can be loaded again at the end of the third cycle, and the
engine takes a new region every three cycles. The fourth cycle of one region
overlaps the first cycle of the next. The packing register holds one result.
If it is still full at the end of the third cycle, because the tile's result
stage has not taken the previous result, the third cycle repeats until it has
room.

Pipeline and latency
--------------------

The table counts rising edges of ``clk`` from the edge that accepts the last
fail at the top port (edge 0), for a lane whose tile is not stalled.

====  =====================================================================
edge  register loaded
====  =====================================================================
0     top port stage (the record is accepted)
1     spine stage of the lane pipe
2     tile input stage
3     compare stage (and every analyzer's registered matches)
4     analyzer store (drop and pivot decision made in the cycle before)
5     closing register
6     unit coverage after the pivot lines and the slot 4 stage
7     slot 5 stage
8     engine packing register (slot lines of the winning unit)
9     tile result stage
10    top result buffer
11    result output register (``res_valid`` rises)
====  =====================================================================

So the result of a region leaves 11 cycles after its last fail entered, against
12 allowed without contention. The compare stage took one of the three spare
cycles and the packing register another, so one is left for a split of the
coverage stage if timing asks for it. A result with status 4 takes the same
stages and the same latency.

Every stage between two registers is a valid/ready stage with two entries
and a registered ready. A record passes through an empty stage in one cycle. A
stage that is full holds its data, and ``fail_ready`` at the port falls once
every stage between the port and the stalled point is full.

Inside a tile the stages are skid buffers, whose main entry drives the output.
The top's stages face its ports and the tiles, whose valid and ready arrive
late in the cycle, so they are built differently but behave the same at their
ports. Their two entries are written in turn and read through a pointer, and
an entry's clock gate opens whenever the entry is empty and next in turn, so
it takes whatever is offered. A late valid or ready then only decides whether
the entry counts as filled or emptied, and never reaches a gate enable, whose
clock runs ahead of the flip-flops behind it. The core reset closes only the
top's own ports (``fail_ready`` and ``res_valid``). Between the top's stages
and toward the tiles a record or result may still move in the reset cycle,
and the reset of both sides clears it within two edges, since each tile's
reset follows the top's by one cycle.

Throughput and stalls
---------------------

A lane accepts one record per cycle while its tile is not stalled, which is
9.6 billion records a second for the block. A lane stalls only in these cases:

* A record would open a region (rule 4 above) while no analyzer is free and at
  least one is closed. It waits until the engine copies a closed analyzer, and
  is stored at the edge of the copy.
* A record would end a region while the close queue is full.
* Results back up. With ``res_ready`` low, the output register, the top result
  buffer, the tile result stage and the engine's packing register fill, the
  engine's third cycle then waits, the close queue fills, and the two cases
  above follow.

Because the engine takes a region every three cycles, a lane runs at the full
rate while its regions have three or more records each and results drain, as
long as its regions end at least three records apart. When two open
regions end on neighbouring records (at edges ``t`` and ``t + 1``), the engine
copies the first at ``t + 1`` and the second only at ``t + 4``. If the next two
records both open new regions, the first takes the analyzer copied at
``t + 1`` and the second waits for the copy at ``t + 4``, at which it is stored,
a stall of one cycle. A record that opens a region right after another
region's end, with no analyzer free, is stored at the edge that copies the
ended region's analyzer, which is the next edge when the engine has taken no
region in the two edges before, so it waits no cycle. A stream of single-record regions runs at one record every three
cycles. The output port carries one result a cycle
for all eight lanes, so the block runs at the full rate of every lane only
while the lanes' regions average eight records or more. The functional
workload uses regions of 10 to 16 records with six pivots each.

Result arbitration
------------------

Each tile's results enter its own two-entry buffer in the top. The arbiter
moves one result a cycle into the output stage, which, like every other stage,
holds two entries behind a registered ready, so ``res_ready`` reaches only that
stage. The arbiter grants whenever the output stage has room. When several
buffers hold results at a grant, it takes the first one in lane order after the
most recently granted lane (round robin). After a core reset the arbiter starts
as if lane 7 had been granted last. While ``res_ready`` is low, the output
stage holds the result on the port and the next one granted, so the result that
follows a held one was chosen when the held one first appeared. ``res_valid``,
``res_data`` and ``res_lane`` stay stable until ``res_ready`` is seen high.

Clocks and resets
-----------------

============  ============  ========  ========================================
clock         source port   period    clocks
============  ============  ========  ========================================
clk           clk           0.833 ns  core logic of every tile and the top
apb_pclk      apb_pclk      10 ns     APB register port, asynchronous to clk
scan_clk0..3  scan_clk0..3  5 ns      shift and capture of group 0 to 3
scan_clk      scan_clk      5 ns      the tile's view of its group's clock
============  ============  ========  ========================================

Every register has a synchronous reset or none. ``rst_n`` and ``apb_presetn``
are asynchronous inputs and are synchronized in their own domains by two
flip-flops. The synchronized core reset is registered once more for each
tile's ``rst_n``, and each tile registers ``rst_n`` again at its edge, like its
data ports. Every port is qualified by its level's synchronized reset, so
no transfer completes on the edge that resets the logic behind it.

Core reset alone
~~~~~~~~~~~~~~~~

Edges are counted on ``clk``. Edge 0 is the first rising edge that samples
``rst_n`` low.

* After edge 1, ``fail_ready`` and ``res_valid`` are low. Edge 1 is the last
  edge on which a record or a result can transfer.
* Edge 2 resets the top's core logic and edge 4 resets the tiles. Records and
  results in flight are lost, and every analyzer, skip mark and counter is
  cleared. The counters clear at edge 3, from a copy of the reset registered
  beside their clock gates. No read can see this, because the core's ready
  flag is low from edge 2. Each analyzer is wiped at edge 5, from a copy of
  its tile's reset registered beside its clock gates. No record can reach it
  before then, since the tile's input and compare stages are in reset from
  edge 4, and the dispatch closes no region in reset.
* The APB domain keeps working. A counter read that is waiting when the APB
  domain sees the core reset ends with ``apb_pslverr``. A counter read that
  starts while the APB domain sees the core in reset ends with ``apb_pslverr``
  at once.

For release, edge 0 is the first rising edge that samples ``rst_n`` high.
``fail_ready`` rises after edge 1, so edge 2 is the first that can accept a
record. ``res_ready`` is ignored up to and including edge 1.

``rst_n`` must stay low for at least three ``apb_pclk`` periods and four ``clk``
cycles while both clocks run, so that the APB domain sees every core reset.
The core holds its acknowledge toggle unchanged for the whole reset. After the
reset it clears the toggle first and signals that it is ready one cycle later,
so the APB domain never reads a cleared toggle as an answer to its request.
The toggle's crossing is bounded to 400 ps in the functional constraints, so
the two arrive at their synchronizers at least 400 ps apart, less the skew of
their launching flops, and one metastable resolution can't swap them.

APB reset alone
~~~~~~~~~~~~~~~

Edges are counted on ``apb_pclk``. After edge 1 of an ``apb_presetn`` low
period, ``apb_pready`` and ``apb_pslverr`` are low, and edge 2 resets the APB
domain. An access that is under way is abandoned. The core keeps analyzing and
counting. The core domain sees the APB reset through its own synchronizer and
clears its request synchronizer and its acknowledge toggle.

After release (edge 0 samples ``apb_presetn`` high), edge 2 is the first edge
at which an access phase is seen. An access whose access phase begins earlier
is held with ``apb_pready`` low and served from edge 2. The APB domain's
synchronizer of the core's ready flag restarts from "not ready", so a
core-register access first seen at edge 2 or 3 ends with ``apb_pslverr``, and
one seen from edge 4 on is served. ID, STATUS and CONTROL reads are served
normally.

Counter reads across the clock domains
--------------------------------------

The counters live in the core domain. They take each accepted record and
each taken result from a register of its own, one cycle after the port, since
a counter's clock gate times its enable against the gate's early clock and the
ports' budgets of ``fail_valid`` and ``res_ready`` leave no room for that
within the cycle (the first sign-off run of the top missed setup there by
292.7 ps at SS). A read of a counter, or a write of the
counter clear, makes the APB domain register the address and the operation and
toggle its request. The core synchronizes the toggle with two flip-flops and
keeps the last value it has seen. In the cycle after it sees a change, it
copies the addressed counter into a 32-bit holding register (or clears every
counter) and toggles its acknowledge. A clear is registered once more in a
flip-flop beside each lane's clock gates, so the counters take zero, or one
for an event on that edge, at the following edge; events of the edge before
are dropped with the old counts. The APB domain sees the acknowledge two
synchronizer stages later, so no read can tell the extra cycle. The APB domain synchronizes the
acknowledge with two flip-flops, keeps the last value it has seen, and
completes the access in the cycle after it sees a change, with ``apb_prdata``
taken from the holding register. The address and operation registers stay
unchanged while a request is open, and the holding register stays unchanged
while the acknowledge is open, so both crossings are qualified by the
synchronized toggles. Both sides act on a change of a toggle and never on its
value, so neither needs the other's toggle cleared after a reset.

The core's last-seen request value follows the synchronizer through a core
reset, so a request that arrives during the reset is dropped and never served
late. A clear is therefore never repeated after a core reset.

The APB domain also synchronizes the core's ready flag. While it sees the core
not ready, it ends a waiting access with ``apb_pslverr`` and answers every new
counter read and CLEAR write with ``apb_pslverr``. A waiting access whose
acknowledge change is seen at the same edge as the core reset, or earlier,
completes normally with the copy that was made for it.

Test modes
----------

=========  ===========  =========  ==============================================
mode       test_mode    scan_en    clocks
=========  ===========  =========  ==============================================
func       0            0          clk, apb_pclk
shift      1            1          scan_clk0 to scan_clk3
capture    1            0          scan_clk0 to scan_clk3
=========  ===========  =========  ==============================================

Every register is a scan flip-flop. With ``test_mode`` high, every register of
a level, the APB domain included, is clocked by that level's scan clock through
its clock mux. Group ``g`` is tile row ``g``, which holds lanes ``g`` and
``g + 4``, and the top's own logic is group 0. The shift clocks of the four
groups rise at 0, 1.25, 2.5 and 3.75 ns of their 5 ns period, so a group's
shift current does not coincide with the next group's.

Each tile has two chains and the top two more. Top chains ``2t`` and ``2t + 1``
are tile ``t``'s, and chains 16 and 17 are the top's own. Chains never leave a
level, so no shift path crosses a group. Functional paths between groups are
still timed in every mode with the offsets, and close setup and hold there.
The scan ports of each group are timed against that group's clock, and the
test protocol gives each group its own input and strobe timing.

While ``scan_en`` is high, ``fail_ready``, ``res_valid`` and ``apb_pready`` are
held low, so shift data never reaches the neighbours. In capture the ports
work as in function, on the scan clocks, so a capture-mode run can carry real
traffic. Each functional path then launches on one group's clock and captures
on the next edge of the other group's clock. A round trip from the top through
a tile of groups 1 to 3 (lanes 1 to 3 and 5 to 7) therefore takes one
``scan_clk0`` period less than in function, and the results of those lanes
leave one edge sooner (``res_valid`` rises after edge 10 of the latency table,
counted on ``scan_clk0``). The tiles of lanes 0 and 4 share the top's clock and
keep the latency of function.

Entering and leaving test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test setup holds ``rst_n`` and ``apb_presetn`` low, with every clock
stopped, while ``test_mode`` changes. After ``test_mode`` falls, both resets stay
low until at least four rising edges of ``clk`` and four rising edges of
``apb_pclk`` have occurred. The synchronous resets need clock edges to act, and
a 10 ns APB clock could otherwise see no edge before a reset release that is
timed on ``clk`` alone. So the block never starts from scan data, and no clock
mux passes a runt pulse.

Test protocol
~~~~~~~~~~~~~

dft/bira_top.stil is the STIL protocol of the whole block. scripts/gen_stil.py
writes it from the chain reports of both levels' placement, and the scan shift
simulation (scripts/scan_sim.py) is driven from it. Its parts follow the
reference "ATPG原理及实现——3.SPF & Quick STIL" (ATPG principles and
implementation, part 3: SPF and Quick STIL):

================================  ===================================================
part of the protocol              reference section
================================  ===================================================
signals, signal groups            4.2, waveform tables and signal groups in the SPF
``ScanStructures``, 18 chains     3.4, defining the scan chains in the SPF
``test_setup`` macro              1, structure of the STIL protocol file
``load_unload`` and ``Shift``     1 and 3.4, load_unload and shift procedures
waveform table                    4.2, waveform tables and signal groups in the SPF
rest levels of the scan clocks    3.2, clocks with their off state and timing
================================  ===================================================

Shift runs one 5 ns vector a bit, the scan clock period that the timing
sign-off closes. The waveform table keeps every group at its constrained
edges. The vector starts 1 ns before ``scan_clk0`` rises, so group g rises at
1 + 1.25 g ns and stays high for 2.5 ns. Each group forces its scan inputs 1 ns
after its previous rising edge and strobes its scan outputs 1 ns before its
next one, which is the middle of the 2 ns input and output budgets of the scan
ports. Times are in ns from the start of the vector:

=====  =====  ========================  ======  =======  ================
group  rises  falls                     forces  strobes  data
=====  =====  ========================  ======  =======  ================
0      1      3.5                       2       0        one vector ahead
1      2.25   4.75                      3.25    1.25     one vector ahead
2      3.5    1, in the next vector     4.5     2.5      one vector ahead
3      4.75   2.25, in the next vector  0.75    3.75     same vector
=====  =====  ========================  ======  =======  ================

For groups 0 to 2 the force point lies before the vector begins, so they force
after their own pulse, for the edge of the next vector. To give them their
data one vector ahead, ``load_unload`` has a preload vector with every clock at
rest, in which these groups take their first bit. Their data in each call is
therefore one WFC longer than the shift, and the last WFC is forced after the
last pulse and never captured. Unload has no offset, because every group
strobes before its own pulse. Note that the offset is carried by the force
times in the waveform table, so a reader that places every force before the
pulse of its own vector would take the data of groups 0 to 2 one bit off.

The high phases of clocks 2 and 3 run into the next vector. These two clocks
therefore rest high and pulse low (return to one), and their rising edges stay
at 3.5 and 4.75 ns. ``test_setup`` raises ``test_mode`` with every clock low and
then brings clocks 2 and 3 to rest in a vector of their own. That edge is a
capture with ``scan_en`` low and the resets held, which the first load
overwrites.

scripts/scan_sim.py checks the protocol's timing as well as the data it
shifts. Every vector of a ``Shift`` block must last the 5 ns scan clock
period. No scan input may change in the 3 ns before a shift edge of its
chain's clock, and no compared strobe may fall in the 3 ns after a rising edge
of that clock, since the ports leave 2 ns of the 5 ns period outside the
block.

Floorplan
---------

The tile is a 1:1.3 (width to height) rectangle at 58% utilization. Every port
lies on its east edge, which faces the spine, with the lane input at the south
end and the result toward the north. The analyzers sit in the south half
beside the input stage, and the engine fills the north half between the
closing register and the result stage, so the match-flag array fans out inside
one part of the tile. Tile signals use M2 to M6. The tile grid is M1 and M2
rails with M5 and M6 straps in VDD and VSS pairs every 4.32 um (16 rows), and
its supply pins are the M6 straps. M5 straps every 8 rows left a quarter of
the tile's router markers at the M3 pads of their via stacks down to M2.

The top is a two-column, four-row array of tiles with a vertical spine between
the columns. West column tiles are placed R0 and east column tiles MY, so both
pin edges face the spine. Lanes 0 to 3 are the west column from south to north
and lanes 4 to 7 the east column. The outline is fixed from RTL freeze at
193.86 by 476.55 um (92,384 um2), with a core margin of 1.08 um as in the
tile. Every tile pin faces the spine, so the channels between the tiles of a
column carry neither cells nor wires, and they are 2.16 um (8 rows). The spine
is then 22.68 um wide, about 55% of the M3, M5 and M7 tracks that the 808 tile
pins need, and the band along the south edge 27.27 um deep (101 rows).

Every unit of the top is placed in a region by its data, through detailed
placement. Each lane's port stage sits over its own pins (14 rows deep), and
the output stage over the result pins. Each lane's spine stage and each result
buffer sit against their tile's pins in the spine, and the arbiter's grant
logic in the middle of the spine, since a grant loop over the result pins
crossed the spine twice within the cycle. The APB block is at the band's west
end above lane 0's port stage, and the counters fill the band's middle above
the port stages. Each region is sized at 45% utilization, because the placer
spreads a region's cells over all of it. The regions are removed after
detailed placement, so that the clock tree and the repairs after it place
their own cells freely. The floorplan check holds the port and output stages
within 10 um of their pins and the result buffers within 15 um of their tile's
pins.

=====  ==================================================================
edge   pins, in order
=====  ==================================================================
south  west to east: lanes 0 to 3, ``clk`` and ``rst_n``, the result stream,
       lanes 4 to 7; each lane is ``fail_data`` bit 0 to 23, ``fail_valid``,
       ``fail_ready`` (the test engine's pin order)
west   APB, near the south corner
north  ``test_mode``, ``scan_en``, scan clocks and scan data, at the spine
=====  ==================================================================

Top signals use M2 to M7, and M7 to M9 carry power. Supply bumps sit on a 50 um
pitch over the whole block with VDD and VSS alternating in a checkerboard. Each
bump feeds the M9 straps under its pad footprint.

Sizes and margins
-----------------

**Analyzer.** 24 entries of row, column and valid (17 flops each), 12 match
flags and four count bits per entry, the two 276-bit triangles, six pivot
indices, the status and 64 flops of registered matches come to about 1,440
flops, with 24 row and 24 column comparators and the decision logic.

**Engine.** The closing register repeats the store without the counts (about
1,280 flops). Each of the twenty units has a six-input OR per stored fail for
its pivot lines and two completion stages, each a first-uncovered search over
24 fails and a triangle select of up to 276 AND terms. Its coverage vectors
and chosen fail indices are registered between the stages.

**Tile.** The requirements put a tile at about 24,000 cells and the block at
about 204,000. The first estimate here was an analyzer of about 2,600 cells
(some 1,100 flops with their comparators) and an engine of about 13,000, so a
tile of about 20,000 cells at ``REGIONS = 2``. Synthesis gave much more. The
match flags, the two triangles and the per-entry counts make an analyzer 6,299
cells, and the twenty units with their completion stages make the engine
20,348, because each completion stage is a select over 276 triangle terms and
not over 24 entries. With the stages, the dispatch and the tile's own
registers (3,326 cells) the tile synthesizes to 36,272 cells (RTL 70d15be, flow
report ``synth_cells_by_unit.rpt``) and places 32,331 logic cells at sign-off,
with the clock tree and repair buffers in and fill, taps and decaps out.

``REGIONS = 1`` comes nearest the requirements' figure (about 28,800 cells).
Since an analyzer takes a new region on the edge of its copy, one analyzer
keeps the full rate while a lane's regions follow one another, but a region
that opens while another is open is then skipped, so a lane whose regions
interleave loses their analysis. ``REGIONS = 2`` analyzes two interleaved
regions at the full rate, so it stays the design's value, and the planned
tile is corrected to the measured size. The run records "Choosing REGIONS"
and "Closure from a clean checkout: the interleaved regions" have the
figures.

==========================  ============  ========  ==============  ========
size                        requirements  estimate  corrected plan  measured
==========================  ============  ========  ==============  ========
analyzer, cells                           2,600     about 6,300     6,299
engine, cells                             13,000    about 20,300    20,348
tile, synthesized cells     24,000        20,000    about 36,000    36,272
tile, placed logic cells    24,000        20,000    about 32,000    32,331
top's own cells             12,000        12,000    about 11,000    10,746
block, synthesized cells    204,000       172,000   about 300,000   300,922
==========================  ============  ========  ==============  ========

The top's own figure is its synthesized netlist without the tiles. The
sign-off configuration's size check allows 1.5 times its planned cells, and
its planned cells are 48,000 for the tile and 24,000 for the top, so both
levels are well within it.

**Timing.** The coverage and completion step (flag fan-out, six-flag OR,
first-uncovered search over 24, triangle select) is the longest path. It runs
about 840 ps in RVT at SS, so logic is mapped to LVT at synthesis, flip-flops
and the tree's clock buffers are RVT, and SLVT is used only where LVT still
misses (at most 32% of cells). On the routed top, the clock buffers above port
registers that lie more than 35 ps after the mean of all registers are SLVT,
to keep them within the port window. Setup is closed at SS 0.63 V 100 C with 5% OCV and 25 ps
uncertainty, hold at SS and FF with 8 ps.

**Port budgets.** At the top, the fail lanes have 333 ps outside the block in
and out, the result stream 417 ps, the APB port 4.5 ns in every mode, and
every other port 2 ns in the test modes. Each tile port is registered at the
tile edge and is driven from, or drives, a top register across at most about
120 um of spine wiring, so each tile data port gets 333 ps (40% of the period)
outside the tile, which leaves the top about 500 ps for clock-to-output, the
spine wire and setup. Tile scan ports get 2 ns of the 5 ns shift period. In the test modes the APB
budget leaves half a nanosecond of the 5 ns scan clock inside the block, so
the APB domain registers the decoded address, the direction and the clear bit
at every edge, and only ``apb_psel`` and ``apb_penable`` reach its control in
the cycle. APB4 holds address, direction and write data from the setup phase
to the end of the access, so the access phase always finds them decoded. The tile's ``rst_n`` is a
registered port like the others. Taken straight into the tile, it reached the
analyzers' clock gate enables, whose clock arrives about 200 ps ahead of the
flip-flops behind them, and missed setup by 295 ps after the clock tree.

**IR drop.** The limit is 3% per rail at 1.25 times each workload's power.
Static drop scales with current, so at the measured power the limit is 2.4%,
shared as 0.6% inside a tile (from its M6 pins to its cells) and 1.8% at the
top (from the bumps to the tile pins and top cells). The functional workload
has all eight lanes accepting a fail every cycle with six pivots stored, and
the shift workload is random-fill shift. The checkerboard gives each rail one
bump per 5,000 um2.
