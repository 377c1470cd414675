# Withernsea-ISC

Withernsea-ISC is the image-based sort classifier of an imaging cell sorter ASIC.
Camera lines arrive on a 128-bit stream, the top cuts a 32x32 crop for each cell
and hands it to one of eight lanes, each lane runs a fixed three-layer INT8
network on a 4-pixel by `OC_WIDTH`-channel MAC array, and the top turns the eight
class scores into an in-order sort decision for the pulse-gate driver. Control is
AXI4-Lite on a 2:1 clock. The design targets ASAP7 at 1.2 GHz: one hardened lane
partition (`isc_lane`, ten SRAMs) placed eight times under a shared top
(`isc_top`), 80 SRAMs in all.

![Routed top (run 20): eight lanes in two rows, the spine between them with its cells by unit, and the PLL keep-out in the control column](runs/isc_top_final.png)

**Status: not signed off.** Lane run 20 and top run 20 are built to GDS, each with a whole
`signoff run` in both modes at SS, TT and FF. The lane fails only one port register's clock skew
(45.0 ps against 41.7 ps). The top fails setup on its `aclk` to `clk` paths (-29.1 ps), hold on
`row_data` inputs (-13.4 ps), slew on 6 crop-bus pins and one port register's clock skew by
0.3 ps. Flat timing closes the scan shift mode but not the functional one, because the lanes'
clocks end 101 ps apart at SS after routing, so the lane port budgets are not rebudgeted yet.
Each miss stands in signoff/pending with its figure. The figures below are from the builds of
commit `ef061be` (lane flow `210a80d`, top ECO `90d891e`, finish `bd232bb`); later commits hold
fixes that are not built yet.

## Targets and results

Lane figures are from the whole sign-off run of lane run 20. Top figures are from the whole
sign-off run of top run 20 and from flat timing of both (runs/isc_run20.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1.2 GHz (833.3 ps) | func: setup +25.0 ps at SS, hold +6.9 ps at FF; shift: setup +1,593.7 ps at SS | lane run 20 sign-off |
| Core clock, top | 1.2 GHz (833.3 ps) | func: setup -29.1 ps at SS (48 endpoints, `aclk` to `clk`), hold -13.4 ps at FF (68 endpoints, `row_data` inputs); shift: setup met, hold -13.4 ps at FF (open) | top run 20 sign-off |
| Flat timing across both levels | no failing path | all eight lanes with both levels' SPEF: func setup -118.5 ps at SS (configuration bus into lanes 0 and 4), hold -13.4 ps at FF; shift setup +818.8 ps at SS, hold +2.2 ps at SS (open) | scripts/flat_timing.sh, run 20 |
| Lane clock spread, flat | 41.7 ps between lanes and to the top | 101.3 ps between lanes, lane 4 81.0 ps before the top at SS; 46.8 ps and 30.3 ps at FF (open) | scripts/flat_timing.sh, run 20 |
| Lane instance port slack | none negative | doc/instance_slack.rst: func setup at SS -118.5 ps (lane 4), -116.5 ps (lane 0), -1.7 ps (lane 7), the rest positive; hold at FF +4.2 ps at worst | scripts/instance_slack.tcl, run 20 |
| Scores after a cell's last row | 32,000 cycles | 27,796 (N(6)), bench latency 27,811 | bench `+test=workload` |
| Decision after the lane's result | 6 cycles | 6 far lanes, 5 near lanes (assertion) | bench `+test=lanes` |
| Sustained cell interval | 5,920 cycles | 5,595 | bench `+test=workload` |
| Lane cells (planned 27,000) | 54,000 | 30,174 synthesized, 32,847 placed and routed (taps and fill aside) | lane run 20 sign-off |
| Top own cells (planned 15,000) | 30,000 | 23,932 synthesized, 31,826 routed (taps and fill aside) | top run 20 sign-off, scripts/check_slvt.tcl |
| Lane utilization | 54% | 55.3% routed, 53.6% placed | lane run 20 sign-off |
| Plain channels | 12 um | 11.99 um between lanes, 11.79 um beside the keep-out | `make top-check` |
| SLVT share | 35% a level | lane 24.7%, top 11.0% (final) | scripts/check_slvt.tcl, run 20 |
| Line and branch coverage | 90% | lane 100% / 100%, top 99.76% / 99.35% | sign-off runs, run 20 |
| Mutants caught | 26 of 30, 14 of 20 | lane 27 / 18, top 27 / 18 | runs/bench_mutants.rst |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.211% VDD; top 1.57% VDD, 1.74% VSS | sign-off runs, run 20 |
| Power | none set | lane 19.9 mW; top 178.5 mW with its eight lanes | sign-off runs, run 20 |
| Scan chains | every chain shifts | lane 2 x 1,576 flops; top 16 chains of 1,692 to 2,160 flops, each starting with one lane chain, all shift on the final netlists | scripts/sim_scan_shift.sh, run 20 |
| Scan enable | shift timing met | a tree of 3 levels at each level: port to the latest SE pin 341 ps in the lane (about 2.1 ns before); shift setup met at both levels and flat | runs/isc_run20.rst |
| Output budgets (review S4) | met | every `gate_` and `row_ready` output: setup at least +54.4 ps at SS, hold at least +82.7 ps at FF | top run 20 sign-off |
| DRC, LVS (metal trace) | clean | lane clean; top clean (no marker beyond a stock block's, run 19's 38 M6.W.3 markers gone), no router violation, LVS metal trace clean | sign-off runs, run 20 |

## What is closed and what is open

Closed in this pass (runs/isc_run20.rst): the scan enable at both levels, now a buffer tree from
the port (shift setup +1,593.7 ps in the lane, met at the top and flat, where run 19 missed by
2,033 ps); the result selection, whose near-lane scores are masked beside their capture
registers (`sel_score` +290.0 ps at SS, run 19 -63.1 ps); hold on the lanes' result captures
(+8.2 ps at FF, run 19 -15.9 ps); the trunks' M6 width (no M6.W.3 marker); the `gate_ready`
pin buffer's supplies and the top's IR drop (1.57% and 1.74%); equivalence and the RTL check at
the top, with every lane pin keeping its synthesized driver (the earlier `tool:` row is gone);
review S4 on the output budgets. The lane's clock pins are balanced against each other and
the top's register tree against the lanes, with every chain sized on SS and FF together.

Open, each in signoff/pending with its figure: the lanes' clock spread after routing (101.3 ps
at SS, the tree being balanced on placement parasitics), and with it flat setup on the
configuration bus into lanes 0 and 4; the lane rebudget, which waits for that; `aclk` to `clk`
setup at the top (-29.1 ps, `aclk` sized on both corners, fixed in the flow); `row_data` input
hold (-13.4 ps at FF) and the row ingress registers' clock skew (41.97 ps); 6 slew pins on the
crop bus (381.4 ps); one lane port register's clock skew (45.0 ps, a buffer at its clock pin in
the lane's ECO, fixed in the flow).

The next pass balances the lane clock pins again on routed parasitics, builds both levels with
the fixes committed after run 20 (the decision's own reset branch, `aclk` sized at SS, the lane's
port-register buffer), rebudgets the lane ports once from the resulting flat run, and closes
again with that set.

## RTL freeze and frozen outlines

The RTL is frozen at commit `492489b` (tag `rtl-freeze`). An RTL change from here needs
a reason from a report, a review finding or a failing test, named in its commit
(runs/rtl_freeze.rst). Three top changes have been made since, each with the bench, coverage
and mutants run again: the near-lane score offers, the constant upper bit of the compared
class and the lane scan pins joined to the ports (commit `24f7661`, from run 19's sign-off
run), and the decision's own reset branch (commit `c6920d0`, from run 20's global routing).
The outlines below are the frozen goals of the locked limits (`die_area_um2`).

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| lane | 231.660 x 94.230 | 227.340 x 89.910 | 55.3% (cells and SRAMs, routed, lane run 20) |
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
    make signoff         # both levels to GDS, signoff on each, the own checks, the hand-off views
    make handoff         # the hand-off views in build/handoff (doc/integration.rst)
    make lane-check top-check

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the four-state reset simulation, the lane flow through placement with its
floorplan and constraint checks, `signoff run --early` on the placed lane and on
the top's global placement (on views written from the placed lane), and prints
`N passed, N failed`. The routed flow is too long for CI, so `make signoff` is
run by hand, and its figures are recorded in runs/.
