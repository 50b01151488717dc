Flow gates and own checks on bad inputs
=======================================

The flow stops on the faults that CI must catch, and ``make check-clocks`` judges the clock tree by scan group. Each of these was run once on a bad input built from the layout of commit 8adb6c2 (the layout of sign-off 5, rebuilt unchanged), in a scratch folder outside ``build/``. The bad inputs were made by hand for this record and are not part of the repository. Every one stopped its stage or check with the message below.

==========================  ================================================  =====================================================================
Gate                        Bad input                                         Result
==========================  ================================================  =====================================================================
unconstrained endpoint      flow SDC without the four delays on the egress     placement stage stopped: ``the constraints leave gaps``, the report
                            outputs                                            lists 67 unconstrained endpoints
constraint matching         flow SDC with a false path from a port that does   floorplan stage stopped on the timer's warning that port ``ing_spare``
nothing                     not exist (``ing_spare``)                          is not found
unconnected supply          routed repair database with the VDD grid shapes    final stage stopped: ``1 unconnected supply pins ({grid of VDD})``,
                            and vias over one window bank removed (398)        the grid check reporting the bank's VDD pin cut off from the net
unrouted net                routed repair database with the wire of one        final stage stopped: ``1 unrouted nets (_022070_)``
                            signal net removed
router violation            routing stage with the detailed router stopped     routing stage stopped: ``4459 router violations``
                            after its first pass
negative slack              routed database repaired against a 600 ps clock    routed repair stopped after three rounds at -49.2 ps: ``signoff/pending
                                                                               lists no setup miss``
illegal macro               placed DEF with one bank turned by 90 degrees      ``make check-floorplan`` failed (recorded in the README)
``make check-clocks``,      final database with three delay cells ahead of     group 1 skew 297.7 ps at the slow corner and 148.5 ps at the fast
skew                        one leaf net of group 1 (16 registers)             corner, against 66.7 ps
``make check-clocks``,      final database with three delay cells after the    group means 275.3 ps apart at the slow corner and 131.1 ps at the
insertion delay             group 1 gate                                       fast corner, against 33.4 ps
``make check-clocks``,      final database with every cell east of 30% of      group 2 and 3 bands at 110.2% and 145.0% against 70%
band density                the width crowded into the east quarter
``make check-floorplan``,   placed DEF with the same crowding                  east end at 117.7% against 70%
region density
==========================  ================================================  =====================================================================

A supply pin that is merely disconnected from its net does not reach the final gate, because the final stage connects every cell's supply pins by name before it checks them. A first form of that limit, which held every band within 10 points of the whole core's density, failed on the real layout because the vector-store band keeps wide channels free around its strips (26.2% against 39.0%), and it was replaced by the upper limit in the specification, since a sparse band costs neither routing nor drop.

Checks added with sign-off 7
----------------------------

These ran on the layout and RTL of commit 1121c40. The damaged views are made by ``make check-handoff-damaged`` itself, and the other bad inputs were made by hand in scratch folders.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Check
     - Bad input
     - Result
   * - ``make warp-cases``
     - model with the previous generated filter table
     - zoom and both rotation blocks differ from the worked values, ``WARP CASES FAIL``
   * - ``make fifo-check``
     - a pop of the empty queue after reset (``+bad``)
     - ``gmd_small_fifo.sv:50: immediate assertion failed``, run exits 1
   * - ``make check-handoff``, abstract and pin table
     - abstract without ``scan_out[3]``
     - ``port scan_out[3] of the netlist has no pin in the abstract``, and the pin table differs
   * - ``make check-handoff``, timing model
     - slow model with ``egr_ready`` renamed
     - ``port egr_ready of the netlist has no pin in the model``, no setup or hold arc of ``clk`` on it
   * - ``make check-handoff``, constraints
     - func SDC with ``ing_valdi``
     - ``Warning 366: ... port 'ing_valdi' not found``
   * - ``make check-handoff``, layout
     - GDS with its outline moved 1 um east
     - ``bounding box (0,0;382.24,190.62) differs from the abstract's outline``
   * - bench run ``shift``, group clock edges
     - RTL with ``scan_clk`` inverted at the root mux
     - ``ing_ready changed to 0 in shift at 10207.738 ns, last scan_clk edge at 10206.488 ns with scan_phase 3``, BENCH FAIL in both simulators. Sign-off's mutant run catches the same mutant (number 28).

Check added after release 1.1
-----------------------------

This ran on the layout of release 1.1 (routed DEF sha256 00bad772a4d5), rebuilt from an empty build folder by ``make flow``. ``make check-handoff`` passed it with ``PASS: 352 delay tables, each fast table below the slow one at both ends (fast at most 0.68 of slow)``, and ``make check-handoff-damaged`` made the bad input.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Check
     - Bad input
     - Result
   * - ``make check-handoff``, timing model corners
     - fast model replaced by the slow model under the fast model's library name
     - ``egr_data[12] from clk (rising_edge, cell_rise): fast 543.48 to 726.55 ps, slow 543.48 to 726.55 ps`` and ``FAIL: 352 faults in 352 delay tables``
