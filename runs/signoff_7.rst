Sign-off 7 and release 1.0
==========================

Sign-off 7 judged the layout built from the RTL with AV1's ``Warped_Filters`` in the lanes' filter ROMs (commit 788889f), the shift run's port check and the queue assertion check. The ROM change moved the lanes' logic, so synthesis and every layout stage ran again with the flow's settings unchanged. The flow's own routed repair ended at setup +8.6 ps and hold +7.8 ps on its extraction, and sign-off timed the routed layout at +12.1 ps and +7.7 ps. The worst setup path is the fitter's divider (``u_divider.next_bit`` to ``u_divider.partial[24]``, +12.1 ps at SS), followed by the block setup's position adder (+16.0 ps) and the ingress header check (+16.3 ps). The ROM outputs land with room, since the lookup from ``phase_lookup`` to ``taps_horizontal`` keeps +54.8 ps and the worst lane endpoint (``history[7][13]``) +20.4 ps, so no pipeline stage was needed and no repair setting was changed.

Two whole runs were made, each with ``make signoff`` from a clean checkout with an empty build folder.

=====  =======  ==============================================  ===================================================
Run    Commit   Command                                         Verdict
=====  =======  ==============================================  ===================================================
7a     ed99568  ``make signoff SIGNOFF_FLAGS=--record``         SIGNOFF FAIL, 27 passed, gatesim failed (below)
7b     1121c40  ``make signoff SIGNOFF_FLAGS=--release``        SIGNOFF PASS, 29 passed, with the release bars
7c     df577f9  bench, coverage, mutants and gatesim, and the   SIGNOFF PARTIAL, all six checks passed
                shift workload's power and drop
=====  =======  ==============================================  ===================================================

Run 7b is the sign-off of release 1.0. It ended::

  PASS  goals        6 of 6 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS kochab_gmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` runs the whole sign-off first and then the shift workload and the project's own checks, so the one command made both the clean-checkout sign-off and the release run. A plain ``make signoff`` followed by a separate ``--release`` run, as two whole runs, did not fit in the time left after run 7a, so it was not made. The report of 7b has ``release`` set and nothing in ``not_run``. Frozen, antenna, rebuilt, levels and faults had nothing to judge, with the reasons the command gave: the configuration freezes nothing, the kit has no antenna rules, no rebuilt view is listed, no macro is a hardened block, and no fault is listed.

Run 7c ran after 7b found that the shift workload had become weak. The shift run's new port window held ``scan_in`` low for 16,000 ``scan_clk`` periods, so the chains of the netlist settled into a fixed pattern and the shift workload measured 18.51 mW (drop VDD 0.42%, VSS 0.49%) against 33.08 mW with random fill in sign-off 6. The bench now shifts random data in that window (commit df577f9), which the RTL ignores, and 7c judged the bench and the shift workload again on the layout of 7b: bench, coverage, mutants (mutant 28 caught by run ``shift``, 7 and 103 surviving) and gate simulation passed, and the shift workload measured 21.57 mW with drops of 0.445% (VDD) and 0.513% (VSS). The figure stays below sign-off 6's 33.08 mW. The shift run is now about 40 us longer and the power is its average over the whole run, which is the likely cause, but the power of the shift window alone was not separated, so the cause is not confirmed.

The figures against sign-off 6, from the runs above on the same layout:

============================  ==============  ==============
Figure                        Sign-off 6      Sign-off 7
============================  ==============  ==============
setup slack                   +14.9 ps        +12.1 ps
hold slack                    +7.1 ps         +7.7 ps
power, functional             90.2 mW         91.0 mW
drop VDD / VSS, functional    1.35 / 1.23%    1.42 / 1.52%
power, shift                  33.1 mW         21.6 mW (7c)
drop VDD / VSS, shift         1.03 / 0.82%    0.45 / 0.51% (7c)
synthesized cells             87,820          86,848
placed cells                  100,419         102,070
cell area                     15,686 um2      15,794 um2
SLVT share                    10.8%           11.1%
hold buffers                  1.22%           2.16% (4,875)
coverage, lines / branches    99.3 / 97.9%    99.3 / 97.9%
mutants, all / control        93.3 / 95%      96.7 / 95%
DRC windows, stock markers    156, 99,739     156, 101,953
============================  ==============  ==============

Every margin of the closure holds: setup at SS stays above +10 ps, hold at SS and FF above +5 ps, SLVT under 25% and hold buffers under 7% of cell area. Hold repair placed 4,875 buffers against 2,959 in sign-off 6, still 2.16% of cell area. Where the extra buffers went was not traced. The mutant that inverted ``scan_clk`` at the root mux is caught by the shift run (number 28). Mutants 7 and 103 in the fitter survive, and the README gives for each why no input at the ports can tell it from the RTL.

The first run failed only the gate simulation of the final netlist in the shift run::

  FAIL  gatesim      19 of 20 items passed
  fail final/test=shift: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 0: egress outputs
  changed in shift at 10171.488 ns, last scan_clk edge at 10171.488 ns with scan_phase 1

The port check had required every egress change on a group 3 edge, but scan insertion clocks each flop by the group of its placement band, and the egress registers sit in group 1 of the netlist (chains 5 to 7). The bench now requires the group only in the RTL, where ``scan_out`` never carries chain data, and in the netlist only that every port change falls on a rising edge (commit 1121c40). That run recorded the figures into ``runs/signoff.csv``, and the second run's record check compared against them.

Own checks on this layout
-------------------------

``make signoff`` of run 7b ran these after the sign-off command, and each passed::

  XCHECK PASS: 21116 cycles, control outputs known after reset
  check_floorplan: all passed
  check_clocks: all passed
  pass SLVT 11367 of 102070 cells, 11.1% (at most 25%)
  pass hold buffers 4875, 341.5 of 15794.4 um2, 2.16% (under 7%)
  check_cells: all passed
  16 passed, 0 failed, 0 scan_phase errors

The floorplan check read 61.4% utilization at the floorplan and 16 chains of 1,198 to 1,199 flops. The clock check read group skews of 9.1 to 49.5 ps and group means 15.9 ps apart at the slow corner, and 7.4 to 36.9 ps and 9.8 ps at the fast corner. ``make check-handoff`` read back every view of this layout, ``make warp-cases`` and ``make fifo-check`` passed, and ``.ci/run`` passed from a fresh clone with an empty HOME, on commit 1121c40 in 1,873 s and on commit a7e5c0b (release 1.0 and its records) in 1,454 s.

Not run or not judged
---------------------

The DRC deck ran on 156 of the 780 windows, and 101,953 markers in 15 rules that stock blocks break too were not judged. The SRAM views are typical only. The shift run's power rests on the bench's shift run, which since this sign-off also carries ingress and egress traffic in shift after a reset.
