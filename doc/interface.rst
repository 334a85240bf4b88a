.. ==========================================================================
.. interface.rst
.. Bonito-RDP ports, registers and behaviour at the boundary
.. ==========================================================================

=============================
Bonito-RDP interface
=============================

1. Overview
===========

Bonito-RDP takes the sample stream of one receive channel and returns a
range-Doppler map for a window of ``GATES`` range gates. ``GATES`` is 40 in
this release. Everything that can be observed at the ports and registers is
given here, so that the block can be verified from this document alone. All
numbers are exact unless marked otherwise.

2. Ports
========

The ports are grouped by interface. Every data port is synchronous to the
rising edge of the clock named in the table.

+-------------------+-----+-------+----------+-----------------------------------------------+
| Port              | Dir | Width | Clock    | Function                                      |
+===================+=====+=======+==========+===============================================+
| ``clk_core``      | in  | 1     |          | core clock, 120 MHz                           |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``rst_core_n``    | in  | 1     | async    | core reset, active low                        |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``smp_data``      | in  | 24    | clk_core | two complex samples                           |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``smp_valid``     | in  | 1     | clk_core | sample pair valid                             |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``smp_pulse``     | in  | 1     | clk_core | first pair of a pulse                         |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``smp_frame``     | in  | 1     | clk_core | first pair of pulse 0 of a frame              |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``map_data``      | out | 32    | clk_core | map value, I in 31:16, Q in 15:0              |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``map_gate``      | out | 6     | clk_core | range gate of the value                       |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``map_bin``       | out | 5     | clk_core | Doppler bin of the value                      |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``map_valid``     | out | 1     | clk_core | map beat offered                              |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``map_ready``     | in  | 1     | clk_core | map beat accepted by the sink                 |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``clk_reg``       | in  | 1     |          | register clock, 50 MHz                        |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``rst_reg_n``     | in  | 1     | async    | register-port reset, active low               |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``reg_req``       | in  | 1     | clk_reg  | access request level                          |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``reg_write``     | in  | 1     | clk_reg  | 1 for a write, 0 for a read                   |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``reg_addr``      | in  | 8     | clk_reg  | register address                              |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``reg_wdata``     | in  | 32    | clk_reg  | write data                                    |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``reg_ack``       | out | 1     | clk_reg  | access acknowledge level                      |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``reg_rdata``     | out | 32    | clk_reg  | read data, valid while ``reg_ack`` is high    |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``scan_en``       | in  | 1     |          | scan shift enable, low in functional use      |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``test_mode``     | in  | 1     |          | test mode, low in functional use              |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``scan_in``       | in  | 16    |          | scan chain inputs                             |
+-------------------+-----+-------+----------+-----------------------------------------------+
| ``scan_out``      | out | 16    |          | scan chain outputs                            |
+-------------------+-----+-------+----------+-----------------------------------------------+

In functional use, resets included, ``scan_en`` and ``test_mode`` must be
a known 0, whereas ``reg_req`` may be unknown while ``rst_reg_n`` is low.
Scan is described in the specification.

3. Sample input
===============

3.1 Sample format
-----------------

A pair is taken on each rising edge of ``clk_core`` at which ``smp_valid``
is high and the core is out of reset. ``smp_pulse`` and ``smp_frame`` are
read only with ``smp_valid``. The pair carries two consecutive samples of
the pulse, the earlier one in the low half.

+-----------+------------------------------------------------+
| Bits      | Content                                        |
+===========+================================================+
| 5:0       | Q of sample 2j, signed two's complement        |
+-----------+------------------------------------------------+
| 11:6      | I of sample 2j, signed two's complement        |
+-----------+------------------------------------------------+
| 17:12     | Q of sample 2j+1                               |
+-----------+------------------------------------------------+
| 23:18     | I of sample 2j+1                               |
+-----------+------------------------------------------------+

Here j (0 to 2,047) is the index of the pair in its pulse, and n = 2j or
2j+1 is the sample index (0 to 4,095). In a block of stepping 2 or 3
(section 6.4) with ``INPUT.IQ_SWAP`` set to 1, every pair is read with I
and Q exchanged: bits 5:0 are I and 11:6 Q of sample 2j, bits 17:12 I and
23:18 Q of sample 2j+1. A pulse is exactly 2,048 pairs and a
frame is exactly 32 pulses. ``smp_valid`` may be low for any number of
cycles anywhere, which delays the stream and loses nothing.

3.2 Strobes
-----------

A pair is a pulse start when ``smp_pulse`` or ``smp_frame`` is high, and a
frame start when ``smp_frame`` is high. The first pair of a frame should have
both strobes high. The sequencer treats the pairs as follows.

+-------------------------------+-------------------------------------------------------------+
| State                         | Pair taken                                                  |
+===============================+=============================================================+
| stopped                       | ignored                                                     |
+-------------------------------+-------------------------------------------------------------+
| priming                       | ignored; a frame start also sets ``FLAGS.PRIME``            |
+-------------------------------+-------------------------------------------------------------+
| waiting for a frame           | ignored, unless it is a frame start, which opens a frame    |
|                               | as pair 0 of pulse 0                                        |
+-------------------------------+-------------------------------------------------------------+
| frame open, pair j = 1..2,047 | accumulated; a pulse start aborts the frame                 |
| of pulse p                    |                                                             |
+-------------------------------+-------------------------------------------------------------+
| frame open, first pair of     | accumulated if it is a pulse start and not a frame start;   |
| pulse p = 1..31               | otherwise the frame is aborted                              |
+-------------------------------+-------------------------------------------------------------+

A pair that aborts a frame is ignored. After pair 2,047 of pulse 31 is taken
the frame is committed and the sequencer waits for the next frame start,
which may come in the very next cycle. A committed frame is always
completed, whatever the sequencer does afterwards.

An abort discards the open frame, sets ``FLAGS.SYNC`` and runs the start
sequence again (section 6.2). No beat of an aborted frame reaches the map,
and the frame committed before it is delivered unchanged.

4. Map output
=============

4.1 Handshake
-------------

The map is a valid/ready stream. A beat is taken on a rising edge of
``clk_core`` with ``map_valid`` and ``map_ready`` both high. Once
``map_valid`` is high, it stays high and ``map_data``, ``map_gate`` and
``map_bin`` stay unchanged until the beat is taken. ``map_ready`` may be
high or low at any time. While ``rst_core_n`` is low ``map_valid`` is low.

4.2 Content and order
---------------------

Each frame gives exactly ``GATES`` x 32 beats, one for each gate g (0 to
``GATES`` - 1) and bin m (0 to 31). Frames leave in the order in which they
were committed, and within a frame the gates leave in ascending order, all
32 beats of gate g before any of gate g+1. The order of the 32 beats of one
gate is free. The value of each beat is given in section 7, and the bin
number that ``map_bin`` carries in section 7.5.

5. Register port
================

5.1 Handshake
-------------

The register port is a four-phase handshake on ``clk_reg``:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` valid, and holds all four until step 3.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid from the
   same edge and stays unchanged while ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master may raise ``reg_req`` again in
   the next cycle.

An access takes about ten ``clk_reg`` cycles, since the request and the
acknowledge each cross a two-flop synchronizer. The register file lives in
the core domain. A read returns the value of the register in the
``clk_core`` cycle in which the core serves it, and a write takes effect in
that cycle too.

5.2 Resets of one domain
------------------------

The two resets are independent. Each is asserted asynchronously and
released through a two-stage synchronizer in its own domain.

+-----------------------+---------------------------------------------------------------+
| Event                 | Result                                                        |
+=======================+===============================================================+
| ``rst_core_n`` low    | Every core register returns to its reset value, the sequencer |
|                       | stops, samples are ignored and ``map_valid`` is low. Frames   |
|                       | in flight are lost. The contents of the code memory become    |
|                       | undefined. A register request is held unanswered until the    |
|                       | core leaves reset, and is then served. An access already      |
|                       | acknowledged on ``reg_ack`` completes normally, and           |
|                       | ``reg_ack`` stays high until ``reg_req`` falls.               |
+-----------------------+---------------------------------------------------------------+
| ``rst_reg_n`` low     | ``reg_ack`` is low and ``reg_req`` is ignored. The core side  |
|                       | is untouched: an access that the core had already taken       |
|                       | completes inside the core, with no reply.                     |
+-----------------------+---------------------------------------------------------------+
| first access after    | Served normally. A request that is still high when            |
| either reset ends     | ``rst_reg_n`` is released is served as a new access.          |
+-----------------------+---------------------------------------------------------------+

The address, write data, direction and read data held across the crossing
are not reset, and are not loaded while their domain is in reset. An access
that the core has taken or acknowledged therefore completes with the values
held for it, and a reset of either side never mixes the bits of two
accesses.

Because the code memory may be disturbed by a core reset asserted during a
read, software must reload the whole code after every ``rst_core_n`` before
it sets ``CTRL.RUN``.

6. Registers
============

6.1 Register map
----------------

Addresses are register indices, one 32-bit register each. Bits not listed
read 0 and ignore writes. Addresses not listed read 0, ignore writes and are
acknowledged.

+---------+-----------------+------+---------------+-------------------------------------------+
| Address | Name            | Type | Reset         | Fields                                    |
+=========+=================+======+===============+===========================================+
| 0x00    | ``ID``          | RO   | 0x5244_0128   | 31:16 0x5244, 15:8 revision (0x01, 0x02   |
|         |                 |      | (GATES = 40)  | in stepping 2, 0x03 in stepping 3, 0x06   |
|         |                 |      |               | in stepping 4, section 6.4), 7:0          |
|         |                 |      |               | ``GATES``                                 |
+---------+-----------------+------+---------------+-------------------------------------------+
| 0x01    | ``CTRL``        | RW   | 0             | 0 ``RUN``                                 |
+---------+-----------------+------+---------------+-------------------------------------------+
| 0x02    | ``STATUS``      | RO   | 0x0000_0001   | 0 ``IDLE``, 1 ``PRIMING``, 2 ``WAITING``, |
|         |                 |      |               | 3 ``OPEN``, 4 ``BACK_BUSY``,              |
|         |                 |      |               | 12:8 pulse of the open frame to which the |
|         |                 |      |               | next pair belongs, 0 while no frame is    |
|         |                 |      |               | open                                      |
+---------+-----------------+------+---------------+-------------------------------------------+
| 0x03    | ``FLAGS``       | W1C  | 0             | 0 ``OVERRUN``, 1 ``SYNC``, 2 ``CONFIG``,  |
|         |                 |      |               | 3 ``PRIME``                               |
+---------+-----------------+------+---------------+-------------------------------------------+
| 0x04    | ``RANGE_START`` | cfg  | 0             | 11:0 first gate's delay in chips          |
+---------+-----------------+------+---------------+-------------------------------------------+
| 0x05    | ``SCALE``       | cfg  | 0x0000_1F05   | 3:0 ``DEROT_SHIFT``, 12:8 ``FFT_MASK``,   |
|         |                 |      |               | 16 ``BIN_SHIFT`` (stepping 3 only)        |
+---------+-----------------+------+---------------+-------------------------------------------+
| 0x06    | ``CODE_ADDR``   | cfg  | 0             | 7:0 code word address                     |
+---------+-----------------+------+---------------+-------------------------------------------+
| 0x07    | ``CODE_DATA``   | cfg  | (reads 0)     | 15:0 code word, write only                |
+---------+-----------------+------+---------------+-------------------------------------------+
| 0x08    | ``FRAMES``      | RO   | 0             | 15:0 frames delivered,                    |
|         |                 |      |               | 31:16 frames dropped by overrun           |
+---------+-----------------+------+---------------+-------------------------------------------+
| 0x09    | ``INPUT``       | cfg  | 0             | 0 ``IQ_SWAP`` (steppings 2 and 3)         |
+---------+-----------------+------+---------------+-------------------------------------------+
| 0x20 +  | ``PHASOR[k]``   | cfg  | 0x07FF_0000   | 27:16 I, 11:0 Q, signed;                  |
| k       |                 |      |               | k = 8h + b, k = 0..31                     |
+---------+-----------------+------+---------------+-------------------------------------------+

``CTRL``, ``FLAGS`` and the read-only registers can be accessed at any time.
A write of 1 to ``CTRL.RUN`` while it is 0 starts the block (section 6.2),
and a write of 0 while it is 1 stops it. Writing the value it already has
changes nothing.

``STATUS.IDLE`` is 1 when ``CTRL.RUN`` is 0, the sequencer is stopped, and
no committed frame remains anywhere in the block: no partial sums waiting,
nothing in the derotator, the corner turn, the FFT or the output buffer, and
``map_valid`` low. ``WAITING`` and ``OPEN`` show the sequencer state.
``BACK_BUSY`` is 1 while a committed frame remains in the block, and for an
open frame from the hand-over of its pulse 0 to the derotator, at most
``GATES`` + 24 cycles after the last pair of that pulse. It is free for a
frame that is dropped or discarded.

``FLAGS`` bits are sticky. A write of 1 to a bit clears it, and a bit whose
event and clear fall in the same ``clk_core`` cycle stays set.

``FRAMES`` counts modulo 2^16 in each half. A frame is delivered when its
last beat is taken, and dropped when an overrun discards it.

6.2 Configuration
-----------------

The registers of type cfg are the configuration. A write to one of them is
applied only while ``STATUS.IDLE`` is 1. At any other time the write is
acknowledged, changes nothing and sets ``FLAGS.CONFIG``. Reads of cfg
registers are always allowed.

Each write to ``CODE_DATA`` stores bits 15:0 in the code memory at
``CODE_ADDR`` and then increments ``CODE_ADDR`` by one, modulo 256. Word w
holds chips 16w to 16w + 15, chip 16w + i in bit i. A chip bit of 0 stands
for +1 and 1 for -1.

Setting ``CTRL.RUN`` starts the start sequence: the code pointer is loaded,
the delay line is primed, and the sequencer waits for a frame start. The
sequence takes at most 64 ``clk_core`` cycles from the cycle in which the
write is served, and ``STATUS.PRIMING`` is 1 during it. The same sequence
runs after every abort.

Clearing ``CTRL.RUN`` stops the input side at once. An open frame is
discarded without a flag. A committed frame is completed, including the
accumulation and partial-sum transfer of its last block. A beat already
offered on the map stays offered until it is taken. The back end empties
only through the map output: software that must empty it while the sink is
stalled resets the core, and then reloads the code and configuration.

6.3 Overrun
-----------

The corner turn holds exactly one frame, so the next frame's pulse 0 is
written gate by gate only after the FFT has read that gate of the frame
before. If the map output is stalled long enough that pulse 0 of frame f+1
is still not fully written when pulse 1 of frame f+1 is ready for the
derotator, frame f+1 is dropped whole: none of its beats reach the map,
``FLAGS.OVERRUN`` is set and the dropped count of ``FRAMES`` increments.
Frame f completes unchanged. The input side stays in phase, and the next
frame is processed normally unless it overruns too. With ``map_ready``
held high no frame overruns, whether each frame follows the previous one at
once or later and wherever the idle cycles fall.

6.4 Steppings
-------------

The 40-gate block has four steppings, told apart by the revision field
of ``ID``. Stepping 2 is made by ECO 1 on the routed layouts of stepping 1
and adds the ``INPUT`` register. Stepping 3 is made by ECO 2 on the
layouts of stepping 2 and adds ``SCALE.BIN_SHIFT``. Stepping 4 is made by
ECO 3 on the layouts of stepping 3 and repairs the overrun decision.
Everything else at the ports and registers is the same in all four.

+----------+--------------+-----------------+-----------------------+------------------------------------------+
| Stepping | ``ID``       | ``INPUT``       | ``SCALE`` bit 16      | Builds                                   |
+==========+==============+=================+=======================+==========================================+
| 1        | 0x5244_0128  | reads 0,        | reads 0,              | releases 1.0 to 1.2 (40 gates), and the  |
|          | (GATES = 40) | ignores writes  | ignores writes        | 48-gate derivative (0x5244_0130)         |
+----------+--------------+-----------------+-----------------------+------------------------------------------+
| 2        | 0x5244_0228  | cfg register    | reads 0,              | release 1.3, ECO 1, both revisions       |
|          |              |                 | ignores writes        |                                          |
+----------+--------------+-----------------+-----------------------+------------------------------------------+
| 3        | 0x5244_0328  | cfg register    | ``BIN_SHIFT``         | release 1.4, ECO 2, both revisions       |
+----------+--------------+-----------------+-----------------------+------------------------------------------+
| 4        | 0x5244_0628  | cfg register    | ``BIN_SHIFT``         | release 1.5, ECO 3, both revisions       |
+----------+--------------+-----------------+-----------------------+------------------------------------------+

Steppings 1 to 3, and the 48-gate derivative up to release 1.4, end the
pass of pulse 0 when its last profile enters the derotator's pipeline, a
few cycles before that profile is written. When pulse 1 is ready in those
cycles, the frame is kept without ``FLAGS.OVERRUN``, and the last profile
of pulse 0 (hypothesis 3 of the last gate) is written into the place of
pulse 1, so bins 24 to 31 of the last gate are wrong. With frames sent
back to back and the map stalled from before the first beat of the frame
before, this happens when ``map_ready`` rises 1,482 to 1,485 cycles after
that frame's last pair at 40 gates, and 1,003 to 1,007 cycles at 48 gates.
Stepping 4 and the derivative of release 1.5 keep the pass busy until its
last profile is written and drop the frame in that case, as section 6.3
states. The derivative reads 0x5244_0130 in every release.

``INPUT`` is a cfg register like the others (section 6.2): a write while
``STATUS.IDLE`` is 0 is acknowledged, changes nothing and sets
``FLAGS.CONFIG``, and reads are always allowed. ``IQ_SWAP`` is applied to
every pair taken after the cycle in which the write is served, so a change
made while idle holds for the whole of the next frame. Only bit 0 is
stored. In stepping 1, address 0x09 is an unlisted address.

``BIN_SHIFT`` is bit 16 of ``SCALE`` and resets to 0, so the reset value
of ``SCALE`` is 0x0000_1F05 in every stepping. It is written and read with
the other fields of ``SCALE`` under the cfg rule: a write of ``SCALE``
while ``STATUS.IDLE`` is 0 is acknowledged, changes no field, bit 16
included, and sets ``FLAGS.CONFIG``. With ``BIN_SHIFT`` set to 1 every
beat carries in ``map_bin`` the bin number (m + 16) mod 32 in place of
bin m (section 7.5), which is m with bit 4 inverted: zero Doppler is bin
16, and bin numbers 0 to 31 run from the most negative to the most
positive velocity. ``map_data``, ``map_gate``, the number of beats of a
frame and the order rules of section 4.2 are unchanged. A change made
while idle holds for every beat of the next frame.

7. Data path arithmetic
=======================

7.1 Notation
------------

All values are signed integers. ``>>>`` is an arithmetic shift right,
``sat16(x)`` limits x to the range -32,768 to 32,767, and
``rnd(x, s) = (x + 2^(s-1)) >>> s`` for s > 0, with ``rnd(x, 0) = x``.
Complex values are operated on as I and Q separately, except where a
complex product is written out.

7.2 Correlation
---------------

Let c(k) be +1 or -1 for chip k (0 to 4,095), read as in section 6.2, and
s(n) the complex sample n of a pulse. Gate g (0 to ``GATES`` - 1) uses the
delay d(g) = (``RANGE_START`` + g) mod 4,096. Its partial sum for block b
(0 to 7) is

``A(g, b) = sum over n = 512b .. 512b + 511 of s(n) * c((n - d(g)) mod 4096)``

computed exactly. Its magnitude never exceeds 16,384 in I or Q, so it fits in
16 bits.

7.3 Derotation
--------------

Let W(h, b) be ``PHASOR[8h + b]`` with components WI and WQ, for
hypothesis h (0 to 3). The four range profiles of a pulse are

``S(g, h) = sum over b = 0..7 of A(g, b) * W(h, b)``

with the complex product AI*WI - AQ*WQ for I and AI*WQ + AQ*WI for Q, all
exact. Each profile is then rounded and limited:

``P(g, h) = sat16(rnd(S(g, h), 8 + DEROT_SHIFT))`` for I and Q separately.

With phasor components scaled by 2,048 and ``DEROT_SHIFT`` = 5, a full-scale
target on all 4,096 chips is reduced by a factor of about 8,192.

7.4 Doppler transform
---------------------

For gate g and hypothesis h, x(p) = P(g, h) of pulse p of the frame, for
p = 0 to 31. The transform is a 32-point radix-2 decimation-in-frequency
FFT in five stages, in natural input order. Stage t (0 to 4) has span
L = 16 >> t. For every pair of positions i and i + L in the same group of
2L positions, with j = i mod L:

``u = sat16(rnd(a + b, e))``

``v = sat16(rnd((a - b) * T(j << t), 14 + e))``

where a and b are the values at positions i and i + L before the stage, u
replaces a and v replaces b, and e is bit t of ``FFT_MASK``. Sums and
differences are exact (17 bits), the complex product is exact, and I and Q
are rounded and limited separately. The twiddle factors T(k), k = 0 to 15,
are given in the table below as TI and TQ; they are
``round(16384 cos(2 pi k / 32))`` and ``round(-16384 sin(2 pi k / 32))``.

+----+--------+--------+----+--------+--------+
| k  | TI     | TQ     | k  | TI     | TQ     |
+====+========+========+====+========+========+
| 0  | 16384  | 0      | 8  | 0      | -16384 |
+----+--------+--------+----+--------+--------+
| 1  | 16069  | -3196  | 9  | -3196  | -16069 |
+----+--------+--------+----+--------+--------+
| 2  | 15137  | -6270  | 10 | -6270  | -15137 |
+----+--------+--------+----+--------+--------+
| 3  | 13623  | -9102  | 11 | -9102  | -13623 |
+----+--------+--------+----+--------+--------+
| 4  | 11585  | -11585 | 12 | -11585 | -11585 |
+----+--------+--------+----+--------+--------+
| 5  | 9102   | -13623 | 13 | -13623 | -9102  |
+----+--------+--------+----+--------+--------+
| 6  | 6270   | -15137 | 14 | -15137 | -6270  |
+----+--------+--------+----+--------+--------+
| 7  | 3196   | -16069 | 15 | -16069 | -3196  |
+----+--------+--------+----+--------+--------+

After stage 4, position i holds bin m = bitrev5(i), the five bits of i in
reverse order.

7.5 Bin selection
-----------------

Bin m of gate g in the map is bin m of the transform of hypothesis
h = m >> 3, so each hypothesis contributes the eight bins 8h to 8h + 7.
The beat carries ``map_gate`` = g, ``map_bin`` = m, and the I and Q of that
bin in ``map_data``. In a block of stepping 3 with ``SCALE.BIN_SHIFT`` set
to 1 (section 6.4), the beat of bin m carries ``map_bin`` =
(m + 16) mod 32 instead, with the same ``map_gate`` and ``map_data``.

8. Throughput
=============

A frame strobe may follow the last pair of the previous frame at once or
any number of cycles later. With ``map_ready`` high the block keeps up with
every such spacing (section 6.3). The latency figure ``frame_cycles`` is
the number of ``clk_core`` cycles from the frame start to the last beat of
that frame, with the frame sent without gaps and ``map_ready`` high. It is
at most 73,728.
