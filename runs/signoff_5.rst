Sign-offs 4 and 5
=================

Both runs judged the layout built from commit 8adb6c2's RTL and flow (ports ``ing_first``, ``egr_first`` and ``scan_phase`` added), with six jobs and ``--record``.

Sign-off 4 (commit 528bb8a with the scan_clk-timed ``scan_phase`` delay) ended SIGNOFF FAIL on ``sdc`` alone::

  fail output_delay/func: scan_phase[0], scan_phase[1]: no [[timing.port]] gives output_ns

A first partial run before it had failed ``crossings``, because ``scan_phase`` was then timed against ``clk``. The port is now a false path in func and capture, as ``scan_out`` is.

Sign-off 5 (commit 8adb6c2) ended::

  SIGNOFF PASS kochab_gmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==============  ==============
Figure                 Sign-off 3      Sign-off 5
=====================  ==============  ==============
setup slack            +13.8 ps        +14.9 ps
hold slack             +8.7 ps         +7.1 ps
power, functional      89.8 mW         90.2 mW
drop VDD / VSS         1.39 / 1.35%    1.35 / 1.23%
placed cells           102,750         100,419
cell area              15,925 um2      15,686 um2
=====================  ==============  ==============

The shift workload's power and drop were not run on this layout.
