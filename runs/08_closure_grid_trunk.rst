Run 08: SRAM grid, clock trunk and the first closure pass
===========================================================

The RTL of commit ``a7f86f1`` (kicks in flight delivered across a harmonic
change) was synthesized again and taken to GDS with the scripts of commit
``31b35f6``, and ``make signoff`` ran the whole sign-off with ``--record`` and
the project's own checks on it. The flow took 35 minutes on 8 threads (detailed
routing 14 of them).

Function
--------

- The harmonic change now delivers the kicks held in the turn delay at the old
  slot numbering. Bench ``harmonic_kicks`` carries 116 kicks across 128 to 256
  and 57 across 256 to 128. The RTL before the change fails it with 20 misses.
  Latency stays 28 cycles on the bench.
- New bench steps reset the chip with ``adc_clk`` stopped and check the capture
  register, hold overrange across a datapath reset, and count turns past bit 14.
  Mutants rose from 24 to 25 of 30, one under the bar. The five survivors show
  at no pin within the specification (``signoff/pending``).
- The four-state check now judges ``kick_blank`` and ``dac_data`` from the
  first edge of reset. A copy of the RTL without ``kick_blank``'s reset fails
  it, which the old check passed.
- A bench probe found that an alignment with ``adc_clk`` stopped through the
  reset and the sweep takes a FIFO word from before the reset as sample 0. The
  specification does not cover a write pointer below ``ALIGN_FILL``, and no
  bench run covers it.

SRAM grid and congestion
------------------------

The first pass lost Metal5 over the macros to the via stacks of the SRAM
grid. The grid now lays Metal5 straps on every third pair of bars and lands
the TopMetal1 straps on them (specification, section SRAM supply). Detailed
routing then went from 328 violations after ten rounds to 4, and to 8 after the
second route that antenna repair needs::

    [INFO DRT-0199]   Number of violations = 20360.   (first round)
    [INFO DRT-0199]   Number of violations = 60.      (fourth round)
    [INFO DRT-0199]   Number of violations = 4.       (tenth round)

Global routing still overflows. CUGR leaves a total overflow of 938, and the
congestion map puts it on Metal4, the main vertical layer, which runs at 90 to
100% of its capacity across the middle band and under the north tier. FastRoute
had not removed the overflow after 50 extra rounds (25 minutes) and started
again without the clock rules, so it was stopped. Lower adjustments on Metal2
to Metal5 gave CUGR no less overflow (752, 974 and 844 for three settings), since
the router keeps the vertical demand on Metal4.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 08
   * - global routing overflow (CUGR)
     - 568
     - 938
   * - router violations left
     - 328
     - 8
   * - wire length
     - 4,097 mm
     - 4,005 mm

Clock trunk
-----------

The trunk of seven ``sg13g2_buf_16`` down the centre line, with register and
gate taps per region and chains sized for each gate and SRAM branch, gave
0.347 ns of ``core_clk`` skew at the slow corner after the tree stage
(placement parasitics), against 0.918 ns in run 07. The clock check now counts
insertion from the pad, with the pad's own delay for the edge that clocks each
sink. The four falling-edge flops of the FIFO synchronizer see the pad's
1.16 ns fall delay, so insertion reads 3.56 ns at them after the tree.

Timing
------

Timing repair on CUGR's routes stopped again with RSZ-0074 after part of its
work. The flow keeps what it had done::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core/u_fir/_11924_/Y' ...
    repair_timing stopped: RSZ-0074

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - placement
     - -0.345
     - -4.7
     -
   * - clock tree
     - -1.063
     - -24.2
     - +0.043
   * - global routes, before repair
     - -4.619
     - -211.0
     - -0.119
   * - global routes, after repair
     - -2.435
     - -142.2
     - -0.555
   * - routed, own extraction (ECO stage)
     - -2.171
     - -135.4
     - -0.306

The worst paths run between the FIR multipliers in the middle band and the
history SRAMs of the south tier (``g_history[0].product_high``,
``g_history[1]`` ``A_DIN``). The channel between history 0 and history 1 holds
almost no logic (see the picture in the README), so these nets cross the
congested band.

ECO stage
---------

The ECO stage extracts the routed database as sign-off does and writes its
setup, hold and electrical reports. A repair on those parasitics with an
incremental reroute was tried on run 07's database. The changed nets (1,212)
alone stopped the router with DRT-1010 (non-orthogonal wires at off-grid SRAM
and pad pin accesses), and rerouting every net on a macro or pad pin as well
left 495,000 violations after three rounds. The stage therefore passes the
database on unchanged for now.

Sign-off
--------

``make signoff`` ran on the GDS of commit ``31b35f6``: SIGNOFF FAIL. The run
showed the fixes of this pass at work and three faults of its own.

- ``grid`` passed for the first time, with VDD, VSS, IOVDD and IOVSS fed at
  their pads (the I/O bus wires give IOVDD and IOVSS their feed points), and
  ``antenna`` passed. Their pending rows were removed.
- The clock trunk and the reset trees named each new net after the buffer that
  drives it. Verilog allows no net and instance of one name in a module, so the
  final netlist could not be read, and gatesim, equiv, rtl, structure,
  crossings, power, ir, parasitics and the own netlist checks stopped on it::

      ERROR: Cannot add cell `\clock_gate_10_0' because a signal with the same name was already created

- Vias stacked from Metal5 or Metal4 down to cell pins came without their
  minimum-area pads: M2.d, M3.d and M4.d failed at 48,911, 14,347 and 7,036
  places, and sign-off's routing check counted them too. The second detailed
  route after antenna repair was taken for the cause and dropped for run 09,
  which showed the same faults without it (runs record 09).
- Setup -2.812 ns (slow, 443 endpoints), hold -0.271 ns at the slow corner at
  the delay SRAM's data inputs, shift-mode hold -2.293 ns from ``spi_cs_n``
  (the shift SDC held inputs from 0 ns, while the tester drives them 10 ns after
  its edge). One LVS short and four router shorts remain on Metal5 at
  (850, 749) um.
- Hold buffers 224 cells, 0.49% of the cell area (own check).

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 08
   * - DRC rules failing
     - 13
     - 4 (M2.b at 2 places, M2.d, M3.d, M4.d)
   * - LVS shorts
     - 52
     - 1
   * - router violations left
     - 328
     - 8
   * - antenna nets
     - 149
     - 0
   * - grid
     - IOVDD, IOVSS without feed
     - passed
