# Koklass-TFB

Koklass-TFB is the bunch-by-bunch transverse feedback processor of a rapid-cycling synchrotron damper, built as one
IHP SG13G2 chip (`tfb_chip`) with a 73-pad ring. It samples the beam position pickup at 68.75 MSPS, follows every
bucket as the buckets slide against the ADC clock during the ramp, resamples each bucket with an 8-tap polyphase
filter, filters each bunch over its last 12 turns, holds the kick until the bunch reaches the kicker and drives a
16-bit DAC at 68.75 MSPS. The core runs at 137.5 MHz with eight SRAM macros.

The design is placed, not routed, and is not signed off. The open items are listed below and in `signoff/pending`.

![placed chip](doc/place.png)

The picture is the globally placed chip (pads, the eight upright SRAMs in two tiers, standard cells), made by
`make image` from the run of record 04.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput, cycles per 256-bucket turn | 1,024 | 1,024 | bench `workload`, RTL, commit `26a45b2` |
| longest interval between DAC words | 2 cycles | 2 | bench `workload`, RTL, commit `26a45b2` |
| latency, west pads to east pads | 36 cycles | 28 | bench `latency`, RTL, commit `26a45b2` |
| latency spread over resets | 0 | 0 | bench `latency` and `phase`, RTL, commit `26a45b2` |
| latency on the final netlist equal to RTL | equal | not run | no final netlist yet |
| placed setup slack, slow corner, ideal clocks | -0.36 ns (trial target) | +0.019 core_clk, -0.138 dac_clk | runs record 04 |
| core utilization | 52% (check: 3 points) | 50.8% | runs record 04 |
| clock skew / insertion | 0.6 ns / 3.5 ns | not run | no clock tree yet |
| hold buffers | under 8% of cell area | not run | no clock tree yet |
| static IR drop | 3% per rail | not run | not routed |
| setup and hold, both modes and corners, extracted | met | not run | not routed |
| DRC and LVS | clean | not run | no GDS yet |
| mutants caught | 26 of 30, 14 of 20 | 24 of 30, 16 of 20 | runs record 05 |
| coverage, lines and branches | 90% | passed | sign-off `coverage`, commit `dc707f9` |

Sizes: the core synthesizes to 35,832 cells without buffers at 12 taps and the placed chip holds about 51,000
instances, against the plan's 31,000 (runs record 01). Die 1,726 x 3,040 um, core 985.5 x 2,300 um (runs record 03).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (with floorplan, clocking and power), interface, design review, integration notes |
| `rtl/` | the Verilog, one module per file |
| `model/` | the bit-accurate reference model and its checks |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | bench inputs and expected outputs, written by `tests/cases/generate.py` from the model |
| `constraints/` | SDC for the functional (`func`) and scan shift (`shift`) modes |
| `flow/` | ORFS synthesis settings and the team's Tcl stages: floorplan and pad ring, macros, scan, power grid, placement, timing, picture |
| `scripts/` | the floorplan and scan check, and the test runner |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the project's sign-off. Only its
verdict SIGNOFF PASS signs the design off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator 5, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI set, about 12 minutes on 8 threads: model checks, sign-off's lock, design, bench, coverage and mutants, the flow through global placement, `signoff run --early` on the placed database and the floorplan check; ends with a pass/fail count |
| `make synth`, `make floorplan`, `make place`, `make timing-place` | the flow stages, each rerun when its inputs' content changes; databases in `build/flow/` |
| `make synth-sizes` | the core synthesized at 8, 12 and 16 taps |
| `make check-floorplan` | utilization, halos, pad order, macro orientation, routing layers and scan cells of the placed database |
| `make image` | the placement picture |
| `python3 tests/cases/generate.py` | rewrites the bench's cases from the model |

`build/` holds every generated file and may be a link to a cache folder.

## Open items

- Scan chains are replaced but not stitched; clock trees, routing, GDS with seal ring and fill, and the whole
  sign-off run in both modes are not done. The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are not built.
- The project's own scripts for scan shift, four-state outputs after reset, clock skew and insertion, hold-buffer
  area, DC currents and netlist latency are not written yet (`signoff/pending`).
- At a harmonic change the kicks already held in the turn delay are blanked rather than delivered (design review
  S3), up to one kicker offset of bunches per change.
- RTL freeze is not declared.
