Koklass-TFB interface
=====================

This document gives what is seen at the pads and through the SPI registers. The
processing that links them is in the specification (``doc/specification.rst``).
It holds for the four levels of release 1.8: ``tfb_chip``, ``tfb_chip_eco1``, a
metal-only change of it, ``tfb_chip_eco2``, a second metal-only change on
``tfb_chip_eco1``, and the derivative ``tfb_chip_t16`` at 16 turn taps. The
pads are the same at every level, and section Registers by level gives what
differs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``adc_data[13:0]``
     - in
     - ``adc_clk``
     - ADC sample, two's complement; ``scan_in`` is not on these pads
   * - ``adc_ovr``
     - in
     - ``adc_clk``
     - ADC overrange, recorded in ``STATUS.ADC_OVR``
   * - ``adc_clk``
     - in
     -
     - ADC data clock, 68.75 MHz, any phase to ``core_clk``
   * - ``llrf_data[7:0]``
     - in
     - ``adc_clk``
     - increment bytes, most significant first; ``scan_in[7:0]`` in test mode
   * - ``llrf_strobe``
     - in
     - ``adc_clk``
     - high on each sample that carries an increment byte
   * - ``llrf_turn``
     - in
     - ``adc_clk``
     - turn marker, high for one sample
   * - ``dac_data[15:0]``
     - out
     - ``dac_clk``
     - DAC code, two's complement, or offset binary with ``CTRL[4]`` set
       (``tfb_chip_eco1``, ``tfb_chip_eco2``, ``tfb_chip_t16``);
       ``scan_out[7:0]`` on bits 7 to 0 in test mode
   * - ``dac_clk``
     - out
     -
     - ``core_clk`` divided by 2, forwarded with the data
   * - ``kick_blank``
     - out
     - ``dac_clk``
     - high while the DAC code is forced to the zero code (0x0000, or 0x8000 with ``CTRL[4]`` set)
   * - ``core_clk``
     - in
     -
     - 137.5 MHz core clock
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI slave, mode 0, up to 20 MHz
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data out, launched on the falling edge, driven low outside a frame
   * - ``irq``
     - out
     - ``core_clk``
     - high while any bit of ``STATUS & IRQ_MASK`` is set
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - low in the functional mode

Board timing, against the clock at its pad: ADC inputs 1.0 ns to 6.5 ns after
``adc_clk`` rises; LLRF inputs 1.0 ns to 7.3 ns; ``dac_data`` and
``kick_blank`` valid 5.8 ns before and 1.0 ns after ``dac_clk`` rises, into
10 pF; ``spi_mosi`` and ``spi_cs_n`` within 10 ns after ``spi_sck`` falls;
``spi_miso`` valid 12 ns before ``spi_sck`` rises, into 10 pF.

``irq`` is asynchronous to every board clock, and the host takes it as a level.
It is launched by one register and reaches its pad through buffers only, so it
never glitches. It changes within two core periods (14.545 ns) of the
``core_clk`` edge at its pad that sets or clears it, at the slow corner into
10 pF. The board timing sheet gives the clock-to-output at the slow and fast
corners.

SPI frames
----------

A frame starts when ``spi_cs_n`` falls. Bits are sent most significant first,
MOSI is taken on the rising edge of ``spi_sck`` and MISO changes on the falling
edge. The first byte is the command: bit 7 is 1 for a read and 0 for a write,
bits 6 to 0 are the register address.

- Write: 16-bit words follow. Each complete word is written to the address,
  which then counts up by one, from 0x7F to 0x00.
- Read: one dummy byte follows, during which MISO is low, and then 16-bit words
  from the address upwards, from 0x7F to 0x00, for as long as the master
  clocks.

After ``rst_n`` the first ``spi_sck`` rise of a frame must come at least
100 ns after ``rst_n`` rises and after ``spi_cs_n`` has been high for at least
50 ns, and ``spi_cs_n`` must stay high until at least 50 ns after ``rst_n``
rises. Otherwise the core drops the whole first frame.

A frame may end after any bit. A partial command or write word is dropped, and
no register changes because of it. Reads have no side effects, so the word
fetched ahead of a read that the master never clocks out changes nothing.

A register write takes effect within 12 core cycles after the rising edge of
its last bit. The first word of a read is taken within 12 core cycles after the
rising edge of the command's last bit, and each later word within 12 core
cycles after the rising edge of the first bit of the word before it. A read
therefore returns a register's value from about one word time before the word
is shifted out.

Registers
---------

All registers are 16 bits. Unused bits read zero. Addresses not listed read zero
and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - R
     - 0x7FB1, 0x7FB3 in ``tfb_chip_eco2``, 0x7FB2 in ``tfb_chip_t16``
     - chip identifier, by level below
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - [0] ``OUT_EN``; [1] ``DP_RESET``, write 1 for a datapath reset, reads
       0; [2] ``ALIGN_EDGE``; [3] ``ARM``, write 1 to arm a harmonic change,
       reads 1 until it takes effect, writing 0 does not disarm;
       [4] ``DAC_OFFSET_BINARY`` (``tfb_chip_eco1``, ``tfb_chip_eco2`` and
       ``tfb_chip_t16``; ``tfb_chip`` reads 0 and ignores the write), 1 sends
       every DAC word with bit 15 inverted,
       blanked and zero words included. Write ``CTRL`` from software's own
       copy, with ``ARM`` and ``DP_RESET`` at 0 unless they are meant: a
       read-modify-write across the turn where a change applies arms a second
       change
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0x0004
     - [0] ``ALIGNED``; [1] ``SWEEP_DONE``; [2] ``BLANK`` (the state of
       ``kick_blank``); these three are read only. Sticky, cleared by writing
       1: [3] ``FIFO_SLIP``; [4] ``TAG_MISS``; [5] ``CHANGE_DONE``;
       [6] ``ADC_OVR``; [7] ``LLRF_WORD``, a new increment took effect
   * - 0x03
     - ``IRQ_MASK``
     - RW
     - 0x0000
     - bits [7:3] enable the matching sticky bits onto ``irq``
   * - 0x04
     - ``HARMONIC``
     - RW
     - 0x00FF
     - [7:0] h - 1
   * - 0x05
     - ``NEXT_HARMONIC``
     - RW
     - 0x00FF
     - [7:0] h - 1 after the change
   * - 0x06
     - ``MAP_RATIO``
     - RW
     - 0x0100
     - [9:0] 256 * h_old / h_new; write it before ``CTRL.ARM`` and leave it
       until the change turn has ended
   * - 0x07
     - ``MAP_BANK``
     - RW
     - 0x0000
     - [0] active map bank; [1] epoch (read only); [2] delay half of the
       epoch (read only)
   * - 0x08
     - ``KICK_OFFSET_INT``
     - RW
     - 0x0000
     - [7:0] whole buckets of the kicker offset
   * - 0x09
     - ``KICK_OFFSET_FRAC``
     - RW
     - 0x0000
     - [15:0] fraction of a bucket, units of 2^-16
   * - 0x0A
     - ``OFFSET_TURNS``
     - RW
     - 0x0000
     - [3:0] whole turns of the kicker offset
   * - 0x0B
     - ``NEXT_KICK_OFFSET_INT``
     - RW
     - 0x0000
     - [7:0]
   * - 0x0C
     - ``NEXT_KICK_OFFSET_FRAC``
     - RW
     - 0x0000
     - [15:0]
   * - 0x0D
     - ``NEXT_OFFSET_TURNS``
     - RW
     - 0x0000
     - [3:0]
   * - 0x0E
     - ``GAIN``
     - RW
     - 0x0100
     - [15:0] unsigned, Q8.8
   * - 0x0F
     - ``TURN``
     - R
     - 0x0000
     - [15:0] turn number of the tracker
   * - 0x10 to 0x1F
     - ``FIR_COEF0`` to ``FIR_COEF15``
     - RW
     - 0x0000
     - [15:0] signed tap, Q1.15; only the first ``FIR_TAPS`` exist, the
       others read zero and ignore writes (by level below)
   * - 0x20 to 0x27
     - ``STAGE0`` to ``STAGE7``
     - RW
     - 0x0000
     - 128-bit staging word, ``STAGE0`` holds bits 15 to 0
   * - 0x28
     - ``SRAM_ADDR``
     - RW
     - 0x0000
     - [7:0] word address; [11:8] target; [12] map bank for map writes
   * - 0x29
     - ``SRAM_CMD``
     - W
     -
     - write 1 to write the staged word, 2 to read a word into the staging
       registers, other values do nothing; reads zero
   * - 0x2A
     - ``SRAM_STREAM``
     - W
     -
     - streaming load, below; reads zero
   * - 0x2C
     - ``INC_HI``
     - R
     - 0x0000
     - [15:0] active increment, bits 31 to 16
   * - 0x2D
     - ``INC_LO``
     - R
     - 0x0000
     - [15:0] active increment, bits 15 to 0

.. list-table:: SRAM targets
   :header-rows: 1

   * - target
     - SRAM
     - staging bits
   * - 0
     - coef A and coef B, written together
     - [63:0] to coef A, [127:64] to coef B
   * - 1
     - coef C
     - [63:0]
   * - 2
     - map
     - [7:0] to the byte that ``SRAM_ADDR[12]`` selects; a read returns the
       whole entry in [15:0]
   * - 3, 4, 5
     - history 0, 1, 2
     - [63:0]
   * - 6
     - delay
     - [31:0]

``SRAM_STREAM`` loads a whole SRAM in one frame. Each word written to it goes
into the next staging register, starting at ``STAGE0``. When the target's word
is complete (8 words for target 0, 4 for targets 1, 3, 4 and 5, 2 for target 6
and 1 for target 2) the staged word is written to the SRAM at ``SRAM_ADDR``,
``SRAM_ADDR[7:0]`` counts up by one and the next word starts again at
``STAGE0``. The count restarts whenever ``SRAM_ADDR`` is written. Unlike every
other address, a write to ``SRAM_STREAM`` does not advance the frame's address,
so the words of a frame all go to it. A map of 256 entries therefore takes
4,104 ``spi_sck`` cycles, 205 us at 20 MHz.

A read command of a target narrower than 128 bits (targets 1 to 6) leaves the
staging bits above the target's width at zero.

The delay word of slot ``s`` is at address ``s ^ (128 * MAP_BANK[2])``. After a
harmonic change the words of the last old turn stay at the address that the
old epoch's half gave them.

The two newest kicks wait in the turn delay's write buffer before they reach
the SRAM (specification, section Turn delay). A read of target 6 returns the
newest word of its address, waiting or not, and a write of target 6 drops a
waiting kick of its address, so the written word stands until the slot's next
kick.

In ``tfb_chip_t16`` history 3 has no target, because target 6 is the delay
SRAM at every tap count. SPI can neither load nor read it, and only the sweep
and the datapath write it. A command to a target without an SRAM (7 to 15)
completes at once and writes nothing, and a read command fills the staging
registers with zero.

A read of target 0 returns coef A in [63:0] and coef B in [127:64]. An SRAM
command completes within 8 core cycles, well before the next SPI word can
arrive. A staging register that is written while a read command runs takes the
SPI value.

Registers by level
------------------

.. list-table::
   :header-rows: 1

   * - register
     - ``tfb_chip``
     - ``tfb_chip_eco1``
     - ``tfb_chip_eco2``
     - ``tfb_chip_t16``
   * - ``ID`` (0x00)
     - 0x7FB1
     - 0x7FB1
     - 0x7FB3
     - 0x7FB2
   * - ``CTRL[4]``
     - reads 0, ignores writes
     - ``DAC_OFFSET_BINARY``, reset 0
     - ``DAC_OFFSET_BINARY``, reset 0
     - ``DAC_OFFSET_BINARY``, reset 0
   * - ``FIR_COEF0`` to ``FIR_COEF11`` (0x10 to 0x1B)
     - in use
     - in use
     - in use
     - in use
   * - ``FIR_COEF12`` to ``FIR_COEF15`` (0x1C to 0x1F)
     - read zero, ignore writes
     - read zero, ignore writes
     - read zero, ignore writes
     - in use
   * - SRAM targets 3, 4, 5
     - history 0, 1, 2
     - history 0, 1, 2
     - history 0, 1, 2
     - history 0, 1, 2; history 3 has no target
   * - SRAM command taken, from the command word's last bit
     - sixth ``core_clk`` edge, seventh for the delay SRAM
     - sixth, seventh for the delay SRAM
     - sixth, seventh for the delay SRAM
     - seventh, eighth for the delay SRAM
   * - blank after an alignment
     - until the 13th turn start
     - until the 13th turn start
     - until the 15th turn start
     - until the 19th turn start

Software reads ``ID`` to tell the tap count and whether ``CTRL[4]`` exists.
``tfb_chip_eco1`` keeps 0x7FB1, so there the bit is found by writing it and
reading it back, with ``OUT_EN`` at 0.

``tfb_chip_eco2`` differs from ``tfb_chip_eco1`` in two rows only. Its ``ID``
is 0x7FB3, which differs from 0x7FB1 in bit 1 alone, and its blank lifts at
turn start ``FIR_TAPS + 3`` instead of ``FIR_TAPS + 1``, as the derivative's
does. With ``FIR_TAPS + 1`` a kick can leave up to two turns before every tap
of its filter holds a full turn.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - SPI write and datapath read of one SRAM word in one bucket frame
     - The SPI write takes the first cycle in which the datapath does not use
       that SRAM. A datapath read before that cycle returns the old word, one
       after it the new word. A coefficient entry is never seen half old and
       half new, because coef A and coef B are written in one cycle.
   * - SPI write to a history or delay word during traffic
     - It lands, and the datapath's next write of that word overwrites it.
       Software loads these only for test, with ``OUT_EN`` low.
   * - register change in mid-turn (``GAIN``, ``FIR_COEF``, ``KICK_OFFSET``)
     - It applies from the first bucket whose step reads it after the write has
       taken effect. The order against buckets in flight is free.
   * - harmonic change in mid-turn
     - Nothing changes until the next turn start, where all armed values apply
       together. Arming again before that only rewrites the next values.
   * - harmonic change with kicks in the turn delay
     - Kicks written before the change are still delivered. A new slot that
       continues an old slot gets that slot's kick, so at 128 to 256 new slots
       ``2j`` and ``2j + 1`` both get the kick of old slot ``j``, and at 256 to
       128 new slot ``s`` gets the kick of old slot ``2s``. This needs the new
       increment on the sample after the change's turn start (specification,
       section Harmonic change and the map). Outside the two kinds of change
       that the specification names (section Turn delay), some kicks of the
       last old turn can end as tag misses.
   * - map write to the active bank
     - It applies from the next bucket that reads the entry; software must not
       do this during traffic.
   * - ``DP_RESET`` during an SPI frame
     - The frame goes on; SPI and registers are not touched.
   * - ``rst_n`` during an SPI frame
     - The frame is cut; the rest of it is ignored until ``spi_cs_n`` has been
       high for 50 ns.
   * - ``rst_n`` during an ``SRAM_CMD`` write
     - The write stays if the SRAM took it on a ``core_clk`` edge before
       ``rst_n`` fell. Otherwise it is dropped and the word keeps its old
       value. With the SRAM free, and the request taken by the first
       ``core_clk`` rising edge after the ``spi_sck`` rise of the command
       word's last bit, that edge is the sixth rising edge after that rise,
       or the seventh for the delay SRAM, whose inputs are registered. In
       ``tfb_chip_t16`` it is the seventh, or the eighth for the delay SRAM,
       because its register file registers the command strobes. Each
       cycle in which the datapath holds the SRAM moves it one edge later.
       Outside the setup window of the next row, no word is written in part
       and no other word changes. History and delay words are cleared by the
       sweep after the reset either way.
   * - ``rst_n`` during an ``SRAM_CMD`` read
     - The read is dropped in every cycle. The staging registers read zero,
       their reset value, and the word is not changed. The reset clears the
       command in the register file and at the SRAM alike, so the
       first command after it completes as usual.
   * - ``rst_n`` falling on the SRAM edge of a command
     - ``rst_n`` is not timed against ``core_clk``. A fall within the SRAM's
       setup time before the edge that takes a write leaves that word
       undefined, so software that cuts a load with ``rst_n`` writes the word
       again.
   * - ``CTRL.DP_RESET`` and an ``SRAM_CMD``
     - They cannot meet. Both arrive as SPI words, which are at least 16
       ``spi_sck`` periods (110 core cycles at 20 MHz) apart, and a command
       completes within 8 core cycles.
   * - FIFO slip during an ``SRAM_CMD`` write or read
     - The command is not affected in any cycle. The datapath reset takes the
       datapath off the SRAMs and the sweep pauses while a command is open,
       so a write lands and a read returns the word as the SRAM holds it. The
       sweep, which writes the history and delay rows from row 0 upwards,
       then overwrites a history or delay word unless it had already passed
       that row.
   * - ``spi_cs_n`` high in mid-word
     - The partial word is dropped; a write that already completed stays.
   * - a new increment and a turn marker on one sample
     - Independent: the increment takes effect 16 samples later in any case.
   * - LLRF words closer than 16 samples
     - Each word takes effect 16 samples after its fourth byte, so the active
       increment follows every word of a stream.
   * - W1C write to ``STATUS`` as a bit is set again
     - A bit set in the same cycle as the clear stays set.
   * - ``CTRL[4]`` write in mid-turn (``tfb_chip_eco1``, ``tfb_chip_eco2``,
       ``tfb_chip_t16``)
     - Every DAC word loaded before the ``spi_sck`` rise of the write's last
       bit is in the old format, every word loaded more than 14 core cycles
       after it is in the new one, and the format changes exactly once in
       between, whole words at a time. A kick that straddles the switch leaves
       partly in each format.
   * - ``CTRL`` write on the turn start where an armed change applies
     - The change consumes an ``ARM`` written in the same cycle. A write one
       cycle later with ``ARM`` at 1, as a read-modify-write of a copy read
       before the change gives, arms a second change for the next turn start.
       Written from software's own copy with ``ARM`` at 0, it changes only
       the bits that it sets.
