Flat timing of the top's ports
==============================

Flat timing (scripts/flat_timing.sh) links the final netlists of ``bira_top``
and ``bira_tile``, reads the top's SPEF and the tile's SPEF on each of the
eight copies, and times every mode at SS and FF in sta. Until this run its
verdict covered only the paths that start at a register clock pin. The paths
from and to the top's ports were listed as not judged, because their budgets
count from ``at_mean_arrival``, and in a flat session that mean takes in the
registers of all eight tiles. The top's own sign-off reads the tiles as
macros, so its mean covers the top's registers alone. The last flat run (record
"Port skew of the tile: a third ECO round") read -56.0 ps setup to the outputs
at SS and -27.2 ps hold from the inputs at FF on those unjudged paths.

The change
----------

Once the SDC has sourced the sign-off installation's sdc.tcl, the flat
session replaces its ``at_mean_arrival`` with a procedure of its own. That
procedure measures the clock with sdc.tcl's own latency code, keeps the
register clock pins whose instance sits in the top itself, averages their
arrivals at the session's corner and picks the register nearest that mean as
the reference pin, as ``at_mean_arrival`` does. A
clock that reaches no register of the top (``scan_clk1`` to ``scan_clk3`` in
shift and capture) keeps the ideal edge, as in the top's sign-off. The report
lists the mean of all registers, the mean of the top's own registers and the
chosen pin for every clock the SDC asked for.

The verdict now takes the worst slack and the TNS over every constrained path.
The report gives the worst slack between registers, from the top's inputs and
to its outputs, and full paths for each port group. The summary fails a
session that has no RESULT line or one that does not parse, a missing report
section, a log line other than STA warning 1010 (no common period between
``clk`` and ``apb_pclk``), a non-zero exit status, or a time-out
(``--timeout``, 7200 s by default). ``--summary-only`` judges an output folder
again without running sta.

The run
-------

Both levels' previous sign-off runs (``bira_top-workload`` and
``bira_tile-workload``, final.v and SS/FF SPEF) were used. The functional mode
ran first (``--modes func --jobs 2``, 2,114 s), then shift and capture
(``--modes "shift capture" --jobs 3``, 3,009 s) on a machine busy with other runs. The six
reports were then judged together by ``--summary-only``:

::

    mode     corner  setup_wns  setup_tns   hold_wns   hold_tns setup_ports  hold_ports  verdict
    func     slow          0.2        0.0       10.2        0.0         0.2        49.5  PASS
    func     fast        134.3        0.0        4.7        0.0       134.3         4.7  PASS
    shift    slow         34.6        0.0       10.2        0.0        34.6        31.1  PASS
    shift    fast        244.1        0.0        5.2        0.0       244.1         7.1  PASS
    capture  slow         34.6        0.0       10.2        0.0        34.6        31.1  PASS
    capture  fast        244.1        0.0        5.2        0.0       244.1         7.1  PASS

    PASS

The reference pins are the same registers that the top's sign-off chose in
each mode and corner (its effective SDC):

::

    func SS
    clock      registers       top   mean (ps)    top (ps)    pin (ps)  reference pin
    apb_pclk          60        60       236.6       236.6       263.0  u_apb_regs/request_address[3]$_DFF_P_/CLK
    clk            48542      3134       725.5       778.6       778.6  u_counters/g_lane[3].fails[11]$_SDFF_PP0_/CLK
    shift SS
    scan_clk0      14546      3194       764.9       717.1       717.2  u_result_buffer6/u_stage/data0[24]$_DFF_P_/CLK
    scan_clk1      11352         0       660.2           -           -  none, ideal edge

In function, the mean of all registers lies 53 ps before that of the top's
own registers at SS (725.5 against 778.6 ps) and 34 ps before at FF, because
the tiles' registers arrive early. A reference that early costs the outputs'
setup and the inputs' hold about that much, which gave the -56.0 ps at SS and
the -27.2 ps at FF of the earlier run. In shift the flat mean of ``scan_clk0``
was 48 ps late at SS, which cost the inputs' setup (-16.8 ps).

Before and after
----------------

Worst slack in ps. "Before" is the run of the record "Port skew of the tile:
a third ECO round", where the port paths were not judged. Port figures are the
worse of the input and output groups.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, registers
     - setup, ports before
     - setup, ports after
     - hold, registers
     - hold, ports before
     - hold, ports after
   * - func
     - SS
     - +5.6
     - -56.0 (outputs)
     - +0.2 (``res_data[56]``)
     - +10.2
     - -0.5 (inputs)
     - +49.5
   * - func
     - FF
     - +319.6
     - +98.3
     - +134.3
     - +5.2
     - -27.2 (inputs)
     - +4.7 (``fail_valid[5]``)
   * - shift
     - SS
     - +658.5
     - -16.8 (inputs)
     - +34.6 (``apb_paddr[7]``)
     - +10.2
     - +81.2
     - +31.1 (``scan_in[15]``)
   * - shift
     - FF
     - +924.0
     - +220.6
     - +244.1
     - +5.2
     - +28.5
     - +7.1 (``scan_in[10]``)
   * - capture
     - SS
     - +632.9
     - -16.8 (inputs)
     - +34.6
     - +10.2
     - +73.3
     - +31.1
   * - capture
     - FF
     - +924.0
     - +220.6
     - +244.1
     - +5.2
     - +28.5
     - +7.1

Every path passes, so nothing is left to fix. The slack between registers is
unchanged. The closest port paths, from the reports:

::

    func SS setup   res_data[56] (output)   1221.9 1221.7    0.2 (MET)
      launch  u_result_arbiter/u_output_stage/read_select$_SDFF_PN0_/CLK  833.0
      capture u_counters/g_lane[3].fails[11]$_SDFF_PP0_/CLK  1663.9 (reference pin, next edge)
    func FF hold    fail_valid[5] -> u_lane_pipe5/u_port_stage/valid0$_SDFF_PN0_/D   4.7 (MET)
      launch  u_counters/g_lane[1].skips[12]$_SDFF_PP0_/CLK  412.9 (reference pin)
      capture u_lane_pipe5/u_port_stage/valid0$_SDFF_PN0_/CLK  498.5

These equal the top's own sign-off (+0.2 ps and +4.7 ps, with the same
reference pins). In shift and capture the paths between the top's ports and
its own registers are within 0.7 ps of the top's sign-off (``apb_paddr[7]`` to
``u_apb_regs/is_control`` +34.6 flat, +35.3 at the top; ``fail_valid[5]`` hold
+9.7 at FF in both). The small difference at SS comes from ``scan_clk0``, which
also drives tiles 0 and 4 and here sees their clock nets instead of the
Liberty pin of the tile. The worst port hold in shift and capture is a scan
input into a tile (``scan_in[15]`` into ``u_tile7`` at SS, ``scan_in[10]``
into ``u_tile5`` at FF), which the top's sign-off times at the tile's Liberty
pin and which flat timing now judges on the tile's own registers.

The check on bad inputs
-----------------------

Each of these runs ended with FAIL and exit status 1 (``--modes func
--corners slow``):

::

    top netlist with output338 as BUFx2_ASAP7_75t_X (one changed line)
    func     slow   -  ...  ERROR 1 cells without a Liberty cell or netlist, first output338 (BUFx2_ASAP7_75t_X)
    top SS.spef with the name-map entry of net337 renamed net337_renamed
    func     slow   -  ...  ERROR 1 loaded drivers without parasitics, first u_result_arbiter\/u_output_stage\/_263_/Y
    --tile-spef pointing at a folder without SS.spef
    func     slow   -  ...  ERROR missing or empty file '.../SS.spef'
    --timeout 20
    func     slow   -  ...  ERROR timed out (status 124)
    sta killed with SIGSEGV during linking
    func     slow   -  ...  ERROR no result line (status 139), see .../func_slow.log
    PATH without sta
    FAIL flat timing: sta not found

The bad netlist and SPEF are copies of the sign-off outputs with the one line
changed (``sed`` on a scratch copy), so they are not kept in the repository.
``--summary-only`` on copies of the functional reports failed once each with a
section removed (``ERROR no section 'Worst hold paths to top outputs'``), a
stray SPEF warning added to a log (``ERROR unexpected line in ...``), a RESULT
figure changed to ``0.2ps`` (``ERROR unparsed line 'RESULT func slow ...'``),
and a report cut short with status 124 (``ERROR timed out (status 124)``).

What was not run
----------------

- The TT corner, which the top's sign-off times, is not part of flat timing.
- The six sessions came from two invocations of the script, both with this
  script's Tcl; the summary above was written by ``--summary-only`` over
  their reports.
