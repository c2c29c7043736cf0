Runs
====

The RTL was frozen as it stood for run 07 and changed three times since, for design
review S3 before run 08, and before run 12 to take the operand selects off the
multiplier inputs without a change of cycle (runs record 12). Runs 13 to 24
(runs records 13 to 16) changed only the flow and, for run 24, one constraint.
Before run 26 the FIFO read side was made to wait for the fourth write pointer
move after a reset, for a case with ``adc_clk`` stopped and no change of cycle
otherwise (runs record 17). Runs 29 and 30 (runs record 18) changed only the flow. Run 31 (runs record 19)
rebuilt release 1.3's database unchanged and made ECO 1 on it, whose RTL change is a patch applied to a copy.
Runs 32 and 33 (runs record 20) are the 16-tap derivative ``tfb_chip_t16``, whose sources are the frozen RTL with
ECO 1's patch and its own (``FIR_TAPS`` 16, ``ID`` 0x7FB2) applied to a copy, on an outline of its own. Its patch
also lifts the blank one turn later and registers the SRAM command strobes since runs record 21, whose runs 34 and
35 close the derivative's first pass, run 35 being release 1.5. Runs 36 and 37 (runs record 22) changed only the
flow: every stage in a fixed environment, and the derivative's falling-edge clock trim; run 37 is release 1.6.
Runs 38 to 41 (runs record 23) lift the blank at turn start ``FIR_TAPS + 3``: the derivative's patch changed its
compare, and ECO 2 (``tfb_chip_eco2``) makes the change and ``ID`` 0x7FB3 in metal on ECO 1's database; run 40 was
release 1.7's first build, whose derivative failed. Runs 42 to 45 (runs record 24) changed only the derivative's flow,
by rules that its level file switches on, and run 44 is release 1.7. Runs 46 to 48 (runs record 25) changed the RTL
of every level, the LLRF receiver, the kicker and the turn delay's old reads, laid out the base and the derivative
again and made both ECOs again on the new base; the flow gained a third ECO round, and run 48 is release 1.8.
Runs 49 and 50 (runs record 26) changed the turn delay of every level (a write buffer of two kicks) and the LLRF
receiver (two shared dividers), merged the flop tie cells in placement, laid out the base and the derivative again and
made both ECOs again on the new base; run 50 is release 1.9.
Run 51 (runs record 27) changed only the flow and an own check: the ECO rounds' early launch and late capture, ECO 1's
hold and reset joins, and the derivative's SRAM tie cells and diodes. It reran the base from its close round, made
both ECOs again on it, laid out the derivative again from placement, and is release 2.0.
Run 52 (runs record 28) changed only the power grid, the TopMetal2 ring space from 4.0 to 5.0 um, and added an own
check; it built the base, ECO 1 and ECO 2 from an empty ``build/`` to GDS and is release 2.1. Run 53 (runs record 29)
took the derivative to GDS from run 52's trim stage and changed only the bench, and run 54 (runs record 30) built all
four levels again from an empty ``build/``, equal to the checksums, and signed each off.
The outline derived from run 07 (die 1,768 x 3,040
um, core 1,027.7 x 2,298.2 um) is in the specification's floorplan section.
``runs/signoff.csv`` holds the main figures of the last whole run, as
``signoff run --record`` wrote them.

Each row is a run that reached the stage named. Slack is at the slow corner
with 5% derate and 0.22 ns setup uncertainty. Up to record 05 it is from
``build/flow/reports/timing_place.rpt`` with ideal clocks, and hold is before
any hold repair. Record 06 gives the clock tree stage's own figures with
placement parasitics, as does run 32 of record 20, and records 07 to 20 sign-off's on the extracted routed layout
(hold there is the worst of both modes, TNS the sum of the misses that sign-off gives). Overflow is global routing's, DRC the
detailed router's violations left. Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - 01
     - ``dc707f9``
     - synthesis at 8, 12, 16 taps
     -
     -
     -
     -
     -
     -
   * - 02
     - ``5ed4930``
     - global placement
     - -3.025
     - -214.9
     - -0.365
     -
     -
     - 666,099
   * - 03
     - ``54f6781``
     - global placement
     - -0.846
     - -3.317
     - -0.357
     -
     -
     - 637,911
   * - 04
     - ``5d22820``
     - global placement
     - -0.138
     - -0.179
     - -0.338
     -
     -
     - 642,718
   * - 06
     - ``27b9877``
     - clock tree, trial global routes
     - -0.173
     - -1.18
     - +0.050
     - 5,903 (trial, before the channel split)
     -
     -
   * - 07
     - ``5511b90``
     - detailed routing, GDS, whole sign-off
     - -11.204
     - -419.8
     - -1.302
     - 568
     - 328
     - 725,408
   * - 08
     - ``31b35f6``
     - whole sign-off (final netlist unreadable, see record)
     - -2.812
     - -281.4
     - -2.293
     - 938
     - 8
     - 741,632
   * - 09
     - ``e82072c``
     - whole sign-off, run of record
     - -2.588
     - -251.1
     - -0.076
     - 938
     - 0
     - 741,768
   * - 10
     - ``50cfbb1``
     - whole sign-off
     - -1.859
     - -91.9
     - -0.100
     - 830
     - 0
     - 736,728
   * - 11
     - ``cb5cf8d``
     - release 1.0, clean checkout, whole sign-off and hand-off
     - -1.489
     - -55.4
     - +0.015
     - 830
     - 0
     - 737,296
   * - 12
     - ``537472c``
     - whole sign-off (tree stage and routing from ``129e978``)
     - -0.495
     - -8.4
     - +0.028
     - 264
     - 0
     - 732,776
   * - 13 (run 13)
     - ``37091bc``
     - whole sign-off
     - -0.526
     - -14.9
     - +0.023
     - 2
     - 0
     - 734,270
   * - 13 (run 14)
     - ``dcbc14f``
     - whole sign-off (``THREADS=5``)
     - -1.057
     - -16.1
     - +0.027
     - 2
     - 0
     - 733,640
   * - 13 (run 15)
     - ``45ef8e6``
     - whole sign-off
     - -0.147
     - -2.0
     - +0.024
     - 7
     - 0
     - 734,580
   * - 13 (run 16)
     - ``80978bf``
     - whole sign-off (``THREADS=5``), database identical to run 15's
     - -0.147
     - -2.0
     - +0.024
     - 7
     - 0
     - 734,580
   * - 14 (run 17)
     - ``1e667dd``
     - whole sign-off from the floorplan, estimates and extraction at sign-off's capacitance scale
     - -0.289
     - -2.4
     - +0.050
     - 7
     - 0
     - 742,289
   * - 14 (run 18)
     - ``39ce669``
     - ECO on run 17's routes; flow's own extraction, sign-off stopped
     - -0.33
     - -2.6
     - +0.050
     - 7
     - 0
     -
   * - 14 (run 19)
     - ``47b0f7a``
     - ECO on run 17's routes with clock-slew buffers and early launch, whole sign-off
     - -0.055
     - -1.0
     - +0.050
     - 7
     - 0
     - 743,075
   * - 14 (run 20)
     - ``47b0f7a``
     - whole sign-off from a clean checkout, database identical to run 19's
     - -0.055
     - -1.0
     - +0.050
     - 7
     - 0
     - 743,075
   * - 14 (run 21)
     - ``3de2af6``
     - ECO with a second-round early-launch pass, stopped: the pass moved nothing, so the round matched run 19's
     -
     -
     -
     - 7
     - 0
     -
   * - 15 (run 22)
     - ``9fd4048``
     - ECO on run 20's routed database with late capture in the second round, whole sign-off
     - -0.949 (``irq``; registers +0.074)
     - -0.9
     - +0.050
     - 7
     - 0
     - 743,120
   * - 15 (run 23)
     - ``d470175``
     - whole sign-off from a clean checkout, database identical to run 22's
     - -0.949 (``irq``; registers +0.074)
     - -0.9
     - +0.050
     - 7
     - 0
     - 743,120
   * - 16 (run 24, release 1.1)
     - ``6d3a9cb``
     - whole sign-off and hand-off from a clean checkout, databases identical to run 23's
     - -0.949 (``irq``; registers +0.074)
     - -0.9
     - +0.050
     - 7
     - 0
     - 743,120
   * - 17 (runs 25 to 28, release 1.2)
     - ``cc553ac``
     - whole sign-off and hand-off from a clean checkout (run 28); ``irq`` bounded as an asynchronous output
     - +0.087
     - 0
     - +0.051
     - 5
     - 0
     - 747,616
   * - 18 (runs 29 and 30, release 1.3)
     - ``f1b1631``
     - whole sign-off and hand-off from a clean checkout (run 30); channel gate taps, falling-edge window, SRAM antenna views, spare cells
     - +0.085
     - 0
     - +0.042
     - 2
     - 0
     - 755,493
   * - 19 (run 31, release 1.4)
     - ``bee603e``
     - whole sign-off of both levels and hand-off from a clean checkout; base identical to run 30's, ECO 1 from eight spares
     - +0.085 (ECO +0.085)
     - 0
     - +0.042 (ECO +0.043)
     - 2 (base; the ECO's incremental route gives none)
     - 0 (ECO 0)
     - 755,493
   * - 20 (run 32, ``tfb_chip_t16``)
     - ``6004b2e``
     - the derivative placed on the provisional outline through the tree stage, for its outline
     - -0.562 (tree stage, estimate)
     -
     - +0.021
     -
     -
     - 788,041
   * - 20 (run 33, ``tfb_chip_t16``)
     - ``5b553b3``
     - the derivative's first full pass on its derived outline, 1,904 x 3,040 um, with the whole sign-off
     - -0.209
     - -0.505
     - +0.050
     - 59
     - 0 (sign-off's DRC: 1 ``TM1.b``)
     - 840,212
   * - 21 (trials A and B, ``tfb_chip_t16``)
     - ``ed5c941``, with the north tier in the trial's level file
     - global routing, north tier 243 / 303 / 226 um (A) and 243 / 243 / 286 um (B)
     - -1.697 (A), -1.451 (B), global route estimate
     - -104.7 (A), -84.2 (B)
     - -0.030 (A), -0.096 (B), before hold repair
     - 20 (A), 17 (B)
     -
     -
   * - 21 (run 34, ``tfb_chip_t16``)
     - ``63596c3``
     - full pass with the derivative's RTL changes, north tier, grid, spares and ECO rounds, with the whole sign-off
     - -0.679
     - -3.299
     - +0.050
     - 8
     - 0 (sign-off's DRC clean)
     - 839,432
   * - 21 (run 35, release 1.5)
     - ``e04a45b``
     - all three levels built and signed off from a clean checkout; base and ECO GDS equal to runs 30 and 31; the derivative with its resampler channel at 290 um
     - +0.060 (base and ECO +0.085)
     - 0
     - +0.043 (base +0.042, ECO +0.043)
     - 14 (base 2)
     - 0 (sign-off's DRC clean at every level)
     - 846,013
   * - 22 (run 36, ``tfb_chip`` and ``tfb_chip_eco1``)
     - ``0ad88c4``
     - ``make check-base`` in a clean clone with every stage in a fixed environment; base and ECO database and GDS equal to runs 30 and 31
     - +0.085 (run 30's database; no sign-off in this run)
     -
     -
     - 2
     - 0
     - 755,493
   * - 22 (run 37, release 1.6)
     - ``b657b04``
     - all three levels built and signed off from a clean checkout; base and ECO equal to runs 30 and 31 byte for byte; the derivative's falling-edge trim stage
     - +0.059 (base and ECO +0.085)
     - 0
     - +0.043 (base +0.042, ECO +0.043)
     - 14 (base 2)
     - 0 (sign-off's DRC clean at every level)
     - 846,049
   * - 23 (run 38, ``tfb_chip_t16``)
     - ``aaa2b3c``
     - the derivative at ``FIR_TAPS + 3`` to GDS in a clean clone, the release's command; its clock missed its window
     - (sign-off in run 40)
     -
     -
     - 8
     - 0
     - 845,637
   * - 23 (run 39, ``tfb_chip_eco2``)
     - ``1c15f0b`` to ``b8d64cd``
     - ECO 2 on ECO 1's database in the working folder, whole sign-off and own checks (11 of 11)
     - +0.085
     - 0
     - +0.042
     - (the base's)
     - 0 (sign-off's DRC clean)
     - 755,493
   * - 23 (run 40, release 1.7)
     - ``b8d64cd``
     - all four levels built and signed off from a clean checkout; base and ECO 1 equal to runs 30 and 31, the derivative and ECO 2 to runs 38 and 39
     - -0.181 (derivative; base and ECOs +0.085)
     - -0.594 (derivative)
     - +0.050 (derivative; base +0.042, ECOs +0.043 and +0.042)
     - 8 (base 2)
     - 0 (sign-off's DRC clean at every level)
     - 845,637
   * - 23 (run 41, ``tfb_chip_t16``)
     - (not committed)
     - development: ECO rounds that move slow clock sinks to nearer leaves, and a trim of late clock gates, on run 38's databases; not kept
     -
     -
     -
     -
     -
     -
   * - 24 (run 42)
     - ``c6c43e2``
     - all four levels built from an empty ``build/`` and the derivative and base signed off; the derivative's clock rules of runs record 24; stopped during the ECOs' own checks
     - +0.087 (derivative)
     - 0
     - -0.004 (derivative, one scan input at fast)
     - 13 (base 2)
     - 0
     - 846,797
   * - 24 (run 43, ``tfb_chip_t16``)
     - ``c6c43e2``, ``c6bf7b9``
     - development: the new ECO hold round and trim on run 41's databases, and the trim's hold pass on run 42's
     -
     -
     -
     -
     -
     -
   * - 24 (run 44, release 1.7)
     - ``c6bf7b9``
     - all four levels signed off; ``build/`` seeded from run 42, the derivative's trim, final and GDS stages ran again; base, ECO 1 and ECO 2 equal to their releases
     - +0.085 (base and ECOs; derivative +0.087)
     - 0
     - +0.040 (derivative; base +0.042, ECOs +0.043 and +0.042)
     - 13 (base 2)
     - 0 (sign-off's DRC clean at every level)
     - 846,797
   * - 24 (run 45, ``tfb_chip_t16``)
     - ``1f2c258``
     - the derivative alone from an empty ``build/``; ``final.odb`` and ``final.gds`` equal to run 44's
     -
     -
     -
     - 13
     -
     - 846,797
   * - 25 (run 46)
     - ``9d2a05b`` to ``fa20fa2``
     - development: the new model checks, bench cases, bench tests and mutant runs at every level
     -
     -
     -
     -
     -
     -
   * - 25 (run 47)
     - ``9d2a05b``
     - the base and the derivative from an empty ``build/`` through detailed routing; their next ECO rounds ended in an error and were run again
     -
     -
     -
     - base 2, derivative 21
     - 0
     -
   * - 25 (run 48, release 1.8)
     - ``b584e33`` to ``36448d2``
     - ECO rounds, trim, final and GDS of the base and the derivative, ECO 1 and ECO 2 on the new base, sign-off of every level
     - +0.031 (base and ECOs); derivative -0.214
     - 0 (base and ECOs); derivative -0.887
     - +0.031 (ECOs; base +0.051); derivative +0.050
     - base 2, derivative 21
     - 0 (sign-off's DRC clean at every level)
     - 805,626 (base); 890,734 (derivative)
   * - 26 (run 49)
     - ``203449f`` to ``94bc13f``
     - development: model checks, bench tests, the receiver's equivalence run and the tie merge on release 1.8's base placement
     -
     -
     -
     -
     -
     -
   * - 26 (run 50, release 1.9)
     - ``203449f`` to ``c6c45ee``
     - every level from synthesis or its ECO stage to GDS and sign-off
     - -0.100 (base and ECOs); derivative -0.159
     - -1.039 (base); derivative -0.273
     - +0.050 (base); derivative +0.050
     - base 2, derivative 50
     - 0 (sign-off's DRC clean at every level)
     - 778,984 (base); derivative 875,653
   * - 27 (run 51, release 2.0)
     - ``ea2d096`` to ``22e5db6``
     - the base from its close round, ECO 1 and ECO 2 on it, the derivative from placement (its trim stage twice), GDS and sign-off of every level
     - +0.008 (base and ECOs); derivative +0.102
     - 0 (every level)
     - +0.050 (base and ECOs); derivative +0.049
     - base 2 (run 50's routing); derivative 54
     - 0 (sign-off's DRC clean at every level)
     - 779,111 (base); derivative 860,878
   * - 28 (run 52, release 2.1)
     - ``7eec23f`` to the README's
     - the base, ECO 1 and ECO 2 from an empty ``build/`` to GDS, the derivative to its trim stage; sign-off of the base; ECO 1's whole run failed on missing sources, its rerun and ECO 2's run unfinished
     - +0.008 (base and ECOs)
     - 0 (base and ECOs)
     - +0.050 (base and ECOs)
     - base 2
     - 0 (sign-off's DRC clean at the base and the ECOs)
     - 779,111 (base)
   * - 29 (run 53, release 2.1)
     - ``eb1694e`` to ``d10fd00``
     - the derivative from run 52's trim stage to GDS; its whole sign-off ended with the machine, before a verdict
     - derivative +0.102 (run 54's sign-off of the same database)
     - 0 (derivative)
     - derivative +0.049
     - derivative 54 (run 52's routing)
     - 0 (run 54's sign-off)
     - 860,878 (derivative)
   * - 30 (run 54, release 2.1)
     - ``49861a5`` to the README's
     - every level from an empty ``build/`` to GDS, equal to release 2.1's checksums, and the whole sign-off of every level
     - +0.008 (base and ECOs); derivative +0.102
     - 0 (every level)
     - +0.050 (base and ECOs); derivative +0.049
     - base 2, derivative 54
     - 0 (sign-off's DRC clean at every level)
     - 779,111 (base); derivative 860,878
