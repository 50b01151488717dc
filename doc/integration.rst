Integration
===========

Kochab-GMD is delivered as one hard block, ``kochab_gmd``, for the transcoder chip, which places one copy beside each of its eight encoder pipelines, with motion estimation abutted on the west edge and mode decision on the east edge. This document lists what the chip needs to place, connect, time, power and test it. The behaviour at the ports is in the interface document (Kochab-GMD interface).

Views
-----

``make handoff`` collects every view of the signed-off layout in ``build/handoff/``, and ``make check-handoff`` reads each one back with the tool that integration would use and fails on any warning or error.

=============  ================================  ==========================================================
View           File                              Content
=============  ================================  ==========================================================
layout         ``kochab_gmd.gds``                routed, merged GDS with the kit's cells and macros
abstract       ``kochab_gmd.lef``                outline, signal pins, obstructions on M1 to M7, and the M8 and M9 straps as VDD and VSS pin shapes
bump sites     ``kochab_gmd.bumps``              net, centre and side of every landing pad
timing models  ``kochab_gmd_slow.lib``,          the block at SS and at FF, each written in a run of its own
               ``kochab_gmd_fast.lib``
netlist        ``kochab_gmd.v``                  routed, scan-inserted netlist with its supply connections
parasitics     ``kochab_gmd_slow.spef``,         extracted from the routed layout
               ``kochab_gmd_fast.spef``
constraints    ``kochab_gmd_func.sdc``,          the block's constraints in each mode
               ``kochab_gmd_shift.sdc``,
               ``kochab_gmd_capture.sdc``
scan chains    ``kochab_gmd.chains``             chain, group, shift phase, pins, flop order, inversions and length
=============  ================================  ==========================================================

=====================  ======================================================================
Read-back              What it checks
=====================  ======================================================================
abstract and netlist   linked together in OpenROAD with the kit's views, every port a pin of the same direction, both supplies with M8 and M9 shapes
timing models          each read in OpenSTA, its pins equal to the netlist's ports, with the setup, hold and clock-to-output arcs of ``clk`` and ``scan_clk``
constraints            each mode's SDC read in OpenSTA on the netlist without a warning
layout                 the GDS read in KLayout, its outline equal to the abstract's and every pin drawn and labelled on its layer
pin table              the pin table (``doc/pins.rst``) equal to the one generated from the abstract
=====================  ======================================================================

``make check-handoff-damaged`` damages a copy of each view (a pin removed from the abstract, a port renamed in a timing model, a port misspelt in an SDC, the outline of the GDS moved by 1 um) and passes only if every read-back fails on it. Both SPEF files come from the kit's single set of extraction rules, so they hold the same extraction. The SRAM views of the kit are typical only, so every figure that rests on them is an estimate, and sign-off derates their arcs by 10%. The SDC files source the sign-off command's helper (``at_mean_arrival``), which places the port delays at the mean clock arrival of the block's registers, so they read only where that helper is installed. The chip's own timing should use the timing models, whose port arcs already include the block's clock tree.

Placement
---------

The block is 381.24 x 190.62 um (72,672 um2), a 2:1 rectangle with its long axis west to east, and its origin is the south-west corner. Motion estimation abuts it on the west edge and mode decision on the east edge. Ingress, the test controls, ``scan_in`` and ``scan_phase`` are on the west edge, and egress and ``scan_out`` on the east edge, all on M4 and M6. The pin table (``doc/pins.rst``) is generated from the abstract by ``make pin-table`` and gives every pin's edge, layer and position.

The rows and cells stop 2.16 um inside the west and east edges and 1.08 um inside the south and north edges, the M9 straps stop 1.07 um inside the south and north edges, and the M8 straps stop 2.89 um inside the west edge and 10.61 um inside the east edge. The block needs no halo beyond that, so neighbours may abut the outline. The pins are 0.084 um deep on M4 and 0.069 um on M6 and must be met from outside the outline. Signals are routed on M2 to M7 inside the block, with M1 only inside the cells, and the abstract blocks M1 to M7 over the whole outline. M8 and M9 carry only the block's power, so the chip may route over the block on M8 and M9 only between the straps that the abstract lists. The outline and pin positions are fixed by ``flow/floorplan.tcl``.

Clocks
------

====================================  ==================  ==========  ===============================================
Clock                                 Source              Period      Mode
====================================  ==================  ==========  ===============================================
``clk``                               port                667 ps      func, capture
``scan_clk``                          port                2.5 ns      shift
``scan_group0`` to ``scan_group3``    group gate outputs  10 ns       shift, edges 1+2g, 2+2g and 9+2g of ``scan_clk``
====================================  ==================  ==========  ===============================================

``clk`` and ``scan_clk`` are asynchronous and never run together. The chip must stop one before it starts the other, and must change ``scan_mode`` and ``scan_en`` only while both are stopped, because the root clock mux is a plain AND-OR mux.

Port budgets
------------

========================================================  ======================  ======================================
Ports                                                     func and capture        shift
========================================================  ======================  ======================================
``ing_valid``, ``ing_first``, ``ing_last``, ``ing_data``  270 ps input delay      1.0 ns
``ing_ready``                                             270 ps output delay     1.0 ns
``egr_valid``, ``egr_first``, ``egr_last``, ``egr_data``  330 ps output delay     1.0 ns
``egr_ready``                                             330 ps input delay      1.0 ns
``scan_in``, ``scan_out``                                 no functional path      1.0 ns against the chain's group clock
``scan_phase``                                            zero, timed as shift    1.0 ns against ``scan_clk``
``scan_en``, ``scan_mode``                                constant                1.0 ns
``rst_n``                                                 asynchronous            asynchronous
========================================================  ======================  ======================================

Budgets count from the mean clock arrival at the block's registers, as the constraints state. Minimum delays are zero. Every input goes to a register near its pin and every output comes from a register, so the neighbours see no combinational path through the block, except that ``egr_ready`` also gates the load of the egress port register, as a valid/ready port requires.

Reset
-----

``rst_n`` is asynchronous and active low, and must stay low for at least two ``clk`` cycles with ``clk`` running. Motion estimation marks the header beat of every packet with ``ing_first``, and the block takes a header from no other beat, so no beat is needed to resynchronize after a reset. Mode decision must frame the egress stream by ``egr_first`` and ``egr_last`` and drop a packet that a reset has cut, which it sees when a beat with ``egr_first`` arrives before that packet's ``egr_last``. After any shift or capture session the chip must reset the block before functional traffic.

Power
-----

The block has one supply, VDD, and one ground, VSS, at 0.7 V nominal. Its grid ends in M9 straps under a checkerboard of VDD and VSS bumps on a 50 um pitch, eight columns by four rows centred on the block, and each bump must land on a 16 um pad over the two M9 straps of its rail beneath it (``kochab_gmd.bumps`` gives each pad's net and centre). The M8 straps are 1.6 um pairs at a 12.5 um pitch, and the M9 straps two 1.6 um pairs under each bump column.

The static drop inside the block is held to 2.4% of the supply at the simulated power, which is 3% at 1.25 times that power. A chip that adds its own grid drop above the bumps must share the 3% between the levels.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 30

   * - Workload
     - Power (typical corner)
     - VDD drop
     - VSS drop
     - Run
   * - functional
     - 91.0 mW
     - 1.42%
     - 1.52%
     - sign-off 7
   * - shift
     - 21.6 mW
     - 0.45%
     - 0.51%
     - sign-off 7, shift workload

The drops are judged at 1.25 times each workload's power against the 3% limit. The SRAM power in both rests on the specification's estimate per access, because the kit's SRAM views carry no power.

Test
----

The block holds 16 chains in four groups of four. Chain c (``scan_in[c]`` to ``scan_out[c]``) belongs to group c / 4 and shifts on ``scan_clk`` edges 4n + c / 4, so the four groups switch a quarter of the 10 ns group period apart. The block counts these edges itself and shows the count on ``scan_phase``, which gives the group that the next rising edge of ``scan_clk`` shifts. The counter is cleared asynchronously while ``scan_en`` is low, so the first edge after ``scan_en`` rises always shifts group 0, whatever the state at power-up and whether or not ``scan_clk`` ran before. The test controller must change ``scan_in[c]`` only after the edge that shifts group c / 4 and before its next one. Every scan flop has only an inverting output, so a chain's output is the complement of what was shifted in an odd number of flops earlier. The chain file gives, for each chain, its group, its shift phase (the value of ``scan_phase`` at the edge that shifts it), its length and its flops from ``scan_in`` to ``scan_out``, with the inversion of each. The reset synchronizer and the shift phase counter are not scanned.

The chain file (``kochab_gmd.chains``) is text, one record a line, with ``#`` starting a comment. A ``chain`` line gives the chain number, its group, its shift phase, its ``scan_in`` and ``scan_out`` pins, its length in flops and whether the chain inverts from end to end (1) or not (0). A ``cell`` line gives the chain number, the flop's position counted from ``scan_in``, its instance name and whether the data at its output is inverted against ``scan_in`` (1) or not (0).

In shift, ``scan_mode`` and ``scan_en`` are high and every SRAM enable is held low. In capture, ``scan_mode`` is high, ``scan_en`` is low, ``clk`` runs at speed and every functional clock gate is open. ``clk`` and ``scan_clk`` pass the root clock mux, which switches on ``scan_mode`` and ``scan_en`` together, so the test controller must sequence a pattern as follows:

#. Stop ``clk``, then raise ``scan_mode`` and ``scan_en`` with both clocks stopped.
#. Shift with ``scan_clk`` at up to 400 MHz (2.5 ns). A chain of L flops loads in 4L edges, since each group shifts on every fourth edge, and the longest chain has 1,199 flops.
#. Stop ``scan_clk`` and lower ``scan_en``, which also clears the phase counter.
#. Capture with the functional clock: pulse ``clk`` at speed (667 ps) for the launch and capture edges, then stop it.
#. Raise ``scan_en`` with both clocks stopped and shift the response out while the next pattern shifts in.

After the session, lower ``scan_en`` and ``scan_mode`` with both clocks stopped and reset the block through ``rst_n`` before functional traffic.

Known limits
------------

- The SRAM views of the kit are typical only. Timing through the SRAMs is derated by 10% and their power is the specification's estimate per access.
- The kit has no sign-off DRC deck of its own, so sign-off runs the flow's deck on windows of the die and leaves the markers of rules that stock blocks break too unjudged (156 of 780 windows and 101,953 markers in 15 rules in sign-off 7).
- The kit's technology LEF has no antenna rules, so the abstract carries no antenna data.
- Both parasitic corners come from one set of extraction rules.
- The SDC files need the sign-off command's helper, as the views section states.
