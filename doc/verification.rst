Salzwedel-MRR verification
==========================

The testbench ``mrr_top_tb`` drives histogram beats into ``mrr_top`` and
compares every result word with the output of a Python reference model. The
model is written from the interface specification alone and follows its
result arithmetic bit for bit. Where the model and the RTL disagree, the
model is taken as the reference until the specification says otherwise.

Reference model
---------------

The model is ``model/mrr_model.py``. It resolves each frame in every quarter
that streams it, row by row across the quarters, and keeps the resolved list
of every pixel, so that the consistency stage of a later pixel in the same or
a neighboring quarter can read it. ``TAPS`` is a parameter of the model and may be set from 6 to
12. The design itself is built with 8 taps.

Synthetic scenes come from ``model/scene.py``. Every histogram is made from
integers and a seed by a counter hash, so a scenario gives the same vectors on
every machine and numpy version.

.. list-table::
   :header-rows: 1

   * - Scene
     - Content of each pixel
   * - ``rain``
     - a window return near the sensor, two broad weak rain returns and one
       strong target, all well apart, so that four returns pass the default
       threshold
   * - ``narrow``
     - up to three narrow, strong targets, some only 3 bins wide
   * - ``glass``
     - a strong window return within the first bins and a target behind it
   * - ``fog``
     - one broad hump about 200 bins wide under noise
   * - ``noise``
     - background counts only
   * - ``empty``
     - every bin 0
   * - ``mixed``
     - each pixel takes one of the kinds above at random

The unit tests check the model against cases worked out by hand. You run
them with::

    python3 -m pytest tests/test_model.py

Vector generator
----------------

Each run of the testbench has a folder ``tests/cases/<run>/`` that holds a
``scenario.json`` written by hand. You generate the vector files beside it
with::

    python3 tests/gen_cases.py tests/cases/workload
    python3 tests/gen_cases.py            # every folder under tests/cases

Every generated file starts with a comment line naming the generator, so
``$readmemh`` skips it.

Vector formats
--------------

Scenario
~~~~~~~~

``scenario.json`` holds one object with these keys:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``test``
     - name of the testbench run
   * - ``taps``
     - number of filter taps, 8 when omitted
   * - ``registers``
     - named register sets, in order. Each set maps register names
       (``ENABLE``, ``COEF``, ``PEAK_THR``, ``WINDOW``, ``RAIN``,
       ``SCORE``) to values, as integers or hex strings. A register that a
       set omits keeps its reset value. The sets are numbered from 0 in the
       order given, at most 16 of them.
   * - ``quarters``
     - a list of four lists, one for each quarter, of the frames that the
       front end streams into that quarter, in order. An empty list means
       that the quarter gets no beats.

A frame is an object with these keys:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``frame``
     - frame number, 0 to 15, driven on ``hist{q}_frame``
   * - ``rows``
     - rows in the frame, 1 to 256, each of 64 pixels
   * - ``scene``, ``seed``
     - scene kind and its seed, ``rain`` and 0 when omitted. The quarter
       number is mixed into the seed, so the same entry gives different
       pixels in each quarter.
   * - ``regs``
     - name of the register set in force for the frame, the first set when
       omitted
   * - ``alt_regs``
     - optional name of a second register set that the design may use for
       this frame instead
   * - ``expect``
     - ``false`` when the design drops the whole frame by rule, so that it
       gives no result, ``true`` when omitted
   * - ``restart``
     - optional ``{"pixel": P, "beat": B}``. The stream of this frame ends
       after beat ``B - 1`` of pixel ``P`` (pixels counted from 0 in the
       frame), and the next frame of the list starts there with
       ``hist_sof``. Pixel ``P`` is dropped and pixels 0 to ``P-1`` are
       resolved. On the last frame of a list, the stream just ends there.

The front end must number the frames of every quarter alike. The model
pairs the ``k``-th frame numbered ``F`` in the list of quarter ``q`` with the
``k``-th frame numbered ``F`` in the lists of quarters ``q-1`` and ``q+1``.
Column 0 of quarter ``q`` reads the above-left list from column 63 of
quarter ``q-1``, and column 63 reads the above-right list from column 0 of
quarter ``q+1``. A neighbor's list is used only when that quarter is enabled
in the ``ENABLE`` value of the frame's register set and it resolved the pixel
in the paired frame. Otherwise the list is empty. A frame with
``expect: false`` resolves no pixel.

The model has no notion of time. Where the pixels that a frame completes
depend on the cycle of an event, such as a core reset or a disable in
mid-frame, the testbench must either place the event at a known beat and
describe it with ``restart``, or leave that frame unchecked.

Files
~~~~~

The generator writes these files into the run's folder. All numbers are
hexadecimal without a prefix, one word to a line.

.. list-table::
   :header-rows: 1

   * - File
     - Line
   * - ``q<q>.hist``
     - one beat of quarter ``q``, 14 digits: bit 52 ``sof``, bits 51:48
       frame number, bits 47:0 ``data``. The frame number is written on every
       beat of the frame.
   * - ``q<q>.exp``
     - one expected 64-bit result word of quarter ``q``, 16 digits, in
       output order
   * - ``q<q>.alt``
     - the words of every frame with ``alt_regs``, computed with that set,
       in the same form and order. The file is written for every quarter and
       is empty when no frame has an alternative.
   * - ``frames.hex``
     - one 128-bit line for each frame of each quarter, quarter 0 first, in
       stream order (see below)
   * - ``regs.hex``
     - one 64-bit line for each APB write: bits 63:56 register set, bits
       43:32 byte address, bits 31:0 data. Each set gives six writes, to
       ``ENABLE``, ``COEF``, ``PEAK_THR``, ``WINDOW``, ``RAIN`` and
       ``SCORE`` in that order. The ``COMMIT`` write is left to the
       testbench.

A line of ``frames.hex`` has 32 digits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - quarter
   * - 123:120
     - frame number
   * - 119:116
     - register set
   * - 115:112
     - alternative register set, equal to bits 119:116 when there is none
   * - 111:108
     - flags: bit 108 expected, bit 109 has an alternative, bit 110 ends by
       ``restart``
   * - 107:96
     - rows
   * - 95:64
     - beats of the frame in ``q<q>.hist``
   * - 63:32
     - words of the frame in ``q<q>.exp``
   * - 31:0
     - words of the frame in ``q<q>.alt``

The frames follow each other in the files without gaps, so you find where a
frame starts by adding up the counts of the frames before it.

The alternative words assume that every quarter with ``alt_regs`` on the
same frame uses its alternative set. If quarters can make different choices
in one frame, the words of columns 0 and 63 depend on the mix, because their
neighbor lists come from the other quarter. Keep such a run to one quarter,
or to quarters that take the set at the same ``hist_sof``.
