Run 11: release 1.0
===================

A clean checkout of commit ``cb5cf8d`` with an empty ``build/`` ran
``make signoff THREADS=10`` and then ``make handoff THREADS=10`` once, from
synthesis to the hand-off views. The flow took 47 minutes to the GDS, the
whole sign-off with ``--record`` 22 minutes, the own checks 4 minutes and the
hand-off 2 minutes. ``make board-docs`` and ``make image`` then wrote the board
tables and the picture from the same database, and ``make handoff-check``
passed on them; they are committed as written. The flow is run 10's with the
ECO's hold round, the falling-edge registers' 0.3 ns lead and the leaf buffers
moved back to their registers (runs record 10).

Verdict
-------

``SIGNOFF OPEN tfb_chip (not signed off)``: 24 checks passed; open: mutants,
routing (the 'tool:' row only), slack, clocks and electrical, each covered by
a row of ``signoff/pending``. The design is not signed off. All eight own
checks passed. ``signoff run --release`` was not run, since SIGNOFF PASS was
not reached.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - release 1.0
   * - setup, slow, func (sign-off)
     - -1.859 ns, 244 endpoints
     - -1.489 ns, 129 endpoints (resampler ``stage[2]`` to ``first_low[21]``)
   * - setup, shift mode
     - met
     - met
   * - ``irq`` output budget
     - -1.069 ns
     - -1.062 ns
   * - hold, slow / typical / fast, both modes
     - -0.0995 ns worst
     - met at every corner (+0.015 ns worst)
   * - ``core_clk`` skew slow / fast (own)
     - 0.498 / not written
     - 0.586 / 0.300 ns (limit 0.6)
   * - ``core_clk`` insertion from the pad slow / fast (own)
     - 3.595 ns
     - 3.297 / 1.602 ns (limit 3.5)
   * - ``adc_clk`` skew, insertion slow (own)
     - 0.233, 1.632 ns
     - 0.237, 1.637 ns (fast 0.119, 0.735 ns)
   * - ``spi_sck`` skew, insertion slow (own)
     - 0.201, 1.989 ns
     - 0.231, 1.999 ns (fast 0.109, 1.056 ns)
   * - clock pins over 150 ps slew, typical
     - 8 (188 ps)
     - 2 (175 ps)
   * - slew / load / fanout pins over, slow
     - 107 / 38 / 1
     - 88 / 34 / 1
   * - hold buffers (own)
     - 0.85%
     - 0.87% (395 cells)
   * - router violations, every routing pass
     - 0
     - 0
   * - routing check (sign-off)
     - 'tool:' row only
     - 'tool:' row only
   * - antenna nets (sign-off)
     - 0
     - 0
   * - stricter antenna deck (own run)
     - not run
     - 2 gates at a ratio of 201 on Metal4 and above, none over 220
   * - DRC (863 rules and density)
     - clean
     - clean
   * - LVS
     - clean
     - clean (136,469 instances, 48,359 nets, 73 ports)
   * - static IR drop VDD / VSS
     - 0.47% / 0.36%
     - 0.47% / 0.36%
   * - DC current (own)
     - 0.34 of the limit
     - 0.34 of the limit (Metal1 rail)
   * - power at the workload, typical
     - 40.9 mW
     - 41.0 mW
   * - cell area
     - 736,728 um2
     - 737,296 um2
   * - wire length
     - 3,893 mm
     - 3,902 mm
   * - latency, RTL / final netlist
     - 28 / 28
     - 28 / 28

The skew of 0.586 ns sits 14 ps under the limit: the falling-edge FIFO flops'
0.3 ns lead took them to 2.356 ns from ``p2c``, now the earliest sink, where
run 10 had them 2.706 ns. The lead trades insertion margin (0.2 ns) for skew
margin.

The flow's own extraction after the ECO read setup -1.167 ns and hold +0.051
ns; sign-off, with its 5% derate, -1.489 ns and +0.015 ns.

'tool:' row tried again
-----------------------

Sign-off 1.6d's ``routing`` check again counted the 53 signal ports' bond pad
pins on TopMetal2 as routing above Metal5 (``adc_clk on TopMetal2 at 105.000
1000.000 um`` and 52 more). The row stays, and the floorplan check, which
found no routed net above Metal5, stands in.

Hand-off
--------

``build/handoff/`` holds ``tfb_chip.gds`` (the GDS that sign-off judged),
``tfb_chip.lef``, ``tfb_chip.v`` and ``tfb_chip.pwr.v``, Liberty and SPEF for
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, and
``tfb_chip_func.sdc`` and ``tfb_chip_shift.sdc``. None is committed. The pad
order, board timing and clock report tables in ``doc/`` were written from this
database and ``make handoff-check`` passed on them.
