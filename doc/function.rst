Function and arithmetic
=======================

This document defines what bcfe computes, bit for bit. The reference model in
``model/`` follows it, and the RTL must match the model on every event word and
every result word. Port and register tables are in the interface
specification; this document covers the arithmetic and the rules that decide
which samples, events and jobs are accepted.

Notation: ``floor`` rounds toward minus infinity, ``>>`` on a signed value is
an arithmetic shift, ``clamp(x, lo, hi)`` saturates. All quantities are
integers.

Segmenter
---------

Sample intake
~~~~~~~~~~~~~

A sample is a 12-bit unsigned value for one of 512 channels. The segmenter
counts cycles from the release of the core reset. A sample that arrives in a
cycle with ``smp_valid`` high is handled by the first rule that applies:

1. While the zero sweep runs or the MBIST holds the segmenter, the sample is
   dropped and counted in ``CNT_SMP_BUSY``. While the core is in reset,
   samples are ignored and nothing is counted.
2. If a sample was accepted in the previous cycle, the sample is dropped and
   counted in ``CNT_SMP_RATE``.
3. If a sample of the same channel was accepted less than 32 cycles earlier,
   the sample is dropped and counted in ``CNT_SMP_RATE``. This covers the
   read-modify-write pipeline, which is shorter than 32 cycles.
4. Otherwise the sample is accepted.

Accepted samples of one channel are processed in arrival order. Samples of
different channels are independent, apart from the shared event queue.

Channel state
~~~~~~~~~~~~~

Each channel owns a 256-bit state word at address ``channel`` of the four
channel-state macros (bits ``64w+63:64w`` in macro ``u_cs<w>``).

=========  =====  ================================================
bits       width  field
=========  =====  ================================================
143:0      144    history, ``hist[k]`` in bits ``12k+11:12k``, k = 0 newest
165:144    22     ``sum`` of the open event's samples
199:166    34     ``sumsq``, sum of their squares
209:200    10     ``dwell``, number of samples in the open event
225:210    16     short detector peak value
229:226    4      short detector position
230        1      short detector valid
231        1      zero
247:232    16     long detector peak value
251:248    4      long detector position
252        1      long detector valid
253        1      zero
254        1      ``warm``
255        1      zero
=========  =====  ================================================

After the core reset is released, and again after every MBIST exit, the
segmenter writes zero to all 512 words (the zero sweep, 512 cycles).

Per-sample update
~~~~~~~~~~~~~~~~~

For an accepted sample ``x`` of a channel with state as above:

1. New history ``h[0] = x``, ``h[k] = hist[k-1]`` for k = 1 to 11.
2. ``sum' = sum + x``, ``sumsq' = sumsq + x*x``, ``dwell' = dwell + 1``,
   ``warm' = warm or (dwell' >= 12)``.
3. Statistics. The boundary lies between ``h[5]`` and ``h[6]``, so six samples
   lie past it. The long window (n = 6) compares ``a = h[0..5]`` with
   ``b = h[6..11]``; the short window (n = 3) compares ``a = h[3..5]`` with
   ``b = h[6..8]``. For each window::

      Sa = sum(a)      Sb = sum(b)
      Qa = sum(a*a)    Qb = sum(b*b)
      Va = n*Qa - Sa*Sa
      Vb = n*Qb - Sb*Sb
      d  = Sa - Sb
      s  = min(65535, floor(16 * n * d*d / (Va + Vb + n*n)))

   ``s`` is the squared t statistic of the two windows in unsigned Q12.4, with
   the summed variance floored at one LSB squared by the ``n*n`` term. The
   numerator needs 36 bits and the denominator 31.
4. Detectors. A candidate may start only when ``eligible = warm' and
   dwell' >= 7``, which puts its boundary after the first sample of the open
   event. Each detector, with threshold ``T`` and peak height ``H``
   (``SEG_TH_SHORT``, ``SEG_PK_SHORT`` for the short one, ``SEG_TH_LONG``,
   ``SEG_PK_LONG`` for the long one), updates as follows::

      if valid:
          if s > peak:
              peak = s; pos = 6
              confirm = false
          else:
              pos = pos + 1
              confirm = (peak - s >= H) or (pos == 12)
      else:
          confirm = false
          if eligible and s >= T:
              valid = 1; peak = s; pos = 6

   A confirmed peak is never later than twelve samples past its boundary, so
   every sample that moves to the next event is still in the history.
5. Close. If a detector confirms, the event closes at its boundary, with
   ``k = pos`` (7 to 12). The long detector wins when both confirm in the
   same sample. With ``Sk = h[0] + ... + h[k-1]`` and ``Qk`` the sum of their
   squares, the closed event has ``sum' - Sk``, ``sumsq' - Qk`` and
   ``dwell' - k``, and the open event restarts with ``sum = Sk``,
   ``sumsq = Qk``, ``dwell = k``. Both detectors are cleared (valid, peak and
   position to zero). The closed event's dwell is at least 1.
6. Long events. If no peak closes and ``dwell' = 1023``, the event closes with
   ``sum'``, ``sumsq'``, dwell 1023 and the long flag set. The open event
   restarts empty and both detectors are cleared.
7. The new state (``h``, sums, detectors, ``warm'``) is written back.

The history after a reset is twelve zeros, so a channel's first eleven samples
can never start a candidate. This stops the false event that a step from zero
history would otherwise produce after every reset.

Event queue and output
~~~~~~~~~~~~~~~~~~~~~~

Closed events enter a 16-entry queue in the order in which they close. If the
queue is full the event is dropped and counted in ``CNT_EVT_OVF``. The divide
and square-root unit takes events from the queue in order and computes::

   mean   = floor(16 * sum / dwell)                  (16 bits, Q12.4)
   msq    = floor(sumsq / dwell)                     (24 bits)
   var    = max(0, msq - floor(mean*mean / 256))
   spread = floor(sqrt(256 * var))                   (16 bits, Q12.4)

The unit starts a new event at most every 12 cycles. That carries a mean dwell
of six samples at the full sample rate of one sample every two cycles.

The event word on ``evt_data``:

=======  =====  ==============================
bits     width  field
=======  =====  ==============================
63:55    9      channel
54:45    10     dwell
44       1      long flag
43:28    16     mean, Q12.4
27:12    16     spread, Q12.4
11:0     12     zero
=======  =====  ==============================

Aligner
-------

Jobs
~~~~

A job is a header word, then ``ceil(N/4)`` event words (absent when the reuse
flag is set), then ``ceil((M+5)/32)`` reference words, with ``job_last`` on the
last word.

Header:

=======  =====  ===============================================
bits     width  field
=======  =====  ===============================================
63:48    16     job id, returned in the result
47:38    10     ``N``, event count, 1 to 512
37:28    10     ``M``, k-mer count, 1 to 512
27:25    3      ignored
24       1      reuse: align against the chunk of the last job that loaded one
23:12    12     ``shift``, normalization offset in whole sample units
11:0     12     ``scale``, normalization gain, unsigned Q2.10
=======  =====  ===============================================

Event word ``w`` carries events ``4w`` to ``4w+3``, event ``4w+q`` in bits
``16q+15:16q``, each the 16-bit mean of an event word (Q12.4). Slots past
``N-1`` in the last word are ignored. Reference word ``w`` carries bases
``32w`` to ``32w+31``, base ``32w+q`` in bits ``2q+1:2q`` (A 0, C 1, G 2,
T 3). Slots past base ``M+4`` are ignored. K-mer ``j`` is bases ``j`` to
``j+5`` with the first base most significant::

   index(j) = base[j]*1024 + base[j+1]*256 + base[j+2]*64
            + base[j+3]*16 + base[j+4]*4 + base[j+5]

Normalization, for each loaded event mean ``m``::

   e = clamp((m - 16*shift) * scale >> 10, -32768, 32767)

``e`` is signed Q11.4, in the units of the pore model's level.

Job checks and status
~~~~~~~~~~~~~~~~~~~~~

The loader counts words up to ``job_last`` and decides one status, taking the
first that applies:

======  ==============  ===============================================
status  name            case
======  ==============  ===============================================
1       ``BAD_COUNT``   ``N`` or ``M`` is 0 or above 512
2       ``BAD_LENGTH``  ``job_last`` came early or late
3       ``NO_CHUNK``    reuse set, and no valid chunk, or ``N`` differs
                        from the chunk's count
4       ``NO_MODEL``    the pore model was not marked loaded when the
                        header was taken
0       ``OK``          the job is aligned
======  ==============  ===============================================

A job with a nonzero status consumes its words up to ``job_last`` and is
answered with a header alone: status set, score, end indices zero,
``res_last`` high. A late ``job_last`` means the expected last word came
without it; the loader then consumes words until ``job_last``.

The chunk is the set of events that a reuse job aligns against. A job without
the reuse flag makes the chunk invalid when its header is taken, and valid
again, holding its events, only when its last word arrives with status 0 or
``NO_MODEL``. A core reset and an MBIST entry, the cycle in which a rising
run bit reaches ``core_clk``, also make the chunk invalid, and it stays
invalid until the MBIST exit ends, whatever job completes in that time. A job
already taken finishes with the chunk as it was. So a reuse job after a
malformed job, or after MBIST, gets ``NO_CHUNK``.

Jobs are taken in order and results leave in the same order. The loader may
take the next job's header and events while the current job is still
aligning, since the two event buffers are used alternately.

Pore model
~~~~~~~~~~

The model has 4096 entries, one per 6-mer index. Entry ``i`` is in macro
``u_pm<i[11:10]>`` at address ``i[9:1]``, bits 31:0 for even ``i`` and 63:32
for odd ``i``.

=======  =====  ===============================================
bits     width  field
=======  =====  ===============================================
31:16    16     ``level``, signed Q11.4
15:8     8      ``ivs``, inverse variance scale, unsigned
7:0      8      ``lt``, log-likelihood offset, unsigned
=======  =====  ===============================================

Log-likelihood of event ``e`` under an entry::

   ad   = min(|e - level|, 1023)
   sq   = (ad * ad) >> 4                       (16 bits)
   cost = min(2047, (sq * ivs) >> 8)
   ll   = lt - cost                            (-2047 to 255)

With ``e`` and ``level`` in sixteenths of a sample unit and ``ivs`` equal to
``32768 / sigma^2`` (sigma in the same units), ``cost`` is the Gaussian
exponent in sixteenths.

Band
~~~~

Cell ``(i, j)`` pairs event ``i`` (0 to ``N-1``) with k-mer ``j`` (0 to
``M-1``). Band ``b`` lies on anti-diagonal ``i + j = b`` and has 32 cells.
Its anchor is ``(i0, j0)`` with ``i0 + j0 = b``, and cell ``c`` (0 to 31) is
``(i0 - c, j0 + c)``. Band 0 has anchor ``(16, -16)``, so its cell 16 is
``(0, 0)``. Each later band moves down (anchor ``(i0+1, j0)``, a new event
enters at cell 0) or right (anchor ``(i0, j0+1)``, a new k-mer enters at
cell 31). A job has ``B + 1`` bands with ``B = N + M - 2``.

The move into band ``b + 1`` is chosen from band ``b``::

   down_blocked  = (i0 - 16 >= N - 1)
   right_blocked = (j0 + 16 >= M - 1)
   if right_blocked:       down
   elif down_blocked:      right
   elif score[0] > score[31]: down
   else:                   right

``dir(b)`` is 0 when band ``b`` was reached by a down move and 1 for a right
move; ``dir(0) = 0``. The rule keeps the middle cell 16 inside the matrix, so
cell 16 of band ``B`` is always ``(N-1, M-1)``.

Scores are 24-bit two's complement. For a cell inside the matrix::

   score(i, j) = ll(i, j) + max(D - p_step, U - p_stay, L - p_skip)

with ``D = score(i-1, j-1)``, ``U = score(i-1, j)``, ``L = score(i, j-1)`` and
the penalties from ``PENALTY``. Ties go to ``D``, then ``U``, then ``L``. The
chosen predecessor is the cell's pointer: 0 for ``D`` (a step), 1 for ``U`` (a
stay: next event, same k-mer), 2 for ``L`` (a skip: same event, next k-mer).
A predecessor that lies outside the matrix or outside the two previous bands
reads ``NEG = -4194304``, except that ``score(-1, -1)`` reads 0. A cell outside
the matrix has score ``NEG`` and pointer 0.

Predecessors in band terms, for cell ``c`` of band ``b``:

=====  ===================  ===================================================
pred   band                 cell
=====  ===================  ===================================================
U      ``b - 1``            ``c`` if ``dir(b) = 0``, else ``c + 1``
L      ``b - 1``            ``c - 1`` if ``dir(b) = 0``, else ``c``
D      ``b - 2``            ``c + dir(b) - (1 - dir(b-1))``
=====  ===================  ===================================================

A cell index outside 0 to 31 is outside the band.

Score bound. Every band adds at most 255 (``lt`` with zero penalty) and
subtracts at most 2302 (``cost`` 2047 and a penalty of 255). A job has at most
1023 bands. A score that starts at 0 therefore stays within -2,354,946 and
260,865, and one that starts at ``NEG`` within -6,549,250 and -3,933,439. Both
ranges lie inside the 24-bit range of -8,388,608 to 8,388,607, so no score
overflows, and every score reached from ``(0, 0)`` beats every score reached
only from ``NEG``.

Traceback word
~~~~~~~~~~~~~~

Band ``b`` writes one 64-bit word:

=======  ========================================================
bits     field
=======  ========================================================
5g+4:5g  ``p[3g] + 3*p[3g+1] + 9*p[3g+2]`` for g = 0 to 9
53:50    ``p[30] + 3*p[31]``
54       ``dir(b)``
63:55    zero
=======  ========================================================

Jobs use the traceback buffers alternately, starting with buffer A after
reset. Buffer A is ``u_tb0`` (bands 0 to 511, address ``b``) and ``u_tb2``
(bands 512 to 1023, address ``b - 512``); buffer B is ``u_tb1`` and ``u_tb3``.

Result
~~~~~~

The walk starts at band ``B``, cell 16, and follows pointers until it reaches
``(0, 0)`` (band 0, cell 16). A ``D`` pointer moves to band ``b - 2``, ``U``
and ``L`` to band ``b - 1``, with cells as in the table above. Each pointer
followed is one move: 1 for a step, 2 for a stay, 3 for a skip.

The result is a header, then the moves 32 to a word in the order in which
the walk finds them, last move of the path first. Move ``m`` goes in word
``m / 32`` (after the header), bits ``2(m%32)+1 : 2(m%32)``. Slots after the
last move are 0. ``res_last`` marks the last word, which is the header when
there are no moves.

=======  =====  ===============================================
bits     width  field
=======  =====  ===============================================
63:48    16     job id
47:44    4      status
43:20    24     final score, ``score(N-1, M-1)``; 0 on error
19:10    10     end event index ``N - 1``; 0 on error
9:0      10     end k-mer index ``M - 1``; 0 on error
=======  =====  ===============================================

Rate
~~~~

A band takes ceil(32 / ``NUM_PE``) cycles when its event and k-mer are ready:
two at 16 PEs, three at 12. A 512-event, 512-k-mer job has 1023 bands, so it
takes about 2,100 cycles at 16 PEs and 3,100 at 12, against the 3,509 cycles a
job that 32 candidates per chunk of every channel allow at 115 MHz.
