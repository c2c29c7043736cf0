Run 06: scan chains, clock tree, outline and macro channels
============================================================

Commits ``cf9655b`` to ``27b9877``. Each run went through placement and the
clock tree stage, and two went on to a trial global route of five rounds.
Parasitics are estimated from placement, at the slow corner with both corners
loaded for hold.

Scan chains
-----------

``flow/stitch.tcl`` stitches the 4,121 scan flops after global placement into
eight chains: six of 635 or 636 flops in the ``core_clk`` domain, 234 flops in
``adc_clk`` and 73 in ``spi_sck``. The first placement after stitching lost
8.9 ns::

    Startpoint: llrf_data[5] (input port clocked by adc_clk)
    Endpoint: u_core/u_spi/shift_out[12]$_DFF_NN0_ (... clocked by spi_sck')
    -8.867   slack (VIOLATED)

The scan flops' Liberty times SCD whatever SCE holds, so the chain heads'
scan inputs appear as functional crossings from ``llrf_data``. The functional
SDC now bounds them by one ADC period, and the flow's SDC holds ``test_mode``
(which removes the scan-out muxes) while leaving ``scan_en`` free, so shift
paths between flops still get hold repair. The floorplan check follows every
chain from its pad to the scan mux (4,121 of 4,121 flops chained). It was seen
to fail on a chain file that names a missing flop.

Outline
-------

The first clock tree on the 985.5 um core reached 54% utilization with
1,225,690 um2 of cells and macros, so 717,065 um2 of standard cells after scan,
tree and hold repair against the 670,000 um2 the core had been sized for. The
estimate became 720,000 um2, which gives a core of 1,027.3 x 2,300 um and a die
of 1,768 x 3,040 um at 52%. The next tree came to 52% (1,216,954 um2).

Congestion over the macros
--------------------------

A global route of five rounds on that database overflowed on the gcells over
history 1 and coef B, most of them with no horizontal capacity at all::

    Metal3          463294        141712           30.59%             4 /  1 / 2359
    Metal5          781571         97538           12.48%             4 /  0 / 3325
    Total          2187674        569873           26.05%             8 /  7 / 5903

The macros block Metal1 to Metal4, and the SRAM grid's TopMetal1 straps, one
every 5 um, stacked vias through Metal5 at every supply bar. With those stacks
deleted in a scratch copy the overflow fell to 1,872 and Metal5's resource
rose by 20,400. The nets in overflow were history 0's lane, placed across
history 1 in the wider channel, because the history 0 and 1 channel was at the
150 um minimum. The SRAM straps went to one of each net every 30 um, and the
channels were widened.

Channel split
-------------

.. list-table::
   :header-rows: 1

   * - south channels (history 0 and 1, history 2)
     - placed WNS (ns)
     - placed TNS (ns)
     - WNS after tree and repair (ns)
     - TNS after tree (ns)
     - hold after tree (ns)
   * - 150 um, 441 um
     - -0.370
     - -3.10
     - not run to the end
     -
     -
   * - 394 um, 197 um
     - -1.029
     - -16.80
     - -1.583
     - -32.26
     - +0.051
   * - 296 um, 296 um
     - -0.110
     - -0.39
     - -0.173
     - -1.18
     - +0.050

With two thirds to the first channel, history 2's multiplier spread into the
middle band, 350 um from its operand muxes, and a ``sg13g2_nand3_1`` drove
0.095 pF with a 1.29 ns slew on every failing path. The even split was kept.

Repair chains
-------------

The setup pass after the tree strung about 55 ``sg13g2_buf_1`` in a row on one
side input of the resampler's accumulator adder and then gave up on it
(-1.163 ns at ``accumulator[9]``). The stage removes runs of four or more
single-fanout rebuffers, repairs the nets electrically and repeats the pass
without buffering. Removing every rebuffer that drove another one, in an
earlier version, also took the buffers off long wires and cost 0.2 ns.

Clock tree
----------

The tree is OpenROAD's, with clusters of eight sinks. Figures of
``scripts/check_clocks.tcl`` on the kept database, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - domain
     - corner
     - skew (ns)
     - insertion from the pad's p2c (ns)
     - result
   * - ``core_clk``
     - slow
     - 0.955
     - 2.559
     - fails 0.6 ns
   * - ``core_clk``
     - fast
     - 0.491
     - 1.482
     - passes
   * - ``adc_clk``
     - slow, fast
     - 0.009, 0.009
     - 0.657, 0.329
     - passes
   * - ``spi_sck``
     - slow, fast
     - 0.086, 0.052
     - 0.865, 0.500
     - passes

The flops alone spread 0.685 ns at the slow corner, and the SRAM taps miss
their 0.25 ns lead: history 0 is 0.575 ns early and coef A 0.173 ns late,
because a tap can only be a whole branch of the tree. The pad adds 0.29 ns
(rise) before p2c. Hold repair added 612 delay cells in the run before, 1.42%
of the cell area (``scripts/check_hold_buffers.tcl``).

Not done
--------

- The plan's trunk down the core's centre line is not built.
- The SRAM taps need a finer step than one branch, such as a delay cell ahead
  of the tap buffer.
- Global routing of the kept database is in run 07.
