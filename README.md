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
| `tfb_chip` | the released chip, release 1.3's database | `rtl/` |
| `tfb_chip_eco1` | metal-only change of it: `CTRL[4]` sends DAC words in offset binary | `eco/rtl.patch` on a copy |
| `tfb_chip_eco2` | metal-only change of ECO 1: the blank lifts at the 15th turn start, `ID` 0x7FB3 | `eco/eco2_rtl.patch` after ECO 1's |
| `tfb_chip_t16` | the derivative at 16 turn taps with nine SRAMs, on a 1,904 x 3,040 um die | `t16/rtl.patch` after ECO 1's |

## Verdicts

Release 1.7 is run 44 (commit `c6bf7b9`, runs record 24): `make signoff THREADS=15` in a clean clone whose `build/`
started as a copy of run 42's stage folders, so that only the derivative's trim stage and its later stages ran again;
run 42 had built all four levels from an empty `build/` at `c6c43e2`. The run exited with an error only because its
checksum step found the new derivative different from the file it was to replace; `runs/release_1_7_t16.sha256` now
holds run 44's, and run 45 rebuilt the derivative from an empty `build/` to the same bytes. Only SIGNOFF PASS
signs a level off, and no level has it.

| level | verdict of run 44 | open rows in `signoff/pending` | own checks |
|---|---|---|---|
| `tfb_chip` | SIGNOFF OPEN | mutants 25 of 30; routing ('tool:') | 9 of 9 |
| `tfb_chip_eco1` | SIGNOFF OPEN | mutants 25 of 30; routing ('tool:') | 11 of 11 |
| `tfb_chip_eco2` | SIGNOFF OPEN | mutants 25 of 30; routing ('tool:') | 11 of 11 |
| `tfb_chip_t16` | SIGNOFF OPEN | routing ('tool:') | 10 of 10 |

Each level is signed off on its own, and a row of one level does not reopen another. The base's, ECO 1's and ECO 2's
`final.odb` and `final.gds` equal runs 30, 31 and 40 byte for byte in runs 42 and 44.

## Targets

Figures of run 44. The released levels' databases equal runs 30 and 31 byte for byte, so their figures are those of
release 1.4 and later. Bold marks a miss.

| target | limit | `tfb_chip` | `tfb_chip_eco1` | `tfb_chip_eco2` | `tfb_chip_t16` |
|---|---|---|---|---|---|
| throughput, cycles a 256-bucket turn | 1,024 | 1,024 | 1,024 | 1,024 | 1,024 |
| latency, west pads to east pads | 36 cycles | 28 on RTL and final netlist | 28 and 28 | 28 and 28 | 28 and 28 |
| blank lifts at turn start | `FIR_TAPS + 3` (design review B1) | **13th**, frozen (V1) | **13th**, frozen (V1) | 15th | 19th |
| setup, func, slow / typical / fast | met | +0.085 / +0.668 / +0.862 ns | +0.085 / +0.677 / +0.868 ns | +0.085 / +0.676 / +0.867 ns | +0.087 / +0.630 / +0.850 ns |
| setup, shift, slow / fast | met | +11.428 / +10.502 ns | +11.428 / +10.502 ns | +11.428 / +10.502 ns | +11.560 / +10.553 ns |
| hold, func, slow / typical / fast | met | +0.108 / +0.078 / +0.042 ns | +0.108 / +0.078 / +0.043 ns | +0.108 / +0.078 / +0.042 ns | +0.095 / +0.081 / +0.040 ns |
| `core_clk` skew, slow / fast | 0.6 ns | 0.508 / 0.229 ns | 0.508 / 0.230 ns | 0.508 / 0.229 ns | 0.583 / 0.262 ns |
| `core_clk` insertion from the pad, slow / fast | 3.5 ns | 3.404 / 1.650 ns | 3.404 / 1.650 ns | 3.404 / 1.650 ns | 3.460 / 1.682 ns |
| metal-only change: cells added, removed, moved, resized |  0 each |  | 0, 0, 0, 0; 100 nets rerouted | 0, 0, 0, 0; 81 nets rerouted, 19 touched by the stage |  |
| spares joined, as the floorplan check lists them | exactly those |  | 8 | 15: ECO 1's 8 and 7 more |  |
| equal to its release, `final.odb` and `final.gds` | byte for byte | run 30's | run 31's | run 40's | recorded from run 44 |
| global-routing overflow before detailed routing | 0 | **2** | **2**, the base's | **2**, the base's | **13** |
| core utilization | 52% | 53.5% | 53.5% | 53.5% | 54.2% |
| die area | 5,374,720 um2; the derivative 5,788,160 um2 | 5,374,720 um2 | 5,374,720 um2 | 5,374,720 um2 | 5,788,160 um2, 1,904 x 3,040 um |
| static IR drop, VDD / VSS | 3% | 0.46% / 0.38% | 0.46% / 0.38% | 0.46% / 0.39% | 0.37% / 0.45% |
| DRC, LVS, antenna | clean | clean | clean; stricter antenna deck 24 markers, worst ratio 200, none over 220 | clean; stricter antenna deck 24 markers, worst ratio 200, none over 220 | clean; stricter antenna deck 8 markers, worst ratio 200, none over 220 |
| mutants caught, all / control | 85% | **25 of 30** / 18 of 20 | **25 of 30** / 18 of 20 | **25 of 30** / 18 of 20 | 26 of 30 / 18 of 20 |
| coverage, lines / branches | 90% | 97.3% / 96.0% | 97.3% / 96.0% | 97.6% / 96.5% | 99.4% / 98.6% |
| power at the workload, typical |  | 40.8 mW | 40.8 mW | 41.4 mW | 45.3 mW |
| CI, `make test` on a clean clone with no `HOME` | 20 minutes | 932 s, 26 of 26 steps, on a clean clone of `1f2c258` beside a build of the derivative (810 s on `13737b6` with the machine otherwise idle) | | | |

## Open items

From run 44 unless stated. Each is a row of `signoff/pending`, an own check or a listed finding.

- Global routing overflows by 13 at the derivative (run 40: 8) and 2 at the base before detailed routing, which ends
  clean; five attempts from the derivative's 59 of run 33 missed zero (runs records 22 to 24).
- Sign-off's `routing` check counts the bond pads' TopMetal2 pins as routing above Metal5 at every level ('tool:'
  rows, tried again in run 44 with sign-off 1.6d); the floorplan check finds no routed net above Metal5 (runs
  record 22).
- `signoff run --early` on the ECO levels' synthesized netlists fails the two `llrf_data` exceptions, whose paths end
  on unstitched scan inputs ('tool:' rows for the early run); the whole run judges them (runs record 23).
- Mutants: 25 of 30 at the base and both ECOs, the same five survivors that show at no pin within the specification
  (runs records 17, 18 and 23).
- The derivative's clock closes by small margins: skew 0.583 ns against 0.6 ns and insertion 3.460 ns against
  3.5 ns at slow, with the falling-edge registers inside the trim's window of 75 ps; its fast hold is +0.040 ns,
  3 ps under release 1.6's, on an SRAM data input (runs record 24).
- `tfb_chip` and `tfb_chip_eco1` keep their frozen blank count, so the blank can lift up to two turns early for part
  of the kicks (specification, section Blanking; design review V1 and B1). ECO 2 and the derivative lift it at
  `FIR_TAPS + 3`.
- `ID` 0x7FB1 and 0x7FB3 differ in bit 1 only, so a board link stuck low on that bit reads an ECO 2 part as ECO 1.
  The link check cannot tell them apart then (integration notes, section SPI programming).
- The ECOs' `CTRL[4]` register is on no scan chain (design review R3). ECO 2 adds no register.
- The trim stage's hold cells are in none of the lists that the hold-buffer area check reads; run 44 added one
  `sg13g2_dlygate4sd1_1` (runs record 24).
- `make check-base` was not run as a whole after it took in ECO 2 and the derivative; the checksum steps of runs 42
  and 44 compared the base, ECO 1 and ECO 2, and run 45 its derivative step.
- Runs records 18 and 19 give the base's setup at typical and fast as +2.370 and +2.648 ns; sign-off's reports give
  +0.668 and +0.862 ns (runs record 22).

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
| `make check-base` | the base and ECO 1 rebuilt and compared with `runs/release_1_3.sha256` and `runs/release_1_4_eco1.sha256`, then ECO 2 and the derivative with theirs |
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
| `runs/` | the runs table (`runs/runs.rst`), a record of each run that decided something, release checksums |
