Hand-off views of the four-lane derivative
==========================================

``make x4-handoff`` built the derivative's views into ``build/x4/handoff`` from its layout of commit 4df86b9 (routed DEF sha256 9131c5ed2735), with the layout taken as built. ``make x4-check-handoff`` passed all nine read-backs, and ``make check-library`` passed with the released block's views of release 1.1 (routed DEF sha256 00bad772a4d5). Neither layout was rebuilt, and no ``.ci/run`` has run these targets yet.

A comparison of the two merged GDS files by cell content found one via cell that both layouts define with different shapes. The GDS merge names a cell after each via of the DEF, and the router's name does not depend on the block. ``make check-library-damaged`` shows the same fault on the derivative's GDS with its via cells unprefixed::

  cell VIA_VIA56_2_2_66_58 is defined differently in build/handoff/kochab_gmd.gds and build/library/damaged/vias/kochab_gmd_x4.gds

Its M6 shape is 0.180 um long in the released block and 0.138 um in the derivative. The derivative's hand-off copy therefore gives all 19 of its via cells the prefix ``kochab_gmd_x4_``. The released block's views are left as they were, so that they stay those of release 1.1.

The released block's views were built again from an empty ``build/handoff`` with the renaming changes in place. All 27 files (the views, the run-time copies of the sequential libraries and the reference tables) had the same sha256 as before. Only the logs differ.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Good views
     - Damaged copies
   * - ``make check-handoff``
     - nine read-backs pass
     - nine runs fail (``make check-handoff-damaged``)
   * - ``make x4-check-handoff``
     - nine read-backs pass, port slack equal to sign-off's in every mode and corner
     - nine runs fail (``make x4-check-handoff-damaged``)
   * - ``make check-library``
     - 339 cell names, 271 shared and equal, no macro, timing library or timing cell defined twice
     - three runs fail (``make check-library-damaged``)

Lines from the damaged runs of the derivative and of the library check::

  check-handoff-lef failed on the damaged module view, as it must:
    [ERROR STA-1398] kochab_gmd_x4 is not a verilog module.
  check-handoff-sdc-func failed on the damaged spef view, as it must:
    Error: readback_sdc.tcl, 20 kochab_gmd_x4_slow.spef does not name the design kochab_gmd_x4
  check-library-timing failed with build/library/damaged/unrenamed/kochab_gmd, as it must:
    macro kochab_gmd is defined 2 times, by build/handoff/kochab_gmd and build/library/damaged/unrenamed/kochab_gmd
    timing library kochab_gmd_slow is defined 2 times, by build/handoff/kochab_gmd and build/library/damaged/unrenamed/kochab_gmd

OpenSTA reads a SPEF whose design name differs from the netlist's without a message, so the constraint read-back now compares the name itself. The timing session reads each abstract into a library named after its block's folder, because OpenROAD names a LEF library after its file, and a second file of the same name is not read.
