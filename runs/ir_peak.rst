.. ===========================================================================
.. ir_peak.rst : IR report at peak load from run 12's sign-off
.. ===========================================================================

======================================
Run 12: static IR drop at peak load
======================================

1. What was run
===============

The hand-off IR report was written from the results of run 12's whole
sign-off run (commit 270ac8f, layout of run 12), which ended SIGNOFF PASS.
The report script reads sign-off's own power and drop files and solves
nothing again. It took about 15 s:

.. code-block:: none

   python3 scripts/power/ir_report.py --signoff build/signoff/portrush \
       --out portrush_ir.rpt --map ir_drop_map.png

The load is sign-off's power run on the bench's workload run, with the
activity of its sustained window (4,692.77 to 6,834.05 ns, both lanes at
one pass a cycle) at the typical corner. Each macro adds the
specification's 2.0 mW (256x64) or 3.0 mW (256x128), set as
``power.macro_mw`` in the sign-off limits, to the pin power of its
run-time Liberty copy. The cells take 177.1 mW, the macros 76.3 mW (68.0
mW of it from ``power.macro_mw``), 253.4 mW in all, or 362.0 mA a rail at
0.70 V.

2. Drop and margin
==================

Sign-off solves the grid once, at the workload's power, and applies no
scale. The factor of 1.25 enters through the limit alone, since
``ir_drop_pct`` is 2.4 (3% / 1.25) and the static drop is linear in the
load. The report's lines:

.. code-block:: none

   Rail  Drop (mV)  Drop (%)  Limit (%)  Worst pin          x, y (um)         Region
   ----  ---------  --------  ---------  -----------------  ----------------  ----------
   VDD      14.612    2.0874        2.4  load_slew20417     84.267, 125.550   macro band
   VSS      11.751    1.6787        2.4  clkbuf_leaf_3_clk  120.447, 125.820  macro band

   Rail  At peak (mV)  At 1.25x (mV)  At 1.25x (%)  Target (mV)  Margin (mV)  Margin (%)
   ----  ------------  -------------  ------------  -----------  -----------  ----------
   VDD         14.612         18.265         2.609         21.0        2.735       0.391
   VSS         11.751         14.689         2.098         21.0        6.311       0.902

VDD keeps 0.39 points (2.7 mV) of the 3% target at 1.25 times peak, and
VSS 0.90 points. Both worst pins lie in lane 0's route way channels at the
band's north edge. The map below shows the VDD drop at each cell pin on a
scale up to the 16.8 mV limit at peak, with the worst pin marked.

.. image:: ir_drop_map.png
   :width: 100%

3. Current by region
====================

The regions are read from the layout. The macro band spans the macros' rows
(y 41.04 to 126.00 um) and holds the channels between them. The centre
column is the policy column inside the band (x 234.576 to 251.296 um). The
currents are the per-instance load over 0.70 V. The sums of the IR run's
current files over each region's M4 to M5 vias lie between 0.4% below and
4.2% above them, since those files give sizes without direction and some
current crosses a region's edge below M5.

=============  ==========  ===========  ============  =====
Region         Load (mW)   Macros (mW)  Current (mA)  A/mm2
=============  ==========  ===========  ============  =====
north strip    92.5        0.0          132.1         7.19
macro band     77.4        72.2         110.5         2.80
centre column  4.1         4.1          5.9           4.14
south strip    79.5        0.0          113.5         6.06
=============  ==========  ===========  ============  =====

4. Drop by layer group
======================

The IR run writes voltages only at instance supply pins, one point for each
macro, and segment currents without direction or resistance. The drop
reached in the M8-M9 mesh, in the M5-M7 straps and in M1 to M4 can
therefore not be read from it, and the report says so. The macros draw from
M4 pins fed by the M5 straps, so the worst macro point bounds the mesh and
the straps together over the band. The figures are listed below.

========================  ===============  =============  =============
Layer group               Budget           VDD            VSS
========================  ===============  =============  =============
M8-M9 mesh                0.8% (5.6 mV)    not given      not given
M5-M7 straps and vias     0.8% (5.6 mV)    not given      not given
M1-M4                     0.8% (5.6 mV)    not given      not given
M5-M9 over the macros     1.6% (11.2 mV)   at most 0.79%  at most 0.61%
M1-M9 at the cells        2.4% (16.8 mV)   2.09%          1.68%
========================  ===============  =============  =============

5. Not checked
==============

Every figure here rests on the fakeram macros' typical-only views and on the
specification's macro power, so the drops, currents and margins are
estimates. The run is static, so dynamic drop is not covered. Sign-off
does not judge current density, and the report gives none beyond the
region averages. ``make test-checks`` shows the script failing on a
sign-off folder whose VDD log lacks its worst drop line.
