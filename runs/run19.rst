Run 19: signed-off layout of the second symbol 13 repair
=========================================================

Run 19 lays out the RTL of commit da5cadc, whose sequencer keeps a beat
that names symbol 13 during the load of the new slot's symbol 0 in the slot
period of that symbol 13 (plan, section 6.2). It was ``make route
THREADS=8`` in a clean checkout of commit 4e9c9a3 with an empty build
folder, followed in the same folder by ``make signoff THREADS=8`` at commit
0eafeba, which changes only the routed ECO and the clock slew stage. Every
stage up to the detailed route therefore ran once, from the same inputs as
run 18a, and gave the same figures. The layout passes sign-off.

1 Stages
--------

The stages of run 19 are summarized below.

.. table:: Run 19 by stage (setup at SS, hold at FF and SS, 5% OCV)

   =====================  ==========  ==========  ==========  ========
   Stage                  Setup WNS   Setup TNS   Hold WNS    SS hold
   =====================  ==========  ==========  ==========  ========
   tree repaired          -6.6 ps     -19.1 ps    +5.8 ps     +13.2 ps
   global route repaired  -9.3 ps     -128.7 ps   +11.3 ps    +29.1 ps
   routed, extracted      -30.2 ps    -1,066.3    +7.8 ps     +18.8 ps
   after the routed ECO   +8.6 ps     0           +7.2 ps     +18.4 ps
   sign-off               +26.1 ps    0           +7.2 ps     +18.4 ps
   =====================  ==========  ==========  ==========  ========

Global route ended with 4 gcells over capacity on M6, and the detailed
route reached 0 markers in 8 iterations (23,554, 5,239, 3,834, 279, 54, 29,
29, 0) and 35.4 minutes, as on run 18a. Before the ECO the clock slew stage read 23
clock pins over 57 ps at TT, behind the same three drivers as on 18a. It now
reads the SRAM clock pins as well, and the worst of the 23 was an SRAM clock
pin behind the leaf of combining lane 0, at 79.6 ps.

2 Routed ECO changes
--------------------

The leaf of combining lane 0 (clkbuf_leaf_76_clk_regs) drives 17 registers
within 4 um of itself and, since the tree stage joins each SRAM to its
nearest register leaf, the clock pins of tap store SRAMs 0 and 1, 26 um to
the north. Its registers read up to 61.9 ps at TT on run 18, where the leaf
was already SLVT, because the leaf's load was mostly the SRAM branch. The ECO
now copies a listed driver of SRAM clock pins beside itself, on the same
input net, and the copy takes the SRAM pins. Its clock nets are routed in an
incremental route of their own on M5 to M7. A trial on the global route
showed why: the incremental route gives every net the signal layers, so the
leaf's net, routed again with the ECO's other nets, lay on M1 to M3 alone,
as it did on run 18b.

Run 18's reroute took six pins of the scan enable tree, under the limit
before it, to 321.1 ps at FF. A scan enable net is now split where any SE
pin reads over 90% of the slew limit, not only over the limit. The first
start of this ECO read the limit in the wrong unit (it multiplied STA's
figure by 1e12), so it split no net, and it was stopped before its route.

.. code-block:: text

   SE pins over 288.0 ps: 103, over the limit of 320.0 ps: 61
   SRAM clock driver: clkbuf_leaf_76_clk_regs_sram takes 2 SRAM clock pins from clkbuf_leaf_76_clk_regs
   SRAM clock driver: copy of clkbuf_leaf_76_clk_regs placed 0.86 um from it
   scan enable split: net4818, 65 SE loads in 3 groups
   scan enable split: net4893, 71 SE loads in 3 groups
   scan enable split: net9779, 59 SE loads in 3 groups
   clock move: clkbuf_leaf_230_clk_regs from 108.59 25.38 to 120.53 26.19 um
   clock move: clkbuf_2_0__f_g_lane\[1\].u_tap_file\/store\[9\].step_clock from 141.53 19.44 to 125.50 17.28 um

The ECO made the same 467 setup swaps as on 18a and no hold swap, added 10
cells (9 split buffers and the SRAM clock copy), moved the two other
drivers as on run 18, and routed every signal net again to 0 markers in 9
iterations (24,915, 3,599, 2,241, 243, 74, 15, 7, 7, 0). The stage took
41.0 minutes at 12 threads, with a peak of 24.8 GB.

3 Sign-off
----------

The sign-off at the end of ``make signoff`` still had run 18's two rows in
signoff/pending, and it failed on those rows alone, since nothing failed
under them:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row lauter:electrical:slew/*: remove the row
   FAIL  clocks       16 of 17 items passed
         fail pending/slew/*: nothing fails under the pending row lauter:clocks:slew/*: remove the row

With the rows removed (commit ab06d65), ``signoff run signoff/lauter.toml
--record`` on the same final layout passed and renewed runs/signoff.csv:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 191 s
   PASS  slack        36 of 36 items passed, 198 s
         note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  clocks       16 of 16 items passed, 435 s
   SIGNOFF PASS lauter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are compared below with run 18 and run 17, the layout of
release 1.3.

.. table:: Sign-off figures, run 19 against runs 18 and 17

   ==========================  =====================  =====================  ===============
   Figure                      Run 19                 Run 18                 Run 17
   ==========================  =====================  =====================  ===============
   setup, SS                   +26.1 ps               +24.9 ps               +11.4 ps
   setup, TT and FF            +109.7, +142.9 ps      +108.8, +142.9 ps      +101.3, +140.9
   hold, FF                    +7.2 ps                +7.6 ps                +5.2 ps
   shift setup, SS             +4,930.2 ps            +5,007.1 ps            +4,804.6 ps
   clock pin slew, TT          53.0 ps, 0 pins over   61.9 ps, 3 pins        58.8 ps
   worst slew, FF              277.8 ps, 0 pins over  321.1 ps, 6 pins       under 320 ps
   static IR drop, VDD         1.44%                  not read               1.37%
   power, TT                   65.2 mW                not read               65.5 mW
   placed cells                64,052                 64,045                 64,272
   wire length                 403,571 um             403,332 um             403,167 um
   ==========================  =====================  =====================  ===============

The worst setup path lies in recursion lane 1, from an operand register to
a row register of its multiplier, and the worst hold path at FF is a scan
path from an operand register of recursion lane 1 into its tap file. The
port registers of clk lie within 19.8 ps of their mean arrival at SS (limit
44.4 ps). The worst clock pin at TT is a step register of recursion lane 1's
tap file. A session at TT on the final database and its parasitics read
the registers of combining lane 0's leaf at 14.5 ps at most, and the clock
pins of tap store SRAMs 0 and 1, now behind the copy, at 69.9 and 70.6 ps.
The sign-off's clock pin slew item counts the 7,444 register clock pins and
not the SRAM clock pins, which stay within their Liberty limit.

4 Own checks
------------

``make final_checks`` passed on the final layout: the scan shift
simulation of the final netlist (16 chains, 7,440 flops, 8,464 bits
compared, 0 mismatches), the four-state simulations of the final netlist
and of the RTL, read spans (3,112 of 3,112 read paths, worst 6.43 um), SLVT
1.51% of 64,052 cells, the floorplan checks, clock insertion (axil_clk
+5.8 ps from clk at SS, +3.9 ps at FF), clock spread (24.4 ps at SS on the
tree database) and the latency check.

5 Not run
---------

Run 19 is not one ``make signoff`` from an empty folder at one commit. Its
stages up to the detailed route ran at commit 4e9c9a3, and the rest at
commits 0eafeba and ab06d65, which change only the routed ECO, the clock
slew stage and the pending list. Release run R1.4 (section 6) is one such
run. The hand-off views were built from its
final layout with ``make views``. ``make views_check`` passed every check
(954 port slacks at each corner within 8 ps of the flat block), and ``make
views_check_damaged`` caught all five damaged views.
No run of this commit was made on another machine. Every figure that rests
on the SRAMs is an estimate, because their timing view is typical only.

6 Release run R1.4
------------------

Release run R1.4 was one ``make signoff THREADS=8`` in a clean checkout of
commit 4473999 with an empty build folder. Its stages up to the global route
gave run 19's figures, but its detailed route did not repeat run 19's
(23,647 markers after the first iteration against 23,554, 0 after 8, 40.8
minutes). Its routed ECO split the same three scan enable nets (105 SE pins
over 288 ps), copied the same leaf for the SRAM clock pins and routed to 0
markers. Every own check passed, and the sign-off ended:

.. code-block:: text

   SIGNOFF PASS lauter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its setup is +19.7 ps at SS and its hold +6.3 ps at FF, with register clock
pin slew 53.0 ps at TT and static IR drop 1.45% on VDD. Its views were not
built, and runs/signoff.csv keeps run 19's figures, which the check
``record`` of this run compared and passed.

