# Koklass-TFB

Koklass-TFB is the bunch-by-bunch transverse feedback processor of a rapid-cycling synchrotron damper, built as one
IHP SG13G2 chip (`tfb_chip`) with a 73-pad ring. It samples the beam position pickup at 68.75 MSPS, follows every
bucket as the buckets slide against the ADC clock during the ramp, resamples each bucket with an 8-tap polyphase
filter, filters each bunch over its last 12 turns, holds the kick until the bunch reaches the kicker and drives a
16-bit DAC at 68.75 MSPS. The core runs at 137.5 MHz with eight SRAM macros. The specification, interface, design
review and integration notes are in `doc/`.

<img src="doc/final.png" alt="routed chip" width="260">

The routed chip (`make image`): the eight SRAMs in two tiers, the placed cells and the clock routing. The family has
four levels, each built to GDS from this repository:

| level | what it is | sources |
|---|---|---|
| `tfb_chip` | the released chip, release 2.1's database | `rtl/` |
| `tfb_chip_eco1` | metal-only change of it: `CTRL[4]` sends DAC words in offset binary | `eco/rtl.patch` on a copy |
| `tfb_chip_eco2` | metal-only change of ECO 1: the blank lifts at the 15th turn start, `ID` 0x7FB3 | `eco/eco2_rtl.patch` after ECO 1's |
| `tfb_chip_t16` | the derivative at 16 turn taps with nine SRAMs, on a 1,904 x 3,040 um die | `t16/rtl.patch` after ECO 1's |

## Verdicts

Release 2.1 is run 52 (commits `7eec23f` to the README's, runs record 28). The RTL is release 1.9's. The north and
south core rings, on TopMetal2, now stand 5.0 um apart instead of 4.0 um, the space that the kit's recommended rule
TM2.bR asks beside a TopMetal2 line wider than 5 um over a run of more than 50 um; the west and east rings on
TopMetal1 keep 4.0 um. Nothing inside the core moved. A new own check, `scripts/check_tm2_space.py`, runs that rule
on every level's GDS, since sign-off's DRC leaves the kit's recommended rules out. Run 52 built the base, ECO 1 and ECO 2
from an empty `build/` in this checkout, and `runs/release_2_1*.sha256` hold their databases. Only SIGNOFF PASS signs a level
off, and no level has it.

| level | verdict of run 52 | open rows in `signoff/pending` | own checks |
|---|---|---|---|
| `tfb_chip` | SIGNOFF OPEN, 27 checks passed | mutants (**83.3%**), routing ('tool:') | 10 of 10 steps |
| `tfb_chip_eco1` | **SIGNOFF FAIL**: 17 passed, the 12 checks that read the sources failed on missing files; DRC, LVS, antenna, frozen and timing passed. Run again on their own: design, bench, coverage, rtl, macros, power, ir passed, mutants open; gatesim, size, equiv failed on the missing ECO synthesis (`make eco-synth`) | routing ('tool:'), mutants | 6 steps passed, 3 failed on the missing sources, strict antenna and TopMetal2 space not finished (the TopMetal2 space check passed when run by hand) |
| `tfb_chip_eco2` | **not finished**: its whole run, started before the sources were copied, was still in DRC | routing ('tool:'), mutants | not finished (the TopMetal2 space check passed when run by hand) |
| `tfb_chip_t16` | **not run**: run 52's derivative was in its trim stage, before GDS | routing ('tool:'), mutants | not run |

ECO 1's and ECO 2's whole sign-off runs of run 52 were started by hand on the built databases before their patched
sources had been copied into `build/eco1/src` and `build/eco2/src` (`make signoff` copies them first), so every check
that reads the sources failed at ECO 1 with missing files; its layout checks (DRC, LVS, antenna, frozen, timing,
electrical) ran whole and passed. The source checks ran again on their own (`signoff run --only`) at ECO 1, where
the three that read its synthesized netlist failed because `make eco-synth` had not run either; ECO 2's whole run
and its rerun had not finished when this release was recorded. The derivative was not built to GDS in
time. Release 2.0's verdicts (runs record 27) were on the 4.0 um ring; the RTL, benches and core layout are the same,
but no ECO or derivative verdict of run 52 stands (runs record 28).

Each level is signed off on its own, and a row of one level does not reopen another.

## Targets

Figures of run 52 for the base and the ECOs, where they equal run 51's but for the ring's own row. The derivative's
column is run 51's, on the release 2.0 grid with its 4.0 um TopMetal2 ring space, since run 52's derivative was not
signed off. Bold marks a miss.

| target | limit | `tfb_chip` | `tfb_chip_eco1` | `tfb_chip_eco2` | `tfb_chip_t16` |
|---|---|---|---|---|---|
| throughput, cycles a 256-bucket turn | 1,024 | 1,024 | 1,024 | 1,024 | 1,024 |
| latency, west pads to east pads | 36 cycles | 28 on RTL and final netlist | 28 and 28 | 28 and 28 | 28 and 28 |
| blank lifts at turn start | `FIR_TAPS + 3` (design review B1) | **13th** (V1) | **13th** (V1) | 15th | 19th |
| setup, func, slow / typical / fast | met | +0.008 / +0.608 / +0.842 ns | +0.008 / +0.608 / +0.841 ns | +0.008 / +0.608 / +0.842 ns | +0.102 / +0.611 / +0.828 ns |
| setup, shift, slow / fast | met | +11.531 / +10.583 ns | +11.531 / +10.583 ns | +11.531 / +10.583 ns | +11.463 / +10.525 ns |
| hold, func, slow / typical / fast | met | +0.109 / +0.081 / +0.050 ns | +0.109 / +0.081 / +0.050 ns | +0.109 / +0.081 / +0.050 ns | +0.058 / +0.070 / +0.049 ns |
| `core_clk` skew, slow / fast | 0.6 ns | 0.463 / 0.285 ns | 0.463 / 0.285 ns | 0.463 / 0.285 ns | 0.576 / 0.275 ns |
| `core_clk` insertion from the pad, slow / fast | 3.5 ns | 3.462 / 1.709 ns | 3.462 / 1.709 ns | 3.462 / 1.709 ns | 3.378 / 1.645 ns |
| metal-only change: cells added, removed, moved, resized | 0 each |  | 0, 0, 0, 0 (frozen check PASS); 77 nets rerouted, 27 touched by the stage | 0, 0, 0, 0 (frozen check PASS); 69 nets rerouted, 21 touched by the stage |  |
| spares joined, as the floorplan check lists them | exactly those |  | 9 | 16: ECO 1's 9 and 7 more |  |
| `final.odb` and `final.gds` | recorded | run 51's | run 51's | run 51's | run 51's |
| global-routing overflow before detailed routing | 0 | **2** | **2**, the base's | **2**, the base's | **54** (53, 51, 54 in the three passes) |
| core utilization | 52% (+/- 3 points in the floorplan check) | 54.5% | 54.5%, the base's | 54.5%, the base's | 54.7% |
| die area | 5,374,720 um2; the derivative 5,788,160 um2 | 5,374,720 um2 | 5,374,720 um2 | 5,374,720 um2 | 5,788,160 um2, 1,904 x 3,040 um |
| static IR drop, VDD / VSS | 3% | 0.49% / 0.40% | 0.49% / 0.40% | 0.50% / 0.41% | 0.41% / 0.44% |
| DC current, own check | LEF limits | PASS | PASS | PASS | PASS |
| DRC, LVS, antenna | clean | clean | clean | clean | clean |
| stricter antenna deck (own check), ratio | 220 | (not run at the base) | 16 markers, worst 202, none over 220 | 16 markers, worst 202, none over 220 | 46 markers, worst 203, none over 220 |
| TopMetal2 space beside wide lines, kit's TM2.bR (own check: kit's deck and unshielded) | 5.0 um | PASS, 0 markers | PASS, 0 markers | PASS, 0 markers | not run on run 52's GDS; run 51's had the 4.0 um rings |
| mutants caught, all / control | 85% | **25 of 30** / 16 of 20 | **25 of 30** / 16 of 20 | **25 of 30** / 15 of 20 | **25 of 30** / 16 of 20 |
| coverage, lines / branches | 90% | 97.7% / 96.7% | 97.7% / 96.7% | 97.7% / 96.7% | 99.5% / 98.7% |
| power at the workload, typical |  | 42.8 mW | 42.8 mW | 43.4 mW | 47.8 mW |
| CI, `make test` on a clean clone with no `HOME` | 20 minutes | 28 steps. Not run whole this release: a run on a clean clone of `87bcc6e` passed its first six steps, the TopMetal2 space self-test among them (55 s), and was stopped to give the cores to sign-off. Release 2.0: 27 of 27 in 989 s (`5fe3c27`) and **1,580 s** under load (`faae378`) | | | |

## Open items

From run 52 unless stated. Each is a row of `signoff/pending`, an own check or a listed finding.

- The kit's recommended rule TM2.bR: release 2.0's north and south TopMetal2 rings stood 4.0 um apart at every
  level, under the rule's 5.0 um. A run of the kit's deck with its recommended rules reported it at ECO 1 and ECO 2
  only, as `tfb_chip_eco1:drc:rule/TM2.bR` and `tfb_chip_eco2:drc:rule/TM2.bR`, two markers each at (883.92, 354.44)
  and (883.92, 2684.68) um; the deck's shielded separation check passes the same pair on the grid's TopMetal2 alone.
  Run 52's rings stand 5.0 um apart, and the own TopMetal2 space check finds no marker at the base, ECO 1 and ECO 2. Why the
  kit's deck reported the pair on the ECOs' GDS and not on the base's was not analysed (runs record 28).
- The derivative's database of run 52 (ring 5.0 um) did not reach GDS, so `runs/` holds no checksum of it and
  `make check-base` fails at its last step until one is recorded; its figures in the table above are run 51's.
- ECO 1's and ECO 2's sign-off of run 52 is unfinished (section Verdicts), and `runs/signoff.csv` holds ECO 1's
  figures of its failed whole run, which lack those that the source checks give.

- Mutants: every level's draw catches 25 of 30 (83.3% against 85%). Mutant 27 (the LLRF divider's clock gate
  enable stuck at 1) was taken in release 1.9 as equivalent by reasoning, but sign-off's own proof finds an output
  difference from its first frame (`mutants/proofs/proof27.log` in the sign-off folder), which was not analysed
  further, so no test or proof answers it. Mutants 12 and 14 (the map and history SRAM
  wrappers' read enable stuck at 1 on writes) turn the macro's write into a write-through, which changes its output
  only on write cycles; 19 (the ADC capture word never reset) and 30 (the SPI stage lock's stream compare stuck at 0)
  survive the bench as well. No test was added for them this release. Control mutant 110 survives: no test writes a
  delay word while its kick waits in the buffer.
- Sign-off's `routing` check counts the bond pads' TopMetal2 pins as routing above Metal5 at every level ('tool:'
  rows); the floorplan check finds no routed net above Metal5.
- `signoff run --early` on the ECO levels' synthesized netlists fails the two `llrf_data` exceptions, whose paths end
  on unstitched scan inputs ('tool:' rows for the early run); the whole run judges them.
- The base's setup at slow is met by 8 ps, on the resampler's `resample_value` registers behind a ripple carry chain
  of about 6.5 ns; each of the 15 registers takes its clock through a late-capture buffer.
- Global routing overflows before detailed routing at the base (2) and the derivative (54); detailed routing ends
  clean at both.
- Early launch's guard against the earliest register is read before the move, so a tree level longer than 0.15 ns
  can take a register before the earliest: in run 51 it left the derivative's `g_history[1].command_read_done` at
  2.279 ns and the `core_clk` skew at 0.679 ns, which the derivative's trim stage then mended. The rule itself was
  left as it is, since changing it would lay out every level again.
- The bench's turn delay tests give every bunch the same kick, so a word of another pass or old slot whose tag and
  epoch match would pass; their band test covers increments up to 2^18 above 2^30 and clears `TAG_MISS` between
  phases; one seed draws the random changes. The model checks count lost kicks over more cases, and the model-driven
  cases, which compare every DAC slot, read no word late.
- A harmonic change keeps every kick only with the LLRF's new increment on the sample after the change's turn start
  (specification, section Harmonic change and the map). At a change whose map continues an old slot in no new slot,
  that slot's bunch gets no kick in the change pass, as the specification's section Kicker says.
- `ID` is 0x7FB1 at the base and ECO 1 as in releases 1.3 and 1.4, so software cannot tell a repaired part from an
  earlier one, and 0x7FB1 and 0x7FB3 differ in bit 1 only.
- `tfb_chip` and `tfb_chip_eco1` keep their blank count of `FIR_TAPS + 1`, so the blank can lift up to two turns
  early for part of the kicks (specification, section Blanking; design review V1 and B1).
- The ECOs' `CTRL[4]` register is on no scan chain (design review R3).
- Run 52's databases were built from an empty `build/` in this checkout, each make target at its release thread
  count, but not through `make check-base` or `make signoff` as a whole; each level's sign-off ran through
  `scripts/run_signoff.sh`.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the project's sign-off; only its verdict
SIGNOFF PASS signs a level off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator 5,
Icarus Verilog 13, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The congestion picture is reduced with
ImageMagick (`magick`); no test needs it. Where `signoff` cannot judge an item, a pending row that starts with
'tool:' says so and names the project's check that stands in.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI set (`.ci/run`): model checks, the four-state check, sign-off's function checks at the base and the derivative, ECO 1's and ECO 2's patched benches, the flow of the base and the derivative through global placement with `signoff run --early`, the ECO netlists' synthesis with `--early`, the floorplan checks and their bad copies |
| `make signoff` | every level to GDS at its own thread count, the checksums under `runs/`, then each level's whole sign-off and own checks side by side (`scripts/run_signoff.sh`), one verdict line a level |
| `make check-base` | the four levels rebuilt and compared with release 2.1's checksums (`runs/release_2_1*.sha256`) |
| `make synth` ... `make gds` | the flow stages of a level in `build/flow` (`FLOW_DIR`, `LEVEL`), each rerun when its inputs' content changes |
| `make eco-sources`, `eco-synth`, `eco1`, `eco1-gds` | ECO 1 in `build/eco1` |
| `make eco2-sources`, `eco2-synth`, `eco2`, `eco2-gds`, `build/eco2/reports/eco2_paths.rpt` | ECO 2 in `build/eco2`, and the changed gates' registers at slow and fast before and after |
| `make t16-sources`, `t16-synth` ... `t16-gds` | the derivative in `build/t16` |
| `make handoff`, `board-docs`, `handoff-check`, `image` | hand-off views per level (`build/handoff*`), board tables in `doc/`, `doc/eco1/`, `doc/eco2/`, `doc/t16/` and their check, pictures; `t16-*` and `eco2-*` targets for one level |

`build/` holds every generated file and may be a link to a cache folder. `THREADS` reaches synthesis, sign-off and
the own checks; each physical stage keeps its own thread count and runs in a fixed environment
(`scripts/stage_env.sh`), since its result depends on both (runs records 20 and 22).

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, board tables by level, pictures |
| `rtl/`, `model/`, `tb/` | the Verilog, the bit-accurate model, the testbenches |
| `tests/cases/` | bench cases written by `tests/cases/generate.py` from the model (`eco2/`, `t16/` for those levels) and the scripts that spoil databases for the checks' bad copies |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | ORFS synthesis settings and the team's stages after it, per-level settings in `flow/levels/` |
| `eco/`, `t16/` | the ECO levels' patches, stages and rules, and the derivative's |
| `scripts/` | the own checks, generators and runners |
| `signoff/` | configuration of the four levels, the locked limits and the pending rows |
| `runs/` | the runs table (`runs/runs.rst`), a record of each run that decided something, release 2.1's checksums; `runs/superseded/` holds those of releases 1.3 to 1.7, which `make check-base` compares at commit `c007b2d`, release 1.8's, which it compares at commit `b596600`, release 1.9's, which it compares at commit `564e626`, and release 2.0's, which it compares at commit `bd51f67` |
