# Koklass-TFB

Koklass-TFB is the bunch-by-bunch transverse feedback processor of a rapid-cycling synchrotron damper, built as one
IHP SG13G2 chip (`tfb_chip`) with a 73-pad ring. It samples the beam position pickup at 68.75 MSPS, follows every
bucket as the buckets slide against the ADC clock during the ramp, resamples each bucket with an 8-tap polyphase
filter, filters each bunch over its last 12 turns, holds the kick until the bunch reaches the kicker and drives a
16-bit DAC at 68.75 MSPS. The core runs at 137.5 MHz with eight SRAM macros.

The design is routed and streamed to GDS with seal ring and fill, and the whole sign-off has run on it once. It is
not signed off: the verdict was SIGNOFF FAIL, and every miss is listed below and in `signoff/pending`. The RTL is
frozen (see below).

![routed chip](doc/final.png)

The picture is the routed chip of runs record 07 (commit `5511b90`), made by `make image`: pads, the eight
upright SRAMs in two tiers, and Metal2 to TopMetal2.

## Targets and results

Figures from the whole sign-off and the project's own checks on the first routed database (runs record 07, commit
`5511b90`), unless a row says otherwise.

| target | limit | result | run |
|---|---|---|---|
| throughput, cycles per 256-bucket turn | 1,024 | 1,024 | sign-off `bench`, RTL |
| longest interval between DAC words | 2 cycles | 2 | sign-off `bench`, RTL |
| latency, west pads to east pads | 36 cycles | 28 | sign-off `bench`, RTL |
| latency spread over resets | 0 | 0 | sign-off `bench`, RTL |
| latency on the final netlist equal to RTL | equal | 28 and 28 | `scripts/check_netlist_latency.sh` |
| bench on synthesized and final netlists | passes | passes | sign-off `gatesim` |
| equivalence, final netlist to synthesis and RTL | proved | proved (one point by 20,000 random cycles in `rtl`) | sign-off `equiv`, `rtl` |
| scan shift through every chain | 8 chains | 8 of 8 | `scripts/check_scan.sh` |
| control outputs known after reset | no X | none | `scripts/check_control_x.sh`, RTL |
| setup, both modes and corners, extracted | met | -11.204 ns (slow) | sign-off `slack`: a 10 ns slew on `kick_blank`'s register |
| hold, both modes and corners | met | -0.031 ns func, -1.302 ns shift | sign-off `slack` |
| clock skew / insertion, each domain and corner | 0.6 ns / 3.5 ns | `core_clk` 0.918 ns slow, 0.433 ns fast / 2.52 ns | `scripts/check_clocks.tcl` on sign-off's parasitics |
| hold buffers | under 8% of cell area | 1.54% | `scripts/check_hold_buffers.tcl` |
| core utilization | 52% | 52.2% | sign-off `placement`, floorplan check |
| static IR drop | 3% per rail | 0.36% | sign-off `ir` |
| DC current, supply grid | within the LEF's limits | worst 0.59 of the limit | `scripts/check_dc_current.py` on sign-off's currents |
| power at the workload, typical corner | | 38.4 mW (clock 12.9 mW) | sign-off `power` |
| routing, antenna | clean | 328 router violations, 149 antenna nets | sign-off `routing`, `antenna` |
| DRC and LVS | clean | 13 DRC rules fail; 52 shorts | sign-off `drc`, `lvs` |
| mutants caught | 26 of 30, 14 of 20 | 24 of 30, 16 of 20 | sign-off `mutants` |
| coverage, lines and branches | 90% | passed | sign-off `coverage`, in CI |

## RTL freeze

The RTL is frozen as it stood for the first full pass (runs record 07). From now on an RTL change needs a reason from a report, a review or a
failing test. The outline is derived in the specification (section Floorplan) from the first full pass:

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
| `flow/` | ORFS synthesis settings and the team's stages: floorplan and pad ring, macros, scan, power grid, placement with scan stitching, clock tree, global and detailed routing, final views, GDS with seal ring and fill, picture |
| `scripts/` | the project's own checks (floorplan and chains, scan flush, four-state outputs, netlist latency, clock targets, hold-buffer area, DC current), the test and sign-off runners |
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make droute`, `make final`, `make gds` | the flow stages, each rerun when its inputs' content changes; databases in `build/flow/` |
| `make signoff` | every stage to GDS, then `signoff run` with every check and the project's own checks (`scripts/run_signoff.sh`); its failures are the next work |
| `make synth-sizes` | the core synthesized at 8, 12 and 16 taps |
| `make check-floorplan` | utilization, halos, pad order, macro orientation, routing layers, scan cells and chains of the placed database |
| `make image` | the picture of the routed chip |
| `python3 tests/cases/generate.py` | rewrites the bench's cases from the model |
| `openroad -no_init -exit scripts/power_sources.tcl` | prints the pad feed points of `signoff/tfb_chip.toml` |

`build/` holds every generated file and may be a link to a cache folder.

## Open items

- Timing: setup misses by 11.2 ns on nets that global routing detoured round the macros, recovery by 1.7 ns on the
  reset tree, fast hold by 31 ps at coef C. Electrical repair on the global routes is now in the flow (setup -1.37 ns
  at global routing in a second pass that was not routed in detail); timing repair after global routing and an ECO
  stage are still to come.
- Routing: 328 router violations, most of them Metal5 shorts with the SRAM grid's via stacks, 149 antenna nets, 52
  LVS shorts and 13 DRC rules (runs record 07). The power grid, pad-strap vias and antenna repair are changed since
  and not yet rerun; the SRAM grid still stacks vias through Metal5 over the macros.
- `core_clk` skew is 0.918 ns at the slow corner against 0.6 ns, and the SRAM clock taps miss their 0.25 ns lead.
  The plan's trunk down the core's centre line is not built.
- Sign-off's `routing` check counts the bond pads' TopMetal2 pins of the signal ports as routing above Metal5
  (pending row starting 'tool:'); the floorplan check stands in and finds no routed net above Metal5.
- IOVDD and IOVSS have no feed point that sign-off's grid check accepts.
- Mutants: 24 of 30 against 26 (runs record 05).
- The four-state check misses a lost reset on `kick_blank` itself, which the first `dac_clk` fall reloads before
  checking starts. Chains that start with falling-edge flops shift one cycle fewer than their length, which the scan
  check expects and pattern generation must count.
- At a harmonic change the kicks already held in the turn delay are blanked rather than delivered (design review
  S3), up to one kicker offset of bunches per change.
- The hand-off views other than the GDS and netlist (LEF, Liberty, SPEF, SDC) are not built by make.
