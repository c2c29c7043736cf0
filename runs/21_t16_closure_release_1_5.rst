Runs 34 and 35: the derivative's closure and release 1.5
=========================================================

Run 33 (runs record 20) left the derivative ``tfb_chip_t16`` open on setup at
slow (-0.209 ns), three pins over their capacitance limit, one spare tie net
with partial parasitics and one TopMetal1 space, beside the rows that the
released levels carry. This record gives the changes made for each cause, the
trial placements that chose the north tier, run 34 (the changes in a
development folder) and run 35, the release run, in which a clean checkout
built and signed off all three levels with one ``make signoff``.

RTL
---

Two changes went into the derivative's patch (``t16/rtl.patch``, commit
``ed5c941``), and the derivative's RTL is frozen with them.

* The blank lifts at turn start ``FIR_TAPS + 2`` (design review V1). The
  specification derives the count in section Blanking at 16 taps. The bench's
  real-turn case (``+test=offset +t16=real_turns``) sets only ``FIR_COEF15``,
  computes every kick from the stimulus' own turns and checks each kick that
  leaves. On a copy with the old count it failed in the runs aligned 2
  buckets after a marker::

     BENCH FAIL at 944698.248 ns: slot 508 left unblanked with the kick of crossing 247, whose tap 15 holds crossing 7, before the first full turn at crossing 14
     BENCH FAIL 20 misses in offset

  With the fix each of its nine sub-cases checked 97 or 129 kicks and passed.
  The aligned-on-marker sub-cases passed on both counts, as the review's model
  run predicted.
* The register file decodes the bus address into registered strobes for the
  staging registers, ``SRAM_ADDR``, ``SRAM_CMD`` and ``SRAM_STREAM``. In run
  33 a ``nor3_2`` of that decode drove 0.38 pF to loads 370 um apart. The SRAM
  now takes a command one edge later (the seventh, the eighth for the delay
  SRAM). The bench's ``command_resets`` run failed on that edge at first::

     BENCH FAIL at 327855.068 ns: rst_n 6 cycles into an SRAM write to target 0: STAGE0 reads 0x0001, expected 0x0013

  The interface document now gives the derivative's edge, and the
  derivative's bench checks it. The four-state bench asserts that the bus
  word holds in the cycle after each bus write, and failed on a copy of
  ``tfb_spi.v`` that changes it (``bus_write_data moved from 0x0001 to
  0xdead``).

The worst path of run 34's detailed route (-3.45 ns) still led into
``sram_write_data``, but from the command-done signals through a ``nor3_2``
of ``tfb_core`` into the staging registers' read load, not from the address
decode. The ECO rounds buffered it, as in run 33.

Floorplan trials
----------------

Each trial ran from the macro stage to the end of global routing. The
centroids are the placed cells of each block, from ``build/*/final.odb`` or
``grt.odb``.

.. list-table::
   :header-rows: 1

   * - north tier (resampler / centre / interpolator, um)
     - run
     - overflow, last session
     - slack, last session (ns)
     - worst endpoints
   * - 311 / 311 / 150
     - 33
     - 59
     - -1.675
     - FIR history 3 products, register bus
   * - 243 / 303 / 226
     - trial A
     - 20
     - -1.697
     - ``bus_read_data``
   * - 243 / 243 / 286
     - trial B
     - 17
     - -1.451
     - resampler, history 3 products
   * - 243 / 247 / 277, pin edges mid-cell
     - 34
     - 8
     - -1.911
     - resampler, one FIR select
   * - 290 / 244 / 234, pin edges mid-cell
     - 35
     - 14
     - -1.372
     - tracker products, resampler, register read data

The heat maps (``flow/congestion_image.tcl``) placed every overflow of the
trials at two pin edges that face east: coef A's, whose edge lay 6.4 um inside
a 7.2 um global-routing cell, at every level including the base, and coef C's
where its edge lay 0.8 um (run 33) or 1.9 um (trial B) inside. Trial A's coef C
edge lay 4.0 um inside and had none, as the south tier's two east-facing edges
(3.3 and 3.2 um). The flow now puts those north edges 3.6 um inside a cell.
In run 35 no cell of the map reads over 100%, and the router's bottleneck moved
to Metal3 at the core's east edge beside the map macro (x 1,534 um, y 2,110
um), in the strip that the east pads' signals cross. The overflow is 14 there,
not zero, and detailed routing ended with no violation, as at the base with
its 2. ``doc/t16_congestion_run33.png`` and ``doc/t16_congestion.png`` show run
33's map and run 35's, both from ``flow/congestion_image.tcl`` on the last
global-routing session's database.

With the centre gap at 303 um (trial A) the register file and SPI logic
spread into the gap and their read paths led. In run 33, with the centre gap at
311 um, the tracker's multipliers sat 660 um north of the base's, and
``step_reciprocal`` crossed 786 um to them. Run 34 kept the base's 243 um
there, and the tracker's ``step_reciprocal`` and products stood within 60 um of
each other. But the 16-tap FIR's larger share of the middle band pushed the
tracker north and left the resampler a strip 177 um wide (x 522 to 699 um for
the middle 80% of its cells) where the base gives it 352 um, and its
multiplier's low bits missed by up to 0.68 ns at sign-off. Run 35 gives the
resampler channel the width that the output interpolator channel does not
need by its pins.

Other changes
-------------

* Grid: a pad's feed strip gives up its side where one of its own net's core
  straps would stand within the layer's spacing. At the derivative the north
  VSS pad's first strip lost 1.2 um, and run 34's DRC passed. The base's
  ``pdn.odb`` is byte for byte as before.
* Spares: 1.5 times the mix in the tiers and the register group, twice in the
  middle band, 828 spares with 264 tie cells. Ties join no two pins of one
  cell. In run 33 the extraction lost the 0.48 um Metal2 jumper between
  ``spare_north_west_flop4``'s D and SCD pins, which the router had drawn as a
  path starting where another ended, and left the SCD pin's via on a node of
  its own, while LVS passed. Runs 34 and 35 have no such jumper, and
  sign-off's parasitics pass.
* ECO rounds: the derivative keeps ``sg13g2_buf_1`` out of the rounds'
  repairs. In run 33 the second round's fanout repair put ``sg13g2_buf_1``
  cells (300 fF limit) on nets it judged by their wire-load estimate, and two
  drove up to 388 fF once routed. Run 34's electrical check passed.
* The floorplan check fails a derivative region under 1% of spares. CI checks
  that on a copy of the derivative's placement with the middle-band spares
  moved north::

     FAIL  spare share            north 3.61% of 18263, middle 0.08% of 25275, south 2.17% of 6806 (at least 1.0% in every region, under it: middle)

Run 34
------

Run 34 ran the stages of commit ``63596c3`` with the RTL of ``ed5c941`` in
``build/t16`` at 8 threads, beside the trials and the bench work.

.. list-table::
   :header-rows: 1

   * - stage
     - run 33
     - run 34
   * - global route, last session (ns), overflow
     - -1.675, 59
     - -1.911, 8
   * - detailed route, extracted (ns)
     - -3.803
     - -3.447, router 0 violations
   * - ECO repair round, extracted (ns)
     - -0.438
     - -0.679 setup, -0.204 hold
   * - ECO hold round, extracted (ns)
     - -0.209
     - -0.679 setup, +0.050 hold

Sign-off on run 34 (``scripts/run_signoff.sh``, 8 threads)::

   SIGNOFF FAIL tfb_chip_t16 (not signed off): 23 passed; failed: mutants, drc, parasitics, electrical; open: routing, slack

Every failure there was a pending row under which nothing failed any more:
parasitics, capacitance, ``TM1.b`` and mutants (26 of 30, control 17 of 20,
with the derivative's new bench runs). Setup missed by 0.679 ns on 10 of 9,674
endpoints, the resampler's ``second_low[15..21]``, ``first_low[19..21]`` and
``second_high[21]``. Hold passed at +0.050 ns. The own checks passed:
``core_clk`` skew 0.506 ns and insertion 3.367 ns at slow (0.246 and 1.625 ns
fast), nine SRAM pins counted; spares north 1.11%, middle 1.68%, south 1.53%;
hold buffers 1.16% of the cell area.

The clock came back because the register target moved less. The tree stage
moves the registers' target later by the latest gate branch's miss; in run 33
that was history 2's datapath gate at 0.153 ns, against 0.093 ns in the base,
which put the target and, through the falling-edge window, the insertion
60 ps later. In run 34 the latest branch missed by 0.074 ns.

Mutants with ``--seed 2`` on the derivative (its function checks alone): 25 of
30 and control 16 of 20. One survivor of an earlier draw on a scratch copy,
the kicker's slot correction by two and three harmonics, got the
``small_harmonic`` case in the ``offset`` run. The survivors of the seed-2
draw and why no bench pin shows them:

.. list-table::
   :header-rows: 1

   * - survivor
     - reason
   * - 3, ``u_llrf_rx.quotient[9]`` stuck at 0 on word complete
     - the bit is shifted out before any word can take effect
   * - 7, the FIFO's slip hold never set
     - the datapath reset that follows one cycle later clears the same state
   * - 14, history 3's ``A_DIN[63]`` stuck at 0
     - that lane holds ``hist[16]``, which no tap reads
   * - 18, the map SRAM's read enable held during a write
     - the base's SRAM write-through survivors' kind
   * - 24, history 3's command path
     - no target reaches history 3 (section SRAM commands at 16 taps)
   * - 96, 97, 109: the LLRF byte count and two synchronizer first stages not
       reset
     - the datapath reset clears the count, and the stages resample within the
       least reset length
   * - 100, the bus address loaded outside a request
     - the held address is steady between SPI words

Release run
-----------

Run 35 is release 1.5: ``make signoff THREADS=15`` in a clean clone of commit
``e04a45b``, started at 04:20 and ended at 06:57. It built the base at 10 command-line threads and
the derivative at 8 side by side, then ECO 1 at 14, and ran every level's
sign-off and own checks side by side with 5 threads each. The base's GDS was
done at 05:35, the ECO's at 05:46 and the derivative's at 05:53; the
derivative's sign-off took 34 minutes.

``signoff/pending`` is no build input, and the clone was moved to two later
commits that change only that file before the sign-off phase began:
``a7f0638`` took away the derivative's rows under which nothing had failed in
run 34 (capacitance, parasitics, ``TM1.b``, mutants), and ``69656fa`` its setup
row, after run 35's last ECO round had extracted +0.091 ns at slow. Every
database, netlist and GDS of the release is that of ``e04a45b``; its sign-off
ran on ``69656fa``.

Verdicts::

   SIGNOFF OPEN tfb_chip (not signed off): 26 passed; open: mutants, routing
   SIGNOFF OPEN tfb_chip_eco1 (not signed off): 27 passed; open: mutants, routing
   SIGNOFF OPEN tfb_chip_t16 (not signed off): 27 passed; open: routing

Every own check of the base and the ECO passed. The derivative's clock check
failed at slow::

   core_clk arrival from p2c min 2.616 mean 2.919 max 3.165 ns
   core_clk latest   3.165 u_core/u_tracker/source_slot[3]$_DFF_P_/CLK
   core_clk insertion from the pad 3.571 ns at u_core/u_fifo/u_sync_fall/fall_stage[3]$_DFF_NN0_/CLK
   core_clk skew 0.549 ns, insertion 3.571 ns  FAIL

and passed at fast (skew 0.255 ns, insertion 1.749 ns, run by hand after the
slow corner's failure had ended the step). The four falling-edge registers,
whose insertion carries the pad's 0.888 ns fall delay, came out at 2.616 to
2.683 ns from ``p2c``. To meet both limits they must lie between 2.565 ns (the
latest rising register less 0.6 ns) and 2.612 ns, a window of 47 ps. The tree
stage aimed them at 2.657 ns on its estimate and took the routed arrival to be
0.216 ns earlier, release 1.2's calibration. In runs 33 and 34 the routed
figure was about 0.10 ns earlier than the aim, and in run 35 it was as aimed.
The register target also moved later than in run 34 (2.950 against 2.810 ns),
since the latest gate branch missed by 0.083 ns, and the tracker's
``source_slot`` registers, now in the centre gap, ended at 3.165 ns. The miss
is 71 ps, and the four registers themselves spread over 67 ps, more than the
window, so no common shift of their branches fits them. Each has a branch of
its own (buffers and ``sg13g2_dlygate4sd1_1``/``sd2_1`` cells of one footprint
ahead of its inverter), which a scripted ECO on the routed database could trim
one by one. It is the derivative's open own check, with the routing 'tool:'
row.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tfb_chip_t16`` (run 35)
     - run 33
   * - setup, func, slow / typical / fast (ns)
     - +0.060 / +0.552 / +0.819
     - -0.209 / +0.754 / +0.903
   * - setup, shift, slow / typical / fast (ns)
     - +11.586 / +10.962 / +10.599
     - +11.613 / +10.949 / +10.567
   * - hold, func and shift, slow / typical / fast (ns)
     - +0.054 / +0.056 / +0.043
     - +0.094 / +0.077 / +0.050
   * - ``core_clk`` skew, slow / fast (ns), nine SRAM pins counted
     - 0.549 / 0.255
     - 0.586 / 0.306
   * - ``core_clk`` insertion, slow / fast (ns)
     - **3.571** / 1.749
     - 3.464 / 1.659
   * - global route overflow, last session
     - 14
     - 59
   * - cells as placed, cell area, utilization
     - 57,339, 846,013 um2, 54.1%
     - 56,912, 840,212 um2, 53.9%
   * - spares, north / middle / south
     - 1.07% / 1.74% / 1.44%
     - 0.97% / 0.71% / 0.96%
   * - hold buffers
     - 1.26% of the cell area
     - 1.41%
   * - IR drop (worst rail), DC current
     - 0.41%, passes
     - 0.51%, passes
   * - power at the workload, typical
     - 44.7 mW
     - 45.2 mW
   * - latency, RTL and final netlist
     - 28 and 28 cycles
     - 28 and 28 cycles
   * - coverage, lines and branches
     - 99.4%, 98.6%
     - 98.1%, 97.2%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 25 of 30, 18 of 20
   * - DRC, LVS, antenna, parasitics, electrical
     - clean, clean, clean, pass, pass
     - 1 ``TM1.b``, clean, clean, 1 net partial, 3 pins over
   * - die
     - 1,904 x 3,040 um, 5,788,160 um2 (goal met)
     - the same, not yet a limit

The worst setup path at slow is a board output, as at the base, and the worst
inside the core is the resampler's multiplier, from sign-off's
``timing/func/slow_1p08V_125C/setup.rpt``::

   Startpoint: u_core/u_out_interp/dac_data[4]$_DFFE_PN0P_
   Endpoint: dac_data[4] (output port clocked by dac_clk)
   Path Group: dac_clk
                                           0.0598   slack (MET)

   Startpoint: u_core/u_resampler/early_second$_DFF_PN0_
   Endpoint: u_core/u_resampler/first_low[21]$_DFF_P_
   Path Group: core_clk
                      0.0242    3.0431 ^ u_core/u_resampler/early_second$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                      0.0004    9.6259 v u_core/u_resampler/first_low[21]$_DFF_P_/D (sg13g2_sdfrbpq_1)
        1    4.7320   0.0966   10.2585 ^ u_core/u_resampler/eco_late_capture_328355/X (sg13g2_buf_2)
                               -0.3603    9.7173   library setup time
                                           0.0914   slack (MET)

The capture register takes its clock through one of the hold round's
late-capture cells, and the launch's select fans out through the ECO's
critical-wire buffers.

The stricter antenna deck on the derivative's GDS (25 minutes)::

   Ant.b_Metal4: 2 gates, worst ratio 200, 0 over 220 or without a ratio
   STRICT ANTENNA MARKERS 8, OVER 220 0

and on the ECO's, 24 markers, none over 220. The run ended with these verdict
lines after 9,413 s (2 h 37 min)::

   VERDICT tfb_chip: SIGNOFF OPEN; 9 of 9 steps passed
   VERDICT tfb_chip_eco1: SIGNOFF OPEN; 11 of 11 steps passed
   VERDICT tfb_chip_t16: SIGNOFF OPEN; 9 of 10 steps passed, failed: clock_targets

The base's ``final.gds``, ``final.def`` and ``final.v`` equal run 30's byte for
byte, and the ECO's ``final.gds`` equals run 31's, but neither ``final.odb``
does. The databases first differ after the first global-routing session: the
guides of two nets (``u_core/u_fir/_04487_`` among them) differ from run 30's,
while that session's log, and every later log, read the same. ``make
check-base`` in a second clean clone of ``69656fa`` afterwards, at a lower
load than the release's, gave the same databases as the release
(``final.gds`` OK, ``final.odb`` FAILED). The first global-routing session run by hand on
the same ``cts.odb``, with the same scripts, in the development checkout and in
that clone, with relative and absolute folders and with ``THREADS`` in the
environment, gave run 30's ``grt_design.odb`` byte for byte in each of five
runs. Only the sessions that make ran gave the other guides. The cause is not
found.

Hand-off
--------

In the release clone after the sign-off, ``make t16-handoff`` wrote the
derivative's views to ``build/handoff_t16/``, ``make t16-board-docs`` wrote its
pad order, board timing and clock report to ``doc/t16/`` from the released
database, ``make t16-handoff-check`` passed (``BOARD DOCS PASS``) and ``make
t16-image`` drew ``doc/t16.png``. The board timing sheet gives ``irq`` 7.478 to
8.556 ns at slow into 10 pF, with 5.989 ns to spare. The released levels'
views and tables are release 1.4's, whose layouts these are.

What failed or went unchecked
-----------------------------

* The derivative's ``core_clk`` insertion (3.571 ns at slow) misses its
  limit in the release, the one own check that failed. The clock step stopped
  at the slow corner's failure, so its fast figures were taken by hand. The
  step now runs both corners before it fails.
* Global routing of the derivative overflows by 14, not zero. Detailed routing
  started with that overflow in runs 34 and 35, as the release run's stages do
  at every level, and ended with no violation.
* The release's sign-off ran on ``signoff/pending`` two commits later than the
  build (section Release run). No build input differs.
* The base's and the ECO's ``final.odb`` differ from runs 30 and 31 in this
  run, their GDS, DEF and netlists do not.
* The derivative's bench checks an SRAM command's timing from end to end,
  within one cycle. The bus-word assertion is in the four-state bench, which
  runs in ``make signoff`` and not in CI. The real-turn case starts from a
  datapath reset with the increment at zero, so an alignment while the
  increment runs is not covered, and it does not run at the released levels,
  where it fails by design.
* The trials ran to global routing only, at 8 and 5 threads beside other work,
  and their figures are global routing's estimates.
* Seed-2 mutants were drawn on the derivative's function checks alone, not in
  a whole run.
