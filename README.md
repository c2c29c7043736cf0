# Koklass-TFB

Koklass-TFB is the bunch-by-bunch transverse feedback processor of a rapid-cycling synchrotron damper, built as one
IHP SG13G2 chip (`tfb_chip`) with a 73-pad ring. It samples the beam position pickup at 68.75 MSPS, follows every
bucket as the buckets slide against the ADC clock during the ramp, resamples each bucket with an 8-tap polyphase
filter, filters each bunch over its last 12 turns, holds the kick until the bunch reaches the kicker and drives a
16-bit DAC at 68.75 MSPS. The core runs at 137.5 MHz with eight SRAM macros.

The design is routed and streamed to GDS with seal ring and fill, and the whole sign-off has run on it. It is
not signed off: the last whole run (runs record 09, commit `e82072c`) gave SIGNOFF FAIL, with setup 2.6 ns short,
minimum-area faults at via stacks and antenna faults among its misses. Every miss is listed below and in
`signoff/pending`. The RTL is frozen (see below).

![routed chip](doc/final.png)

The picture is the routed chip of runs record 09, made by
`make image`: the eight upright SRAMs in two tiers (green), the placed cells (grey) and the clock routing, with the
trunk down the core's centre line. The supply grid and the signal wires are left out.

## Targets and results

Figures from the whole sign-off and the project's own checks on run 09 (runs record 09, commit `e82072c`), unless a
row says otherwise.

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
| setup, both modes and corners, extracted | met | -2.588 ns (slow, 416 endpoints); `irq` output -0.920 ns | sign-off `slack` |
| hold, both modes and corners | met | -0.067 ns slow, -0.076 ns fast (SRAM data inputs) | sign-off `slack` |
| clock skew, each domain and corner | 0.6 ns | `core_clk` 0.445 ns slow, 0.288 ns fast; `adc_clk` 0.128; `spi_sck` 0.253 | `scripts/check_clocks.tcl` on sign-off's parasitics |
| clock insertion from the pad | 3.5 ns | `core_clk` 3.489 ns slow (falling-edge sink), 1.693 ns fast | `scripts/check_clocks.tcl` |
| clock slew | 150 ps | 6 of 4,145 pins over at typical (301 ps) | sign-off `clocks` |
| hold buffers | under 8% of cell area | 0.49% | `scripts/check_hold_buffers.tcl` |
| core utilization | 52% | 52.9% | sign-off `placement`, floorplan check |
| die area | 5,374,720 um2 | 5,374,720 um2 | sign-off `goals` |
| static IR drop | 3% per rail | 0.46% VDD, 0.36% VSS | sign-off `ir` |
| supply grid fed from its pads, IOVDD and IOVSS included | all nets | passes | sign-off `grid` |
| DC current, supply grid | within the LEF's limits | worst 0.62 of the limit | `scripts/check_dc_current.py` on sign-off's currents |
| power at the workload, typical corner | | 40.9 mW | sign-off `power` |
| routing | clean | router 0; sign-off counts 9,180 minimum-area faults at via stacks and 4 spacing faults | sign-off `routing` |
| antenna | clean | 70 nets (run 08, with repair after detailed routing: 0) | sign-off `antenna` |
| DRC | clean | 4 rules: M2.d, M3.d, M4.d at the via stacks, M2.b at 2 places | sign-off `drc` |
| LVS | clean | clean (run 07: 52 shorts) | sign-off `lvs` |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30, 17 of 20 | sign-off `mutants` |
| coverage, lines and branches | 90% | 97.3%, 96.0% | sign-off `coverage`, in CI |

## RTL freeze

The RTL was frozen as it stood for the first full pass (runs record 07). It changed once since, for design review
S3: kicks held in the turn delay at a harmonic change are now delivered at the old slot numbering, with latency
unchanged at 28 cycles (commit `a7f86f1`). Any further change needs a reason from a report, a review or a failing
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

## Open items

From runs record 09 unless stated. Each is a row of `signoff/pending` or an own check.

- Setup misses by 2.588 ns at the slow corner on 416 endpoints, the FIR products of history 0 and 1 and the
  history SRAM data inputs. Their nets cross the middle band, where Metal4 is used to 90 to 100% of its capacity.
  Global routing leaves an overflow of 938 (CUGR); FastRoute did not converge in 50 extra rounds, and timing repair
  on CUGR's routes stops with RSZ-0074. `irq` misses its one-period output budget by 0.92 ns.
- Hold misses by up to 0.076 ns at two SRAM data inputs, at every corner.
- 130 pins over their slew and 79 over their load at the slow corner, on the same detoured nets.
- Minimum-area faults at vias stacked to cell pins without landing pads: 9,180 in sign-off's routing check, and
  M2.d, M3.d, M4.d in the DRC, while the detailed router reports none. They appeared after run 07; the cause is not
  confirmed (runs record 09).
- 70 antenna nets in run 09, where antennas were repaired on the global routes only. Repair after detailed routing,
  which cleared them in run 08, is back in the flow and not yet rerun.
- 6 clock pins over 150 ps of slew at the typical corner.
- The ECO stage extracts the routed database and reports; a repair with incremental rerouting stopped the router
  (runs record 08) and is not in the flow.
- Mutants: 25 of 30 against 26. The five survivors show at no pin within the specification (`signoff/pending`).
- Sign-off's `routing` check counts the bond pads' TopMetal2 pins of the signal ports as routing above Metal5
  (pending row starting 'tool:'); the floorplan check stands in and finds no routed net above Metal5.
- Chains that start with falling-edge flops shift one cycle fewer than their length, which the scan check expects
  and pattern generation must count.
- An alignment with `adc_clk` stopped through reset and sweep takes a FIFO word from before the reset as sample 0.
  The specification does not cover it, and no bench run does.
- The hold buffers added by global routing (10 in run 09) are not in the list that the hold-buffer check reads.
- Release 1.0 is not made, because the design is not signed off. `make handoff` built every view from the run 09
  database, and `make handoff-check` finds the committed pad order, board timing and clock report tables equal to
  it. No release run from a clean checkout has been made.
