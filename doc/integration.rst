Integration notes
=================

Koklass-TFB is delivered as the whole chip ``tfb_chip``, pads included, so its
integration is on the board. These notes say what the board and the software
must do that the pins alone do not show.

Board
-----

- The die is 1,726 x 3,040 um with 73 pads. The pad order per edge is in the
  specification's section "Pads", and the pad instances are named
  ``u_pad_<edge><position>_<port>``, so a pad map can be read off the layout.
- ``core_clk`` comes from a 137.5 MHz oscillator on the north edge.
  ``adc_clk`` must be locked to half the core rate; its phase is free, but it
  sets ``CTRL.ALIGN_EDGE`` (below).
- ``dac_clk`` is forwarded with ``dac_data`` and ``kick_blank``. The DAC takes
  data on the rising edge of ``dac_clk``. Data and clock leave through the same
  kind of pad, so their board traces should be matched.
- ``rst_n`` is asynchronous and must stay low for at least 100 ns.
- Every east output and ``spi_miso`` and ``irq`` are timed into 10 pF.

Software
--------

After ``rst_n``:

1. Keep ``spi_cs_n`` high for 50 ns and wait 100 ns before the first frame.
2. Set ``CTRL.ALIGN_EDGE`` for the board: 0 unless the ADC edge can fall within
   about 1 ns of a ``core_clk`` rising edge. Then write ``CTRL.DP_RESET`` so the
   FIFO realigns with the chosen edge.
3. Load coef A/B, coef C and both map banks with ``SRAM_STREAM``, then the FIR
   coefficients, ``GAIN``, ``HARMONIC``, the kicker offset and ``IRQ_MASK``.
4. Set ``CTRL.OUT_EN``. Kicks start after ``FIR_TAPS + 1`` turn starts.

The least kicker offset that still reaches the same pass is
``(D + WRITE_SAMPLES) * inc`` buckets, 8.5 buckets at the maximum bucket rate.
A harmonic change is armed ahead of time and takes effect at the next turn
start, with the next map bank loaded by the rules of the specification's
section "Harmonic change and the map".

Test
----

In test mode ``llrf_data[7:0]`` carry the scan inputs and ``dac_data[7:0]`` the
scan outputs. The scan chains are not stitched yet, so no pattern set exists.
