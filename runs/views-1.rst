Shift timing of the hand-off views
==================================

A view-writing session (flow/scripts/write_views.tcl, ``make views``) on the
routed top of run top-eco-2-final read shift hold -15.8 ps at SS, from
``apb_paddr[11]`` into ``u_apb_regs/is_id``, where the sign-off run
``bira_top-workload`` read +17.44 ps on its worst shift path and flat timing
+31.1 ps from the top's inputs.

What it was not
---------------

The same session with the slow corner alone read the same figure, with
another reference pin, so the corners loaded together were not the cause::

    slow setup 97.56 hold -15.82

The session's analysis was on-chip variation before the constraints were read,
as in sign-off, and its clock arrivals along the failing path equal sign-off's
to 0.1 ps (the APB block's clock at 711.3 ps at SS in both), so neither the
analysis type nor the extraction was the cause.

The cause
---------

The reference pins differ: sign-off's constraints place the input budget at
``u_result_buffer6/u_stage/data0[24]$_DFF_P_/CLK`` (766.2 ps late at SS), the
session at ``u_result_buffer3/u_stage/valid1$_SDFF_PN0_/CLK`` (615.7 ps). Both
come from ``at_mean_arrival`` over the registers that ``scan_clk0`` reaches.
Sign-off times with copies of the kit's sequential Liberty in which the
condition ``when : "(ENA) + (!ENA * SE)"`` on the clock gates' falling arc is
dropped: with it, OpenSTA takes the condition as disabling the default arc, so
a gate held open by ``scan_en`` passes no rising edge. The view session read
the kit's files through the stock read_liberty.tcl, so in shift mode every
register behind a gate went unclocked, and the mean came from the free
registers alone. The flow's other sessions that time shift (the tree step's
shift hold repair, the ECO, the placement checks) and scripts/flat_timing.sh
already read mended copies (flow/scripts/timing_view.tcl).

The fix
-------

write_views.tcl now reads the Liberty through timing_view.tcl. The sdc step in
shift mode on the same routed top, with all three corners loaded, wrote::

    slow setup 35.09 hold 17.44
    typical setup 170.73 hold 18.99
    fast setup 244.73 hold 9.33

against, before::

    slow setup 96.94 hold -15.31
    typical setup 210.08 hold -10.21
    fast setup 272.21 hold -14.21

The SS hold of +17.44 ps is sign-off's, and a probe session on the mended
copies reported sign-off's worst shift hold path
(``u_counters/holding[30]`` to ``u_apb_regs/read_data[30]``, +17.4 ps). The
views' own checks and the whole ``make views`` were not run again on this
top; they run in ``make signoff`` on the next layouts. ``top_shift_apb_hold``
leaves signoff/pending.
