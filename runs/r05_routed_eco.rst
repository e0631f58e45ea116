.. ===========================================================================
.. r05_routed_eco.rst : scan enable tree and routed ECO in both modes
.. ===========================================================================

=====================================================
Run 5: scan enable tree and routed ECO in both modes
=====================================================

1. Setting
==========

The flow ran from synthesis to GDS at commit 96eb84c on 8 threads in about
12 minutes. It differs from run 3 in four ways: the RTL of the last session
(S5 select narrowed), scan_en kept unbuffered through placement and given a
tree by location after the clock gate copies, the enable nets of the clock
gates kept as built, and two ECO stages on the routed database (hold in
shift mode, then setup and hold in the functional mode) ahead of the Vt
swap.

2. Cause
========

The sign-off checks ``slack`` and ``electrical`` on the run of the same RTL
without these changes (earlier on 22 December, layout of the first flow of
the session) gave the lines below.

.. code-block:: none

   fail slew/func/SS: 93 pins over; worst ...u_stage8.stored[439]/D 0.4002 ns
        (at most 0.32), hold49317/Y 0.3984 ns
   fail hold/func/FF: -0.004864 ns, ...g_source[0].address[65]/QN to
        ...address[76]/SI; 7 of 92694 endpoints miss
   fail hold/shift/FF: -0.018795 ns, rst_n to u_reset_sync.stage1/D;
        9 of 92727 endpoints miss

Setup met at every corner (+24.4 ps). The slew misses were SE pins of the
repair-built scan_en tree, on which the clock gate copies had been hung far
from their branch, and hold buffers that drove long wires. The flow repaired
hold only in the functional mode and only on global routes.

3. Results
==========

The flow's own figures, at its own extraction, are listed below.

====================  ==============  ==================================
Stage                 Setup WNS (ps)  Hold WNS (ps)
====================  ==============  ==================================
placement (ideal)     +40.6           +0.30
ECO, shift mode       --              +6.10 (was -49 before repair)
ECO, functional       +6.60           +6.10
Vt swap               +6.77           +6.10, SLVT 4.0% of 111,216 cells
====================  ==============  ==================================

The scan enable tree has 2,340 buffers over 45,756 SE pins. The netlist copy
for the equivalence proof folded 1,740 clock gate copies into their
originals, and the proof of the final netlist ended EQUIVALENT.

The sign-off command's ``slack`` and ``electrical`` checks (``--only``) on
this layout gave the lines below. Setup and hold are met in both modes at
every corner. Six input pins of clock gate enable buffers remain over the
slew limit, because the enable nets are now kept from repair; the next run
sizes the enable tree's buffers instead.

.. code-block:: none

   figures: period_ns=0.714 setup_slack_ns=0.006462 hold_slack_ns=0.006219
   fail slew/func/SS: 6 pins over; worst enable_fanout24769/A 0.3918 ns
        (at most 0.32), enable_fanout24770/A 0.3696 ns

The whole sign-off run, power and drop were not run on this layout.
