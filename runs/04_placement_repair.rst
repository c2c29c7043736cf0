Placement repair and east outputs
=================================

Record 03 left core_clk at -0.581 ns and dac_clk at -0.846 ns. Reading the
paths of that run gave three causes:

- chains of about 30 ``sg13g2_buf_1`` on the FIR multiplier operand paths,
  left from the rebuffering inside timing-driven placement and added to by
  ``repair_timing``, each chain about 3 ns;
- the DAC data and ``kick_blank`` registers up to 580 um from their pads,
  driving the pads through a ``sg13g2_buf_1`` with 1.1 ns of slew, which the
  30 mA pad turns into extra delay into 10 pF;
- legalization of the buffers from a repair pass costing up to 0.66 ns.

The placement stage (commit ``5d22820``) now removes the placement buffers
and repairs the design again, walks back from each east output pad to its
register, drives the pad with a ``sg13g2_buf_8`` and puts the chain at the
core edge level with the pad (the ``dac_clk`` divider flop too), and repairs
setup in three passes, the last one without buffering, each followed by
legalization.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk (ns)
     - dac_clk (ns)
     - TNS (ns)
     - cells and macros (um2)
   * - record 03
     - starting point
     - -0.581
     - -0.846
     - -3.317
     - 1,146,536
   * - 1
     - buffer removal, east outputs, two repair passes
     - -0.772
     - -0.138
     - -7.737
     - not kept
   * - 2
     - as 1, both passes without buffering
     - -1.096
     - -0.138
     - -39.792
     - 1,139,664
   * - 3
     - as 1, and a third pass without buffering
     - +0.019
     - -0.138
     - -0.179
     - 1,151,343

Run 3 is kept. From its ``timing.log``::

    dac_clk source latency, max: 4.875 ns
    core_clk worst setup slack   0.019 ns  u_core/u_resampler/resample_valid -> u_core/u_fir/g_history[2].product_high[22]
    dac_clk  worst setup slack  -0.138 ns  u_core/u_out_interp/kick_blank -> kick_blank
    tns max -0.179
    worst slack min -0.338

adc_clk keeps +5.297 ns and spi_sck +6.686 ns. Utilization is 50.8% of the
2,265,881 um2 core, and every item of the floorplan check passes. The worst
slack is inside the -0.36 ns allowed at placement.

Left open:

- hold is -0.338 ns with ideal clocks, mostly at SRAM inputs, for the clock
  tree stage;
- the pads level with the delay and map column get their registers up to
  200 um away, across that column, because the rows there stop short of the
  core edge;
- the FIR multipliers are not pulled to the south channels' north ends as the
  plan wants; the history 0 multiplier sat about 400 um east of its SRAM in
  record 03's placement;
- one ``stage`` flop in the FIR still drives the operand selects of all three
  lanes and starts most near-critical paths. A register per lane would let each
  copy sit at its multiplier.
