.. ===========================================================================
.. r04_signoff_partial.rst : sign-off checks on the run 3 layout
.. ===========================================================================

==========================================
Run 4: sign-off checks on the run 3 layout
==========================================

1. Setting
==========

The sign-off command ran structure, crossings, slack, electrical and clocks
(``--only``, 6 cores) on the final layout of run 3 (commit 42e4a93). The
clocks audit had not ended when the session closed, so clocks is not judged.

2. Results
==========

The checks that ended are listed below.

===========  =======  ==========================================================
Check        Verdict  Items or figures
===========  =======  ==========================================================
structure    PASS     7 of 7, with the constant outputs and unread inputs listed
crossings    PASS     every crossing; only a stale pending row failed, since removed
electrical   open     100 SE pins over the slew limit, worst 447 ps (was 567)
slack        open     setup met in both modes at every corner; hold misses below
===========  =======  ==========================================================

.. code-block:: none

   fail hold/func/SS: -0.011454 ns (at least 0), ing1_window[26] to
        g_second_lane.u_lane1.u_input.u_skid.stored[90]$_DFF_P_/D;
        26 of 92726 endpoints miss
   fail hold/func/FF: -0.006372 ns (at least 0), ing0_window[75] to
        u_lane0.u_input.u_skid.stored[139]$_DFF_P_/D; 47 of 92726 endpoints miss
   fail hold/shift/SS: -0.024695 ns (at least 0), rst_n to
        u_reset_sync.stage1$_DFF_P_/D; 27 of 92759 endpoints miss

3. Diagnosis
============

Setup now passes everywhere, including the input path that missed by 0.7 ps
in run 2 and the shift path, which a false path removed in this run; that
exception has since given way to an RTL change (see run 2's record). The remaining
hold misses are all on input-port paths: the window inputs into the input
skid in func, and rst_n and scan_in into their first flops in shift. Their
budgets count from the mean clock arrival with no common-path credit, and
the flow repairs hold only in the functional mode and only at FF, while the
misses here are worst at SS. The next step is a hold ECO on the routed
database with both modes and all corners loaded, and a planned scan-enable
tree in place of the one that repair builds.
