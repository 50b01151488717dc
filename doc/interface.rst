Interface
=========

Kochab-GMD takes one 128-bit valid/ready stream of typed packets from motion estimation on its west edge and returns one 64-bit valid/ready stream of decision records and parameter packets to mode decision on its east edge. Both streams run on ``clk``. This document gives everything that is seen at the ports, and the arithmetic behind each field is in the specification (Kochab-GMD specification).

Ports
-----

=================  =====  =====  ==========================================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================================
``clk``            in     1      functional clock, 1.5 GHz
``rst_n``          in     1      asynchronous reset, active low
``ing_valid``      in     1      ingress beat valid
``ing_ready``      out    1      ingress beat accepted when high with ``ing_valid``
``ing_first``      in     1      first beat (header) of a packet
``ing_last``       in     1      last beat of a packet
``ing_data``       in     128    ingress beat
``egr_valid``      out    1      egress beat valid
``egr_ready``      in     1      egress beat taken when high with ``egr_valid``
``egr_first``      out    1      first beat of an egress packet
``egr_last``       out    1      last beat of an egress packet
``egr_data``       out    64     egress beat
``scan_clk``       in     1      scan shift clock, 400 MHz
``scan_mode``      in     1      test mode, held for a whole test session
``scan_en``        in     1      scan shift enable
``scan_in``        in     16     chain inputs
``scan_out``       out    16     chain outputs
``scan_phase``     out    2      shift phase, the group that the next ``scan_clk`` edge shifts
=================  =====  =====  ==========================================================

A beat is transferred on a rising edge of ``clk`` at which both valid and ready are high. ``ing_ready`` and every egress output come straight from registers. Valid must not wait for ready on either stream, and the data of a valid beat must stay stable until it is taken.

Ingress packets
---------------

Every packet starts with a header beat, which motion estimation marks with ``ing_first``, and ends with the beat that carries ``ing_last``. A header-only packet has both on one beat. The header's common fields are:

===========  ======  ==============================================================
Bits         Field   Value
===========  ======  ==============================================================
[127:112]    sync    16'h4B47
[111:108]    type    packet type (table below)
[107:8]      fields  by type
[7:0]        check   CRC-8 of bits [127:8]
===========  ======  ==============================================================

The check is the CRC-8 with polynomial x^8 + x^2 + x + 1, initial value zero, no reflection and no final inversion, taken over bits 127 down to 8 in that order. A header with a wrong sync word, a wrong check or an unknown type is an error (see Errors).

=====  ==========  =============  ======================================
Type   Name        Payload beats  Action
=====  ==========  =============  ======================================
1      CONFIG      0              starts a frame
2      WINDOW      0              declares the region held by a window
3      VECTORS     1 or more      writes motion vectors
4      FIT         0              starts a fit over the frame's vectors
5      FILL        1 or more      writes reference pixels into a window
6      SOURCE      4              predicts and scores one 8x8 block
=====  ==========  =============  ======================================

Fields that the tables do not name must be zero and are ignored.

CONFIG
~~~~~~

==========  =================  ================================================
Bits        Field              Meaning
==========  =================  ================================================
[107:96]    ``frame_width``    luma width in pixels, a multiple of 8, 8 to 4088
[95:84]     ``frame_height``   luma height in pixels, a multiple of 8, 8 to 4088
[83:72]     ``threshold2``     residual gate of fit pass 2, 1/8 pixel
[71:60]     ``threshold3``     residual gate of fit pass 3, 1/8 pixel
[59:57]     ``gm_ref``         reference frame of window 0, returned in parameters
==========  =================  ================================================

CONFIG sets the current model to the identity. It takes effect after every block ahead of it has left the fetch and after any running fit has finished. After a reset, a CONFIG must come before any VECTORS, FIT or SOURCE.

WINDOW
~~~~~~

==========  ===========  =========================================================
Bits        Field        Meaning
==========  ===========  =========================================================
[107:106]   ``window``   0, 1 or 2 (3 is ignored)
[105:94]    ``x0``       left column of the declared region, low three bits ignored
[93:82]     ``y0``       top row of the declared region
==========  ===========  =========================================================

A window holds a 128x128 region of one reference frame, so its declared region is columns ``x0`` to ``x0`` + 127 and rows ``y0`` to ``y0`` + 127. Blocks behind the packet are flagged against the new region. After reset each region is at (0, 0).

VECTORS
~~~~~~~

==========  ===========  =======================================================
Bits        Field        Meaning
==========  ===========  =======================================================
[107:95]    ``start``    index of the first vector, low two bits ignored
==========  ===========  =======================================================

Payload beat k carries vectors ``start`` + 4k to ``start`` + 4k + 3. Vector j of a beat lies in bits [32j+31:32j], with ``mvx`` in the low 16 bits and ``mvy`` in the high 16 bits, both signed in 1/8 pixel. Vector i belongs to the 32x32 block in column i mod ``cols`` and row i / ``cols`` of the frame, where ``cols`` = ceil(``frame_width`` / 32). ``mvx`` = 16'h8000 marks a block without a vector. Vectors at index 8192 and above are dropped. A VECTORS packet waits while a fit runs.

FIT
~~~

FIT has no fields. It starts a fit over vectors 0 to ``cols`` x ``rows`` - 1 (at most 8191), where ``rows`` = ceil(``frame_height`` / 32). A FIT that arrives while a fit runs waits for it. When the fit ends, one parameter packet is sent on the egress stream and the chosen model becomes the current model. A SOURCE packet that follows a FIT waits until that fit has ended.

FILL
~~~~

==========  ===========  ===========================================================
Bits        Field        Meaning
==========  ===========  ===========================================================
[107:106]   ``window``   0, 1 or 2 (the packet is discarded for 3)
[105:94]    ``y``        frame row
[93:85]     ``word``     frame word column, the pixel column divided by 8
==========  ===========  ===========================================================

Payload beat k carries the two words ``word`` + 2k (bits [63:0]) and ``word`` + 2k + 1 (bits [127:64]) of row ``y``. Pixel n of a word lies in bits [8n+7:8n], and its column is 8 times the word column plus n. The pixel at column x and row y is stored at position (x mod 128, y mod 128) of the window, whatever the declared region. A packet of more than eight beats wraps around the window row.

SOURCE
~~~~~~

==========  ===========  ==========================================================
Bits        Field        Meaning
==========  ===========  ==========================================================
[107:99]    ``bx``       block column, pixel column divided by 8
[98:90]     ``by``       block row, pixel row divided by 8
[89:74]     ``mv1x``     first skip vector, signed, 1/8 pixel
[73:58]     ``mv1y``
[57:42]     ``mv2x``     second skip vector
[41:26]     ``mv2y``
==========  ===========  ==========================================================

Payload beat k carries rows 2k (bits [63:0]) and 2k + 1 (bits [127:64]) of the source block, pixel n of a row in bits [8n+7:8n] of its half. The fourth payload beat must carry ``ing_last``. A block may lie outside the frame, and its footprints are clamped to the frame like any other. A SOURCE packet whose ``ing_last`` comes early, or that is cut by a header beat, is dropped without a record. One whose fourth payload beat lacks ``ing_last`` is dropped, and its later beats are discarded up to the next header beat.

The fourth payload beat is accepted only when the lanes start the block in the next cycle and the egress queue has room for its record and for every record still in flight. ``ing_ready`` stays low for that beat until both hold. The acceptance of the fourth payload beat starts the block's latency count.

Egress packets
--------------

Decision record
~~~~~~~~~~~~~~~

One beat, with ``egr_last`` high.

==========  ================  ==============================================================
Bits        Field             Meaning
==========  ================  ==============================================================
[63:60]     type              1
[59:51]     ``bx``            from the SOURCE header
[50:42]     ``by``            from the SOURCE header
[41:40]     ``decision``      0 none, 1 global motion, 2 skip
[39]        ``outside0``      window 0 footprint leaves its declared region
[38]        ``outside1``      window 1 footprint leaves its declared region
[37]        ``outside2``      window 2 footprint leaves its declared region
[36:32]     ``sequence``      count of records since reset, modulo 32, first record 0
[31:16]     ``satd_global``   SATD of the global-motion prediction, 16'hFFFF if flagged
[15:0]      ``satd_skip``     SATD of the skip prediction, 16'hFFFF if flagged
==========  ================  ==============================================================

The global-motion candidate is flagged when ``outside0`` is set, and the skip candidate when ``outside1`` or ``outside2`` is set. The decision is global motion when that candidate is not flagged and either the skip candidate is flagged or ``satd_global`` is at most ``satd_skip``. Otherwise it is skip when the skip candidate is not flagged, and none when both are flagged.

Records leave in the order of their SOURCE packets. Every egress beat that starts a packet carries ``egr_first``, so a record has ``egr_first`` and ``egr_last`` both high.

Parameter packet
~~~~~~~~~~~~~~~~

Four beats, sent once at the end of each fit, with ``egr_first`` on the first and ``egr_last`` on the fourth.

=====  ==========  ==================  =========================================================
Beat   Bits        Field               Meaning
=====  ==========  ==================  =========================================================
0      [63:60]     type                2
0      [59:58]     ``model``           0 identity, 2 ROTZOOM, 3 AFFINE
0      [57]        ``affine_valid``    the AFFINE model is valid (specification, Model choice)
0      [56]        ``rotzoom_valid``   the ROTZOOM model is valid
0      [55:43]     ``affine_count``    vectors in the last AFFINE pass
0      [42:30]     ``rotzoom_count``   vectors in the last ROTZOOM pass
0      [29:14]     ``discarded``       ingress beats discarded since reset, saturating at 65535 (see Errors)
0      [13:11]     ``gm_ref``          from CONFIG
1      [63:32]     ``mat0``            chosen model, signed, as in the AV1 global motion syntax
1      [31:0]      ``mat1``
2      [63:32]     ``mat2``
2      [31:0]      ``mat3``
3      [63:32]     ``mat4``
3      [31:0]      ``mat5``
=====  ==========  ==================  =========================================================

Unnamed bits are zero. The count fields saturate at 8191. A model is valid only when its pass 2 model was solved, its pass 3 model was solved from the vectors within ``threshold3`` of the pass 2 model, and that model passes the AV1 shear check. When its pass 2 model was not solved, pass 3 takes every valid vector, so its count is the number of valid vectors and its valid bit is low.

Ordering
--------

Packets take effect in stream order, with these consequences:

- A block is predicted from the window content written by every FILL ahead of it and by none behind it. A FILL beat behind a block that would replace a word the block still has to read is held until the block has read that row. Motion estimation is expected to send a FILL at least one block after the last block that reads the words it replaces, so the hold never acts in full-rate traffic.
- A block is flagged against the declared regions set by WINDOW packets ahead of it.
- A block uses the frame size of the CONFIG ahead of it, and the model of the last FIT ahead of it in the same frame, or the identity if there is none.
- A fit reads the vectors written by VECTORS packets ahead of its FIT. Two writes to one vector in one packet or in two packets leave the later one.
- A parameter packet and the records of SOURCE packets ahead of its FIT leave in either order, and every record of a SOURCE behind the FIT leaves after the packet. The beats of one egress packet are never interleaved with another packet.
- Records and parameter packets wait in separate storage. The record queue holds four records, and the fourth payload beat of a SOURCE packet reserves an entry in it. A finished fit's parameter packet waits in a four-beat buffer of its own and takes no record entry, so a parameter packet sent while ``egr_ready`` is low can never take the place promised to a block in flight. While ``egr_ready`` is low, up to six records can wait: four in the queue, one in the port register and one in the register behind it. A parameter packet in those two registers leaves room for four.

Throughput and latency
----------------------

With the two lanes of this build a block is started every 192 cycles in sustained traffic, unless an ordering rule holds it. The record of a block is valid at the egress port at most 216 cycles after the acceptance of its fourth payload beat, when the egress queue is empty and ``egr_ready`` is high. The interval and the bound follow the lane count as the specification states (96 and 120 cycles at four lanes).

A fit of n vectors, where n = min(``cols`` x ``rows``, 8192), sends the first beat of its parameter packet at most 3n + 19,947 cycles after the acceptance of its FIT header, when nothing else is queued and ``egr_ready`` is high. A fit without valid vectors takes exactly 3n + 93 cycles.

Errors
------

The parser takes a header only from a beat with ``ing_first`` high, so payload beats are never decoded as headers. Every beat that it accepts and drops adds one to the ``discarded`` count. It drops a packet in these cases:

- a header with a wrong sync word, a wrong check or an unknown type;
- a VECTORS, FILL or SOURCE header that carries ``ing_last`` itself;
- a FILL for window 3;
- a SOURCE packet whose ``ing_last`` comes before the fourth payload beat, or whose fourth payload beat lacks it;
- a SOURCE packet cut by a header beat before its fourth payload beat.

After a dropped packet, and wherever a header is expected, beats without ``ing_first`` are accepted, dropped and counted until the next beat with ``ing_first``. A header beat that arrives inside a packet, before its ``ing_last``, ends that packet and is taken as the next header. A VECTORS or FILL packet ended so keeps the beats that it has written, and a SOURCE packet ended so is dropped with its header and payload beats counted. A header-only packet (CONFIG, WINDOW, FIT) whose header lacks ``ing_last`` is executed, and only its further beats are counted. A WINDOW for window 3 is ignored and not counted.

A parameter packet reports the count at the end of its fit, which holds every beat discarded ahead of the FIT and those behind it that the parser discarded before the fit ended.

After reset the parser expects a header. A reset between packets therefore loses nothing, and the first packet after it is executed. After a reset in mid-packet the rest of that packet is dropped and counted up to the next header beat, so the reset costs that packet only.

Reset
-----

``rst_n`` is synchronized to ``clk`` in two stages and then drives a registered reset tree. Edges are counted from edge 1, the first rising edge of ``clk`` at which the synchronizer's first stage takes the new level of ``rst_n``. That is the first edge after ``rst_n`` changes, or the next one when the change falls inside the first stage's setup and hold window, which an asynchronous ``rst_n`` can't avoid. After ``rst_n`` falls:

====================================================  ==============================
Event                                                 Edge
====================================================  ==============================
``ing_ready`` and ``egr_valid`` low                   from edge 4
logic behind the ports in reset                       from edge 6
====================================================  ==============================

After ``rst_n`` rises, counted the same way:

====================================================  ==============================
Event                                                 Edge
====================================================  ==============================
logic behind the ports leaves reset                   operates from edge 6
``ing_ready`` rises                                   after edge 6
first beat that can be taken                          at edge 7
====================================================  ==============================

``rst_n`` must stay low for at least two cycles of ``clk``. A reset empties the egress queue, drops every block and packet in flight, resets the configuration to a zero frame size with the identity model, the declared regions to (0, 0), the record sequence and the discard count to zero, and sets the parser to expect a header. Window and vector memories keep their content but it must be written again before use, because a reset can interrupt a write. Only control registers are reset.

A reset can cut an egress packet. ``egr_valid`` then falls without a handshake and the rest of the packet is never sent. The first beat sent after the reset carries ``egr_first``, and mode decision must drop a packet that it has not seen end when a beat with ``egr_first`` arrives. This is the only case in which ``egr_valid`` falls before its beat is taken.

A reset of ``clk``'s domain leaves the ``scan_clk`` domain alone. Its only state is the shift phase counter, which ``scan_en`` clears (see Test).

Test
----

In shift (``scan_mode`` and ``scan_en`` high) the block shifts its 16 chains on ``scan_clk``, one group of four chains on each quarter of a 10 ns cycle. Chains 4g to 4g + 3 belong to group g, which shifts on the rising edge of ``scan_clk`` at which ``scan_phase`` equals g. ``scan_phase`` comes from the two-bit phase counter, which advances by one on every rising edge of ``scan_clk`` in shift and is cleared asynchronously while ``scan_en`` is low, with or without ``scan_clk``. The first edge after ``scan_en`` rises therefore shifts group 0, and the edges after it groups 1, 2 and 3 in turn. ``scan_phase`` is timed to ``scan_clk`` with the scan port budget, and is zero in the functional and capture modes. The test controller must change ``scan_in`` of group g only after the edge that shifts it.

In capture (``scan_mode`` high, ``scan_en`` low) the block runs on ``clk`` with every clock gate open. A shift or capture session corrupts the functional state, so ``rst_n`` must be pulsed before functional traffic resumes. The chain order and the inversion of each chain are given in the chain file that the flow writes.
