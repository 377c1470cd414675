# Withernsea-ISC

Withernsea-ISC is the image-based sort classifier of an imaging cell sorter ASIC.
Camera lines arrive on a 128-bit stream, the top cuts a 32x32 crop for each cell
and hands it to one of eight lanes, each lane runs a fixed three-layer INT8
network on a 4-pixel by `OC_WIDTH`-channel MAC array, and the top turns the eight
class scores into an in-order sort decision for the pulse-gate driver. Control is
AXI4-Lite on a 2:1 clock. The design targets ASAP7 at 1.2 GHz: one hardened lane
partition (`isc_lane`, ten SRAMs) placed eight times under a shared top
(`isc_top`), 80 SRAMs in all.

![Placed top: eight lanes in two rows, the spine between them and the PLL keep-out in the control column](runs/isc_top_place.png)

**Status: not signed off.** Both levels are synthesized and placed on their
designed floorplans. Clock trees, routing, GDS and a whole `signoff run` are not
done yet. Every timing figure below comes from placement with ideal clocks,
estimated wires and the typical-only SRAM view, so it is an estimate.

## Targets and results

Figures are from commit `492489b` (the lane's RTL and flow are unchanged since `215f34d`, where its figures were taken).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.2 GHz (833.3 ps) | lane setup WNS +26.6 ps at SS, placed | `make lane-place`, runs/isc_lane_place.rst |
| | | top setup WNS +7.8 ps at SS, placed | `make top-place`, runs/isc_top_rtlfix.rst |
| Scores after a cell's last row | 32,000 cycles | 27,796 (N(6)), bench latency 27,811 | bench `+test=workload` |
| Decision after the lane's result | 6 cycles | 6 far lanes, 5 near lanes (assertion) | bench `+test=lanes` |
| Sustained cell interval | 5,920 cycles | 5,595 | bench `+test=workload` |
| Lane cells (planned 27,000) | 54,000 | 30,174 synthesized, 29,630 placed | runs/isc_lane_synth.rst, runs/isc_lane_postprocess.rst |
| Top own cells (planned 15,000) | 30,000 | 23,074 synthesized, 26,322 placed | runs/isc_top_place.rst, runs/isc_top_rtlfix.rst |
| Lane utilization | 54% | 53.6% | `make lane-check` |
| Plain channels | 12 um | 12.0 um (lane SRAM channels and lane spacing) | `make lane-check`, `make top-check` |
| SLVT share | 35% a level | lane 27.1%, top 10.9% (placed) | runs/isc_lane_synth.rst, runs/isc_top_place.rst |
| Line and branch coverage | 90% | lane 100% / 100%, top 99.75% / 99.32% | runs/bench_mutants.rst |
| Mutants caught | 26 of 30, 14 of 20 | lane 27 / 18, top 27 / 18 | runs/bench_mutants.rst |
| Setup and hold, both modes, SS and FF | 0 ps | not yet run (no clock tree) | |
| Static IR drop | 0.5% lane, 2.5% top | not yet run | |
| DRC, LVS | clean | not yet run | |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the bit-exact
reference model, the full RTL of both levels at `OC_WIDTH` 6, the self-checking
testbench (nine runs, all passing), coverage and mutant bars, the four-state
reset simulation, both levels placed on their designed floorplans within 5% of
the period at SS.

Open, each listed in signoff/pending: clock trees, routing, GDS and the hand-off
views, whole sign-off runs, flat timing across the hierarchy and the budget
rebudget, power and IR drop, the scan shift simulation, and the top's scan
chains, which mix `clk` and `aclk` flops without lockup latches.

## Layout

| Path | Contents |
|---|---|
| rtl/lane, rtl/top, rtl/common | SystemVerilog, one module a file |
| tb/ | top-level testbench, its vectors, simulation models of the SRAM and clock gate |
| model/ | reference model and vector generator |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | ORFS settings and the Tcl hooks of each level |
| scripts/ | own checks: floorplans, four-state reset, lane width run, CI suite |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run records, the run table and layout pictures |

## Tools

The project needs the installed OpenROAD-flow-scripts (in /opt/orfs), OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, ImageMagick (for
the top's picture), Python 3 with NumPy, and the machine's `signoff` command, which is the project's sign-off.
Only a SIGNOFF PASS from `signoff` counts as signed off.

## Use

    make test            # the suite that CI runs (.ci/run calls it)
    make lane-place      # the lane through placement
    make lane-abstract   # the lane's LEF and Liberty for the top
    make top-place       # the top through placement
    make lane-check top-check

`make test` runs `signoff run --only lock,design,bench,mutants` at both levels,
the four-state reset simulation, the lane flow through placement with its
floorplan and constraint checks, `signoff run --early` on the placed lane and on
the top's synthesized netlist, and prints `N passed, N failed`.
