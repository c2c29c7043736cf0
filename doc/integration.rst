Integration notes
=================

Koklass-TFB is delivered as the whole chip ``tfb_chip``, pad ring included, so
its integration is on the board and in the software that programs it. These
notes say what the board and the software must do that the pins alone do not
show. The pad order, the board timing and the clock trees are in their own
generated documents (Pad order, Board timing, Clock report), which are written
from the final database and checked against it.

Supplies and pads
-----------------

The die is 1,768 x 3,040 um with 73 pads: 53 signal pads and 20 supply pads.
Every edge carries one core pair and one I/O pair, and the east edge, where 17
outputs switch into 10 pF, carries a second pair of each.

.. list-table::
   :header-rows: 1

   * - net
     - pad cell
     - voltage
     - pads
   * - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 1.2 V core
     - 5 (west, north, south, two east)
   * - ``VSS``
     - ``sg13g2_IOPadVss``
     - core ground
     - 5
   * - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 3.3 V pad ring
     - 5 (west, north, south, two east)
   * - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - pad ring ground
     - 5

The core is fed only through its five ``VDD``/``VSS`` pairs, so every pair must
be bonded. Signal pads are named ``u_pad_<edge><position>_<port>`` and their
bond pads ``IO_BOND_`` followed by the pad's name, so a pad map can be read off
the layout as well as from the Pad order document.

- ``core_clk`` comes from a 137.5 MHz oscillator on the north edge.
- ``adc_clk`` must be locked to half the core rate. Its phase is free, but it
  decides ``CTRL.ALIGN_EDGE`` (below).
- ``dac_clk`` is ``core_clk`` divided by 2 and leaves with ``dac_data`` and
  ``kick_blank`` through the same kind of pad, so their board traces should be
  matched. The DAC takes data on the rising edge of ``dac_clk``.
- Every east output, ``spi_miso`` and ``irq`` are timed into 10 pF, and every
  input with a 0.5 ns transition at the pin.
- ``test_mode`` and ``scan_en`` must be tied low on a functional board.

Power-up and reset
------------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in the core and ADC domains, so ``core_clk`` and ``adc_clk`` must
be running when it rises. We hold it low until both supplies and both clocks
are stable, and for at least 100 ns after that. The SPI domain needs no clock
at the release, because its own reset is ``rst_n`` low or ``spi_cs_n`` high.

After the release the hardware clears the history and delay SRAMs (256
cycles), and the FIFO then aligns by itself. ``kick_blank`` stays high and the
DAC code stays at the zero code until the outputs are enabled and the filter
has seen as many turn starts as the level needs (section SPI programming).

The first ``spi_sck`` rise of a frame must come at least 100 ns after ``rst_n``
rises and after ``spi_cs_n`` has been high for at least 50 ns, and ``spi_cs_n``
must stay high until at least 50 ns after ``rst_n`` rises. A host that lowers it
sooner loses the whole first frame. A frame cut by
``rst_n`` is ignored to its end, and the core accepts SPI requests again once
it has seen ``spi_cs_n`` high.

Offset-binary DAC
-----------------

Release 1.4 (``tfb_chip_eco1``) adds ``CTRL[4]``, ``DAC_OFFSET_BINARY``
(specification, section Offset-binary DAC words), and ``tfb_chip_eco2`` keeps
it. With it set, every DAC word leaves with bit 15 inverted, so a DAC that
takes offset-binary codes sees mid-scale for the zero code and for every
blanked word. To use it, the board:

- wires ``dac_data[15:0]`` to the DAC's data inputs unchanged and sets the DAC
  to offset-binary input;
- keeps the kicker amplifier off, by ``kick_blank`` or by its own enable, from
  power-up until ``CTRL[4]`` is set, because the ``dac_data`` registers reset
  to 0x0000, which the DAC reads as negative full scale, and stay there after
  every ``rst_n`` until the bit is set;
- writes ``CTRL`` with bit 4 set after every ``rst_n`` and before
  ``CTRL.OUT_EN``, from software's own copy of ``CTRL`` (``ARM`` and
  ``DP_RESET`` at 0 unless they are meant); the first word in the new format
  is loaded one or two core cycles after the write takes effect;
- checks a chip whose ``ID`` reads 0x7FB1 by reading ``CTRL`` back, with
  ``OUT_EN`` at 0 and ``STATUS.BLANK`` reading 1, because ``tfb_chip`` and
  ``tfb_chip_eco1`` share that value;
- never changes the bit in traffic.

A ``tfb_chip`` ignores the write and reads ``CTRL[4]`` as 0, and every
word stays two's complement. An offset-binary DAC reads such a word offset by
half scale and wrapped: zero is negative full scale, -1 positive full scale,
and both full-scale codes land next to mid-scale. Software that reads 0 back
must therefore keep the outputs disabled. A board that inverts bit 15 itself
feeds an offset-binary DAC and leaves ``CTRL[4]`` at 0 on every level.

16-tap derivative
-----------------

``tfb_chip_t16`` is the same chip at 16 FIR turn taps, in the same package
and on the same board: the pads, their order, the supplies, the clocks and the
board timing are the base's. Its die is 1,904 x 3,040 um, 136 um wider than
the base's (specification, section Outline at 16 taps). Software tells it apart
by ``ID``, which reads 0x7FB2 (section SPI programming), and then:

- programs ``FIR_COEF0`` to ``FIR_COEF15`` (0x10 to 0x1F), where the base
  uses 0 to 11 and reads 12 to 15 as zero;
- expects the blank to last until the 19th turn start after ``rst_n``,
  ``CTRL.DP_RESET`` or a FIFO slip, six turns longer than the base's, so
  that every kick is filtered on full turns only (specification, section
  Blanking at 16 taps);
- finds ``CTRL[4]`` in every chip, as ordinary logic on a scan chain, so the
  probe of section Offset-binary DAC is not needed;
- cannot load or read history 3 over SPI, because target 6 is the delay SRAM
  at every tap count; the hardware sweep clears it with the others.

SPI programming
---------------

The SPI is mode 0, up to 20 MHz, with the frame format of the interface
document (section SPI frames). A register write takes effect within 12 core
cycles of its last bit.

Every level of the chip fits the same board, and software tells them apart by
``ID``:

.. list-table::
   :header-rows: 1

   * - ``ID``
     - level
     - FIR taps
     - ``CTRL[4]``
     - blank lifts at
   * - 0x7FB1
     - ``tfb_chip`` or ``tfb_chip_eco1``
     - 12
     - only on ``tfb_chip_eco1``, found by reading it back (section
       Offset-binary DAC)
     - 13th turn start
   * - 0x7FB2
     - ``tfb_chip_t16``
     - 16
     - present
     - 19th turn start
   * - 0x7FB3
     - ``tfb_chip_eco2``
     - 12
     - present
     - 15th turn start

Turn starts are counted from the alignment that follows ``rst_n``,
``CTRL.DP_RESET`` or a FIFO slip. Any other ``ID`` means a broken link or an
unknown part, and software stops there with the outputs disabled. Software that
accepts 0x7FB1 alone stops on a ``tfb_chip_eco2`` part and never enables the
kicker. Board software must therefore be updated to this check before
``tfb_chip_eco2`` parts are fitted.

After each reset the software programs the chip in this order:

1. Read ``ID`` and check it against the table above.
2. Set ``CTRL.ALIGN_EDGE`` for the board: 0 unless the ADC edge can fall
   within about 1 ns of a ``core_clk`` rising edge, and, on a board with an
   offset-binary DAC, ``CTRL[4]`` where the level has it. Then write
   ``CTRL.DP_RESET``, so that the FIFO realigns with the chosen edge. Every
   later ``CTRL`` write carries both bits from software's own copy.
3. Load coef A and B (target 0), coef C (target 1) and both map banks
   (target 2, bank by ``SRAM_ADDR[12]``) with ``SRAM_STREAM``. A full map takes
   205 us at 20 MHz.
4. Write the FIR coefficients, ``GAIN``, ``HARMONIC``, the kicker offset
   (``KICK_OFFSET_INT``, ``KICK_OFFSET_FRAC``, ``OFFSET_TURNS``) and
   ``IRQ_MASK``.
5. Set ``CTRL.OUT_EN``, with ``ALIGN_EDGE`` and ``CTRL[4]`` as in step 2.
   Kicks start at the turn start that the table gives for the level. On
   ``tfb_chip`` and ``tfb_chip_eco1`` the first pass after the blank may
   carry, in the oldest tap of some kicks, the partial turn in which the
   alignment fell or the sweep's zeros (specification, section Blanking).

The least kicker offset that still reaches the same pass is
``(D + WRITE_SAMPLES) * inc`` buckets, 8.5 buckets at the maximum bucket rate.
Every smaller one is served by ``OFFSET_TURNS = 1``, at every bucket phase.

A harmonic change is prepared during traffic. The software loads the inactive
map bank, writes ``NEXT_HARMONIC``, the next kicker offset and ``MAP_RATIO``,
and sets ``CTRL.ARM``. All of them take effect together at the next turn start,
and ``STATUS.CHANGE_DONE`` is set there. The map must follow the rules of the
specification's section "Harmonic change and the map", and ``MAP_RATIO`` must
stay as written until the change turn has ended. The LLRF must time the new
increment to take effect on the sample after that turn start, so its fourth
byte comes 15 samples before the turn start. Every LLRF word takes effect 16
samples after its fourth byte, also when words follow each other as closely as
the byte format allows.

``irq`` is high while any bit of ``STATUS & IRQ_MASK`` is set, and the host
takes it as an asynchronous level. It changes within two core periods of the
``core_clk`` edge that sets or clears the bit, and it never glitches, since one
register drives its pad through buffers only. The sticky bits (``FIFO_SLIP``, ``TAG_MISS``,
``CHANGE_DONE``, ``ADC_OVR``, ``LLRF_WORD``) are cleared by writing 1 to them.

Alignment and realignment
-------------------------

The FIFO read side starts at the first change of the synchronized write
pointer after the sweep, two words behind it, and ``STATUS.ALIGNED`` is then
set. The output cadence and the ``dac_clk`` phase start from the same event,
so the latency repeats after every reset: 28 core cycles from the ADC edge to
the DAC edge, or 29 with ``ALIGN_EDGE = 1`` and the ADC edge in the second half
of the core period. When an alignment finds the divider in the wrong phase,
one low phase of ``dac_clk`` is stretched by one core cycle.

``ALIGN_EDGE`` chooses whether the first synchronizer stage samples on the
rising (0) or falling (1) edge of ``core_clk``. The software sets it once for
the board, so that the ADC edge never falls in the resolving window of the
chosen stage. The datapath reset keeps it.

On every read the FIFO fill is checked. A fill outside 1 to 3 words (a slip of
more than one ``adc_clk`` pulse) sets ``STATUS.FIFO_SLIP``, raises ``irq`` if
enabled, blanks the kicks and realigns, with the same effect as
``CTRL.DP_RESET``. Registers, SPI and the active increment are kept, so the
software only needs to clear the bit. Kicks resume at the same turn start as
after any reset.

Test mode and scan
------------------

In scan shift ``test_mode`` and ``scan_en`` are high and every clock pad is
driven at 25 MHz, each domain shifting on its own pad clock. ``llrf_data[7:0]``
carry the scan inputs and ``dac_data[7:0]`` the scan outputs. The tester drives
inputs 10 ns after its clock edge and strobes outputs 10 ns before the next one.
In test mode every internal reset follows ``rst_n`` directly, and ``rst_n`` must
be released at least half a shift period (20 ns) before the first clock edge.

There are eight chains and none crosses a domain, so there are no lockup
latches. The lengths below are those of the stitching report that placement
writes for the current database (``reports/scan_chains.txt`` in the flow
folder). ``scripts/check_scan.sh`` shifts a sequence through every chain of the
final netlist against that report.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - in
     - out
     - flops
   * - 0
     - ``core_clk``
     - ``llrf_data[0]``
     - ``dac_data[0]``
     - 635
   * - 1
     - ``core_clk``
     - ``llrf_data[1]``
     - ``dac_data[1]``
     - 636
   * - 2
     - ``adc_clk``
     - ``llrf_data[2]``
     - ``dac_data[2]``
     - 234
   * - 3
     - ``core_clk``
     - ``llrf_data[3]``
     - ``dac_data[3]``
     - 636
   * - 4
     - ``core_clk``
     - ``llrf_data[4]``
     - ``dac_data[4]``
     - 635
   * - 5
     - ``core_clk``
     - ``llrf_data[5]``
     - ``dac_data[5]``
     - 636
   * - 6
     - ``spi_sck``
     - ``llrf_data[6]``
     - ``dac_data[6]``
     - 73
   * - 7
     - ``core_clk``
     - ``llrf_data[7]``
     - ``dac_data[7]``
     - 636

The SPI chain starts with the 16 falling-edge flops of the MISO shift
register. A falling-edge flop at the head takes the bit in the same cycle in
which the tester drives it, so that chain shows its data at ``dac_data[6]``
after 72 cycles, one fewer than its length. Pattern generation must count it
so. The repository holds no pattern set.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
database and sign-off's own run, and stops when any input is missing. Each view
is rebuilt only when the hash of its inputs or its script changes.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - how it is made
   * - ``tfb_chip.gds``
     - layout with seal ring and fill
     - a copy of the GDS that sign-off judged
   * - ``tfb_chip.lef``
     - abstract, one pin per port or supply net with a port on each of its
       bond pads (TopMetal2), the die blocked below TopMetal2 and inside the
       bond pads on it
     - ``flow/handoff.tcl`` from the database's bond pads
   * - ``tfb_chip.v``, ``tfb_chip.pwr.v``
     - final netlist, without and with supply connections
     - ``write_verilog``, the second with ``-include_pwr_gnd``
   * - ``tfb_chip_<corner>.lib``
     - timing model at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
     - ``write_timing_model`` in one session for each corner, with only that
       corner's cells, pads and SRAMs loaded, sign-off's parasitics and the
       functional constraints with propagated clocks
   * - ``tfb_chip_<corner>.spef``
     - parasitics at each corner
     - copies of sign-off's own extraction
   * - ``tfb_chip_func.sdc``, ``tfb_chip_shift.sdc``
     - constraints of each mode as closed
     - ``write_sdc`` after the mode's SDC and ``set_propagated_clock``

We write our own abstract because ``write_abstract_lef`` puts the supply pins
on the pad straps, one pin for each strap point, and gives ``IOVDD`` and
``IOVSS`` no port at all. The timing models keep the constraints' 5% derates.
The kit has no SRAM view at -40 C, so the fast model uses the SRAMs' -55 C
view. There is no model of the scan shift mode.

``make board-docs`` writes the Pad order, Board timing and Clock report
documents from the same inputs, and ``make handoff-check`` writes them again
into a scratch folder and fails when a committed table differs. Each document
names the SHA-256 of the database that it was written from.
