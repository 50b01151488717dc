Four-lane derivative, first full pass
=====================================

The derivative ``kochab_gmd_x4`` was synthesized, placed, routed and signed off once, from the released RTL with ``LANES`` = 4 and the released block's flow scripts with the derivative's own settings (specification, Four-lane derivative). The flow runs below used 8 threads on one machine. The sign-off run is ``make x4-signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of commit 4df86b9 with an empty build folder. Its routed DEF equals the one built in the working tree (sha256 9131c5ed2735).

Count and outline
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Released block
     - Derivative
   * - synthesized cells (registers)
     - 86,876 (19,189)
     - 101,815 (21,633)
   * - synthesized standard-cell area
     - 13,070 um2
     - 15,273.6 um2
   * - placed instances, with 28 macros and the taps
     - 100,419 (sign-off 6)
     - 115,009
   * - estimated miss of synthesis at 667 ps
     - 89 ps
     - 81 ps
   * - die
     - 381.24 x 190.62 um
     - 389.88 x 194.94 um, 76,003 um2

The synthesized count stays under the sign-off command's reach of about 110,000 cells. The outline follows from 15,273.6 um2 of cells and 30,402 um2 of macros at 62% (core 385.56 x 192.78 um), and the floorplan check reads 61.7% at the floorplan.

Placement and the broadcast stage
---------------------------------

The placed design met setup at SS with ideal clocks, estimated wires, scan flops, clock gates, OCV and uncertainty: worst slack +8.07 ps, no failing endpoint. The global route left no overflow (2,344 tracks short in the first routes, none after the extra iterations). The worst placed paths run in the fitter's residual gates and the SATD adders.

The fetch's row register drives the four lanes through 1,440 sink pins. ``make x4-broadcast-slack`` times it on the placed database (the same placement on commit 4df86b9)::

  into the row register    u_predict_front.u_fetch.row_pixels[1]/D        +80.83 ps
  row register to a lane   row_pixels[34] -> g_lane[2].u_lane.window_pixels[2]/D  +190.4 ps

So no copy of the row register was added, and the RTL stays the released RTL at four lanes.

The flow's drop analysis at placement, with every net at a tenth of the clock rate, read 1.80% on VDD and 2.01% on VSS, against 1.65% and 1.78% for the released block on the same estimate. The released grid was kept.

Routing and the clock tree
--------------------------

The first route (commit 18666cb), with the released block's tree, was clean (no router violation) but missed setup, and the routed repair stopped the flow at -13.8 ps. The worst path, from a timing report with expanded clock paths on the repair's database::

  u_satd_global.quad_sum[2][0]  clock 464.9 ps  (group 0 tree, branch clkbuf_1_1_0 with 5 loads, clkbuf_2_2_0 with 20)
  u_satd_global.satd[15]        clock 371.9 ps  (same tree, branch clkbuf_1_0_0)
  slack -13.8 ps, a carry chain of 570 ps launched 93 ps late

``make x4-check-clocks`` on that layout failed group 1's skew at SS (77.1 ps against 66.7 ps). The tree builder kept to its 30 ps bound on its own estimate, but its heavier branches ran late once routed. The derivative's settings now even out the tree after it is built (``clock_tree_evening``). The second route was clean, and the repair met timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released tree
     - Tree evened out
   * - setup after the tree stage (flow)
     - -27.9 ps
     - +2.0 ps
   * - setup routed, after repair (flow)
     - -17.4 ps, -13.8 ps
     - -11.8 ps, +14.3 ps
   * - hold after repair (flow)
     - +9.2 ps
     - +6.6 ps
   * - largest register skew in a group, SS
     - 77.1 ps (group 1), fails
     - 58.4 ps (group 1)
   * - group means apart, SS
     - 20.6 ps
     - 10.9 ps
   * - hold buffers (``make x4-check-cells``)
     - 5,405, 2.05% of cell area
     - 6,135, 2.26%
   * - SLVT share
     - 12.0%
     - 19.1%
   * - sign-off slack and electrical checks
     - not run
     - pass, setup +9.0 ps, hold +6.5 ps (on a copy of the layout)

The evened tree costs 730 more hold buffers and 7 points of SLVT, both inside their limits.

Hold buffers and the bank clocks
--------------------------------

``make x4-trace-clocks`` on the kept layout attributes 6,132 hold buffers. 3,892 of them (63%) serve endpoints that meet hold in every mode and at both corners without them, against 2,408 of 4,875 in the released block. The window banks take the most: window 2's write data alone carries 1,295 buffers, of which 1,040 are needed in func and capture. At the fast corner the banks are clocked at 235.3 to 298.9 ps against a mean of 250.4 ps for group 1's registers (374.1 to 446.4 ps against 409.5 ps at SS), because every bank's clock comes through a tap wire from the tree to a buffer at its pin.

Two plans of the bank clock arrival were built, each moving every macro's clock buffer to the tree net whose arrival, with the buffer and an estimate of the tap wire, came nearest the mean register arrival, and correcting each choice by the arrival that it gave:

.. list-table::
   :header-rows: 1

   * - Trial
     - Largest miss of the planned arrival
     - Hold buffers at the tree stage
     - Setup, routed after repair (flow)
   * - kept flow
     - (not planned)
     - 3,910 (1.56%)
     - +14.3 ps
   * - plan before the tree is evened, two passes
     - 137.3 ps
     - 3,476 (1.37%)
     - -0.8 ps
   * - plan after the tree is evened, three passes
     - 104.2 ps
     - 4,577 (1.95%)
     - -18.7 ps

Neither plan landed the banks near their target, because the bank rows hold almost no registers (cell density about 1% outside the macros), so every tree net that a bank can take lies tens of microns away and its tap wire, which also loads that net, sets most of the arrival. Neither trial was kept. Planning the bank clocks needs a tree of their own with an insertion delay set against their write-data setup and input hold, and hold repair against the three modes' own constraints at both corners, which the flow does not yet do. The unneeded hold buffers stay, inside the limit of 7% of cell area.

Sign-off
--------

``make x4-signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit 4df86b9, from a clean clone with an empty build folder, rebuilt the layout (routed DEF sha256 9131c5ed2735, equal to the working tree's) and ran the whole sign-off on six cores (``SIGNOFF_CORES``). It ended::

  PASS  slack        54 of 54 items passed, 1146 s
  PASS  ir           2 of 2 items passed, 3204 s
  PASS  mutants      2 of 2 items passed, 4382 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kochab_gmd_x4: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable because the clone has no folder of locked files beside it. In the working checkout the lock check passed in ``make x4-bench``, which also ran design, bench, mutants and coverage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released block, sign-off 8
     - Derivative, first pass
   * - setup, worst mode at SS
     - +12.1 ps
     - +9.0 ps (func and capture), shift +287.9 ps
   * - hold, worst mode and corner
     - +7.7 ps
     - +6.5 ps at FF, +19.8 ps at SS
   * - clock skew, port skew (sign-off)
     - -
     - 73.7 ps, 48.9 ps
   * - placed cells, cell area
     - 102,070, 15,794 um2
     - 117,628, 18,302 um2
   * - wire length, vias
     - -
     - 1,058 mm, 1,211,291
   * - router violations, DRC (deck on 156 of 780 windows)
     - 0, 0
     - 0, 0 (109,120 markers in rules that stock blocks break too, not judged)
   * - functional power (TT, 320 blocks, 30,624 cycles)
     - 85.4 mW
     - 99.0 mW, of which macros 35.9, clock 15.9, leakage 4.0
   * - drop, functional workload
     - VDD 1.43%, VSS 1.57%
     - VDD 1.55%, VSS 1.58%
   * - coverage, mutants
     - 99.3% lines, 97.9% branches, 29 of 30
     - 99.3% lines, 97.9% branches, 28 of 30

The worst functional drop lies at the east edge on both rails (VDD at a clock leaf buffer at x = 383 um, VSS at x = 384 um), where the lanes, the prediction buffer and the SATD sit between the last bump column and the edge. The plan expected about 110 mW and a drop near 2.0%. The run measured 99.0 mW and 1.58%, inside the 2.4% limit, so the released grid stands. Where the 11 mW between estimate and measurement go was not analysed.

The same ``make x4-signoff`` then ran power and drop with the shift workload (``-D workload=shift --only power,ir``), with activity counted from 13552 to 27092 ns, 5,416 ``scan_clk`` edges after four loads of the 1,352-flop chains::

  power total 15.67 mW on the run test=shift, mode shift, corner TT
  ir drop/VDD 0.19271 % (at most 2.4), 1.35 mV at clkbuf_leaf_24__023333_ (383.13, 13.77)
  ir drop/VSS 0.21371 % (at most 2.4), 1.5 mV at g_lane[3].u_lane.vertical_early[20]$_DFF_P_ (383.697, 192.78)

The plan expected about 15 mW and 0.33%. The released block drew 13.8 mW with drops of 0.25% and 0.30% in its own window.

Own checks
----------

The project's own checks ran in the same ``make x4-signoff`` on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xcheck`` (four states, four lanes)
     - XCHECK PASS, control outputs known after reset
   * - ``make x4-check-floorplan``
     - all passed: die 389.88 x 194.94 um, 61.7% at the floorplan, 16 chains of 1,351 to 1,352 flops, bank channels and pins as required
   * - ``make x4-check-clocks``
     - all passed: group skew 13.9 to 58.4 ps at SS and 8.7 to 53.3 ps at FF, means 10.9 ps and 2.0 ps apart
   * - ``make x4-check-cells``
     - SLVT 19.1% (22,442 of 117,628 cells), hold buffers 2.26% (6,135, 413.2 of 18,302 um2)
   * - ``make x4-scan-shift``
     - 16 of 16 chains flushed from eight random starts (1,425 bits a chain compared, none wrong), no macro enabled on any of its 77,728 clock edges in shift

Not run on the derivative: the hand-off views and their read-backs (``make check-handoff``), which follow its closure with the rename of finding X6, and ``make trace-clocks`` inside ``make x4-signoff`` (it was run by hand on the same layout, above).
