# Koklass-TFB

Koklass-TFB is the bunch-by-bunch transverse feedback processor of a rapid-cycling synchrotron damper, built as one
IHP SG13G2 chip (`tfb_chip`) with a 73-pad ring. It samples the beam position pickup at 68.75 MSPS, follows every
bucket as the buckets slide against the ADC clock during the ramp, resamples each bucket with an 8-tap polyphase
filter, filters each bunch over its last 12 turns, holds the kick until the bunch reaches the kicker and drives a
16-bit DAC at 68.75 MSPS. The core runs at 137.5 MHz with eight SRAM macros.

The design is routed and streamed to GDS with seal ring and fill, and the whole sign-off has run on it. Release
1.0 was made from a clean checkout (commit `cb5cf8d`, runs record 11). The last whole runs are runs 15 and 16
(commits `45ef8e6` and `80978bf`, runs record 13), whose final databases are bit-identical. They clock the gates
straight from their taps, hold the SRAM tie cells at their pins and buffer the wires of near-critical paths in the
ECO. The verdict is SIGNOFF OPEN: no check fails, and all eight
own checks pass, the clock check among them (`core_clk` skew 0.411 ns at slow). It is not signed off: setup is
0.147 ns short at the slow corner on 16 endpoints, the `irq` output is 0.903 ns over its one-period budget and
`dac_data[7]` 0.035 ns outside its board window, 16 slew and 24 load misses remain, and 25 of 30 mutants are
caught. DRC, LVS, antenna, routing (apart from a 'tool:' row), hold, clock slew, the supply grid and IR drop pass.
Every miss is listed below and in `signoff/pending`. The RTL is frozen (see below).

![routed chip](doc/final.png)

The picture is the routed chip of run 15, made by `make image`: the eight upright SRAMs in two tiers (green),
the placed cells (grey) and the clock routing, with the trunk down the core's centre line. The supply grid and the
signal wires are left out.

## Targets and results

Figures from the whole sign-off and the project's own checks of run 15 (runs record 13, commit `45ef8e6`; run 16 at
commit `80978bf` gave the same database and figures), unless
a row says otherwise. Release 1.0's figures are in runs record 11.

| target | limit | result | run |
|---|---|---|---|
| throughput, cycles per 256-bucket turn | 1,024 | 1,024 | sign-off `bench`, RTL |
| longest interval between DAC words | 2 cycles | 2 | sign-off `bench`, RTL |
| latency, west pads to east pads | 36 cycles | 28 | sign-off `bench`, RTL |
| latency spread over resets | 0 | 0 | sign-off `bench`, RTL |
| latency on the final netlist equal to RTL | equal | 28 and 28 | `scripts/check_netlist_latency.sh` |
| bench on synthesized and final netlists | passes | passes | sign-off `gatesim` |
| equivalence, final netlist to synthesis and RTL | proved | proved | sign-off `equiv`, `rtl` |
| scan shift through every chain | 8 chains | 8 of 8 | `scripts/check_scan.sh` |
| control outputs known from the first edge of reset | no X | none | `scripts/check_control_x.sh`, RTL |
| setup, both modes and corners, extracted | met | -0.147 ns (func, slow, 16 endpoints); `irq` output -0.903 ns, `dac_data[7]` -0.035 ns; typical, fast and shift mode met | sign-off `slack` |
| hold, both modes and corners | met | met, +0.024 ns worst | sign-off `slack` |
| clock skew, each domain and corner | 0.6 ns | `core_clk` 0.411 ns slow, 0.189 ns fast; `adc_clk` and `spi_sck` under 0.2 ns | `scripts/check_clocks.tcl` on sign-off's parasitics |
| clock insertion from the pad | 3.5 ns | `core_clk` 3.385 ns slow, 1.644 ns fast; `adc_clk` and `spi_sck` under 2.0 ns | `scripts/check_clocks.tcl` |
| clock slew | 150 ps | 0 of 4,146 pins over at typical (66.9 ps) | sign-off `clocks` |
| hold buffers | under 8% of cell area | 1.05% (every stage's list) | `scripts/check_hold_buffers.tcl` |
| core utilization | 52% | 52.6% | sign-off `placement`, floorplan check |
| die area | 5,374,720 um2 | 5,374,720 um2 | sign-off `goals` |
| static IR drop | 3% per rail | 0.40% VDD, 0.36% VSS | sign-off `ir` |
| supply grid fed from its pads, IOVDD and IOVSS included | all nets | passes | sign-off `grid` |
| DC current, supply grid | within the LEF's limits | worst 0.38 of the limit (Metal1 VSS rail) | `scripts/check_dc_current.py` on sign-off's currents |
| power at the workload, typical corner | | 41.2 mW | sign-off `power` |
| routing | clean | router 0 violations; sign-off clean apart from the 'tool:' row (bond pad pins counted as routing above Metal5) | sign-off `routing` |
| antenna | clean | 0 nets; stricter deck on run 12's GDS: 6 gates at a ratio up to 207 on Metal4 and above, none over 220 (not run on run 15's) | sign-off `antenna`, `scripts/strict_antenna.sh` |
| DRC | clean | clean (863 rules and density) | sign-off `drc` |
| LVS | clean | clean | sign-off `lvs` |
| slew, load and fanout | Liberty limits | 16 pins over slew, 24 over load at slow (most of them history SRAM outputs), fanout met | sign-off `electrical` |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30, 19 of 20 | sign-off `mutants` |
| coverage, lines and branches | 90% | 97.3%, 96.0% | sign-off `coverage`, in CI |

## RTL freeze

The RTL was frozen as it stood for the first full pass (runs record 07). It changed twice since. For design review
S3, kicks held in the turn delay at a harmonic change are now delivered at the old slot numbering (commit
`a7f86f1`). Before run 12, the resampler's coefficients shift into place and its sample select and the FIR's
lane-0 value are registered a cycle ahead, so that no select sits in front of a multiplier, after release 1.0's
worst paths spent about 2 ns there (commit `129e978`, runs record 12). Latency stayed 28 cycles both times. Any further change needs a reason from a report, a review or a failing
test. The outline is derived in the specification (section Floorplan) from the first full pass:

| figure | value |
|---|---|
| die | 1,768 x 3,040 um, 5,374,720 um2 |
| die height | 30 west pads at the 80 um pitch, two 180 um corners, 140 um bond allowance at each end, no supply fillers |
| core | 1,027.7 x 2,298.2 um as placed, derived as (720,000 um2 of cells + 508,625 um2 of macros) / 0.52 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (with floorplan, clocking and power), interface, design review, integration notes |
| `rtl/` | the Verilog, one module per file |
| `model/` | the bit-accurate reference model and its checks |
| `tb/` | the self-checking top-level testbench, the four-state and scan benches, gate models |
| `tests/cases/` | bench inputs and expected outputs, written by `tests/cases/generate.py` from the model |
| `constraints/` | SDC for the functional (`func`) and scan shift (`shift`) modes |
| `flow/` | ORFS synthesis settings and the team's stages: floorplan and pad ring, macros, scan, power grid, placement with scan stitching and reset trees, clock trunk and tree, global routing in three sessions, detailed routing, extraction, ECO repair on the routed database, final views, GDS with seal ring and fill, hand-off views, picture |
| `scripts/` | the project's own checks (floorplan and chains, scan flush, four-state outputs, netlist latency, clock targets, hold-buffer area, DC current, board tables), the generators of the board tables, the run of the stricter antenna deck, the test and sign-off runners |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the project's sign-off. Only its
verdict SIGNOFF PASS signs the design off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator 5, Icarus Verilog 13, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI set, about 12 minutes on 8 threads: model checks, the four-state check, sign-off's lock, design, bench, coverage and mutants, the flow through global placement, `signoff run --early` on the placed database and the floorplan and chain check; ends with a pass/fail count |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make droute`, `make eco`, `make final`, `make gds` | the flow stages, each rerun when its inputs' content changes; databases in `build/flow/` |
| `make signoff` | every stage to GDS, then `signoff run --record` with every check and the project's own checks (`scripts/run_signoff.sh`); its failures are the next work |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF abstract, Liberty at slow, typical and fast (each written with its corner alone loaded), netlists with and without supplies, SPEF per corner from sign-off's extraction, SDC per mode |
| `make board-docs`, `make handoff-check` | write the pad order, board timing and clock report tables in `doc/` from the final database, or check that the committed ones agree with it |
| `make synth-sizes` | the core synthesized at 8, 12 and 16 taps |
| `make check-floorplan` | utilization, halos, pad order, macro orientation, routing layers, scan cells and chains of the placed database |
| `make image` | the picture of the routed chip |
| `python3 tests/cases/generate.py` | rewrites the bench's cases from the model |
| `openroad -no_init -exit scripts/power_sources.tcl` | prints the pad feed points of `signoff/tfb_chip.toml` |
| `scripts/strict_antenna.sh GDS tfb_chip WORK` | runs the kit's antenna deck with a diode counted only below the judged metal, once on a final GDS (over half an hour) |

`build/` holds every generated file and may be a link to a cache folder.

## Release 1.0

Commit `cb5cf8d`, runs record 11. From a clean checkout with an empty `build/`, `make signoff THREADS=10` and then
`make handoff THREADS=10` ran once: 47 minutes to the GDS, 22 minutes of sign-off, 4 of own checks, 2 of hand-off.
Verdict SIGNOFF OPEN (not signed off); all eight own checks passed. The hand-off views were built in
`build/handoff/`, and the pad order, board timing and clock report tables in `doc/` were written from the released
database by `make board-docs` and checked equal to it by `make handoff-check`. Those tables have since been
written again from run 15's database, which is not released. `signoff run --release` was not run,
because SIGNOFF PASS was not reached.

## Open items

From run 15 (runs record 13) unless stated. Each is a row of `signoff/pending` or an own check.

- Setup misses by 0.147 ns at the slow corner on 16 endpoints: the resampler's product registers (`second_high`,
  `first_high`) behind its sample select and a tracker kick phase register among them. Run 12 missed by 0.495 ns
  on 66 endpoints. `dac_data[7]` misses its board window by 0.035 ns.
- `irq` misses its one-period output budget by 0.903 ns: about 2.9 ns of clock insertion, 0.4 ns clock-to-output
  and about 4.4 ns through the 16 mA pad into 10 pF exceed 7.27 ns. Register at the pad and a strong pad driver
  were tried.
- 16 pins over their slew and 24 over their load at the slow corner, most of them history SRAM outputs, which feed
  both their capture register and the lane-0 register beside the datapath (`g_history[2]` `A_DOUT[14]` 126 fF
  against 64 fF).
- Mutants: 25 of 30 against 26. The five survivors show at no pin within the specification (`signoff/pending`).
- Sign-off's `routing` check counts the bond pads' TopMetal2 pins of the signal ports as routing above Metal5
  (pending row starting 'tool:', tried again on runs 12 to 15); the floorplan check stands in and finds no routed
  net above Metal5.
- The hand-off views were last built for release 1.0, not for run 15.
- Chains that start with falling-edge flops shift one cycle fewer than their length, which the scan check expects
  and pattern generation must count.
- An alignment with `adc_clk` stopped through reset and sweep takes a FIFO word from before the reset as sample 0.
  The specification does not cover it, and no bench run does.
- The DAC pins' hold edge in OpenSTA's reading of the multicycle looks one core period off; the board sheet
  corrects for it. Not examined further.
