.. ==========================================================================
.. model.rst
.. Reference model and testbench cases
.. ==========================================================================

=====================================
Bonito-RDP reference model
=====================================

1. Model
========

The reference model (``model/bonito_model.py``) computes the map that
Bonito-RDP must return for a frame of samples and a configuration. It is
written from section 7 of the Bonito-RDP interface specification and is
bit-exact at the map output. It needs Python 3 and numpy, and one frame at
40 gates takes well under a second.

The model follows the data path step by step. Each step keeps the integer
widths of the specification, and every intermediate value is held exactly in
64-bit integers before it is rounded and limited.

The steps and the functions that carry them out are listed below.

+---------------------+--------------------+------------------------------------------------+
| Step                | Function           | Result                                         |
+=====================+====================+================================================+
| sample unpacking    | ``unpack_samples`` | I and Q of 32 pulses of 4,096 samples          |
+---------------------+--------------------+------------------------------------------------+
| code unpacking      | ``code_chips``     | 4,096 chips of +1 or -1                        |
+---------------------+--------------------+------------------------------------------------+
| correlation         | ``correlate``      | partial sums A(g, b) of every pulse            |
+---------------------+--------------------+------------------------------------------------+
| derotation          | ``derotate``       | profiles P(g, h), rounded and limited          |
+---------------------+--------------------+------------------------------------------------+
| corner turn         | ``corner_turn``    | 32 pulses for each gate and hypothesis         |
+---------------------+--------------------+------------------------------------------------+
| Doppler FFT         | ``doppler_fft``    | five stages with ``FFT_MASK``, bins reordered  |
+---------------------+--------------------+------------------------------------------------+
| bin selection       | ``select_bins``    | bin m taken from hypothesis m >> 3             |
+---------------------+--------------------+------------------------------------------------+
| map words           | ``map_words``      | I in bits 31:16, Q in bits 15:0, gate by gate  |
+---------------------+--------------------+------------------------------------------------+

``process_frame`` chains these steps. When it is given a dictionary of
counts, it also records how many I or Q components were limited by
``sat16`` at the derotator and at each FFT stage. A value that is limited
at a butterfly output counts once for that stage.

2. Case files
=============

The generator (``model/make_cases.py``) writes one folder for each case under
``tests/cases`` for 40 gates, and under ``tests/cases/gatesN`` for another
gate count N (``tests/cases/gates48`` for the derivative). The files are
plain hex text for ``$readmemh``, with one lower-case value a line and no
header.

The files of a case are listed below.

+-------------------+--------------------+-----------------------------------------------------+
| File              | Lines x digits     | Content                                             |
+===================+====================+=====================================================+
| ``config.hex``    | 290 x 8            | line 0 ``RANGE_START``, line 1 ``SCALE``,           |
|                   |                    | lines 2 to 33 ``PHASOR[0..31]``, lines 34 to 289    |
|                   |                    | code words 0 to 255 (bits 15:0)                     |
+-------------------+--------------------+-----------------------------------------------------+
| ``samples_F.hex`` | 65,536 x 6         | ``smp_data`` of pair j of pulse p on line           |
|                   |                    | p x 2,048 + j                                       |
+-------------------+--------------------+-----------------------------------------------------+
| ``map_F.hex``     | GATES x 32 x 8     | expected ``map_data`` of gate g and bin m on line   |
|                   |                    | g x 32 + m                                          |
+-------------------+--------------------+-----------------------------------------------------+
| ``case.txt``      | a few              | key and value on each line: gates, frames,          |
|                   |                    | range_start, derot_shift, fft_mask (decimal), a     |
|                   |                    | description and the generator                       |
+-------------------+--------------------+-----------------------------------------------------+

The code words of ``config.hex`` are written through ``CODE_ADDR`` = 0
followed by 256 writes of ``CODE_DATA``. F is the frame number from 0.

3. Cases
========

Every case uses a random code and point targets with noise. A target has a
delay, an amplitude, a Doppler bin from pulse to pulse, and a phase slope
across the eight blocks that matches one hypothesis. Its Doppler bin lies in
the eight bins that its hypothesis keeps, so it appears in the map. Samples
are rounded and clipped to -32 to 31.

In ``targets`` and ``saturate`` the phasor of hypothesis h and block b is
2,047 exp(-j (h - 1.5) b pi / 16), rounded. In ``wrap`` and ``mixed`` each
hypothesis has a random slope within pi/8 rad a block, a random magnitude of
1,200 to 2,047 and a random start phase, and the targets follow those
slopes. Targets are placed at most at gate ``GATES`` - 4, so the cases
can be made again for 40, 48 or 56 gates. The committed cases are made for
40 and 48 gates from the same seeds. At 48 gates the targets beyond gate 36
keep their own gate (40, 41 and 44), so their samples differ from those of
the 40-gate cases.

The four cases are listed below, with the saturation counts of the model at
40 gates.

+--------------+-----------------+-----------------+--------------+--------+------------------------------------------+
| Case         | ``RANGE_START`` | ``DEROT_SHIFT`` | ``FFT_MASK`` | Frames | Coverage                                 |
+==============+=================+=================+==============+========+==========================================+
| ``targets``  | 100             | 5               | 0x1F         | 3      | default scaling, three or four targets   |
|              |                 |                 |              |        | at gates 3 to 36 that move and change    |
|              |                 |                 |              |        | between frames, no saturation            |
+--------------+-----------------+-----------------+--------------+--------+------------------------------------------+
| ``wrap``     | 4,070           | 4               | 0x1B         | 2      | gates on both sides of the end of the    |
|              |                 |                 |              |        | code (gate 26 has delay 0), stage 2      |
|              |                 |                 |              |        | unscaled, no saturation                  |
+--------------+-----------------+-----------------+--------------+--------+------------------------------------------+
| ``saturate`` | 0               | 0               | 0x00         | 1      | full-scale targets, 622 values limited   |
|              |                 |                 |              |        | at the derotator and 499 to 1,104 at     |
|              |                 |                 |              |        | each FFT stage                           |
+--------------+-----------------+-----------------+--------------+--------+------------------------------------------+
| ``mixed``    | 2,000           | 2               | 0x15         | 1      | moderate targets, 48 values limited at   |
|              |                 |                 |              |        | the derotator and 0 to 60 at each FFT    |
|              |                 |                 |              |        | stage                                    |
+--------------+-----------------+-----------------+--------------+--------+------------------------------------------+

At 48 gates ``saturate`` has 671 values limited at the derotator and 599
to 1,379 at each FFT stage, and ``mixed`` has the counts given above.

The generator is deterministic. Its random values come from numpy's
``RandomState``, whose streams do not change between releases, with a fixed
seed for each case.

4. Running
==========

The commands below are run from the top of the repository.

+----------------------------------------------------------+-------------------------------------------+
| Command                                                  | Action                                    |
+==========================================================+===========================================+
| ``python3 model/make_cases.py``                          | writes all cases at 40 gates and prints   |
|                                                          | the saturation counts of every frame      |
+----------------------------------------------------------+-------------------------------------------+
| ``python3 model/make_cases.py --gates 48``               | writes all cases at 48 gates into         |
|                                                          | ``tests/cases/gates48``                   |
+----------------------------------------------------------+-------------------------------------------+
| ``python3 model/make_cases.py --gates 56 --out DIR``     | writes the cases for another window size  |
|                                                          | into another folder                       |
+----------------------------------------------------------+-------------------------------------------+
| ``python3 model/bonito_model.py tests/cases/*``          | recomputes every map from the config and  |
|                                                          | sample files and compares it to the file, |
|                                                          | for both gate counts                      |
+----------------------------------------------------------+-------------------------------------------+
| ``python3 -m unittest discover -s model -v``             | runs the tests of the model               |
+----------------------------------------------------------+-------------------------------------------+

The tests compare the model with computations written independently from
the specification: a loop over the correlation and derotation sums, a
butterfly-by-butterfly FFT for random values of ``FFT_MASK``, the floating
point DFT divided by 32 (within 3 LSB at ``FFT_MASK`` = 0x1F), values worked
out by hand for ``rnd``, ``sat16`` and the first two FFT stages, and the
twiddle formula. The checks of the case files run once for the 40-gate and
once for the 48-gate cases. They recompute gates of the committed cases
with the loop reference, the last gate included, check the saturation
counts of ``saturate`` and ``mixed``, and regenerate every case in a
temporary folder, which must give identical files. A further test checks
that the map of a frame at 48 gates begins with its maps at 8 and 40
gates.
