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

Release 2.1 moved the north and south core rings, on TopMetal2, to 5.0 um apart, the space that the kit's
recommended rule TM2.bR asks beside a TopMetal2 line wider than 5 um over a run of more than 50 um; the west and
east rings on TopMetal1 keep 4.0 um, and nothing inside the core moved. The RTL is release 1.9's. An own check,
`scripts/check_tm2_space.py`, runs that rule on every level's GDS, since sign-off's DRC leaves the kit's
recommended rules out. Runs 52 and 53 laid the release out (runs records 28 and 29), and run 54 (runs record 30)
built all four levels again from an empty `build/` on a new machine: every `final.odb` and `final.gds` matched
`runs/release_2_1*.sha256`, and each level's whole sign-off and own checks ran on that database. Only SIGNOFF PASS
signs a level off, and no level has it.

| level | verdict of run 54 | open rows in `signoff/pending` | own checks |
|---|---|---|---|
| `tfb_chip` | SIGNOFF OPEN, 27 checks passed | mutants (**83.3%**), routing ('tool:') | 10 of 10 steps |
| `tfb_chip_eco1` | SIGNOFF OPEN, 28 checks passed | mutants (**83.3%**), routing ('tool:') | 12 of 12 steps |
| `tfb_chip_eco2` | SIGNOFF OPEN, 28 checks passed | mutants (**83.3%**), routing ('tool:') | 12 of 12 steps |
| `tfb_chip_t16` | SIGNOFF OPEN, 27 checks passed | mutants (**83.3%**), routing ('tool:') | 11 of 11 steps |

These runs used the build commands and the level runs of `make signoff`, each level's sign-off starting as its
build ended. A whole `make THREADS=15 signoff` on a clean clone of `d10fd00` with an empty `build/`, started
beside them at 03:29, built every level equal to the eight checksums by 05:45, and its four level runs had not
finished when this was written (runs record 30). `make check-base` passes against the four
checksum files, and `handoff-check` passes at every level.

Each level is signed off on its own, and a row of one level does not reopen another.

## Targets

Figures of run 54, from sign-off's reports and the own checks. Bold marks a miss.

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
| metal-only change: cells added, removed, moved, resized | 0 each |  | 0, 0, 0, 0 (frozen check PASS) | 0, 0, 0, 0 (frozen check PASS) |  |
| spares joined, as the floorplan check lists them | exactly those |  | 9 | 16: ECO 1's 9 and 7 more |  |
| `final.odb` and `final.gds` | recorded | match `runs/release_2_1.sha256` | match `runs/release_2_1_eco1.sha256` | match `runs/release_2_1_eco2.sha256` | match `runs/release_2_1_t16.sha256` |
| global-routing overflow before detailed routing | 0 | **2** (5, 5, 2 in the three passes) | **2**, the base's | **2**, the base's | **54** (53, 51, 54) |
| core utilization | 52% (+/- 3 points in the floorplan check) | 54.5% | 54.5%, the base's | 54.5%, the base's | 54.7% |
| die area | 5,374,720 um2; the derivative 5,788,160 um2 | 5,374,720 um2 | 5,374,720 um2 | 5,374,720 um2 | 5,788,160 um2, 1,904 x 3,040 um |
| static IR drop, VDD / VSS | 3% | 0.49% / 0.40% | 0.49% / 0.40% | 0.50% / 0.41% | 0.41% / 0.44% |
| DC current, own check | LEF limits | PASS | PASS | PASS | PASS |
| DRC, LVS, antenna | clean | clean | clean | clean | clean |
| stricter antenna deck (own check), ratio | 220 | (not run at the base) | 16 markers, worst 202, none over 220 | 16 markers, worst 202, none over 220 | 46 markers, worst 203, none over 220 |
| TopMetal2 space beside wide lines, kit's TM2.bR (own check: kit's deck and unshielded) | 5.0 um | PASS, 0 markers | PASS, 0 markers | PASS, 0 markers | PASS, 0 markers |
| mutants caught, all / control | 85% / 70% | **25 of 30** / 17 of 20 | **25 of 30** / 17 of 20 | **25 of 30** / 16 of 20 | **25 of 30** / 17 of 20 |
| coverage, lines / branches | 90% | 97.8% / 96.9% | 97.8% / 96.9% | 97.8% / 96.9% | 99.5% / 98.7% |
| power at the workload, typical |  | 42.8 mW | 42.8 mW | 43.4 mW | 47.8 mW |
| CI, `make test` on a clean clone with no `HOME` | 20 minutes | 28 of 28 steps in 1,056 s on a clean clone of `03d289a`, beside run 54's builds | | | |

## Open items

Each is a row of `signoff/pending`, an own check or a listed finding.

- Mutants: every level's all-modules draw catches 25 of 30 (83.3% against 85%). The survivors are the map and
  history SRAM wrappers' read enable stuck at 1 on writes, the ADC capture word never reset, the LLRF receiver's
  divider clock gate enable stuck at 1 and the SPI stage lock's stream compare stuck at 0 (12, 14, 19, 27 and 30 in
  the base's draw). No test catches them. A trace of each from a chip reset at the specified clocks found no input
  sequence that changes a port (runs record 29), but that is reasoning and answers none of them. Sign-off's proofs
  start from all zeros with the SRAMs cut out, where the invariants that the traces use need not hold: they find the
  history wrapper's and the divider gate's mutants not equivalent and leave the other three undecided. The control
  draw passes at every level (17 of 20, ECO 2 16 of 20).
- Sign-off's `routing` check counts the bond pads' TopMetal2 pins as routing above Metal5 at every level ('tool:'
  rows); the floorplan check finds no routed net above Metal5.
- `signoff run --early` on the ECO levels' synthesized netlists fails the two `llrf_data` exceptions, whose paths end
  on unstitched scan inputs ('tool:' rows for the early run); the whole run judges them.
- The base's setup at slow is met by 8 ps, on the resampler's `resample_value` registers behind a ripple carry chain
  of about 6.5 ns; each of the 15 registers takes its clock through a late-capture buffer.
- Global routing overflows before detailed routing at the base (2) and the derivative (54); detailed routing ends
  clean at both.
- Early launch's guard against the earliest register is read before the move, so a tree level longer than 0.15 ns
  can take a register before the earliest; at the derivative the trim stage mends what it leaves. The rule itself
  was left as it is, since changing it would lay out every level again.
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
- The base's trim stage runs again whenever make is called on it, because its `trim.odb` is a copy that keeps the
  close round's file time; the copy is the same, so the final database is not rebuilt.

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
