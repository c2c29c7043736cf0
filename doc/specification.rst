Koklass-TFB specification
=========================

Koklass-TFB is the bunch-by-bunch transverse feedback processor of a
rapid-cycling synchrotron damper. One chip serves one plane. It samples the
beam position pickup at 68.75 MSPS, follows every bucket as the buckets slide
against the fixed ADC clock during the ramp, resamples each bucket to one value,
filters that value over the bucket's last 12 turns, holds the kick until the
bunch reaches the kicker and drives a 16-bit DAC at 68.75 MSPS.

The chip is the single level ``tfb_chip``: a pad ring of 73 pads around the core
``tfb_core``. The core runs on ``core_clk`` at 137.5 MHz (7.2727 ns). Ports and
registers are in the interface document (``doc/interface.rst``), which also
gives the outcome wherever two requests can meet on one resource. The
derivative ``tfb_chip_t16`` is the same chip at 16 turn taps with nine SRAMs
(section Derivative at 16 taps).

Sample stream
-------------

Every rising edge of ``adc_clk`` captures one sample ``x[n]`` (``adc_data``,
two's complement), ``adc_ovr`` and the LLRF fields ``llrf_data``,
``llrf_strobe`` and ``llrf_turn``. The 25-bit word crosses into the core through
an 8-word asynchronous FIFO. Once aligned, the core reads one word every second
core cycle, so the core processes exactly one sample per ADC period. Sample
index ``n = 0`` is the first word that the core reads after an alignment.
Samples before it count as zero.

Everything below is defined per sample, in the order in which the core
processes them, so the reference model and the RTL agree bit for bit.

LLRF receiver
~~~~~~~~~~~~~

The 32-bit phase increment arrives as four consecutive samples with
``llrf_strobe`` high, most significant byte first. A sample with the strobe low
clears the byte count, and the fourth strobed byte completes a word and clears
the count, so eight consecutive strobes carry two words.

Every completed word takes effect, together with its reciprocal, at the sample
``LLRF_DELAY = 16`` samples after the sample that carried its fourth byte,
whatever words follow it. A word takes four samples, so at most four words wait
at once. Two reciprocal dividers serve them, one the first and third waiting
word of every four and one the second and fourth, and each finishes on the
sample on which its word is handed on. The active increment ``inc``
therefore follows a stream of words, one every four samples at most, word by
word. After ``rst_n`` both ``inc`` and ``recip`` are zero, so no bucket is seen
until the first word takes effect. The datapath reset keeps them and drops the
waiting words.

``inc`` is the fraction of one bucket that passes per ADC sample, in units of
2^-32 bucket. The valid range is 2^27 to 2^31, that is 2 to 16 samples per
bucket. The reciprocal is::

    inc_hi = inc[31:16]
    recip  = floor(2^30 / inc_hi)          (20 bits, 0 when inc_hi is 0)

Bucket tracker
~~~~~~~~~~~~~~

The tracker keeps a 32-bit accumulator ``acc``, the bucket index ``b``, the
turn number ``turn`` and a flag ``marker_pending``. For every sample::

    {carry, acc} = acc + inc                 (33-bit sum)
    if llrf_turn[n]: marker_pending = 1
    crossing = carry

A crossing at sample ``n`` means that a bucket centre passed between samples
``n-1`` and ``n``. At a crossing, the bucket gets its index::

    if marker_pending or b + 1 == h:  b = 0, turn = turn + 1 (a turn start)
    else:                             b = b + 1
    marker_pending = 0

``h`` is the active harmonic (``HARMONIC + 1``). A turn start also applies an
armed harmonic change (below). ``HARMONIC`` is written only with ``OUT_EN`` at 0,
and in traffic the harmonic changes through ``ARM``. Written below the bucket
index that the tracker has reached, it lets the 8-bit index count on to 255 and
wrap to 0 without a turn start, so no turn starts until the index reaches the
new ``h - 1`` or a marker comes. Until then the formulas of section Kicker do
not describe the outputs. After ``rst_n`` or the datapath reset, ``acc``,
``b`` and ``turn`` are zero and ``marker_pending`` is one.

The residue ``r = acc`` after the crossing is a phase, not a time. The time of
the bucket centre after sample ``n-1`` is ``(inc - r) / inc`` of a sample
interval, so the 6-bit time fraction is::

    d     = inc - r
    frac  = min(63, (d[31:16] * recip) >> 24)

Harmonic change and the map
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bucket slot ``s`` keeps its 12 turns of history in one history row, the
slot's home row. The map SRAM holds two banks of home rows: bits [7:0] of entry
``s`` are bank 0 and bits [15:8] are bank 1. ``MAP_BANK`` names the active bank.
Software loads the inactive bank during traffic without disturbing the active
one.

A harmonic change is armed by writing ``NEXT_HARMONIC``, ``NEXT_KICK_OFFSET``,
``NEXT_OFFSET_TURNS`` and ``MAP_RATIO`` and then setting ``CTRL.ARM``. It takes
effect at the next turn start. In that crossing ``HARMONIC``, ``KICK_OFFSET``
and ``OFFSET_TURNS`` take the next values, ``MAP_BANK`` flips, the epoch bit
toggles, the new epoch gets its delay half (section Turn delay), ``CTRL.ARM``
clears and ``STATUS.CHANGE_DONE`` is set. The turn that begins there is the
change turn.

On every turn but the change turn, slot ``s`` reads and writes its home row
``map[s]`` in the active bank. On the change turn, slot ``s`` continues the old
slot::

    s_old      = (s * MAP_RATIO) >> 8        (MAP_RATIO = 256 * h_old / h_new)
    source row = map[s_old] in the old bank
    home row   = map[s] in the new bank

It reads its history from the source row and writes the shifted history to its
home row. A row is written seven core cycles after it is read, so a map is
safe only if every row is written after the last slot that continues it has
read it. With slots four cycles apart at the maximum rate, this holds when
slot ``s`` writes row ``w`` only if every slot that reads ``w`` is ``s + 1`` or
earlier. Wider spacing only adds margin. The two cases in use are:

- 128 to 256 (``MAP_RATIO = 128``): new slots ``2j`` and ``2j+1`` read old row
  ``j``. New homes ``128 + s`` for ``s < 128`` and ``s - 128`` for ``s >= 128``
  are safe, since rows 128 to 255 are free at harmonic 128.
- 256 to 128 (``MAP_RATIO = 512``): new slot ``s`` reads old row ``map[2s]``.
  Making that row its home is safe, since the slot reads it before it writes it.

Kicks already held in the turn delay keep the old numbering. A kick written
before the change is read at the old slot ``(slot * MAP_RATIO) >> 8``, the
slot whose history the bunch continues (section Kicker).

The LLRF must send the new increment so that it takes effect on the sample
after the change's turn start, with its fourth byte 15 samples before that turn
start. The turn start is then a crossing of the old increment, and the kicker,
which takes the increment of the next sample, moves to the new increment on the
same sample as to the new offsets.

Resampler
~~~~~~~~~

A crossing at sample ``n`` with fraction ``f`` gives one value per bucket from
the eight samples ``x[n-4]`` to ``x[n+3]``. Coefficient word ``f`` of coef A
holds taps 0 to 3 and word ``f`` of coef B taps 4 to 7, tap ``k`` in bits
``[16k+15:16k]`` (signed)::

    v = sat16( (sum over k=0..7 of c[f][k] * x[n-4+k]) >>> 13 )

``>>>`` is an arithmetic shift (floor) and ``sat16`` clamps to -32768..32767.

Per-bunch FIR
~~~~~~~~~~~~~

History SRAM ``k`` (``k = 0 .. FIR_TAPS/4 - 1``) lane ``j`` (bits
``[16j+15:16j]``) of a row holds ``hist[4k+j+1]``, the value of that slot
``4k+j+1`` turns ago. With the coefficient registers ``FIR_COEF[0..11]``
(signed)::

    acc  = FIR_COEF[0] * v + sum over m=1..11 of FIR_COEF[m] * hist[m]
    kick = sat16( ((acc >>> 15) * GAIN) >>> 8 )      (GAIN unsigned, Q8.8)

The row written back is the history shifted by one turn: ``hist'[1] = v`` and
``hist'[m] = hist[m-1]`` for ``m = 2 .. 12``. Lane 3 of history 2 holds
``hist[12]``, which no tap uses. Section Derivative at 16 taps gives the
filter at 16 taps.

The row is read at ``t0+5`` and written back at ``t0+12``, so a crossing at
sample ``n + 4`` or later reads what the crossing at ``n`` wrote, and one at
``n + 3`` or earlier reads the row as it was. This matters only for the rows
that a harmonic change shares between slots.

Turn delay
~~~~~~~~~~

Each kick is written to word ``b ^ (128 * half)`` of the delay SRAM, where
``half`` is the delay half of the epoch that the kick carries::

    [15:0]  kick
    [19:16] tag = turn mod 16
    [20]    epoch
    [21]    valid = 1
    [31:22] zero

A kick from a crossing at sample ``n`` is visible to a kicker read at sample
``n + 7`` or later and is not visible to one at ``n + 6`` or earlier
(``WRITE_SAMPLES = 7``).

A kick that lands does not go to the SRAM at once. It waits in a write buffer
of two entries and is written to the SRAM when the second kick after it lands,
so the word that it replaces can still be read until then. A kicker read finds
a word of its address in either entry or in the SRAM, and the one whose tag and
epoch match is used. A read of the previous pass on the sample on which the
slot's next kick lands, or one or two crossings later, therefore still finds
its word. A command read of the delay SRAM returns the newest word of its
address, from the buffer where one waits there, and a command write drops a
waiting word of its address from the buffer. The datapath reset empties the
buffer.

After ``rst_n`` both epochs have half 0. At a harmonic change the new epoch
takes the half of the old epoch, inverted when the new harmonic is larger than
the old one (``NEXT_HARMONIC > HARMONIC``). ``MAP_BANK[2]`` reads the half of
the current epoch. The datapath reset keeps both halves, as it keeps the epoch.

The half keeps the new slots of the change turn off the words that the kicker
still has to read. We take an offset that is valid at the new harmonic, one at
which the kicker reads every word before the next pass of its slot writes it.
An old word is then overwritten only after every new slot that continues its
slot has read it, in two cases:

- The new harmonic is at most the old one, and the half stays. New slot ``s``
  overwrites old slot ``s``, which only new slots up to ``s`` read. This covers
  256 to 128.
- The old harmonic is at most 128 and the new one at most 128 larger, and the
  half is inverted. New slots 0 to 127 write the half that the old harmonic
  left free, and new slot ``j + 128`` overwrites old slot ``j``, which only new
  slots up to ``j + 128`` read. This covers 128 to 256.

In other changes some kicks of the last old turn can be overwritten first, and
their reads end as tag misses. The write buffer adds to these cases what a
late read needs: an old read of an old slot that the kicker did not read
before the change, and that the first new slot continuing it reads up to a
bucket later, still finds the word of the turn before the slot's last old
kick.

Kicker
~~~~~~

The kicker position follows the pickup position with a fixed correction for the
chip's own delay, so that a kick stays on its bunch while the bucket spacing
changes. With ``D = 10`` samples, the pickup phase ``P = b * 2^32 + acc`` (after
the tracker's step for the sample), the increment ``inc_next`` and reciprocal
``recip_next`` that the tracker uses at the next sample, and the offset
``OFF = KICK_OFFSET_INT * 2^32 + KICK_OFFSET_FRAC * 2^16``::

    Q     = P + D * inc_next - OFF            (signed)
    rk    = Q mod 2^32
    kick_crossing = rk < inc_next
    slot  = floor(Q / 2^32),  kturn = turn
    while slot < 0:   slot += h, kturn -= 1
    while slot >= h:  slot -= h, kturn += 1
    fk    = min(63, ((inc_next - rk)[31:16] * recip_next) >> 24)

At a kicker crossing the kicker looks for the kick of turn
``tk = (kturn - OFFSET_TURNS) mod 16``. The read is an old read when the
crossing falls in the change turn or in the turn after it and
``(tk - tc) mod 16 >= 8``, where ``tc`` is ``turn mod 16`` of the change turn.
An old read looks where the kick was written before the change::

    old read:   s_read = (slot * R) >> 8,   e = 1 - epoch
    otherwise:  s_read = slot,              e = epoch
    word = delay word s_read ^ (128 * half(e))

``R`` is ``MAP_RATIO`` as it stood at the change and ``half(e)`` is the delay
half of epoch ``e`` (section Turn delay). The kick ``K`` is used when a word of
that address, in the write buffer or in the SRAM, is valid, its tag equals
``tk`` and its epoch equals ``e``. Otherwise ``K = 0``, and
``STATUS.TAG_MISS`` is set when output slot ``n`` of the kicker crossing at
sample ``n`` is not blanked.
After ``rst_n`` or the datapath reset no read is an old read until the next
change.

Across a change, ``slot``, ``kturn`` and ``tk`` come from the new harmonic and
the new offsets from the change sample on, and the old slot follows the map:

- 128 to 256: new slots ``2j`` and ``2j + 1`` of the last old turn both get
  the kick of old slot ``j``, each placed at its own ``fk``.
- 256 to 128: new slot ``s`` gets the kick of old slot ``2s``. The kick of old
  slot ``2s + 1`` is never used, as its history is not continued either.
- With ``OFFSET_TURNS = 1`` every read of the change turn whose ``kturn`` is
  the change turn or earlier is an old read.
- A word written two changes back carries the current epoch and fails the
  check.

When the old and new offsets put the kicker at the same place, every new slot
gets the kick of the old slot that it continues, once per pass through the
change, in the two cases of section Turn delay at any harmonic. This holds with
``OFFSET_TURNS = 1`` at every offset below ``(D + WRITE_SAMPLES) * inc`` and
with ``OFFSET_TURNS = 0`` at every offset from it. An old slot that no new slot
continues gets no kick in that pass.

A kick reaches its bunch in the same pass when ``OFF`` is at least
``(D + WRITE_SAMPLES) * inc``, that is 8.5 buckets at the maximum rate
(``inc = 2^31``) and 4.25 buckets at 4 samples per bucket. Every smaller offset
is served by ``OFFSET_TURNS = 1``, because a read up to the sample on which the
slot's next kick lands still finds the previous pass in the write buffer or
the SRAM. One of the two settings therefore delivers every kick at every
offset, whatever the bucket's phase against the samples. An offset that falls
below the bound at some spacing of the ramp and above it at another gives tag
misses under one setting, never kicks of the wrong turn.

Output interpolator
~~~~~~~~~~~~~~~~~~~

A kicker crossing at sample ``n`` adds the kick into the four output samples
``y[n]`` to ``y[n+3]`` with the coef C word ``fk`` (tap ``j`` in bits
``[16j+15:16j]``, signed)::

    y[n+j] += (K * g[fk][j]) >>> 15

Output sample ``m`` is ``sat16(y[m])``. The DAC shows it, or the zero code while
``kick_blank`` is high, on output slot ``m``: the DAC word that corresponds to
input sample ``m``. Slot ``m`` is put on ``dac_data`` by the ``OUT_DELAY = 20``-th
``core_clk`` rising edge after the ``adc_clk`` edge that captured ``x[m]``, so the
kicker's correction ``D`` is ``OUT_DELAY / 2`` samples. Samples 0 and 1 after an
``adc_clk`` stop before the alignment are the exception (section FIFO
alignment).

Blanking
~~~~~~~~

``kick_blank`` is high, and the DAC code is the zero code, for output slot ``m`` unless
all of these hold at processing sample ``m``: ``CTRL.OUT_EN`` is set, the core
is aligned, the history sweep is done and the turn start that lifts the blank
has been processed since the alignment. The blank therefore lifts from output
slot ``m`` of the sample ``m`` whose crossing is the lifting turn start. That turn start is counted from
``FIR_TAPS`` and differs by level:

.. list-table::
   :header-rows: 1

   * - level
     - blank lifts at turn start
     - at the level's taps
   * - ``tfb_chip``, ``tfb_chip_eco1``
     - ``FIR_TAPS + 1``
     - the 13th
   * - ``tfb_chip_eco2``
     - ``FIR_TAPS + 3``
     - the 15th
   * - ``tfb_chip_t16``
     - ``FIR_TAPS + 3``
     - the 19th

The first turn after an alignment is partial. It runs from the alignment to
the first turn marker, and its slots are numbered from wherever the alignment
fell. The filter of turn ``n`` reads turns ``n - FIR_TAPS + 1`` to ``n``, so
turn ``FIR_TAPS + 1`` is the first whose oldest tap holds a full turn.

The tag check rejects every word but the one of turn
``tk = kturn - OFFSET_TURNS``, and ``kturn`` is ``L`` for a read in turn ``L``,
or ``L - 1`` for one that wraps back. A kick that leaves in turn ``L`` was
therefore filtered in one of these turns:

.. list-table::
   :header-rows: 1

   * - ``OFFSET_TURNS``
     - read in turn ``L``
     - read at the start of turn ``L`` that wraps back into turn ``L - 1``
     - last reads of turn ``L - 1``, spread by the output interpolator into the first slots of turn ``L``
   * - 0
     - ``L``
     - ``L - 1``, at a same-pass offset; below it a tag miss
     - ``L - 1``
   * - 1
     - ``L - 1``
     - ``L - 2``, at an offset between ``D * inc`` and ``(D + WRITE_SAMPLES) * inc``, while the slot's word of turn ``L - 2`` is still in the write buffer or the SRAM; at a larger offset a tag miss once it has gone
     - ``L - 2``

The oldest filter turn is ``L - 2``, so a blank that lifts at turn start
``FIR_TAPS + 3`` lets only kicks filtered in turn ``FIR_TAPS + 1`` or later
leave, whose every tap holds a full turn. This holds for every kicker offset.
At 12 taps and harmonic 16 at two samples a bucket, for example,
``D * inc`` is 5 buckets. With ``KICK_OFFSET_INT`` 7, ``OFFSET_TURNS = 1`` and
the alignment 2 buckets after a marker, slots 14 and 15 hold the sweep's zero
in turn 1. At the 14th turn start the kicker reads slot 14 with ``kturn`` 13
and ``tk`` 12, and turn 13's word for that slot lands 3 samples later, so the
kick of turn 12 leaves, whose oldest tap is that zero.

``tfb_chip`` and ``tfb_chip_eco1`` keep their count of ``FIR_TAPS + 1``
(design review, row V1), so their blank can lift up to two
turns early for part of the kicks. In the first two passes after the blank, a
kick filtered in turn ``FIR_TAPS`` or ``FIR_TAPS - 1`` may leave. Its oldest
tap holds the partial first turn, which can be another bunch's value, or the
zero that the history sweep wrote. ``tfb_chip_eco2`` lifts the blank at the
15th turn start, a change made in metal (section Second metal-only change),
and ``tfb_chip_t16`` at the 19th (section Blanking at 16 taps).

The bench checks the count against real turns, without the model, in the
``offset`` run with ``+real_turns`` at ``tfb_chip_eco2`` and
``tfb_chip_t16``. Only the oldest tap's coefficient is set (``FIR_COEF11`` or
``FIR_COEF15``), so every kick is that coefficient and the gain applied to its
bunch's value ``FIR_TAPS - 1`` turns earlier, which the bench computes from the
stimulus. Harmonic 16 runs at two samples a bucket, with the alignment on a
turn marker and 2 and 10 buckets after one. The kicker offsets are 12 and 8.5
buckets at ``OFFSET_TURNS = 0`` and 2, 7 and 5.5 buckets at
``OFFSET_TURNS = 1``, the last two inside the window of the table above. Every
kick that leaves is checked. The case fails on copies of the RTL with the
count at ``FIR_TAPS + 1`` or ``FIR_TAPS + 2`` (design review, row B1), and it
is not run at the released levels.

Pipeline and latency
--------------------

One bucket enters every four core cycles at most, because crossings are at
least two samples apart. Every SRAM access of a bucket sits at a fixed cycle
after the core cycle ``t0`` in which the bucket's crossing sample enters the
core. Samples enter on every second cycle, so two buckets' accesses at offsets
of different parity never meet.

.. list-table:: SRAM slots per bucket
   :header-rows: 1

   * - SRAM
     - datapath reads
     - datapath writes
   * - map
     - ``t0+2`` (home), ``t0+3`` (source, change turn only)
     -
   * - coef A, coef B
     - ``t0+4``
     -
   * - history 0 to 2
     - ``t0+5``
     - ``t0+12``
   * - delay
     - kicker ``t0+5``
     - ``t0+18``
   * - coef C
     - kicker ``t0+4``
     -

An SPI load or read of an SRAM waits for the first cycle in which the datapath
does not use that SRAM, so it never stalls the pipeline. Every SRAM output is
registered at the macro before any logic, with two exceptions that each put
one multiplexer between the macro and a register. The resampler's coefficient
registers load the coef A and coef B words and then shift down by one
coefficient after each tap multiply, and each FIR multiplier's value register
takes lane 0 from its history SRAM's output at ``t0+5``, beside the datapath
register. Neither multiplier then has a select in front of it. In release 1.0
the stage decode and the operand select ahead of the multipliers took about
2 ns of the worst setup paths (-1.489 ns), while the coefficient and history
read paths had 1.19 ns and 1.27 ns of slack for the multiplexer.

The latency is counted from the ``adc_clk`` rising edge that captures the newest
sample of a bucket's resampler window (``x[n+3]``) to the ``core_clk`` rising
edge that puts the first DAC word carrying that bucket's kick on ``dac_data``,
with the turn delay at the least same-pass offset at the maximum bucket rate.
It is the number of ``core_clk`` rising edges after the ``adc_clk`` edge up to
and including the DAC edge. The design has one figure, ``LATENCY = 28`` core
cycles, against the bound of 36, and the same figure follows every reset. The
one exception is ``ALIGN_EDGE = 1`` with the ADC edge in the second half of the
core period, where the FIFO takes one cycle more and the figure is 29.

.. list-table:: Latency budget
   :header-rows: 1

   * - stage
     - core cycles
   * - pad to core sample register, FIFO and alignment
     - 8
   * - newest sample to the kicker read at the least offset
     - 8
   * - kicker read to the DAC pads
     - 12
   * - total
     - 28

Throughput: a full turn of 256 buckets at the maximum rate takes 1,024 core
cycles, and the DAC takes one word every two core cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``core_clk``
     - north pad
     - 7.2727 ns
     - every core register and all eight SRAMs
   * - ``adc_clk``
     - west pad
     - 14.5454 ns
     - capture and FIFO write side, asynchronous to the core
   * - ``spi_sck``
     - north pad
     - 50 ns
     - SPI shift registers, MOSI taken on the rising edge, MISO launched on
       the falling edge
   * - ``dac_clk``
     - ``core_clk`` divided by 2
     - 14.5454 ns
     - forwarded on the east pad ``dac_clk``

``dac_data`` and ``kick_blank`` change on the ``core_clk`` edge where
``dac_clk`` falls, and the DAC takes them on the rising edge of ``dac_clk``.
``dac_clk`` runs whenever the core is out of reset, also while the core
realigns, so that the zero code and the blank reach the DAC. When an alignment
finds the divider in the wrong phase, one low phase is stretched by one core
cycle.

FIFO alignment
~~~~~~~~~~~~~~

Every ``adc_clk`` rise writes the captured word of the previous ADC cycle into
the FIFO and advances the write pointer, whose Gray copy crosses into the core
through a two-stage synchronizer. The read side starts at the first core edge,
after the sweep is done, that follows a change of the synchronized write
pointer ``W``, and only once ``W`` has changed at least four times since the
last reset (section Resets). With ``adc_clk`` running through the reset that
count is reached long before the sweep ends, so the start is unchanged. The
read pointer is then set to ``W - ALIGN_FILL``
(``ALIGN_FILL = 2``), and reads follow on every second core edge, the edges at
which ``W`` changes in steady state. The output cadence and the ``dac_clk``
phase start from the same event, so the latency depends only on the ADC phase,
never on when a reset ended. The one exception is an ``adc_clk`` that stops
after ``W`` has changed four times and before the alignment. Samples 0 and 1
are then the last two words captured before the stop, and their slots leave at
the cadence of the restart, not on the ``F``-th and ``OUT_DELAY``-th edges after
their capture.

A sample ``x[m]`` reaches the core sample register on the eighth core edge after
the ``adc_clk`` edge that captured it (``F = 8``) at the reference phase, with
the ADC edge a quarter of a core period after a core rising edge.
``CTRL.ALIGN_EDGE`` chooses whether the first synchronizer stage samples on the
rising (0) or falling (1) edge of ``core_clk``. With the rising edge, ``F`` is 8
at every phase clear of the core rising edge. With the falling edge, ``F`` is 8
when the ADC edge lies in the first half of the core period after a rising edge
and 9 in the second half. There every slot leaves one core cycle later
(latency 29), while the kicker's correction ``D`` stays 10 samples, so kicks
leave half a sample later against their bunches unless ``KICK_OFFSET_FRAC``
takes up the difference. Software sets the bit for the board so that the ADC
edge never falls within the resolving window of the chosen stage, and the
latency then repeats after every reset. A write of ``CTRL.ALIGN_EDGE`` without
``DP_RESET`` raises no slip, and the read cadence stays as it is until the next
alignment.

On every read the fill ``W`` minus the read pointer is checked. In steady state
it is 2. A fill outside 1 to 3 words sets ``STATUS.FIFO_SLIP``, raises ``irq``
and acts as a datapath reset, which blanks the kicks and realigns. One dropped
or added ``adc_clk`` pulse moves the fill by one word and raises no slip. Until
the next alignment every slot then leaves two core cycles earlier (a dropped
pulse) or later (an added one), so kicks move by one sample against their
bunches.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
     - least length
   * - ``rst_n`` low
     - everything, with all registers at their reset values
     -
     - 100 ns
   * - ``CTRL.DP_RESET`` or a FIFO slip
     - tracker, pipelines, output accumulator, FIFO read side; restarts the
       sweep and the blanking count
     - registers, SPI, ``inc`` and ``recip``, ``CTRL.ALIGN_EDGE``
     - 4 core cycles, fixed by the hardware
   * - ``spi_cs_n`` high
     - SPI bit counter and shift register
     - the request and acknowledge toggles and the held word
     - 50 ns

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in the core and ADC domains. The SPI domain has no running clock
when a reset ends, so its reset (``rst_n`` low or ``spi_cs_n`` high) is asserted
and released asynchronously. After ``rst_n`` the core ignores SPI requests until
it has seen ``spi_cs_n`` high through a synchronizer that resets to low, so the
rest of a frame cut by a reset is ignored. ``spi_cs_n`` must stay high until
at least 50 ns after ``rst_n`` rises, or the core drops the whole first frame.
The first ``spi_sck`` rising edge of a frame must come at least 100 ns after
``rst_n`` rises and after ``spi_cs_n`` has been high for at least 50 ns.

No clock needs to run while ``rst_n`` is low, because every domain takes it
asynchronously. Once ``rst_n`` rises, ``core_clk`` must run. The core leaves
reset on its second rising edge, and the datapath reset and the sweep then
count core cycles. The datapath reset needs ``core_clk`` alone. ``adc_clk``
may be stopped during either reset and after it, for example until the board
has set up the ADC. The ADC domain then leaves reset on the second ``adc_clk``
rising edge after ``rst_n`` rises, and until the FIFO aligns the core waits
with ``STATUS.ALIGNED`` low, ``kick_blank`` high, a zero DAC code and
``dac_clk`` running. A stopped ``adc_clk`` starves the read side, so an ADC
clock that stops during operation raises a FIFO slip and its datapath reset.

No word captured before a reset is used after it. The FIFO memory keeps its
words through every reset, so the read side aligns no earlier than the fourth
move of the write pointer after the reset, when the entries that it reads
first have been written since. Sample 0 is then a word captured after the
reset has ended, also when ``adc_clk`` was stopped through the reset and the
sweep, and no overrange bit, turn marker, increment byte or sample from before
the reset reaches a register, ``irq`` or a kick.

After any reset the history and delay SRAMs hold unknown data. A hardware sweep
writes zero to every history row and the invalid word 0x00000000 to every
delay word, 256 cycles, before the FIFO read side aligns. No word read from an SRAM that was
not written since the reset reaches ``kick_blank`` or ``irq``.

Modes
-----

In the functional mode ``test_mode`` and ``scan_en`` are low. In scan shift both
are high and every clock pad runs at 25 MHz. ``llrf_data[7:0]`` carry
``scan_in[7:0]`` and ``dac_data[7:0]`` carry ``scan_out[7:0]``. There are eight
chains: six in the core domain, one in the ADC domain and one in the SPI
domain, whose falling-edge flops come first. No chain crosses a domain, so no
lockup latch is needed. In test mode every internal reset follows ``rst_n``
directly and the clock gates are open while ``scan_en`` is high.


Offset-binary DAC words
-----------------------

This section holds for the second level, ``tfb_chip_eco1``, made from
``tfb_chip``'s database in metals and vias alone. ``tfb_chip`` has no such bit:
there ``CTRL[4]`` ignores writes and reads 0, and every word is two's complement.
The derivative ``tfb_chip_t16`` has the same bit in its RTL (section Derivative
at 16 taps).

``CTRL[4]`` is ``DAC_OFFSET_BINARY``, read and write, reset 0. While it is 0
every DAC word is two's complement, as at ``tfb_chip``. While it is 1 every word
leaves with bit 15 inverted, blanked and zero words included, so that the
zero code is mid-scale in either format: 0x0000 becomes 0x8000, 0x7FFF becomes
0xFFFF and 0x8000 becomes 0x0000. Bits 14 to 0, ``dac_clk``, ``kick_blank``, the
latency and its spread, the throughput and ``scan_out`` on
``dac_data[7:0]`` in test mode are those of ``tfb_chip``. ``ID`` stays 0x7FB1:
software finds the bit by writing it and reading it back, with ``OUT_EN`` at 0
and ``STATUS.BLANK`` reading 1.

Where the bit acts
~~~~~~~~~~~~~~~~~~

The ``dac_data[15]`` register loads (the loaded bit XOR ``CTRL[4]``) on every
load, the slot loads and the blank and zero loads alike, and holds otherwise.
Nothing but the pad's buffers stands between the register and its pad. The
other fifteen bits load as before. At the interpolator's output word, blanked
words would still leave as 0x0000, which an offset-binary DAC reads as negative
full scale. A plain XOR at the register's D pin would also invert the hold
term, and bit 15 would flip on every rise of ``dac_clk``. An XOR after the
register would let a ``CTRL[4]`` update land inside the DAC's hold window,
unseen by timing, because the DAC hold check rests on the multicycle exception.

Switching
~~~~~~~~~

A write of ``CTRL`` updates ``CTRL[4]`` on one ``core_clk`` rising edge, the
bit's register update, within 12 core cycles after the write's last SPI bit
(section SPI frames of the interface). The ``dac_data`` registers load on every
fall of ``dac_clk`` and, at an alignment that stretches a low phase of
``dac_clk``, also on the next edge, where ``dac_clk`` stays low. The first DAC
word in the new format is the first one loaded on a later edge than the
update, one or two core cycles after it, and the DAC takes it on the next rise
of ``dac_clk``. Every earlier word is in the old format. At the ports, every
word loaded before the last ``spi_sck`` rise of the write is in the old format,
every word loaded more than 14 core cycles after it is in the new one, and the
format changes exactly once in between. The bit acts on one bit of one
register, loaded whole on one edge, so no word carries half a change, and a
switch in mid-turn, in either direction, splits the turn's words at that load.
A kick spread over four output samples may then leave partly in each format.

At a stretch, bit 15 may also change on the edge where ``dac_clk`` stays low,
one core period before its rise, which the DAC's setup and hold windows allow
as they allow any load on a fall.

Resets, scan and the reset code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - ``CTRL[4]``
     - DAC words
   * - ``rst_n`` low
     - cleared to 0 asynchronously with the other ``CTRL`` bits
     - ``dac_data`` registers clear to 0x0000 and ``kick_blank`` to 1; after
       ``rst_n`` rises, blanked words leave as 0x0000 until ``CTRL[4]`` is set
   * - ``CTRL.DP_RESET`` alone, or a FIFO slip
     - kept
     - blanked words in the format that the bit selects (0x8000 while it is
       1) through the reset, the sweep and the blanking count
   * - ``CTRL`` write in the first core cycle after a reset ends
     - takes the written value like any later write
     - from the first load after the update
   * - test mode and scan shift
     - the register is on no scan chain. A shift runs the bus logic with
       scanned values, so the bit may change, and pattern generation takes it
       as unknown; ``rst_n`` clears it before functional use. This one
       register is the exception to full scan, because a metal-only change
       cannot stitch it without moving the chains' ends
     - in shift, ``dac_data[15]`` shows its register's chain data as at
       ``tfb_chip`` and ``dac_data[7:0]`` carry ``scan_out``; a capture cycle
       loads bit 15 as in the functional mode

The ``dac_data`` registers reset to 0x0000, which an offset-binary DAC reads as
negative full scale, from ``rst_n`` low until the first load after
``CTRL[4]`` is set. ``kick_blank`` is high through that whole time: it is 1
from the reset, and it stays 1 until ``CTRL.OUT_EN`` is set, the core is
aligned, the sweep is done and the blanking count has passed (section
Blanking). A board with an offset-binary DAC gates its kicker on
``kick_blank`` and sets ``CTRL[4]`` before ``CTRL.OUT_EN``. The integration
notes give the board's part.

``CTRL[4]`` is set during initialization, after ``rst_n`` and before
``CTRL.OUT_EN``, only on a board with an offset-binary DAC, and it is never
changed in traffic. A switch while kicks leave sends words offset by half
scale until the DAC is set to match, and a single write that clears
``OUT_EN`` and changes the bit still lets the four loads before the blank
reaches the slots leave unblanked in the new format. A board with a two's
complement DAC never sets the bit and needs no probe.

``CTRL`` also holds ``ARM``, which a written 1 sets. Software writes ``CTRL``
from its own copy, with ``ARM`` and ``DP_RESET`` at 0 unless they are meant: a
read-modify-write across the turn where a harmonic change applies reads
``ARM = 1``, writes it back after the change has consumed it, and arms a
second change. That change toggles the map bank back with the harmonic
unchanged, so the new harmonic runs on the old bank's map, with the stale
``MAP_RATIO`` on its change turn, and bunches filter each other's history for
the next ``FIR_TAPS`` turns; only a second ``STATUS.CHANGE_DONE`` shows it. A
``CTRL[4]`` write with ``ARM`` at 0 while a change is pending leaves the
pending change as it is.

Metal-only change
~~~~~~~~~~~~~~~~~

The change is made on ``tfb_chip``'s base layers from its spare cells (section
Spare cells): no cell is added, removed, moved or resized. The ``CTRL[4]``
register is a spare ``sg13g2_sdfrbpq_1`` whose ``CLK`` joins a leaf net of a
``core_clk`` register tap, reached from the trunk through buffers only (no
clock gate or falling-edge inverter between), and whose ``RESET_B`` joins a
leaf of the tree that the core reset synchronizer drives, the one that clears
the other ``CTRL`` bits. Both leaves have room under the fanout limit of 8,
the clock leaf's arrival lies within 30 ps of the ``CTRL`` register's, and
the reset leaf has a pin within 150 um of the register. Where no reset leaf
with room is that near, a spare buffer beside the register takes over the
reset pin nearest the register on any leaf of the tree, so that leaf keeps its
load count, and drives that pin and the register's ``RESET_B``: in run 50 the
nearest leaf with room lay about 1,000 um away, and its Metal3 run to the
register broke the antenna ratio (256.9 against 200), which a metal-only
change can't mend with a diode (runs record 26). The bit 15 load select joins
the copy of the DAC register's hold enable, among the buffer copies of its
root net, that is nearest the spare mux and has room under the fanout limit;
in run 50 the copy that the register's own gate reads already drove eight
loads. Its
``SCE`` and ``SCD`` stay tied low, so it stays off the chains. Its D multiplexer, the read-back term and the bit 15
logic are spare cells too. The ECO stage picks the cells and leaves by query;
its log and the runs record give the cells used, the leaves and the nets that
it touched.

.. list-table:: Spares used by ECO 1
   :header-rows: 1

   * - cell
     - kind
     - group
     - function
   * - ``spare_registers_flop0``
     - ``sg13g2_sdfrbpq_1``
     - registers
     - the ``CTRL[4]`` register
   * - ``spare_registers_mux3``
     - ``sg13g2_mux2_1``
     - registers
     - its write multiplexer, selected by the ``CTRL`` write enable
   * - ``spare_registers_buffer0``
     - ``sg13g2_buf_2``
     - registers
     - the drive of the bit towards ``dac_data[15]``
   * - ``spare_registers_buffer1``
     - ``sg13g2_buf_2``
     - registers
     - the reset of the ``CTRL[4]`` register and of ``bus_read_data[14]``
   * - ``spare_registers_nor0``
     - ``sg13g2_nor2_1``
     - registers
     - the ``CTRL`` read select, from ``ARM``'s read term
   * - ``spare_registers_inverter0``
     - ``sg13g2_inv_1``
     - registers
     - the read term of ``bus_read_data[4]``, inverted
   * - ``spare_registers_aoi2``
     - ``sg13g2_a21oi_1``
     - registers
     - the read term cleared while ``CTRL`` is read with the bit set
   * - ``spare_north_east_xor2``
     - ``sg13g2_xor2_1``
     - north east
     - the loaded bit 15 XOR ``CTRL[4]``
   * - ``spare_north_east_mux1``
     - ``sg13g2_mux2_1``
     - north east
     - the bit 15 load select: the XOR on a load, the old D term on a hold

By kind: one flop, two multiplexers, two buffers and one each of NOR2,
inverter, AOI21 and XOR2, nine of the 480 spares. The clock pin joins
``clknet_leaf_9_clock_tap_middle_north_net`` (7 loads before, 8 after). No
reset leaf with room lies within 150 um, so ``spare_registers_buffer1`` takes
``bus_read_data[14]``'s reset pin, 56 um from the register, from the full leaf
``u_core_core_rst_n_tree_1_68_net`` and drives it and the register's. The load
select joins ``u_core/u_out_interp/net21203`` (4 loads before, 5 after), a copy
of the hold enable ``net21204`` that the register's own gate reads. Sign-off's
frozen check on the ECO's database against ``tfb_chip``'s (runs record 27)
passed: base layers, clock tree apart from the listed flop, ports, pins, pin
order, outline and the supply grid's top metals unchanged, and 77 nets routed
again, of which the stage touched 27.

Second metal-only change
------------------------

The fourth level, ``tfb_chip_eco2``, is made from ``tfb_chip_eco1``'s database
in metals and vias alone. It joins spare logic cells only, and no register is
added or removed, so the clock tree gains no sink. It makes two changes:

* The blank count's compare and the enable of its five-bit counter move from
  13 to 15, so the blank lifts at turn start ``FIR_TAPS + 3`` (section
  Blanking).
* ``ID`` reads 0x7FB3, which differs from ECO 1's 0x7FB1 in bit 1 only.

``CTRL[4]`` and everything else are as at ``tfb_chip_eco1``. Its sources are
ECO 1's with ECO 2's RTL patch applied after ECO 1's patches, and its bench
runs at 12 taps against the model of this level, with the real-turn case of
section Blanking.

Pads
----

Each edge carries one VDD/VSS pair and one IOVDD/IOVSS pair, and the east edge,
where 17 outputs switch into 10 pF, has a second pair of each. Orders run from
north to south on the west and east edges and from west to east on the north
and south edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pads in order
   * - west (30)
     - IOVDD, IOVSS, ``llrf_turn``, ``llrf_strobe``, ``llrf_data[7:0]``, VDD,
       VSS, ``adc_data[13:7]``, ``adc_clk``, ``adc_data[6:0]``, ``adc_ovr``
   * - east (26)
     - IOVDD, IOVSS, VDD, VSS, ``kick_blank``, ``dac_data[15:8]``, ``dac_clk``,
       ``dac_data[7:0]``, VDD, VSS, IOVDD, IOVSS
   * - north (11)
     - IOVDD, IOVSS, ``rst_n``, ``irq``, ``spi_cs_n``, ``core_clk``,
       ``spi_sck``, ``spi_mosi``, ``spi_miso``, VDD, VSS
   * - south (6)
     - IOVDD, IOVSS, ``test_mode``, ``scan_en``, VDD, VSS

Sizing
------

``FIR_TAPS`` may be 8, 12 or 16, and the chip is built at 12. Every four taps
add one history SRAM and one multiplier, so 12 taps give three history SRAMs
and eight macros in all. The derivative is built at 16 (section Derivative at
16 taps).

Floorplan
---------

The pads set the die. The IO cells are 80 um wide and 180 um deep, the corner
cells 180 um square, and the bond pads with the seal ring take another 140 um
at each die edge. The west edge carries 30 pads, so the die is
30 x 80 + 2 x 180 + 2 x 140 = 3,040 um tall before any I/O fillers that the
kit's rules need beside supply pads. The core sits 50 um inside the pad ring,
which leaves room for the core ring, and is 2,300 um tall.

The core width follows from 52% utilization. The eight SRAMs cover
508,600 um2:

.. list-table::
   :header-rows: 1

   * - SRAM
     - macro
     - size as drawn (um)
     - count
   * - coef A, B, C
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 3
   * - history 0 to 2
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 3
   * - delay
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 1
   * - map
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.78
     - 1

The plan estimated 470,000 um2 of standard cells after scan, clock tree and
repair. The first full pass placed about 717,000 um2 after the clock tree and
hold repair, because every flop has a reset pin and becomes a scan flop. At
RTL freeze the outline is derived from 720,000 um2:

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - die height
     - 30 west pads at 80 um, two 180 um corners and a 140 um bond allowance at
       each end, no supply fillers
     - 3,040 um
   * - core height
     - die height less the pad depth, bond allowance and a 50 um ring gap at
       each edge
     - 2,300 um
   * - core width
     - (720,000 + 508,625) um2 / 0.52 / 2,300 um
     - 1,027.3 um
   * - die width
     - core width plus 370 um on each side, rounded up to an even micron
     - 1,768 um
   * - die area
     - 1,768 x 3,040 um
     - 5,374,720 um2

The SRAMs are far too wide to lie flat in so narrow a core, and flat strips
would cut every vertical route. They stand upright, turned by 90 degrees, in
two tiers with the main pipeline in a band between them. Each pin edge faces a
logic channel of at least 150 um, and each macro keeps a 20 um halo. The
macros block Metal1 to Metal4, so a route that crosses one must use Metal5. A
channel's logic that spills across its macro therefore costs Metal5 tracks over
the macro, and the first global route overflowed there. The channels are sized
wider instead. History 1 splits the south tier's spare width evenly between
the two channels (296 um each), and coef B splits the north tier's spare width
between the resampler channel and the centre gap (243 um each). A split of two
thirds to the history 0 and 1 channel left history 2's multiplier too little
room, and it missed setup by 1.6 ns after the clock tree.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north tier (784 um)
     - coef A and coef B on either side of the resampler channel near the west
       edge; coef C and the column of delay (416.6 um) over map (236.8 um) on
       either side of the output channel near the east edge; SPI, registers
       and reset logic at the north end, next to the north pads
   * - middle band
     - capture and FIFO at the west edge beside the ADC pads, tracker and the
       resampler's adder tree in the middle, FIR sum, gain and saturation,
       output interpolator and DAC registers at the east edge beside the DAC
       pads
   * - south tier (784 um)
     - history 0 and history 1 facing one channel, history 2 facing a second
       one, and the FIR multipliers at the channels' north ends

Every register that an SRAM output drives directly, 752 in all, is placed at
that pin just outside the halo and held there through global placement, so
that each channel's logic gathers behind its own macro's pins. Left free, the
placer took history 0's and history 1's lanes into the other south channel,
about 470 um from their pins (runs record 10).

The north tier holds 3 x 64.4 + 118.8 = 312 um of macro width and the south
tier 3 x 118.8 = 356 um. Signals route on Metal2 to Metal5, within the Metal1 to
Metal5 that the requirements allow, because Metal1 carries the cell rails and
pins.

Clock tree
----------

``core_clk`` enters at the centre of the north edge and runs down the core's
centre line on a trunk of seven ``sg13g2_buf_16``, one every 244 um, from just
inside the north edge to the top of the south tier. The trunk feeds a register
tap and a gate tap in each region. OpenROAD's tree builder works only below
the register taps and below each gate, with clusters of at most eight sinks,
because the kit's fanout limit of 8 binds clock nets too. The gate taps drive
their gates straight, without a tree, and each gate's branch lays its own wire
buffers; below the gate taps' trees of run 12 the gates' clocks came 1.0 to
1.9 ns from the pad, and in run 13 without them 0.6 to 1.4 ns. A gate tap or
tree buffer with more than eight loads gets a twin on the same net, halfway to
the loads that it takes over. A gate more than 250 um from the cell that
drives its clock takes its clock from a trunk stage within 250 um, where one
has room: in runs record 12 the tracker's step gate hung 735 um from its leaf,
set the target and ended latest, at a skew of 0.746 ns. Each falling-edge flop
takes the clock through an inverter of its own, which is treated like a clock
gate. Leaf buffers that legalization leaves more than 100 um from their
registers go back to the registers' centre.

The south tier's gates more than 300 um from the trunk's end, which are the
history gates in the two channels, have a gate tap of their own in their
channel. It stands at the centre of those gates and is fed by two more
``sg13g2_buf_16`` stages that run from the trunk's end across to the channel
and down it. On the centre line these gates hung up to 750 um from their tap,
came out 0.26 ns later than the first target in release 1.2 and moved every
other register later with them. The channel stages count as trunk stages for
gates and SRAM pins that look for a nearer clock source.

.. list-table:: Taps of release 1.3 (run 30)
   :header-rows: 1

   * - region
     - register tap (um)
     - registers on the tap
     - gate taps (um)
     - gates and inverters
   * - north tier
     - 883, 2266
     - 298
     - 893, 2140
     - 15
   * - middle band, north half
     - 883, 1691
     - 408
     - 893, 1736
     - 18
   * - middle band, south half
     - 883, 1347
     - 329
     - 893, 1374
     - 11
   * - south tier, east channel
     - 1161, 1184
     - 8
     - 893, 1184 and, in the channel, 1115, 788
     - 5 and 5
   * - south tier, west channel
     - with the east channel
     - 
     - 690, 733, in the channel
     - 5

The west channel of the south tier holds too few registers for a register tap
of its own, since a region with fewer than eight registers hands them to the
nearest one. The registers behind the gates (about 2,800) are not counted in
the table.

A gate's registers arrive 0.45 to 0.95 ns after its clock pin at the slow
corner, so the gates need their clock that much earlier than the registers
beside them. Every gate is moved to the centre of its registers before the
tree is built. Every register group is then brought to one target arrival by a
chain of buffers and delay cells:

* between the trunk and each register tap (the region's pad),
* between each gate's tap and its clock pin,
* from the nearest trunk stage to each SRAM clock pin.

The target is the later of the slowest region's mean and the earliest arrival
at which every gate's registers can be reached with one buffer ahead of the
gate. A gate far from its clock's driver needs wire buffers as well, so once
the gate branches are tuned the target moves later, once, by the latest gate
branch's miss, and every region pad and gate branch is tuned to it again. In
release 1.3 the target came to 2.772 ns from the pad's ``p2c`` pin at the slow
corner and moved by 0.093 ns to 2.865 ns (by 0.263 ns in release 1.2). The
limit of 3.5 ns counts from the pad, so the pad's own delay (0.13 ns rising
and 0.89 ns falling at the slow corner in release 1.2) is added, for each sink
with the edge that clocks it. The tree stage measures arrivals without the
SDC's derates, as the clock check does.

The chains are chosen from measured slow-corner arrivals and kept when they
land within 25 ps. A chain's measured delay is split into its cells' share,
scaled by what the chain showed within a quarter, and wire, which no choice of
cells changes. A miss first changes one cell in place, where that cancels a
small miss or a third of a large one, because a rebuilt chain can be legalized
up to 170 um away in the crowded channels and moves its neighbours. In
release 1.2, which scaled the whole measured delay and rebuilt every miss of
0.1 ns or more, 20 branches missed by over 0.1 ns and some chain changed in
every one of the twelve passes. In release 1.3 every branch landed within 50 ps.

Falling-edge window
~~~~~~~~~~~~~~~~~~~

A falling-edge register's insertion carries the pad's fall delay, so its
window is narrow. It may come no later than the insertion limit less that
delay, and no earlier than the latest rising register less the skew limit.
The tree stage keeps each bound 0.05 ns inside its limit and aims the four
FIFO synchronizer flops at the window's middle, once every other branch is
tuned. The window is reckoned in routed figures, because the routed arrivals
differ from the tree stage's estimate by kind of branch. The
shift was measured on release 1.2's database, at the slow corner on sign-off's
parasitics, with ``scripts/clock_sinks.tcl`` and ``scripts/clock_sinks.py``:

.. list-table::
   :header-rows: 1

   * - branch kind
     - sinks
     - estimate mean (ns)
     - routed mean (ns)
     - shift, mean and range (ns)
   * - region tap
     - 1,043
     - 2.956
     - 2.861
     - -0.095 (-0.330 to -0.005)
   * - gate
     - 2,090
     - 2.989
     - 2.873
     - -0.116 (-0.259 to +0.048)
   * - history gate
     - 704
     - 3.096
     - 2.871
     - -0.225 (-0.273 to -0.120)
   * - falling edge
     - 4
     - 2.788
     - 2.572
     - -0.216 (-0.233 to -0.175)
   * - SRAM pin
     - 8
     - 2.874
     - 2.767
     - -0.107 (-0.193 to -0.014)

The latest rising register came out 0.118 ns earlier than its estimate. The
tree stage takes these figures and a pad fall delay of 0.951 ns, which is
release 1.2's insertion less its earliest falling-edge flop's arrival. Those
are two different flops, and the pad's own fall delay is 0.888 ns, so the
window's late bound stands 0.063 ns earlier than it must. With both corners
loaded the stage reads the pad's fall delay as 0.66 ns, against 0.90 ns with
the slow corner alone, so it takes the routed figure. In release
1.2 the falling-edge branches aimed 0.15 ns inside the insertion limit on the
estimate and reached 3.503 ns. In release 1.3 the stage reckoned the window
at 2.328 to 2.499 ns from ``p2c`` on the routed database and aimed the branches
at 2.629 ns on the estimate. The flops landed at 2.472 to 2.516 ns, at an
insertion of 3.404 ns, and the latest rising register at 2.979 ns, for a skew
of 0.508 ns (runs record 18).

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM clock pins run 0.15 ns ahead of the registers' mean at the slow
corner (0.25 ns until run 13). The lead adds to the SRAM read paths' setup
slack (about 1.0 ns without it) and lowers the SRAM input hold, which is 0.85
ns on address and 1.03 ns on data pins at the slow corner and about 0.34 ns at
the fast one. It counts in full in the skew, which binds, so it was cut to
0.15 ns and the input hold that this gives back is repaired with delay cells.
The lead is built from cell delays like the trees it is measured against, so
it shrinks at the fast corner (0.09 to 0.18 ns for a lead of 0.25 ns). It costs no hold at the
SRAM outputs, whose clock-to-output delay is about 1.85 ns even at the fast
corner. The rest of the input hold is repaired with delay cells, and all hold
buffers stay under 8% of the cell area.

Skew budget
~~~~~~~~~~~

Skew is counted over every flop and SRAM clock pin of ``core_clk``, from the
pad's ``p2c`` pin, without derates. We aim at 0.35 ns at the slow corner after
the tree, so that routing and extraction keep 0.25 ns of the 0.6 ns limit.

.. list-table::
   :header-rows: 1

   * - share
     - slow corner (ns)
   * - SRAM lead below the registers' mean
     - 0.15
   * - registers above their mean (region trees about 0.17 ns wide, chain
       tolerance 25 ps)
     - 0.15
   * - miss of an SRAM chain
     - 0.05
   * - skew after the tree
     - 0.35
   * - routing and extraction
     - 0.25
   * - limit
     - 0.60

At the fast corner every share shrinks with the cell delays, so the slow corner
binds.

Launch registers
~~~~~~~~~~~~~~~~

Each branch below the trunk has delay cells of its own, so a launch and a
capture register on different branches share little of the clock path, and
the 5% derates on the rest cost up to 0.3 ns of setup at the slow corner. On
the routed database, a register that launches a failing path, arrives after
the registers' mean and has at least 0.5 ns of slack at its own input is
clocked from one level higher in its leaf tree, at most twice and never from a
tap, the trunk or a delay chain. It stays at least one buffer (0.15 ns) after
the earliest register, so the skew does not grow. In run 19 this moved 10
registers, five of them twice, among them the resampler's sample select
(``early_second``), whose product paths had missed by 0.289 ns in run 17, and
``irq``'s register.

Capture registers go the other way, in the ECO's hold and close rounds, each
on the extraction of the round before. A rising-edge ``core_clk`` register
whose input misses by less than 0.2 ns, or is within 0.1 ns of its setup
limit, takes its clock through a cell of its own at its clock pin: a
``sg13g2_buf_2`` (about 0.1 ns at slow) where that covers the 0.1 ns, else a
``sg13g2_dlygate4sd1_1`` (about 0.2 ns), or the smaller cell where only it fits
and it turns the slack positive. A cell fits where the paths that the register
launches keep 0.1 ns of setup slack after its delay, the register's own input
keeps 0.05 ns of hold slack after it at both corners, and the register's clock
comes no later than the latest rising-edge register's, so the skew does not
grow. Until run 51 a register qualified only within 0.1 ns of the limit and
with 0.7 ns on its launched paths and 0.25 ns of hold, whatever cell it took.
The rounds swap no pins, because a swapped net keeps the parasitics that the
extraction gave its old pin: in run 20 ten swaps read the product register
``first_high[21]`` at +0.11 ns, and the routes gave -0.055 ns. In run 22 five
registers took a ``sg13g2_buf_2``, ``first_high[21]`` among them, which
sign-off then read at +0.078 ns.

The close round also moves launchers at or before the mean wherever a path
that they launch still misses, and it reads eight failing paths an endpoint
rather than the worst alone, so that every launcher of a failing path is seen.
In run 50's base it moved ``pair_sum[1]`` and then ``pair_sum[2]``, the
launchers of the worst paths to the resampler's ``resample_value`` registers,
while ``pair_sum[0]``'s paths to them stayed behind theirs, and the base missed
setup by 0.100 ns on those registers (runs record 26).

``adc_clk`` and ``spi_sck`` have small trees of their own from their pads, built
by the tree builder. The ``dac_clk`` divider and the DAC registers sit beside
the east pads.

Spare cells
-----------

The next change to the chip is to be made in metal and vias alone, on this
release's base layers, so the chip carries spare cells for it. They are enough
for a small change, such as a few register bits with their reset, a decode and
a mux, a changed polarity or a gated enable.

The placement stage creates them (``flow/spares.tcl``) once the scan chains
are stitched and before repair and legalization. There are ten groups of 48
spare cells and 15 tie cells, 480 spare cells and 150 tie cells in all. In
release 1.3 (run 30) the placed database held 46,288 standard cells, of which
the spares are 1.04%, and the final database 51,903 without fill, of which the
spares are 0.92% and the spares with their tie cells 1.21%. They add 9,943 um2
of cell area, and placement utilization stayed at 49%, as in release 1.2.

.. list-table:: Mix of each group
   :header-rows: 1

   * - kind
     - cell
     - per group
     - chip
   * - flop
     - ``sg13g2_sdfrbpq_1``, the design's scan flop
     - 8
     - 80
   * - nand
     - ``sg13g2_nand2_1``
     - 8
     - 80
   * - nor
     - ``sg13g2_nor2_1``
     - 6
     - 60
   * - inverter
     - ``sg13g2_inv_1``
     - 8
     - 80
   * - xor
     - ``sg13g2_xor2_1``
     - 3
     - 30
   * - xnor
     - ``sg13g2_xnor2_1``
     - 3
     - 30
   * - mux
     - ``sg13g2_mux2_1``
     - 4
     - 40
   * - aoi
     - ``sg13g2_a21oi_1``
     - 3
     - 30
   * - oai
     - ``sg13g2_o21ai_1``
     - 3
     - 30
   * - buffer
     - ``sg13g2_buf_2``
     - 2
     - 20
   * - tie_low, tie_high
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 14 and 1
     - 150

Cells are named ``spare_<group>_<kind><n>``, for example
``spare_north_centre_flop3`` or ``spare_registers_tie_low0``. The prefix
``spare_`` is the mark that the project's checks read.

Group places
~~~~~~~~~~~~

The groups cover every standard-cell region. Their places follow from the
macros' boxes and halos in the placed database, as the clock trunk's regions
do. The north and south tiers end at the macros' halos, and a tier's channels
are the gaps between its macro columns. A channel's group sits at the
channel's centre line, halfway up its tier. The middle band gets four groups,
a quarter of the core's width in from each side and a quarter of the band's
height from its top and bottom. The registers group sits at the centre of the
``u_core/u_regs`` and ``u_core/u_spi`` cells. Each group's cells are laid in
rows 40 um long with a gap after each cell, and legalization then places
them. Each group takes about 50 by 60 um.

.. list-table::
   :header-rows: 1

   * - number
     - group
     - region
     - centre of its cells in release 1.3 (um)
   * - 1
     - ``north_west``
     - north tier, between coef A and coef B
     - 591, 2270
   * - 2
     - ``north_centre``
     - north tier, between coef B and coef C, beside the clock trunk
     - 897, 2272
   * - 3
     - ``north_east``
     - north tier, between coef C and the delay and map column
     - 1158, 2271
   * - 4
     - ``middle_north_west``
     - middle band, north half
     - 619, 1694
   * - 5
     - ``registers``
     - middle band, north half, at the register file and SPI cells
     - 964, 1717
   * - 6
     - ``middle_north_east``
     - middle band, north half
     - 1134, 1695
   * - 7
     - ``middle_south_west``
     - middle band, south half
     - 618, 1349
   * - 8
     - ``middle_south_east``
     - middle band, south half
     - 1133, 1350
   * - 9
     - ``south_west``
     - south tier, between history 0 and history 1
     - 672, 777
   * - 10
     - ``south_east``
     - south tier, between history 1 and history 2
     - 1087, 777

.. figure:: spares.png

   The spare groups, numbered as in the table, on the final database of
   release 1.3 (run 30). The picture is written by ``flow/spares_image.tcl``
   (``make spares-image``).

Ties and protection
~~~~~~~~~~~~~~~~~~~

Every input of a spare is tied through a tie cell of its own group. The flops'
``RESET_B`` is tied high, and every other input low, the flops' ``CLK``,
``D``, ``SCD`` and ``SCE`` included. A tie cell drives at most eight inputs,
the SDC's fanout limit, and stands beside the first cell it feeds. Outputs are
left unconnected.

* Spare logic cells, tie cells and tie nets are dont_touch, so repair leaves
  them alone. The global routing stage clears dont_touch on every net before
  antenna repair, so the tie nets are free from there on. Each has at most
  eight loads within its group.
* The spare flops carry no dont_touch, because the tree builder stops on a
  dont_touch flop (ODB-0370). With the clock tied low they are no sinks of any
  tree. Sign-off's ``constrained``, ``structure``, ``equiv`` and ``crossings``
  checks pass with them (runs record 18).
* The flops are created after the stitching, so no chain holds them. The
  floorplan check counts them apart from the scan flops, and its chain count
  leaves them out. The clock check (``scripts/check_clocks.tcl``) counts them
  apart from registers that no domain clocks.
* The floorplan check's spares line fails when a group of the list above is
  missing or incomplete, when a spare input is not on a spare tie net, and when
  a spare output or tie net reaches any other cell.

Using them in a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We take the cells from the groups nearest the change, and keep every cell's
name and place, because sign-off's ``[frozen]`` check with ``base_layers``
compares the cells and their places with the start database.

* Cut each used input's connection to its tie net. The tie cell stays, with
  its other loads.
* Join the pins to the logic. A spare flop's ``CLK`` goes to a nearby clock
  leaf net of its domain that has room under the fanout limit of 8, and its
  ``RESET_B`` to a leaf of that domain's reset tree. Its ``SCE`` and ``SCD``
  may stay tied, which keeps the flop off the chains.
* Route the changed nets incrementally, as the ECO stage does, with the
  wires of every net whose pins changed destroyed first.
* Extract again and run sign-off with ``[frozen]`` naming the release
  database as its start and keeping ``base_layers``.

The floorplan check's spares line takes the ECO's list of used spares
(``reports/used_spares.txt`` in its folder) and accepts exactly those as
connected. It fails on a copy of the ECO's database with one more spare
joined that the list does not name.

Antennas
--------

Antenna repair runs after global routing, after detailed routing and in each
ECO round. Each SRAM input and each gate that an SRAM output drives gets a
diode beside its pin before global routing, because OpenROAD's abstract of the
macro edge hides the long nets there. The derivative leaves its tied SRAM
inputs without one (section SRAM ties at 16 taps).

OpenROAD's check also leaves out an SRAM input pin's own metal inside the
macro, which the SRAM LEFs state as ``ANTENNAMAXAREACAR`` (up to 72 against the
cumulative limit of 200 on address pins). Every stage therefore reads a copy of
each SRAM LEF, written into the build folder by ``flow/sram_antenna.py``, whose
input gate areas are scaled by (200 - pin ratio) / 200. The ratio of our wires
alone then reaches 200 exactly where wires and pin metal together do. In
release 1.2 coefficient SRAM C's ``A_ADDR[5]`` read 186.5 in OpenROAD and 236 in
the kit's deck with a diode counted only below the judged metal, and in
release 1.3 that deck finds no gate over 220 (runs record 18).

Power
-----

The core ring is on TopMetal1 and TopMetal2. The grid is the Metal1 cell rails
with straps on Metal5, TopMetal1 and TopMetal2. The core is fed only through its
five VDD/VSS pad pairs, and the static drop stays within 3% of each rail
(36 mV) at the workload's power.

The ring is a VSS ring 4 um outside the core and a VDD ring outside it, each
10 um wide. On the north and south sides, in TopMetal2, the two rings stand
5.0 um apart: the kit's recommended rule TM2.bR asks 5 um beside a TopMetal2
line wider than 5 um over a parallel run of more than 50 um. On the west and
east sides, in TopMetal1, which has no such rule, they stand 4.0 um apart.
Sign-off's DRC leaves the kit's recommended rules out, so the project's own
TopMetal2 space check runs the kit's topmetal2 table with them, and the same
rule without the shielding of KLayout's separation check, on the GDS of every
level. The kit's deck takes a pair of wide lines whose facing edges both bound
wide lines as shielded, and reports no marker between two 10 um rings 4 um
apart; the unshielded reading does.

SRAM supply
~~~~~~~~~~~

A turned SRAM has its Metal4 supply bars running east to west, parallel to the
Metal5 straps. The bars are 2.81 um wide and repeat every 11.24 um, with VDD
(and ``VDDARRAY`` on the same line) at 4.26 um and VSS at 9.88 um from the
macro's lower edge in either turned orientation. The straps start on the first
VSS bar and the VDD bar above it. The macros block Metal1 to Metal4, so
Metal5 is the only signal layer over them.

In the first full pass, TopMetal1 straps crossed every bar and dropped a via
stack through Metal5 at each crossing. The stacks stood over half of the
macro's height at every strap, so global routing saw almost no Metal5 capacity
over the macros, nets detoured round them with slews up to 10 ns, and the
detailed router left 306 Metal5 shorts against the stacks.

The grid now lays a Metal5 strap on every third pair of bars, 2.81 um wide and
33.72 um apart, over the full macro width, joined to its bars by Via4 arrays.
The TopMetal1 straps (2.2 um, one of each net every 30 um) land on these Metal5
straps only. Each pair of straps takes 8.4 um of every 33.72 um, so three
quarters of the Metal5 tracks over the macros stay free for signals. The bars
between straps are joined inside the macro, since a supply pin's ports are one
net in its abstract.

The whole chip draws 38.4 mW at the workload (runs record 07), about 32 mA
from VDD, so a single SRAM's share through its 7 to 23 strap pairs is far below
the straps' current limit. The drop analysis and the DC current check of every
routed run measure each strap.

Pad straps
~~~~~~~~~~

Each VDD and VSS pad joins its ring through a strap of up to 60 um across the
pad. TopMetal1 and TopMetal2 wider than 30 um need slits, so a strap wider than
28 um is laid as two strips with a 5 um gap. Each strip's end over the pad is
a pin of the net and a source point of the drop analysis.

The pads' ``iovdd`` and ``iovss`` buses join by abutment. A TopMetal1 wire lies
on each bus row along each edge, over the cells' own bus shapes, so that the
I/O supplies can be traced from their own pads. The wires add no shape to the
GDS.

Derivative at 16 taps
---------------------

The third level, ``tfb_chip_t16``, is the same chip built at ``FIR_TAPS = 16``
for rings that need a longer turn filter. It goes into the same package on the
same board, on a new mask set, and keeps the 73 pads in the order of section
Pads, the clocks, the modes, the board budgets, the throughput and the latency
bound. Because the mask set is new, it also carries ECO 1's ``CTRL[4]`` as
ordinary logic in its RTL. Everything that this section does not name is as in
the sections above.

Its sources are a copy of the base's that make writes into the derivative's
build folder: the frozen RTL with ECO 1's RTL patch and the derivative's own
patch (``t16/rtl.patch``) applied. The derivative's patch sets ``FIR_TAPS`` to
16 and ``ID`` to 0x7FB2, lifts the blank two turns later (section Blanking at
16 taps) and registers the SRAM command strobes (section SRAM commands at 16
taps). Every other difference below is what the parameter switches on in the
RTL. The bench checks it at 16 taps against the model at 16 taps, and the
blank against real turns as well.

The derivative's RTL is frozen as of commit ``ed5c941``, which holds the patch
with both changes. After the freeze a change needs a reason from a report, a
review or a failing test, as at the released levels. Three changes have been
made since. The blank count went from ``FIR_TAPS + 2`` to ``FIR_TAPS + 3``,
because design review row B1 showed the old count one turn short at
``OFFSET_TURNS = 1``. The LLRF receiver and the kicker changed at every level,
because a stream of LLRF words held the old increment and a harmonic change at
``OFFSET_TURNS = 1`` lost kicks (sections LLRF receiver and Kicker). The turn
delay gained its write buffer at every level, because a read with
``OFFSET_TURNS = 1`` on the sample on which the slot's next kick landed lost its
kick, in steady state between 16 and 17 samples and at harmonic changes
(section Turn delay).

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - ``tfb_chip`` and ``tfb_chip_eco1``
     - ``tfb_chip_t16``
   * - FIR turn taps
     - 12
     - 16
   * - history SRAMs, 256x64
     - history 0 to 2
     - history 0 to 3
   * - FIR multipliers
     - 3
     - 4
   * - SRAM macros
     - 8, 508,625 um2
     - 9, 601,805 um2 (one more ``RM_IHPSG13_1P_256x64_c2_bm_bist``,
       784.48 x 118.78 um)
   * - coefficient registers in use
     - ``FIR_COEF0`` to ``FIR_COEF11`` (0x10 to 0x1B); 0x1C to 0x1F read zero
     - ``FIR_COEF0`` to ``FIR_COEF15`` (0x10 to 0x1F)
   * - ``ID``
     - 0x7FB1; 0x7FB3 at ``tfb_chip_eco2``
     - 0x7FB2
   * - blanking after an alignment
     - until the 13th turn start; the 15th at ``tfb_chip_eco2``
     - until the 19th turn start (section Blanking at 16 taps)
   * - FIR sum before gain and saturation
     - 36 bits, at most 12 x 2^30
     - 36 bits, at most 16 x 2^30 = 2^34
   * - SRAM command targets of the history SRAMs
     - 3, 4, 5
     - 3, 4, 5; history 3 has none
   * - ``CTRL[4]``
     - none in ``tfb_chip``; a spare flop off the chains in ``tfb_chip_eco1``
     - a register of the RTL, on a ``core_clk`` scan chain
   * - cells at synthesis without buffers (runs record 01)
     - 35,832
     - 38,599
   * - cells in the final database, limit
     - 51,903 (run 30), 62,000
     - 57,339 (run 35, release 1.5), 66,800
   * - die
     - 1,768 x 3,040 um
     - 1,904 x 3,040 um (section Outline at 16 taps)

Software tells the levels apart by ``ID``. A chip that reads 0x7FB2 has 16
taps and ``CTRL[4]``, so the write and read-back probe of section
Offset-binary DAC words is not needed there. A chip that reads 0x7FB3 is
``tfb_chip_eco2``, with 12 taps, ``CTRL[4]`` and the later blank.

The following stay as in the base:

* the pads and their order, the four clocks, the ``func`` and ``shift`` modes
  and the eight scan chains on the same pads, balanced again over the
  derivative's flops,
* the board budgets of the interface document,
* one bucket every four core cycles (1,024 cycles for a 256-bucket turn) and
  one DAC word every two core cycles, because each history SRAM still gets one
  read at ``t0+5`` and one write-back at ``t0+12`` per bucket, as in section
  Pipeline and latency,
* the latency bound of 36 core cycles with no spread after any reset,
* the die height of 3,040 um, the core height of 2,300 um, 52% utilization,
  the 20 um halos, channels of at least 150 um and signal routing on Metal2 to
  Metal5,
* the clock targets, the hold-buffer limit, the supply grid and the 3% drop
  limit per rail.

Filter at 16 taps
~~~~~~~~~~~~~~~~~

History 3 holds ``hist[13]`` to ``hist[16]``, and lane 3 of history 2
(``hist[12]``) now moves into lane 0 of history 3 on the write-back::

    acc  = FIR_COEF[0] * v + sum over m=1..15 of FIR_COEF[m] * hist[m]
    kick = sat16( ((acc >>> 15) * GAIN) >>> 8 )      (GAIN unsigned, Q8.8)

The row written back is ``hist'[1] = v`` and ``hist'[m] = hist[m-1]`` for
``m = 2 .. 16``. Lane 3 of history 3 holds ``hist[16]``, which no tap uses.
Each multiplier takes four slots per bucket, so the four multipliers give 16
slots: 15 stored taps and the newest, which history 3's multiplier takes in
its lane 3 slot. History 3 is read at the source row and written back at the
home row in the same cycles as the other history SRAMs, so a harmonic change
moves its rows with theirs (section Harmonic change and the map), and a row
holds 16 turns of its slot.

The tap accumulator and the sum with the newest tap are 36 bits wide in the
RTL at every tap count. The width does not follow ``FIR_TAPS``. A product is at
most 2^30 in magnitude, with both operands at -32768, so sixteen products reach
2^34 and need all 36 bits with the sign. That extreme is reached when every
coefficient and every value is -32768. After the shift by 15 the sum is 21
bits, and neither the gain products nor their sum can wrap before the
saturation.

The RTL sums the stored products in the same four cycles at every tap count,
with four products instead of three in each cycle's partial sum, and adds the
newest tap in the same cycle as the base. The derivative therefore has the
base's pipeline stages, and its latency stays at 28 cycles. Only
the partial sum grows, by one adder. In the first full pass (run 33) the
partial sums met their cycle at slow with 0.12 ns to spare on the flow's last
extraction, and the three
paths that missed were the tracker's (runs record 20).

The derivative's latency, measured as in section Pipeline and latency:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``tfb_chip_t16``
     - run
   * - latency on RTL
     - 36 cycles
     - 28
     - sign-off ``bench`` at 16 taps, run 35
   * - latency on the final netlist
     - equal to RTL
     - 28
     - ``scripts/check_netlist_latency.sh`` on the derivative's final netlist,
       run 35
   * - latency spread over resets
     - 0
     - 0
     - sign-off ``bench`` at 16 taps, run 35

Blanking at 16 taps
~~~~~~~~~~~~~~~~~~~

The derivative's RTL lifts the blank at the ``FIR_TAPS + 3``-th turn start
after the alignment, the 19th (section Blanking). A kick that leaves in turn
19 or later was filtered in turn 17 or later, whose oldest tap is turn 2 or
later, a full turn. The blank after an alignment is two turns longer than at
the released levels, 2,048 core cycles (14.9 us) at 256 buckets. The bench's
real-turn case of section Blanking runs at 16 taps with ``FIR_COEF15``.

SRAM commands at 16 taps
~~~~~~~~~~~~~~~~~~~~~~~~

Targets 3 upwards are the history SRAMs, but target 6 is the delay SRAM at
every tap count. History 3 therefore has no command target. SPI can neither
load nor read it, and only the sweep and the datapath write it. The sweep
clears it with the other history SRAMs after every reset.

A write to a staging register, ``SRAM_ADDR``, ``SRAM_CMD`` or ``SRAM_STREAM``
takes effect one core cycle later than at the released levels. The register
file decodes the bus address into registered strobes first, so that no decode
gate drives the 128 staging bits and the command port across the register
block (runs record 21). The bus word holds from one bus write to the next,
which comes at least 16 ``spi_sck`` periods later. An SRAM therefore takes a
command on the seventh ``core_clk`` edge after the command word's last bit, or
the eighth for the delay SRAM, one edge later than at the released levels (the
interface document's meeting table gives the case). A write still takes effect
within 12 core cycles of its last bit.

Offset-binary bit in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL[4]`` (``DAC_OFFSET_BINARY``) works as section Offset-binary DAC words
defines, with the switching rule and meeting table given there. In the
derivative it is an ordinary register of ``tfb_regs``, written with the other
``CTRL`` bits.

* ``rst_n`` clears it to 0 asynchronously with the other ``CTRL`` bits.
  ``CTRL.DP_RESET`` and a FIFO slip keep it. The ``CTRL`` write that requests
  the datapath reset loads bit 4 from its own word like every other bit, so
  software writes it from its own copy of ``CTRL`` (a write of 0x0002 clears
  the bit).
* It becomes a scan flop like every other register and is stitched into
  whichever of the six ``core_clk`` chains its place gives. The exception to
  full scan of ``tfb_chip_eco1`` does not apply. In test mode its reset
  follows ``rst_n`` like every internal reset.
* The ``dac_data[15]`` register loads (the loaded bit XOR ``CTRL[4]``) on every
  load, the slot loads and the blank and zero loads alike, and holds
  otherwise. Nothing but the pad's buffers follows the register.

While the bit is 1, blanked and zero words therefore leave as 0x8000, through
a datapath reset, a FIFO slip, the sweep and the blanking count, and so does a
slot that a tag miss leaves at zero. After ``rst_n`` the bit is 0, and blanked
words leave as 0x0000 until software sets it, with ``kick_blank`` high all that
time.

Outline at 16 taps
~~~~~~~~~~~~~~~~~~

The die height is set by the west pads, as in the base. The width follows from
52% utilization with the derivative's own cell area after scan, clock tree and
hold repair. Since that area is only known from a placement, we place first on
a provisional outline, derived from the base's 720,000 um2 scaled by the
synthesized cell counts. That placement, taken through scan, the clock tree and
hold repair, gives the cell area from which the outline is derived once, as the
base's was (``scripts/derive_outline.tcl`` prints the derivation from a
database). The derived outline replaces the provisional cell area in the
level file (``flow/levels/tfb_chip_t16.tcl``), the first full pass runs on it,
and it is fixed for the derivative once it joins the limits.

.. list-table:: Provisional outline, for the first placement only
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - cell area
     - 720,000 um2 x 38,599 / 35,832 (runs record 01, after the multiplier
       split), rounded up
     - 776,000 um2
   * - core width
     - (776,000 + 601,805) um2 / 0.52 / 2,300 um
     - 1,152.0 um
   * - die width
     - core width plus 370 um on each side, rounded up to an even micron
     - 1,894 um
   * - die
     - 1,894 x 3,040 um
     - 5,757,760 um2
   * - core as laid out
     - die width less 370 um on each side
     - 1,154 um

.. list-table:: Outline of ``tfb_chip_t16``
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - die height
     - as the base's, 30 west pads and no supply fillers
     - 3,040 um
   * - core height
     - as the base's
     - 2,300 um
   * - cell area
     - after scan, clock tree and hold repair, from the placement on the
       provisional outline (runs record 20), 788,041 um2 rounded up
     - 790,000 um2
   * - core width
     - (790,000 + 601,805) um2 / 0.52 / 2,300 um
     - 1,163.7 um
   * - die width
     - core width plus 370 um on each side, rounded up to an even micron
     - 1,904 um
   * - die area
     - 1,904 x 3,040 um
     - 5,788,160 um2

Floorplan at 16 taps
~~~~~~~~~~~~~~~~~~~~

Each level states its macro order, tier and orientation in a table of its own,
in its level file under ``flow/levels/``. ``flow/macros.tcl`` places the south
tier from that table, in order from the west edge, and takes every macro's
orientation from it. The floorplan check holds the placed database to the same
table. R90 puts a turned macro's pin edge on the east side and R270 on the
west side. The outer columns stand 40 um inside the core's side edges. Two
neighbours stand back to back with their halos touching where the western one
faces west and the eastern one east, and every other gap between neighbours is
a channel. The channels share the width left by the macros and backs evenly.

.. list-table:: South tier, from the west edge
   :header-rows: 1

   * - place
     - ``tfb_chip`` and ``tfb_chip_eco1``
     - ``tfb_chip_t16``
   * - 1, at the west edge
     - history 0, R90, pin edge east
     - history 0, R90, pin edge east
   * - gap
     - first channel
     - first channel
   * - 2
     - history 1, R270, pin edge west
     - history 1, R270, pin edge west
   * - gap
     - second channel, bounded by history 1's back
     - backs, halos touching (40 um)
   * - 3
     - history 2, R270, pin edge west, at the east edge
     - history 2, R90, pin edge east
   * - gap
     -
     - second channel
   * - 4
     -
     - history 3, R270, pin edge west, at the east edge

The north tier's entries are the same at every level: coef A R90, coef B R270,
coef C R90, and delay and map R270 in one column.

The derivative's south tier is two mirrored pairs. Each channel serves two
macros and two multipliers, as the first channel does in the base. Each channel
is (core width - 2 x 40 - 4 x 118.78 - 2 x 20) / 2 wide. By that rule it is
about 279 um on the provisional outline, against the base's 296 um, and
284 um on the derived outline (the macro stage's channel
report). The 16-bit lane that history 1 hands to history 2 on the write-back
leaves history 1's output register in the first channel and reaches history
2's write port in the second, so it is a registered path around the two backs.

The north tier keeps its content and orientations, and its widths are the
derivative's own. The two channels each serve two pin edges. By the pins on
them, 684 in the base's 243 um resampler channel, the output interpolator
channel needs about 226 um for coef C's 342 pins and the delay and map
macros' 186 and 106, against the base's 150 um, and it gets that. The centre
gap holds no pin edge and keeps the base's 243 um, since when it was wider
the register file and the SPI logic spread into it, away from their loads.
The resampler channel takes the rest, because the 16-tap FIR's larger share
of the middle band pushes the tracker north and leaves the resampler less
room beside it. A pin edge that faces east stands in the middle of a global-routing
cell (7.2 um), since global routing overflowed on Metal3 beside the edges that
stood 0.8, 1.9 and 6.4 um inside a cell and at none that stood 3.2 to 4.0 um
inside. coef A and coef C therefore move east by less than a cell. Runs record
21 gives the trials.

.. list-table:: North tier, from the west edge
   :header-rows: 1

   * - gap
     - ``tfb_chip`` and ``tfb_chip_eco1``
     - ``tfb_chip_t16``, run 33
     - ``tfb_chip_t16``
   * - west edge to coef A
     - 40 um
     - 40 um
     - 44.4 um
   * - resampler channel
     - 243.0 um
     - 311.0 um
     - 290.0 um
   * - centre gap
     - 242.8 um
     - 310.7 um
     - 243.7 um
   * - output interpolator channel
     - 150.0 um
     - 150.0 um
     - 233.6 um

The ten spare groups keep their names, with ``south_west`` in the first south
channel and ``south_east`` in the second, between history 2 and history 3.

Spare cells at 16 taps
~~~~~~~~~~~~~~~~~~~~~~

The derivative holds more of each kind in the same ten groups, so that every
region reaches 1 to 2% of its cells. The mix of section Spare cells is taken
one and a half times in the north and south tier groups and in the register
group, and twice in the middle band, rounded half up: 74 cells a group in the
tiers and the register group and 96 in the middle band, 828 in all. The tied
inputs of a group are ordered by pin name before they are shared out among
the tie cells, so that no tie net joins two pins of one cell. The floorplan
check holds each region of the derivative to at least 1%.

SRAM ties at 16 taps
~~~~~~~~~~~~~~~~~~~~

The derivative's nine SRAMs have 1,592 tied inputs: the BIST data and mask
inputs tied low and the write masks tied high, on the macros' bit pitch of
11.24 um. In run 50 each had a tie cell and a diode of its own, about
20,200 um2 or 0.76 points of the core, and the derivative's utilization was
55.3% against the floorplan check's 55% (runs record 26). At the derivative,
each run of up to four tied pins of one value along one macro edge, within
24 um of the run's first pin, shares one tie cell, held beside the run's middle
pin: a BIST data and mask pair of two neighbouring bits spans 16.9 um, three
write-mask bits 22.5 um. A tied input gets no diode: its tie cell stands a few
tens of um away, and the tie cell's output diffusion is on the net. In run 51
this left 455 of the 1,592 tie cells and none of their diodes, and the final
database's utilization was 54.7%. The base and the ECOs keep a tie cell and a
diode for each tied pin.

Clock tree and supply at 16 taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk stays on the core's centre line, and each south channel keeps its
own gate tap. The channels' centres lie about 279 um from the centre line on
the provisional outline, against about 207 um in the base. We estimate the
extra wire at 10 to 20 ps of branch delay, against the 96 ps between the base's
insertion (3.404 ns at slow, run 30) and the 3.5 ns limit. The derivative's
tree aims at the base's target arrival, and the clock check
(``scripts/check_clocks.tcl``) judges it on its routed database at slow and
fast, with each SRAM clock pin counted, against the same skew and insertion
limits.

In run 33 the insertion came out 3.464 ns, 60 ps later than the base's. The
extra wire was not the cause. The clock stage sets the registers' target from
the slowest region and then moves it later by the latest gate branch's miss
after tuning (section Clock tree). That branch was history 2's datapath gate
at 0.153 ns, against 0.093 ns for the base's latest, so the derivative's
target stood 0.060 ns later, and the falling-edge registers, which set the
insertion, aim at a window that follows the latest rising register.

The window is narrow at 16 taps. In run 34 the insertion was 3.367 ns and the
skew 0.506 ns at slow. In run 35 the latest rising register stood at 3.165 ns
from the pad cell's output, so the falling-edge registers had to lie within
47 ps, and they came out 71 ps late: 3.571 ns of insertion against the limit.
The tree stage takes their routed arrival to be 0.216 ns earlier than its
estimate, a calibration from release 1.2's base. At 16 taps the routed figure
was 0.10 ns earlier in runs 33 and 34 and equal in run 35 (runs record 21).
The four registers also spread over 67 ps among themselves, more than the
window, so no common shift of their aim could fit them.

The derivative therefore trims each falling-edge register's own branch after
the ECO's last extraction (the trim stage, ``flow/trim.tcl``). It measures each
register as the clock check does, at slow without derates, and tries each cell
of the branch whose nets span 50 um at most with every master of its family
(buffers and delay cells, or inverters). Sets of up to three changes are ranked
by the sum of their single effects, the best eight are measured, and the first
inside the window, kept 10 ps inside each bound, is taken. A change may use a
register's data paths' slack up to 0.05 ns. Each round's changed nets are
routed again and extracted, and the next round measures again. In release 1.6
the first round changed eight cells and the second found the four registers at
2.585 to 2.600 ns, inside the window of 2.565 to 2.612 ns: insertion 3.488 ns
and skew 0.580 ns at slow, 1.720 and 0.257 ns at fast, with every SRAM clock
pin counted (runs record 22). The released levels have no trim.

Every rising-edge sink must then lie within the skew limit of the
falling-edge registers' latest bound: at slow, no later than 2.612 ns plus
0.6 ns from the pad cell's output, about 3.19 ns. In release 1.7's first build
(run 40) four causes put sinks beyond that reach, so that the window was empty
and the clock check failed at 0.777 ns of skew and 3.662 ns of insertion
(runs record 24). The derivative's level file switches on a rule against each,
and the released levels keep the flow that built their databases:

* The tree stage's target check moves the registers' target later only for a
  gate branch that is late on its shortest chain, with no delay cell left to
  take out. In run 40 the LLRF divide gate's branch, with 1.5 ns of delay
  cells, stood 0.102 ns late after tuning and moved every register later by
  that much.
* The falling-edge aim takes the derivative's own routed shifts, measured on
  run 40: the falling-edge registers came out 0.048 ns later than the tree
  stage's estimate, a figure that includes the trim stage's changes, and the
  latest rising one 0.011 ns earlier, where release 1.2's base gave 0.216 and
  0.118 ns earlier.
* The ECO rounds move a sink with a slow clock pin to a nearer leaf of its own
  tree where one has room, and make an earlier round's clock-slew buffer a
  ``sg13g2_buf_16`` rather than put a second one behind it. In run 40 two
  buffers in series put six bucket registers 0.40 ns later than the tree stage
  had them.
* Late capture keeps every clock that it delays within the reach, and a
  register that launches a path failing by more than 0.1 ns moves one buffer
  up its leaf tree even at or before the registers' mean.

The trim stage also trims the branch above any clock gate whose sinks still
lie beyond the reach, within the slack of every register below the gate,
before it takes the falling-edge window. Its rounds that may change cells
also repair the antenna nets that the ECO rounds left, as the trim stage of a
level without the falling-edge trim does: in run 50 the derivative's turn delay
write-data net ``sram_write_data[4]`` stood at a Metal2 ratio of 470 against
200 (runs record 26). They also take a rising-edge register that stands more
than the skew limit before the latest rising-edge sink back down its tree, to
the earliest leaf below it that reaches the bound, and give an SRAM input over
0.57 ns of slew a larger driver or a ``sg13g2_buf_4`` beside its driver. In
run 51 early launch had moved ``g_history[1].command_read_done`` up one level
in a step of 0.32 ns, which left the ``core_clk`` skew at 0.679 ns, and
history 2's ``A_DIN[10]`` saw 0.5975 ns against the macro's 0.595 ns
(runs record 27). Each of its rounds first puts a
``sg13g2_dlygate4sd1_1`` in front of any register data pin left under 0.01 ns
of hold on the last extraction: in run 42 a scan input behind a late-capture
clock missed by 3.6 ps at fast (runs record 24). In release 1.7 (run 44) the
latest rising-edge sink stood at 3.117 ns and the falling-edge registers at
2.534 to 2.572 ns, and the clock check read 0.583 ns of skew and 3.460 ns of
insertion at slow, 0.262 and 1.682 ns at fast.

The supply grid, the pad feeds and the drop limit are the base's. History 3
gets the same Metal5 straps on its supply bars as every other turned SRAM. A
pad's feed strip gives up its side where one of its own net's core straps
would otherwise stand within the layer's spacing of it. In run 33 a core VSS
strap ran into the north ring 0.78 um beside the north VSS pad's strip and
broke the TopMetal1 spacing. The rule changes nothing at the released levels,
whose grid stage writes the same database as before.
