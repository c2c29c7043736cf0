Run 07: first routed database and the whole sign-off
======================================================

The clock tree database of run 06 (even channel split) was routed and streamed
with the scripts of commit ``5511b90``, global routing by CUGR and ten rounds
of detailed routing, and ``signoff run signoff/tfb_chip.toml --record`` ran on
it with every check, in both modes at the three corners. The run took about 45
minutes on 10 threads, DRC (24 minutes) and LVS (22 minutes) most of it. The project's own checks ran on
the same database.

Verdict: SIGNOFF FAIL. Every check ran. The failures fall in three groups.

- Pending rows that no longer fail: gatesim, size, equiv, rtl, structure,
  crossings, placement, macros, power, ir, corners, parasitics, levels, record
  and the rest passed on the routed design, and their "not run" rows had to
  go.
- Port budgets (sdc): the SDC counted them from the registers' mean clock
  arrival, while the limits take them at the pad against the pin edge::

      input_delay/func: adc_data[0] ... [1.752, 7.252] ns against the pin edge (min at most 1, max at least 6.5)

  The SDC now gives them against the clock at the pin, and the early run
  passes ``sdc`` and ``constrained`` with it.
- Misses of the layout, listed in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 1,768 x 3,040 um (5,374,720 um2); 1,027.7 x 2,298.2 um
   * - placed cells, cell area, utilization
     - 50,004; 725,408 um2; 52.2% with macros
   * - wire length, vias
     - 4,097 mm (Metal4 1,673 mm, Metal5 1,610 mm); 373,496
   * - power at the workload, slow corner
     - 38.4 mW (clock 12.9 mW), typical corner
   * - static IR drop
     - 0.36% (4.3 mV), VDD and VSS fed at their five pads
   * - setup, worst
     - -11.204 ns (slow), 565 of 8,826 endpoints
   * - hold, worst
     - -0.031 ns (func, fast); -1.302 ns (shift, slow)
   * - router violations
     - 328 after ten rounds
   * - antenna
     - 149 nets
   * - DRC
     - 13 of 16 deck items fail
   * - LVS
     - 52 shorts, the routing shorts
   * - scan flush (own)
     - 8 chains pass, 764 bits each
   * - latency on the final netlist (own)
     - 28 cycles, as on RTL
   * - hold buffers (own)
     - 686 cells, 11,202 um2, 1.54% of the cell area
   * - DC current (own)
     - worst 0.59 of the limit (Metal1 rail)
   * - clock skew, core_clk (own)
     - 0.918 ns slow, 0.433 ns fast; insertion 2.52 ns slow

Diagnosis
---------

- Setup: ``kick_blank``'s register loops through a gate whose output slew was
  9.97 ns, and 467 pins were over their slew limit. Global routing had detoured
  nets round the macros, and no electrical repair ran on the routed lengths.
- Detailed routing: the router's violations fell by about 10 a round after the
  eighth, while a round took five to seven minutes (a first run with 64 rounds
  was stopped after eleven). 306 of the 328 left are Metal5 shorts with the VDD
  via stacks of the SRAM grid, where CUGR's guides cross the macros.
- Antennas: global routing's repair found none, and the routed Metal4 runs from
  the ADC pads reached ratios of 700.
- DRC: besides the routing shorts, the TopVia2 arrays that the pad straps added
  at the ring corners doubled the grid's own (TV2.a), the pad straps are wider
  than TopMetal's 30 um slit limit, and the fill left Metal2 to Metal5 under 25%
  in some 800 um windows.
- Shift hold: the shift SDC timed the functional paths between the three
  clocks. No chain crosses a domain, and they now keep a bound of one shift
  period with no hold check.
- Clock skew: see run 06.

Fixes committed after the run, not yet run to sign-off
------------------------------------------------------

- Port budgets against the pin edge; shift-mode clock pairs bounded.
- Electrical repair on the global routes with incremental routing. Timing
  repair on CUGR's routes stopped with RSZ-0074 both inside an increment and
  after one, so it was taken out again.
- Antenna repair and a second detailed route after the first.
- Stitching after the DAC registers move to their pads.
- No TopVia2 array where the grid already joins TopMetal1 and TopMetal2.

A second pass with these fixes reached global routing: setup -1.371 ns and
hold -0.149 ns on global routes after the electrical repair, against -6.165 and
-0.172 ns before it. It was not routed in detail or signed off.

Not done
--------

- The SRAM grid still lands via stacks on Metal5 over the macros. Metal5 straps
  laid over each Metal4 bar would leave the tracks between the bars free.
- Setup repair after global routing and an ECO stage on the routed database.
- IOVDD and IOVSS have no feed point that the grid check accepts.
