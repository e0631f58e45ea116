.. ===========================================================================
.. r09_routed_estimate.rst : routed timing against the tree stage's estimate
.. ===========================================================================

==================================================
Runs 13 to 20: routed timing against the estimate
==================================================

1. The miss
===========

Run 12's route stage reported -104.93 ps of setup (TNS -1,335 ps) on a
write-data path into lane 0's policy macro, against +5.09 ps at the clock
tree stage. The routed repair's fix cost hold and was taken back, and only
the final ECO closed the block. The path read as below in the route stage's
report.

.. code-block:: none

   363.18  clock network delay (propagated)
   u_lane0.u_stage5.stored[10]/QN   127.46
   rebuffer23430/Y (INVx1)          119.46
   rebuffer23431/Y (INVx1)          155.43
   rebuffer5628/Y  (INVx1)          127.68
   rebuffer5629/Y  (INVx2)          102.34
   u_lane0.u_policy.u_macro/wd_in[10]   1012.43 arrival
   250.55  clock network delay (propagated), macro
   -104.93 slack (VIOLATED)

2. Diagnosis
============

The register stands at (83.4, 34.8) um in the south strip and the policy
macro's pins face west at x 234.6 um, so the data runs 150 um along the
strip and into the centre column's channel. The routed nets took M4 to M7
(for example 41 um of M6 and 20 um of M7 on a hop whose ends are 41 um
apart), with detours of 30 to 50% around the channel's mouth. Global routing had no
overflow, and 55 gcell edges were over their adjusted capacity by 58 tracks
in all, each with real tracks left. The macro is
clocked about 110 ps before the register, by design (the read stages use
that lead, ``runs/r10_clock_tree.rst``), so the write has about 530 ps for
150 um. Four causes were found, each read on the saved databases.

* The route report was not the extraction. ``extract_parasitics`` does not
  reach the timer until its SPEF is read back, so the route stage's report
  showed the global-route estimate. Read through SPEF, the same routed
  database gives -10.3 ps on this path and -30.2 ps worst (table reads).
* The estimate ahead of routing was light. The placement estimate used the
  platform's mean layer values and gave the inverters 6.6 and 7.8 fF of
  load where the extraction gives 11.0 and 11.5 fF. The repairs therefore
  left a chain of INVx1 on 150 um. With the extraction rules behind the
  estimate, the same clock tree stage database reads within 1 to 30 ps of
  the extraction on every ``clk`` class.
* The shift-mode ECO damaged functional paths. It times only the shift
  constraints, in which every functional path has 10 ns, and sized
  functional buffers down to hold cells and put slew buffers behind them.
  Functional setup went from -30.2 ps (routed) to -71.0 ps on run 12, and
  from +17.9 to -128.3 ps on run 13, before the functional ECO mended it.
  It also sized the scan enable tree's top driver (six BUFx12f across the
  band) down to a BUFx2 on run 13, and the functional ECO did the same on
  run 14, because no timed mode sees a transition there. Sign-off read a
  527 ps slew.
* Long nets were left unbuffered. On run 16 a SID macro's read data ran
  240 um to loads at both ends of the lane, with one load 140 um away. The
  clock tree stage estimated the far AND-OR gate at 150 ps, and the routed
  layout gave 341 ps, 56 ps worse for the class.

3. Fixes
========

* Every stage reads its extraction through SPEF before it reports
  (commit b47b0c9).
* Estimates come from the extraction rules where the layout tool supports
  it, from floorplan to route (b47b0c9). The clock tree itself is still
  built, trimmed and repaired on the clock layer's own values. With the
  rules in force there, the tree came out unbalanced on run 15, with port
  registers 115 ps off the mean.
* The shift-mode ECO holds every cell that exists, pads only the ends that
  miss hold, and leaves slew and load to the functional ECO (b47b0c9). On
  run 14 functional setup stayed at +17.9 ps through it.
* Long clock nets are buffered before the port window step, the ECO holds a
  288 ps slew limit and the Vt swap takes back swaps that leave a slew over
  288 ps (commit 5078bf7).
* The scan enable tree's buffers are held against every later repair, and
  placement buffers every wire over 120 um (commit 0cc76ba). The clock tree
  stage keeps no wire limit, because the clock net repair takes it too. On
  run 17 it cut the tree's nets and left port registers 56 ps off the mean.

No RTL changed, and the outline did not move.

4. Routed timing by path class
==============================

Each stage now writes its worst setup slack by class at the slow corner
(``flow/path_classes.tcl``). The clock tree stage reads its own estimate,
and the route stage reads its extraction, before any ECO. The figures for
run 12 come from the same script on run 12's saved databases, and those for
run 20 from its stage reports. The differences below are routed minus
estimate, in ps.

======================  ===========  ============  ==========  ===========  ============  ==========
Class                   Run 12 tree  Run 12 route  Difference  Run 20 tree  Run 20 route  Difference
======================  ===========  ============  ==========  ===========  ============  ==========
north ports to S0       9.06         10.67         +1.6        0.30         32.15         +31.9
south ready to output   30.98        63.98         +33.0       2.28         45.34         +43.1
table reads             47.60        -30.24        -77.8       24.23        43.02         +18.8
table writes            45.19        -10.32        -55.5       51.39        61.07         +9.7
registers within clk    16.49        -20.84        -37.3       11.40        27.18         +15.8
S14 to south ports      39.39        37.42         -2.0        54.13        58.60         +4.5
ready to north ports    62.83        79.05         +16.2       86.84        104.49        +17.7
crossings, hclk to clk  329.96       302.29        -27.7       347.47       356.20        +8.7
crossings, clk to hclk  1494.20      1420.41       -73.8       1548.10      1540.67       -7.4
registers within hclk   1212.67      1144.56       -68.1       1099.93      1123.22       +23.3
AHB inputs              276.35       163.24        -113.1      142.06       195.42        +53.4
AHB outputs             458.13       303.50        -154.6      298.64       270.32        -28.3
======================  ===========  ============  ==========  ===========  ============  ==========

On run 20 every class but one reads as well routed as estimated or better,
and every ``clk`` class is within the 20 ps aimed at or better. AHB outputs
read 28 ps worse routed. Those paths keep 270 ps of slack, so no repair
buffers their long wires on the west edge, and the estimate misses the
wires' detours and the ``hclk`` tree's latency, which the estimate at the
tree stage put about 50 ps early on run 14. Run 18, with the wire limit but
not the last two fixes, read the ``hclk`` classes 21 to 74 ps worse.

5. Stage figures
================

The figures of each stage of the runs that decided the fixes are listed
below. Setup is the worst setup slack at SS in ``func``, in ps, and the
SLVT share is the flow's count after the Vt swap. Run 15 was stopped after
its clock tree stage, on its port window.

===  ============================  ======  ===============  ======  ====
Run  Change                        Route   After shift ECO  Final   SLVT
===  ============================  ======  ===============  ======  ====
12   as signed off                 -30.24  -71.01           +9.32   3.3%
13   estimates from the rules      +17.85  -128.31          +6.57   4.2%
14   shift ECO holds cells         +17.85  +17.85           +10.49  4.3%
15   rules also for the tree       --      --               --      --
16   scan enable tree held         -8.18   -8.31            +6.34   4.0%
17   wire limit in both stages     -8.75   -13.69           +5.43   4.1%
18   wire limit at placement only  +13.09  +10.60           +10.20  4.6%
19   wire limit at the tree again  -2.81   -6.04            --      --
20   clock nets before the window  +27.18  +27.18           +10.26  4.6%
===  ============================  ======  ===============  ======  ====

Run 19 stopped in its ECO, whose Vt swap could not reach its setup floor
after the tree stage's estimates had lost their values on 1,001 nets.
Runs 13 and 14 ran sign-off's slack and electrical checks. Slack passed in
every mode and corner on both, and the slew check failed on the scan enable
tree, as above. Their clock checks were stopped unfinished when later runs
replaced them. Run 17's port registers were judged at its clock tree stage
alone. Run 18 ran sign-off's slack, clock and electrical checks: slack and
clocks passed (setup +8.3 ps, hold +4.7 ps, port registers within 31.1 ps of
the mean), and two pins read slews of 332 and 322 ps against 320, which led
to the ECO's slew guard of commit 5078bf7.
