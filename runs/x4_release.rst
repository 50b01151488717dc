Derivative release: macro clock and hold recovery
=================================================

The first pass of the four-lane derivative (commit 4df86b9) carried 6,132 hold buffers, and its banks were clocked 235 to 299 ps at FF against a register mean near 250 ps, each through a tap wire from the nearest tree net. Hold was repaired once, at the tree stage, on estimated parasitics and on the flow's constraints with ``scan_en`` free and a 10 ps margin. This record covers the macro clock plan, the hold stage that replaced that repair, and the trials behind both. The plan and its derivation are in the specification (Four-lane derivative, Macro clock and Hold recovery).

Trace of the first pass
-----------------------

``make x4-trace-clocks`` times every pin that a string of hold buffers drives. Before this job it took the worst early path to each endpoint behind the pin, which need not pass through the pin, so it could call a string unneeded when the endpoint's worst path ran elsewhere. It now times each served pin through that pin. Run again on the first pass's layout (routed DEF sha256 9131c5ed2735), it gives 3,851 of 6,132 hold buffers (62.8%) whose endpoints meet hold at 0 ps without them, against 3,892 with the old trace, and 3,259 (53.1%) that keep 5 ps.

Macro clock
-----------

Each group's macros now take their clock from a distribution of their own (``flow/macro_clock.tcl``): a BUFx12f leaf for each macro at the core end of its pin channel, a BUFx16f buffer for each row of leaves, and a BUFx16f root beside the group gate. Three arrangements were built:

.. list-table::
   :header-rows: 1

   * - Trial
     - Bank arrival against group 1's register mean (flow estimate, SS)
     - Tree stage
     - Kept
   * - root, three leaves to a segment buffer, a leaf for each bank pair
     - +20 ps, own delay 188 to 219 ps
     - -
     - no
   * - row buffers on the group gate's output, a leaf for each macro
     - -25 ps, but the gate's load made group 1's registers 18 ps later, and setup -58 ps at the egress ports
     - setup -58.4 ps
     - no
   * - root beside the group gate, row buffers, a leaf for each macro
     - +7.5 ps, own delay 172 ps
     - setup +1.5 ps, hold +9.5 ps, hold buffers 1.13% of cell area
     - yes
   * - the same, with the four group gates placed beside the root mux
     - +2.9 ps, registers 50 ps later
     - setup +0.15 ps
     - no

The plan (51.6 to 55 ps ahead of the register mean at FF) is not reached, because the distribution's own delay from the group gate, the earliest clock in the group, is as long as the registers' tree. On the kept layout (``make x4-trace-clocks``, ``build/x4/trace/macros_*.tsv``) the arrivals are:

.. list-table::
   :header-rows: 1

   * - Macros
     - SS, against the register mean
     - FF, against the register mean
     - First pass, FF
   * - 24 banks (group 1, mean 395.6 ps SS, 246.1 ps FF)
     - -15.5 to -1.5 ps
     - -0.6 to +13.6 ps
     - -15.1 to +48.4 ps
   * - 4 strips (group 0, mean 394.6 ps SS, 241.3 ps FF)
     - -79.2 to -77.4 ps
     - -43.2 to -41.3 ps
     - -34.7 to -30.1 ps

The banks now lie within 14 ps of each other at both corners, against 64 ps at FF on the first pass, and their write paths no longer need the long hold-buffer strings of window 2. They still need buffers to meet their 50 ps input hold, since they are clocked with their registers rather than ahead of them.

Hold trials
-----------

Each trial ran the whole flow from the tree stage, and the figures are the flow's own on routed parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Flow setup, hold
     - Outcome
   * - tree stage with no margin, hold buffers removed one by one
     - -
     - -103 ps after the removal
     - a kept hold buffer drove the long wire of a removed one, not kept
   * - strings removed whole, trace on each endpoint's worst path
     - -
     - hold -38.7 ps after the removal
     - the trace credited strings with paths that did not pass them, so the trace was corrected
   * - strings removed whole at 5 ps, trace through the served pin
     - 1,632 (9.0% unneeded at 5 ps)
     - +8.5 ps, +5.3 ps
     - sign-off gave +11.5 ps setup but +0.7 ps hold at a bank's enable, not kept
   * - the same at 6 ps with the resizer's hold repair
     - 4,191 (58.6% unneeded at 6 ps)
     - +8.5 ps, +8.1 ps
     - the repair buffered 2,367 endpoints that need nothing, not kept
   * - allowances for sign-off's extraction, the resizer's hold repair
     - 5,485 (52.4% unneeded)
     - +8.6 ps, +10.5 ps
     - not kept, for the same reason
   * - allowances, a buffer of its own before each endpoint under the margin
     - 2,504 (4.9% unneeded at the margins)
     - +8.5 ps, +8.5 ps with the allowances
     - kept (commit 453296a)

The allowances come from timing the first kept layout's endpoints within 30 ps of a hold miss at FF both on the flow's parasitics and on sign-off's (a sign-off run with ``--only`` on commit c0bb9cf, stopped once its slack check had passed). Sign-off read hold lower by up to 7.6 ps at 52 macro inputs and by up to 3.1 ps at 2,767 scan inputs, and found 13 endpoints in func and 3 in shift under +5 ps that the flow put at +5.3 ps or more.

The hold stage's own gate was seen to fail: in the trial that placed one HB1xp67 in front of each endpoint, the func session stopped with ``setup slack -49.4 ps in func after the hold repair``, and with the cell placed at the pin it still stopped at -0.6 ps, before the BUFx2 and the 60 ps setup room were chosen.

Before and after
----------------

Sign-off figures are those of the release run below and of the first pass's ``make x4-signoff`` on commit 4df86b9. The own checks ran inside the same ``make x4-signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (commit 4df86b9)
     - Release 2.0 (commit f2bf966)
   * - hold buffers, share of cell area (``make x4-check-cells``)
     - 6,135, 413.2 of 18,302 um2 (2.26%)
     - 2,504, 168.8 of 18,062 um2 (0.93%)
   * - unneeded at the margins (5 ps, 3.5 ps allowance, 8 ps at macros)
     - not measured at the allowances, 3,259 (53.1%) at 5 ps
     - 122 of 2,499 (4.9%)
   * - meeting hold at 0 ps without them
     - 3,851 (62.8%)
     - 1,497 of 2,499 (59.9%)
   * - setup, worst mode at SS (sign-off)
     - +9.0 ps
     - +11.5 ps
   * - hold, worst mode and corner (sign-off)
     - +6.5 ps
     - +6.4 ps (func at FF, a bank's write data)
   * - SLVT share (``make x4-check-cells``)
     - 19.1%
     - 17.3%
   * - group skew at SS and FF, spread of group means (``make x4-check-clocks``)
     - 13.9 to 58.4 ps and 8.7 to 53.3 ps, 10.9 ps and 2.0 ps
     - 10.5 to 21.2 ps and 8.3 to 14.3 ps, 8.1 ps and 4.9 ps
   * - bank clock arrival at FF
     - 235.3 to 298.9 ps (mean 250.4)
     - 245.5 to 259.7 ps (mean 246.1)
   * - functional power (TT)
     - 99.0 mW
     - 99.7 mW
   * - drop, functional workload
     - VDD 1.55%, VSS 1.58%
     - VDD 1.51%, VSS 1.66% at 99.7 mW
   * - shift power, drop
     - 15.7 mW, VDD 0.19%, VSS 0.21%
     - VDD 0.19%, VSS 0.22% at 15.6 mW
   * - wire length (sign-off)
     - 1,058.4 mm
     - 1,048.7 mm
   * - cell area (sign-off)
     - 18,302 um2
     - 18,062 um2

Hand-off views
--------------

``make x4-handoff``, ``make x4-check-handoff``, ``make x4-check-handoff-damaged``, ``make check-library`` and ``make check-library-damaged`` ran again in the working checkout on the release layout (routed DEF sha256 7372055b2350). Every read-back passed (115,644 instances linked, 239 signal pins, fast timing tables at most 0.64 of the slow ones, port slack of all six SDC files equal to sign-off's), every damaged copy failed its read-back, and the library check found 330 cell names, 251 of them defined by both blocks and equal, with its damaged copies failing. ``.ci/run`` passed on commit 453296a in 42 minutes 40 seconds with both configurations, building the released block to 00bad772a4d5 and the derivative to 7372055b2350, and reading back both blocks' views.

Release run
-----------

From clean clones of commit f2bf966 with empty build folders and the locked files beside them, ``make x4-signoff THREADS=8 SIGNOFF_FLAGS=--release`` (118 minutes) and ``make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release`` (104 minutes) ran side by side. Both ended ``SIGNOFF PASS`` with 29 checks passed (not applicable: frozen, antenna, rebuilt, levels, faults), lock and record passing, and every own check passing (xcheck, check-floorplan, check-clocks, check-cells, scan-shift, trace-clocks). The released block rebuilt to 00bad772a4d5 and its figures equal sign-off 8 within the record. The derivative rebuilt to 7372055b2350. Commit f2bf966 is tagged ``release-2.0``.
