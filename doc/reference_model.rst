Birch-SAU reference model
=========================

The reference model describes the slot bit for bit at the level of its ports.
Given the register values, a bundle stream and a pulse stream, it gives the
contribution of every lane, the bank writes after merging, the accumulators,
the unloaded tile, ``PERF_UPDATES``, ``PERF_BUNDLES``, the number of bank
writes and ``PULSE_ERR``. It has no notion of cycles. Which record an
operation reads is settled by the order of the two streams, which the
ownership rules make independent of timing. The model is plain Python 3.11
with the standard library only.

Usage
-----

The cases of the top and partition testbenches, the error figures below
and the model's own tests are produced from the project root by::

   python3 model/gen_cases.py --out tests/cases
   python3 model/gen_part_cases.py --out tests/part_cases
   python3 model/error_study.py --seed 1
   python3 -m pytest tests/model

The generators use fixed seeds, so the case files are the same on every
run, and two of the tests regenerate them and compare them byte for byte
with the committed ones.

Library
-------

``model/birch_sau_model.py`` can be imported from any script.

.. list-table::
   :header-rows: 1

   * - name
     - role
   * - ``Operation``, ``encode_bundle``, ``decode_bundle``
     - lane operation fields and the 128-bit ``bundle_data``
   * - ``encode_header``, ``encode_geometry0``, ``encode_geometry1``, ``encode_sample_beat``, ``record_beats``
     - pulse record beats, as (``pulse_data``, ``pulse_last``) pairs
   * - ``Window``
     - one loaded record: ``bx``, ``by``, ``bz``, ``r0``, ``k``, ``first``, ``last``, ``empty`` and the samples
   * - ``LaneArithmetic``
     - the nine steps of the lane for a window, a pixel and ``TILE_PITCH``, returned with every intermediate value in a ``LaneResult``
   * - ``RecordParser``
     - header, geometry and sample beats, early and missing ``pulse_last``, dropped words, ``PULSE_ERR``
   * - ``Slot``
     - window states, admission, merging, accumulation, unload and counters

``Slot.run(bundles, beats)`` plays both streams in order, each as far as the
window states allow, and raises ``Deadlock`` when neither can move.
``Slot.take_beat`` and ``Slot.admit`` drive the two ports one step at a time,
and ``Slot.unload`` returns the 1,024 tile beats and clears the image.

Units and widths
----------------

Every value is an integer. Shifts of negative values and the interpolation
product round toward minus infinity, as the specification's lane arithmetic
requires.

.. list-table::
   :header-rows: 1

   * - quantity
     - unit
     - format
   * - ``ax``, ``ay``, ``az``, ``TILE_X0``, ``TILE_Y0``
     - range unit, 1/16 of a sample spacing
     - 24-bit signed
   * - ``bx``, ``by``, ``bz``
     - range unit
     - 22-bit signed, saturated
   * - ``TILE_PITCH``
     - range unit
     - 12-bit unsigned
   * - ``r0``, ``R``
     - range unit
     - 24-bit unsigned, ``R`` below 2^21 when in range
   * - ``k``
     - 2^-16 cycle per range unit
     - 16-bit unsigned
   * - ``n``, ``f``
     - sample, 1/16 sample
     - ``f`` 4-bit
   * - ``phase``
     - 2^-16 cycle
     - 16 bits, of which the rotation uses 8 (``q``, ``i``)
   * - ``T[j]``
     - 1/32768
     - 16-bit, 402 to 32765
   * - samples, ``vI``, ``vQ``
     - LSB
     - 16-bit signed
   * - ``cI``, ``cQ``
     - LSB
     - 17-bit signed
   * - merged sum
     - LSB
     - 20-bit signed
   * - accumulators
     - LSB
     - 32 bits, modulo 2^32

Ownership
---------

Each window of each lane is EMPTY, LOADING or FULL in the model. A header
waits until its window is EMPTY, and a bundle waits until the window of every
active lane is FULL. An admitted operation with the last-use bit makes its
window EMPTY at once. The slot holds the window RELEASED until the read has
passed, which delays the next record but never changes which record an
operation reads, so the model leaves that state out.

Record parsing
--------------

A record that ends early, before its first sample beat, leaves its window
FULL and empty, so every operation on it contributes zero and its geometry
does not matter. When sample beats run past word 127, ``last`` is 255 and
``first`` stays ``2*w0``. A record discarded for its lane field is skipped up
to and including its ``pulse_last`` beat. With ``LANES`` = 8 and a 3-bit
lane field no record can be discarded this way, so no case contains one.

Testbench cases
---------------

``tests/cases`` holds one set of files per case, each named after the case
and read with ``$readmemh`` after a first comment line. The tile
expected in ``expect`` is the image after every bundle of the case, starting
from zero.

.. list-table::
   :header-rows: 1

   * - file
     - lines after the comment
   * - ``NAME.cfg.hex``
     - ``TILE_X0`` and ``TILE_Y0`` sign-extended to 32 bits, then ``TILE_PITCH``, 8 digits each
   * - ``NAME.bundles.hex``
     - the count N, then N values of ``bundle_data``, 32 digits each
   * - ``NAME.pulses.hex``
     - the count M, then M beats with ``pulse_last`` in bit 64 and ``pulse_data`` below, 17 digits each
   * - ``NAME.expect.hex``
     - 1,024 tile beats in pixel order, Q accumulator in the upper half, 16 digits each
   * - ``NAME.counts.hex``
     - updates, bundles, bank writes, and 1 when ``PULSE_ERR`` must be set, 8 digits each

The records of every case are arranged in window sets. Set ``s`` uses
window ``s`` mod 2 in every lane with one record per lane, every lane has
at least one active operation in every set, and the last one carries the
last-use bit. The records of a set precede its bundles' needs in the pulse
stream and follow the records of the set before, so both streams can be
presented at full rate or with gaps without waiting on each other forever.
Inactive lanes carry random window and last-use bits, which must be ignored.
In most records the antenna stands 5,000 to 8,000 range units from the tile centre
and up to 1,500 above or below it, and samples are random 16-bit values.

.. list-table::
   :header-rows: 1

   * - case
     - bundles
     - beats
     - updates
     - bank writes
     - content
   * - ``workload``
     - 3,072
     - 2,880
     - 24,576
     - 3,072
     - pulse-parallel bundles on pixels 0 to 1023 over three sets, records of 120 beats
   * - ``spread``
     - 512
     - 1,808
     - 4,096
     - 4,096
     - eight distinct pixels per bundle, two in each bank, over two sets
   * - ``random``
     - 400
     - 992
     - 1,928
     - 1,301
     - random masks, merges and one bank in favour, ``TILE_PITCH`` 23, some operations outside their windows
   * - ``unload_burst``
     - 84
     - 960
     - 429
     - 303
     - ends with four bundles on eight distinct pixels of bank 0
   * - ``unload_parallel``
     - 61
     - 904
     - 259
     - 169
     - ends with one pulse-parallel bundle on pixel 0
   * - ``window_edges``
     - 106
     - 3,559
     - 574
     - 566
     - ``n`` at 0, 254 and 255, ranges before ``r0`` and past ``last``, ``first`` above 0, a short record after a full one, ``f`` at 0 and 15, every quadrant, ``|d|`` at and just below 2^20, saturated ``bx`` and ``by``, an empty record
   * - ``pulse_errors``
     - 40
     - 1,298
     - 213
     - 160
     - ``pulse_last`` early on a sample, the header and each geometry beat, ``pulse_last`` missing with three discarded beats, words past 127, then a clean set

The generator checks that ``window_edges`` reaches each of its edges and that
every case sets ``PULSE_ERR`` exactly when it should.

Arithmetic error
----------------

``model/error_study.py`` compares the lane with a floating-point
backprojection of the same operation. The reference takes the true range
``sqrt(dx^2 + dy^2 + dz^2)``, interpolates linearly at the exact fractional
sample position and rotates by ``exp(j*2*pi*R*k/2^16)`` with that range.
Geometry is uniform within the range limit of 2^20, and ``r0`` is drawn so
that ``n`` is uniform over the whole window. Two kinds of samples are used:
independent random 16-bit I and Q ("white"), and a tone of at most 1/8 cycle
per sample with an amplitude of half to full scale ("tone"). Rows marked
"integer R" compare against the same reference evaluated at the integer
``R`` of step 3, which isolates the datapath from the floor of the range.
Errors in LSB are magnitudes of the complex error. The figures are from
``python3 model/error_study.py --seed 1`` with 100,000 cases for each kind.

.. list-table::
   :header-rows: 1

   * - quantity
     - white, any ``k``, max
     - white, any ``k``, RMS
     - tone, ``k`` < 1024, max
     - tone, ``k`` < 1024, RMS
   * - rotation phase, integer R
     - 0.01229 rad (0.704°)
     - 0.00713 rad (0.408°)
     - 0.01229 rad (0.704°)
     - 0.00713 rad (0.408°)
   * - rotation phase, exact R
     - 3.1416 rad (180.0°)
     - 1.576 rad (90.3°)
     - 0.1086 rad (6.22°)
     - 0.0333 rad (1.91°)
   * - interpolation, integer R
     - 1.33 LSB
     - 0.71 LSB
     - 1.33 LSB
     - 0.71 LSB
   * - interpolation, exact R
     - 5,060 LSB
     - 1,362 LSB
     - 1,502 LSB
     - 403 LSB
   * - contribution, integer R
     - 566 LSB
     - 156 LSB
     - 402 LSB
     - 175 LSB
   * - contribution, exact R
     - 87,790 LSB
     - 27,148 LSB
     - 4,559 LSB
     - 910 LSB

The floor of ``R`` in step 3 is the largest contributor. The rotation sees a
range up to one unit short, a phase lag of up to ``2*pi*k/2^16``, so for
large ``k`` the phase of a contribution is lost altogether, and with ``k``
up to 1,024 the lag stays under 0.0982 rad. The same floor places the
interpolation up to 1/16 sample early, which costs up to 1/16 of the step
between neighbouring samples. Because a range unit is 1/16 of a sample, the
4-bit fraction ``f`` loses nothing beyond this floor.

Within the datapath the 8-bit phase index dominates. The half-step table
puts the rotation at the centre of each 1/256 turn, so its phase error is
uniform within ±pi/256 (0.0123 rad), which amounts to about 570 LSB on a
full-scale sample. Rounding ``T`` to 16 bits adds under 2e-5 rad, and its
scale of 32767 instead of 32768 lowers the gain by 3e-5.

The floors in steps 7 and 9 each lose up to 1 LSB. The interpolation floor is
rotated with the sample and averages out, but the floor of step 9 does not,
so every update carries a bias of -0.5 LSB in I and in Q (the study measures
-0.50 in both). A pixel that accumulates N updates is therefore about N/2 LSB
low in each part.
