.. ==========================================================================
.. verification.rst
.. Bonito-RDP testbench and test plan
.. ==========================================================================

===============================
Bonito-RDP verification
===============================

1. Testbench
============

The top-level testbench ``bonito_tb`` (``tb/bonito_tb.sv``) drives one
instance ``dut`` of ``bonito`` through its ports only. It was written from
the interface specification, and every expected map value comes from the
reference model through the case files in ``tests/cases``. The bench uses
no parameter override, no hierarchical reference into the design, no DPI
and writes no file. Each run is selected by a plusarg (``+test=NAME``) and
ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

The bench is compiled for one gate count. It takes that count from the
define ``BONITO_GATES``, which also sets the top's ``GATES``, and uses 40
when the define is absent. The 48-gate derivative (``bonito48``) is built
with ``BONITO_GATES=48`` for the RTL and the bench alike.

``clk_core`` takes its period from ``+period_ns`` (8.333 ns by default).
``clk_reg`` runs at 20 ns with an offset of 3.1 ns, so the two clocks sweep
through every phase during a run. Within a few accesses, however, the
clocks meet at five phases only, 1.67 ns apart. Two sweeps therefore
stretch one low phase of ``clk_reg`` so that its next rising edge falls a
chosen time after a rising edge of ``clk_core``. Every input is driven from time 0. Both
resets start released and are asserted at 60 ns, because flops on a clock
that is gated off during reset see their asynchronous reset only on a
falling edge in a two-state simulator. Outputs are judged from 200 ns into
that first reset, so netlists that start from random or all-ones states
are not judged before the reset has acted.

A normal run loads a case through the register port (``RANGE_START``,
``SCALE``, the 32 phasors, ``CODE_ADDR`` = 0 and 256 writes of
``CODE_DATA``), reads every value back, sets ``CTRL.RUN``, waits 120
cycles and checks that ``STATUS`` shows the sequencer waiting. It then
sends frames from the case and checks every map beat. At the end it reads
``FLAGS`` and ``FRAMES`` and compares them with what the run implies.

The contents of the code memory are undefined after a core reset, so every
run loads the whole code again after each core reset, the first one
included, before it sets ``CTRL.RUN``.

Inputs from tasks change 1 ns after the clock edge, while the sample
stream and the map sink are driven from clocked processes. Verilator lets
a nonblocking drive made by a task on the edge itself reach the flops of
that same edge, which would move every register access by one cycle
against a four-state simulator.

2. Checks in every run
======================

The checks below run in every run, from the moment the first reset has
acted.

+-----------------------+---------------------------------------------------------------+
| Check                 | Rule                                                          |
+=======================+===============================================================+
| map content           | Each expected frame gives exactly one beat for each gate and  |
|                       | bin, and every ``map_data`` equals the model's value.         |
+-----------------------+---------------------------------------------------------------+
| map order             | Frames leave in commit order. Gates start at 0 and ascend by  |
|                       | one, and all 32 bins of a gate leave before the next gate.    |
|                       | The order of bins inside a gate is not checked.               |
+-----------------------+---------------------------------------------------------------+
| missing or extra      | A beat with no frame expected fails. A frame still expected   |
| frames                | at the end fails. Dropped and aborted frames are never        |
|                       | expected, so any of their beats fails.                        |
+-----------------------+---------------------------------------------------------------+
| map handshake         | After a cycle with ``map_valid`` high and ``map_ready`` low,  |
|                       | ``map_valid``, ``map_data``, ``map_gate`` and ``map_bin`` are |
|                       | unchanged. ``map_valid`` is low in every cycle of a core      |
|                       | reset and is never unknown.                                   |
+-----------------------+---------------------------------------------------------------+
| register handshake    | ``reg_ack`` rises only with ``reg_req`` high, ``reg_rdata``   |
|                       | is stable while ``reg_ack`` is high, ``reg_ack`` is low in    |
|                       | every cycle of a register reset, and every access completes   |
|                       | within 4,000 ``clk_reg`` cycles.                              |
+-----------------------+---------------------------------------------------------------+
| identity and size     | ``ID`` reads 0x5244_01nn at the start of every run, with nn   |
|                       | equal to the gate count the bench was compiled for. The bench |
|                       | takes ``GATES`` from it and fails unless every case it loads  |
|                       | was written for the same ``GATES``.                           |
+-----------------------+---------------------------------------------------------------+
| watchdog              | A run that passes 6 ms of simulated time fails. The deadline  |
|                       | sweep (section 4) moves the limit to 30 ms after its start.   |
+-----------------------+---------------------------------------------------------------+

3. Cases
========

The reference model writes four cases for each gate count. The cases for
40 gates are in ``tests/cases`` and those for 48 gates in
``tests/cases/gates48``, and the bench loads the folder of its own gate
count. Each case holds the configuration, the samples of each frame and
the expected map of each frame.

+------------+--------+-------------+--------------+----------+-------------------------------+
| Case       | Frames | RANGE_START | DEROT_SHIFT  | FFT_MASK | Purpose                       |
+============+========+=============+==============+==========+===============================+
| targets    | 3      | 100         | 5            | 0x1F     | point targets in noise        |
+------------+--------+-------------+--------------+----------+-------------------------------+
| wrap       | 2      | 4,070       | 4            | 0x1B     | gates across the end of the   |
|            |        |             |              |          | code                          |
+------------+--------+-------------+--------------+----------+-------------------------------+
| saturate   | 1      | 0           | 0            | 0x00     | saturation in the derotator   |
|            |        |             |              |          | and in several FFT stages     |
+------------+--------+-------------+--------------+----------+-------------------------------+
| mixed      | 1      | 2,000       | 2            | 0x15     | partial saturation            |
+------------+--------+-------------+--------------+----------+-------------------------------+

A frame's map depends only on its own samples and the configuration, so a
run may send the frames of a case in any order and more than once.

4. Runs
=======

``tb/runs.txt`` lists the runs of this bench, one line of plusargs each,
as the design files of the blocks with the derotator repair
(``eco/eco3/derotator.patch``) give them. The design files of the blocks
without it (``design.json``, ``designs/bonito_eco1.json`` and
``designs/bonito_eco2.json``) give ``+test=overrun`` without
``+deadline=1``, since their RTL fails the deadline sweep (section 9). The
design files of the ECO steppings add ``iq_swap`` and ``input_config``
(sections 12 and 13). The table below gives what each run drives, what it
checks beyond section 2, and which design-review finding (DR-n or R2-n) or
section of the interface specification it covers.

+----------------------+--------------------------------------+--------------------------------------+-------------------+
| Run                  | Stimulus                             | Checks                               | Covers            |
+======================+======================================+======================================+===================+
| ``workload``         | targets, 3 frames, ``smp_valid``     | 3 frames exact, prints               | DR-6, section 8   |
|                      | high through each frame and low for  | ``FIGURE frame_cycles N`` (largest   |                   |
|                      | 8,192 cycles after it, map ready,    | strobe-to-last-beat count), fails    |                   |
|                      | background register reads and        | above 73,728, ``FLAGS`` = 0,         |                   |
|                      | ``CTRL.RUN`` = 1 rewrites            | ``FRAMES`` = 3                       |                   |
+----------------------+--------------------------------------+--------------------------------------+-------------------+
| ``worst``            | targets, 3 frames with all 8,192     | every beat exact, strobes exactly    | DR-6, DR-8,       |
|                      | idle cycles inside the frame (spread | 73,728 cycles apart, no overrun,     | section 6.3       |
|                      | at random, in eight bursts, and in   | ``FRAMES`` = 3                       |                   |
|                      | pulse 31), strobes back to back      |                                      |                   |
+----------------------+--------------------------------------+--------------------------------------+-------------------+
| ``stalls``           | targets, 2 frames back to back,      | both frames exact, no overrun,       | DR-8, section 4.1 |
|                      | ``map_ready`` low in random bursts   | stalled beats held                   |                   |
|                      | of 1 to 16 cycles, about a quarter   |                                      |                   |
|                      | of the time                          |                                      |                   |
+----------------------+--------------------------------------+--------------------------------------+-------------------+
| ``overrun``          | targets, 3 frames, map held low from | frame 0 exact, frame 1 absent, frame | section 6.3       |
|                      | the 40th beat of frame 0 to pulse 4  | 2 exact, ``FLAGS.OVERRUN``,          |                   |
|                      | of frame 1                           | ``FRAMES`` = 0x0001_0002, W1C clear  |                   |
+----------------------+--------------------------------------+--------------------------------------+-------------------+
| ``overrun``,         | the ``overrun`` run, a stop and a    | as ``overrun``, then for each N      | section 6.3       |
| ``+deadline=1``      | start, then the deadline sweep with  | frame 0 exact, frame 1 either absent |                   |
|                      | targets frames 0 and 1 back to back  | with ``FLAGS.OVERRUN`` and the       |                   |
|                      | and gap free, map held low from      | dropped count up by one, or exact    |                   |
|                      | before the first beat of frame 0 and | with neither, ``FRAMES`` counted     |                   |
|                      | raised N cycles after its last pair, | from its value at the start of the   |                   |
|                      | for 20 values of N in a row (1,474   | sweep, no frame 1 kept after a       |                   |
|                      | to 1,493 at 40 gates, 995 to 1,014   | smaller N dropped it, and both       |                   |
|                      | at 48)                               | outcomes seen in the window          |                   |
+----------------------+--------------------------------------+--------------------------------------+-------------------+
| ``reset_core``       | three core resets while frames and   | request unanswered during the reset, | DR-1, R2-1, R2-2, |
|                      | accesses run: after an odd count     | then served with the post-reset      | section 5.2       |
|                      | with a read in flight (previous      | value, every register at its reset   |                   |
|                      | frame on the map), after an even     | value, ``map_valid`` low, the write  |                   |
|                      | count with a write in flight, and    | applied, sweep outcomes as in        |                   |
|                      | with an access on the first edge     | section 5.1, code reloaded and a new |                   |
|                      | after the release. Then the core     | frame exact, ``FRAMES`` = 1          |                   |
|                      | reset sweeps of section 5 while      |                                      |                   |
|                      | stopped, the last at 16 ``clk_reg``  |                                      |                   |
|                      | offsets                              |                                      |                   |
+----------------------+--------------------------------------+--------------------------------------+-------------------+
| ``reset_reg``        | register resets in mid-frame: odd    | ``reg_ack`` low in reset, first      | DR-1, R2-1,       |
|                      | count with a read abandoned, even    | access served, ``CTRL`` and          | section 5.2       |
|                      | count with a request held through    | ``RANGE_START`` untouched, held      |                   |
|                      | the reset, during the map readout,   | request served, frame exact, no      |                   |
|                      | and while idle around ``CODE_DATA``  | phantom or repeated access           |                   |
|                      | writes. Then the register reset      | (``CODE_ADDR`` moves once at most),  |                   |
|                      | sweeps of section 5 while stopped    | sweep outcomes as in section 5.2     |                   |
+----------------------+--------------------------------------+--------------------------------------+-------------------+
| ``config``           | cfg writes while running, then a     | writes rejected with                 | DR-4, sections    |
|                      | stop right after the last pair with  | ``FLAGS.CONFIG``, values unchanged,  | 6.1, 6.2          |
|                      | the map stalled and writes of all    | ``STATUS`` busy, held frame exact,   |                   |
|                      | phasors, ``SCALE`` and               | then the wrap configuration applied  |                   |
|                      | ``RANGE_START``. Last, a stop after  | when idle and a wrap frame exact.    |                   |
|                      | a wrap frame with the sink taking    | With only the last beat offered,     |                   |
|                      | every beat but the last              | ``STATUS`` reads ``BACK_BUSY`` alone |                   |
|                      |                                      | and a ``RANGE_START`` write is       |                   |
|                      |                                      | rejected, and once the beat is taken |                   |
|                      |                                      | the write is applied                 |                   |
+----------------------+--------------------------------------+--------------------------------------+-------------------+
| ``sync``             | frame strobes during priming, then   | ``FLAGS.PRIME`` or ``FLAGS.SYNC``    | DR-5, sections    |
|                      | early, late and missing pulse        | after each, no beat of an aborted    | 3.2, 6.1          |
|                      | strobes, a frame strobe on pulse 2   | frame, the frame before exact, the   |                   |
|                      | and one on pair 1 of pulse 0. Last,  | frames after exact, ``FRAMES`` = 3.  |                   |
|                      | ``FLAGS`` clears and ``STATUS``      | ``SYNC`` kept when its event falls   |                   |
|                      | reads raised against an abort at     | in the cycle of the clear, and       |                   |
|                      | four ``clk_reg`` offsets (section 6) | cleared when the event comes first   |                   |
+----------------------+--------------------------------------+--------------------------------------+-------------------+
| ``edges``            | wrap (2 frames back to back, gap     | 4 frames exact, each delivered whole | DR-7, sections    |
|                      | free), saturate and mixed, each      | after the stop, ``STATUS`` idle      | 6.2, 7            |
|                      | stopped right after its last pair    | before each reload                   |                   |
|                      | and reloaded while idle              |                                      |                   |
+----------------------+--------------------------------------+--------------------------------------+-------------------+
| ``regs``             | register accesses while idle, a      | reset values, field masks, distinct  | section 6.1       |
|                      | partial frame, a stop, a cfg write   | phasor addresses, ``CODE_ADDR``      |                   |
|                      | while running and an early strobe    | increment and wrap, unmapped         |                   |
|                      |                                      | addresses read 0 and alias nothing,  |                   |
|                      |                                      | read-only registers, ``STATUS``      |                   |
|                      |                                      | through start, open frame and stop,  |                   |
|                      |                                      | ``FLAGS`` write-one-to-clear         |                   |
+----------------------+--------------------------------------+--------------------------------------+-------------------+

The plusarg ``+test=overrun_deadline`` runs the deadline sweep alone after
the normal load and start. No design file lists it.

5. Reset sweeps across the register crossing
============================================

The ``reset_core`` and ``reset_reg`` runs end with sweeps that assert one
reset at a range of delays after ``reg_req`` rises, with the block stopped
and idle. They check R2-1, that a reset of one domain alone never corrupts
the address, data, direction or read data held across the register
crossing, and that the handshake recovers after every reset. Each access
goes to ``RANGE_START``, ``SCALE`` or ``PHASOR[19]`` in turn. Every register
has two patterns that differ from each other and from its reset value in
many bits, so an access that mixes the bits of two accesses, or that uses
held data cleared by a reset, gives a value that no rule allows. The
delays start at 0.6 ns, so no reset edge falls on a clock edge.

The sweeps are run with the parameters below.

+------------------------+----------------------+------------+--------------------------+
| Sweep                  | Delays (ns)          | Reset (ns) | Accesses                 |
+========================+======================+============+==========================+
| core reset, writes     | 0.6 to 250.6, step 1 | 57.7       | 251                      |
+------------------------+----------------------+------------+--------------------------+
| core reset, reads      | 0.6 to 250.6, step 1 | 57.7       | 251                      |
+------------------------+----------------------+------------+--------------------------+
| register reset, writes | 0.6 to 250.6, step 2 | 47.3       | 252, abandoned and held  |
|                        |                      |            | at each delay            |
+------------------------+----------------------+------------+--------------------------+
| register reset, reads  | 0.6 to 250.6, step 2 | 47.3       | 252, abandoned and held  |
|                        |                      |            | at each delay            |
+------------------------+----------------------+------------+--------------------------+
| core reset, ``clk_reg``| 30.6 to 62.6, step 1,| 57.7       | 528, writes and reads    |
| offsets                | at each of 16 offsets|            | alternating              |
+------------------------+----------------------+------------+--------------------------+

5.1 Core reset
--------------

A read is prepared by a write of the first pattern, and a write is read
back after the access. Every read also finds the register at its reset
value afterwards. The outcome allowed depends on when the master first
sees ``reg_ack``, as the table below gives.

+----------------------------------+--------------------+--------------------+
| ``reg_ack`` first seen           | Write reads back   | Read returns       |
+==================================+====================+====================+
| before the reset                 | reset value        | first pattern      |
+----------------------------------+--------------------+--------------------+
| in the reset, by its second      | reset value        | first pattern      |
| ``clk_reg`` edge                 |                    |                    |
+----------------------------------+--------------------+--------------------+
| in the reset, on a later edge    | fails              | fails              |
+----------------------------------+--------------------+--------------------+
| after the release                | first pattern      | reset value        |
+----------------------------------+--------------------+--------------------+

An answer that the core gave just before the reset may already be in the
two-flop acknowledge synchronizer, and then reaches ``reg_ack`` by the
second ``clk_reg`` edge of the reset. A ``reg_ack`` on a later edge of the
reset answers a request that the reset should have held. The reset lasts
longer than two ``clk_reg`` periods, so a reply after the release always
comes from a serve after it.

The free-running clocks present only a few phases to the core's serve of
an access, and whether a reset between that serve and the next ``clk_reg``
edge is seen depends on the phase. The last core reset sweep therefore
places the rising edge of ``clk_reg`` before ``reg_req`` at 16 offsets,
(k + 0.5) x 8.333 / 16 ns after a rising edge of ``clk_core`` for k = 0 to
15, and at each offset runs the delays of 30.6 to 62.6 ns, which cover the
serve and the first two ``clk_reg`` edges after it. The outcomes are
judged as in the table above. With the design as it is, 204 of the 528
accesses see ``reg_ack`` during the reset and 324 after it.

5.2 Register reset
------------------

Each delay is run twice. In the first access a request still unanswered
when ``rst_reg_n`` falls is abandoned, and ``reg_req`` falls on the next
edge. In the second it is held through the reset and must be served as a
new access after the release. The first access after every reset is the
held request, or else a read of the next swept register raised at the
release. ``reg_ack`` must be low in every cycle of the reset (section 2),
and ``FLAGS`` must read 0 after each sweep. The outcomes allowed are given
below.

+------------------------------+------------------------+----------------------------+
| Access                       | Write reads back       | Read                       |
+==============================+========================+============================+
| answered before the reset    | value written          | returns the register's     |
|                              |                        | value                      |
+------------------------------+------------------------+----------------------------+
| held through the reset       | value written          | returns the register's     |
|                              |                        | value after the release    |
+------------------------------+------------------------+----------------------------+
| abandoned                    | old value or value     | no reply, register         |
|                              | written                | unchanged                  |
+------------------------------+------------------------+----------------------------+

Each sweep prints how many accesses fell into each row, so a sweep that no
longer reaches the reset window can be seen in the log.

6. Flag event and clear in one cycle
====================================

The interface specification keeps a ``FLAGS`` bit set when its event and
its clear fall in the same ``clk_core`` cycle. The ``sync`` run places a
``FLAGS.SYNC`` event against a clear as follows, with the block running
and a frame held open after its pair 3. Before each access ``clk_reg`` is
moved so that a rising edge falls at a fixed offset after a rising edge of
``clk_core``, and ``reg_req`` is raised 1 ns after that edge. A pulse
strobe on pair 4 is driven from the core edge ``step`` + 1 after
``reg_req``, so that the abort, and with it the ``SYNC`` event, moves one
core cycle later with each step.

At each step two accesses are made in turn at the same offset and timing,
so both are served in the same core cycle: a read of ``STATUS`` and a
write of ``SYNC`` to ``FLAGS``. The read shows ``OPEN`` when it is served
no later than the abort's cycle, and the first step at which it does is
the step at which the clear shares that cycle with the event. The rules
checked are given below.

+-----------------------------------+--------------------------------------+
| ``STATUS`` read at the same step  | ``FLAGS.SYNC`` after the clear       |
+===================================+======================================+
| ``OPEN`` (clear no later than the | set                                  |
| event)                            |                                      |
+-----------------------------------+--------------------------------------+
| not ``OPEN`` (event one or more   | clear                                |
| cycles before the clear)          |                                      |
+-----------------------------------+--------------------------------------+

The check fails as well when ``STATUS.OPEN`` does not change exactly once
over the steps, so a sweep that misses the serve cycle cannot pass. Eight
steps are run at each of the offsets 0.6, 2.9, 5.4 and 7.7 ns, chosen so
that at the nominal periods every later ``clk_reg`` edge of the access
stays 0.4 ns or more from a core edge. The event meets the clear at step
2 for three offsets and at step 3 for 5.4 ns. The check relies on the
abort leaving the open state in the cycle in which it raises ``SYNC``.

The reference model covers the data path only and holds no flags.

7. Four-state reset check
=========================

``tb/bonito_xcheck_tb.sv`` runs the block in a four-state simulation with
the inputs unknown wherever the interface lets them float: ``reg_req``
while ``rst_reg_n`` is low, ``reg_write``, ``reg_addr`` and ``reg_wdata``
while ``reg_req`` is low, ``smp_valid`` while ``rst_core_n`` is low, and
``smp_data``, ``smp_pulse`` and ``smp_frame`` while ``smp_valid`` is low.
``scan_en`` and ``test_mode`` must be a known 0 in functional use and are
held there. The bench releases both resets, runs 400 core cycles and reads
``ID``, then repeats the read after a register reset alone with ``reg_req``
unknown and after a core reset alone with ``smp_valid`` unknown. It fails
when ``map_valid`` or ``reg_ack`` is unknown at any edge from the fourth
edge of the first reset on, when ``map_gate`` or ``map_bin`` is unknown
with ``map_valid`` high, when ``reg_rdata`` is unknown with ``reg_ack``
high, or when a read of ``ID`` does not return the gate count of the
build. ``tools/run_xcheck.sh`` runs it and exits non-zero on any failure.
The script passes the words of ``RTL_DEFINES`` (``BONITO_GATES=48`` for
the derivative, which the Makefile exports) to the RTL and the bench.

The check was seen to fail with ``rst_core_n`` held unknown during the
reset, where ``map_valid`` stays unknown, and on a scratch copy of the RTL
whose register-side acknowledge has no reset, where ``reg_ack`` is unknown
from the fourth ``clk_reg`` edge of the reset. The former check, with
``reg_req`` held low, passed on that copy, because a known low request
clears the acknowledge on the first edge. An unknown ``reg_req`` after the
release, ``test_mode`` unknown through the release or ``scan_en`` unknown
during the reset does not fail it: the RTL's ``if`` statements take an
unknown condition as false, so these inputs are left to the interface
rule rather than to this check.

8. Surviving control mutant
===========================

The sign-off's mutant check reports one survivor in control logic, the
``~run_q`` term of ``idle`` in the register file stuck at 0. ``idle``
feeds the acceptance of configuration writes, ``FLAGS.CONFIG`` and
``STATUS.IDLE``, and each of these reaches a register or an output only
in the cycle in which an access is served. The mutant's ``idle`` differs
from the design's only while ``CTRL.RUN`` is 1 and the sequencer is
stopped, which happens in the cycle after a write sets ``RUN``. The
acknowledge of that write is then high, so no access can be served.

``make mutant-proof`` writes the mutant at run time by editing a copy of
the RTL in its build folder and proves it equal to the design from reset.
Both designs keep the register port, the register file, the sequencer,
the reset synchronizers and the clock gates, while the code store, the
broadcast, the correlators, the partial-sum buffer and the back end are
black boxes (the model check below also frees the clock-gate cells'
outputs). A black box's outputs take any value in every cycle, and its
inputs are compared in every cycle. The proof therefore covers any
behaviour of the boxed modules, and the designs, equal at every box input
and output, are equal as a whole. The equivalence tool, in its mode for
two designs that both start from reset, gives no answer (exit 2, no
relation between the registers found) after about two minutes, and this
is not taken as a pass. The target then runs a model check of the design
with the same boxes, which proves from reset, in about two seconds, that
the mutant's ``idle`` equals the design's in every cycle in which an access
is served. Hence the mutant changes no port and cannot be caught by any
test at the ports. Both proofs were seen to fail on a mutant that also
drops ``~back_busy``: the equivalence tool reports a difference (exit 1),
and the model check finds a counterexample.

9. Checks seen to fail
======================

Each main check was run once against a faulty input, a changed model
value or a small fault in a scratch copy of the RTL, and failed as shown
in the table below.

+----------------------------------------------+----------------+------------------------------------------+
| Fault                                        | Run            | First failure reported                   |
+==============================================+================+==========================================+
| one value of ``targets/map_1.hex`` changed   | ``workload``   | gate 21 bin 28 differs from the model    |
+----------------------------------------------+----------------+------------------------------------------+
| configuration accepted while the back end is | ``config``     | ``STATUS`` idle with a frame held, then  |
| busy                                         |                | phasors changed under the frame          |
+----------------------------------------------+----------------+------------------------------------------+
| no code pointer reload on an abort           | ``sync``       | frame after the early strobe differs     |
+----------------------------------------------+----------------+------------------------------------------+
| output beat replaced while stalled           | ``stalls``     | stalled beat changed                     |
+----------------------------------------------+----------------+------------------------------------------+
| core acknowledge reset high                  | ``reset_core`` | request answered during core reset       |
+----------------------------------------------+----------------+------------------------------------------+
| core acknowledge with no reset, so that it   | ``reset_core`` | write of 0x33 with the reset 38.6 ns     |
| stays high for one core cycle into a core    |                | after ``reg_req``, ``reg_ack`` on edge 3 |
| reset                                        |                | of the reset. Caught by 5 of 502 sweep   |
|                                              |                | accesses before the offset sweep, and by |
|                                              |                | 51 of 1,030 with it: 46 of its 528, at   |
|                                              |                | 14 of the 16 offsets                     |
+----------------------------------------------+----------------+------------------------------------------+
| core read data cleared by the core reset     | ``reset_core`` | read answered in the reset returns 0     |
|                                              |                | instead of the first pattern (34 sweep   |
|                                              |                | accesses)                                |
+----------------------------------------------+----------------+------------------------------------------+
| held write data cleared by the register      | ``reset_reg``  | abandoned write reads back 0 (9 sweep    |
| reset                                        |                | accesses)                                |
+----------------------------------------------+----------------+------------------------------------------+
| map output not busy while only the offered   | ``config``     | ``STATUS`` 0x0000_0001 with the last     |
| beat is held                                 |                | beat offered, then the ``RANGE_START``   |
|                                              |                | write applied and ``FLAGS.CONFIG`` clear |
+----------------------------------------------+----------------+------------------------------------------+
| register-side acknowledge reset high         | ``reset_reg``  | ``reg_ack`` not low in register reset    |
+----------------------------------------------+----------------+------------------------------------------+
| core serves every cycle of a request         | ``reset_reg``  | ``CODE_ADDR`` moved twice, no-phantom    |
|                                              |                | group fails                              |
+----------------------------------------------+----------------+------------------------------------------+
| ``rst_core_n`` unknown in the four-state     | reset check    | ``map_valid`` unknown, non-zero exit     |
| reset check                                  |                |                                          |
+----------------------------------------------+----------------+------------------------------------------+
| register-side acknowledge with no reset      | reset check    | ``reg_ack`` unknown at 73.1 ns, the      |
|                                              |                | fourth edge of the reset, non-zero exit  |
+----------------------------------------------+----------------+------------------------------------------+
| ``FLAGS`` clear taking precedence over an    | ``sync``       | ``SYNC`` cleared though its event fell   |
| event in the same cycle                      |                | in the cycle of the clear, at each of    |
|                                              |                | the four offsets                         |
+----------------------------------------------+----------------+------------------------------------------+
| ``idle`` without ``~run_q`` and              | mutant proof   | equivalence tool exit 1, model check     |
| ``~back_busy``                               |                | counterexample, non-zero exit            |
+----------------------------------------------+----------------+------------------------------------------+
| bench compiled for 48 gates on a copy of the | every run      | ID gives 40 gates, the bench was built   |
| RTL with ``GATES`` = 40                      |                | for 48                                   |
+----------------------------------------------+----------------+------------------------------------------+
| reset check compiled for 48 gates on the     | reset check    | ``ID`` reads 0x5244_0128, expected       |
| same copy                                    |                | 0x5244_0130, non-zero exit               |
+----------------------------------------------+----------------+------------------------------------------+
| derotator without the repair (ECO 2 sources  | ``overrun``    | frame 1 kept with values that differ     |
| at 40 gates, release RTL at 48), run with    |                | from the model at N = 1,482 to 1,485 at  |
| ``+deadline=1``                              |                | 40 gates and 1,003 to 1,007 at 48, and   |
|                                              |                | first dropped at 1,486 and 1,008         |
+----------------------------------------------+----------------+------------------------------------------+

10. Run times
=============

The table below gives the time of each run in Verilator at ``GATES`` =
40, on one thread and without the build, as the sign-off bench check
reports them. The release runs were timed on the release sources, and the
``overrun`` run with ``+deadline=1`` on the ECO 3 sources, since only
sources with the derotator repair pass it. Wall times vary by up to a
fifth between repeats on the same machine.

+-------------------+-------------------+---------------+
| Run               | Simulated (ms)    | Wall time (s) |
+===================+===================+===============+
| ``workload``      |              1.89 |           0.7 |
+-------------------+-------------------+---------------+
| ``worst``         |              1.91 |           0.7 |
+-------------------+-------------------+---------------+
| ``stalls``        |              1.21 |           0.4 |
+-------------------+-------------------+---------------+
| ``overrun``       |              1.84 |           0.7 |
+-------------------+-------------------+---------------+
| ``overrun``,      |             24.39 |           9.4 |
| ``+deadline=1``   |                   |               |
+-------------------+-------------------+---------------+
| ``reset_core``    |              1.66 |           0.8 |
+-------------------+-------------------+---------------+
| ``reset_reg``     |              0.88 |           0.4 |
+-------------------+-------------------+---------------+
| ``config``        |              1.81 |           0.8 |
+-------------------+-------------------+---------------+
| ``sync``          |              1.91 |           0.8 |
+-------------------+-------------------+---------------+
| ``edges``         |              2.39 |           0.9 |
+-------------------+-------------------+---------------+
| ``regs``          |              0.17 |           0.1 |
+-------------------+-------------------+---------------+
| total of the ten  |                   |           6.3 |
| release runs      |                   |               |
+-------------------+-------------------+---------------+

The offset sweep adds 0.22 ms to ``reset_core`` (1.44 ms before) and the
flag sweep 0.07 ms to ``sync`` (1.84 ms before). The workload run prints
``FIGURE frame_cycles 68242`` against the limit of 73,728. Every release
run also passes in the four-state simulator, and in Verilator from
all-ones and from three random start states. The run with
``+deadline=1`` passes in the four-state simulator at 40 and 48 gates.

At ``GATES`` = 48 the workload run prints ``FIGURE frame_cycles 68763``
against the same limit, and every run passes in Verilator and in the
four-state simulator. With ``+deadline=1`` the sign-off bench check gave
15.8 s of simulation for the ten runs at 48 gates with the derotator
repair, and 17.0 s for the twelve runs of the 40-gate ECO 3 sources. Both
are within the 40 s that the sign-off allows for all runs together.

11. Not checked
===============

The following behaviour is not checked by these runs:

* The exact core cycle in which a register access is served. Reads are
  checked against the state before and after, not against that cycle.
* ``STATUS.PRIMING``, since priming ends before a read can follow the
  start. The 64-cycle limit is checked only as the waiting state 120
  cycles after the start is acknowledged.
* The ``CTRL.RUN`` term of ``STATUS.IDLE`` on its own. A write that sets
  ``RUN`` also starts the sequencer, and no other access can be served
  before it has left the stopped state, so the block is never seen
  running and stopped at once. Section 8 proves that the term changes no
  port.
* The result of a read that the core took just before a register reset,
  which has no reply, and whether an abandoned write was served. Either
  is accepted, but a value that mixes two accesses and a second
  ``CODE_ADDR`` increment fail.
* A held address or direction cleared by a register reset while the core
  takes the access. The core then serves a read or a write of ``ID``,
  which looks the same at the ports as an abandoned access that was never
  served.
* The content of the code memory after a core reset, which the
  specification leaves undefined. The code is always reloaded.
* The code memory disturbed by a core reset during a code read (R2-2).
  The bench drives the ports only and may not reach inside the design,
  so it cannot disturb the memory or see it disturbed. R2-2 is covered by
  the reload rule of the interface specification and by the reload that
  every run performs after a core reset.
* Two frames dropped in a row, and the 16-bit wrap of ``FRAMES``.
* Map stalls longer than 16 cycles with frames 73,728 cycles apart, other
  than the forced overrun. The deadline sweep holds the map only with
  frames back to back and gap free, and only around the deadline.
* The overrun deadline on the blocks without the derotator repair, whose
  design files run ``overrun`` without the sweep.
* ``GATES`` other than 40 and 48, other seeds, and other clock periods.
* Scan (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``). These are
  held low here and are covered by the scan shift simulation.

12. ECO 1
=========

ECO 1 makes stepping 2 of the 40-gate block (interface document,
section 6.4): the ``INPUT`` register at 0x09 with ``IQ_SWAP`` in bit 0,
and revision 0x02 in ``ID``. The bench and model of the ECO are the
release files with ``eco/tb.patch`` and ``eco/model.patch`` applied, as
``make eco1-sources`` writes them to ``build/bonito/eco1/src``. The
release files are unchanged, so the release benches still run as before
on the release RTL.

12.1 Bench changes
------------------

The bench takes the stepping from the gate count it was compiled for:
stepping 2 at 40 gates and stepping 1 otherwise. The identity check at the
start of every run then expects 0x5244_0228 at 40 gates and 0x5244_0130 at
48 gates, and still takes ``GATES`` from bits 7:0. In stepping 2 the
``regs`` run counts 0x09 as a mapped register, so its unmapped-address
group no longer writes all ones to it and instead checks that writes to
every unmapped address leave it at 0. Every check of the reset values
includes ``INPUT`` = 0.

The sign-off allows twelve runs per bench, and the release bench has ten,
so the five ECO items (a) to (e) are grouped into two new runs,
``iq_swap`` and ``input_config``. Both fail at once, with a message, on a
bench compiled for stepping 1.

12.2 Model and cases
--------------------

``unpack_samples``, ``pack_samples`` and ``process_frame`` take
``iq_swap``, which is false by default, so that every release map is
unchanged. ``exchange_iq`` exchanges the I and Q fields of both samples of
a pair, ``id_word`` gives the ``ID`` value of a gate count and stepping,
and a case whose ``case.txt`` holds the line ``iq_swap 1`` is checked with
the exchanged reading. Ten new unit tests cover the fields of both
readings against a scalar reference, the exchange and its inverse, the
release maps with the option off, the ``ID`` values, and the ECO case
files. The case files of the model's tests are found from the working
directory, so the tests of the copy in ``build/bonito/eco1/src/model`` run
from the repository root.

``eco/make_cases.py`` writes the cases below from ``tests/cases/targets``
and the patched model. It writes nothing unless the model reproduces the
released targets maps, the exchanged samples read with ``IQ_SWAP`` give
those same maps, and the released samples read with ``IQ_SWAP`` give a
different map. Both cases keep the targets configuration.

+--------------------------+--------+-------------------------------+-------------------------------+
| Case                     | Frames | Samples                       | Maps                          |
+==========================+========+===============================+===============================+
| ``eco1/targets_swapped`` | 3      | targets samples with I and Q  | equal to the targets maps     |
|                          |        | exchanged in every pair       |                               |
+--------------------------+--------+-------------------------------+-------------------------------+
| ``eco1/targets_iq_swap`` | 3      | targets samples as released   | model with ``IQ_SWAP`` = 1;   |
|                          |        |                               | 1,280, 1,277 and 1,279 of the |
|                          |        |                               | 1,280 values differ from the  |
|                          |        |                               | targets maps                  |
+--------------------------+--------+-------------------------------+-------------------------------+

The bench reads the expected maps of ``eco1/targets_swapped`` from the
targets case itself, so item (a) is judged against the released maps.

12.3 Runs
---------

+------------------+------+--------------------------------------+--------------------------------------+
| Run              | Item | Stimulus                             | Checks                               |
+==================+======+======================================+======================================+
| ``iq_swap``      | (a)  | targets configuration, ``IQ_SWAP``   | ``INPUT`` reads 1 and ``FLAGS`` 0    |
|                  |      | set to 1 while idle, then frame 0 of | after the write, and every beat      |
|                  |      | ``eco1/targets_swapped``             | equals ``targets/map_0``             |
+------------------+------+--------------------------------------+--------------------------------------+
|                  | (b)  | frame 1 of the released targets      | every beat equals                    |
|                  |      | samples with ``IQ_SWAP`` still 1,    | ``eco1/targets_iq_swap/map_1``, and  |
|                  |      | then a stop after its last pair      | that map differs from                |
|                  |      |                                      | ``targets/map_1`` in at least half   |
|                  |      |                                      | of its values (1,277 of 1,280)       |
+------------------+------+--------------------------------------+--------------------------------------+
|                  | (e)  | ``IQ_SWAP`` cleared while idle, a    | ``INPUT`` reads 0, every beat equals |
|                  |      | new start and frame 2 of the         | ``targets/map_2``, ``FLAGS`` = 0,    |
|                  |      | released targets samples             | ``FRAMES`` = 3. Item (a) covers the  |
|                  |      |                                      | change from 0 to 1 while idle        |
+------------------+------+--------------------------------------+--------------------------------------+
| ``input_config`` | (d)  | reads after reset, writes of all     | ``ID`` = 0x5244_0228, ``INPUT`` 0    |
|                  |      | ones and of all ones but bit 0 while | after reset, 1 after all ones, 0     |
|                  |      | idle, then a register reset and a    | after all ones but bit 0, every      |
|                  |      | core reset with ``IQ_SWAP`` = 1      | other register at its reset value,   |
|                  |      |                                      | ``INPUT`` kept by the register reset |
|                  |      |                                      | and cleared by the core reset        |
+------------------+------+--------------------------------------+--------------------------------------+
|                  | (c)  | targets configuration and start,     | every write acknowledged, then       |
|                  |      | writes of ``IQ_SWAP`` = 1 while      | ``INPUT`` reads 0 and ``FLAGS`` =    |
|                  |      | waiting for a frame, in pulse 3 of   | ``CONFIG`` (cleared after each).     |
|                  |      | frame 0 with frame 1 following back  | ``STATUS`` shows the frame open      |
|                  |      | to back, and after a stop with frame | after the write in it, and           |
|                  |      | 1 held at a stalled map. Then a new  | ``BACK_BUSY`` without ``IDLE`` after |
|                  |      | start and frame 2                    | the stop. Frames 0, 1 and 2 equal    |
|                  |      |                                      | the targets maps, ``FRAMES`` = 3     |
+------------------+------+--------------------------------------+--------------------------------------+

12.4 Results
------------

All results below are on the ECO 1 sources of ``build/bonito/eco1/src``
at 40 gates unless stated.

+-------------------------------------------+--------------------------------------------------+
| Check                                     | Result                                           |
+===========================================+==================================================+
| model unit tests                          | 49 tests pass, 10 of them new                    |
+-------------------------------------------+--------------------------------------------------+
| sign-off bench check, Verilator           | all 12 runs pass, ``FIGURE frame_cycles 68242``, |
|                                           | 16.7 s of simulation for the 12 runs             |
+-------------------------------------------+--------------------------------------------------+
| sign-off coverage                         | lines 99.74 % (768 of 770), branches 95.92 %     |
|                                           | (329 of 343); the lines and branches not reached |
|                                           | are those of release 1.2                         |
+-------------------------------------------+--------------------------------------------------+
| sign-off mutants, default draw            | 30 of 30 caught, control 19 of 20; the survivor  |
|                                           | is the ``~run_q`` term of section 8              |
+-------------------------------------------+--------------------------------------------------+
| sign-off mutants, draws 2 and 3           | 27 and 28 of 30 caught, control 17 of 20 in      |
|                                           | both. The one mutant drawn in the ``INPUT``      |
|                                           | logic, its address decode inverted (draw 2), is  |
|                                           | caught by ``input_config``. The survivors lie in |
|                                           | logic of release 1.2                             |
+-------------------------------------------+--------------------------------------------------+
| four-state simulator                      | all 12 runs pass                                 |
+-------------------------------------------+--------------------------------------------------+
| bench at 48 gates on the release RTL,     | ``regs`` and ``workload`` pass; ``iq_swap`` fails|
| four-state simulator                      | at once, since stepping 2 needs 40 gates         |
+-------------------------------------------+--------------------------------------------------+

The new runs take the following times in Verilator, as the sign-off bench
check reports them.

+------------------+----------------+---------------+
| Run              | Simulated (ms) | Wall time (s) |
+==================+================+===============+
| ``iq_swap``      |           1.80 |           1.6 |
+------------------+----------------+---------------+
| ``input_config`` |           1.74 |           1.8 |
+------------------+----------------+---------------+

12.5 Checks seen to fail
------------------------

+----------------------------------------------+------------------+------------------------------------------+
| Fault                                        | Run              | First failures reported                  |
+==============================================+==================+==========================================+
| release RTL, with a scratch copy of the      | ``iq_swap``      | ``INPUT`` reads 0 after ``IQ_SWAP`` = 1; |
| bench that expects revision 0x01             |                  | all 1,280 values of                      |
|                                              |                  | ``targets_swapped/0`` differ from        |
|                                              |                  | ``targets/0``, and 1,277 of frame 1 from |
|                                              |                  | the ``IQ_SWAP`` map                      |
+----------------------------------------------+------------------+------------------------------------------+
| the same                                     | ``input_config`` | ``ID`` reads 0x5244_0128; ``INPUT``      |
|                                              |                  | reads 0 after all ones and after the     |
|                                              |                  | register reset; ``FLAGS.CONFIG`` not set |
|                                              |                  | by any of the three refused writes       |
+----------------------------------------------+------------------+------------------------------------------+
| release RTL with the ECO bench               | every run        | ``ID`` reads 0x5244_0128                 |
+----------------------------------------------+------------------+------------------------------------------+
| ``targets/map_2.hex`` replaced by the map of | ``iq_swap``      | 1,279 values of frame 2 differ after     |
| the ``IQ_SWAP`` reading                      |                  | ``IQ_SWAP`` is cleared                   |
+----------------------------------------------+------------------+------------------------------------------+
| ``eco1/targets_iq_swap/map_1.hex`` replaced  | ``iq_swap``      | the maps differ in 0 values, and 1,277   |
| by ``targets/map_1.hex``                     |                  | values of the frame differ               |
+----------------------------------------------+------------------+------------------------------------------+
| scratch copy of the RTL that accepts         | ``input_config`` | ``INPUT`` reads 1 after the write while  |
| ``INPUT`` writes when not idle               |                  | waiting; frames 0 and 1 differ in 1,280  |
|                                              |                  | and 1,277 values                         |
+----------------------------------------------+------------------+------------------------------------------+
| scratch copy of the RTL without the reset of | ``input_config`` | ``INPUT`` reads 0x0000000X after reset   |
| ``IQ_SWAP`` (four-state simulator)           |                  | and 1 after the core reset               |
+----------------------------------------------+------------------+------------------------------------------+
| model that exchanges only sample 2j of a     | model unit tests | 5 failures and 1 error, among them the   |
| pair                                         |                  | field, exchange, frame and case checks   |
+----------------------------------------------+------------------+------------------------------------------+
| release model given to the case generator    | case generator   | stops: the model has no ``IQ_SWAP``      |
|                                              |                  | option                                   |
+----------------------------------------------+------------------+------------------------------------------+

12.6 Not checked
----------------

* The pair at which a change of ``IQ_SWAP`` takes effect. A write is
  applied only while the block is idle, so no frame is open when it is
  served, and the runs check whole frames before and after the change.
* ``IQ_SWAP`` with the wrap, saturate and mixed cases, with gaps in the
  sample stream, or with map stalls.

The four-state reset check of section 7 runs on the ECO's sources with
its bench patched to expect revision 0x02 (``make eco1-xcheck``), and
passed.

13. ECO 2
=========

ECO 2 makes stepping 3 of the 40-gate block (interface specification,
section 6.4): ``BIN_SHIFT`` in bit 16 of ``SCALE`` and revision 0x03 in
``ID``. The bench and model of ECO 2 are those of ECO 1 with
``eco/eco2/tb.patch`` and ``eco/eco2/model.patch`` applied on top, as
``make eco2-sources`` writes them to ``build/bonito/eco2/src``. The files
of the release and of ECO 1 are unchanged.

13.1 Bench changes
------------------

The bench takes stepping 3 at 40 gates and stepping 1 otherwise. The
identity check of every run expects 0x5244_0328 at 40 gates, and the
four-state reset check expects revision 0x03. At stepping 3 the field
mask of ``SCALE`` holds bit 16, so the ``regs`` run writes and reads it
both ways and every load reads it back. The first ``SCALE`` pattern of
the reset sweeps (section 5) carries bit 16 (0x0001_150A), so each core
reset sweep also checks that ``BIN_SHIFT`` returns to 0, and the
``SCALE`` writes that the ``config`` run expects to be refused carry bit
16 too. No run is added: items (a) to (e) of ECO 2 extend the runs
``iq_swap`` and ``input_config``, which fail at once unless the bench is
compiled for stepping 3.

13.2 Model and cases
--------------------

``Config`` holds ``bin_shift``, read from and written to bit 16 of the
``SCALE`` word, so that a case's ``config.hex`` carries it. With it set,
``process_frame`` returns the map in ``map_bin`` order: column b holds
bin (b + 16) mod 32 (``shift_bins``, ``port_bin``). ``id_word`` knows
revision 0x03, and ``check_case`` refuses a case whose ``case.txt`` and
configuration disagree on ``BIN_SHIFT``. Thirteen new unit tests cover the
``SCALE`` word, the bin numbering against the rule of the specification,
a frame with ``BIN_SHIFT`` and with both options, the ``ID`` values, every
release and ECO 1 case recomputed unchanged, and the ECO 2 case against a
scalar reference.

``eco/eco2/make_cases.py`` writes the case below from
``tests/cases/targets`` and the patched model. It writes nothing unless
the model reproduces the released targets maps with ``BIN_SHIFT`` = 0,
gives those maps with bin m moved to (m + 16) mod 32 with ``BIN_SHIFT`` =
1, and gives that same map for the exchanged samples of
``eco1/targets_swapped`` read with ``IQ_SWAP`` and ``BIN_SHIFT`` both 1.
``make eco2-cases-check`` (in CI) runs the generator into the build folder
and fails unless its output equals the committed case; it was seen to
fail on a copy of the case with one map file changed.

+-----------------------------+--------+----------------------------+-------------------------------+
| Case                        | Frames | Samples and configuration  | Maps                          |
+=============================+========+============================+===============================+
| ``eco2/targets_bin_shift``  | 3      | targets samples as         | targets maps with bin m at    |
|                             |        | released, targets          | (m + 16) mod 32; 1,280, 1,278 |
|                             |        | configuration with         | and 1,280 of the 1,280 lines  |
|                             |        | ``SCALE`` = 0x0001_1F05    | differ from the targets maps  |
+-----------------------------+--------+----------------------------+-------------------------------+

13.3 Runs
---------

+------------------+------+--------------------------------------+--------------------------------------+
| Run              | Item | Stimulus                             | Checks                               |
+==================+======+======================================+======================================+
| ``iq_swap``      |      | after the part of section 12.3       | the case's configuration is the      |
|                  |      |                                      | targets one with bit 16 of ``SCALE`` |
|                  |      |                                      | set, each of its maps is the targets |
|                  |      |                                      | map with bin m at (m + 16) mod 32,   |
|                  |      |                                      | and differs from it at the same bin  |
|                  |      |                                      | in at least half of the values       |
+------------------+------+--------------------------------------+--------------------------------------+
|                  | (a), | a stop, ``BIN_SHIFT`` set to 1 while | ``SCALE`` reads 0x0001_1F05 and      |
|                  | (e)  | idle, a start, then frame 0 of the   | ``FLAGS`` 0 after the write; every   |
|                  |      | targets samples with the map sink    | beat equals                          |
|                  |      | stalling at random, and a stop       | ``eco2/targets_bin_shift/map_0``     |
+------------------+------+--------------------------------------+--------------------------------------+
|                  | (b)  | ``IQ_SWAP`` set to 1 while idle with | ``SCALE`` still reads 0x0001_1F05;   |
|                  |      | ``BIN_SHIFT`` still 1, frame 1 of    | every beat equals                    |
|                  |      | ``eco1/targets_swapped``             | ``eco2/targets_bin_shift/map_1``     |
+------------------+------+--------------------------------------+--------------------------------------+
|                  | (e)  | ``SCALE`` and ``INPUT`` set back     | ``SCALE`` reads 0x0000_1F05, every   |
|                  |      | while idle, frame 2 of the targets   | beat equals ``targets/map_2``,       |
|                  |      | samples                              | ``FLAGS`` = 0, ``FRAMES`` = 6        |
+------------------+------+--------------------------------------+--------------------------------------+
| ``input_config`` | (d)  | ``SCALE`` written while idle with    | ``ID`` = 0x5244_0328 and every       |
|                  |      | all ones, all ones but bit 16, and   | register at its reset value, with    |
|                  |      | bit 16 alone, then its reset value;  | ``SCALE`` = 0x0000_1F05; then        |
|                  |      | a register reset and a core reset    | 0x0001_1F0F, 0x0000_1F0F,            |
|                  |      | with ``BIN_SHIFT`` = 1               | 0x0001_0000, ``FLAGS`` 0, reset      |
|                  |      |                                      | values again; ``BIN_SHIFT`` kept by  |
|                  |      |                                      | the register reset, cleared by the   |
|                  |      |                                      | core reset                           |
+------------------+------+--------------------------------------+--------------------------------------+
|                  | (c)  | ``SCALE`` = 0x0001_0A03, which       | every write acknowledged, then       |
|                  |      | differs from the targets value in    | ``SCALE`` reads 0x0000_1F05 and      |
|                  |      | every field, written after each      | ``FLAGS`` = ``CONFIG`` (cleared      |
|                  |      | ``INPUT`` write of section 12.3:     | after each). Frames 0 and 1 equal    |
|                  |      | while waiting, in pulse 3 of frame 0 | the targets maps, so neither the     |
|                  |      | with frame 1 back to back, and after | open frame nor the next has its bins |
|                  |      | a stop with frame 1 held at a        | shifted, the held beat stays         |
|                  |      | stalled map                          | unchanged, and frame 2 is exact      |
+------------------+------+--------------------------------------+--------------------------------------+

The sign-off's gate-level simulation runs every run of the bench on the
synthesized and on the routed netlist of each ECO 2 revision, from three
random starts and from all ones. ``input_config`` there covers items (c)
and (d), and ``iq_swap`` gives all 32 beats of each of the 40 gates with
``BIN_SHIFT`` = 1 in item (a), and again in item (b) (item (f)).

13.4 Results
------------

All results below are on the ECO 2 sources of ``build/bonito/eco2/src``
at 40 gates unless stated.

+-------------------------------------------+--------------------------------------------------+
| Check                                     | Result                                           |
+===========================================+==================================================+
| model unit tests                          | 62 tests pass, 13 of them new                    |
+-------------------------------------------+--------------------------------------------------+
| sign-off bench check, Verilator           | all 12 runs pass, ``FIGURE frame_cycles 68242``, |
|                                           | 18.6 s of simulation for the 12 runs             |
+-------------------------------------------+--------------------------------------------------+
| sign-off coverage                         | lines 99.74 % (770 of 772), branches 95.92 %     |
|                                           | (329 of 343); the lines and branches not reached |
|                                           | are those of release 1.2                         |
+-------------------------------------------+--------------------------------------------------+
| sign-off mutants, default draw            | 30 of 30 caught, control 19 of 20; the survivor  |
|                                           | is the ``~run_q`` term of section 8. The one     |
|                                           | mutant drawn in the ECO 2 logic, bit 4 of        |
|                                           | ``map_bin`` inverted, is caught                  |
+-------------------------------------------+--------------------------------------------------+
| sign-off mutants, draws 2 and 3           | 27 and 28 of 30 caught, control 17 of 20 in      |
|                                           | both; no mutant is drawn in the ECO 2 logic, and |
|                                           | the survivors lie in logic of release 1.2        |
+-------------------------------------------+--------------------------------------------------+
| four-state simulator                      | all 12 runs pass                                 |
+-------------------------------------------+--------------------------------------------------+
| four-state reset check with revision 0x03 | passes                                           |
+-------------------------------------------+--------------------------------------------------+
| bench at 48 gates on the release RTL,     | ``regs``, ``workload``, ``reset_core`` and       |
| four-state simulator                      | ``config`` pass; ``iq_swap`` fails at once,      |
|                                           | since stepping 3 needs 40 gates                  |
+-------------------------------------------+--------------------------------------------------+

The extended runs take the following times in Verilator, as the sign-off
bench check reports them.

+------------------+----------------+---------------+
| Run              | Simulated (ms) | Wall time (s) |
+==================+================+===============+
| ``iq_swap``      |           3.52 |           3.1 |
+------------------+----------------+---------------+
| ``input_config`` |           1.75 |           1.6 |
+------------------+----------------+---------------+

13.5 Checks seen to fail
------------------------

+----------------------------------------------+------------------+------------------------------------------+
| Fault                                        | Run              | First failures reported                  |
+==============================================+==================+==========================================+
| scratch copy of the RTL that leaves bit 4 of | ``iq_swap``      | 1,280 values of the frame with           |
| ``map_bin`` alone                            |                  | ``BIN_SHIFT`` = 1 and 1,278 of the frame |
|                                              |                  | with both options differ from the model  |
+----------------------------------------------+------------------+------------------------------------------+
| the same, with ``map_0.hex`` of              | ``iq_swap``      | the case check: ``targets_bin_shift/0``  |
| ``eco2/targets_bin_shift`` replaced by       |                  | is not ``targets/0`` with bins shifted   |
| ``targets/map_0.hex`` in a scratch case      |                  | (1,280 values) and differs from it in 0  |
| folder                                       |                  | values; the frame with both options fails|
+----------------------------------------------+------------------+------------------------------------------+
| scratch copy that accepts ``SCALE`` writes   | ``input_config``,| ``SCALE`` reads 0x0001_0A03 after the    |
| when not idle                                | ``config``       | write while waiting; frame 0 differs     |
|                                              |                  | from the targets map; ``SCALE`` reads    |
|                                              |                  | 0x0001_1B04 after the write while        |
|                                              |                  | running                                  |
+----------------------------------------------+------------------+------------------------------------------+
| scratch copy whose ``BIN_SHIFT`` never       | ``iq_swap``,     | ``SCALE`` reads 0x0001_1F05 after        |
| clears once set                              | ``input_config``,| ``BIN_SHIFT`` = 0 and frame 2 differs;   |
|                                              | ``regs``         | 0x0001_1F0F after all ones but bit 16;   |
|                                              |                  | 0x0001_0505 for the pattern 0x5A5A_A5A5  |
+----------------------------------------------+------------------+------------------------------------------+
| scratch copy without the reset of            | ``input_config``,| ``SCALE`` reads 0x0001_1F05 after a core |
| ``BIN_SHIFT``                                | ``reset_core``   | reset; core reset sweep writes of        |
|                                              |                  | ``SCALE`` read back 0x0001_1F05          |
+----------------------------------------------+------------------+------------------------------------------+
| scratch copy that reads ``SCALE`` without    | ``regs``,        | 0x0000_1F0F after all ones, 0 after bit  |
| bit 16                                       | ``input_config``,| 16 alone, 0x0000_1F05 after              |
|                                              | ``iq_swap``      | ``BIN_SHIFT`` = 1 while idle             |
+----------------------------------------------+------------------+------------------------------------------+
| scratch copy with revision 0x02 in ``ID``    | every run        | ``ID`` reads 0x5244_0228                 |
+----------------------------------------------+------------------+------------------------------------------+
| model that moves bins by 8 instead of 16     | model unit tests,| 4 failures and 1 error, among them the   |
|                                              | case generator   | bin numbering, frame and case checks;    |
|                                              |                  | the generator stops at frame 0           |
+----------------------------------------------+------------------+------------------------------------------+

13.6 Not checked
----------------

* The beat at which a change of ``BIN_SHIFT`` takes effect. A write is
  applied only while the block is idle, when no beat is offered, and the
  runs check whole frames before and after the change.
* ``BIN_SHIFT`` with the wrap, saturate and mixed cases, with gaps in the
  sample stream, or across an overrun. Map stalls are checked with
  ``BIN_SHIFT`` = 1 on one frame only.

14. ECO 3
=========

ECO 3 makes stepping 4 of the 40-gate block (interface specification,
section 6.4): the repaired overrun decision and revision 0x06 in ``ID``.
The derivative takes the same repair of the derotator. The bench and
model of ECO 3 are those of ECO 2 with ``eco/eco3/tb.patch`` and
``eco/eco3/model.patch`` applied on top, as ``make eco3-sources`` writes
them to ``build/bonito/eco3/src``.

14.1 Bench and model changes
----------------------------

The bench takes stepping 4 at 40 gates, whose identity check expects
0x5244_0628, and keeps the field mask of ``SCALE`` and the runs
``iq_swap`` and ``input_config`` of steppings 3 and later. The model's
``id_word`` knows revision 0x06 for stepping 4, and two unit tests
check it and refuse stepping 4 at 48 gates. No case is added: the
deadline sweep uses frames 0 and 1 of the targets case.

14.2 Runs
---------

The design files of stepping 4 and of the derivative list the ``overrun``
run with ``+deadline=1`` (section 4), so that the sweep runs in the
sign-off's bench, coverage, mutant and netlist checks of both blocks.
``make deadline-sweep`` runs the sweep alone through the sign-off's bench
check on four source sets and judges each from the run's log.

+------------------------------------+-------+-----------------+-------------------------------------------+
| Sources                            | Gates | Expected        | Result (run R22)                          |
+====================================+=======+=================+===========================================+
| ECO 2's copy, stepping 3           | 40    | the sweep fails | fails at releases 1,482 to 1,485, 32      |
|                                    |       |                 | errors, all in bins 24 to 31 of gate 39   |
+------------------------------------+-------+-----------------+-------------------------------------------+
| ``rtl/``, releases 1.2 to 1.4      | 48    | the sweep fails | fails at releases 1,003 to 1,007, 40      |
|                                    |       |                 | errors, all in bins 24 to 31 of gate 47   |
+------------------------------------+-------+-----------------+-------------------------------------------+
| ECO 3's copy, stepping 4           | 40    | the sweep       | passes, first drop at 1,482               |
|                                    |       | passes          |                                           |
+------------------------------------+-------+-----------------+-------------------------------------------+
| ``rtl/`` with the repair           | 48    | the sweep       | passes, first drop at 1,003               |
|                                    |       | passes          |                                           |
+------------------------------------+-------+-----------------+-------------------------------------------+

``scripts/deadline_before.py``, which judges these runs, was seen to fail
once on a bad input: asked to find the failure on the repaired 48-gate
sources, where the sweep passes, it printed ``FAIL, the sweep passes on
sources without the repair`` and exited 1.

14.3 Not checked
----------------

- The sweep's window is fixed at each gate count. The sweep checks that
  it holds kept and dropped frames, so a moved deadline fails the run
  rather than passing it, and the window must then be moved.
- The sweep sends frames back to back with the map stalled from before
  the first beat of the frame before. Other stall patterns near the
  deadline are not swept.
- The patch's OR-in and forms are proved by the SAT solver against the
  patched RTL's netlist at the register inputs behind them; the
  sign-off's equivalence and RTL checks prove the final netlists whole.
