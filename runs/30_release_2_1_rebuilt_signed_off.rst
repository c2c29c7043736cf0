Run 54: release 2.1 built again and signed off at every level
==============================================================

Run 53's whole sign-off ended with the machine (runs record 29), so no level but the base had a whole sign-off of
release 2.1. Run 54 started on a new machine with an empty ``build/`` and a new checkout of ``49861a5``. The commits
made while it ran changed only the sign-off configurations' patience, ``signoff/pending``, documents and board
tables, none of them an input of a stage.

Builds
------

The four levels were built with the build commands of ``make signoff``, the base at 10 threads and the derivative at
6 side by side from 00:56, then ECO 1 and ECO 2 on the base at 8::

   base final.gds        02:17
   ECO 1 final.gds       02:28
   ECO 2 final.gds       02:42
   derivative final.gds  02:59

Every database and GDS equals release 2.1's, so these are the databases of runs 52 and 53::

   build/flow/final.odb: OK     build/flow/final.gds: OK
   build/eco1/final.odb: OK     build/eco1/final.gds: OK
   build/eco2/final.odb: OK     build/eco2/final.gds: OK
   build/t16/final.odb: OK      build/t16/final.gds: OK

``make check-base`` then passed against the four checksum files. Since the databases were built, it only ran the
base's trim stage again and compared; that stage runs on every call, because its ``trim.odb`` is a copy that keeps
the close round's file time, and the copy is the same, so nothing after it was rebuilt.

Sign-off
--------

Each level's ``scripts/run_signoff.sh`` (sign-off's whole run and the own checks) started as its build ended, at 4
threads (the derivative 5) and at a lower priority than the builds, rather than all four after the last build as
``make signoff`` does. That saved the time the derivative's build would have kept the others waiting::

   SIGNOFF OPEN tfb_chip (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt,
     levels, faults, record
   VERDICT tfb_chip: SIGNOFF OPEN; 10 of 10 steps passed                    (02:18 to 03:11)
   SIGNOFF OPEN tfb_chip_eco1 (not signed off): 28 passed; open: mutants, routing; not applicable: rebuilt,
     levels, faults, record
   VERDICT tfb_chip_eco1: SIGNOFF OPEN; 12 of 12 steps passed               (02:29 to 03:51)
   SIGNOFF OPEN tfb_chip_eco2 (not signed off): 28 passed; open: mutants, routing; not applicable: rebuilt,
     levels, faults, record
   VERDICT tfb_chip_eco2: SIGNOFF OPEN; 12 of 12 steps passed               (02:43 to 04:04)
   SIGNOFF OPEN tfb_chip_t16 (not signed off): 27 passed; open: mutants, routing; not applicable: frozen,
     rebuilt, levels, faults, record
   VERDICT tfb_chip_t16: SIGNOFF OPEN; 11 of 11 steps passed                (02:59 to 04:16)

The base's figures equal run 52's, and ``runs/signoff.csv`` now holds the ECOs' source-check figures that run 52's
failed ECO 1 run lacked. The TopMetal2 space check passed at every level::

   kit deck TM2.a: 0 markers, TM2.b: 0 markers, TM2.bR: 0 markers; unshielded TM2.bR: 0 markers
   TM2 SPACE PASS

The stricter antenna deck found 16 markers at each ECO (worst ratio 202) and 46 at the derivative (worst 203), none over 220.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO 1
     - ECO 2
     - derivative
   * - setup, func, slow / typical / fast (ns)
     - +0.008 / +0.608 / +0.842
     - +0.008 / +0.608 / +0.841
     - +0.008 / +0.608 / +0.842
     - +0.102 / +0.611 / +0.828
   * - hold, func, slow / typical / fast (ns)
     - +0.109 / +0.081 / +0.050
     - +0.109 / +0.081 / +0.050
     - +0.109 / +0.081 / +0.050
     - +0.058 / +0.070 / +0.049
   * - ``core_clk`` skew, slow / fast (ns)
     - 0.463 / 0.285
     - 0.463 / 0.285
     - 0.463 / 0.285
     - 0.576 / 0.275
   * - IR drop, VDD / VSS
     - 0.49% / 0.40%
     - 0.49% / 0.40%
     - 0.50% / 0.41%
     - 0.41% / 0.44%
   * - power at the workload, typical (mW)
     - 42.8
     - 42.8
     - 43.4
     - 47.8
   * - mutants, all / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20
     - 25 of 30 / 16 of 20
     - 25 of 30 / 17 of 20
   * - coverage, lines / branches
     - 97.8% / 96.9%
     - 97.8% / 96.9%
     - 97.8% / 96.9%
     - 99.5% / 98.7%

The derivative's timing, clock and power figures equal run 51's on the 4.0 um ring: the ring lies outside the core.

Mutants
-------

With ``patience = 4`` again, every level's draw caught 25 of 30, with the five survivors of runs record 29 (12, 15,
19, 28 and 31 in the derivative's draw, which numbers them apart). Their proofs gave the same at every level: the
history wrapper's and the divider gate's mutants not equivalent (frames 5 and 0), the other three stopped at the
proof's eight frames, and the spread analysis reached an output for the history wrapper's mutant (frame 16, the
derivative 14)::

   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The control draw passed at every level, 17 of 20 (ECO 2 16 of 20, where 104 also survives). Control mutant 110 is
caught by the new ``adc_stopped`` test at every level. The row stays open (``signoff/pending``).

Hand-off
--------

``handoff-check`` failed at the base, ECO 1 and ECO 2 on its first run, because their board tables still cited
release 2.0's database hashes (two lines each, nothing else differed). The tables were written again by
``board-docs`` and the check passed at those three levels. The derivative's tables cited release 2.0's hash as well, and after
``t16-board-docs`` its check passed too, so ``handoff-check`` passes at every level on release 2.1's databases.

CI
--

``.ci/run`` on a clean clone of ``03d289a`` with no ``HOME`` passed 28 of 28 steps in 1,056 s, beside run 54's
builds. Its sign-off function step took 335 s at ``patience = 4``, where the landing CI of ``49861a5``, at 24, took
2,034 s in all.

One make signoff
----------------

A whole ``nice make THREADS=15 signoff`` on a clean clone of ``d10fd00`` with an empty ``build/`` started at 03:29,
beside the runs above. Its builds ended at 05:45, slower than run 54's beside the level runs, and again matched
every checksum::

   build/flow/final.odb: OK   build/eco1/final.odb: OK   build/eco2/final.odb: OK   build/t16/final.odb: OK
   build/flow/final.gds: OK   build/eco1/final.gds: OK   build/eco2/final.gds: OK   build/t16/final.gds: OK

Its four level runs (3, 3, 3 and 6 threads) had not finished when this record was written.
