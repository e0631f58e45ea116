.. ===========================================================================
.. r08_port_window.rst : port registers held to the mean clock arrival
.. ===========================================================================

==================================================
Run 12: port registers held to the mean arrival
==================================================

1. The miss
===========

Sign-off's clock check holds every register on a port path to within 5% of
the period (35.7 ps) of the mean clock arrival, at every corner. Run 10
missed it at the slow corner:

.. code-block:: none

   fail port_skew/func/SS/clk: 0.057599 ns (at most 0.0357),
        u_lane0.u_input.u_skid.stored[111]$_DFF_P_/CLK at 0.4174,
        mean 0.3598; 186 of 6579 port registers over

A probe that reads a stage's database, times it on the flow's placement
estimate and measures every port register against the mean arrival of all
``clk`` registers found 181 registers over on run 10's clock tree stage,
worst +64.8 ps against a limit of 41.9 ps scaled by the ratio of the means.
The estimate at the tree stage thus foretold the sign-off figure, and the
work below was judged there, in minutes a try, before routing.

2. Diagnosis
============

Tracing the late registers' clock paths showed two causes.

* The lane input and skid registers' clock gate copies sat at the end of
  late branches. Their enables came from ``ing*_valid``, which arrives
  285 ps into the 714 ps cycle; these enable paths had 16 to 30 ps of setup
  slack at sign-off, and the tree and the repairs behind it held those
  gates late to keep that slack. Running the tree builder without timing
  (``-no_timing``) left 57 registers over, worst +50.6 ps, and setup
  -52.7 ps; a larger skew limit (55 ps) and the builder's own tree
  repair command changed nothing for the better.
* The builder balances gated branches coarsely, and fed registers at the
  north edge between the lanes from a node in the south strip, 85 um away
  across the macro band (about 76 ps of wire on one level).

Run 9 had already shown that hanging late registers on the input net of
their leaf buffer loads nets sized for one buffer and makes them later.
A first version of the step below, which fed the late cell from its
grandparent net without timing the result, made the worst register later
(+84 ps after four passes), because the new wire and load were not
counted.

3. Fixes
========

* RTL (commit ee71f0e): the ingress clock gates take their enables from
  registers alone. The skid loads in every stalled cycle while it is
  empty, and the input register in every unstalled cycle with ready high,
  a pass in the skid or a token waiting. What they take in the added
  cycles is never read. The bench's 12 runs, coverage and mutants pass.
  The tree stage's setup slack went from -33 ps to +5.4 ps.
* Clock tree stage (commit 0da8d38): each port register outside 20 ps of
  the mean (placement estimate) is traced to the cell that joins it to the
  ungated tree, its clock gate copy or its leaf buffer. The three tree nets
  within 100 um whose drivers promise the best centring are each tried and
  timed, and the best stays where it brings the port registers below the
  cell at least 5 ps nearer the mean. Registers stay behind their own
  gates.

The tree stage's log:

.. code-block:: none

   Port window: pass 1, mean 370.5 ps over 43722 registers, 6579 port
                registers, worst +49.5 ps, 1018 late, 383 early
   Port window: 32 of 32 clock cells tapped anew
   Port window: pass 2, ... worst -23.3 ps, 0 late, 112 early
   Port window: 3 of 3 clock cells tapped anew
   Port window: pass 3, ... worst -19.6 ps, 0 late, 0 early
   Port window: after hold repair, ... worst -19.6 ps, 0 late, 0 early

4. Run 12
=========

Run 12 (commits ee71f0e and 0da8d38) ran from synthesis (71,425 cells) to
GDS on 8 threads. The flow's figures:

=================  ==============  ==============  ===========================
Stage              Setup WNS (ps)  Hold WNS (ps)   Note
=================  ==============  ==============  ===========================
clock tree         +5.09           +4.37           placement estimate
route              -104.93         +2.22           0 router markers; one write
                                                   data path into a policy
                                                   macro, whose repair cost
                                                   hold and was taken back
ECO and Vt swap    +9.32           +5.07           SLVT 3.3% of 112,996 cells
=================  ==============  ==============  ===========================

Global routing left 38 gcell edges over the adjusted capacity by 38
tracks, all with free tracks. The routed-layout check passed every rule in
both modes (setup +6.9 ps at the slow corner, hold +4.6 ps at the fast
corner on the check's own extraction), and the final netlist was proved
equal to the RTL. On the flow's own extraction the worst port register lay
27.9 ps from the mean (33.9 ps scaled limit).

The first whole sign-off run on this layout was stopped in its timing
audit, after every check up to ``routing`` had passed except
``crossings``: the entry that named ``rst_n`` in shift mode matched
nothing, since sign-off does not search shift mode for crossings. The
entry was taken out (commit 270ac8f) and ``--only crossings`` passed. Its
timing runs already gave, by sign-off's own arrivals for the 6,580
input, skid, output and lane control registers picked by name, at worst
-21.1 ps (SS), -18.6 ps (TT) and -20.1 ps (FF) from the mean.

5. Whole sign-off run
=====================

The whole run (``signoff run signoff/portrush.toml --record``, commit
270ac8f, layout of run 12) took 4,864 s, most of it in the timing audit,
and ended:

.. code-block:: none

   PASS  slack        36 of 36 items passed, 518 s
   PASS  electrical   13 of 13 items passed, 498 s
   PASS  power        4 of 4 items passed, 1287 s
   PASS  ir           2 of 2 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 1594 s
   PASS  clocks       16 of 16 items passed, 4861 s
   SIGNOFF PASS portrush: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The clock items:

.. code-block:: none

   port_skew/func/SS/clk: 0.021086 ns (at most 0.0357),
        g_second_lane.u_lane1.u_input.u_input.stored[10]$_DFF_P_/CLK
        at 0.2971, mean 0.3181; 0 of 6579 port registers over
   port_skew/func/TT/clk: 0.018577 ns (at most 0.0357); 0 over
   port_skew/func/FF/clk: 0.020126 ns (at most 0.0357); 0 over
   slew/func/TT: 41.061 ps (at most 60); 0 of 43928 pins over

Other figures of the run: setup +5.8 ps (ing1_valid to a lane 1 input
register, func, SS), hold +5.3 ps (S7 to S8, FF), output setup +74.0 ps,
power 253.4 mW at the typical corner on the workload, static drop at peak
2.09% (14.6 mV) on VDD and 1.68% (11.8 mV) on VSS against 2.4%, worst slew
295.8 ps against 320 ps. The drop and power figures, and the slack of
paths that touch a macro, rest on the fakeram macros' typical views and
are estimates. ``runs/signoff.csv`` now holds this run's figures.

6. Own checks on run 12
=======================

The floorplan and scan rules, the bump feed points, the scan shift through
all 32 chains, the four-state check after reset, the routed-layout rules in
both modes and the equivalence proof passed on this layout, and ``make
handoff`` wrote its 11 views from it.

The project's clock figure script (``make clock-skew``) read, on its own
extraction, a mean insertion delay of 222.5 ps at the slow corner and port
registers down to 182.6 ps, where sign-off's arrivals gave a mean of
318.1 ps and nothing beyond 21.1 ps of it. Given sign-off's slow-corner
parasitics instead (``FLOW_SPEF``), the same script read a mean of
341.9 ps with derates and the lane inputs from 318.1 to 357.0 ps, in line
with sign-off. Setting the kit's via resistances, or defining the
extraction corner, changed nothing: the extraction never reached the
timer, which takes it only through a SPEF file, so the script had timed
bare wires. It now writes the extraction to a SPEF file and reads it back,
as the routed-layout check does, and reads on its own the same figures as
with sign-off's parasitics:

.. code-block:: none

   corner   clock  group          registers    min ps   mean ps    max ps
   slow     clk    all              43748     192.9     341.9     402.6
   slow     clk    north_inputs      4374     318.1     336.3     357.0
   slow     clk    south_outputs     2197     317.6     335.6     352.3
   fast     clk    all              43748     112.1     186.4     230.5
   fast     clk    north_inputs      4374     168.3     179.2     198.4

The self-tests of the project's checks (``make test-checks``) pass after
the change.
