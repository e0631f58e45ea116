.. ===========================================================================
.. r07_grid_and_ports.rst : grid rebuilt, port registers and slews
.. ===========================================================================

================================================
Runs 7 to 11: grid, port registers and slews
================================================

1. Setting
==========

Run 7 (commit a60a774) carried the fixes of run 6: the constraints read
after the parasitics in every timed stage, the rebuilt grid (M5 at 2.7 um
in the strips, the band's M6 and M7 at the strips' pitch, 2.0 um mesh
straps at 6.0 um), the macros' run-time Liberty copies for power, and late
port registers moved one level up their clock branch (751 registers). Each
layout took about 12 minutes from synthesis to GDS on 8 threads.

2. Run 7
========

The flow's own figures after the Vt swap were setup +4.45 ps and hold
+7.35 ps; the router left 0 markers. The project's routed-layout check
passed every rule in both modes (setup +4.4 ps, hold +3.6 ps at the fast
corner on its own extraction). The whole sign-off run passed every check up
to the drop except one:

.. code-block:: none

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   fail slew/func/SS: 27 pins over; worst
        g_second_lane.u_lane1.u_stage11.u_clock_gate.u_icg_copy44/SE
        0.3814 ns (at most 0.32)

The worst static drop at peak was 12.1 mV (1.73%) on VDD and 12.8 mV
(1.82%) on VSS, against 16.8 mV (2.4%), read from the run's voltage files.
Setup was +6.6 ps and hold +6.9 ps at sign-off. The run was stopped in its
timing audit once run 8 was ready, so clocks, sdc, constrained and
exceptions were not judged on this layout.

The slew misses were clock gate SE pins in the macro band's channels: where
SE pins are sparse, one leaf buffer of the scan enable tree drove 22 pins
over 106 x 90 um. Leaf groups are now halved until they span at most 60 um
(commit bd773fa).

3. Run 8
========

The scan enable tree grew from 2,340 to 2,362 buffers. The flow gave setup
+6.44 ps and hold +7.08 ps. Sign-off's slack passed again, and the SE
misses were gone, but five inputs on the reset bypass net (a NOR2x1 driving
five gates over 127 um) read 321 to 324.5 ps against 320 ps:

.. code-block:: none

   fail slew/func/SS: 5 pins over; worst _071824_/B 0.3245 ns (at most
        0.32), _071826_/B 0.3245 ns (at most 0.32)

The routed repair ran its design rule pass without margin, and the flow's
extraction read that net just under the limit. The repair now keeps 10% of
slew and capacitance in hand (commit of run 9).

4. Run 9
========

The flow ran again from the floorplan, since the repair hook is an input of
every stage. The tree stage moved 1,001 late port registers up a level in
two passes, the scan enable tree has 2,362 buffers over 45,737 SE pins, and
the figures were as listed below.

=================  ==============  ==============  ===========================
Stage              Setup WNS (ps)  Hold WNS (ps)   Note
=================  ==============  ==============  ===========================
placement          +16.7           +0.45           ideal clocks
route              +1.76           +5.02           0 router markers
ECO and Vt swap    +6.38           +7.08           SLVT 5.3% of 111,354 cells
sign-off           +4.8 (func SS)  +5.3 (func FF)  met at every corner
=================  ==============  ==============  ===========================

Global routing left 102 tracks over the adjusted capacity on 99 gcell
edges, all with free tracks, so no edge overflowed its real capacity. The
worst static drop at peak was 12.3 mV (1.76%) on VDD and 13.9 mV (1.98%) on
VSS. The project's routed-layout check passed in both modes (setup +5.2 ps,
hold +3.1 ps at the fast corner on its own extraction), and make handoff
wrote its 11 views from this layout.

The whole sign-off run took 4,676 s and ended SIGNOFF FAIL with 27 checks
passed and one failed:

.. code-block:: none

   fail port_skew/func/SS/clk: 0.084045 ns (at most 0.0357),
        u_lane0.u_input.u_input.stored[617]$_DFF_P_/CLK at 0.4466,
        mean 0.3626; 648 of 6579 port registers over
   fail slew/func/TT: 173.67 ps (at most 60),
        u_lane0.u_input.u_skid.stored[1055]$_DFF_P_/CLK; 997 of 43928
        pins over

The port register move caused both. Hung on the input net of its leaf
buffer, each moved register loaded a net that the tree had sized for one
buffer, so those nets slowed and their registers arrived later than
before, not earlier. The step was never judged by sign-off before run 9
(the audits of runs 7 and 8 were stopped), and it is taken out again
(commit d144b89). Run 6 without it had 5 port registers over, by at most
1.9 ps; a fix that sizes or adds a buffer for the late branches, instead of
moving registers, is the next step.

5. Runs 10 and 11
=================

Run 10 (commit d144b89) is run 9 without the port register move. The flow
gave setup +9.48 ps and hold +5.67 ps. Sign-off's ``slack``, ``electrical``
and ``clocks`` checks (``--only``) passed slack, but one input in the scan
enable tree was over the slew limit, driven by a BUFx3 that the routed
repair had put on a 120 um net:

.. code-block:: none

   fail slew/func/SS: 1 pins over; worst scan_enable29967/A 0.3261 ns
        (at most 0.32)

The clocks check passed clock pin slew again but not the port window:

.. code-block:: none

   fail port_skew/func/SS/clk: 0.057599 ns (at most 0.0357),
        u_lane0.u_input.u_skid.stored[111]$_DFF_P_/CLK at 0.4174,
        mean 0.3598; 186 of 6579 port registers over

Run 6 had 5 registers over by at most 1.9 ps; with the denser grid the
placement changed, and more lane input and skid registers now sit on gated
branches that end late. Moving registers did not help (run 9), so the next
attempt balances the gated branches themselves in the tree stage, for
example by sizing or bypassing the buffers behind the late clock gate
copies.

Run 11 (commit 5705d89) raises the routed repair's slew margin from 10% to
20% and reruns the two ECO stages on run 10's routed layout. Sign-off's
``slack`` and ``electrical`` checks passed:

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 276 s
   PASS  slack        36 of 36 items passed, 279 s
   figures: period_ns=0.714 setup_slack_ns=0.007798 hold_slack_ns=0.006185

On run 11 the equivalence proof of the final netlist ended EQUIVALENT and
the project's routed-layout check passed every rule in both modes (setup
+6.9 ps, hold +6.4 ps at the fast corner on its own extraction). The ECO
stages of run 11 start from run 10's routed clock tree. Power,
drop, DRC and the timing audit were not run on run 11; its grid is run
9's.
