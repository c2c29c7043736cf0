Run 10: minimum-area patches, SRAM capture registers, routing sessions, ECO
==========================================================================

Four causes found on run 09's databases, each fixed in the flow, and the run
of record that followed.

Minimum-area faults: the extraction rewrote the wires
-----------------------------------------------------

Run 09's ``route.odb`` holds the detailed router's minimum-area patches; its
``eco.odb`` and ``final.odb`` do not. Written out as DEF, the same net reads::

    route.odb   - adc_data_in\[11\] ... ( 370560 1396920 ) Via1_XY
                  NEW Metal2 ( 370560 1396920 ) Via2_YX
                  NEW Metal2 ( 370560 1396920 ) RECT ( -100 -570 100 0 )
    eco.odb     - adc_data_in\[11\] ... ( 370560 * ) Via2_YX Via1_XY ;

and the patch count (``RECT``) falls from 108,453 to 81. The ECO stage ran
OpenRCX on the routed database and then wrote it; OpenRCX orders the wires
that it reads and drops the patches. That explains the 9,180 minimum-area
faults of sign-off's routing check and the M2.d, M3.d and M4.d faults of the
DRC (runs record 09), which first appeared when the ECO stage was added. The
same session is also the likely cause of run 08's failed ECO attempt, whose
router stopped with DRT-1010 on wires it could not read back.

Fix: extraction runs in sessions of its own (``flow/extract.tcl``) that write
SPEF and reports only. The database passes on unextracted.

ECO on the routed database
--------------------------

The ECO stage now reads the routed database and the extraction's SPEF, repairs
slew, load, setup and hold, legalizes only the new and resized cells, removes
the wires of every net whose pins changed or moved, and routes those nets again.
On run 09's database, without any extraction in the session:

.. list-table::
   :header-rows: 1

   * - figure (stage's own extraction, no derate)
     - before
     - after
   * - setup WNS, slow
     - -2.159 ns
     - -2.169 ns
   * - setup TNS
     - -124 ns
     - -54 ns
   * - hold, worst corner
     - -0.090 ns
     - +0.007 ns
   * - detailed router violations after the reroute
     - 0
     - 0
   * - minimum-area patches kept
     - 108,453
     - 108,076

The resizer builds no new buffer trees in this session (RSZ-0075, it has no
routes or placement estimate to build them on), so setup repair is sizing and
pin swapping only; ``remove_buffers`` stops in the incremental global router
(GRT-0703) and is left out.

SRAM capture registers held at their pins
-----------------------------------------

A picture of run 09's placement by unit showed history 0's and history 1's
capture registers, operand registers and multipliers in the channel between
history 1 and history 2, about 470 um from their own SRAM pins; the channel
between history 0 and history 1, which their pins face, held only tie cells.
Every read and operand net of the two lanes crossed history 1 on Metal5. The
architecture's rule that each SRAM output is captured by a register at its pin
was not enforced by the flow.

Fix: before global placement, every register whose D input an SRAM output
drives (752 of them) is placed at its pin, just outside the halo, and held
there (FIRM) through both global placement passes; it is released for repair
and legalization afterwards. The resampler then moved into its channel between
coef A and coef B, and the FIR lanes to the channels' north ends, as the
specification's floorplan section plans.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - run 09 flow
     - capture registers held
   * - after placement (estimate)
     - -0.345 ns, TNS -4.7 ns
     - -0.182 ns, TNS -1.3 ns
   * - after the clock tree (estimate)
     - -1.063 ns (``irq``), TNS -24.2 ns
     - -1.033 ns (``irq``), TNS -8.4 ns
   * - first global route, before repair
     - -4.619 ns, TNS -211 ns, overflow 938
     - -2.236 ns, TNS -118 ns, overflow 830

Global routing in sessions
--------------------------

Timing repair on CUGR's routes failed three ways: RSZ-0074 (a net whose route
reaches one of its two pins) with the incremental router started after the
repair, as in run 09; GRT-0703 from ``remove_buffers`` with it started before;
and a crash (signal 11) during repair on the anchored placement. A second
``global_route`` in one session counted the first one's wires again (total
overflow 32,237, wire length 12.4 m for 5.1 m). FastRoute with 30 extra rounds
and congestion allowed had not finished after 25 minutes and was stopped.

Fix: global routing runs in three sessions, each routing every net once on a
legal placement: slew and load repair; setup repair by sizing and pin swaps
(no net changes) and hold repair; antenna repair and reports. On the anchored
placement:

.. list-table::
   :header-rows: 1

   * - figure, slow corner, global-route parasitics
     - WNS
     - TNS
   * - routed, before repair
     - -2.236 ns
     - -118.3 ns
   * - after slew and load repair, routed again
     - -1.726 ns
     - -115.5 ns
   * - after sizing and pin swaps
     - -1.190 ns
     - -43.5 ns
   * - after hold repair (28 buffers), routed again
     - -1.343 ns
     - -61.6 ns

The worst path left is the resampler's first product (``first_low[21]``): a
35-level path from ``stage[2]``, whose clock arrives 0.38 ns after the
capturing register's, through a six-stage fanout chain.

Run of record 10
----------------

``make signoff`` ran at commit ``50cfbb1`` from placement on (synthesis
unchanged), with the fixes above except the ECO's hold round, which came
after, with THREADS=10. Flow 44 minutes, sign-off 25 minutes, own checks 4 minutes.

Verdict: SIGNOFF FAIL with that commit's pending list. ``antenna`` and ``drc``
failed only because their pending rows no longer had anything to cover: both
checks pass. Open: setup, hold, electrical, clock slew, mutants and the
'tool:' row of ``routing``. Own checks: 6 of 8 passed; the clock check failed
on insertion.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - setup, slow, func (sign-off)
     - -2.588 ns (416 endpoints)
     - -1.859 ns (244 endpoints)
   * - ``irq`` output budget
     - -0.920 ns
     - -1.069 ns
   * - hold, worst corner and mode
     - -0.076 ns
     - -0.0995 ns (map SRAM ``A_DIN[4]``, slow)
   * - routing check faults (sign-off)
     - 9,184
     - 0, besides the 'tool:' row
   * - antenna nets
     - 70
     - 0
   * - DRC rules failing
     - 4
     - 0 (863 rules and density)
   * - LVS
     - clean
     - clean (136,510 instances, 48,349 nets)
   * - slew / load / fanout pins over, slow
     - 130 / 79 / 0
     - 107 / 38 / 1 (a clock root with 16 loads)
   * - clock pins over 150 ps slew, typical
     - 6 (301 ps)
     - 8 (188 ps)
   * - ``core_clk`` skew / insertion, slow (own)
     - 0.445 / 3.489 ns
     - 0.498 / 3.595 ns (falling-edge FIFO flop; limit 3.5)
   * - ``adc_clk``, ``spi_sck`` skew slow (own)
     - 0.128, 0.253 ns
     - 0.233, 0.201 ns
   * - hold buffers (own)
     - 0.49%
     - 0.85% (385 cells, every stage listed)
   * - static IR drop VDD / VSS
     - 0.46% / 0.36%
     - 0.47% / 0.36%
   * - DC current (own)
     - 0.62 of the limit
     - 0.34 of the limit
   * - power at the workload, typical
     - 40.9 mW
     - 40.9 mW
   * - cell area
     - 741,768 um2
     - 736,728 um2
   * - wire length
     - 4,011 mm
     - 3,893 mm
   * - latency RTL / final netlist
     - 28 / 28
     - 28 / 28

The flow's own extraction after the ECO read setup -1.517 ns and hold
-0.126 ns; sign-off, with its 5% derate, -1.859 ns and -0.0995 ns. The fast-corner
clock log of this run was not written: the clock check stops after the slow
corner fails.

Causes left
-----------

- Setup: the resampler's product registers (``first_*``, ``second_*``) and
  the FIR's history 2 products. The worst path (-1.52 ns in the flow's
  extraction) ends in an ``sg13g2_xnor2_1`` driving 127 fF, 1.28 ns with a
  1.6 ns slew that also costs 0.65 ns of setup time, after a six-stage chain of
  ``sg13g2_buf_16`` on the ``stage[3]`` fanout (0.8 ns). The slew is inside
  the Liberty limit, so slew repair left it, and setup repair cannot buffer on
  the routed database (RSZ-0075).
- ``irq``: 2.8 ns of clock insertion, 0.4 ns clock-to-output and about 4.4 ns
  through the 16 mA pad into 10 pF exceed the one core period that the
  interface document gives it.
- Hold: the ECO repaired the map SRAM's data input on an estimate; the hold
  round added since repairs it on the extraction (+0.052 ns on this database).
- Insertion: the FIFO synchronizer's four falling-edge flops carry the pad's
  fall delay (0.889 ns against 0.128 ns for the rise) on top of 2.706 ns from
  ``p2c``. Their branches now aim 0.2 ns earlier.
- Clock slew: the leaf buffers of the FIR operand clock stood up to 479 um from
  their registers after the tree stage's last legalization. They now go back
  to their registers' centre before it.

Attempts not taken into the flow
--------------------------------

Each was judged at global routing or on run 10's routed database.

- Timing repair after the tree with a 0.4 ns setup margin in place of 0.05:
  461 cells resized and 670 buffers against 138 and 380, and setup after the
  sizing pass at global routing -1.134 ns against -1.190 ns (TNS -41.8 against
  -43.5 ns). Too small a gain for the area.
- Slew and load repair at global routing with a 60% slew and 30% load margin:
  403 buffers in 252 nets, setup -1.136 ns after sizing, but -2.030 ns once
  routed again (against -1.343 ns), the resampler's ``_4383_`` nand3 now on a
  long wire. Global routes of a changed netlist move too much for this to be
  judged in one try.
- The same margins in the ECO's repair round: setup -1.481 ns against -1.517
  ns on the extraction after it, but the router ended with 2 Metal5 shorts
  over history 1 and 7 antenna nets.
- ``repair_design -max_wire_length 300`` at global routing: the resizer warned
  that repeaters shorter than 1,471 um add delay here (RSZ-0065) and was
  stopped.
- A placement estimate beside the SPEF in the ECO session, so that setup
  repair could buffer: the resizer stops with EST-0104 (inconsistent
  parasitics state).
- Balanced buffer trees (the reset trees' builder, eight loads a buffer) on the
  40 control nets of the resampler, FIR, output interpolator and tracker with
  more than 32 loads, built after the buffer cleanup in placement and left
  open to repair: setup after placement -0.392 ns, TNS -4.67 ns, against
  -0.182 ns and -1.31 ns without them (after release 1.0, on its floorplan). The
  run was stopped there.

Stricter antenna deck
---------------------

``scripts/strict_antenna.sh`` ran the kit's antenna deck with a diode counted
only where it lies below the judged metal, on run 09's GDS (37 minutes): 166
gates over on Metal4 and above, 135 of them over 220, the worst ratio 749.
It ran again on the GDS of release 1.0 (runs record 11).
