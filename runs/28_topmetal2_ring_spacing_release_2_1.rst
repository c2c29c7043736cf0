Run 52: TopMetal2 ring spacing, release 2.1
===========================================

A run of the kit's DRC deck with its recommended rules on release 2.0's GDS reported rule TM2.bR at ECO 1 and
ECO 2, two markers at each, which sign-off's DRC did not report::

   tfb_chip_eco1:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um,
     is 5.0 um' at (883.92, 354.44) in tfb_chip, (883.92, 2684.68) in tfb_chip
   tfb_chip_eco2:drc:rule/TM2.bR: the same two

This record gives the cause, the change of the power grid and the own check that followed, and run 52, which built
the levels again from an empty ``build/``. The RTL did not change.

Cause
-----

The core ring is a VSS ring 4 um outside the core and a VDD ring outside it, each 10 um wide, on TopMetal2 along
the north and south sides and on TopMetal1 along the west and east sides. Both rings stood 4.0 um apart on every
side. The kit's recommended rule TM2.bR asks 5.0 um beside a TopMetal2 line wider than 5.0 um where the parallel
run is longer than 50 um, and the north and south ring pairs run side by side for about 1,056 um. The reported
places are the middle of those pairs: x 883.92 um is halfway along the south rings (VDD from 342.08 to 1,425.76 um),
and y 354.44 um is halfway between the VDD ring's upper edge (352.44 um) and the VSS ring's lower edge (356.44 um).
TopMetal1 has no such rule.

The kit's deck checks TM2.bR as a separation between all TopMetal2 and its lines wider than 5 um. KLayout's
separation check is shielded by default: it reports no edge pair whose space is bounded by other edges of the
inputs. Where both facing edges bound wide lines, as two 10 um rings do, each edge also lies in the wide layer and
the pair counts as shielded. Run 52 rebuilt release 2.0's flow up to its power grid (``pdn.odb``), before the
change, and streamed its TopMetal2 supply shapes alone. The kit's topmetal2 table with its recommended rules found
no marker on them, and the same rule without shielding found the two ring pairs, two edge pairs each::

   unshielded TM2.bR: 4 markers
     edge-pair: (353.08,352.44;1414.76,352.44)/(1411.76,356.44;356.08,356.44)
     edge-pair: (1414.76,2686.68;353.08,2686.68)/(356.08,2682.68;1411.76,2682.68)

So by the rule's text the base and the derivative broke it as well. Why the kit's deck reported the pairs on the
ECOs' full GDS and not on the base's was not analysed: release 2.0's base and ECO 1 were not rebuilt to GDS in this
run (the rebuild was stopped after its power grid to give the cores to run 52).

Change
------

* ``flow/settings.tcl``: the ring spacing is 5.0 um on the TopMetal2 sides and 4.0 um on the TopMetal1 sides
  (``add_pdn_ring -spacings {5.0 4.0}``). The VSS ring keeps its place; the north and south VDD rings move 1 um
  outwards, and the VDD pads' TopMetal2 straps on those sides end 1 um shorter. Nothing inside the core moves.
* ``scripts/check_tm2_space.py``, a new own check, runs the kit's topmetal2 table with its recommended rules
  (TM2.a, TM2.b, TM2.bR) and the rule without shielding on a level's GDS, and passes only if both find no marker and
  the kit's log says that its recommended rules were on. A missing GDS, runner, log or report fails it. Its
  self-test draws six cases and must get each right: two 10 um rings 5.0 um apart (pass), the same 4.0 um apart
  (fail, which the kit's deck alone passes), a 2.2 um line 3 um beside a 10 um ring (fail), two 10 um lines 4 um
  apart over 40 um (pass), two 2.2 um lines 3 um apart (pass), and a missing GDS (fail). The self-test is a CI step
  of ``make test``, and the check is the step ``tm2_space`` of ``scripts/run_signoff.sh`` at every level.

On the release 2.0 grid's TopMetal2 shapes the check fails with the four markers above; on run 52's grid it passes.

Run 52
------

The machine's ``build/`` was empty at the start. The levels were built from synthesis in this checkout, the base at
10 threads and the derivative at 6 side by side from 22:04, then ECO 1 and ECO 2 on the base at 8::

   base final.gds    01:29
   ECO 1 final.gds   01:51
   ECO 2 final.gds   02:23

The base's figures equal run 51's wherever sign-off gives one: setup +0.008 / +0.608 / +0.842 ns and hold +0.109 /
+0.081 / +0.050 ns in the functional mode at slow, typical and fast, 779,110.6 um2 of cells, utilization 54.5%,
global-routing overflow 5, 5 and 2 in the three passes, power 42.8 mW, IR drop 0.49%. ECO 1's stage made the same
joins, nine spares and 27 touched nets, and ECO 2's touched 21. The ring lies outside the core and the signal
routing stops at Metal5, so the stages inside the core read the same inputs as in run 51.

Sign-off
~~~~~~~~

Each level's sign-off and own checks ran through ``scripts/run_signoff.sh`` at 4 threads, side by side and beside
the derivative's build, so they took longer than in run 51 (the base's sign-off 98 minutes)::

   SIGNOFF OPEN tfb_chip (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt,
     levels, faults, record
   VERDICT tfb_chip: SIGNOFF OPEN; 10 of 10 steps passed

The base's ``tm2_space`` step passed in 126 s.


ECO 1's and ECO 2's runs started before ``make eco-sources eco2-sources`` had copied their patched sources into
``build/eco1/src`` and ``build/eco2/src``, which only sign-off and the own checks read, so every check that reads them
failed with missing files::

   fail files: 23 named files do not exist: build/eco1/src/rtl/tfb_capture.v, ...
   SIGNOFF FAIL tfb_chip_eco1 (not signed off): 17 passed; failed: design, bench, coverage, mutants, gatesim, size,
     equiv, rtl, macros, power, ir, goals; open: routing; not applicable: rebuilt, levels, faults, record

Its layout checks ran whole: ``drc``, ``lvs``, ``antenna``, ``frozen``, ``placement``, ``grid``, ``slack``,
``clocks`` and ``electrical`` passed, with setup +0.008 ns at slow and hold +0.050 ns at fast. The failed checks ran
again on their own after the copy, ``signoff run --only design,bench,coverage,mutants,gatesim,size,equiv,rtl,macros,
power,ir,goals``, to be followed by the own steps that read the sources or sign-off's drop analysis
(``control_x``, ``netlist_latency``, ``dc_current``), from 03:16 for ECO 1 and 03:26 for ECO 2. ECO 1's ended at 03:42::

   SIGNOFF FAIL tfb_chip_eco1 (not signed off): 7 passed; failed: gatesim, size, equiv, goals; open: mutants

``design``, ``bench``, ``coverage``, ``rtl``, ``macros``, ``power`` and ``ir`` passed and ``mutants`` is open at
25 of 30 as at the base. ``gatesim``, ``size`` and ``equiv`` failed because ECO 1's synthesized reference
``build/eco1/synth.v`` (``make eco-synth``) had not been made either, and ``goals`` because a run of some checks
lacks the other checks' figures. ECO 2's run had not finished when this record was written, nor had ECO 2's whole run (in DRC) or ECO 1's strict antenna step. ECO 1's own steps
that had ended: ``scan``, ``irq_path``, ``clock_targets``, ``hold_buffer_area``, ``floorplan`` and
``unlisted_spare_caught`` passed; ``control_x``, ``netlist_latency`` and ``dc_current`` failed on the missing
sources and drop analysis. ``runs/signoff.csv`` holds what ECO 1's failed whole run recorded, without the figures
that the source checks give.


The derivative's build, from 22:04 at 6 threads beside everything else, was in its trim stage (round 1 had changed
7 cells, no antenna net left) when this record was written, so it has no GDS, checksum or sign-off of run 52, and
``make check-base`` fails at its last step until ``runs/release_2_1_t16.sha256`` is recorded.


TopMetal2 space
~~~~~~~~~~~~~~~

The own check on each level's ``final.gds``, run by hand while sign-off ran (at the base also as the ``tm2_space``
step)::

   base    kit deck TM2.a 0, TM2.b 0, TM2.bR 0; unshielded TM2.bR 0: TM2 SPACE PASS
   ECO 1   kit deck TM2.a 0, TM2.b 0, TM2.bR 0; unshielded TM2.bR 0: TM2 SPACE PASS
   ECO 2   kit deck TM2.a 0, TM2.b 0, TM2.bR 0; unshielded TM2.bR 0: TM2 SPACE PASS

Checksums
---------

``runs/release_2_1.sha256``, ``runs/release_2_1_eco1.sha256`` and ``runs/release_2_1_eco2.sha256`` hold run 52's
``final.odb`` and ``final.gds`` of the base (``3c5c5521``, ``d9fb4120``), ECO 1 (``384bc2c7``, ``11163fb8``) and
ECO 2 (``6b477487``, ``f6c555a1``). Release 2.0's moved to ``runs/superseded``. Every database differs from release
2.0's, since the grid changed.

CI
--

``make test`` has 28 steps with the TopMetal2 space self-test. A run of ``.ci/run`` on a clean clone of ``87bcc6e``
with no ``HOME`` passed its first six steps (the self-test in 55 s) and was stopped to give the cores to sign-off;
CI was not run whole this release.
