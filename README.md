# Withernsea-ISC

Withernsea-ISC is the image-based sort classifier of an imaging cell sorter ASIC.
Camera lines arrive on a 128-bit stream, the top cuts a 32x32 crop for each cell
and hands it to one of eight lanes, each lane runs a fixed three-layer INT8
network on a 4-pixel by `OC_WIDTH`-channel MAC array, and the top turns the eight
class scores into an in-order sort decision for the pulse-gate driver. Control is
AXI4-Lite on a 2:1 clock. The design targets ASAP7 at 1.2 GHz: one hardened lane
partition (`isc_lane`, ten SRAMs) placed eight times under a shared top
(`isc_top`), 80 SRAMs in all.

![Routed lane (lane run 13, before the denser M5 straps): ten SRAMs in facing pairs along the south edge, the MAC array and post-processing above them](runs/isc_lane_final.png)

![Routed top (run 19): eight lanes in two rows, the spine between them with its cells by unit, and the PLL keep-out in the control column](runs/isc_top_final.png)

**Status: not signed off.** The lane passes its whole `signoff run` (SIGNOFF PASS, lane run 15).
The top is built to GDS with sixteen scan chains, clock trees balanced against the lanes,
detailed routing with no violation and a setup and hold ECO on the routed database (run 19);
its whole `signoff run` completed in both modes at SS, TT and FF and is not signed off: setup and hold misses in the hub and on the scan enable, slew on hub nets, a buffer whose supply pins were left on no net (so no IR drop analysis), the lanes' rewired scan inputs in the equivalence checks, and 38 DRC markers on the clock trunks' double-width M6. Each stands in signoff/pending with its figure.

## Targets and results

Lane figures are from the whole sign-off run of lane run 15 on commit `019f0cb`. Top figures
are from run 19 on commit `019f0cb` (its whole sign-off run and flat timing with lane run 15).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1.2 GHz (833.3 ps) | setup +20.5 ps at SS, hold +3.6 ps at FF (func); setup +37.8 ps at SS (shift) | lane run 15 sign-off, runs/signoff.csv |
| Core clock, top | 1.2 GHz (833.3 ps) | func: setup -63.1 ps at SS (53 endpoints, result selection), hold -15.9 ps at FF (179 endpoints, lane result captures); shift: setup -2,033 ps at SS on `scan_en` (open) | top run 19, runs/isc_top_final.rst |
| Flat timing across both levels | no failing path | all eight lanes, flat with both levels' SPEF: func setup -63.1 ps at SS, hold -13.4 ps at FF; shift setup -2,136.8 ps at SS on `scan_en` (open) | scripts/flat_timing.sh |
| Scores after a cell's last row | 32,000 cycles | 27,796 (N(6)), bench latency 27,811 | bench `+test=workload` |
| Decision after the lane's result | 6 cycles | 6 far lanes, 5 near lanes (assertion) | bench `+test=lanes` |
| Sustained cell interval | 5,920 cycles | 5,595 | bench `+test=workload` |
| Lane cells (planned 27,000) | 54,000 | 30,174 synthesized, 32,881 placed and routed (taps and fill aside) | lane run 15 sign-off, scripts/check_slvt.tcl |
| Top own cells (planned 15,000) | 30,000 | 23,074 synthesized, 31,749 routed (taps and fill aside) | top run 19 |
| Lane utilization | 54% | 55.4% routed (lane run 15), 53.6% placed | lane sign-off, scripts/check_lane_floorplan.tcl |
| Plain channels | 12 um | 11.99 um between lanes, 11.79 um beside the keep-out | `make top-check` |
| SLVT share | 35% a level | lane 24.6% (run 15, final); top 12.5% (run 19, final) | scripts/check_slvt.tcl |
| Line and branch coverage | 90% | lane 100% / 100%, top 99.76% / 99.35% | sign-off runs (lane run 15, top run 19), runs/rtl_freeze.rst |
| Mutants caught | 26 of 30, 14 of 20 | lane 27 / 18, top 27 / 18 | runs/bench_mutants.rst |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.240% VDD (run 15); top not analysed in run 19 (a buffer's supply pins on no net; fixed in the flow at `780b6c7`, not yet run); a probe on a copy of run 19 with those pins connected by script read 1.66% VDD, 1.84% VSS | sign-off runs |
| Power | none set | lane 20.0 mW; top 177.9 mW, of which the eight lanes 160.0 mW (run 19) | sign-off runs |
| Scan chains | every chain shifts | lane 2 x 1,576 flops; top 16 chains of 1,908 to 2,039 flops (each through one lane chain) all shift on the final netlists (top run 19 with lane run 15) | scripts/sim_scan_shift.sh |
| DRC, LVS (metal trace) | clean | lane clean (antennas not judged: the kit has no antenna rules); top: no router violation, LVS metal trace clean, 38 markers of M6.W.3 (an M6 width an even multiple of the minimum, on the trunks' double-width rule; open) (run 19) | sign-off runs |

## What is closed and what is open

Closed at the lane: the clock tree from its pin, routing with no overflow and no DRC marker,
the ECO on the routed database (slew, setup with `scan_en` on its shift budget, hold), the GDS,
the abstract (LEF, GDS, and Liberty written one corner per run from constraints without a
driving cell), and a whole sign-off run in both modes at SS, TT and FF that passes. The lane's
IR drop is closed by M5 straps every 2.7 um (0.579% before, 0.240% after).

At the top: sixteen scan chains, each threading one lane chain, with a lockup latch behind the
`s_axi_aclk` flops; the clock trees, with the register tree delayed to meet the lanes'
registers, `aclk` balanced against the registers it exchanges data with, and far leaves given
a branch of their own (the top's register arrivals spread 118.9 ps at SS in flat timing of run 19, against about 290 ps in run 16); the
`gate_ready` logic beside its pins; the trunks' double width kept to M6 and M7, with which the
router converges (no violation after six passes); the ECO on the routed database. The RTL is
frozen. Own scripts for the scan shift, flat timing with clock skew and slew, routed layers and
keep-out, and SLVT share exist, and each was seen to fail on a bad input.

Open, each listed in signoff/pending with its figure: at the top (run 19), setup in the result selection
(-63.1 ps at SS) and hold on the lanes' result captures (-15.9 ps at FF), which the ECO's
sizing-only setup repair and its second routing left; slew on 58 hub pins (465.5 ps at SS
against 320 ps); the scan enable, which reaches the SE pins through chains of slew buffers at
both levels and misses the shift period by 2.0 ns at SS (no fanout limit applies, so the
repairs chain buffers rather than build a tree); the `gate_ready` pin buffer's supply pins,
left on no net (fixed in the flow, not yet run), and so the top's IR drop; the lanes' scan
inputs, rewired by the stitch, in the equivalence checks, and a register that synthesis took
as a constant (`compare_class[1][2]`) in the RTL check; 38 DRC markers of M6.W.3 on the clock trunks, whose double width on M6 is an even multiple of the minimum. Across both levels: the lanes' clock
arrivals differ by up to 144 ps between lanes at SS (195.1 ps over all clk registers), the
rebudget of the lane ports, and the review finding S4 on the gate and row-ready output
budgets.

The next pass builds a scan enable tree at both levels (a fanout limit in the flow
constraints), gives the top's ECO a slew repair and a second round, balances the lanes' clock
pins, gives the trunks an M6 width that the deck accepts, and runs the top from its clock
trees with the supply fix.

## RTL freeze and frozen outlines

The RTL is frozen at commit `492489b` (tag `rtl-freeze`). An RTL change from here needs
a reason from a report, a review finding or a failing test, named in its commit
(runs/rtl_freeze.rst). The outlines below are the frozen goals.

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| lane | 231.660 x 94.230 | 227.340 x 89.910 | 55.4% (cells and SRAMs, routed, lane run 15) |
| top | 1133.514 x 235.170 | 1129.194 x 230.850 | 68.9% routed (sign-off run of run 19; cells, taps and lanes over the core) |

## Layout

| Path | Contents |
|---|---|
| rtl/lane, rtl/top, rtl/common | SystemVerilog, one module a file |
| tb/ | top-level testbench, its vectors, the scan shift bench, simulation models of the SRAM and clock gate |
| model/ | reference model and vector generator |
| constraints/ | SDC by level and mode (`func`, `shift`) and the flow's own constraints |
| flow/ | ORFS settings and the Tcl hooks of each level |
| scripts/ | own checks: floorplans, routed layers and keep-out, SLVT share, scan shift, flat timing and clock trees, four-state reset, CI suite, sign-off of both levels |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run records, the run table, sign-off figures and layout pictures |

## Tools

The project needs the installed OpenROAD-flow-scripts (in /opt/orfs), OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, ImageMagick (for
the top's picture), Python 3 with NumPy, and the machine's `signoff` command,
which is the project's sign-off. Only a SIGNOFF PASS from `signoff` counts as
signed off.

## Use

    make test            # the suite that CI runs (.ci/run calls it)
    make lane-final      # the lane to GDS: tree, routing, ECO, finish
    make lane-abstract   # the lane's LEF, GDS and Liberty for the top
    make top-final       # the top to GDS with the lanes merged in
    make signoff         # both levels to GDS, signoff on each, then the own checks
    make lane-check top-check

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the four-state reset simulation, the lane flow through placement with its
floorplan and constraint checks, `signoff run --early` on the placed lane and on
the top's global placement (on views written from the placed lane), and prints
`N passed, N failed`. The routed flow is too long for CI, so `make signoff` is
run by hand, and its figures are recorded in runs/.
