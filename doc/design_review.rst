Design review
=============

The plan was read against the requirements for ordinary operation, for limits, errors and mode changes, and for its budgets, by working concrete cases through it. Each fault that could be shown with a failing case is listed below with the fix now in the specification and the test or run that covers it. Severity is serious where the case loses data, breaks a target or leaves state unknown, and minor where it weakens a check.

Items R13 to R17 come from a second reading of the plan against the requirements, made after the design was built. Each case held for the plan as written. Its test was run on the design as it then stood, and the fix column says whether the design already handled the case or was changed.

Items R18 to R22 come from a reading of the design that passed sign-off 6 against the requirements. Each is covered on the design of sign-off 7.

Items R23 to R27 come from a reading of release 1.0 against the requirements. Each is covered on the design of sign-off 8, whose layout equals that of sign-off 7.

Items X1 to X6 come from a reading of the four-lane derivative's plan against the requirements, the original plan and the released block's measured figures. They are covered on the derivative's first full pass (``runs/x4_first_pass.rst``), and X6 on the hand-off views built from its layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` falls with ``scan_mode`` low. A lane gate whose enable register holds 0 passes no edge, so the registers behind it keep random job and valid state and a four-state run leaves them unknown.
     - serious
     - ``gmd_clock_gate`` ORs its local reset into the enable, and the reset is held for the tree depth plus one cycle.
     - four-state reset simulation (``make xcheck``); bench runs ``reset_fill`` and ``reset_source``; sign-off gate simulation from random and all-ones starts, on the synthesized and the final netlist
   * - R2
     - With a two-stage synchronizer and a registered tree, the parser enters reset on the same edge at which ``ing_ready`` is still high, so a beat counted as delivered is lost.
     - serious
     - ``ing_ready`` and ``egr_valid`` are reset from an earlier stage of the tree and held until the logic behind them leaves reset. The interface states both latencies.
     - bench runs ``reset_fill``, ``reset_source`` and ``reset_ports`` (no handshake inside the reset window, an access in the first cycle after it, the edge at which ``ing_ready`` rises)
   * - R3
     - A reset in mid-fill lets the parser take a payload beat as a header, which can overwrite window words or add a record.
     - serious
     - Header beats carry a sync word and a CRC-8, and the parser takes a header only from a beat marked with ``ing_first`` (R14). After reset and after a bad header it drops and counts every beat up to the next header beat.
     - bench runs ``reset_fill`` (payload shaped as a valid header) and ``errors``
   * - R4
     - ``egr_ready`` stays low while blocks keep arriving, and the next record is lost.
     - serious
     - The fourth payload beat of a SOURCE packet is accepted only when the egress queue has room for its record and every record in flight. A parameter packet waits for room.
     - bench run ``stalls``
   * - R5
     - A fill released at the start of a block's last round lands before that round reads the row, so one prediction mixes data from behind the block.
     - serious
     - A held fill word is released only after the last round has read its row.
     - bench run ``fill_hold``
   * - R6
     - A registered ``ing_ready`` with a skid buffer takes the last beat of block N+1 long before the lanes are free, and records leave about 184 cycles after acceptance against a bound of 120.
     - serious
     - ``ing_ready`` is low for a last source beat unless the lanes start in the next cycle and the queue has room. The skid buffer never holds such a beat.
     - bench run ``workload`` (``worst_latency_cycles`` and a check on every block); locked latency goal
   * - R7
     - A block on the top frame row under a small zoom-out reads the same three banks in all 15 cycles of a round, which starves fills and delays the next block.
     - serious
     - Each distinct row is read once per round and rows made equal by the clamp are replayed from the fetch register.
     - bench run ``clamped`` (interval and results at frame edges with fills at full rate)
   * - R8
     - A clock gate whose registers straddle a band edge puts a flop of one group into a chain of another, and the chain loses a bit while static timing still passes.
     - minor
     - A gate and all its registers form one unit of group assignment.
     - floorplan and scan check (every chain flop on its group gate, and each chain's group and shift phase in the chain file, ``make check-floorplan``); chain shift simulation through all 16 chains, each driven on the edge that its listed phase names (``make scan-shift``); skew and insertion delay of each group's registers (``make check-clocks``)
   * - R9
     - One feed point per bump reads about 4% of drop against the 2.4% limit.
     - serious
     - Each bump feeds the M9 straps inside a 16 um landing pad, with VDD and VSS M9 straps under every bump column and M8 straps at most 25 um apart.
     - early IR analysis at placement and after the tree (``flow/ir_early.tcl``, 1.90% and 2.13% on VDD at the estimated power, ``runs/signoff_6.rst``); sign-off ``ir`` with the bump pads as sources, with the functional workload (VDD 1.35%, sign-offs 5 and 6) and the shift workload (VDD 1.03%, on the same layout), both run by ``make signoff``
   * - R10
     - The band east of the last rotate holds about 11,000 um2 for some 8,300 um2 of lane and back-end cells, 76% before growth.
     - serious
     - The lanes are spread along the middle band under windows 1 and 2, and the window 0 row reaches the farthest lane through one registered stage. At two lanes the lane and back-end cells are about half the case's, and the placer is left to place them without a region.
     - floorplan check (61.6% at floorplan, layout of sign-off 6); utilization by region and a density map at placement (``make check-floorplan``) and cell density of each group's band on the routed layout (``make check-clocks``), both in ``runs/signoff_6.rst``; sign-off slack of the broadcast stage with its worst paths (sign-off 6 in runs/)
   * - R11
     - One lane is about 11% of the unit, so three lanes win once four place more than about 90,000 cells, and three lanes carry only 3840x2160 at 90 frames.
     - decision, no change
     - The lane count follows the placed cell count within 2 to 5, and the specification states the rate at the chosen count.
     - synthesis and placement cell counts in runs/
   * - R12
     - The cell ceiling of 170,000 lets synthesis reach 255,000 cells, while sign-off does not fit this machine beyond about 110,000.
     - minor, no change
     - The synthesis step reports its count, and a count over 110,000 is recorded in runs/ as a floorplan decision.
     - synthesis counts in ``runs/lanes_trial.rst`` (86,044 to 100,612 cells)
   * - R13
     - The plan resets ``ing_ready`` from an earlier tree stage than the parser. An earlier stage also releases earlier, so ``ing_ready`` could rise while the parser and skid buffer are still in reset, and a beat that motion estimation holds valid through the reset is taken and lost.
     - serious
     - Already handled in the design. The port registers take the OR of the three tree stages, so they enter reset first and leave it last. The interface's reset tables give the edges.
     - bench run ``reset_ports`` (a header held valid through a reset is taken once, at edge 7, after ``ing_ready`` rises at edge 6, and is executed; no handshake inside the reset window)
   * - R14
     - After a reset between packets the parser discards up to the next ``ing_last`` and so drops the whole next packet, usually a CONFIG. Taking the first beat as a header instead would decode payload after a reset in mid-packet. The ports gave the parser no way to tell the two apart.
     - serious
     - Changed. Motion estimation marks every header beat with the new input ``ing_first``, and the parser takes a header from no other beat. After reset it expects a header, beats without ``ing_first`` are dropped and counted, and a header beat inside a packet ends that packet. The design had instead required motion estimation to send one resynchronizing beat after a reset.
     - bench runs ``reset_fill`` (a CONFIG straight after a reset between packets; payload shaped as valid headers after a reset in mid-fill), ``reset_source`` and ``errors`` (FILL, VECTORS and SOURCE packets cut by a header beat)
   * - R15
     - With one egress FIFO, a parameter packet finishing while ``egr_ready`` is low can take the entries that the acceptance rule promised to a block in flight, and the record arrives to a full FIFO.
     - serious
     - Already handled in the design. Records and parameter packets have separate storage: the record queue of four entries is reserved by the acceptance rule, and a parameter packet waits in a four-beat buffer of its own. The interface now states it.
     - bench run ``stalls`` (``egr_ready`` low for 32,000 cycles across the end of a fit, with four records queued and blocks behind the FIT; nothing lost, duplicated or reordered, and the parameter packet leaves behind the queued records)
   * - R16
     - The shift phase counter is cleared synchronously on ``scan_clk``, which is stopped while ``scan_en`` is low, so a counter that powers up at 2 shifts every group two edges late while timing, which assumes phase 0, still passes. The port table also had no phase at the boundary for the divided group clocks.
     - serious
     - Changed. The counter's two flops have an asynchronous clear from ``scan_en`` (``gmd_clear_flop``), the only asynchronous pins in the design, and its value leaves the block as ``scan_phase``, timed to ``scan_clk``.
     - bench run ``shift`` (``scan_phase`` zero before the first edge, clearing with ``scan_clk`` stopped at phases 2 and 3, stepping 0 to 3 on every edge); chain shift simulation of the routed netlist from a random start, with each group's ``scan_in`` valid only around its own edge (``make scan-shift``)
   * - R17
     - A parameter packet has four beats. A reset of the block alone after its first beat withdraws the rest, and mode decision, still inside that packet, takes the next packet as its remainder.
     - serious
     - Changed. The new output ``egr_first`` marks the first beat of every egress packet, and mode decision drops a packet that it has not seen end when a beat with ``egr_first`` arrives.
     - bench run ``reset_ports`` (a parameter packet cut after beat 0 by a reset, judged by a monitor that is not reset with the block)
   * - R18
     - Each lane must be AV1's separable 8-tap warp filter, but the lanes' ROMs held a generated Lanczos table in the layout of ``Warped_Filters``, so no prediction matched an AV1 decoder's.
     - serious
     - Changed after the RTL freeze (commit 788889f). The ROMs, the model and the bench's expected data hold the 193 phases of ``Warped_Filters`` from the AV1 Bitstream and Decoding Process Specification (section 7.11.3.5), each summing to 128.
     - ``tests/warp_cases.py`` (a translation, a zoom and a rotation worked through section 7.11.3.5, reaching phases 2 and 186; it fails on the old table); every bench run in both simulators; sign-off 7
   * - R19
     - Three RTL assertions (``gmd_decide``, ``gmd_warp_lane``, ``gmd_small_fifo``) fired on the first clock edges of a two-state run from a random start, before the synchronized reset reached the units.
     - minor
     - Changed. Each unit with assertions keeps a check flag that its local reset sets and a clock edge with ``scan_mode`` high clears, and its assertions check only while the flag is set and the local reset is low. They are therefore off from power-up, and from the first edge of a shift or capture session, until the reset has reached the unit, and they check in all functional traffic after it.
     - bench run ``session`` (six shift and capture sessions in mid-traffic, each followed by the reset and a fully checked episode, on both blocks; on the RTL of release 2.1 it fails on the lanes' row check); ``make xcheck`` and ``make bench-sim`` (four-state runs from X, no assertion); ``make fifo-check`` (quiet from X with reset at the first edge, and the queue's assertion firing on a pop of the empty queue after reset)
   * - R20
     - A mutant that inverts ``scan_clk`` at the root mux survived, because the shift run never looked at when the group clocks rise.
     - minor
     - The shift run now shifts after a reset with traffic at both ports and requires every change of ``ing_ready`` on a ``scan_clk`` edge with ``scan_phase`` 0, every egress change on one with phase 3, and drained records exactly four ``scan_clk`` periods apart. Groups 1 and 2 drive no port, so their edges are judged by the chain shift simulation of the netlist.
     - bench run ``shift`` (104 ``ing_ready`` changes, 28 egress changes and 18 drained records in the RTL; fails on the RTL with the inverted root mux input); sign-off's mutant run on commit ed99568 caught the mutant (number 28) with run ``shift``
   * - R21
     - Two mutants in the fitter survived: the load condition of the residual gate's steps and the divider's quotient register, each stuck at 1.
     - minor
     - Not changed. Neither can be seen at the ports, for the reasons the README gives, so both stay listed.
     - sign-off mutant runs; the arguments in the README's known weaknesses
   * - R22
     - The specification planned about 85,000 placed cells, while the block placed 100,419 at two lanes.
     - minor
     - The specification gives the measured size, the lane trial's 7,300 cells a lane and each unit's size against its first estimate. ``LANES`` stays 2.
     - lane trial (``runs/lanes_trial.rst``); ``tools/unit_cells.sh``; sign-off 7 placed count
   * - R23
     - The requirements' second IR workload is the chains toggling at random fill, but the shift workload's power was the average of the whole bench run ``shift``, which also holds a reset, a functional stretch and a port window. It measured 21.6 mW in sign-off 7, and whether the chains toggled at random fill in any of it was not shown.
     - minor
     - The shift run prints ``FIGURE`` lines around a window that opens after one whole chain load of random fill (4,796 ``scan_clk`` periods, 1,199 shifts of each chain) and lasts 4,804 more, with ``clk`` stopped, and the shift power file names them. The port window stays in the same run, after the power window, so no check moved. ``runs/signoff_8.rst`` shows from sign-off's instance power why the window draws less than the whole-run averages of sign-offs 6 and 7.
     - bench run ``shift``; sign-off 8, power and drop with the shift workload
   * - R24
     - The functional workload's power was its average over configuration, the vector load, the three fit passes and the first reference fill as well as the blocks, so the sustained full-rate figure was not measured.
     - minor
     - The workload run prints ``FIGURE`` lines at the first and last measured block, the block phase at the full rate with egress never held (320 blocks, 61,248 cycles), and the functional power file names them.
     - bench run ``workload``; sign-off 8, power and drop with the functional workload
   * - R25
     - Sign-off added 1.4 mW to each bank and 1.25 mW to each vector-store strip, figures typed into the Makefile with no measured access rate behind them. In the block phase the strips are idle and the banks are accessed at 0.357 a cycle, so the strips' figure was not that phase's.
     - minor
     - ``make sram-rates`` counts every macro's reads and writes inside each power window with a counter bound to the macro models, and ``make power-sources`` writes ``macro_mw`` from the busiest instance's rate times the specification's full-rate figure, with the derivation in the power files and the specification (Power workloads). The counter asserts that no macro is enabled in the shift window, and ``make scan-shift`` counts the same on the final netlist.
     - ``make sram-rates``; ``make sram-rates-damaged`` (fires with the banks' enables ungated in shift); ``make check-power-sources`` in CI; ``make scan-shift`` and ``make scan-shift-damaged`` (fails with one macro's enable tied high); sign-off 8
   * - R26
     - The hand-off SDC files sourced the sign-off command's helper (``at_mean_arrival``), so a chip team without that command could not read them.
     - serious
     - ``make handoff`` generates plain SDC for each mode and corner from the sign-off constraints and the routed layout, with every clock reference written out as the register pin that the helper picks in that session (``doc/integration.rst``, Constraints).
     - ``make check-handoff`` in CI (each file read with nothing sourced, port group slack equal to the sign-off constraints' within 1 ps at both corners); ``make check-handoff-damaged`` (fails with the ingress input delay raised by 100 ps)
   * - R27
     - Hold repair placed 4,875 buffers in sign-off 7 against 2,959 in sign-off 6, and the registers of scan group 1 spread by 49.5 ps at SS, both inside their limits but unexplained.
     - minor
     - Traced, not changed. The window banks take their clock through 30 to 210 um of wire from a tap on group 1's tree, which the rebuilt tree made 45 to 105 ps long, so the banks no longer lead the registers that write them and 2,158 hold buffers sit on their inputs. The same wires load the tree branch that carries group 1's latest registers. Three flow changes that moved the bank clocks or the tree-stage hold repair were built and each was worse or no better, so none was kept (``runs/signoff_8.rst``).
     - ``make trace-clocks`` on the layout of sign-off 8; ``runs/signoff_8.rst``
   * - X1
     - With only ``LANES`` changed, the fetch's one row register (3 x 120 flops) drives all four lanes, 1,440 sink pins, and window 0's rows travel up to about 230 um to the far lanes. Neither synthesis nor the router duplicates flops.
     - serious
     - The stage was budgeted and judged at the first placement, with a copy of the row register for each lane pair ready to be generated for more than two lanes if it missed. It met with room (+190.4 ps out of the register, +80.8 ps into it, SS, estimated wires), so the RTL is the released RTL at four lanes.
     - ``make x4-broadcast-slack`` on the placed layout of commit 4df86b9; sign-off slack, equivalence, bench and gate simulation in ``make x4-signoff`` on commit 4df86b9 (``runs/x4_first_pass.rst``)
   * - X2
     - The derivative's mutants and coverage ran only in its whole sign-off run, so a landing could miss them.
     - serious
     - ``make ci`` runs the derivative's lock, design, bench, mutants and coverage, four-state bench, flow, power files, equivalence, early check and floorplan check beside the released block's. Two mutants survive at four lanes only, a column bit of lane 2 that the fetch always sets and a kind match of lane 3 whose extra writes are always overwritten, and neither can change a port (README, weaknesses).
     - ``.ci/run`` from a fresh clone of commit 0350f80 (both configurations, passed); mutants in ``make x4-signoff`` on commit 4df86b9
   * - X3
     - The bench opened the shift power window after 4 x 1,199 ``scan_clk`` periods. At four lanes the chains hold 1,352 flops, so the last flops of every chain still held their load-time state when the window opened.
     - serious
     - The bench takes the longest chain from the lane count (Power workloads in the specification). At two lanes the window and every bench figure are unchanged.
     - bench run ``shift`` in ``make bench`` and ``make x4-bench`` (12022 to 24032 ns at two lanes, equal to the released block's recorded figures, and 13552 to 27092 ns over 5,416 edges at four), both in ``.ci/run`` on commit 0350f80; shift power in ``make x4-signoff`` on commit 4df86b9
   * - X4
     - The plan counted a bank access rate of 0.71 a cycle at four lanes, which gave 140 mW and a drop of about 2.5%. The fetch reads one row of every window on 15 of 16 cycles whatever the lane count, each row on 3 of 8 banks.
     - minor
     - ``make sram-rates`` at four lanes counts 0.3613 accesses a cycle at the busiest bank, and the derivative's power files take 1.265 mW a bank from it. The released grid is kept, because the early drop at placement rose only 13% over the released block's.
     - ``make x4-power-sources`` (commit 1721147) and ``make check-power-sources`` for the derivative in ``.ci/run`` on commit 0350f80; early drop at placement and power and drop in both workloads in ``make x4-signoff`` on commit 4df86b9
   * - X5
     - The plan counted 999 registers a lane, 21,184 scan flops and chains of 1,324.
     - minor
     - The synthesized netlist has 1,222 more registers for each further lane and the layout 21,626 scan flops in chains of 1,351 to 1,352. The chain file, the floorplan check, the scan shift simulation and the bench's shift window follow the derivative's own chains.
     - floorplan and scan check and scan shift simulation in ``make x4-signoff`` on commit 4df86b9; ``make x4-check-floorplan`` in ``.ci/run`` on commit 0350f80
   * - X6
     - Only GDS, LEF, Liberty and netlist were to carry the name ``kochab_gmd_x4``, so the two blocks' SDC files would clash and the derivative's SPEF would name another design than its netlist.
     - minor
     - Changed. Every hand-off view of the derivative carries ``kochab_gmd_x4`` (file, module, macro, cell, timing libraries, SPEF design, GDS top cell), and its GDS via cells take the prefix ``kochab_gmd_x4_``, because both layouts define ``VIA_VIA56_2_2_66_58`` with different shapes.
     - ``make x4-check-handoff`` and ``make check-library`` on the layout of commit 4df86b9 (``runs/x4_handoff.rst``) and again on the release layout of commit f2bf966 (routed DEF sha256 7372055b2350, ``runs/x4_release.rst``), each seen to fail on damaged copies (``make x4-check-handoff-damaged``, ``make check-library-damaged``); in ``make ci``
   * - E1
     - The plan cloned group 1's gate beside the root mux to clock the banks about 80 ps ahead of their registers at SS. The derivative's run record already held that arrangement, which clocked the banks 45 ps later than the kept one, because the trunk's delay returns as distribution wire to bank rows 220 um long.
     - serious
     - No macro clock gate. The macros stay on their group's gate with the distribution of their own, now in both blocks, and their input hold is met by hold buffers (specification, Macro clock).
     - ``make trace-clocks`` and ``make x4-trace-clocks`` on the layouts of commit be962d5, whose per-macro arrivals at SS and FF are the specification's window tables
   * - E2
     - The derivative's macro window, 51.6 to 55 ps ahead of the register mean at FF, is about 0.2 ps wide under a +10.5 ps setup bar against a 14 ps spread of the banks on one distribution.
     - serious
     - Each block's specification derives each macro's window from timing of its own layout (late edge from its worst input hold at FF, early edge from its tightest input at SS less the block's setup bar) and keeps the present arrival, with the banks' hold buffers as a known cost (1,095 released, 773 derivative). The derivative's pending row for the missed window is closed.
     - per-macro window tables of the specification from ``make trace-clocks`` and ``make x4-trace-clocks`` on the layouts of commit be962d5; ``make macro-windows-damaged`` (fails on a trace with one macro left out)
   * - E3
     - Spare flip-flops with tied clock pins would be unclocked registers, which stop the flow's constraint gate and fail sign-off's constrained check.
     - serious
     - Each spare flip-flop's clock pin joins the group clock of its band at chain stitching and a leaf of that group's tree when the tree is built. Their set and reset are tied inactive and listed among the registers with asynchronous pins.
     - the placement repair's constraint gate in ``make flow`` and sign-off's constrained, structure and crossings checks on the layouts of commit be962d5 and in the release runs of commit 3a58c42 (``runs/release_2_1.rst``); ``make spare-cells`` and ``make spare-cells-damaged``
   * - E4
     - The released block's write paths into the banks have about 15 ps of setup, and the hold stage skipped pins with less than 60 ps of room, so a write pin left at the flow's +5.0 ps would read up to 7.6 ps lower at sign-off.
     - serious
     - The extraction difference was traced to the layout tool's own extractor and removed by extracting with sign-off's extractor, which leaves 0.5 ps allowances. The macro allowance goes into every hold repair's target, and a pin is repaired only with the setup room of a BUFx2's delay in the layout plus the block's setup bar, a pin without it being listed by the stage.
     - extraction comparison in ``runs/release_2_1.rst``; sign-off hold at the banks' write pins in the record runs of both blocks on the layouts of commit be962d5 and in the release runs of commit 3a58c42
   * - E5
     - Spare islands placed before global placement move every register, so band edges, chain members, order and inversions change and patterns made from release 2.0's chain file fail.
     - serious for the hand-off
     - Each block's chain file is reissued, the hand-off read-back compares it with a digest of release 2.0's and reports what moved, and the integration notes say that patterns are generated again.
     - ``make check-handoff-chains`` and ``make x4-check-handoff-chains`` on the layouts of commit be962d5 and of the release runs of commit 3a58c42 (every chain changed members, group register counts unchanged), in ``make check-handoff``
