Runs 38 to 41: ECO 2, the blank count ``FIR_TAPS + 3`` and release 1.7
=======================================================================

The released chip and ECO 1 lift the blank at the 13th turn start after an alignment, and the derivative's fix of
release 1.5 lifts it at turn start ``FIR_TAPS + 2``. Design review B1 found both short: with ``OFFSET_TURNS`` 1 a
kick that leaves in turn L can have been filtered in turn L - 2, so the count that holds for every kicker offset is
``FIR_TAPS + 3``. This record gives the bench's new real-turn sub-cases, ECO 2 (``tfb_chip_eco2``, the count and
``ID`` 0x7FB3 in metal on ECO 1's database), the derivative built again with the corrected count, and release 1.7,
built and signed off with all four levels by one ``make signoff`` in a clean checkout.

Run 38 is the derivative's development build at ``aaa2b3c`` (``make THREADS=8 t16-gds t16-synth`` in a clean clone,
the release's own command), run 39 is ECO 2's development stage and sign-off in the working folder, run 40 is the
release and run 41 two development trials on the derivative's clock.

The count and the bench
-----------------------

Section Blanking of the specification now gives the filter turn of a kick that leaves in turn L at each
``OFFSET_TURNS`` value and derives ``FIR_TAPS + 3``. The model takes the level and lifts the blank at each level's
count (13, 13, 15 and 19), and the derivative's and ECO 2's cases were written again from it.

The real-turn case moved into the base bench and is generic: it sets only the oldest tap's coefficient
(``FIR_COEF11`` at 12 taps, ``FIR_COEF15`` at 16), computes every kick from the stimulus' own turns and checks each
kick that leaves. Two sub-cases at ``OFFSET_TURNS`` 1 with offsets inside the window between ``D * inc`` and
``(D + WRITE_SAMPLES) * inc`` (14 and 11 half buckets at two samples a bucket) joined the three of release 1.5, so
that the wrap-back read at a turn start and the interpolator's spread into a turn's first slots both occur. It runs
in the ``offset`` run with ``+real_turns`` at ``tfb_chip_eco2`` and ``tfb_chip_t16``, and not at the released
levels, where it fails by design.

We ran the case alone (``+test=real_turns``) on copies of the RTL with the count changed, built as sign-off builds
its bench. At 12 taps on the ``FIR_TAPS + 2`` count it failed in the two new sub-cases only::

   first crossing 2 buckets after a marker, kicker offset 4 half buckets and 1 turns: 161 kicks checked against full turns
   BENCH FAIL at 178418.520 ns: slot 412 left unblanked with the kick of crossing 188, whose tap 11 holds crossing 12, before the first full turn at crossing 14
   ...
   first crossing 2 buckets after a marker, kicker offset 11 half buckets and 1 turns: 160 kicks checked against full turns
   BENCH FAIL at 260388.504 ns: slot 396 left unblanked with the kick of crossing 180, whose tap 11 holds crossing 4, before the first full turn at crossing 6
   ...
   BENCH FAIL 10 misses in real_turns

At 12 taps on the released count ``FIR_TAPS + 1`` it stopped at 20 misses, from the first new sub-case on::

   first crossing 0 buckets after a marker, kicker offset 4 half buckets and 1 turns: 161 kicks checked against full turns
   BENCH FAIL at 95924.952 ns: slot 384 left unblanked with the kick of crossing 174, whose tap 11 holds crossing -2, before the first full turn at crossing 0
   ...
   BENCH FAIL 20 misses in real_turns

At 16 taps on the ``FIR_TAPS + 2`` count, the derivative's release 1.6 RTL, it failed as at 12 taps::

   BENCH FAIL at 195173.208 ns: slot 540 left unblanked with the kick of crossing 252, whose tap 15 holds crossing 12, before the first full turn at crossing 14
   ...
   BENCH FAIL 10 misses in real_turns

On ``FIR_TAPS + 3`` all 15 sub-cases passed at both tap counts, in sign-off's own ``offset`` run with 97 or 129
kicks checked each, and ended ``BENCH PASS``. The three sub-cases of release 1.5 passed on ``FIR_TAPS + 2``, as the
review predicted, and failed on ``FIR_TAPS + 1`` where the alignment fell 2 buckets after a marker, as at 16 taps in
runs record 21. Failures print before the line that closes their sub-case.

The bench now reads ``ID`` against the interface's registers by level (design review B2). ECO 2's bench on ECO 1's
RTL failed::

   BENCH FAIL at 1935.888 ns: first frame after rst_n: register 0x00 reads 0x7fb1, expected 0x7fb3 under mask 0xffff
   BENCH FAIL 4 misses in spi

The integration notes' link check accepts 0x7FB1, 0x7FB2 and 0x7FB3 and says what each means, and board software
must take it before ECO 2 parts are fitted.

ECO 2
-----

``eco/eco2_rtl.patch`` changes two lines after ECO 1's patches: ``TURNS_NEEDED`` to ``FIR_TAPS + 3`` and ``CHIP_ID``
to 0x7FB3. ``eco/eco2.tcl`` makes the change in metal on ECO 1's ``final.odb`` by ECO 1's method, whose queries,
spare selection, joins and rerouting now live in ``eco/eco_lib.tcl``; ECO 1 rebuilt with the shared file gave run
31's ``final.odb`` (``81f8a789``) again. The stage finds its gates by what they compute rather than by name: a small
evaluator walks the combinational cells between registers and gives a net's truth table.

* The turn counter's compare is the net whose table over the five count bits is "not 13". Reading bit 1 inverted at
  exactly one gate pin turns it into "not 15", and that gate feeds the compare alone. One spare inverter does it.
* Synthesis left the enable out of bit 4's carry: the carry needs the count 01111, where a compare of 13 is never
  true. With 15 it is, so the carry is gated with the compare (a spare inverter and a spare NAND).
* ``ID`` bit 1 is set by clearing the read-back term of ``bus_read_data[1]`` at bus address 0, as ECO 1 set
  ``CTRL[4]``: the register file's decodes of address bits 6 to 4 and 3 to 2, two spare NORs, a spare inverter and a
  spare AOI.
* Before routing, the stage checks the counter's next state over all eight inputs of its cones (count to 13 before
  the joins, to 15 after) and the new read term over the address and the old term.

The first development run lacked the carry gate. Sign-off's equivalence then failed on
``u_core.turns_since_alignment[4]``, and the gate-level bench failed ten runs on the final netlist with
``kick_blank`` high or the DAC blanked where a kick was due, because the counter passed 15 and cleared the blank
again. The same stage with the carry joins removed now stops before routing::

   Error: eco2_without_carry.tcl, 316 ECO: the counter's next state is not the count to 15

The first run also joined the address decode to a buffer already at 8 loads, which sign-off's fanout check failed.
The stage now takes only nets with room under the limit.

The stage in run 40 used seven spares, touched 19 nets and routed them with no violation:

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - at (um)
     - serves
   * - ``spare_middle_north_east_inverter5``
     - ``sg13g2_inv_1``
     - (1114.8, 1710.5)
     - count bit 1, inverted, into the compare
   * - ``spare_middle_north_east_inverter7``
     - ``sg13g2_inv_1``
     - (1107.6, 1699.1)
     - bit 4's carry
   * - ``spare_middle_north_east_nand2``
     - ``sg13g2_nand2_1``
     - (1111.2, 1695.3)
     - bit 4's carry with the compare, inverted
   * - ``spare_registers_nor4``
     - ``sg13g2_nor2_1``
     - (968.2, 1714.2)
     - ``bus_address[6:2]`` zero
   * - ``spare_registers_nor5``
     - ``sg13g2_nor2_1``
     - (971.0, 1721.8)
     - ``bus_address[1:0]`` zero
   * - ``spare_registers_inverter0``
     - ``sg13g2_inv_1``
     - (976.6, 1714.2)
     - the old read term, inverted
   * - ``spare_registers_aoi0``
     - ``sg13g2_a21oi_1``
     - (974.6, 1725.6)
     - the new read term of ``bus_read_data[1]``

Each lies 78 to 98 um from the gate that it serves. The 19 nets touched are the seven new ones, the four spare tie
nets whose loads were cut, the compare (``u_core/_291_``), the carry (``u_core/_238_``), count bit 1, the old read
term, the two address decodes and the two buffered copies of ``bus_address[1:0]``.

The floorplan check's list of connected spares is ECO 1's eight and these seven (``build/eco2/reports/used_spares.txt``).
It passed on ECO 2's database (``15 connected as listed``) and failed on a copy with one more spare joined::

   FAIL  spares                 10 groups expected, 480 spares and 150 tie cells found: spare_north_west_inverter0/A is not on a spare tie net

Setup and hold of the registers that the changed gates feed, on ECO 1's extraction before and ECO 2's after
(``build/eco2/reports/eco2_paths.rpt``, run 40):

.. list-table::
   :header-rows: 1

   * - register (D pin)
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``bus_read_data[1]``
     - +1.956 to +1.955
     - +0.745 to +0.747
     - +5.195 to +5.195
     - +0.267 to +0.257
   * - ``blank_level``
     - +4.807 to +4.807
     - +0.725 to +0.727
     - +6.250 to +6.250
     - +0.251 to +0.251
   * - ``turns_since_alignment[0]``
     - +4.711 to +4.706
     - +0.742 to +0.744
     - +6.115 to +6.114
     - +0.267 to +0.267
   * - ``turns_since_alignment[1]``
     - +4.710 to +4.706
     - +0.719 to +0.722
     - +6.114 to +6.113
     - +0.256 to +0.257
   * - ``turns_since_alignment[2]``
     - +4.633 to +4.630
     - +0.724 to +0.724
     - +6.090 to +6.089
     - +0.259 to +0.259
   * - ``turns_since_alignment[3]``
     - +4.615 to +4.612
     - +0.722 to +0.725
     - +6.074 to +6.073
     - +0.266 to +0.267
   * - ``turns_since_alignment[4]``
     - +5.108 to +5.071
     - +0.623 to +0.627
     - +6.274 to +6.272
     - +0.216 to +0.217

The changed gates sit on side inputs of these paths, and no figure moved by more than 0.037 ns (the carry of
``turns_since_alignment[4]`` at slow setup, +5.108 to +5.071 ns).

The derivative
--------------

``t16/rtl.patch`` now sets ``TURNS_NEEDED`` to ``FIR_TAPS + 3``. The change went into the derivative's RTL first, at
``aaa2b3c``, and was built by run 38 with the release's command. No later commit touched the derivative's RTL or
stage scripts before run 40, so run 40 built the same derivative.

The count changes one compare, but synthesis, placement and the tree all came out different from release 1.6, and
the derivative's clock missed its targets. The trim stage's own figures on run 38's last extraction, at slow, from
``p2c`` (``build/t16/trim_3.log``)::

   clock trim: pad fall delay 0.888 ns, latest rising-edge sink 3.535 ns (u_core/u_tracker/bucket_product_high[25]$_DFF_P_/CLK)
   clock trim: falling-edge window 2.945 to 2.602 ns from p2c with 0.010 ns kept inside, aim 2.773 ns
   WARNING: clock trim: the falling-edge window is empty

A falling-edge register must come no later than 2.602 ns (3.5 ns of insertion less the pad's 0.888 ns fall delay)
and no earlier than 0.6 ns before the latest rising-edge sink, so a window exists only while that sink lies before
about 3.19 ns. Release 1.6's latest was 3.165 ns. In run 38 three groups lay beyond:

.. list-table::
   :header-rows: 1

   * - sinks
     - latest, ns
     - cause
   * - six tracker registers (``bucket_product_high[22..25]``, ``source_slot[0..1]``) of the bucket gate's tree
     - 3.535
     - the tree put them on one leaf with the rest of its sinks 300 to 470 um away (0.417 ns of slew); the ECO's repair
       round gave them a ``sg13g2_buf_8`` at their centre, whose net still read 0.187 ns, and the hold round put a
       second one in series at the same place
   * - 52 registers of the LLRF divider's gated tree (``quotient``)
     - 3.247
     - the delay chain above its gate, aimed on the tree stage's estimate, came out late once routed
   * - the FIR's history 3 product gate and the resampler's product gate
     - 3.242, 3.207
     - the same

With the window empty the trim aimed the four falling-edge registers at its middle, 2.773 ns, and left them at
2.758 to 2.774 ns, an insertion of about 3.65 ns. The tree itself is the same stage as in release 1.6; its routed
arrivals came out 0.04 to 0.08 ns later at these gates.

We tried two fixes in development on run 38's databases (run 41), neither kept:

* The ECO rounds moved each slow clock sink to the nearest other leaf of its own tree that is nearer and has room
  under the fanout limit, and made an earlier round's clock-slew buffer a ``sg13g2_buf_16`` rather than put a second
  one behind it. Run again from run 38's ``route.odb``, the repair round moved 11 sinks and buffered one, the hold
  round found no slow clock pin, and the bucket gate's latest sink came to 3.199 ns. The LLRF divider's stayed at
  3.245 ns.
* The trim stage first trimmed the branch above each clock gate whose latest sink lies beyond the window's reach, by
  the falling-edge registers' method and within the setup and hold room of every register below the gate. It
  brought the LLRF divider from 3.243 to 3.184 ns and the bucket gate from 3.199 to 3.186 ns, but found no change
  within the room at the history 3 and resampler gates (3.242 and 3.207 ns), whose registers' hold slack is a few
  tens of picoseconds. The window stayed empty.

Neither closes the window, and each would change the derivative away from the build whose checksums release 1.7
records (design review B3), so both were left out of the flow. The window needs the tree's gated branches some
0.05 to 0.08 ns earlier on the routed layout, which is the tree stage's aim (it still uses release 1.2's routed
correction) or hold room at those gates.

Run 40 built the same derivative, and its sign-off and clock check give (``build/checks/tfb_chip_t16.out``)::

   core_clk skew 0.777 ns, insertion 3.662 ns  FAIL
   core_clk skew 0.305 ns, insertion 1.783 ns  PASS
   FAIL  slack        38 of 39 items passed, 177 s
           fail setup/func/slow_1p08V_125C: -0.18146 ns (at least 0), u_core/u_resampler/early_second$_DFF_PN0_/Q to u_core/u_resampler/second_high[21]$_DFF_P_/D; 4 of 9662 endpoints miss, by 0.5936 ns in all

The ECO rounds' own last figure was -0.169 ns at slow, against +0.103 ns in release 1.6. Which clock or wire moved
those four paths was not traced. Release 1.6's margins are not given back:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (run 37)
     - release 1.7 (run 40)
   * - ``core_clk`` insertion, slow / fast
     - 3.488 / 1.720 ns
     - **3.662** / 1.783 ns
   * - ``core_clk`` skew, slow / fast
     - 0.580 / 0.257 ns
     - **0.777** / 0.305 ns
   * - setup, func, slow / typical / fast
     - +0.059 / +0.551 / +0.818 ns
     - **-0.181** / +0.607 / +0.838 ns
   * - setup, shift, slow / fast
     - +11.533 / +10.582 ns
     - +11.736 / +10.651 ns
   * - hold, func and shift, slow / typical / fast
     - +0.054 / +0.056 / +0.043 ns
     - +0.107 / +0.088 / +0.050 ns
   * - global-routing overflow, three sessions
     - 18, 7, 14
     - 8, 7, 8
   * - cells, area, utilization
     - 57,339, 846,049 um2, 54.1%
     - 57,321, 845,637 um2, 54.1%
   * - spares, north / middle / south
     - 1.07% / 1.74% / 1.44%
     - 1.07% / 1.72% / 1.48%
   * - static IR drop, VDD / VSS
     - 0.36% / 0.41%
     - 0.38% / 0.46%
   * - mutants, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - power at the workload
     - 44.7 mW
     - 45.4 mW

Latency is 28 cycles on RTL and on the final netlist, and the die stays 1,904 x 3,040 um (5,788,160 um2).

Early runs on the ECO levels
----------------------------

CI now synthesizes each ECO level's patched copy and runs ``signoff run --early`` on its netlist (design review B4).
On a synthesized netlist the two ``llrf_data`` exceptions of the west edge match no path, because their only paths
end on the chain heads' scan inputs, which the placement's stitching joins, so the early run's ``exceptions`` item
``paths`` fails. The early run's own note says that it leaves exception matching unjudged on unstitched chains, so
these are listed as pending rows that start with 'tool:' for both ECO levels. The whole run judges them on each ECO's
stitched database, and CI's early runs on the placed base and derivative match them.

Release 1.7
-----------

Run 40 is ``make signoff THREADS=15`` in a clean clone of ``b8d64cd`` with an empty ``build/``, started at 14:16
beside development work (runs 39 and 41). The base built at 10 threads and the derivative at 8 side by side; the
base's GDS came at 15:50, ECO 1's at 15:58, ECO 2's at 16:06 and the derivative's at 16:12. The checksum step
then gave::

   build/flow/final.odb: OK
   build/flow/final.gds: OK
   build/eco1/final.odb: OK
   build/eco1/final.gds: OK

The derivative's ``final.odb`` (``e2303b51``) and ``final.gds`` equal run 38's, and ECO 2's (``84c161a2``) equal run
39's, so the development runs' figures stand for them. Their full checksums are now in
``runs/release_1_7_t16.sha256`` and ``runs/release_1_7_eco2.sha256``, which the checksum step of ``make signoff``
and ``make check-base`` compare from now on (design review B3).

The four levels' sign-off and own checks ran side by side, at 3 threads each for the base and the ECOs and 6 for
the derivative, from 16:12 to 17:33, and ``make signoff`` then exited with status 2 because the derivative failed
(3 h 18 min in all). The last lines::

   VERDICT tfb_chip: SIGNOFF OPEN; 9 of 9 steps passed
   VERDICT tfb_chip_eco1: SIGNOFF OPEN; 11 of 11 steps passed
   VERDICT tfb_chip_eco2: SIGNOFF OPEN; 11 of 11 steps passed
   VERDICT tfb_chip_t16: SIGNOFF FAIL; 8 of 10 steps passed, failed: signoff clock_targets
   failed levels: tfb_chip_t16

The sign-off lines of the levels::

   SIGNOFF OPEN tfb_chip (not signed off): 26 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN tfb_chip_eco1 (not signed off): 27 passed; open: mutants, routing; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN tfb_chip_eco2 (not signed off): 27 passed; open: mutants, routing; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF FAIL tfb_chip_t16 (not signed off): 26 passed; failed: slack; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

ECO 2's sign-off figures equal run 39's: setup at slow +0.085 ns, hold at fast +0.042 ns, ``core_clk`` skew 0.508 ns
and insertion 3.404 ns at slow, 81 nets rerouted and no cell added, removed, moved or resized; the stricter antenna
deck found 24 markers on its GDS, worst ratio 200, none over 220. Latency is 28 cycles on RTL and on the final
netlist at every level.

In the same clone, ``make t16-handoff``, ``t16-board-docs``, ``t16-handoff-check``, ``t16-image``, ``eco2-handoff``,
``eco2-board-docs``, ``eco2-handoff-check`` and ``eco2-image`` then ran from 17:33 to 17:44, each with exit status 0
and both checks ending ``BOARD DOCS PASS``. The derivative's tables in ``doc/t16/`` and ``doc/t16.png``, and ECO 2's
tables in ``doc/eco2/`` and ``doc/eco2.png`` (its nets over the spare groups), are from run 40. ECO 2's hand-off
views are in ``build/handoff_eco2/``.

CI (``.ci/run``) on a clean clone of ``8f6e288`` with no ``HOME``, beside run 40's last checks, passed 26 of 26 steps
in 806 s, with the four early runs at SIGNOFF PARTIAL (design review B4). On a clean clone of ``13737b6``, the
release's documents, with nothing else running, it passed 26 of 26 in 810 s.

What was not run or not met
---------------------------

* The derivative fails: its clock misses skew and insertion at slow, and sign-off's setup at slow misses by 0.181 ns.
  The two clock fixes of run 41 ran in development only, on run 38's databases, were judged on the trim stage's
  own figures and are not in the flow. The setup miss was not traced.
* The derivative's global routing still overflows (8 in its last session), and the base's by 2. Detailed routing
  ends with no violation at every level.
* The lock check is N/A in the release clone, which has no locked folder beside it; the working folder's runs compare
  the lock.
* ``make check-base`` was not run after it took in ECO 2 and the derivative, so their checksums have been written
  but not yet compared by a later build.
* Mutants: 25 of 30 at the base, ECO 1 and ECO 2 (the draw put none in ECO 2's logic), 26 of 30 at the derivative.
* The early runs on the ECO netlists leave the ``llrf_data`` exceptions to the whole run ('tool:' rows).
* ``ID`` 0x7FB1 and 0x7FB3 differ in bit 1 only, so a board link stuck low on that bit makes an ECO 2 part read as
  ECO 1, which the link check cannot see.
* ECO 2's stage and ECO 1's share their queries in ``eco/eco_lib.tcl``, but each still opens its session with the
  same dozen lines.
