Runs 32 and 33: the 16-tap derivative's outline and first full pass
====================================================================

The derivative ``tfb_chip_t16`` is the chip at 16 FIR turn taps with ECO 1's
``CTRL[4]`` in its RTL (specification, section Derivative at 16 taps). Its
sources are the frozen RTL with ``eco/rtl.patch`` and ``t16/rtl.patch``
applied by ``make t16-sources``, and its stages are the base's, run by
``make t16-<stage>`` in ``build/t16`` with ``LEVEL=tfb_chip_t16``, whose level
file gives the core's cell area and the macro table. Run 32 placed it on the
provisional outline through the tree stage, to derive the outline. Run 33 is
the first full pass on the derived outline, with the whole sign-off and every
own check on it. Both ran on commit ``5b553b3``'s stages at 8 threads, beside
other work on the machine.

Synthesis
---------

Synthesis of the patched copy took 37 s. The netlist has 41,701 cells, 39,191
without buffers, against the base's 38,991 and 36,662, and nine SRAMs.

Outline
-------

Run 32 placed on the provisional outline, derived from the base's 720,000 um2
scaled by synthesis (776,000 um2): die 1,894 x 3,040 um. After scan, the clock
tree and hold repair (400 hold buffers) ``scripts/derive_outline.tcl`` read::

   OUTLINE cells 52342, cell area 788041 um2, rounded up 790000 um2, macros 601805.1 um2
   OUTLINE core 1163.7 x 2300.0 um, die 1904 x 3040 um, die area 5788160 um2

The level file took 790,000 um2, and run 33's floorplan stage laid out the die
at 1,904 x 3,040 um. The macro stage's channel report on it::

   resampler channel             311.00 um
   output interpolator channel   150.00 um
   history0 to history1 channel  284.00 um
   history1 to history2 backs     40.00 um
   history2 to history3 channel  284.40 um

Run 33's own tree stage ended at 788,772 um2, within 0.1% of run 32's, so the
outline holds for the placement that it was derived from.

First full pass
---------------

Slack at slow with the stage's own parasitics, against the base's run 30 on
the same stages:

.. list-table::
   :header-rows: 1

   * - stage
     - ``tfb_chip_t16`` (run 33)
     - ``tfb_chip`` (run 30)
   * - placement, ideal clocks (ns)
     - -0.173
     - -0.127 (CI, same stages)
   * - clock tree, after repair (ns)
     - -0.214, 465 hold buffers
     - -0.406, 365 hold buffers
   * - global route, first session (ns), overflow
     - -2.704, 87
     - -1.488, 2
   * - global route, last session (ns), overflow
     - -1.675, 59
     - -0.951, 2
   * - detailed route, extracted (ns)
     - -3.803, router 0 violations
     - -2.041
   * - ECO repair round, extracted (ns)
     - -0.438
     - -0.135
   * - ECO hold round, extracted (ns)
     - -0.209
     - +0.085

Global routing's bottleneck is the one that the base has, Metal3 at coef C's
pin edge on the output interpolator channel, but the overflow stays at 59
against 2, and the register bus's nets detour round it. After detailed routing
the worst paths run from ``u_spi.bus_address`` into ``u_regs.sram_address``
and ``sram_write_data`` (-3.80 ns): a ``nor3_2`` of the address decode drives
0.38 pF where its loads lie 370 um apart. The ECO rounds buffered those nets
and left three tracker multiplier bits at -0.209 ns.

Sign-off
--------

``scripts/run_signoff.sh`` with ``LEVEL=tfb_chip_t16`` at 10 threads, its
whole run taking 26 minutes::

   SIGNOFF FAIL tfb_chip_t16 (not signed off): 23 passed; failed: routing, drc, parasitics, slack, electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every miss now has its row in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - ``slack``
     - setup func slow -0.209 ns, 3 of 9,640 endpoints
     - ``u_tracker.step_reciprocal`` into ``bucket_product_low[23..25]``,
       left by the last ECO round
   * - ``electrical``
     - 3 pins over 300 fF at slow, ``fanout28331/X`` 388.1 fF
     - repair buffers whose routed loads grew after the ECO rounds judged them
   * - ``parasitics``
     - 1 of 53,191 nets, ``spare_north_west_tie_low2_net``
     - sign-off's SPEF joins five of the net's nine pins by resistors and
       leaves four (``spare_north_west_flop4``'s CLK, D and SCE, ``flop5``'s
       D) with none, while ``lvs`` passes; the router's cause is not found yet
   * - ``drc``
     - 1 ``TM1.b`` at (1516.19, 2677.68)
     - a core VSS strap ends 0.78 um from the strip that feeds the north VSS
       pad into the ring; both moved with the wider die
   * - ``routing``
     - 53 nets above Metal5
     - the bond pads' own TopMetal2 pins, as at the base ('tool:' row, tried
       again here)
   * - ``mutants``
     - 25 of 30, control 18 of 20
     - the base's five survivors

The rest passed: DRC apart from that one rule, LVS, antenna, equivalence of
the final netlist to synthesis and RTL, the bench on RTL and gate level,
coverage (98.1% of lines, 97.2% of branches), grid, IR drop, clocks and
crossings.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tfb_chip_t16`` (run 33)
   * - setup, func, slow / typical / fast (ns)
     - -0.209 / +0.754 / +0.903
   * - setup, shift, slow / typical / fast (ns)
     - +11.613 / +10.949 / +10.567
   * - hold, func, slow / typical / fast (ns)
     - +0.094 / +0.077 / +0.050
   * - hold, shift, slow / typical / fast (ns)
     - +0.094 / +0.077 / +0.050
   * - cells, as placed / buffers and ties aside
     - 56,912 / 39,070 (ceiling 66,800)
   * - cell area, utilization
     - 840,212 um2, 53.9%
   * - die
     - 1,904 x 3,040 um, 5,788,160 um2
   * - IR drop, VDD / VSS
     - 0.39% / 0.51%
   * - power at the workload, typical
     - 45.2 mW
   * - latency, RTL and final netlist
     - 28 and 28 cycles, no spread

Own checks
----------

The run's own checks on the derivative::

   SCAN PASS                        eight chains (core 6, adc 1, spi 1), CTRL[4] on chain 4
   CONTROL_X PASS                   the patched RTL and the patched four-state bench (ID 0x7FB2)
   LATENCY PASS                     netlist 28 = RTL 28
   IRQ PATH PASS                    irq launched by u_regs/irq through 1 buffer
   core_clk skew 0.586 ns, insertion 3.464 ns  PASS      slow
   core_clk skew 0.306 ns, insertion 1.659 ns  PASS      fast
   SRAM clock pins counted in skew and insertion: 9 of 9 SRAMs in the database  PASS
   hold buffer area 11839 um2, 1.41% of the standard-cell area (limit under 8%)
   DC CURRENT PASS
   PASS  macro table            9 of 9 tfb_chip_t16 SRAMs by tier, orientation and west-to-east order

``adc_clk`` skew is 0.228 ns and 0.107 ns, ``spi_sck`` 0.105 ns and 0.044 ns,
at slow and fast. The ``core_clk`` tree meets both limits with little room:
insertion 3.464 ns against 3.5 ns, 60 ps later than the base's 3.404 ns, which
design review T5 estimated at 10 to 20 ps, and skew 0.586 ns against 0.6 ns.
The spare cells are 0.84% of the cells (north 0.97%, middle band 0.71%, south
0.96%, or 1.27%, 0.93% and 1.26% with their tie cells), under the 1 to 2%
aimed at; the floorplan check prints the shares and does not judge them, as
at the base.

The stricter antenna deck on the derivative's GDS (the level's last own step,
24 minutes)::

   Ant.b_Metal4: 8 gates, worst ratio 203, 0 over 220 or without a ratio
   STRICT ANTENNA MARKERS 32, OVER 220 0

The run's own checks ended at ``9 passed, 1 failed``, the failed step being
the whole sign-off run, which ended SIGNOFF FAIL because its misses had no rows
yet. With the rows above listed, a run of those six checks alone
(``signoff run --only routing,parasitics,electrical,slack,drc,mutants``) read
each of them OPEN and nothing failed.

Hand-off and board documents
----------------------------

``make t16-handoff`` wrote the derivative's views to ``build/handoff_t16/``,
``make t16-board-docs`` wrote its pad order, board timing and clock report to
``doc/t16/``, and ``make t16-handoff-check`` passed (``BOARD DOCS PASS``).
``make t16-image`` drew ``doc/t16.png``. The clock check failed once on a copy
with coef B's clock pin cut (``tests/cases/unclock_sram.tcl``), and the
floorplan check on a copy with history 1 turned, during development.

Base rebuild
------------

After the shared scripts changed (the level file, the macro table read by
``flow/macros.tcl``), ``make check-base`` rebuilt the base in a clean clone.
The macros database equalled run 30's before any other stage ran. At
``THREADS=8`` the rebuilt ``final.gds`` matched run 30's checksum and
``final.odb`` did not, while ``final.def`` and ``final.v`` were equal byte for
byte to run 31's. The databases first differ after global routing's timing
session, whose log differs from run 31's only in ``Using 8 thread(s)``: run 30
gave the OpenROAD sessions 10 threads on their command line, and that session
alone, run again at 10 threads on the rebuilt ``grt_design.odb``, wrote run
31's ``grt_timing.odb`` byte for byte. ``check-base`` now passes
``THREADS=10`` to the base's stages, and its run from global routing on gave::

   sha256sum --check runs/release_1_3.sha256
   build/flow/final.odb: OK
   build/flow/final.gds: OK

On that rebuilt base, ``make eco1 eco1-gds THREADS=14`` (as release 1.4 was
made) wrote the ECO's ``final.odb`` and ``final.gds`` equal byte for byte to
run 31's (``81f8a789c3c2...`` and ``003261cc1394...``), and sign-off's
``gatesim`` with the changed base bench passed 24 of 24 items on the rebuilt
base's synthesized and final netlists. The released levels' whole sign-off was
not run again.

Not run or not met
------------------

- Timing and the electrical, parasitics and DRC rows are not closed; this is
  the first pass, and closure follows with the outline in the limits.
- ``make signoff`` with its three levels side by side was not run whole. The
  derivative's level ran alone through ``scripts/run_signoff.sh``, the
  released levels were not signed off again, and the recipe's verdict lines
  were tried with a stand-in script during development.
- CI was measured once with the derivative's steps, on a clean clone of
  ``708f103`` (``.ci/run`` with no ``HOME``): 17 of 17 steps passed in 606 s,
  the derivative's function checks (280 s) and flow to placement (244 s)
  running beside the base's steps on the cores that they leave.
- No hand-off view or board document of the derivative was compared with an
  earlier one, since there is none.
- The spare cells' share and the ``core_clk`` tree's small margins are listed
  above; a review of the derivative's section found that the first turn after
  an alignment is partial at every level (design review V1), which no bench
  run can see.
