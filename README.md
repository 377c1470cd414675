# Withernsea-ISC

Withernsea-ISC is the image-based sort classifier of an imaging cell sorter ASIC.
Camera lines arrive on a 128-bit stream, the top cuts a 32x32 crop for each cell
and hands it to one of eight lanes, each lane runs a fixed three-layer INT8
network on a 4-pixel by `OC_WIDTH`-channel MAC array, and the top turns the eight
class scores into an in-order sort decision for the pulse-gate driver. Control is
AXI4-Lite on a 2:1 clock. The design targets ASAP7 at 1.2 GHz: one hardened lane
partition (`isc_lane`, ten SRAMs) placed eight times under a shared top
(`isc_top`), 80 SRAMs in all.

![Routed top (run 21): eight lanes in two rows, the spine between them with its cells by unit, and the PLL keep-out in the control column](runs/isc_top_final.png)

**Status: not signed off.** Lane run 21 and top run 21 are built to GDS, each with a whole
`signoff run` in both modes at SS, TT and FF (runs/isc_run21.rst). The lane fails one hold path
by 1.2 ps at FF. The top fails setup from the result selection to the decision (-29.8 ps at SS),
hold and clock skew on six row ingress registers clocked 88 ps late behind a wire-buffer branch,
and slew on 9 pins. Flat timing now keeps the eight lanes' clocks within the specification's
41.7 ps (28.0 ps apart at SS), and the lane port budgets have been rebudgeted once from that flat
run (commit `e77463d`); the misses that flat timing showed were lane ports whose top side takes
more than the old 55% budget. Lane run 22, the first built with the new set (flow `a79ad8a`), is
SIGNOFF OPEN: every check passes but slack (setup -12.0 ps at SS on the configuration bus, shift
output hold -13.8 ps at FF on `scan_out`, runs/isc_run22.rst); the ECO fixes for both are
committed (`2ea2cb7`) and not built. Top run 22 (timing checks only) meets setup (+14.3 ps at
SS) and slew, and misses hold on `row_data` (-38.1 ps at FF) and clock skew and slew on 80 row
ingress registers that its ECO moved (the move is taken out again); flat timing of run 22 keeps
the lanes' clocks within 24.3 ps and misses setup on 8 lane-port paths (-59.2 ps at SS). Each miss stands in signoff/pending with its figure. The figures below are from the
builds of commit `ce23402` (lane flow `431131e`, top ECO `bea3c7e`) unless a row names run 22.

## Targets and results

Lane figures are from the whole sign-off run of lane run 21. Top figures are from the whole
sign-off run of top run 21 and from flat timing of both sign-off layouts (runs/isc_run21.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1.2 GHz (833.3 ps) | func: setup +29.3 ps at SS, hold -1.2 ps at FF (1 endpoint, open); shift: setup +1,599.0 ps at SS | lane run 21 sign-off |
| Core clock, top | 1.2 GHz (833.3 ps) | func: setup -29.8 ps at SS (54 endpoints, `sel_score` to the decision), hold -36.6 ps at FF (50 endpoints, `row_data` inputs); shift: setup +805.5 ps, hold -36.6 ps at FF (open) | top run 21 sign-off |
| Flat timing across both levels | no failing path | all eight lanes with both levels' sign-off SPEF, lane budgets still 55%: func setup -89.3 ps at SS (configuration bus into lanes 0 and 4, whose top side takes 548.2 ps), hold -36.6 ps at FF (the top's `row_data`); shift setup +756.1 ps, hold +19.2 ps at SS (open) | scripts/flat_timing.sh, run 21 |
| Lane clock spread, flat | 41.7 ps between lanes and to the top | 28.0 ps between lanes, worst lane 34.6 ps before the top at SS; 13.1 ps and 22.4 ps at FF (run 20: 101.3 ps) | scripts/flat_timing.sh, run 21 |
| Lane port budgets | one set, rebudgeted once from flat timing | written from run 21's flat run (doc/budget_table.rst); lane run 22 on it: `sdc` passes, setup -12.0 ps at SS (26 endpoints), shift output hold -13.8 ps at FF (open) | scripts/rebudget.tcl, commit `e77463d`; lane run 22 sign-off |
| Lane instance port slack | none negative | doc/instance_slack.rst: func setup at SS -89.3 ps (lane 4), -86.9 ps (lane 0), -33.0 ps (lane 7), -29.8 ps (lane 3), the rest positive; hold at FF +2.5 ps at worst | scripts/instance_slack.tcl, run 21 |
| Scores after a cell's last row | 32,000 cycles | 27,796 (N(6)), bench latency 27,811 | bench `+test=workload` |
| Decision after the lane's result | 6 cycles | 6 far lanes, 5 near lanes (assertion) | bench `+test=lanes` |
| Sustained cell interval | 5,920 cycles | 5,595 | bench `+test=workload` |
| Lane cells (planned 27,000) | 54,000 | 30,174 synthesized, 32,904 placed and routed (taps and fill aside) | lane run 21 sign-off |
| Top own cells (planned 15,000) | 30,000 | 23,934 synthesized, 33,466 routed (taps and fill aside) | top run 21 sign-off, scripts/check_slvt.tcl |
| Lane utilization | 54% | 55.3% routed | lane run 21 sign-off |
| Plain channels | 12 um | 11.99 um between lanes, 11.79 um beside the keep-out | `make top-check`, scripts/check_top_floorplan.tcl on run 21 |
| SLVT share | 35% a level | lane 24.6%, top 10.8% (final) | scripts/check_slvt.tcl, run 21 |
| Line and branch coverage | 90% | lane 100% / 100%, top 99.76% / 99.35% | sign-off runs, run 21 |
| Mutants caught | 26 of 30, 14 of 20 | lane 27 / 18, top 27 / 18 | runs/bench_mutants.rst |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.21% VDD; top 1.72% VDD, 1.22% VSS | sign-off runs, run 21 |
| Power | none set | lane 19.9 mW; top 178.5 mW with its eight lanes | sign-off runs, run 21 |
| Scan chains | every chain shifts | lane 2 x 1,576 flops; top 16 chains of 1,685 to 2,160 flops, each starting with one lane chain, all shift on the final netlists | scripts/sim_scan_shift.sh, run 21 |
| Scan enable | shift timing met | a tree of 3 levels at each level; shift setup met at both levels and flat | runs/isc_run20.rst, run 21 sign-off |
| Output budgets (review S4) | met | every `gate_` and `row_ready` output: setup at least +54.4 ps at SS, hold at least +82.7 ps at FF | top run 20 sign-off |
| DRC, LVS (metal trace) | clean | lane and top clean, no router violation | sign-off runs, run 21 |

## What is closed and what is open

Closed in this pass (runs/isc_run21.rst): the lanes' clock spread after routing. The lane's
abstract stage now measures its mean register insertion, every lane pin gets a chain, and the
top's ECO trims each chain on the extracted parasitics: flat timing puts the lanes 28.0 ps apart
at SS (run 20: 101.3 ps). With it, the one rebudget of the lane ports was made from run 21's
flat run. The lane's port register skew (26.0 ps, was 45.0 ps), `aclk` to `clk` setup at the top
(run 20: -29.1 ps) pass, and both levels' figures are recorded in runs/signoff.csv.

Open, each in signoff/pending with its figure: a lane hold path at -1.2 ps (the ECO now keeps a
20 ps margin, not built); at the top, six row ingress registers 88 ps late behind a wire-buffer
branch that the balance step did not recognise (fixed in the flow, not built), and with them
`row_data` hold (-36.6 ps at FF) and port register skew (87.9 ps); setup from `sel_score` to the
decision (-29.8 ps at SS), which the ECO's reroute brought; 9 slew pins (387.5 ps); the top's
levels check, which follows the lane's report; flat timing, whose lane port misses are what the
rebudget answers.

The next pass finishes top run 22, builds both levels again with the lane ECO's setup margin
and `scan_out` hold budget, runs the whole sign-off and flat timing, and then makes release 1.0
from a clean checkout. A clean-clone run of `.ci/run` on commit `a79ad8a` passed 7 of 7.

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
| lane | 231.660 x 94.230 | 227.340 x 89.910 | 55.3% (cells and SRAMs, routed, lane run 21) |
| top | 1133.514 x 235.170 | 1129.194 x 230.850 | 69.0% routed (sign-off run of run 21; cells, taps and lanes over the core) |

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
