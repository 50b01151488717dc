Kochab-GMD specification
========================

Kochab-GMD is the global-motion and skip-mode decision unit of one AV1 encoder pipeline. It fits a global motion model to the first-pass motion vectors of a frame, and for every 8x8 source block it builds the global-motion prediction and the skip prediction, scores both by SATD and writes a decision record for mode decision. The block is ``kochab_gmd``, one flat level in ASAP7 at 1.5 GHz. The ports and packet formats are in the interface document (Kochab-GMD interface), and this document gives the arithmetic and structure behind them.

Structure
---------

==========================  ======================  ====================================================
Unit                        Module                  Function
==========================  ======================  ====================================================
ingress                     ``gmd_ingress``         parser, skid buffer, routing of fills, vectors and blocks, ordering stalls
vector store                ``gmd_vector_store``    four 2048x39 macros, vector i in macro i mod 4 at address i / 4
fitter                      ``gmd_fitter``          accumulation, solver, quantizer, shear check, model choice
block setup                 ``gmd_block_setup``     warp and translational positions, frame clamp, window flags
windows                     ``gmd_window`` (x3)     eight 256x64 banks each, fill write port
fetch                       ``gmd_fetch``           row addresses, bank select, column rotate, edge replicate, broadcast
warp lanes                  ``gmd_warp_lane``       8-tap horizontal and vertical filters, one output column a job
prediction buffer           ``gmd_predict_buffer``  collects lane columns, compound average
SATD                        ``gmd_satd`` (x2)       8x8 Hadamard of source minus prediction
decision                    ``gmd_decide``          comparator, record format
egress                      ``gmd_egress``          record and parameter merge, output queue
source buffer               ``gmd_source_buffer``   two 8x8 source blocks
clock and reset             ``gmd_clock_control``,  root clock mux, scan group gates, phase counter,
                            ``gmd_reset_sync``      reset synchronizer and tree
==========================  ======================  ====================================================

The lane count is ``LANES`` in package ``kochab_pkg``, from 2 to 5. It is 2 unless the define ``GMD_LANES`` sets it, which only the four-lane derivative's design file does (Four-lane derivative below). SRAMs, clock gates, the clock mux and the synchronizer sit behind the wrappers ``gmd_sram_256x64``, ``gmd_sram_2048x39``, ``gmd_clock_gate``, ``gmd_clock_mux`` and ``gmd_sync``.

RTL freeze
----------

The RTL is frozen at commit 528bb8a, and the outline of the floorplan section follows from that netlist. A later RTL change must name its reason, which is a report, a review finding or a failing test. One change followed the freeze.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Reason
   * - 788889f
     - The lanes' filter ROMs hold AV1's ``Warped_Filters`` in place of a generated Lanczos table of the same layout.
     - A review finding: each lane must be AV1's separable 8-tap warp filter, and the generated table was not.

The change alters only the constants of the two ROMs in every lane. The synthesized netlist has 86,876 cells against the frozen netlist's 87,848, and the outline is kept.

Notation
--------

Integers are exact. ``a >> n`` is an arithmetic shift, so it rounds toward minus infinity, and ``a & m`` is taken on the two's complement value. ``round2(a, n)`` is ``(a + 2^(n-1)) >> n``. ``div(a, b)`` for b > 0 rounds half away from zero: ``sign(a) * ((2|a| + b) // (2b))``, with ``//`` the floor of a non-negative quotient. ``bitlen(a)`` of a ≥ 0 is the number of bits of a, and zero for a = 0. ``clamp(a, lo, hi)`` limits a to [lo, hi].

Block schedule
--------------

A block is split into 24 jobs: three predictions (global motion, first skip reference, second skip reference) times eight output columns. In a round every lane runs one job over the 15 rows of its footprint, one row a cycle, and one cycle sets up the next job. A round takes 16 cycles (15 at five lanes), and a block takes ceil(24 / ``LANES``) rounds.

======  ===================  =================  ==============  =======================
Lanes   Rounds a block       Block interval     Latency bound   Stream carried
======  ===================  =================  ==============  =======================
2       12                   192 cycles         216 cycles      3840x2160 at 60 frames
3       8                    128 cycles         152 cycles      3840x2160 at 90 frames
4       6                    96 cycles          120 cycles      3840x2160 at 120 frames
5       5                    75 cycles          100 cycles      3840x2160 at 120 frames
======  ===================  =================  ==============  =======================

The latency bound is 384 / ``LANES`` + 24 cycles from the acceptance of the fourth payload beat of a SOURCE packet to the cycle in which its record is valid at the egress port, with the egress queue empty and ``egr_ready`` high. A frame of 3840x2160 has 129,600 blocks, so 120 frames a second need one block every 96.4 cycles and 60 frames one every 192.9 cycles. The design is built with two lanes, because the lane count is set by size (see Size below). It therefore carries one 3840x2160 stream at 60 frames a second, with a block interval of 192 cycles and a latency bound of 216 cycles.

Size
----

The block was first planned at about 85,000 placed cells with four lanes, from estimates of each unit. Measured, the block is about 100,000 placed cells at two lanes, and each lane adds about 7,300 synthesized cells (the lane trial in ``runs/lanes_trial.rst``: 86,044, 93,496 and 100,612 cells at two, three and four lanes). Two lanes are the count nearest the first plan, so ``LANES`` is 2. The placed count adds the clock tree, hold buffers and repair buffers to the synthesized count: sign-off 7 placed 102,070 cells from 86,876 synthesized.

The table compares the first estimates with each unit synthesized alone under the block's clock (``tools/unit_cells.sh``, run on the RTL of commit 788889f). A unit synthesized alone keeps logic that the whole block shares or removes across its boundaries, so the units add up to 101,149 cells against 86,876 for the block.

==================  ===============  ==================
Unit                First estimate   Synthesized alone
==================  ===============  ==================
fitter              12,000           23,187
SATD (each of 2)    4,500            11,262
fetch               7,000            8,784
block setup         2,000            5,722
source buffer       2,500            4,737
window (each of 3)  500              2,511
prediction buffer   4,500            4,836
ingress             4,000            4,352
egress              2,000            2,555
warp lane (each)    9,500            7,947
decision            1,000            942
clock and reset     200              29
==================  ===============  ==================

The fitter, the two SATD units, the block setup, the source buffer and the windows came out well above their estimates, and the warp lanes below theirs.

Reference windows
-----------------

Window k (0 for global motion, 1 and 2 for the two skip references) holds 128x128 pixels in toroidal order: the pixel at frame column x and row y sits at window position (x mod 128, y mod 128). Position (p, r) lies in word column w = p / 8 of row r. Word w of row r is stored in bank (w + r) mod 8 at address 2r + w / 8, pixel p mod 8 in bits [8n+7:8n] with n = p mod 8. A 15-pixel row segment covers three consecutive words in three different banks, and the busy banks move by one bank a cycle as the row advances. Fill writes use a bank in a cycle in which the fetch does not read it.

Block setup
-----------

Block (``bx``, ``by``) has its top-left pixel at x = 8 ``bx``, y = 8 ``by``. Each of its three predictions is described by an integer position (ix4, iy4), a fractional position (sx4, sy4) in 1/65536 pixel and four shear terms (alpha, beta, gamma, delta).

For the global-motion prediction, with the current model ``mat0`` to ``mat5``:

.. code-block:: text

   dstx = mat2 * (x + 4) + mat3 * (y + 4) + mat0
   dsty = mat4 * (x + 4) + mat5 * (y + 4) + mat1
   ix4 = dstx >> 16,  sx4 = dstx & 65535
   iy4 = dsty >> 16,  sy4 = dsty & 65535

and alpha, beta, gamma and delta are those of the current model (see Shear check). For skip prediction k (1 or 2), with vector (``mvkx``, ``mvky``):

.. code-block:: text

   ix4 = x + 4 + (mvkx >> 3),  sx4 = (mvkx & 7) << 13
   iy4 = y + 4 + (mvky >> 3),  sy4 = (mvky & 7) << 13
   alpha = beta = gamma = delta = 0

The footprint of a prediction is columns ix4 - 7 to ix4 + 7 and rows iy4 - 7 to iy4 + 7, each clamped to the frame by ``clampx(c) = clamp(c, 0, frame_width - 1)`` and ``clampy(r) = clamp(r, 0, frame_height - 1)``. Prediction k is flagged (``outsidek``) when a clamped column lies outside ``x0`` to ``x0`` + 127 or a clamped row outside ``y0`` to ``y0`` + 127 of window k's declared region. A flagged prediction is still computed, from whatever the window holds, and the block is never stalled for it.

Warp filter
-----------

Every prediction is made by the block warp process of the AV1 Bitstream and Decoding Process Specification (section 7.11.3.5, Block warp process) for an 8x8 luma block at 8-bit depth, with ``ref(c, r)`` the pixel of window k at (c mod 128, r mod 128):

.. code-block:: text

   for i1 in -7..7, i2 in -4..3:
       sx = sx4 + alpha * i2 + beta * i1
       offs = round2(sx, 10) + 64
       s = sum over i3 in 0..7 of F[offs][i3] * ref(clampx(ix4 + i2 - 3 + i3), clampy(iy4 + i1))
       h[i1 + 7][i2 + 4] = round2(s, 3)

   for i1 in -4..3, i2 in -4..3:
       sy = sy4 + gamma * i2 + delta * i1
       offs = round2(sy, 10) + 64
       s = sum over i3 in 0..7 of F[offs][i3] * h[i1 + i3 + 4][i2 + 4]
       pred[i1 + 4][i2 + 4] = clamp(round2(s, 11), 0, 255)

Row index first, column second. The shear limits of a valid model keep offs within 0 to 192. One lane job is one column i2 of one prediction: fifteen horizontal sums, one per footprint row, then eight vertical sums.

F is the ``Warped_Filters`` table of the AV1 Bitstream and Decoding Process Specification (section 7.11.3.5, Block warp process), 193 phases of eight signed 8-bit taps, each phase summing to 128. Its values are typed into ``scripts/warp_filter.py``, which generates the two ROMs of every lane (``rtl/gmd_warp_filter_rom.sv``) and serves the model. ``tests/warp_cases.py`` checks the model's warp against three cases worked through that section (a translation, a zoom and a rotation whose horizontal phases reach rows 2 and 186).

Skip prediction, SATD and decision
----------------------------------

The skip prediction is the rounded mean of the two skip references, ``(p1 + p2 + 1) >> 1`` for each pixel. For a prediction P and the source block S, with D = S - P and H the 8x8 Hadamard matrix of entries +1 and -1 (any row order), the score is ``satd = (sum of |H D H^T| + 2) >> 2``, at most 32,640. A flagged candidate scores 16'hFFFF. The decision rule and record fields are given in the interface document.

Fitter
------

Vector i of a frame lies in column c = i mod ``cols`` and row r = i / ``cols`` of the 32x32 grid, where ``cols`` = (``frame_width`` + 31) / 32 and ``rows`` = (``frame_height`` + 31) / 32. Its pixel position is (32c + 16, 32r + 16), its centred grid coordinates are X = 2c + 1 - ``cols`` and Y = 2r + 1 - ``rows`` (units of 16 pixels), and its displacement (u, v) = (``mvx``, ``mvy``) is in 1/8 pixel. The grid centre is (cx, cy) = (16 ``cols``, 16 ``rows``). A vector is valid unless ``mvx`` = 16'h8000. The fit covers vectors 0 to min(``cols`` x ``rows``, 8192) - 1.

The fitter makes three passes over the vectors, one vector a cycle, and keeps one set of sums for each model (AFFINE and ROTZOOM):

.. code-block:: text

   N, SX, SY, SXX, SXY, SYY, SU, SV, SXU, SYU, SXV, SYV

the count of included vectors and the sums of X, Y, X*X, X*Y, Y*Y, u, v, X*u, Y*u, X*v and Y*v over them. In pass 1 every valid vector is included in both sets. In pass 2 (pass 3) a valid vector is included in a set when the residual of that set's model from the previous pass is at most ``threshold2`` (``threshold3``):

.. code-block:: text

   x = 32c + 16,  y = 32r + 16
   dx = (mat2 - 65536) * x + mat3 * y + mat0
   dy = mat4 * x + (mat5 - 65536) * y + mat1
   included when |8192 u - dx| + |8192 v - dy| <= 8192 * threshold

where mat0 to mat5 are that model's quantized parameters from the previous pass. A set whose model was not solved in the previous pass includes every valid vector.

After each pass both models are solved from their sums. The centred moments are

.. code-block:: text

   CXX = N*SXX - SX*SX    CXY = N*SXY - SX*SY    CYY = N*SYY - SY*SY
   CXU = N*SXU - SX*SU    CYU = N*SYU - SY*SU
   CXV = N*SXV - SX*SV    CYV = N*SYV - SY*SV

and ``quot(a, d, e)`` = clamp(div(n, d), -2^20, 2^20) with n = a * 2^e for e ≥ 0 and n = a >> -e for e < 0. The gradients come out in units of 1/65536.

AFFINE, solved when N ≥ 3 and D > 0:

.. code-block:: text

   k = max(0, bitlen(max(|CXX|, |CXY|, |CYY|)) - 24)
   m = max(0, bitlen(max(|CXU|, |CYU|, |CXV|, |CYV|)) - 24)
   cxx = CXX >> k,  cxy = CXY >> k,  cyy = CYY >> k
   cxu = CXU >> m,  cyu = CYU >> m,  cxv = CXV >> m,  cyv = CYV >> m
   D = cxx*cyy - cxy*cxy,  e = 9 + m - k
   g2 = quot(cxu*cyy - cyu*cxy, D, e)
   g3 = quot(cyu*cxx - cxu*cxy, D, e)
   g4 = quot(cxv*cyy - cyv*cxy, D, e)
   g5 = quot(cyv*cxx - cxv*cxy, D, e)

ROTZOOM, solved when N ≥ 2 and s > 0:

.. code-block:: text

   S = CXX + CYY,  A = CXU + CYV,  B = CYU - CXV
   k = max(0, bitlen(S) - 24),  m = max(0, bitlen(max(|A|, |B|)) - 24)
   s = S >> k,  e = 9 + m - k
   g2 = quot(A >> m, s, e),  g3 = quot(B >> m, s, e)
   g4 = -g3,  g5 = g2

The gradients are quantized to the AV1 global motion precision (GM_ALPHA_PREC_BITS of 15 and GM_ABS_ALPHA_BITS of 12, AV1 Bitstream and Decoding Process Specification, section 5.9.25, Global param syntax): ``q(g) = 2 * clamp(div(g, 2), -4096, 4096)``, giving

.. code-block:: text

   mat2 = 65536 + q(g2),  mat3 = q(g3),  mat4 = q(g4),  mat5 = 65536 + q(g5)

For ROTZOOM, mat4 = -mat3 and mat5 = mat2 then hold exactly. The translations are taken at the frame origin from the mean displacement:

.. code-block:: text

   tx = div(8192*SU - 16*((mat2 - 65536)*SX + mat3*SY), N)
   ty = div(8192*SV - 16*(mat4*SX + (mat5 - 65536)*SY), N)
   mat0 = 1024 * clamp(div(tx - (mat2 - 65536)*cx - mat3*cy, 1024), -4096, 4096)
   mat1 = 1024 * clamp(div(ty - mat4*cx - (mat5 - 65536)*cy, 1024), -4096, 4096)

which is the translation precision of GM_TRANS_PREC_BITS of 6 and GM_ABS_TRANS_BITS of 12 (same section).

Shear check
~~~~~~~~~~~

A solved model passes the shear check when the setup shear process of the AV1 Bitstream and Decoding Process Specification (section 7.11.3.6, Setup shear process) sets warpValid. That process also gives alpha, beta, gamma and delta, each reduced to a multiple of 64, which the block setup uses for the chosen model. Its divisor table has 257 entries, Div_Lut[i] is the nearest integer to 2^22 / (256 + i), which reproduces the table of the AV1 Bitstream and Decoding Process Specification (section 7.11.3.7, Resolve divisor process).

Model choice
~~~~~~~~~~~~

After pass 3 a model is valid when its model from pass 2 was solved, so that the residual gate chose its pass 3 set, and its model from pass 3 was solved and passes the shear check. A set that took every valid vector because its model from pass 2 was not solved therefore gives no valid model, whatever its count. With N_A and N_R the counts of the last AFFINE and ROTZOOM passes, the ROTZOOM model is chosen when it is valid and either the AFFINE model is not valid or 16 N_R ≥ 15 N_A. Otherwise the AFFINE model is chosen when it is valid. Otherwise the identity (0, 0, 65536, 0, 0, 65536, all shear terms zero) is chosen. The choice becomes the current model and leaves in the parameter packet.

Widths
~~~~~~

Every value of the fit is held without loss at the largest frame. A frame is at most 4088 pixels a side, which gives at most 128 columns and rows of vectors and keeps X and Y within -127 to 127. A displacement component lies in -32768 to 32767, and a pass includes at most 8192 vectors. The bounds below follow from these three limits.

Each model keeps its own count and eleven sums, and all of them are cleared at the start of every pass. An accumulator is split into 12-bit parts (two for N, SX and SY, three for SXX, SXY, SYY, SU and SV, four for SXU, SYU, SXV and SYV), and each part adds the carry of the part below one cycle later. A sum is therefore complete at most three cycles after its last addition. The fitter waits eight cycles after the sweep before it starts the solver, which covers the four-cycle product and gate pipeline and the three carry cycles.

==================  =====  ======  ======================================
Quantity            Width  Signed  Bound that sets it
==================  =====  ======  ======================================
X, Y                8      yes     at most 127 in magnitude
u, v                16     yes     -32768 to 32767, the vector format
X*X, X*Y, Y*Y       16     yes     127^2 = 16,129 < 2^14
X*u, Y*u, X*v, Y*v  24     yes     127 x 32,768 = 4,161,536 < 2^22
N                   15     yes     8192 = 2^13
SX, SY              21     yes     8192 x 127 = 1,040,384 < 2^20
SXX, SXY, SYY       29     yes     8192 x 16,129 = 132,128,768 < 2^27
SU, SV              30     yes     8192 x 32,768 = 2^28
SXU, SYU, SXV, SYV  37     yes     8192 x 4,161,536 < 2^35
==================  =====  ======  ======================================

The residual gate divides both sides of its test by 32. The model displacement at (32c + 16, 32r + 16) is a multiple of 32 because the quantized gradients are even, and the gate tests ``|256 u - dx/32| + |256 v - dy/32| <= 256 * threshold``. Along a row it adds mat2 - 65536 to dx/32 and mat4 to dy/32 at each vector, and at the start of a row it adds mat3 and mat5 - 65536 to the values at the start of the previous row. It needs no multiplier.

================================  =====  ======  =====================================
Quantity                          Width  Signed  Bound that sets it
================================  =====  ======  =====================================
dx/32, dy/32                      24     yes     2 x 8192 x 127.5 + 32 x 4096 < 2^22
256 u - dx/32, 256 v - dy/32      25     yes     2^23 + 2^22 < 2^24
sum of the two magnitudes         26     no      below 2^25
256 x threshold + 1               21     no      256 x 4095 + 1 < 2^20
================================  =====  ======  =====================================

The solver runs a fixed sequence of steps for each model on ten 52-bit registers, an adder, a multiplier and a divider. The sums enter it sign-extended to 52 bits. The multiplier takes a 40-bit signed multiplicand and a 26-bit signed multiplier and keeps the low 52 bits of the product. No product in the sequence exceeds 2^48 in magnitude. Every multiplicand fits 40 bits and every multiplier 26 bits, so no product is truncated. The adder, the multiplier and the divider each split their carry chain into two halves and take two cycles a step, which changes no result. The shifts k and m bring the moments of a solve to at most 2^24 in magnitude, which keeps them within the multiplier port and D below 2^48.

========================================  ==================  ======  ============================================
Quantity                                  Width               Signed  Bound that sets it
========================================  ==================  ======  ============================================
``N*SXX``, ``SX*SX`` and the like         52                  yes     2^40, or 2^48 for the products with u or v
CXX, CXY, CYY                             52                  yes     N^2 x 127^2 < 2^40, which makes k at most 16
CXU, CYU, CXV, CYV                        52                  yes     N^2 x 127 x 32,768 < 2^48, m at most 24
S                                         52                  yes     below 2^41, k at most 17
A, B                                      52                  yes     below 2^49, m at most 25
cxx to cyv, s, ``A >> m``, ``B >> m``     52                  yes     -2^24 to 2^24 - 1, set by k and m
D                                         52, 49 at the port  yes     0 < D < 2^48, from cxx and cyy below 2^24
AFFINE numerators                         52                  yes     below 2^49 in magnitude
e                                         7                   yes     -8 to 34, from k and m
========================================  ==================  ======  ============================================

The divider takes a non-negative numerator n, a positive divisor d and a scale z. It forms the 32-bit quotient ``Q = (n * 2^z) // d`` by restoring division, one bit a step, and returns ``(Q + 1) >> 1``, which is ``n * 2^(z-1) / d`` rounded half up. The solver divides magnitudes and applies the sign afterwards, which gives the rounding of ``div``. For ``quot`` the numerator is ``|a|`` with z = e + 1 when e ≥ 0, and ``|a >> -e|`` with z = 1 when e < 0. A result of 2^31 or more sets an overflow flag, and ``quot`` then gives the limit 2^20, as it does for any result above 2^20. The translations divide by N with z = 1, and each Div_Lut entry is computed when it is needed by dividing 2^22 by 256 + i with z = 1. Neither comes near the flag.

===================  =====  ======  ======================================
Quantity             Width  Signed  Bound that sets it
===================  =====  ======  ======================================
numerator n          52     no      below 2^49, the largest AFFINE numerator
divisor d            49     no      below 2^48, the largest D
scale z              6      no      at most 35, from e
raw quotient Q       32     no      larger quotients set the overflow flag
result               31     no      half the raw quotient, rounded
===================  =====  ======  ======================================

The quantizer works on magnitudes with the sign kept aside. The translation terms are formed in the 52-bit registers, where tx and ty stay below 2^29 in magnitude (8192 x 32,768 + 16 x 2 x 8192 x 127 before the division by N).

========================================  =====  ======  ==================================================
Quantity                                  Width  Signed  Bound that sets it
========================================  =====  ======  ==================================================
magnitude of a ``quot`` result            21     no      limited to 2^20
magnitude of ``div(g, 2)``                13     no      limited to 4096
mat2 - 65536, mat3, mat4, mat5 - 65536    15     yes     -8192 to 8192
mat2, mat5                                17     no      57,344 to 73,728
magnitude of ``div(t, 1024)``             13     no      limited to 4096
mat0 / 1024, mat1 / 1024                  14     yes     -4096 to 4096
mat0, mat1                                24     yes     -2^22 to 2^22, sign-extended to 32 bits at the ports
========================================  =====  ======  ==================================================

Vector store
------------

VECTORS beat k writes one 39-bit word ``{7'b0, mvy, mvx}`` into each of the four macros at address ``start`` / 4 + k. The fitter reads vector i from macro i mod 4 at address i / 4.

Clocks and reset
----------------

Every register is clocked through ``clk`` or ``scan_clk`` at a root clock mux (select ``scan_mode`` and ``scan_en``), then one of four group gates, then the functional clock gates. Group gate g is enabled outside shift and, in shift, when a two-bit phase counter on ``scan_clk`` equals g. The counter is cleared asynchronously while ``scan_en`` is low, because ``scan_clk`` may be stopped then and a synchronous clear would never act, so a counter that powers up at another value would shift the groups one or more edges late. Group g therefore shifts on ``scan_clk`` edges 4n + g, at 100 MHz, a quarter of a group period after group g - 1. Scan stitching clocks each register by the group of its placement band, four bands of equal register count from west to east, except the registers at the stream ports. Those that take ``ing_*`` or drive ``ing_ready`` stay in group 0 and those at ``egr_*`` in group 3, the groups of their units in the RTL, because the shift constraints time each port against that group. The counter leaves the block as ``scan_phase``, the phase of the divided group clocks at the boundary, for the test controller. Its two flops sit behind the wrapper ``gmd_clear_flop`` and are not scanned. They and the spare flip-flops are the only registers with an asynchronous pin: Functional clock gates take ``scan_mode`` as their test enable, so they are open in shift and capture. ``scan_en`` is left free in the flow's constraints, so placement repair gives it a buffer tree for slew and hold repair lengthens its branches. On the layout of sign-off 6 it reaches the scan flops' SE pins through 1,169 buffers and inverters in up to 27 levels.

.. list-table::
   :header-rows: 1

   * - Registers
     - Asynchronous pins
     - Use
   * - ``u_clock_control.g_phase[0]`` and ``[1]`` (``gmd_clear_flop``)
     - clear, from ``scan_en`` low
     - shift phase counter
   * - ``spare_<island>_dff_0`` and ``_1`` of each island (64 a block)
     - set and reset, both tied inactive
     - spare registers for metal-only changes (Spare cells)

``rst_n`` is synchronized by two flip-flops and then drives a registered tree. Every other register uses a synchronous reset, and only control registers are reset. ``gmd_clock_gate`` ORs its reset into its enable so that the reset reaches the registers behind a closed gate. The port registers take reset from an earlier stage of the tree and keep it until the logic behind them has left reset, as the interface document states.

Floorplan
---------

The outline follows from the synthesized cell area and the macro outlines at a starting utilization of 62%, counting cells, taps and macros over the core. With 13,259 um2 of cells (the synthesis of the two-lane netlist) and 30,402 um2 of macro outlines (24 banks of 16.72 x 42 um and four strips of 20.33 x 166.6 um), and taps taking 0.4% of the rows, the core is 376.92 x 188.46 um, a 2:1 rectangle with its long axis west to east, and the die is 381.24 x 190.62 um. ``flow/floorplan.tcl`` derives both from the cell area that it is given, which is held at the frozen netlist's 13,259 um2, so a later netlist does not move the outline.

====================  ======================================================================
Region                Content
====================  ======================================================================
west edge             a column of 8.64 um for the port registers of the ingress
west end              the four vector-store strips, upright and mirrored so that their pins face east, 5.4 um apart
north and south rows  the 24 window banks, four north and four south for each window, in facing pairs around pin channels of 5.4 um
middle band           ingress, fitter, block setup, fetch rotates at the channel mouths, lanes
east end              prediction buffer, SATD, decision and egress beside the egress pins
====================  ======================================================================

The strips are written only by the ingress and read only by the fitter, so the wide fetch buses never cross them. The rows of the pin channels are left empty, and a soft blockage of 4.32 um keeps the placer from filling each channel mouth, where the 64-bit read buses of a pair fan out. Ports sit on M4 and M6 on their edges, with ``clk`` and ``scan_clk`` in the middle of the west edge. Signals use M2 to M7 and clocks M4 to M7, and M8 and M9 carry only power. The kit's technology LEF states no antenna rules, so the router's antenna check after detailed routing has nothing to report and no diodes are inserted, and sign-off's antenna check is not applicable.

Power grid
----------

The bumps form a checkerboard of VDD and VSS on a 50 um pitch, eight columns by four rows centred on the die, so each rail has one bump for every 5,000 um2. A single feed point per bump would drop about 4% at the expected power density, so each bump lands on a 16 um pad over two M9 straps of its own rail, and the grid is fed at every point of those straps under the pad, one a micron (544 points a rail).

=====  ==================================  ========================================
Layer  Straps                              Purpose
=====  ==================================  ========================================
M1/M2  follow-pins on every row            cell rails
M5     0.12 um at a 5.4 um pitch           rails to the upper grid, macro pins
M6     0.288 um at a 5.4 um pitch          vertical distribution
M7     0.544 um at a 10.8 um pitch         horizontal distribution
M8     1.6 um pairs at a 12.5 um pitch     spreading between bump columns
M9     two 1.6 um pairs under each column  feed from the bump pads
=====  ==================================  ========================================

Over each bank and strip a denser M5 grid (2.7 um pitch) joins the macro's M4 supply pins. The vias from M6 to M7 and from M8 to M9 are drawn at cut pitches of 0.078 um and 0.114 um, because the default arrays break the kit's via spacing rules. The static drop limit of 3% at 1.25 times the power is 2.4% at the simulated power, for both the functional workload and the shift run.

Power workloads
---------------

Power and static drop are judged on two runs of the testbench, each inside a window that the run marks with ``FIGURE`` lines and that the power files name as ``from_ns`` and ``to_ns``.

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench run
     - Window
     - Length (sign-off 8 bench)
   * - functional
     - ``test=workload``
     - from the first to the last measured block (``workload_window_start_ns``, ``workload_window_end_ns``)
     - 320 blocks in 61,248 cycles, 40.85 us
   * - shift
     - ``test=shift``
     - from the end of the first chain load to 4,804 ``scan_clk`` periods later (``shift_window_start_ns``, ``shift_window_end_ns``)
     - 4,804 shifts, 12.01 us

The functional window is the block phase at the full rate, with egress never held. Configuration, the vector load, the three fit passes and the first reference fill lie before it. In the shift window ``clk`` is stopped, ``scan_mode`` and ``scan_en`` are high, and all 16 chains shift random data at 400 MHz, the four groups in turn. It opens once 4,796 ``scan_clk`` periods have passed, which is 1,199 shifts of every chain, the length of the longest, so every scan flop toggles at random fill throughout the window. The bench takes the longest chain from the lane count, as ceil(F / 16) for F = 16 x 1,199 + 1,222 x (``LANES`` - 2) scan flops, because 1,222 scan flops come with each further lane (1,352 at four lanes). The port checks of the shift run come after the window.

The kit's SRAM views carry placeholder energy tables, which sign-off's views leave out, so each macro's power is added as a fixed figure for its kind. That figure is the estimate at one access a cycle (3.5 mW for a 256x64 bank, 5 mW for a 2048x39 strip) times the access rate of the busiest instance of the kind inside the window. ``make sram-rates`` counts every macro's reads and writes in the simulator, with a counter bound to each macro model, and ``make power-sources`` writes both power files from the busiest rates. The counter also asserts that no macro is enabled on any of its clock edges in the shift window, and ``make sram-rates-damaged`` shows that assertion firing when the banks' enables are not gated in shift. ``make scan-shift`` checks the same on the final netlist while the chains are flushed.

.. list-table::
   :header-rows: 1

   * - Kind
     - Workload
     - Busiest instance
     - Accesses a cycle
     - Power a macro
   * - 256x64 bank (24)
     - functional
     - window 0, bank 1: 21,588 reads and 269 writes in 61,248 cycles
     - 0.3569
     - 1.249 mW
   * - 2048x39 strip (4)
     - functional
     - none accessed
     - 0
     - 0
   * - both kinds
     - shift
     - none accessed (1,201 clock edges each)
     - 0
     - 0

The rates are those of ``make sram-rates`` on the sign-off 8 bench. Every bank is read in about a third of the block phase's cycles, so the banks draw 30.0 mW together. The strips are written while the vectors load and read by the fit passes, both ahead of the functional window, and are idle in the block phase.

Clock tree
----------

``clk`` and ``scan_clk`` enter in the middle of the west edge and meet at the root mux, from which the four group gates and then the functional gates feed their registers. The tree is built with BUFx8 to BUFx16f cells of the LVT flavour and a skew bound of 30 ps, with its wires estimated on M5. The tree builder routes its trunk, the 33 nets from the two clock pins through the root mux to the outputs of the group gates, under a non-default rule of double spacing on M1 to M7, and the leaf nets under the default rule. On the released block's layout of release 2.2 (commit a6f29d5) the mean latency from the ``clk`` pin to each group's registers is 443.1 to 449.5 ps at the slow corner and 272.7 to 278.6 ps at the fast corner, and the registers of one group spread by 6.5 to 16.2 ps at the slow corner and 6.4 to 15.9 ps at the fast one (``make check-clocks`` in its release run).

The SRAMs take their clock from a distribution of their own, described under Macro clock below. After the port registers are placed on it, the tree is evened out (``clock_tree_evening``), which the derivative needed on its first routed pass (Four-lane derivative).

The port budgets count from the mean clock arrival at the registers, and a register at a port must lie within 5% of the period of that mean. The ingress column at the west edge sits at the far end of its group's tree, so after the tree the port registers more than 12 ps off the mean are regrouped in clusters of up to 16, each with a buffer of its own fed from the tree net whose arrival brings the cluster nearest the mean.

Each group's tree is held to its own bounds, because the groups shift a quarter of a group period apart and launch into each other only through the chains' stitches and the functional paths. Inside a group the registers' clock arrivals may spread by at most 10% of the ``clk`` period (66.7 ps) at either corner, and the mean arrivals of the four groups may differ by at most 5% of the period (33.4 ps), the same window as the port registers, since the port budgets count from one mean over all groups. The SRAM clock pins are left out of both figures. The band of each group may hold cells at a density of at most 70% outside the macros, which is the placement's 60% target density plus the 10 points that the tree and timing repair may add. ``make check-clocks`` measures all three on the routed layout.

Macro clock
~~~~~~~~~~~

The macros of each block take their group's gated clock (group 1 for the 24 banks, group 0 for the four strips) through a distribution of their own. ``flow/macro_clock.tcl`` finds the macros by query after the tree is built and evened. Each macro gets a BUFx12f leaf at the core end of its pin channel, because the clock pins lie at the far end of the 42 um channels with no rows beside them, and each row of leaves gets a BUFx16f row buffer at its middle. A BUFx16f root beside the group gate drives the row buffers, so that their wires load neither the gate nor the registers' tree. The root takes the tree net of its group whose arrival, with the distribution's own delay, lands nearest the flow's planned arrival (``macro_clock_offset``, 80 ps ahead of the register mean at SS). In both blocks that is the group gate's output, the earliest clock of the group. Until release 2.0 the released block clocked its banks through tap wires of 45 to 105 ps from the tree, which set them late and spread them by 55 ps.

The derivative's plan of release 2.0 put every bank 51.6 to 55 ps ahead of its registers at FF, so that the banks' 50 ps input hold would be met without hold buffers. That window was nearly empty under the setup bar, and no tap reaches it: the distribution's own delay from the group gate is about as long as the registers' tree, because the bank rows span 220 um, and group gates beside the root mux clocked the banks 45 ps later still. The plan is therefore restated for each block from timing of its own layout, macro by macro:

- The late edge is how far ahead of its present arrival a macro's clock must be, at FF, for its worst input (write data, address, write enable or chip enable) to keep the 5 ps hold margin and the 0.5 ps allowance without the delay of the hold buffers on that input's path.
- The early edge is how far ahead its clock may be, at SS, before its tightest input misses the block's setup bar (+11.1 ps for the released block, +10.5 ps for the derivative), given without and with the hold buffers' delay.
- The window runs from the late edge, scaled to SS by the macro's own clock path ratio of SS to FF delay (1.53 to 1.56), to the early edge without hold buffers, or it is empty.
- The arrival kept is the present one, with the count of hold buffers on the macro's inputs and the hold slack that they leave at FF, or "inside" where it lies in the window without them.

A macro's own window, where it is open, cannot be reached by its own leaf, because one root serves every macro of a group and its tap is already the group gate. Every macro therefore keeps its present arrival, the banks within 15.0 ps of each other at SS and 15.1 ps at FF in the released block and within 16.2 and 16.0 ps in the derivative. The strips keep their arrivals too. Three of the released block's four lie inside their windows without hold buffers and the fourth has 13, while the derivative's strips carry 65 hold buffers on their inputs. The banks' input hold is met by hold buffers, 879 of them in the released block and 1,001 in the derivative, which is a known cost. A register beside each bank, an RTL change that release 2.2 does not make, would shorten the write paths enough to clock the banks early and remove them.

.. list-table::
   :header-rows: 1

   * - Figure, layouts of release 2.2
     - Released block
     - Derivative
   * - banks' clock arrival, SS and FF
     - 435.5 to 450.5 ps, 274.8 to 289.9 ps
     - 418.6 to 434.8 ps, 266.5 to 282.5 ps
   * - banks ahead of the register mean, SS and FF
     - -1.0 to +14.0 ps, -13.5 to +1.6 ps
     - +3.5 to +19.8 ps, -11.8 to +4.2 ps
   * - banks' common window at FF, ahead of the register mean
     - +40.7 to +44.1 ps
     - empty by 5.7 ps
   * - banks with an empty window of their own
     - none
     - none
   * - strips ahead of the register mean, SS and FF
     - +44.3 to +47.1 ps, +18.0 to +20.7 ps
     - +29.0 to +30.8 ps, +8.9 to +10.7 ps
   * - hold buffers on the banks' inputs
     - 879
     - 1,001

Each macro's figures follow, from ``make trace-clocks`` and ``make x4-trace-clocks`` in the release runs of release 2.2 (commits a6f29d5 and b55ab88), whose parasitics the flow extracts as sign-off does.

.. include:: macro_windows.rst

.. include:: macro_windows_x4.rst

Hold recovery
-------------

Both blocks repair hold at the tree stage with no margin, on the flow's constraints, in which ``scan_en`` is free, and at the routed repair with 5 ps. A hold stage then works on the routed layout (``flow/hold_trim.tcl`` and ``flow/hold_repair.tcl``, checkpoint ``build/flow/hold``):

1. Six sessions, one for each mode (func, capture, shift) and corner, time every pin that a string of hold buffers drives, through that pin, on the routed parasitics and that mode's own sign-off constraints, and take the hold buffers' share of each path's delay.
2. A string of hold buffers is removed where every pin at its ends keeps its margin in every mode and at both corners without it. A string goes as a whole or not at all, because a hold buffer left alone would then drive the load of a removed one. The nets on both sides lose their wires and are routed again.
3. Each mode in turn is timed in its own constraints. The resizer repairs slew and then setup to 15 ps (``hold_setup_target``), because the trim hands the loads of removed strings back to their drivers and cost 10 to 16 ps of setup on the first layouts with spare cells. Where a path still misses that target, the hold buffers in the single-load chain in front of its endpoint are taken out one at a time, slowest first, while the endpoint keeps its hold target and a 5 ps cushion at FF for the other modes.
4. Every endpoint under its hold target then gets a BUFx2 of its own in front of its pin, placed at the pin, for up to three rounds, each routed and extracted again. A pin is repaired only if its setup slack at SS exceeds the delay that a BUFx2 takes in this layout plus the block's setup bar. That delay is the 90th percentile of the single-load BUFx2 cells already in the layout that drive a pin of the same kind (macro input or register), about 76 to 80 ps at SS, and a pin without the room is listed in ``build/reports/hold_MODE_no_room.txt``. The stage fails on negative slack or a router violation.

The margin is 5 ps (``hold_keep_margin``), the release's hold bar. The variation itself is in the constraints, which hold 8 ps of hold uncertainty and 5% early and late derates on cells and wires (10% on the macros). Every hold repair, at the tree stage and at the routed repair as well as in the hold stage, raises the hold uncertainty at the macros' clock pins by the macro allowance, so that the macros' inputs are repaired to their own target.

The routed parasitics come from the open extractor that sign-off runs, on a DEF written by the flow (``flow/extract.tcl``). Until release 2.0 the flow extracted with the layout tool's own extractor, from the same rules file and via resistances, which gave about 8% more ground capacitance on M2 to M4 and less on the clock trunks of M6 and M7, so sign-off read hold up to 7.6 ps lower at the derivative's macro inputs and 3.1 ps lower elsewhere, and the flow carried allowances of 8 ps and 3.5 ps. The two extractions now agree line for line, and the flow's and sign-off's timers still differ by up to 0.22 ps at hold endpoints (``runs/release_2_1.rst``), so both allowances are 0.5 ps (``hold_macro_allowance`` and ``hold_extraction_allowance``).

``make trace-clocks`` counts a hold buffer as unneeded where every endpoint behind it keeps its margin and allowance without it, in every mode and at both corners, and also reports the share that would meet hold at 0 ps.

Spare cells
-----------

Both blocks carry islands of spare cells, so that a late functional fix can be made in metal only. ``flow/spare_cells.tcl`` lays a grid of at most 40 um pitch over the core (``spare_island_pitch``, 10 columns by 5 rows) after the floorplan and puts one island in each grid cell that holds rows, on the row piece nearest the cell's centre. Islands stay 5 um clear of the macros' pin faces, 2 um clear of the channel mouths' blockages and 20 um clear of the clock pins, beside which the root mux is placed. The cells of an island fill the rows nearest its point within a strip 10 um wide, or the width of the row piece where that is narrower, as in the 5.9 um column at the west edge. Both blocks have 32 islands. There are none over the strips' middle or the bank rows, where a grid cell holds no rows.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In each island
     - Fixes it serves
   * - ``nand2``, ``nand3``
     - NAND2x1, NAND3x1
     - 4, 2
     - a term of a state machine's next state or of the ingress decode
   * - ``nor2``, ``nor3``
     - NOR2x1, NOR3x1
     - 4, 2
     - the same terms in the other polarity
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - 3, 3
     - a two-way select, or an enable merged into a data path
   * - ``xor2``
     - XOR2x1
     - 2
     - an inverted condition or one bit of a compare
   * - ``inv``, ``invs``
     - INVx1, INVx4
     - 4, 2
     - an inverted condition, the stronger one for a long wire
   * - ``buf``, ``bufs``
     - BUFx2, BUFx4f
     - 3, 2
     - a repeater, or delay for a hold fix
   * - ``dff``
     - DFFASRHQNx1
     - 2
     - a register bit, the kit's only flip-flop without scan and with set and reset
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     - 1, 1
     - the island's ties

An island holds 35 cells of the regular threshold flavour, and each block 1,120, which is 1.10% of the released block's 101,385 placed cells and 0.97% of the derivative's 115,596. The largest distance from a placed cell to its nearest island is 27.7 um in the released block and 30.8 um in the derivative (``make spare-cells`` in the release runs of release 2.2). Instances are named ``spare_<island>_<kind>_<n>``, with the island named by its grid row and column (``r2c5``).

Every input is tied to the island's tie-low cell, the flip-flops' set and reset to its tie-high cell, and the outputs are left open. The flip-flops stay outside the chains. A flip-flop whose clock pin is tied would be an unclocked register to the timer, so each spare flip-flop's clock pin joins the group clock of the band in which it stands when the chains are stitched, and the tree builder then puts it on a leaf of that group's tree (24, 12, 12 and 16 in groups 0 to 3 in the released block). The spares are placed fixed before global placement, the gates, ties and tie nets are marked so that the resizer leaves them alone, and every stage of the flow checks them against the plan that ``flow/spare_cells.tcl`` writes (``build/flow/spare/spare_cells.tsv``). A stage stops if a spare is lost or moved or has a pin connected other than as planned.

``make spare-cells`` reports the islands, the count of each kind and the largest distance from a cell to an island on the final layout and fails on any of those faults. ``make spare-cells-damaged`` shows it failing on a copy with one spare moved and another's input left open, and on a copy with a spare flip-flop removed. Sign-off's equivalence and structure checks pass with the spares in place. The structure check has no finding for them, since tied inputs and open outputs are no structure fault, and an ``[[allow]]`` entry naming them fails as matching no finding, so sign-off cannot list them. ``make spare-cells`` lists them instead, and the hand-off carries the list (Integration notes, Spare cells).

Four-lane derivative
--------------------

The derivative ``kochab_gmd_x4`` is the same RTL with ``LANES`` = 4, for one 3840x2160 stream at 120 frames a second. Its design file ``designs/kochab_gmd_x4.json`` gives the define ``GMD_LANES=4`` to the RTL and the bench, and ``make x4-TARGET`` runs any target for it with that design file, the build folder ``build/x4`` and the settings ``flow/kochab_gmd_x4.tcl``, which ``flow/settings.tcl`` reads last. Its sign-off configuration is ``signoff/kochab_gmd_x4.toml``. Ports, clocks, modes, scan groups, macros and targets are those of the released block. Its RTL is frozen as the released RTL at four lanes, with no change, because the broadcast stage met its timing at the first placement (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Released block
     - Derivative
   * - block interval
     - 192 cycles
     - 96 cycles
   * - latency bound, worst latency in the bench
     - 216 cycles, 213
     - 120 cycles, 117
   * - synthesized cells, registers
     - 86,876, 19,189
     - 101,815, 21,633
   * - standard-cell area of the synthesized netlist
     - 13,259 um2 (frozen netlist)
     - 15,273.6 um2
   * - core, die
     - 376.92 x 188.46 um, 381.24 x 190.62 um
     - 385.56 x 192.78 um, 389.88 x 194.94 um (76,003 um2)
   * - bumps
     - 8 columns by 4 rows
     - 8 columns by 4 rows
   * - scan flops, chains
     - 19,182 in 16 chains of 1,198 to 1,199
     - 21,626 in 16 chains of 1,351 to 1,352
   * - busiest bank, functional window
     - 0.3569 accesses a cycle, 1.249 mW
     - 0.3613 accesses a cycle, 1.265 mW

The derivative's figures come from its synthesis and layout at commit 4df86b9 (``make x4-signoff`` from a clean clone, ``runs/x4_first_pass.rst``), the released block's from sign-off 8, the scan flop counts from the chain stitching of each layout and the bank rates from ``make sram-rates`` and ``make x4-sram-rates``.

The outline is derived as the released block's, from the derivative's synthesized cell area, the same 30,402 um2 of macro outlines and taps at a starting utilization of 62%, which gives a 2:1 core of 385.56 x 192.78 um and a die of 389.88 x 194.94 um. The settings hold the cell area at 15,273.6 um2, so a later netlist does not move the outline. The floorplan scripts are the released block's. The strips stand at the west end, the banks in two rows in facing pairs, and the lanes are left to the timing-driven placer, as in the released block. It puts all four in the middle band under window 2's banks and the west part of the east end (x 281 to 379 um for 80% of their registers), beside the fetch (x 226 to 297 um), rather than as two pairs under windows 1 and 2, which no constraint asks for while the broadcast meets timing.

The fetch's row register (three rows of 120 bits) drives all four lanes, 1,440 sink pins. At the first placement, at the slow corner with estimated wires and ideal clocks, the worst path from the row register into a lane has +190.4 ps of slack and the worst path into the row register +80.8 ps, so no copy of the register for each lane pair is needed. ``make x4-broadcast-slack`` reports both paths and where the lanes lie, and gave these figures on the placed layout of commit 4df86b9.

The released power grid and bump pitch are kept. The flow's own drop analysis at placement, with every net at a tenth of the clock rate and the specification's SRAM power, gives 1.80% on VDD and 2.01% on VSS on the placed layout of commit 4df86b9, against 1.65% and 1.78% for the released block on the same estimate, whose sign-off drop at the functional workload was 1.43% and 1.57%. The rise of 13% on the estimate leaves the derivative under the 2.4% limit, so no strap was added over the lane band, where the broadcast needs the tracks.

The derivative's tree was the first to be evened out after the port registers are placed on it, a step that both blocks take since release 2.1. Without it the derivative's first routed pass (commit 18666cb) left a carry chain of ``u_satd_global`` launching 93 ps late from a heavily loaded branch and group 1's registers spread by 77.1 ps at SS, over the 66.7 ps bound. The scan groups take four west-to-east bands of 5,406 or 5,407 registers, four chains each.
