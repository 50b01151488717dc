Integration
===========

Kochab-GMD is delivered as one hard block, ``kochab_gmd``, for the transcoder chip, which places one copy beside each of its eight encoder pipelines, with motion estimation abutted on the west edge and mode decision on the east edge. This document lists what the chip needs to place, connect, time, power and test it. The behaviour at the ports is in the interface document (Kochab-GMD interface).

Views
-----

``make handoff`` collects every view of the signed-off layout in ``build/handoff/``, and ``make check-handoff`` reads each one back with the tool that integration would use and fails on any warning or error.

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - View
     - File
     - Content
   * - layout
     - ``kochab_gmd.gds``
     - routed, merged GDS with the kit's cells and macros
   * - abstract
     - ``kochab_gmd.lef``
     - outline, signal pins, obstructions on M1 to M7, and the M8 and M9 straps as VDD and VSS pin shapes
   * - bump sites
     - ``kochab_gmd.bumps``
     - net, centre and side of every landing pad
   * - timing models
     - ``kochab_gmd_slow.lib``, ``kochab_gmd_fast.lib``
     - the block at SS and at FF, each written in a run of its own with only that corner's libraries and parasitics loaded, from the functional constraints without their ``set_driving_cell`` lines, so that no arc of the fast model carries a slow delay and no arc counts a driver at the clock port
   * - netlist
     - ``kochab_gmd.v``
     - routed, scan-inserted netlist with its supply connections
   * - parasitics
     - ``kochab_gmd_slow.spef``, ``kochab_gmd_fast.spef``
     - extracted from the routed layout
   * - constraints
     - ``kochab_gmd_MODE_CORNER.sdc`` for the modes func, shift and capture at the slow and fast corners
     - the block's constraints in each mode at each corner, as plain SDC generated from the signed-off layout
   * - scan chains
     - ``kochab_gmd.chains``
     - chain, group, shift phase, pins, flop order, inversions and length
   * - spare cells
     - ``kochab_gmd.spares``
     - every spare cell's instance, cell, placement point in um (the lower-left corner, as in DEF) and DEF orientation, tab-separated

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Read-back
     - What it checks
   * - abstract and netlist
     - linked together in OpenROAD with the kit's views, the macro and the netlist's module named as the views, every port a pin of the same direction, both supplies with M8 and M9 shapes
   * - timing models
     - each read in OpenSTA, its pins equal to the netlist's ports, with the period and width arcs of ``clk`` and ``scan_clk``, setup and hold arcs to ``clk`` at every functional input (setup only at ``rst_n``), a clock-to-output arc from ``clk`` at every other output and from ``scan_clk`` at ``scan_phase``; and every clock-to-output and clock tree path table of the fast model below the slow model's at both ends
   * - constraints
     - each mode's SDC read in OpenSTA on the netlist with the parasitics of each corner, whose design name must be the netlist's, with no other file sourced and without a warning, and its port slack equal to sign-off's within 1 ps
   * - layout
     - the GDS read in KLayout, its outline equal to the abstract's and every pin drawn and labelled on its layer
   * - pin table
     - the pin table (``doc/pins.rst``) equal to the one generated from the abstract
   * - spare cells
     - every listed spare present in the routed DEF with that cell, placement point and orientation, and every ``spare_*`` instance of the DEF listed
   * - scan chains
     - the chain file consistent in itself (positions, lengths, inversion of each chain's last flop, no flop twice), the chain numbers, groups, phases, pins and scan flop count equal to release 2.0's, and a report of what changed since release 2.0 for each chain and group

``make check-handoff-damaged`` damages a copy of each view (a pin removed from the abstract, the netlist's module given the other block's name, a port renamed in a timing model, the fast timing model replaced by the slow one, a port misspelt in an SDC, the ingress input delay of an SDC raised by 100 ps, the design of a SPEF given the other block's name, the outline of the GDS moved by 1 um, one spare cell listed 1 um east of its place, the first flop of chain 0 removed from the chain file) and passes only if every read-back fails on it. Both SPEF files come from the kit's single set of extraction rules, so they hold the same extraction. The SRAM views of the kit are typical only, so every figure that rests on them is an estimate, and sign-off derates their arcs by 10%. The timing models are written from the functional constraints, in which ``scan_in`` and ``scan_out`` are false paths, so they hold the func and capture timing of the block and no shift timing. The chip times func and capture with the models, whose port arcs already include the block's clock tree, and times shift on the routed netlist with its parasitics and the shift constraints of the hand-off.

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

``clk`` and ``scan_clk`` are asynchronous and never run together. The chip must stop one before it starts the other, and must change ``scan_mode`` and ``scan_en`` only while both are stopped low, because the root clock mux is a plain AND-OR mux.

Port budgets
------------

========================================================  ======================  ======================================
Ports                                                     func and capture        shift
========================================================  ======================  ======================================
``ing_valid``, ``ing_first``, ``ing_last``, ``ing_data``  270 ps input delay      1.0 ns against ``scan_group0``
``ing_ready``                                             270 ps output delay     1.0 ns against ``scan_group0``
``egr_valid``, ``egr_first``, ``egr_last``, ``egr_data``  330 ps output delay     1.0 ns against ``scan_group3``
``egr_ready``                                             330 ps input delay      1.0 ns against ``scan_group3``
``scan_in``, ``scan_out``                                 no functional path      1.0 ns against the chain's group clock
``scan_phase``                                            zero, timed as shift    1.0 ns against ``scan_clk``
``scan_en``, ``scan_mode``                                constant                1.0 ns
``rst_n``                                                 asynchronous            asynchronous
========================================================  ======================  ======================================

Budgets count from the mean clock arrival at the block's registers, as the constraints state. Minimum delays are zero. Every input goes to a register near its pin and every output comes from a register, so the neighbours see no combinational path through the block, except that ``egr_ready`` also gates the load of the egress port register, as a valid/ready port requires.

Constraints
-----------

The constraints of the hand-off are plain SDC. They source no other file and need no command beyond SDC and Tcl. ``make handoff`` generates them with ``flow/handoff_references.tcl`` (OpenROAD) and ``flow/handoff_sdc.tcl`` from the sign-off constraints (``constraints/kochab_gmd_MODE.sdc``) and the signed-off layout (``build/final/kochab_gmd.def`` with the SPEF of the corner), and the first line of each file names both. The files keep the sign-off constraints line for line, except that the sourced procedures of the sign-off command are replaced by a table of clock references and every clock is set propagated.

The sign-off constraints count each port delay from the mean arrival of its clock at the block's registers. Sign-off resolves that reference in each timing session, which holds one mode and one corner, to the register clock pin whose propagated arrival lies nearest the mean (macros and clock gates aside). The generator loads the layout in the same way, one mode and corner a session, and writes out the pin that the sign-off command's ``at_mean_arrival`` returns there. Every reference is a pin and none is a number. With a pin the delays in the file stay the budgets of the port budget table (270 ps, 330 ps and 1.0 ns), and the tree's arrival at the reference register is added by the timer. A number would have to fold that arrival into each delay.

The pins differ between the slow and the fast corner, so the hand-off has one file for each mode and corner. One pin for both corners would not hold sign-off's budgets within 1 ps. On the layout of sign-off 7, the register of ``scan_group0`` that lay nearest the mean at both corners together arrived 1.7 ps after the slow corner's reference and 1.5 ps before the fast corner's. The chip's timing must therefore read the SDC of the corner that it times, as it already reads the Liberty and SPEF of that corner. The pins are names of the routed netlist and change with every layout, so the files must be generated again from each new layout. The reference table at the head of each generated file names the pin of every clock.

``make check-handoff`` reads each file in OpenSTA with nothing else sourced, and fails on a ``source`` line or an unknown command. It then times the routed netlist with the file and the SPEF of its corner, one corner a session, and compares the worst setup and hold slack of each port group (``ing_*``, ``egr_*`` and ``scan_*``) with the same layout timed with the sign-off constraints in OpenROAD. The two must agree within 1 ps. Note that OpenSTA passes no clock edge through an ICG whose enable or test enable is held at 1. Both sides therefore read copies of the kit's sequential libraries without that arc condition, as sign-off does, and a chip that times the block with OpenSTA and the kit's own libraries will find the registers behind the held-open gates untimed.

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
   * - functional, block phase at the full rate
     - 85.4 mW
     - 1.43%
     - 1.57%
     - sign-off 8
   * - shift, chains at random fill
     - 13.8 mW
     - 0.25%
     - 0.30%
     - sign-off 8, shift workload

The drops are judged at 1.25 times each workload's power against the 3% limit. Each power is the average over the workload's sustained window (specification, Power workloads). The SRAM power in both is the specification's full-rate estimate scaled by the access rate that the testbench counts in that window, because the kit's SRAM views carry no power.

Test
----

The block holds 16 chains in four groups of four. Chain c (``scan_in[c]`` to ``scan_out[c]``) belongs to group c / 4 and shifts on ``scan_clk`` edges 4n + c / 4, so the four groups switch a quarter of the 10 ns group period apart. The block counts these edges itself and shows the count on ``scan_phase``, which gives the group that the next rising edge of ``scan_clk`` shifts. The counter is cleared asynchronously while ``scan_en`` is low, so the first edge after ``scan_en`` rises always shifts group 0, whatever the state at power-up and whether or not ``scan_clk`` ran before. The test controller must change ``scan_in[c]`` only after the edge that shifts group c / 4 and before its next one. Each group's clock reaches its registers some time after that ``scan_clk`` edge at the pin, so ``scan_in[c]`` must be held at least that long, and ``scan_out[c]`` changes after it. The shift constraints count the 1.0 ns port budgets from the same arrival. The table gives it for each group, with the earliest and latest change of the group's ``scan_out``, all counted from the edge at the pin (``make scan-port-times`` on the released block's release layout, and its script with the same settings on the derivative's). Every scan flop has only an inverting output, so a chain's output is the complement of what was shifted in an odd number of flops earlier. The registers at the ingress ports are scanned in group 0 and those at the egress ports in group 3, so in shift ``ing_ready`` changes only on group 0's edges and the egress outputs only on group 3's. The chain file gives, for each chain, its group, its shift phase (the value of ``scan_phase`` at the edge that shifts it), its length and its flops from ``scan_in`` to ``scan_out``, with the inversion of each. The reset synchronizer and the shift phase counter are not scanned.

.. list-table:: Group clock arrival and ``scan_out`` changes after the ``scan_clk`` edge (ps, SS / FF)
   :header-rows: 1

   * - Group
     - ``kochab_gmd`` arrival
     - ``kochab_gmd`` ``scan_out``
     - ``kochab_gmd_x4`` arrival
     - ``kochab_gmd_x4`` ``scan_out``
   * - 0
     - 503.3 / 309.9
     - 720.4 to 959.1 / 413.0 to 533.6
     - 489.0 / 305.6
     - 733.3 to 917.0 / 427.8 to 534.7
   * - 1
     - 504.7 / 307.9
     - 634.4 to 867.8 / 377.0 to 485.1
     - 499.6 / 305.0
     - 697.3 to 879.1 / 406.7 to 479.8
   * - 2
     - 500.7 / 308.7
     - 633.1 to 849.8 / 360.0 to 465.9
     - 490.8 / 300.2
     - 635.1 to 784.7 / 366.3 to 434.9
   * - 3
     - 496.7 / 303.3
     - 588.1 to 729.2 / 335.8 to 412.7
     - 487.3 / 302.0
     - 565.5 to 718.7 / 338.3 to 410.6

The chain file (``kochab_gmd.chains``) is text, one record a line, with ``#`` starting a comment. A ``chain`` line gives the chain number, its group, its shift phase, its ``scan_in`` and ``scan_out`` pins, its length in flops and whether the chain inverts from end to end (1) or not (0). A ``cell`` line gives the chain number, the flop's position counted from ``scan_in``, its instance name and whether the data at its output is inverted against ``scan_in`` (1) or not (0).

In shift, ``scan_mode`` and ``scan_en`` are high and every SRAM enable is held low. In capture, ``scan_mode`` is high, ``scan_en`` is low, ``clk`` runs at speed and every functional clock gate is open. ``clk`` and ``scan_clk`` pass the root clock mux, which switches on ``scan_mode`` and ``scan_en`` together, so the test controller must sequence a pattern as follows:

#. Stop ``clk`` low, then raise ``scan_mode`` and ``scan_en`` with both clocks stopped low.
#. Shift with ``scan_clk`` at up to 400 MHz (2.5 ns). A chain of L flops loads in 4L edges, since each group shifts on every fourth edge, and the longest chain has 1,199 flops (1,352 in the four-lane derivative).
#. Stop ``scan_clk`` low and lower ``scan_en``, which also clears the phase counter.
#. Capture with the functional clock: pulse ``clk`` at speed (667 ps) for the launch and capture edges, then stop it.
#. Raise ``scan_en`` with both clocks stopped low and shift the response out while the next pattern shifts in.

After the session, lower ``scan_en`` and ``scan_mode`` with both clocks stopped low and reset the block through ``rst_n`` before functional traffic.

Release 2.2 lays both blocks out again from netlists that the mends changed, so the pins keep their edges and layers but move along the edges (``doc/pins.rst``, ``doc/pins_x4.rst``), and the chains keep their numbers, groups, phases, pins and lengths but not their members, order or inversions. Test patterns must be generated again from its chain files. The hand-off read-back compares the chain file with a digest of release 2.0's (``runs/chains/kochab_gmd_2.0.tsv``, written by ``make chain-reference`` from the layout with routed DEF sha256 00bad772a4d5) and reports, for each chain, its length and whether its members, its order and its flops' inversions changed, and for each group its register count and whether its members changed. The digest holds a hash of each chain's sorted members, of its order and of its flops with their inversions, because those decide whether a pattern still applies, and the whole release 2.0 chain file would add about 1 MB a block to the repository. The same script, given a full chain file as the reference, also counts the flops gained, lost and moved and the inversions changed in each chain.

Spare cells
-----------

Both blocks carry 32 islands of 35 spare cells, at most 40 um apart over the rows (specification, Spare cells), and each hand-off lists them (``kochab_gmd.spares``, ``kochab_gmd_x4.spares``). Every spare input is tied to its island's tie-low net, the flip-flops' set and reset to its tie-high net, and the outputs are open. A spare flip-flop's clock pin already sits on a leaf of its group's tree, so it needs no clock wiring, and it is outside the chains.

A functional fix after a release is made in metal only, on the released database rebuilt from the release commit to its stated routed DEF hash:

1. The spares of the kinds that the fix needs are taken from the islands nearest the logic that it changes. Their inputs are taken off the tie nets and connected to the fix's signals, and their outputs to the loads.
2. A spare flip-flop used as a register keeps its clock pin, and its set and reset stay tied unless the fix needs a reset. It is not scanned, and the chains and their patterns are unchanged.
3. Only the changed nets are routed again, by an incremental global route and detailed route, with no cell added, moved, resized or removed.
4. Sign-off's frozen check compares the result with the released database, with the base layers kept and the spares that were used listed as its exceptions with their reason, and the next list of spares leaves them out.

Four-lane derivative
--------------------

The four-lane derivative, ``kochab_gmd_x4``, is the same RTL with four warp filter lanes instead of two. It takes one block every 96 cycles and carries one 3840x2160 stream at 120 frames a second (specification, Four-lane derivative). Its ports, clocks, modes, port budgets, reset, scan groups and test sequence are those of the released block, so every section above applies to it, except for the outline, pin positions, straps, timing and chain lengths given here. Its top module in the RTL is also ``kochab_gmd``, and the hand-off renames it so that both blocks can be placed from one library.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``kochab_gmd``
     - ``kochab_gmd_x4``
   * - lanes, block interval
     - 2, 192 cycles
     - 4, 96 cycles
   * - die, core
     - 381.24 x 190.62 um, 376.92 x 188.46 um
     - 389.88 x 194.94 um (76,003 um2), 385.56 x 192.78 um
   * - ports, clocks, modes
     - as above
     - the same
   * - signal pins
     - 239, 133 on M4 and 106 on M6 (``doc/pins.rst``)
     - 239, 119 on M4 and 120 on M6 (``doc/pins_x4.rst``)
   * - straps on M8 and M9
     - 15 and 16 for each net
     - 16 and 16 for VDD, 15 and 16 for VSS
   * - bumps
     - 32, eight columns by four rows
     - 32, eight columns by four rows
   * - scan chains
     - 16 of 1,198 to 1,199 flops
     - 16 of 1,351 to 1,352 flops
   * - functional power at the typical corner
     - 85.4 mW (sign-off 8)
     - 99.7 mW (release 2.0)

The derivative's figures come from its release layout (routed DEF sha256 7372055b2350), which ``make x4-signoff SIGNOFF_FLAGS=--release`` signed off on commit f2bf966 (``runs/x4_release.rst``), and the pin, strap and chain figures from the views that ``make x4-handoff`` built from that layout.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make x4-handoff`` builds the derivative's views from ``build/x4/final`` into ``build/x4/handoff``, and ``make x4-check-handoff`` reads each one back with the read-backs of the released block. Every file name, and every name inside a view that identifies the block, is ``kochab_gmd_x4``.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - View
     - File
     - Block name inside
   * - layout
     - ``kochab_gmd_x4.gds``
     - top cell ``kochab_gmd_x4``, and every via cell of the merge named with the prefix ``kochab_gmd_x4_``
   * - abstract
     - ``kochab_gmd_x4.lef``
     - macro and foreign cell ``kochab_gmd_x4``
   * - bump sites
     - ``kochab_gmd_x4.bumps``
     - none
   * - timing models
     - ``kochab_gmd_x4_slow.lib``, ``kochab_gmd_x4_fast.lib``
     - libraries ``kochab_gmd_x4_slow`` and ``kochab_gmd_x4_fast``, cell ``kochab_gmd_x4``
   * - netlist
     - ``kochab_gmd_x4.v``
     - module ``kochab_gmd_x4``
   * - parasitics
     - ``kochab_gmd_x4_slow.spef``, ``kochab_gmd_x4_fast.spef``
     - design ``kochab_gmd_x4``
   * - constraints
     - ``kochab_gmd_x4_MODE_CORNER.sdc`` for func, shift and capture at the slow and fast corners
     - none, and the reference pins are those of the derivative's routed netlist
   * - scan chains
     - ``kochab_gmd_x4.chains``
     - none
   * - spare cells
     - ``kochab_gmd_x4.spares``
     - none, and its chain file is compared with ``runs/chains/kochab_gmd_x4_2.0.tsv`` (routed DEF sha256 7372055b2350)

The abstract, bump sites and netlist are written under the new name from the routed database. The timing models, parasitics and GDS come from the final stage of the flow under the top module's name, and the hand-off renames copies of them, because the final stage's scripts are inputs of the layout. Each rename must change exactly the lines that name the block, or the build stops. The released block's views keep the name ``kochab_gmd`` and are built as before.

The GDS merge makes one cell for every via of the routed DEF, named by the router and not by the block. Both layouts define ``VIA_VIA56_2_2_66_58``, whose M6 shape is 0.180 um long in the released block and 0.138 um in the derivative, so the two GDS files could not share one library under their own names. The derivative's hand-off therefore gives all 19 of its via cells the prefix ``kochab_gmd_x4_``. The kit's cells and the SRAM outlines keep their names, because both blocks define them identically.

Placement and pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is placed as the released block, with the same orientation, origin and neighbours. Its 239 signal pins lie on the same edges and layers with the same shapes, at positions of their own, which the pin table ``doc/pins_x4.rst`` gives. That table is generated from the derivative's abstract by ``make x4-pin-table``, and ``make x4-check-handoff`` fails if it differs from the abstract. In the abstract the M9 straps stop 1.07 um inside the south and north edges, and the M8 straps stop 2.89 um inside the west edge and 8.45 um inside the east edge.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the released block's grid and bump pattern: eight columns by four rows of alternating VDD and VSS bumps on a 50 um pitch, centred on the die, so the first pad is centred at (19.94, 22.47) um. ``kochab_gmd_x4.bumps`` lists all 32 pads.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 30

   * - Workload
     - Power (typical corner)
     - VDD drop
     - VSS drop
     - Run
   * - functional, block phase at the full rate
     - 99.7 mW
     - 1.51%
     - 1.66%
     - ``make x4-signoff``, commit f2bf966
   * - shift, chains at random fill
     - 15.6 mW
     - 0.19%
     - 0.22%
     - ``make x4-signoff``, shift workload, commit f2bf966

Timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's timing models are written as the released block's, one corner a session. Sign-off left +11.5 ps of setup slack and +6.4 ps of hold slack in the worst mode and corner. In ``make x4-check-handoff`` on that layout both models have the 20 pins and buses and the 355 arcs that the read-back expects, every fast delay table lies below the slow one (352 tables, fast at most 0.64 of slow), and the port slack of every SDC file equals sign-off's in each port group. The SDC files hold for this layout only, as the released block's do for its own.

Test of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative has 16 chains in four groups of four, with the released block's numbering, groups and shift phases, and 1,351 to 1,352 flops in each chain (21,626 in all). The longest chain therefore loads in 5,408 edges of ``scan_clk``. ``kochab_gmd_x4.chains`` has the format of the released block's chain file.

One library for both blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-library`` reads the hand-off folders of both blocks (``build/handoff`` and ``build/x4/handoff``, built by ``make handoff`` and ``make x4-handoff``) as one chip library holds them. It reads each GDS file in KLayout and compares every cell name that both define by its shapes on every layer and its instances. It then reads both abstracts and all four timing models in one OpenROAD session and fails on a macro, timing library or timing cell name that both blocks define. Each GDS file is read into a layout of its own, because KLayout, reading a second file into a layout, adds to a cell of the same name or renames it, which would hide the clash.

On the views of both release 2.2 layouts, 340 cell names are found, of which 275 (the kit's cells and the SRAM outlines) are defined by both blocks and equal, and the macros, timing libraries and timing cells are all distinct. ``make check-library-damaged`` shows the check failing on a copy of the derivative's views under the old name (GDS and timing models as the final stage writes them, and the abstract's macro named ``kochab_gmd``), where both parts fail, and on the derivative's GDS with its via cells left unprefixed, where the GDS part fails on ``VIA_VIA56_2_2_66_58``. ``make ci`` runs ``make x4-check-handoff`` beside ``make check-handoff`` and then ``make check-library``.

Known limits
------------

- The SRAM views of the kit are typical only. Timing through the SRAMs is derated by 10% and their power is the specification's estimate per access.
- The kit has no sign-off DRC deck of its own, so sign-off runs the flow's deck on windows of the die and leaves the markers of rules that stock blocks break too unjudged (156 of 780 windows and 101,953 markers in 15 rules in sign-off 7).
- The kit's technology LEF has no antenna rules, so the abstract carries no antenna data.
- Both parasitic corners come from one set of extraction rules.
