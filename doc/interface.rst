Mortar-BIRA interface
=====================

This document gives every port and register of the block as seen from outside,
and the outcome wherever two requests meet on one address or resource. The
behaviour behind them is in the Mortar-BIRA specification.

Top level ports
---------------

``bira_top`` has these ports. A lane ``i`` uses bit ``i`` of ``fail_valid`` and
``fail_ready`` and bits ``24*i+23`` to ``24*i`` of ``fail_data``.

=================  ====  =====  ==========  ==========================================
port               dir   width  clock       use
=================  ====  =====  ==========  ==========================================
clk                in    1                  core clock, 833 ps
rst_n              in    1      async       core reset, active low
fail_valid         in    8      clk         a record is offered on lane ``i``
fail_ready         out   8      clk         lane ``i`` takes the record at this edge
fail_data          in    192    clk         the records, 24 bits a lane
res_valid          out   1      clk         a result is offered
res_ready          in    1      clk         the result is taken at this edge
res_data           out   64     clk         the result
res_lane           out   3      clk         the lane of the result
apb_pclk           in    1                  APB clock, 10 ns, asynchronous to clk
apb_presetn        in    1      async       APB reset, active low
apb_psel           in    1      apb_pclk    APB4 select
apb_penable        in    1      apb_pclk    APB4 enable
apb_pwrite         in    1      apb_pclk    APB4 write
apb_paddr          in    12     apb_pclk    APB4 byte address
apb_pwdata         in    32     apb_pclk    APB4 write data
apb_pstrb          in    4      apb_pclk    APB4 write strobes
apb_pprot          in    3      apb_pclk    APB4 protection, ignored
apb_prdata         out   32     apb_pclk    APB4 read data
apb_pready         out   1      apb_pclk    APB4 ready
apb_pslverr        out   1      apb_pclk    APB4 error
test_mode          in    1      static      scan clocks select, test mode
scan_en            in    1      static      scan shift enable
scan_clk0..3       in    1                  scan clock of group 0 to 3, 5 ns
scan_in            in    18     scan_clk g  chain inputs (``2t``, ``2t+1`` tile ``t``, 16 and 17 top)
scan_out           out   18     scan_clk g  chain outputs, as ``scan_in``
=================  ====  =====  ==========  ==========================================

Both streams follow the valid/ready rule. A transfer happens at a rising edge
of the stream's clock where valid and ready are both high. The sender may raise
or drop ``fail_valid``, and change ``fail_data``, in any cycle. The record taken
is the one on the port at the transfer edge. The block keeps ``res_valid`` high
and ``res_data`` and ``res_lane`` stable from the cycle it raises ``res_valid``
until the transfer. ``test_mode`` and ``scan_en`` change only as the test setup
and the scan protocol allow.

Tile ports
----------

``bira_tile`` has these ports. Every data port is registered at the tile edge.

==========  ====  =====  ==========================================
port        dir   width  use
==========  ====  =====  ==========================================
clk         in    1      core clock
scan_clk    in    1      the group's scan clock
rst_n       in    1      synchronous reset, active low, from the top
test_mode   in    1      selects ``scan_clk``
scan_en     in    1      scan shift enable
fail_valid  in    1      record offered
fail_data   in    24     record
fail_ready  out   1      record taken at this edge
res_valid   out   1      result offered
res_data    out   64     result
res_ready   in    1      result taken at this edge
scan_in     in    2      chain inputs
scan_out    out   2      chain outputs (tied low in the RTL, stitched in the flow)
==========  ====  =====  ==========================================

``fail_ready`` and ``res_valid`` are low after the first edge that samples
``rst_n`` low, and ``fail_ready`` is high after the first edge that samples it
high, so the first record is taken at the next edge.

Ports across resets and modes
-----------------------------

For the top's ports, edges are counted from the first rising edge of the
port's clock that samples the reset input low (closing) or high (opening).

=======================  ====================  ==================================
port                     closes                opens
=======================  ====================  ==================================
fail_ready               low after edge 1      high after edge 1 (first record
                                               taken at edge 2)
res_valid                low after edge 1      a result can follow once records
                                               are taken
apb_pready, apb_pslverr  low after edge 1      access phase seen from edge 2
=======================  ====================  ==================================

While ``scan_en`` is high, ``fail_ready``, ``res_valid`` and ``apb_pready`` are
low. ``rst_n`` must stay low for at least three ``apb_pclk`` periods and four
``clk`` cycles.

Registers
---------

The APB port has a 12-bit byte address and 32-bit data. Registers are words,
and ``apb_paddr[1:0]`` is ignored. ``apb_pprot`` is ignored. Every access has at
least one wait state. Outside the first cycles after an APB reset, every access
that needs no counter handshake, error responses included, completes with one
wait state. ``apb_prdata`` is only defined while ``apb_pready`` is high. A
core-domain register answers after the counter handshake, with four wait states
at the nominal clocks, and seven in capture, where both domains run on
``scan_clk0``.

=================  =======  ======  ======  ===========================================
address            name     access  domain  contents
=================  =======  ======  ======  ===========================================
0x000              ID       RO      APB     [31:16] 0xB12A, [15:8] revision 0x01,
                                            [7:4] 0, [3:0] ``REGIONS``
0x004              STATUS   RO      APB     [0] CORE_READY, the APB domain sees the
                                            core out of reset; other bits 0
0x008              CONTROL  WO      core    [0] CLEAR: writing 1 with ``apb_pstrb[0]``
                                            set clears every counter; reads return 0
0x100 + 0x10*i     FAILS    RO      core    records accepted on lane ``i``
0x104 + 0x10*i     RESULTS  RO      core    results of lane ``i`` taken at ``res_*``
0x108 + 0x10*i     UNREP    RO      core    of those, results with status 1, 2 or 3
0x10C + 0x10*i     SKIPS    RO      core    of those, results with status 4
=================  =======  ======  ======  ===========================================

The counters are 32 bits and wrap. A result counts when it is taken at the
output port, by ``res_lane`` and its status field. Records and results are
registered once before they reach the counters, so each counts in the cycle
after it is taken at its port; that is the cycle meant below by "the cycle it
counts".

Error responses
~~~~~~~~~~~~~~~

=====================================================  ===============================
access                                                 response
=====================================================  ===============================
an address not in the table                            ``apb_pslverr``, read data 0
a write to ID, STATUS or a counter                     ``apb_pslverr``, no effect
a read of CONTROL, also during a core reset            OKAY, data 0
a CONTROL write without CLEAR (strobe or bit 0 low)    OKAY, no effect, no handshake,
                                                       also during a core reset
a core register access while the core is in reset      ``apb_pslverr`` at once, read data 0
a core register access waiting at a core reset         ``apb_pslverr``, read data 0
=====================================================  ===============================

Where requests meet
-------------------

=====================================================  ===========================================
case                                                   outcome
=====================================================  ===========================================
a counter cleared in the cycle it counts               the counter holds that cycle's count (0 or
                                                       1): the clear acts first
a counter read in the cycle it counts                  the copy holds the value before that
                                                       cycle's count
results of two or more lanes ready in one cycle        round robin: the first lane after the most
                                                       recently granted lane is taken
a record for a skipped region                          dropped, and its last fail issues status 4
a record that opens a region while every analyzer      the region is skipped (status 4)
is open
a record that opens a region while no analyzer is      the record waits, then opens the region
free and one is closed
a region number reused right after its last fail       a new region, analyzed on its own
a core reset while a counter read waits                ``apb_pslverr``, unless the acknowledge
                                                       is seen at the same edge or earlier,
                                                       then OKAY with the copy made for that
                                                       read
an access in the first APB cycles after an APB reset   held until edge 2, then served; a core
                                                       register first seen at edge 2 or 3 gets
                                                       ``apb_pslverr``
=====================================================  ===========================================
