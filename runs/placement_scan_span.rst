Placement run 4: scan enable and read spans
===========================================

Run 2 missed the placed timing target by 10 ps and the span limit by 3 um.
Run 4 used the same RTL, synthesis, floorplan and power grid
(``make report span check``, 8 threads).

Cause
-----

Every failing setup endpoint of run 2 was a scan enable pin. The functional
SDC gave ``scan_en`` an input delay of 30% of the period, so the placer's
buffer chain on the 7,409-pin net became the critical path, although
``scan_en`` is 0 throughout functional mode:

.. code-block:: text

   g_lane[0].u_tap_file/store[9].value[29]/SE  arrival 861.7  required 807.6

The worst span of run 2 ran from ``store[*].step[13]`` of the lane 1 tap file
to its operand register, 37.96 um. The operand register had been pulled
toward the multiplier that it feeds, away from the file bits behind it.

Fix
---

The functional SDC now holds ``scan_en`` at 0 by case analysis. The shift
SDC of this run held it at 1, so the scan enable tree was timed in neither
mode until run 16, whose shift SDC leaves it free (record Run 16). Before legalization, each
operand register of a tap file or weight file is moved to the middle of the
box around the file bits that feed it (686 registers). Setup timing after the
move is given below.

Results
-------

The lines below are from the span report and the timing summary of run 4.

.. code-block:: text

   g_lane\[1\].u_tap_file -> g_lane\[1\].u_recursion_lane   1044 paths  worst 4.48 um
   3112 read paths, worst span 4.48 um, 0 over 35.0 um
   setup WNS SS (ps)    57.0
   hold WNS FF (ps)     -49.8

The table below compares the two runs.

===========================  ==========  ==========
Figure                       Run 2       Run 4
===========================  ==========  ==========
Setup WNS at SS (ps)         -54.1       +57.0
Setup TNS at SS (ps)         -4,944      0
Hold WNS at FF (ps)          -49.9       -49.8
Cells after placement        57,274      56,955
Cell area (um2)              8,141       8,045
Worst read span (um)         37.96       4.48
SLVT share                   0.2%        0.0%
===========================  ==========  ==========

The worst register path of run 4 ends on the combining lane's output register
(``g_combine[1].u_combining_lane/sum_data[11]``, 775.7 ps arrival) in the
shift, round and saturate stage.

Not checked
-----------

Clocks are ideal, so the slack leaves out skew and the tree. Hold is repaired
only after the tree. The scan enable tree has not yet been timed in the shift
mode, and the chains are not yet stitched. The SRAM timing rests on a
typical-only view, so its figures are estimates. The early sign-off run
(constraints and taps) passed on the database of run 2.
