Runs 5 and 6: scan chains, clock trees and global route
=======================================================

Both runs start from the database of placement run 4 (+57.0 ps WNS at SS,
56,955 cells) and use the stages added after placement. Each stage ran with
the Makefile's stage command line in a scratch build folder, at 8 threads:

.. code-block:: text

   openroad -exit -no_init -threads 8 flow/scripts/stitch.tcl
   openroad -exit -no_init -threads 8 flow/scripts/cts.tcl
   openroad -exit -no_init -threads 8 flow/scripts/cts_repair.tcl
   openroad -exit -no_init -threads 8 flow/scripts/shift_hold.tcl
   openroad -exit -no_init -threads 8 flow/scripts/global_route.tcl

Setup is at SS and hold at FF, with propagated clocks from the clock tree
on. The runs differ only in how the nets that repair touches on the global
routes are routed again.

Scan chains
-----------

The sixteen chains are stitched by location. The register file's 135 flops
on ``axil_clk`` form one chain, and the 7,274 flops on ``clk`` form fifteen
chains of 484 or 485. Each chain owns a vertical strip of its clock's flops,
climbs the west half of the strip and comes back down the east half, so that
both ends lie near the scan ports on the south edge. The four reset
synchronizer flops stay plain flops and in no chain. Every SDFH flop
inverts, so a chain of odd length has an inversion parity of 1. Chain 11
(484 flops) is the only one with parity 0.

.. table:: Scan chains

   =========  ========  =======  ======  ======
   Chains     Clock     Flops    Length  Parity
   =========  ========  =======  ======  ======
   6          axil_clk  135      135     1
   11         clk       484      484     0
   the rest   clk       485      485     1
   =========  ========  =======  ======  ======

The table of the chains (ports, clock, length, inversions, parity) is
written to ``build/flow/scan_chains.txt`` and the flops of each chain in
shift order to ``build/flow/scan_chains_order.txt``. Both are traced again
from the final netlist through every buffer that repair added.

The scan enable net had no buffer tree. ``repair_design`` skips a net that
case analysis holds, and the functional SDC holds ``scan_en`` at 0, so the
net reached 7,409 SE pins with a slew of 45.7 ns. The stitching stage lifts
the case for its ``repair_design``, which built the tree (405 buffers in 8
nets, the scan inputs included). Setup at placement fell from +57.0 to
+0.5 ps in that stage.

Clock trees
-----------

The tree uses BUFx12 (LVT) only, with the clock wire estimated on M5. The
five SRAM clock pins are taken off before the tree and joined after it to
the nearest register leaf that has no clock gate on its way, 4.7 to 33.6 um
from the pin. The ``axil_clk`` tree came out at 93.5 ps against 280.9 ps for
``clk``, and eight BUFx4 at its root bring it to the same insertion delay.

.. table:: Insertion delay at the registers, after the global route

   ========  ======  ==============  ======  ==============
   Clock     SS      SS spread       FF      FF spread
   ========  ======  ==============  ======  ==============
   clk       306.5   245.7 to 365.7  176.0   145.7 to 246.0
   axil_clk  294.7   284.6 to 287.0  168.5   162.8 to 164.9
   ========  ======  ==============  ======  ==============

The spread of ``clk`` comes from the clock gates, whose registers sit about
one gate delay after the free ones. The spread figures are from the
placement estimate of the same database.

Repair after the tree
---------------------

The SDC is read again with ``::clock_tree_built`` set, so that the port
budgets count from the registers' mean clock arrival. Setup repair took
-41.1 ps to +13.8 ps with six changes. Hold repair at FF in the functional
mode inserted 3,658 buffers (+2.9% area), most of them on the scan paths
from one flop's QN to the next flop's SI. A second pass with the shift SDC
inserted 33 more, mostly on the ``axil_rst_n`` input, whose hold is only
timed in shift mode.

Cause
-----

Run 5 repaired setup and hold on the global routes and then routed the
touched nets with ``global_route -start_incremental`` and
``-end_incremental``. The incremental routes read 30 ps worse than a full
global route of the same placement:

.. code-block:: text

   global route           setup WNS   -23.4  TNS    -518.4  hold WNS   -11.2  TNS    -290.4
   global route repaired  setup WNS   -42.9  TNS    -342.7  hold WNS    -6.7  TNS     -11.1   (incremental)
   reload                 setup WNS   -10.1  TNS     -25.4  hold WNS     1.1  TNS       0.0   (full route)

Fix
---

Run 6 routes the whole design again after the repair. A full global route
takes 16 s here, so nothing is gained by the incremental mode.

.. table:: Figures by stage

   =======================  ========  ==========  =======  ==========  =========  ==========
   Stage                    WNS (ps)  TNS (ps)    Hold ps  Hold TNS    Overflow   Area (um2)
   =======================  ========  ==========  =======  ==========  =========  ==========
   Placement run 4          +57.0     0           -49.8    not kept    none       8,045
   Stitched                 +0.5      0           not run  not run     none       8,174
   Clock trees              -41.1     -106.4      -73.6    -28,576     none       8,448
   Repaired, func           +13.4     0           -0.9     -2.1        none       8,802
   Repaired, shift          not run   not run     +5.0     0           none       8,804
   Global route, run 5      -42.9     -342.7      -6.7     -11.1       0          8,823
   Global route, run 6      -10.1     -25.4       +1.1     0           0          8,823
   =======================  ========  ==========  =======  ==========  =========  ==========

The shift row gives hold in the shift mode, whose setup has 6.5 ns to
spare. At the global route, M2 carries 41.0% of its capacity and M7 0.5%.
No antenna rule exists in the ASAP7 technology LEF, and ``check_antennas``
finds nothing.
