Runs
====

Every layout run that decided something, in order. Timing is the flow's own (estimated parasitics until routing, the router's extraction after it) except in the sign-off rows, which are the sign-off command's figures at the slow corner for setup and the worst corner for hold. Cell area counts standard cells and taps, without macros. A dash means the figure was not taken in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Cell area (um2)
     - Record
   * - first layout, four lanes
     - a04149d
     - routed, ECO stopped
     - -459.6 (placement)
     - -
     - -
     - 0
     - 0
     - 14,368 (synthesis)
     - ``flow_first.rst``
   * - lane trial
     - a04149d and timing fixes
     - synthesis at 2, 3 and 4 lanes
     - -
     - -
     - -
     - -
     - -
     - -
     - ``lanes_trial.rst``
   * - two lanes, first tree
     - 1816807 and later RTL
     - clock tree
     - -91.1
     - -
     - +2.3
     - 0
     - -
     - -
     - ``sram_clock.rst``
   * - SRAM clock taps, SLVT and HB cells in repair
     - e3822a0
     - ECO, final views
     - +4.4 (after ECO)
     - 0.00
     - +7.4
     - 0
     - 0
     - 15,515
     - ``sram_clock.rst``
   * - sign-off 1 on that layout
     - e3822a0
     - whole sign-off
     - +7.5
     - 0.00
     - +3.1
     - 0
     - 0
     - 15,784
     - ``signoff_1.rst``
   * - SRAMs on their own gates, port registers at the mean
     - 93ea715
     - ECO, final views
     - +10.3 (after ECO)
     - 0.00
     - +8.6
     - 0
     - 0
     - -
     - ``port_skew.rst``
   * - sign-off 2 on that layout
     - bbe8448
     - whole sign-off
     - +13.8
     - 0.00
     - +8.7
     - 0
     - 0
     - 15,925
     - ``signoff_2.rst``
   * - sign-off 3, retimed SATD registers listed
     - 4e587d6
     - whole sign-off, SIGNOFF PASS
     - +13.8
     - 0.00
     - +8.7
     - 0
     - 0
     - 15,925
     - ``signoff_3.rst``
   * - sign-off 4, new ports
     - 528bb8a
     - whole sign-off, FAIL on sdc
     - +14.9
     - 0.00
     - +7.1
     - 0
     - 0
     - 15,686
     - ``signoff_5.rst``
   * - sign-off 5, scan_phase false path in func and capture
     - 8adb6c2
     - whole sign-off, SIGNOFF PASS
     - +14.9
     - 0.00
     - +7.1
     - 0
     - 0
     - 15,686
     - ``signoff_5.rst``
   * - power and drop with the shift workload on sign-off 5's layout
     - 8adb6c2, rebuilt
     - power and ir only, both passed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff_6.rst``
   * - sign-off 6, rebuilt from an empty build folder, chain phase and flow gates added
     - 856210c
     - whole sign-off, SIGNOFF PASS
     - +14.9
     - 0.00
     - +7.1
     - 0
     - 0
     - 15,686
     - ``signoff_6.rst``
   * - sign-off 7a, AV1 filter table, from a clean checkout, figures recorded
     - ed99568
     - whole sign-off, SIGNOFF FAIL (gatesim, the shift run's port check)
     - +12.1
     - 0.00
     - +7.7
     - 0
     - 0
     - 15,794
     - ``signoff_7.rst``
   * - sign-off 7b, release bars, from a clean checkout
     - 1121c40
     - whole sign-off, SIGNOFF PASS
     - +12.1
     - 0.00
     - +7.7
     - 0
     - 0
     - 15,794
     - ``signoff_7.rst``
   * - sign-off 7c, bench checks and shift workload after the random fill fix
     - df577f9
     - bench, coverage, mutants, gatesim, shift power and ir
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff_7.rst``
   * - trial, no hold repair at the tree stage
     - aa08763, changed as named
     - routed, after ECO
     - +12.7
     - -
     - +6.9
     - 0
     - 0
     - -
     - ``signoff_8.rst``
   * - trial, bank clock taps one stage nearer the root
     - c00b12c, changed as named
     - routed, ECO stopped on setup
     - -47.2
     - -
     - +9.3
     - 0
     - 0
     - -
     - ``signoff_8.rst``
   * - trial, bank clock buffer at the tap
     - c00b12c, changed as named
     - routed, after ECO
     - +13.4
     - -
     - +9.5
     - 0
     - 0
     - 15,846
     - ``signoff_8.rst``
   * - sign-off 8a, windowed power figures recorded
     - 9553554
     - design, bench and power, SIGNOFF PARTIAL (all passed)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff_8.rst``
   * - sign-off 8b, release bars, from a clean checkout
     - 77e91f5
     - whole sign-off, SIGNOFF PASS
     - +12.1
     - 0.00
     - +7.7
     - 0
     - 0
     - 15,794
     - ``signoff_8.rst``
   * - four lanes, first route with the released tree
     - 18666cb
     - routed, ECO stopped on setup
     - -13.8 (after ECO)
     - -
     - +9.2
     - 0
     - 0
     - -
     - ``x4_first_pass.rst``
   * - four lanes, tree evened out
     - b546940
     - routed, after ECO
     - +14.3 (after ECO)
     - 0.00
     - +6.6
     - 0
     - 0
     - 18,302
     - ``x4_first_pass.rst``
   * - trial, four lanes, bank clocks planned before evening
     - b546940, changed as named
     - routed, ECO stopped on setup
     - -0.8
     - -
     - +9.4
     - 0
     - 0
     - -
     - ``x4_first_pass.rst``
   * - trial, four lanes, bank clocks planned after evening
     - b546940, changed as named
     - routed, ECO stopped on setup
     - -18.7
     - -
     - +9.2
     - 0
     - 0
     - -
     - ``x4_first_pass.rst``
   * - four lanes, first whole sign-off, from a clean clone
     - 4df86b9
     - whole sign-off, SIGNOFF PASS
     - +9.0
     - 0.00
     - +6.5
     - 0
     - 0
     - 18,302
     - ``x4_first_pass.rst``
   * - four lanes, macro clock distribution, strings of hold buffers trimmed at 5 ps
     - c0bb9cf
     - routed, hold stage
     - +8.5 (hold stage)
     - 0.00
     - +5.3
     - 0
     - 0
     - 18,010
     - ``x4_release.rst``
   * - the same, sign-off slack only
     - c0bb9cf
     - sign-off with ``--only``, stopped after slack
     - +11.5
     - 0.00
     - +0.7
     - -
     - -
     - -
     - ``x4_release.rst``
   * - trial, four lanes, group gates beside the root mux
     - c0bb9cf, changed as named
     - clock tree
     - +0.2
     - -
     - +3.6
     - -
     - -
     - -
     - ``x4_release.rst``
   * - four lanes, hold to margin and extraction allowances
     - 453296a
     - routed, hold stage
     - +8.5 (hold stage)
     - 0.00
     - +8.5 (with allowances)
     - 0
     - 0
     - 18,062
     - ``x4_release.rst``
   * - four lanes, record of the layout figures
     - 453296a
     - sign-off with ``--only`` and ``--record``
     - +11.5
     - 0.00
     - +6.4
     - 0
     - 0
     - 18,062
     - ``x4_release.rst``
   * - release 2.0, both blocks, from clean clones with the locked files beside them
     - f2bf966
     - whole sign-off with ``--release``, SIGNOFF PASS for each
     - +11.5 (derivative), +12.1 (released)
     - 0.00
     - +6.4 (derivative), +7.7 (released)
     - 0
     - 0
     - 18,062 (derivative)
     - ``x4_release.rst``
   * - spares and macro distribution in both blocks, allowances in every hold repair
     - ecc4977
     - routed, hold stage; sign-off ``--only`` on the released block
     - +6.8 (released, sign-off), +3.3 (derivative, after the trim)
     - -
     - -
     - 0
     - 0
     - -
     - ``release_2_1.rst``
   * - slew and setup recovery, hold chain shortening, open extraction, both blocks
     - be962d5
     - routed, hold stage
     - +15.0 (released), +17.1 (derivative)
     - 0.00
     - +5.6 (released), +5.6 (derivative)
     - 0
     - 0
     - 15,758 (released), 18,177 (derivative)
     - ``release_2_1.rst``
   * - release 2.1, record of the layout figures of both blocks
     - be962d5
     - sign-off with ``--only`` and ``--record``
     - +15.2 (released), +17.9 (derivative)
     - 0.00
     - +6.0 (released), +5.6 (derivative)
     - 0
     - 0
     - 15,758 (released), 18,177 (derivative)
     - ``release_2_1.rst``
   * - release 2.1, both blocks, from clean clones with the locked files beside them
     - 3a58c42
     - whole sign-off with ``--release``, SIGNOFF PASS for each
     - +15.2 (released), +17.9 (derivative)
     - 0.00
     - +6.0 (released), +5.6 (derivative)
     - 0
     - 0
     - 15,758 (released), 18,177 (derivative)
     - ``release_2_1.rst``
   * - repair of three faults, both blocks laid out again, first routed repair
     - 3d2bc0d
     - routed, hold stage
     - +13.7 (released, hold stage), +6.8 (derivative, routed repair)
     - 0.00
     - +5.9 (released), +6.9 (derivative)
     - 0
     - 0
     - -
     - ``release_2_2.rst``
   * - derivative, routed repair with a higher price of area
     - fb40820
     - routed repair
     - +6.8
     - -
     - +6.9
     - 0
     - 0
     - -
     - ``release_2_2.rst``
   * - derivative, endpoint moved to its launching register's leaf
     - 22defc7
     - routed, hold stage
     - +8.4 (routed repair), +11.4 (hold stage)
     - 0.00
     - +5.6
     - 0
     - 0
     - -
     - ``release_2_2.rst``
   * - release 2.2, record of the layout figures of both blocks
     - a3e3f6b (released), 059a512 (derivative)
     - sign-off with ``--only`` and ``--record``
     - +15.0 (released), +11.5 (derivative)
     - 0.00
     - +5.9 (released), +5.5 (derivative)
     - 0
     - 0
     - 15,887 (released), 18,254 (derivative)
     - ``release_2_2.rst``
   * - release 2.2, both blocks, from clean clones with the locked files beside them
     - a6f29d5 (released), b55ab88 (derivative)
     - whole sign-off with ``--release``, SIGNOFF PASS for each
     - +15.0 (released), +11.5 (derivative)
     - 0.00
     - +5.9 (released), +5.5 (derivative)
     - 0
     - 0
     - 15,887 (released), 18,254 (derivative)
     - ``release_2_2.rst``
