First full placement
====================

The first run of the whole chip through global placement (RTL of commit
``dc707f9``, flow of commit ``5ed4930``, 8 threads) reached placement with the
core sized from the plan's 470,000 um2 estimate of cell area.

Figures:

- die 1,560 x 3,040 um, core 819.8 x 2,298.2 um;
- 50,962 placed instances, 666,099 um2 of standard cells, 62.3% utilization
  against the 52% target;
- ``check_power_grid`` clean on VDD and VSS, fed only at the five VDD/VSS pad
  pairs, with all 24 SRAM supply pins reached through the TopMetal1 straps;
- the kit's DRC of the pad ring as placed showed no junction that needs an I/O
  filler, so the die stays 3,040 um tall. Its only markers were the bond pads'
  Pad.fR, Pad.kR and Pad.d1R and ``metal1_pin_Offgrid`` inside the input pad
  cell, which sign-off notes and does not count;
- worst setup slack at the slow corner, ideal clocks, 5% derate, 0.22 ns
  uncertainty:

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ns)
     - TNS (ns)
   * - core_clk
     - -3.025
     - -214.9 (179 endpoints)
   * - dac_clk
     - -0.681
     -
   * - adc_clk
     - +5.386
     -
   * - spi_sck
     - +6.208
     -

The worst core paths, from ``timing_place.rpt``::

    -3.03  u_resampler/stage[4] -> product_second[27]   select, then a 16x14 multiply
    -2.83  u_fir/stage[5] -> g_history[k].product        lane select, then 16x16 multiply
    -1.72  u_fir/g_history[1].product -> tap_accumulator products and accumulate in one cycle
    -1.30  u_tracker/step_reciprocal -> kick_scaled       16x20 multiply in one cycle

Diagnosis: each is a multiply with a select ahead of it in one 7.27 ns cycle,
about 9.5 ns of logic at the slow corner. A trial ``repair_timing`` reached only
-2.31 ns, so sizing cannot close them. The fix went into the RTL (record 03).
The cell area is 40% above the plan's estimate, so the floorplan now sizes the
core from 670,000 um2, which gives a 985 um core at 50.6%.
