Run 09: closure pass of record
================================

Run 08's flow with the names of new nets made distinct from their drivers,
hold repair on the global routes at both corners, shift-mode inputs held from
10 ns after the tester's edge, and antenna repair on the global routes only
(margin 50). ``make signoff`` ran at commit ``e82072c`` from placement on,
synthesis being unchanged: the flow took 35 minutes and the sign-off with the
own checks 28 minutes on 14 threads.

Verdict: SIGNOFF FAIL with the pending list of that commit. 21 checks passed,
among them gatesim, equiv, rtl, structure, crossings, grid, power, ir,
parasitics, corners, sdc, constrained, exceptions, macros, placement and goals.
``lvs`` failed only because its pending row no longer had anything to cover,
and ``antenna`` failed with 70 nets. The pending list now matches the run, so
the same database reads SIGNOFF OPEN against it. Six own checks of eight
passed in the run, the DC current check after a fix (below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 09
   * - setup, slow, func
     - -11.204 ns
     - -2.588 ns (416 of 8,877 endpoints)
   * - hold, worst of all corners and modes
     - -1.302 ns (shift)
     - -0.076 ns (fast)
   * - irq output budget
     - met
     - -0.920 ns
   * - ``core_clk`` skew slow / fast (own)
     - 0.918 / 0.433 ns
     - 0.445 / 0.288 ns
   * - ``core_clk`` insertion from the pad, slow (own)
     - 2.52 ns from ``p2c``
     - 3.489 ns (falling-edge sink), 2.96 ns (rising)
   * - ``adc_clk``, ``spi_sck`` skew slow (own)
     - 0.016, 0.063 ns
     - 0.128, 0.253 ns
   * - hold buffers (own)
     - 1.54%
     - 0.49%
   * - router violations (detailed router)
     - 328
     - 0
   * - routing check faults (sign-off)
     - 328
     - 9,184 (9,180 minimum area)
   * - antenna nets
     - 149
     - 70
   * - DRC rules failing
     - 13
     - 4 (M2.b, M2.d, M3.d, M4.d)
   * - LVS
     - 52 shorts
     - clean
   * - static IR drop, VDD / VSS
     - 0.36%
     - 0.46% / 0.36%
   * - DC current (own)
     - 0.59 of the limit
     - 0.62 of the limit (Metal1 rail)
   * - power at the workload, typical
     - 38.4 mW
     - 40.9 mW
   * - cell area, utilization
     - 725,408 um2, 52.2%
     - 741,768 um2, 52.9%
   * - wire length
     - 4,097 mm
     - 4,011 mm

Diagnosis
---------

- The minimum-area faults sit at vias stacked from Metal4 or Metal5 down to a
  cell pin with no landing pad between, for example on ``adc_data_in[11]``::

      + ROUTED Metal3 ( 319855 1399860 0 ) ( * 1396920 ) ( 370560 * ) Via2_YX Via1_XY ;

  They were there in run 08 too, with the second detailed route, and are not
  in run 07, so dropping that route did not remove them and cost the antenna
  repair. The post-route antenna repair is back in the flow. Run 07 routed
  without the ``pin_access`` step before global routing and without antenna
  jumpers, so those two are the next suspects. Not confirmed.
- Setup: the FIR product registers of history 0 and 1 and the history SRAM
  data inputs miss by up to 2.6 ns. Their nets cross the middle band, where
  Metal4 runs at 90 to 100% of its capacity (runs record 08), and the channel
  between history 0 and 1 holds almost no logic. Timing repair on the global
  routes stopped with RSZ-0074 again after part of its work.
- ``irq``: its register moved to the north edge beside its pad, but the 16 mA
  pad into the board's 10 pF and a clock arrival of 2.8 ns leave the one-period
  budget 0.92 ns short.
- Insertion: counted from the pad, the four falling-edge flops of the FIFO
  synchronizer see the pad's 0.89 ns fall delay and reach 3.489 ns, inside the
  3.5 ns limit by 11 ps.
- DC current check: sign-off's model joined one feed node of a VSS strip at
  the north pad to a node outside every special wire, with 4 nA on it. The
  check stopped on it, as written. Segments under 1 uA, a fortieth of the
  smallest limit in the LEF, now count as idle. The check passes at 0.62 of
  the limit, and its self-test still passes 11 of 11 cases.

Not done
--------

- The routed-repair ECO (runs record 08) is still a report only.
- FastRoute, whose routes the repair stages can follow, does not converge on
  this placement, and CUGR's routes stop timing repair.
- The hold buffers that global routing adds (10 in this run) are not in the
  list that the hold-buffer check reads.
