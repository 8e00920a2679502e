Placement runs: threshold voltage mix
=====================================

The first placed runs of the full design (LANES = 2) were made with the
project's Makefile through ``make report``, at the slow corner with 5% OCV,
27 ps of setup uncertainty and ideal clocks. Both used the same RTL and
floorplan (190.35 by 126.90 um, 51.7% utilization at the floorplan).

Cause
-----

With ``ASAP7_USE_VT = LVT RVT SLVT`` the synthesis mapped 44% of the cells to
SLVT, against the limit of 32%. Most of them are XOR and XNOR gates of the
multipliers, which ABC takes from the fastest library:

.. code-block:: text

   real cells 59956 slvt 26539 0.442641
   SLVT share (%)       39.4
   setup WNS SS (ps)    -24.6

Fix
---

SLVT was taken out of the mapping (``ASAP7_USE_VT = LVT RVT``). The libraries
stay loaded in the OpenROAD stages, so the setup repair can still swap a
cell on a critical path to SLVT. Register-to-register paths kept about 37 ps
of slack, and the SLVT share fell to 0.2%.

.. code-block:: text

   SLVT share (%)       0.2
   setup WNS SS (ps)    -54.1

The table below compares the runs.

===========================  ==============  ==============
Figure                       LVT RVT SLVT    LVT RVT
===========================  ==============  ==============
Cells after placement        56,996          57,274
Cell area (um2)              8,124           8,141
SLVT share                   39.4%           0.2%
Setup WNS at SS (ps)         -24.6           -54.1
Setup TNS at SS (ps)         -1,048          -4,944
Worst register path (ps)     not recorded    +37.2
===========================  ==============  ==============

Open items
----------

Every failing setup endpoint is a scan enable pin (SE), fed from the
``scan_en`` port at 30% of the period. Global placement buffers that net as
one long chain of BUFx16f stages, which the repair shortens but does not
rebuild into a tree. A balanced buffer tree for ``scan_en`` is the next fix.

Hold at the fast corner reads -49.9 ps before the clock tree. The worst paths
are AXI4-Lite inputs, where the 60 ps late source latency of ``axil_clk``
meets a minimum input delay of 0. Hold is repaired after the clock tree.

The floorplan check passed on the LVT RVT run. The span report failed it: 6
of 3,112 read paths exceed 35 um, the worst 37.96 um from a step bit of the
lane 1 tap file to its operand register. An earlier run of the same flow on
an older RTL measured 31.21 um. Shrinking the regions (member density 0.65
instead of 0.55) gave 37.48 um and a setup WNS of -88.8 ps, so it was
reverted. The early sign-off was not run. Timing of the SRAMs rests on their
typical-only view and is an estimate.
