Runs 49 and 50: kicks read late in the turn delay, leaner receiver and tie cells, release 1.9
=======================================================================================

Three function faults of the turn delay sat in RTL that every level shares, and release 1.8's repair had cost the
layout its utilization at every level and its setup and clock skew at the derivative. This record gives the cause
of the faults, the repair and its tests, the two changes that give the area back, and the new layout of all four
levels.

Cause
-----

A slot's delay word was replaced ``WRITE_SAMPLES`` (7 samples) after the slot's crossing, whether or not the kicker
had read the word that it replaced. With ``OFFSET_TURNS = 1`` a read that came on that sample or later lost its kick:

* A harmonic change at other harmonics than the two documented ones: at 96 to 128 at 16 samples, new slots 126 and
  127 read old slots 94 and 95 on the sample on which the slots' words of the last old turn landed, since the first
  new slot that continues an old slot can lie up to a bucket after it. 200 to 150 lost one kick at 15 samples and two
  at 16.
* Release 1.8's repeated old read took the word of the previous kicker read whenever the address matched, so at
  harmonic 1, where every read has the same address, the change turn's old read took the word of the turn before:
  one kick lost at every change.
* Between 16 and 17 samples, the reads that fell 7 samples after their crossing missed in steady state (60 of 662
  at 16.07 samples, 493 of 662 at 16.71, harmonic 32 at about 4 samples a bucket), and with ``OFFSET_TURNS = 0`` the
  others did.

Repair
------

* The turn delay (``rtl/tfb_turn_delay.v``) holds each landed kick in a write buffer of two entries and writes it to
  the SRAM when the second kick after it lands, in the cycle that the write took before, so the SRAM's bandwidth is
  unchanged. A kicker read compares its address, tag and epoch with both entries one cycle after it is issued, when
  the buffer still holds what it held as the SRAM took the read, and takes a matching entry, or else the SRAM's word.
  The word that a kick replaces therefore stays readable for two more crossings. The repeated old read is gone. A
  command read returns the newest word of its address, from the buffer where one waits, and a command write drops a
  waiting kick of its address.
* The specification (sections Turn delay, Kicker, Blanking), the interface (SRAM targets, meeting table) and the
  integration notes state that ``OFFSET_TURNS = 1`` serves every offset below ``(D + WRITE_SAMPLES) * inc`` at every
  bucket phase, and that a change of either case at any harmonic gives every new slot the kick of the old slot that
  it continues.
* The model keeps the two entries in the same way and reads them first.

Area
----

Release 1.8's four waiting LLRF words, each with a divider of its own, had raised core utilization at every level
above the floorplan check's 52% within 3 points (55.6% at the base, 55.8% at the derivative). Two changes give the
area back, and the turn delay's buffer takes about 5,300 um2 of it again:

* The LLRF receiver keeps its four waiting words and shares two dividers between them, one for the first and third
  and one for the second and fourth of every four words. Each starts eight samples before its word is handed on and
  starts from the remainder 4 mod d after the division's first four steps, whose quotient bits drop out anyway, so it
  finishes in the hand-over cycle, and no slot keeps a quotient or remainder of its own. The receiver synthesizes to
  33,223 um2 in the chip (44,724 um2 before), and a simulation of the old and new receiver side by side over 2.2
  million cycles of random word streams, cut words and datapath resets gave the same five outputs in every cycle.
  At ``LLRF_DELAY = 10``, a setting that the chip does not use, the old receiver handed over one quotient step short
  and the new one is right.
* The floorplan stage gives every tied pin a tie cell of its own, so the 3,456 reset pins of the registers without a
  reset (the kit has no flop without a reset pin) had as many ``sg13g2_tiehi``. The placement stage now merges the
  tie cells of flop pins after global placement, up to eight pins of one name (the SDC's fanout limit) within 80 um,
  and keeps one tie cell a group at its centre (``flow/place.tcl``, section FLOP TIE CELLS). SRAM pin ties and the
  scan pins stay as they were. On release 1.8's base placement this took 3,458 flop ties to 652 and utilization at
  the clock tree from 54.12% to 53.25%, with setup at placement 18 ps better.

Tests
-----

Each of these fails on the RTL or model of release 1.8 and passes on release 1.9's.

.. list-table::
   :header-rows: 1

   * - test
     - release 1.8
     - release 1.9
   * - model, ``test_change_kicks_other_harmonics`` (96 to 128 at 16 samples, 200 to 150 at 14, 15 and 16)
     - kicks lost at 2 and 4 samples after the change (96 to 128), 1 at 15 and 2 at 16 samples (200 to 150), ``TAG_MISS``
     - every kick, no ``TAG_MISS``
   * - model, ``test_change_kicks_harmonic_1`` (1 to 1 at 11 to 16 samples)
     - one kick lost at each offset
     - every kick
   * - model, ``test_change_kicks_random_harmonics`` (24 changes of both cases, seed 47, 1 to 17 samples)
     - 2 of 24 changes lose kicks (54 to 151 at 16.765 samples, 237 to 195 at 16)
     - every kick in all 24
   * - model, ``test_offset_turns_1_between_16_and_17_samples`` (harmonic 32, four increments near 4 samples a bucket, 16.07 to 16.95 samples)
     - 36 to 640 of 640 reads lost in each of the 20 cases
     - every kick
   * - bench, ``+test=harmonic`` (also ``+test=delay_changes``): 21 changes, among them 96 to 128 and back at 16 samples, 200 to 150 at 15 and 16, 1 to 1 at 11 to 16 and eight random changes of both cases
     - 13 of 21 fail: 96 to 128 at 16 samples 2 of 172 kicks missing (new slots 126 and 127), 128 to 96 2, 200 to 150 1 at 15 and 2 at 16 samples, 1 to 1 one at every offset, three of the random changes (37 to 163 at 16.148 samples 3 missing, 149 to 110 at 16.996 samples 28), ``TAG_MISS`` each time
     - all 21 pass, no ``TAG_MISS``
   * - bench, ``+test=offset`` (also ``+test=delay_band``): five cases at ``OFFSET_TURNS = 1`` from 16.07 to 16.996 samples and two at 0 at 17.0 and 17.5
     - the five at ``OFFSET_TURNS = 1`` fail (92 of 96 kicks missing at 16.07 samples, 64 of 64 at 16.5 and 16.996); in each the missing reads are those on or after the landing sample
     - all seven pass
   * - readback case: command reads of the two kicks that wait in the buffer once the increment is zero
     - (the case is new with the buffer)
     - passes; with the lookup's newer-entry compare stuck at 0 (control mutant 97) the case fails

The bench tests were written from the specification without the RTL, and judge every kicker crossing that the
specification's formulas give, sample by sample. They add 31% to the harmonic run's wall time and 36% to the offset
run's (median of five runs on a loaded machine). They ran on the RTL of the base; at the derivative and the ECOs
sign-off's bench runs them with the levels' patches. The model checks and the release 1.8 figures
come from the model of release 1.8 (``git show b596600:model/tfb_model.py``) with the new checks, and from bench runs
on release 1.8's RTL. The model checks at OFFSET_TURNS 0 with random harmonics above 17 samples (16 changes) lose no
kick in either model. In four of them the kicker skips one old slot at the change (a gap of about two buckets),
identically in both models: an old slot that the map continues in no new slot gets no kicker crossing.

Layout
------

Run 49 was development: the model and bench checks above, the receiver's equivalence run, and the tie merge tried on
release 1.8's base placement. Run 50 built the base and the derivative from synthesis in one ``build/`` with each
stage rerun when its inputs' content changed (the stage folders of run 48 were there, and every stage from
synthesis on had new inputs), made ECO 1 and ECO 2 again on the new base, and signed off every level. ECO 1's stage
first stopped, because the ``CTRL`` write enable's gate now reads a buffer copy of ``bus_write_data[0]``
(``ECO: no gate in the D cone of u_core/u_regs/ctrl_out_enable reads u_core/bus_write_data[0]``); it now looks
through the net's buffer copies.

.. list-table::
   :header-rows: 1

   * - figure (run 50 unless stated)
     - ``tfb_chip``
     - ``tfb_chip_t16``
   * - utilization, floorplan check on the final database
     - 54.5% (release 1.8: 55.6%)
     - 55.3% (release 1.8: 55.8%)
   * - utilization at the clock tree
     - 53.07%
     - 53.16%
   * - global-routing overflow, three passes
     - 5, 5, 2
     - 56, 54, 50
   * - setup at slow, flow's last round / sign-off
     - -0.082 / -0.100 ns (resampler ``resample_value``)
     - -0.16 ns / -0.159 ns (resampler ``second_high[21]``, 3 endpoints)
   * - setup at typical and fast, sign-off
     - +0.608 / +0.842 ns
     - +0.538 / +0.794 ns
   * - hold at slow, typical and fast, sign-off
     - +0.109 / +0.081 / +0.050 ns
     - +0.095 / +0.074 / +0.050 ns
   * - ``core_clk`` skew and insertion at slow, own check
     - 0.463 ns, 3.462 ns
     - 0.584 ns, 3.390 ns (release 1.8: 0.869 ns)
   * - power at the workload, typical
     - 42.8 mW
     - 47.9 mW
   * - static IR drop, VDD / VSS
     - 0.49% / 0.40%
     - 0.40% / 0.48%

The base misses setup at slow by 0.100 ns on 15 endpoints, the resampler's ``resample_value`` registers behind
``pair_sum``. The path is a carry chain of about 6.5 ns at slow, launched 0.19 ns after its capture clock:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.09977 ns (at least 0), u_core/u_resampler/pair_sum[0]$_DFF_P_/Q to
       u_core/u_resampler/resample_value[0]$_SDFF_PN1_/D; 15 of 9587 endpoints miss, by 1.039 ns in all
   ECO late capture: u_core/u_resampler/resample_value[10]$_SDFF_PN1_ left (slack -0.097 ns, launch 0.499, hold 0.350)

The close round's late capture asks the paths that a delayed register launches to keep 0.7 ns and left these, whose
launched paths keep 0.34 to 0.60 ns, although 0.2 ns more clock would have kept them positive. That bound is the next
thing to change; this layout is the base's first at release 1.9, and it was not tried again this session.

The derivative misses setup at slow by 0.159 ns on 3 endpoints, the resampler's ``second_high`` registers behind
``early_second``. Its repair, hold and close rounds took the flow's worst from -0.42 to -0.16 ns, and late capture
stopped at the clock reach that its falling-edge window needs. Its clock trim found a window of 2.422 to 2.602 ns
(21 ps in release 1.8) and left one falling-edge register 35 ps before it, so the ``core_clk`` skew at slow is
0.584 ns and meets 0.6 ns again. Its utilization is 55.3% against the floorplan check's 55%: its core is 13% larger
than the base's, so the same savings give fewer points. Sharing the SRAM pins' tie cells, up to eight same-level
pins within 12 um a cell, was measured on the base's placement at 851 fewer cells, about 0.26 points, and not
applied, because the SRAM tie anchoring must change and the crowded pin edges be routed first. Its write data net
``u_core/u_turn_delay/sram_write_data[4]`` breaks the antenna rule at a hold buffer (469.9 against 200): the trim
stage's antenna pass runs only at levels without the falling-edge trim. Global routing overflowed by 50 (release
1.8: 19), and detailed routing ended clean.

The own DC current check fails at the base, both ECOs and the derivative on one VSS Metal1 node pair each (near
(399.9, 1739.0) um at the base, 42 uA against 40 uA), for a width of 0.04 um that the check derives from the grid's
resistor network. One end of the pair lies in a cell's VSS pin below the 0.44 um rail, so the pair joins a pin to
the rail, and the check judges it as rail; it needs to class such a pair as a pin. The check was not changed.

ECO 1 joins eight spares (the reset leaf had room, so no spare buffer), and its frozen check passed. Its bit 15
load select joins the DAC hold net ``u_core/u_out_interp/net21204``, a buffer copy that repair had already filled
to 8 loads, so sign-off's fanout item fails at one pin (9 against 8) at ECO 1 and ECO 2. The stage should join a
copy of the hold net with room; that was found after both ECOs were built.

Mutants
-------

The base's draw catches 25 of 30 (83.3% against 85%), with the same survivors in the whole run and in a run with
the new bench (``--only bench,coverage,mutants,gatesim``): the map and history SRAM wrappers' read enable stuck at 1
on writes (12, 14), the ADC capture word never reset (19), the SPI stage lock's stream compare stuck at 0 (30) and
the new receiver's divider clock gate enable stuck at 1 (27). Mutant 27 replaced a mutant that release 1.8's bench
caught, and it is equivalent by reasoning, not proved: the gate only keeps the divider's registers from clocking
while it is idle, every start reloads the remainder, and the quotient is read in the cycle after the last step,
before the first extra shift. The control draw catches 16 of 20 (the readback case now catches 97; 110, a command
write that does not drop a waiting kick, survives, and no test writes a delay word while its kick waits).

Closing
-------

Verdicts of run 50, each level's whole run through ``scripts/run_signoff.sh``:

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - own checks
   * - ``tfb_chip``
     - SIGNOFF FAIL on slack and mutants, whose rows were added after the run; a run of both with the rows reads
       PARTIAL with both open
     - 7 of 9 steps: the sign-off and the DC current check fail
   * - ``tfb_chip_eco1``
     - SIGNOFF FAIL on mutants, antenna and electrical (fanout), whose rows were added during the run; slack open
     - 8 of 11 steps: the sign-off, the DC current check and the stricter antenna deck fail (46 markers, 30 of
       them over 220, worst ratio 284; release 1.8's ECO 1 had 24, none over 220)
   * - ``tfb_chip_eco2``
     - the same as ECO 1
     - the same as ECO 1
   * - ``tfb_chip_t16``
     - SIGNOFF FAIL on mutants and antenna, whose rows were added during the run; slack open
     - 6 of 10 steps: the sign-off, the DC current check, the floorplan check (utilization 55.3%) and the stricter
       antenna deck (20 markers, 12 over 220, worst ratio 474; release 1.8: 30, none over 220) fail

* The turn delay's faults are mended at every level, with model checks and bench tests that fail on release 1.8
  and pass, and the derivative's bench runs them at 16 taps in sign-off.
* Utilization meets the floorplan check at the base and both ECOs (54.5%) and misses at the derivative (55.3%).
  The derivative's clock skew meets 0.6 ns again (0.584 ns).
* Setup misses at slow at the base (-0.100 ns) and the derivative (-0.159 ns), both on resampler registers, the
  base's in its first layout at release 1.9 and the derivative's in its second since the LLRF repair.
* Mutants catch 25 of 30 at every level against 85%, one of the survivors being equivalent by reasoning.
* ECO 1's stage joins a full hold net buffer and a far reset leaf; both ECOs fail sign-off's fanout and antenna items
  on those two joins.
* The databases were built in one ``build/`` and not again from an empty one in a clean clone; ``make signoff`` and
  ``make check-base`` were not run as a whole.

