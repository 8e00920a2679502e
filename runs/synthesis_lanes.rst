First synthesis: lane count
===========================

The lane count was set from the first synthesis of the full RTL, as the
specification requires. Both syntheses used the project's settings
(``make synth``, OpenROAD-flow-scripts, SS corner, ``ASAP7_USE_VT = LVT RVT
SLVT``), with the top parameter LANES at 2 and at 3 and nothing else changed.
The counts are the cells of the synthesized netlist with the five SRAMs.

The lines below are from each run's ``synth_stat.txt``.

.. code-block:: text

   LANES 2:    60019 1.12E+04 cells
               Chip area for top module '\lauter': 11198.776960
   LANES 3:    75554 1.33E+04 cells
               Chip area for top module '\lauter': 13274.254540

The table below compares them with the plan's estimate.

==========  ==============  ==========  ===========  ============
Lanes       Plan estimate   Cells       Flops        Area (um2)
==========  ==============  ==========  ===========  ============
2           43,800          60,019      7,413        11,199
3           55,400          75,554      9,285        13,274
==========  ==============  ==========  ===========  ============

Two lanes come nearest 50,000 cells (10,019 over against 25,554 over), so
LANES is 2. The estimate was low for every unit with a multiplier: the
recursion lane alone synthesized to about 8,200 cells and 795 flops against
9,000 and 450 planned, because its compressor tree is cut by two pipeline
registers, and each combining lane to about 7,800 cells and 745 flops against
6,300 and 660. The sign-off cell limit is 100,000, so both counts were within
it.

The SRAM area is 3,440 um2 in both runs. With two lanes the synthesized cells
and SRAMs need a core of 21,536 um2 at 52% utilization, which the floorplan
stage turns into a 3:2 die of 190.35 by 126.90 um. The outline is not yet
frozen, since the RTL is not.

The SLVT share of this mapping (45% of cells) is above the limit of 32%. The
placement runs that followed took SLVT out of synthesis (record Placement
runs: threshold voltage mix).
