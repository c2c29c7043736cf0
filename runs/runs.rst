Runs
====

Each row is a run that reached the stage named. Slack is at the slow corner
with ideal clocks, 5% derate and 0.22 ns setup uncertainty, from
``build/flow/reports/timing_place.rpt``. Hold is the worst hold slack with
ideal clocks, before any hold repair. Overflow and DRC are blank until global
and detailed routing run. Area is the placed standard-cell area.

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
