.. ===========================================================================
.. r02_signoff_first.rst : first sign-off run on the routed layout
.. ===========================================================================

==============================================
Run 2: first sign-off run on the routed layout
==============================================

1. Setting
==========

The sign-off command ran the logic, timing, layout and deck groups
(``--only logic,timing,layout,decks``, 6 cores) on the layout of run 1. The
function group ran apart: coverage on commit f919939 and mutants on commits
f919939 and 235da80. The timing audit (clocks, sdc, constrained,
exceptions) had not ended after 100 minutes, so those four checks are not
judged here.

2. Results
==========

The checks that ended are listed below with their verdicts.

===========  =======  ==========================================================
Check        Verdict  Items or figures
===========  =======  ==========================================================
size         PASS     82,227 of 172,000 planned cells
structure    FAIL     14 constant outputs and 8 unread inputs not listed
placement    PASS     4 of 4
grid         FAIL     VDD and VSS have no block pin and no power sources
crossings    FAIL     rst_n reaches clock-gate enables past the synchroniser
equiv        PASS     6 of 6
rtl          PASS     7 of 7
lvs          PASS     7 of 7
parasitics   PASS     3 of 3
corners      PASS     11 of 11
electrical   FAIL     269 SE pins over the 320 ps slew limit at SS
slack        FAIL     func: setup -0.7 ps, hold -0.23 ps; shift: see below
power, ir    ERROR    the workload failed on the final netlist at scan_out
macros       PASS     11 of 11
routing      PASS     6 of 6, no router violation
drc          PASS     3 of 3
coverage     PASS     100% of lines, 100% of branches
mutants      PASS     28 of 30 and 16 of 20; then 29 of 30 and 19 of 20
===========  =======  ==========================================================

Lines from the report follow.

.. code-block:: none

   fail setup/func/SS: -0.0007 ns (at least 0), ing1_valid to
        g_second_lane.u_lane1.u_input.u_input.stored[14]$_DFF_P_/D
   fail hold/func/FF: -0.000232 ns (at least 0), u_lane0.u_stage6.stored[455]
        to u_lane0.u_stage7.stored[455]
   fail setup/shift/SS: -1.7267 ns (at least 0), rst_n to
        u_ahb_slave.u_core_reset_sync.stage1$_DFF_P_/D
   fail hold/shift/FF: -0.012225 ns (at least 0), scan_in[30] to
        g_second_lane.u_lane1.u_input.u_skid.stored[236]$_DFF_P_/SI
   fail slew/func/SS: 269 pins over; worst ...u_stage11.u_clock_gate.u_icg/SE
        0.5668 ns (at most 0.32)

3. Diagnosis and fixes
======================

Synthesis had built the reset synchroniser's test bypass as one OA222 with
a consensus term, so rst_n stayed on the functional path with test_mode held
at 0. The two terms are now kept as separate nets (commit ad473a1).

The constant outputs are the low bits of ``depN_length`` and
``depN_consumed`` and bit 7 of each, which the value ranges fix at 0, and
the unread inputs are ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``,
which the interface ignores. Both are listed under ``[[allow]]`` with their
reasons.

The shift-mode setup miss came from the clk-to-hclk crossing bound applied
to rst_n's 3 ns shift input delay, on the test bypass into the core-reset
synchroniser on hclk. A false path there left the crossing unbounded, which
the early sign-off refused, so the fabric side now reads the synchroniser's
own output and no path from rst_n reaches an hclk flop.

The workload bench judged ``scan_out`` as 0, which the stitched netlist does
not hold; that check was removed (commit after 235da80), so power and drop
were not measured in this run. The bumps are not yet given as power
sources. The SE slew comes from the scan-enable tree that repair built, 29
levels deep; the hold misses in shift come from the flow repairing hold in
the functional mode only. Both are open.
