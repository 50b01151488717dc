Release 2.1
===========

Release 2.1 re-spins both layouts once, as the base for metal-only changes. Both blocks gain islands of spare cells, the released block's banks take the macro clock distribution of the derivative in place of their tap wires, both blocks take the hold stage, and the flow now extracts its routed parasitics as sign-off does. The RTL, the bench, both outlines, the pins, the power grid, the scan groups, the modes and every limit are those of release 2.0. The flow runs below used 8 threads. Unless a row says otherwise, the figures come from the layouts that commit be962d5 builds (routed DEF sha256 ca1a9a237023 for ``kochab_gmd`` and 463f9e21aff7 for ``kochab_gmd_x4``), timed by sign-off with ``--only`` and ``--record`` and by the project's own checks on those layouts.

Extraction correlation
----------------------

The derivative's release 2.0 layout (routed DEF sha256 7372055b2350) was timed on the flow's parasitics and on sign-off's. Sign-off's timing checks passed (setup +11.5 ps at SS, hold +6.4 ps), with the worst hold at the write data ``wd_in[51]`` of ``g_window[2].g_bank[1]`` in func at FF. A single-corner session on the final database with the same constraints put that pin at +13.9 ps on the flow's SPEF and +6.5 ps on sign-off's, so the whole gap came from the parasitics. Over every SRAM input sign-off's SPEF read hold 3.4 ps lower on average and up to 13.0 ps lower.

Both extractions read the kit's one rules file (``rcx_patterns.rules``) with the same resistance per via cut (17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7), and both write one extraction for both corners. Neither the rules, the corner, the via resistance nor a scale factor separates them. The extractor does: the flow called the layout tool's own extractor, and sign-off runs the open extractor on the DEF. Resistance agreed within 3% on nine nets in ten, and the layout tool only cut wires into more segments. Capacitance did not agree, 178.5 pF over the 125,229 nets against 164.4 pF at sign-off, with the median net 14% lower at sign-off. A least-squares fit of each net's capacitance against its wire length on each layer shows where.

.. list-table:: Capacitance per length, layout tool against sign-off (fF/um)
   :header-rows: 1

   * - Layer
     - Total
     - Ground
   * - M2
     - 0.215 / 0.178
     - 0.155 / 0.096
   * - M3
     - 0.145 / 0.133
     - 0.091 / 0.061
   * - M4
     - 0.181 / 0.172
     - 0.095 / 0.066
   * - M5
     - 0.164 / 0.152
     - 0.084 / 0.065
   * - M6
     - 0.142 / 0.143
     - 0.088 / 0.081
   * - M7
     - 0.127 / 0.133
     - 0.091 / 0.095

The layout tool grounded much more capacitance to the layers around a wire on M2 to M5 and kept less as coupling, so data wires were slower in the flow than at sign-off, while clock trunks on M6 and M7 were faster. At the banks of window 2, written from group 2 and clocked from group 1 through their own distribution, both parts add up.

.. list-table:: Nets, layout tool against sign-off, FF
   :header-rows: 1

   * - Net
     - Ground (fF)
     - Coupling (fF)
     - Resistance (ohm)
     - Wire delay (ps)
   * - ``_067346_``, write data into ``g_window[2].g_bank[1]``
     - 3.13 / 2.64
     - 0.00 / 0.01
     - 1,214 / 1,216
     - 7.20 / 7.02
   * - ``_066637_``, write data into ``g_window[2].g_bank[0]``
     - 2.57 / 1.72
     - 4.27 / 4.64
     - 1,374 / 1,383
     - 9.89 / 10.71
   * - ``net26749``, bank enable ``ce_in``
     - 3.78 / 3.01
     - 1.81 / 2.24
     - 1,030 / 1,036
     - 7.39 / 7.51
   * - ``_031813_``, register data ``config_y0[29]``
     - 0.17 / 0.09
     - 0.00 / 0.05
     - 112 / 115
     - 0.05 / 0.05
   * - ``macro_clock_leaf21939``, clock leaf of ``g_window[2].g_bank[1]``
     - 4.88 / 4.89
     - 1.21 / 1.29
     - 679 / 685
     - 14.80 / 15.19
   * - ``clknet_2_0_0__023346_``, clock trunk of groups 1 and 2
     - 8.57 / 8.76
     - 0.25 / 0.82
     - 1,052 / 1,061
     - 5.34 / 5.69
   * - ``net8858``, 180 um signal net on M6 and M7
     - 16.33 / 16.19
     - 10.74 / 12.26
     - 2,626 / 2,644
     - 9.50 / 10.87

No setting of the layout tool's extractor matched: without the cells' M1 obstructions its total fell by 2%, without the M1 and M2 rails by 2.3%, and with ``-context_depth 1`` it came within 1.3% of the total but still read SRAM inputs up to 10.8 ps lower and 6.4 ps higher than sign-off. The flow therefore extracts with the open extractor on a DEF that it writes (``flow/extract.tcl``), whose SPEF equals sign-off's in every line but the date. The hold and final stages were run again on the same routed repair with it and no allowances, and sign-off then read the worst hold 0.1 ps under the flow (+5.3 against +5.4 ps), within 0.2 ps at 2,964 of the 3,000 endpoints under 15 ps. What is left does not come from the parasitics, since the files are equal, so the allowances are 0.5 ps at macro inputs and elsewhere. Each extraction takes about a minute on one thread, and the hold stage about seven minutes.

Flow trials
-----------

Every change was judged on the flow's timing after the hold stage and, for the kept layouts, by sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Released block
     - Derivative
     - Kept
   * - spares, released block on the macro distribution and hold stage, allowances 8 and 3.5 ps in every hold repair (commit ecc4977)
     - sign-off setup +6.8 ps at an ingress port register, slew 327 ps at a tree-stage hold cell (limit 320)
     - functional setup +3.3 ps after the trim, a bank write path through 297 ps of hold cells
     - no
   * - slew and setup recovery after the trim
     - functional setup from -7.2 to +9.9 ps
     - from +3.3 to +14.1 ps
     - yes
   * - released tree evened out as the derivative's
     - no change (the evening found nothing to gain)
     - as before
     - yes, for one flow in both blocks
   * - single-load hold chains shortened where setup misses 15 ps
     - +15.0 ps, two hold cells taken out
     - +14.1 ps, none taken out
     - yes
   * - open extraction, allowances 0.5 ps
     - +15.0 ps setup, +5.6 ps hold in the flow, sign-off +15.2 and +6.0 ps
     - +17.1 and +5.6 ps, sign-off +17.9 and +5.6 ps
     - yes (commit be962d5)

On the first layouts with spares, the ingress port registers of the released block sat at the registers' mean at SS and 47 ps after it at FF, and the tree-stage repair had put hold cells of 283 ps at SS in front of them for about 30 ps needed at FF. The trim cannot take such a chain, because it removes strings whole and the endpoint needs part of it. The hold stage now takes out single hold cells from the chain in front of an endpoint that misses the setup target, slowest first, while the endpoint keeps its hold target and a 5 ps cushion at FF, and the resizer repairs slew and setup before the hold rounds. On the kept layouts no pin lacked the setup room for a repair cell, so ``hold_MODE_no_room.txt`` is empty in every mode of both blocks.

Macro clock
-----------

The released block's banks now take the distribution of the derivative (root beside group 1's gate, a row buffer for each bank row, a leaf at each channel mouth). Its banks lie within 15.0 ps of each other at SS and 15.7 ps at FF, against 55 ps on the tap wires of release 2.0, and 1,095 hold buffers sit on their inputs against 2,158. The derivative's banks lie within 16.0 and 16.1 ps, with 773 hold buffers on their inputs. The per-macro windows and arrivals are in the specification (Macro clock). The released block's banks have no common window (empty by 11.1 ps at FF), the derivative's have one from 48.2 to 67.4 ps ahead of the register mean at FF that no tap reaches, and one released bank (window 2, bank 6) has no window of its own. Every strip lies inside its window with no hold buffer.

Spare cells
-----------

Each block has 32 islands of 35 cells, 1,120 spare cells, 1.11% of the released block's placed cells and 0.97% of the derivative's. The largest distance from a placed cell to its nearest island is 27.9 um in the released block (a fitter register at the west edge) and 30.8 um in the derivative. Every stage's checkpoint was checked against the plan. The spare flip-flops joined 24, 12, 12 and 16 leaves of groups 0 to 3 in the released block. The placement repair's constraint gate passed with them, and sign-off's structure, crossings, constrained, equivalence and RTL checks passed. Sign-off's structure check has no finding for the spares, and an ``[[allow]]`` entry naming them fails as matching no finding (``signoff run ... --only structure`` on the released layout)::

   fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

so the project's ``make spare-cells`` lists them. ``make spare-cells-damaged`` fails as it must::

   FAIL spare_r0c0_nand2_0 moved to (18.038, 8.370) um from (16.038, 8.370)
   FAIL spare_r0c0_nor2_0/A is not connected
   FAIL spare_r0c0_dff_0 of the plan is missing

The chains were reissued. Against release 2.0's digest, all 16 chains of each block changed members, order and inversions, and every group kept its register count (``make check-handoff-chains``, ``make x4-check-handoff-chains``).

Against releases 1.1 and 2.0
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Released, release 1.1
     - Released, release 2.1
     - Derivative, release 2.0
     - Derivative, release 2.1
   * - setup at SS, sign-off
     - +12.1 ps
     - +15.2 ps
     - +11.5 ps
     - +17.9 ps
   * - hold, sign-off
     - +7.7 ps
     - +6.0 ps
     - +6.4 ps
     - +5.6 ps
   * - hold buffers, share of cell area
     - 4,875, 2.16%
     - 2,020, 0.92%
     - 2,504, 0.93%
     - 1,222, 0.46%
   * - unneeded at the margins
     - not traced at a margin
     - 86 of 2,019 (4.3%)
     - 122 of 2,499 (4.9%)
     - 84 of 1,216 (6.9%)
   * - unneeded at 0 ps
     - 2,408 of 4,875 (49.4%)
     - 437 of 2,019 (21.7%)
     - 1,497 of 2,499 (59.9%)
     - 463 of 1,216 (38.0%)
   * - SLVT share
     - 11.1%
     - 14.5%
     - 17.3%
     - 19.4%
   * - group skew, SS and FF
     - 9.1 to 49.5 ps at SS
     - 9.4 to 20.5 ps, 7.2 to 17.8 ps
     - 10.5 to 21.2 ps, 8.3 to 14.3 ps
     - 10.8 to 17.9 ps, 8.2 to 17.2 ps
   * - functional power, drop VDD and VSS
     - 85.4 mW, 1.43%, 1.57%
     - 84.7 mW, 1.43%, 1.46%
     - 99.7 mW, 1.51%, 1.66%
     - 99.2 mW, 1.60%, 1.68%
   * - shift power, drop VDD and VSS
     - 13.8 mW, 0.25%, 0.30%
     - 13.8 mW, 0.20%, 0.20%
     - 15.6 mW, 0.19%, 0.22%
     - 15.5 mW, 0.20%, 0.22%
   * - wire length
     - 974.2 mm
     - 974.1 mm
     - 1,048.7 mm
     - 1,045.2 mm

The figures of release 2.1 come from the record runs on the layouts of commit be962d5 and the project's checks on them (``make trace-clocks``, ``make check-cells``, ``make check-clocks`` and their derivative forms), and are those of the release runs below where both give them.

Release runs
------------

Both release runs started from clean clones of commit 3a58c42 with empty build folders and the locked files beside them, on one machine side by side, with ``SIGNOFF_CORES=4`` for each to stay within memory. Each rebuilt its layout from synthesis to the routed DEF that the record run judged (sha256 ca1a9a237023 and 463f9e21aff7). They ended::

   SIGNOFF PASS kochab_gmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kochab_gmd_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with lock (3 of 3) and record (27 of 27) passing, and every own check of ``make signoff`` and ``make x4-signoff`` passing (four-state run, floorplan and scan check, clock check, cell check, spare cells, scan shift, clock trace). The shift workload ran in the same runs: 13.76 mW with a drop of 0.20% on VDD and VSS in the released block, 15.52 mW with 0.20% and 0.22% in the derivative. The released block's mutants were caught 29 of 30 (19 of 20 in control logic) and the derivative's 28 of 30 (18 of 20), with 99.3% line and 97.9% branch coverage in both. ``make check-handoff`` then passed on the released clone, and ``make x4-check-handoff`` and ``make check-library`` on the derivative's clone with the released block's views beside its own, each read-back including the spare list and the chain comparison.

Not covered
-----------

The extraction was compared pin by pin in func at FF only, on the derivative. The released block's remaining difference was not measured apart, and its sign-off hold (+6.0 ps) is above the flow's (+5.6 ps). ``.ci/run`` was not run by hand in this job, so its time on an idle machine was not measured.
