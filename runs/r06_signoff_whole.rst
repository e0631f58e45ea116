.. ===========================================================================
.. r06_signoff_whole.rst : first whole sign-off run, drop and port budgets
.. ===========================================================================

==========================================================
Run 6: first whole sign-off run, drop and port budgets
==========================================================

1. Setting
==========

The flow ran from synthesis to GDS at commit a3fab83 (8 threads, about 12
minutes). It differs from run 5 in a root buffer for each clock gate enable
that spans more than 50 um, a zero input delay on ``rst_n`` in the
functional mode so that its one-period bound applies, and a wider take-back
after the Vt swap. The whole sign-off run (``signoff run
signoff/portrush.toml --record``) then ran on the final layout. It took
3,825 s, of which the timing audit of the constraints (clocks, sdc,
constrained, exceptions) took about 2,500 s.

2. Results
==========

Every check passed except the four below. The verdict was SIGNOFF FAIL,
partly because rows of ``signoff/pending`` under which nothing failed any
more (grid, slew, gatesim, power, sdc, constrained, exceptions, goals,
record) had to be removed.

.. code-block:: none

   fail setup/func/SS: -0.001726 ns (at least 0), ing1_valid to
        g_second_lane.u_lane1.u_input.u_input.stored[61]$_DFF_P_/D;
        1 of 92601 endpoints miss
   fail drop/VDD: 3.6416 % (at most 2.4), 25.5 mV at
        clkbuf_0__044430__copy13 (274.482, 125.55)
   fail drop/VSS: 4.1571 % (at most 2.4), 29.1 mV at clkbuf_sram_26274
        (435.618, 126.36)
   fail port_skew/func/SS/clk: 0.037562 ns (at most 0.0357),
        u_lane0.u_input.u_input.stored[116]$_DFF_P_/CLK at 0.3841,
        mean 0.3466; 5 of 6579 port registers over

The other figures of the run were hold +6.3 ps (FF), power 356.9 mW at
the typical corner (178 mW of it in the macros), 0 router and 0 DRC
markers, 100% line and branch coverage, 29 of 30 and 19 of 20 control
mutants caught, and 1.4006 G passes/s per lane with 14 cycles of latency.
The power and drop figures are estimates, since the macros have a typical
view only.

3. Diagnosis and fixes
======================

Setup. The flow's ECO stage saw the same input path at +11.3 ps. The port
budgets count from the register nearest the mean clock arrival, which the
constraints pick when they are read, and every stage read them on bare
wires, so the budget counted from a register 20 ps ahead of the routed
mean. Every timed stage now reads its parasitics first (commit 76e959f);
with extracted wires first, the ECO stage sees the path at -6.3 ps and
repairs it.

Power. The configuration named no Liberty view for the macros, so the
power run read the kit's views, whose placeholder clock energy added
110 mW to the specification's 68 mW. The macros now point at the run-time
copies without that power (commit d02dc7d).

Drop. The grid was rebuilt on this layout with changed settings and solved
again with the sign-off run's currents and feed points, VDD only, each in
about four minutes:

================================================  ==========  ==========
Grid                                              Worst (mV)  Mean (mV)
================================================  ==========  ==========
as run (M5 5.4 um, band M6 10.8, M7 21.6, mesh    25.5        6.2
1.6 um at 5.2 um)
band M6 and M7 at the strips' pitch               25.2        6.0
and M8 and M9 at 2.0 um, 5.2 um pitch             23.9        4.9
and M5 at 2.7 um in the strips                    11.7        4.3
the same with the mesh at 2.0 um, 6.0 um pitch    12.4 (VSS   5.1
(legal spacing)                                   13.6)
================================================  ==========  ==========

Solving with ideal metal above a layer showed where the drop lay: the
mesh held 4.6 mV of the 6.2 mV mean, and the worst point (a clock buffer in
a channel between two SID macros) kept 14.5 mV with every layer above M4
ideal. Its row had one M2 to M5 connection in the 8 um channel, 4.7 um
away along a 0.018 um rail, because the second strap fell at the row's end.
The 256x64 macros read 21 mV because the band's sparse M6 and M7 carried
their current sideways. The 2.0 um mesh at 5.2 um broke the wide-metal
spacing rule of M8 and M9 (1.0 um beside straps 1.0 um wide or more, 247
router markers), so the mesh pitch is 6.0 um (commit 8524841 and its
follow-up).

Port skew. Five lane 0 input registers sat on a gated branch that ended
37.6 ps after the mean, against 35.7 ps. The clock tree stage now moves a
port register that is more than 22 ps late one level up its own branch,
below its clock gate.
