Multiplier split and setup repair at placement
==============================================

The FIR, resampler and tracker multiplies were split into two partial products
that are summed one cycle later, with the operands selected a cycle earlier
(commit ``d9642a1``). The cycle at which each unit hands on its result, and so
every per-sample result and the 28-cycle latency, stayed the same. All eleven
bench runs give the same logs as before, and a side-by-side comparison of the
old and new units over one million cycles of random traffic found no mismatch.

Longest register-to-register logic path after synthesis (slow corner, ideal
clocks):

.. list-table::
   :header-rows: 1

   * - unit
     - before (ns)
     - after (ns)
   * - u_fir
     - 7.34
     - 5.23
   * - u_resampler
     - 6.52
     - 5.32
   * - u_tracker
     - 6.20
     - 5.24

Placement then added ``repair_timing -setup`` before legalization (commit
``54f6781``). The core is 985 x 2,300 um at 50.6% utilization, and every item
of the floorplan check passes.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk WNS (ns)
     - dac_clk WNS (ns)
     - TNS (ns)
   * - record 02
     - -3.025
     - -0.681
     - -214.9
   * - split, no setup repair
     - -0.903
     - not read
     - not read
   * - split and setup repair
     - -0.581
     - -0.846
     - -3.317

The remaining core path is ``u_fir/stage[2]`` to
``g_history[0].product_high``: one stage flop fans out to operand selects beside
SRAM strips far apart, and placement adds about 2.4 ns to a 5.2 ns path. The
``dac_clk`` misses are the DAC and ``kick_blank`` registers, which sit up to
580 um from their pads behind a ``sg13g2_buf_1`` with 1.1 ns of slew, and the
pad's delay into 10 pF (5.2 ns) grows with that slew.
