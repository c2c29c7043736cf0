Runs 42 to 45: the derivative's clock reach, and release 1.7 again
==================================================================

Release 1.7's first build (run 40, runs record 23) signed off nothing, and its derivative failed: ``core_clk`` missed
its skew and insertion limits at slow (0.777 and 3.662 ns against 0.6 and 3.5 ns), and sign-off's setup at slow was
-0.181 ns on four resampler and FIR endpoints. This record finds the causes, gives the rules that close them in the
derivative's flow alone, and gives the builds that followed.

Run 42 is a whole ``make signoff THREADS=15`` in a clean clone of ``c6c43e2`` with an empty ``build/``, stopped after
the base's and the derivative's verdicts because the derivative missed hold by 3.6 ps. Run 43 is two development
tests of the changed scripts on earlier databases. Run 44 is release 1.7: ``make signoff THREADS=15`` in a clean
clone of ``c6bf7b9``, whose ``build/`` started as a copy of run 42's stage folders (``build/flow``, ``build/eco1``,
``build/eco2``, ``build/t16``), so that ``make`` ran again only the stages whose inputs' content had changed.

Causes in run 40
----------------

A falling-edge ``core_clk`` register carries the clock pad's fall delay (0.888 ns at slow, against 0.127 ns rising) in
its insertion. It may therefore come no later than 2.612 ns from the pad cell's ``p2c`` pin, and every rising-edge
sink no later than that plus the skew limit, about 3.19 ns (specification, section Falling-edge window). The trim
stage's own reach keeps three 10 ps margins: 3.172 ns. In run 40 the latest rising sinks lay beyond it, the window
was empty, and the trim left the falling-edge registers late (2.758 ns at the earliest).

We measured every ``core_clk`` sink at slow without derates, on the tree stage's estimate (``cts.odb``) and on
sign-off's parasitics (``final.odb``), with ``scripts/clock_sinks.tcl``:

.. list-table::
   :header-rows: 1

   * - sinks
     - routed less estimated, mean
     - latest routed
   * - region registers (1,121)
     - -0.039 ns
     - 3.153 ns (middle north)
   * - registers behind clock gates (3,066)
     - -0.066 ns
     - 3.535 ns (bucket gate 3), then 3.247 ns (LLRF divide gate)
   * - falling-edge registers (4), after the trim stage's changes
     - +0.048 ns
     - 2.774 ns
   * - SRAM clock pins (9)
     - -0.060 ns
     -

Four causes put sinks beyond the reach or the falling-edge registers off their aim:

* The tree stage's target check moved the registers' target from 2.964 to 3.067 ns for the LLRF divide gate's
  branch, late by 0.102 ns after twelve tuning passes, although that branch held 1.5 ns of delay cells
  (``dlygate4sd3_1``, three ``dlygate4sd2_1``, ``dlygate4sd1_1``). Every register moved 0.1 ns later.
* The falling-edge aim used release 1.2's routed shifts: falling-edge registers 0.216 ns earlier once routed and the
  latest rising one 0.118 ns earlier. On run 40's derivative the latest rising register came out 0.011 ns earlier
  (3.258 ns estimated, 3.247 ns routed, leaving aside the bucket registers below), and the falling-edge registers
  0.048 ns later, a figure that includes the trim stage's changes to their branches, so it is no clean calibration.
* The ECO rounds' clock-slew pass put six bucket product registers of bucket gate 3 behind a ``sg13g2_buf_8`` in the
  first round and a second one in series in the second: estimated at 3.13 ns, they came out at 3.535 ns.
* Late capture delays a register's clock up to the latest rising register's, which was that outlier, and put twelve
  registers behind a ``sg13g2_buf_2`` up to 3.44 ns with derates. Early launch moves only launchers after the mean,
  and the worst path's launcher, the resampler's ``early_second``, stood 0.02 ns before it.

Rules
-----

Each rule is switched on by the derivative's level file (``flow/levels/tfb_chip_t16.tcl``), since the base and the
ECOs keep the flow that built their released databases, which runs 42 and 44 rebuilt byte for byte:

* ``cts_target_reach_only``: the target check counts only gate branches late on their shortest chain.
* ``cts_routed_shift``: the falling-edge aim takes run 40's routed shifts, +0.048 and -0.011 ns. The first includes
  the trim's changes; in run 42 the falling-edge registers came out 0.006 to 0.105 ns before the aim (2.363 to
  2.462 ns against 2.468 ns), and the trim brought them in.
* ``eco_clock_slew_rehang``: a sink with a slow clock pin moves to a nearer leaf of its own tree with room, and an
  earlier round's clock-slew buffer becomes a ``sg13g2_buf_16`` instead of taking a second buffer behind it (run 41's
  first trial, now in ``flow/eco.tcl``).
* ``eco_launch_below_mean``: a launcher at or before the mean moves one buffer up its leaf tree where a path that it
  launches misses by more than 0.1 ns; the bound on the earliest register still holds.
* ``eco_clock_reach``: late capture keeps every clock it delays within 3.17 ns of ``p2c`` (3.462 ns in the session's
  derated terms).

The trim stage, which only the derivative runs, also trims the branch above any clock gate whose sinks lie beyond the
reach (run 41's second trial, now in ``flow/clock_trim.tcl``), and, since run 44, first mends hold (below).

Run 42
------

The tree stage kept the target at 2.964 ns and set four late branches aside::

   register target 2.964 ns from the pad
   target check: branch clock_gate_23 +0.063 ns late with delay cells left, not counted
   target check: branch clock_gate_24 +0.066 ns late with delay cells left, not counted
   target check: branch clock_gate_30 +0.102 ns late with delay cells left, not counted
   target check: branch clock_gate_50 +0.058 ns late with delay cells left, not counted
   registers' mean 2.970 ns from the pad, target 2.964 ns

and the four branches ended within 0.070 ns of the target (the LLRF divide gate's at -0.004 ns). The ECO repair round
moved 35 launchers up, six of them at or before the mean, among them ``early_second`` and ``resample_valid``, the
launchers of run 40's two worst paths. The hold round moved one sink to a nearer leaf and added no clock-slew buffer;
late capture found the latest register at 3.340 ns against a reach of 3.462 ns (derated) and delayed nine registers.
The trim stage found no gate beyond the reach, and the falling-edge registers inside their window in two rounds::

   clock trim: pad fall delay 0.888 ns, latest rising-edge sink 3.116 ns (u_core/u_tracker/bucket_product_low[24]$_DFF_P_/CLK)
   clock trim: falling-edge window 2.526 to 2.602 ns from p2c with 0.010 ns kept inside, aim 2.564 ns
   ...
   TRIM: round 3 finds every falling-edge register inside its window, trim.odb is trim_2.odb

The checksum step found the base, ECO 1 and ECO 2 equal to release 1.7's files, and the derivative different, as it
must be. Sign-off of the derivative (6 threads)::

   FAIL  slack        37 of 39 items passed, 312 s
           fail hold/func/fast_1p32V_m40C: -0.003631 ns (at least 0), u_core/u_resampler/captured_entry[85]$_DFF_P_/Q to u_core/u_tracker/bucket_product_low[24]$_DFF_P_/SCD; 1 of 9640 endpoints miss, by 0.003631 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.003659 ns (at least 0), u_core/u_resampler/captured_entry[85]$_DFF_P_/Q to u_core/u_tracker/bucket_product_low[24]$_DFF_P_/SCD; 1 of 9640 endpoints miss, by 0.003659 ns in all
   SIGNOFF FAIL tfb_chip_t16 (not signed off): 26 passed; failed: slack; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The clock check passed: skew 0.582 ns and insertion 3.460 ns at slow, 0.263 and 1.682 ns at fast. Setup at slow was
+0.087 ns (``g_history[3].product_low[21]``), against -0.181 ns in run 40. The one hold miss sits on the scan input
of the register that late capture had put behind a ``sg13g2_buf_2`` in the hold round: late capture reads the hold
slack of the D input alone, and the round's hold repair judged the new clock net on an estimate. The flow's own
extraction read it as 0.00 ns (-0.0037 ns unrounded). The base's verdict was SIGNOFF OPEN, 9 of 9 own checks, as in
run 40; the run was stopped during the ECOs' stricter antenna checks.

Run 43
------

Two development tests, each on copies of earlier databases in a folder of its own:

* ``c6c43e2``'s ECO hold round and trim on run 41's repair-round database: the new early launch moved
  ``early_second`` (3.163 ns, mean 3.174 ns); late capture read ``latest rising-edge register 3.541 ns, reach 3.462
  ns``; trim round 1 trimmed the LLRF divide gate's branch from 3.242 to 3.183 ns and bucket gate 3's from 3.203 to
  3.191 ns, both still beyond 3.172 ns, and went on to the falling-edge registers. It was stopped once the scripts had
  run through.
* ``c6bf7b9``'s trim stage on run 42's ECO database: round 1 put a ``sg13g2_dlygate4sd1_1`` in front of the SCD
  pin (``from -0.0037 to 0.0783 ns of hold``) and trimmed the falling-edge branches as run 42 had; round 3 found every
  register inside its window and every data pin's hold at 0.01 ns or more.

Run 44, release 1.7
-------------------

``make signoff THREADS=15`` from 21:08 to 22:36, then the derivative's hand-off, board tables, their check and picture to 22:41 in a clean clone of ``c6bf7b9``, whose ``build/`` started as a copy
of run 42's ``build/flow``, ``build/eco1``, ``build/eco2`` and ``build/t16``. The stages decide by their inputs'
content: the base's trim stage ran again and copied its input as before, and the derivative's trim, final and GDS
stages ran again; nothing else was rebuilt. The trim stage's first round put one ``sg13g2_dlygate4sd1_1`` in front of
``bucket_product_low[24]``'s SCD pin, as in run 43, and the falling-edge registers ended inside their window at 2.534
to 2.572 ns after two rounds::

   trim hold: u_core/u_tracker/bucket_product_low[24]$_DFF_P_/SCD from -0.0037 to 0.0783 ns of hold behind a sg13g2_dlygate4sd1_1 (setup 6.180 ns before)
   TRIM: round 1 changed 5 cells, written trim_1.odb
   TRIM: round 2 changed 2 cells, written trim_2.odb
   TRIM: round 3 finds every falling-edge register inside its window and every data pin's hold slack at 0.01 ns or more, trim.odb is trim_2.odb

Checksums: ``build/flow``'s, ``build/eco1``'s and ``build/eco2``'s ``final.odb`` and ``final.gds`` OK; the
derivative's FAILED against run 40's file, as it must, and ``runs/release_1_7_t16.sha256`` now holds run 44's
(``final.odb`` ``88070e06``, ``final.gds`` ``7943423c``). That expected difference is the only reason ``make
signoff`` exited with an error. Sign-off's lines::

   SIGNOFF OPEN tfb_chip (not signed off): 26 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN tfb_chip_eco1 (not signed off): 27 passed; open: mutants, routing; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN tfb_chip_eco2 (not signed off): 27 passed; open: mutants, routing; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN tfb_chip_t16 (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks: the base 9 of 9, ECO 1 and ECO 2 11 of 11 each, the derivative 10 of 10, among them its
clock check (``CLOCKS PASS`` at slow and fast) and the stricter antenna deck (``STRICT ANTENNA MARKERS 8, OVER 220
0`` at the derivative, 24 at each ECO, worst ratio 200 everywhere). ``make t16-handoff``, ``t16-board-docs``,
``t16-handoff-check`` (``BOARD DOCS PASS``) and ``t16-image`` then ended with status 0, and ``doc/t16/`` and
``doc/t16.png`` come from them. ECO 1 rerouted 100 nets and ECO 2 81, with no cell added, removed, moved or resized,
as in run 40.

The derivative against release 1.6 (run 37) and release 1.7's first build (run 40), at slow unless stated, from
sign-off's reports and the clock check:

.. list-table::
   :header-rows: 1

   * - figure
     - run 37
     - run 40
     - run 44
   * - setup, func, slow / typical / fast
     - +0.059 / +0.551 / +0.818 ns
     - -0.181 / +0.607 / +0.838 ns
     - +0.087 / +0.630 / +0.850 ns
   * - setup, shift, slow / fast
     - +11.533 / +10.582 ns
     - +11.736 / +10.651 ns
     - +11.560 / +10.553 ns
   * - hold, func and shift, slow / typical / fast
     - +0.054 / +0.056 / +0.043 ns
     - +0.107 / +0.088 / +0.050 ns
     - +0.095 / +0.081 / +0.040 ns
   * - ``core_clk`` skew, slow / fast
     - 0.580 / 0.257 ns
     - 0.777 / 0.305 ns
     - 0.583 / 0.262 ns
   * - ``core_clk`` insertion, slow / fast
     - 3.488 / 1.720 ns
     - 3.662 / 1.783 ns
     - 3.460 / 1.682 ns
   * - global-routing overflow, three sessions
     - 18, 7, 14
     - 8, 7, 8
     - 5, 10, 13
   * - cells, standard-cell area, utilization
     - 57,339, 846,049 um2, 54.1%
     - 57,321, 845,637 um2, 54.1%
     - 57,270, 846,797 um2, 54.2%
   * - mutants, all / control
     -
     - 26 of 30 / 17 of 20
     - 26 of 30 / 18 of 20

Of release 1.6's margins, insertion (28 ps more) and setup (28 ps more) came back with more; the skew margin is 3 ps
smaller than then. The trim takes the first change that it measures inside the window, and fall_stage[1] ended 7 ps inside
the trim's early bound (2.527 ns, 17 ps inside the skew limit), which the latest rising sink (3.117 ns,
``bucket_product_low[24]``) sets. Fast hold is
3 ps smaller: the worst endpoint is coef A's ``A_DIN[16]`` (+0.040 ns), an SRAM data input whose hold the ECO rounds
repair with a 0.05 ns margin on their own extraction. The die is unchanged at 1,904 x 3,040 um (5,788,160 um2).
Latency is 28 cycles on RTL and on the final netlist at every level, and 1,024 cycles a turn.

Closing
-------

* The derivative passes every check of sign-off but the routing 'tool:' row, and all ten own checks; it is SIGNOFF
  OPEN, not signed off. The base and both ECOs stay OPEN on mutants (25 of 30) and the same routing row.
* The rules are switched on for the derivative alone. Whether they would change the base's or the ECOs' databases was
  not tried; the released levels are rebuilt unchanged by design.
* The clock closes by small margins (17 ps of skew, 40 ps of insertion at slow), and the falling-edge aim still rests
  on a calibration that includes an earlier trim's changes; the trim stage is what puts the registers in their
  window.
* The trim stage's hold cell is in none of the lists that the hold-buffer area check reads (one
  ``sg13g2_dlygate4sd1_1``, about 0.002% of the cell area).
* Late capture still reads the hold slack of the D input alone; the trim's hold pass mends what that leaves, at the
  stage after.
* Global routing overflowed by 13 in its last session (run 40: 8); detailed routing ended clean.
* Run 44 reused run 42's stage folders. Run 45 built the derivative alone from an empty ``build/`` in a clean clone
  of ``1f2c258`` (``make THREADS=8 t16-gds t16-synth``, 22:43 to 00:12, beside CI), and ``sha256sum --check
  runs/release_1_7_t16.sha256`` gave ``build/t16/final.odb: OK`` and ``build/t16/final.gds: OK``: run 44's derivative
  byte for byte, with the level file's changed comments. Its tree and routed databases equalled run 42's too.
* CI (``.ci/run`` on a clean clone of ``1f2c258`` with no ``HOME``) passed 26 of 26 steps in 932 s, beside a build
  of the derivative.
* After run 44 only comments and documents changed: the derivative's level file's comments cite the specification's
  sections Clock tree and Skew budget and mention the trim's hold pass.
