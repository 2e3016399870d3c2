Port skew of the tile at the clock tree
=======================================

Sign-off holds every port register of clk within 41.65 ps of the mean clock
arrival of all 5,676 of clk's registers. The signed-off tile passed by
0.15 ps, and only after three ECO rounds on the routed database (record "Port
skew of the tile: a third ECO round"). This pass moves the fix into the tree
step, so that the port registers come out of ``cts_repair.tcl`` centred on
the mean of all registers.

Cause
-----

``port_balance`` centred the 119 port registers on their own mean and only
delayed early ones. On the tile that mean lies about 28 ps after the mean of
all registers, and nothing moved a late port register earlier. A probe
session on the previous build's tree (``4_1_cts_tree.odb``, placement
parasitics, SS with the SDC's derates) read the port registers from -1.6 to
+43.1 ps about the mean of all registers. The late ones sit in three places:

==================================================  =====  ==============  =======================================
leaf net                                            ports  offset (ps)     why late
==================================================  =====  ==============  =======================================
``clknet_1_*__leaf_u_input_stage.{main,skid}_clk``  48     +27.8 to +31.5  gated, two tree levels below the gate
``clknet_3_7__leaf_core_clk_regs``                  3      +34.5 to +35.6  ungated, twelve stages deep
``clknet_3_6__leaf_core_clk_regs``                  2      +43.1           same, the input stage's two valid flags
==================================================  =====  ==============  =======================================

The result stage's gated leaves read -1.4 to +0.8 ps and needed nothing. The
tree step's own line was::

    Port balance: 119 port registers of clk, -15.4 to +29.3 ps about their mean, 1 buffers

Fix
---

``port_balance`` takes a fourth argument, the reference: ``own`` (the
default, unchanged for the top, the routed repair and the ECO) or ``all``,
which ``cts_repair.tcl`` now uses with a 15 ps window. Against the mean of
all registers, a late group of port registers on a leaf is moved up the tree:

- An ungated group gets a branch of its own, a buffer of the leaf's size at
  the group's centre, fed from the net up the tree (through clock buffers
  only) whose arrival puts the group closest to the mean. The upstream net
  takes one buffer input, so its other loads keep their timing. A leaf buffer
  left without loads is removed.
- A gated group keeps its gate, and the gate's clock pin moves up to that net
  instead. A buffer hung on the gate's output was tried first, and it made the
  ICGx1 64 ps slower.
- An early group gets a BUFx4 ahead of its leaf buffer (about 15 ps at SS).
  On the leaf itself the buffer drove the whole group, added about 35 ps and
  overshot the window.

The tree step run again from the previous build's placed tile (3 threads)
printed::

    Port balance: 3 port registers at +35.2 ps from the mean of all registers, moved from
      clknet_3_7__leaf_core_clk_regs to a branch on clknet_0_core_clk_regs
    Port balance: 2 port registers at +43.1 ps from the mean of all registers, moved from
      clknet_3_6__leaf_core_clk_regs to a branch on clknet_0_core_clk_regs
    Port balance: 14 port registers at +29.2 ps from the mean of all registers, gate
      u_input_stage.u_main_gate.u_icg moved from clknet_leaf_34_core_clk to delaynet_29_clk
    Port balance: 14 port registers at +24.8 ps from the mean of all registers, gate
      u_input_stage.u_skid_gate.u_icg moved from clknet_leaf_34_core_clk to delaynet_29_clk
    Port balance: 1 port registers at +16.9 ps from the mean of all registers, moved from
      clknet_2_3__leaf_u_engine/g_unit[1].u_unit.cover_clk to a branch on clknet_0_u_engine/g_unit[1].u_unit.cover_clk
    Port balance: 119 port registers of clk, -12.8 to +9.7 ps about the mean of all registers,
      2 buffers, 3 branches, 2 gates moved

Results
-------

Global route (``do-5_1_grt``) followed on the new tree. The port figures are
from probe sessions at SS with the SDC's derates, against the mean of all
5,676 registers, on placement parasitics at the tree and on global routing
parasitics after global route. The setup and hold figures at global route are
from the same sessions (functional constraints). The previous build's
databases were read the same way.

=========================================  ============================  =========================
figure                                     previous build                this pass
=========================================  ============================  =========================
port registers at the tree, before repair  -1.6 to +43.1 ps              -12.8 to +9.7 ps
port registers after the tree's repair     -1.6 to +43.1 ps              -12.8 to +9.8 ps
latest port register at the tree           ``u_input_stage.skid_valid``  ``reset_n``
setup before repair, WNS / TNS             -167.3 ps / -66,356.8 ps      -139.6 ps / -90,239.5 ps
setup after repair (``final`` line)        +10.336 ps                    +10.322 ps
hold after repair (``final`` line)         +15.003 ps, 2,921 buffers     +15.003 ps, 2,918 buffers
shift hold, ``4_2_shift_hold``             +15.0 ps, 1 cell              +15.0 ps, 4 cells
worst clock pin slew at the tree, SS       55.0 ps                       55.0 ps
port registers at global route             -1.2 to +37.7 ps              -13.4 to +10.0 ps
worst clock pin slew at global route, SS   69.0 ps                       62.6 ps
setup at global route, WNS / TNS           -12.2 ps / -37.0 ps           -19.6 ps / -781.5 ps
hold at global route, WNS                  +3.4 ps                       +2.4 ps
=========================================  ============================  =========================

The latest port register at global route is now 10.0 ps after the mean, where
the previous build read 37.7 ps and sign-off later read 42.6 ps before the
ECO rounds. Sign-off reads about 6% more than these sessions, so the routed
tile should keep some 30 ps of margin, but this was not checked.

Two figures are worse and stay open. Before the repair the setup TNS is
-90.2 ns against -66.4 ns, almost all of it on the analyzers' data pins
(-80.8 ns against -54.2 ns). The analyzers' mean clock arrival did not move
(446.3 ps against 446.1 ps), but the dispatch's registers came 5.4 ps later,
since the two gates now load ``delaynet_29_clk``. The repair closed both trees
to the same figures. At global route the worst paths are now inside the
analyzers (``g_entry[13].row_count[1]`` at -19.6 ps) rather than in the
engine's ``pack_slot_row`` (-12.2 ps). The repair on the routed database was
not run, so whether it closes these paths is not known.

Not run: detailed route, the routed repair and ECO, sign-off, the TT and FF
corners (TT clock pin slew in particular), and the top's flow. The top calls
``port_balance`` with its own mean, as before.
