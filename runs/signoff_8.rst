Sign-off 8 and release 1.1
==========================

Sign-off 8 judged the layout of release 1.0 with both IR workloads measured on their sustained phases, the SRAM power taken from counted access rates, and plain SDC files in the hand-off. The RTL, floorplan, grid and flow settings are unchanged, and the routed DEF of the release run equals that of sign-off 7 (sha256 00bad772a4d5).

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - Run
     - Commit
     - Command
     - Verdict
   * - 8a
     - 9553554
     - ``signoff run ... --only design,bench,power --record`` on the layout of sign-off 7
     - SIGNOFF PARTIAL, all three passed, 11 figures recorded
   * - 8b
     - 77e91f5
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout with an empty build folder
     - SIGNOFF PASS, 29 passed, with the release bars, then the shift workload and the own checks

Run 8a renewed the record, because the functional power moved from 91.0 mW (whole run) to 85.4 mW (block phase) and the bench prints new figures. Run 8b is the sign-off of release 1.1. It ended::

  PASS  ir           2 of 2 items passed, 4054 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS kochab_gmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Power windows
-------------

The bench marks each window with ``FIGURE`` lines, and the power files name them as ``from_ns`` and ``to_ns`` (specification, Power workloads). Sign-off's notes confirm the windows: activity counted from 15584.5 to 56436.9 ns of the workload run's 56779.7, and from 12022 to 24032 ns of the shift run's 80586.9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional, sign-off 7
     - Functional, sign-off 8
     - Shift, sign-off 7 (7c)
     - Shift, sign-off 8
   * - window
     - whole run, 56.8 us
     - 320 blocks, 61,248 cycles, 40.85 us
     - whole run
     - 4,804 shifts, 12.01 us, ``clk`` stopped
   * - busiest bank, accesses a cycle
     - not measured
     - 0.3569 (window 0, bank 1)
     - not measured
     - 0
   * - ``macro_mw``, bank / strip
     - 1.4 / 1.25 mW (typed)
     - 1.249 mW / none (idle)
     - none
     - none
   * - power
     - 91.0 mW
     - 85.4 mW
     - 21.6 mW
     - 13.8 mW
   * - drop VDD / VSS
     - 1.42 / 1.52%
     - 1.43 / 1.57%
     - 0.45 / 0.51%
     - 0.25 / 0.30%
   * - drop VDD / VSS at 1.25 times (limit 3%)
     - 1.78 / 1.90%
     - 1.79 / 1.96%
     - 0.56 / 0.64%
     - 0.32 / 0.37%

The drop scales with current, so the drop at 1.25 times the power is 1.25 times the drop at the simulated power, and the limit of 2.4% at the simulated power is the 3% at 1.25 times.

The rates come from ``make sram-rates``, which runs the bench with a counter bound to every macro model. In the block phase every bank is accessed at 0.354 to 0.357 a cycle (about 21,500 reads and 270 writes in 61,248 cycles), well below one access a cycle, and the four strips are idle, since the vectors load and the fit passes read them before the first block. In the shift window no macro is enabled on any of its 1,201 clock edges, which the counter asserts. ``make scan-shift`` counted the same on the final netlist while the chains shift (69,160 macro clock edges, none with ``ce_in`` high), and it fails with one macro's enable tied high.

Why the shift window draws less than the whole runs
---------------------------------------------------

The shift window draws 13.8 mW against 33.1 mW in sign-off 6 and 21.6 mW in sign-off 7, although every scan flop toggles at random fill throughout it. Sign-off's instance power by cell kind (``scripts/power_by_kind.py``) shows where the difference lies:

.. list-table::
   :header-rows: 1

   * - Cell kind (mW)
     - Sign-off 6, whole shift run
     - Sign-off 8, shift window
     - Sign-off 8, functional window
   * - scan flops
     - 16.87
     - 4.65
     - 27.46
   * - buffers and inverters (tree, repair and hold)
     - 10.82
     - 3.21
     - 17.31
   * - other logic
     - 1.60
     - 2.32
     - 5.07
   * - SRAM macros, as their views state
     - 3.73
     - 3.61
     - 5.45
   * - clock gates
     - 0.06
     - 0.01
     - 0.12
   * - total
     - 33.08
     - 13.80
     - 55.41, and 29.98 of ``macro_mw``

The run of sign-off 6 held about 10 us of shift and 16.4 us of functional traffic with ``clk`` at 1.5 GHz (the shift run's 8 blocks and fit), and its average was set by the functional part. In the shift window each group's clock runs at 100 MHz, a fifteenth of ``clk``, so the flops and the clock tree lose most of their activity even with the chains at random fill. The combinational logic gains, because random chain data toggles every register's fan-out. The clock share by scan group (``scripts/clock_power_groups.py`` on the release netlist) is even, apart from group 1, which clocks the 24 banks:

.. list-table::
   :header-rows: 1

   * - Scan group
     - Tree cells
     - Tree (mW)
     - Registers
     - Registers (mW)
     - Macros
     - Macros (mW)
   * - 0
     - 271
     - 0.30
     - 4,796
     - 1.15
     - 4
     - 0.52
   * - 1
     - 296
     - 0.40
     - 4,797
     - 1.14
     - 24
     - 3.09
   * - 2
     - 221
     - 0.30
     - 4,796
     - 1.17
     - 0
     - 0
   * - 3
     - 284
     - 0.32
     - 4,797
     - 1.18
     - 0
     - 0
   * - all
     - 1,072
     - 1.32
     - 19,186
     - 4.65
     - 28
     - 3.61

Hold buffers and group skew
---------------------------

``make trace-clocks`` attributes 4,869 of the 4,875 hold buffers to the endpoints that they serve and finds which sinks set each group's skew, one mode and corner a session with the sign-off constraints and the layout's SPEF. The layout of sign-off 6 was rebuilt from its commit (856210c) for comparison, and it reproduced its recorded 2,959 hold buffers and flow slack.

===================================================  ==========  ==========
Endpoints of the hold buffers                        Sign-off 6  Sign-off 8
===================================================  ==========  ==========
window bank inputs (wd_in, addr_in, we_in, ce_in)    911         2,158
scan inputs (SI)                                     1,592       1,999
ingress data, port to group 0                        376         407
other register data pins                             74          301
===================================================  ==========  ==========

The window banks are clocked from group 1 through a tap two stages below the root and a wire of 30 to 210 um to a buffer at each bank's pin. After the tree was rebuilt for the new ROM contents, that wire takes 45 to 105 ps at SS, so the banks are clocked at 390.6 to 445.3 ps against group 1's mean of 409.5 ps. Window 2's banks are written from registers in group 2 (mean 393.6 ps) and are clocked 41.7 ps after them (19.7 ps in sign-off 6), so their 50 ps input hold is met with delay cells: 1,458 buffers sit on paths from group 2 into those banks. The vector-store strips lead their registers by about 110 ps and need none. The trace also finds that 2,408 buffers serve endpoints that meet hold in every mode and corner without them, judged by each endpoint's worst hold slack less the delay of the hold buffers on that path, which is an estimate, since removing a buffer changes the load of its driver. The tree stage repairs hold on placement estimates, which clock the banks 15 to 20 ps later against the registers than extraction does, and with a 10 ps margin, and the flow repairs with one constraint set in which ``scan_en`` is free.

Group 1 has the largest skew at SS, 49.5 ps. Its earliest registers are the 68 egress port registers that the port step moved onto their own clock buffers (383.8 to 387.5 ps), which pulls them to the mean over all groups as intended. Its latest are fitter and block setup registers (up to 433.3 ps) under ``clkbuf_1_0__f__020885_``, the tree net that also carries eight of the bank tap wires. Taking the taps off the tree nets at the tree stage lowered group 1's latest register from 472.8 to 448.5 ps on placement estimates.

Three changes aimed at these causes were built from the unchanged netlist, each in a folder of its own:

.. list-table::
   :header-rows: 1

   * - Change
     - Hold buffers
     - Group skew at SS (0 / 1 / 2 / 3)
     - Flow slack after repair
     - Kept
   * - none (sign-off 7 and 8)
     - 4,875 (2.16%)
     - 27.1 / 49.5 / 16.4 / 9.1 ps
     - +8.6 / +7.8 ps
     - yes
   * - no hold repair at the tree stage, which leaves hold to the global-route and routed repairs
     - 4,411 (1.81%), SLVT 17.8%
     - 28.9 / 50.0 / 13.9 / 9.5 ps
     - +12.7 / +6.9 ps
     - no: 464 fewer buffers for 6,763 more SLVT cells, causes unchanged
   * - bank taps one stage nearer the root (``macro_clock_depth`` 1)
     - 4,439 at the tree stage alone
     - not measured
     - -47.2 / +9.3 ps, flow stopped
     - no: the earlier bank clocks break setup on the write and address paths
   * - bank clock buffer placed at the tap instead of at the pin
     - 6,178 (2.58%)
     - 21.1 / 54.7 / 15.5 / 8.7 ps
     - +13.4 / +9.5 ps
     - no: the buffer then drives the long wire, and the banks come later still

The write-data paths into the banks keep about 15 ps of setup at SS on the flow's extraction (``u_predict_front.g_window[2].u_window.g_bank[3].u_bank.u_macro/wd_in[21]``, +14.7 ps), so the bank clocks cannot move much earlier without a setup miss, which the second trial showed. A repeated clock route to each bank, or an ECO that removes the hold buffers that no mode needs, would address the causes, and neither was tried. Every margin of the closure holds on the kept layout: setup at SS +12.1 ps, hold +7.7 ps, SLVT 11.1%, hold buffers 2.16% of cell area, and group skew at most 49.5 ps against 66.7.

Hand-off constraints
--------------------

``make handoff`` now writes ``kochab_gmd_MODE_CORNER.sdc`` for each mode at SS and FF, with no file sourced, and ``make check-handoff`` times the routed netlist with each and compares the worst port slack with the sign-off constraints in a session of its own. On this layout every group agreed exactly, for example in func::

  group  check  corner     sign-off     hand-off
  ing    setup  slow      12.789214    12.789214
  ing    hold   fast      29.871550    29.871550
  egr    hold   fast      32.130993    32.130993

``make check-handoff-damaged`` fails the comparison on a copy whose ingress input delay was raised by 100 ps::

  ing    setup  slow      12.789214   -87.210793  differs

Own checks on this layout
-------------------------

``make signoff`` of run 8b ran these after the sign-off command and the shift workload, and each passed (the last two lines for each of the eight random starts of the chain flush)::

  XCHECK PASS: 21116 cycles, control outputs known after reset
  check_floorplan: all passed
  check_clocks: all passed
  pass SLVT 11367 of 102070 cells, 11.1% (at most 25%)
  pass hold buffers 4875, 341.5 of 15794.4 um2, 2.16% (under 7%)
  check_cells: all passed
  16 passed, 0 failed, 0 scan_phase errors
  macros: 69160 clock edges in shift, 0 of them with ce_in not low

The clock check read group skews of 9.1 to 49.5 ps and group means 15.9 ps apart at the slow corner, and 9.8 ps apart at the fast corner. ``make check-handoff`` and ``make check-handoff-damaged`` ran on this layout in the working checkout, and ``make sram-rates``, ``make sram-rates-damaged``, ``make scan-shift-damaged`` and ``make trace-clocks`` as well.

Not run or not judged
---------------------

The DRC deck ran on 156 of the 780 windows, and the stock markers in rules that stock blocks break too were not judged. The SRAM views are typical only, and a clocked but idle macro adds only what its view states. The fit passes, in which the strips are read at up to one access a cycle, lie outside the functional window, and no drop is judged for them. No ECO to remove unneeded hold buffers was tried. Sign-off's own equivalence note stands as in earlier runs: 31 of 59,831 compare points, the lanes' phase registers, rest on 20,000 random cycles, while ``make equiv`` proves the final netlist equal to the RTL in functional mode (in CI).
