# Withernsea-ISC

Withernsea-ISC is the image-based sort classifier of an imaging cell sorter ASIC.
Camera lines arrive on a 128-bit stream, the top cuts a 32x32 crop for each cell
and hands it to one of eight lanes, each lane runs a fixed three-layer INT8
network on a 4-pixel by `OC_WIDTH`-channel MAC array, and the top turns the eight
class scores into an in-order sort decision for the pulse-gate driver. Control is
AXI4-Lite on a 2:1 clock. The design targets ASAP7 at 1.2 GHz: one hardened lane
partition (`isc_lane`, ten SRAMs) placed eight times under a shared top
(`isc_top`), 80 SRAMs in all.

![Routed top (run 23): eight lanes in two rows, the spine between them with its cells by unit, and the PLL keep-out in the control column](runs/isc_top_final.png)

**Status: the lane is signed off; the top is not.** Lane run 23 passes its whole `signoff run`
(SIGNOFF PASS isc_lane, recorded in runs/signoff.csv, commit `7d25863`). Top run 23, built on
lane run 23's views, passes every check of its whole sign-off run but two (runs/isc_run23.rst):
hold at FF on 73 row ingress inputs, down to -5.4 ps, and the clock slew of one register clock
pin (85.4 ps at TT against 60 ps). Flat timing of both levels across all eight lanes meets setup
in both modes (+9.7 ps at SS) and keeps the lanes' clocks within the specification's 41.7 ps, and
misses only the same row input hold. The lane port budgets were rebudgeted once,
from run 21's flat timing (commit `e77463d`), and every lane port meets them in the flat run. No
release has been made. The figures below come from the builds of commit `6668e1f` (lane from
flow `d852ded`) unless a row names another run.

## Targets and results

Lane figures are from the whole sign-off run of lane run 23. Top figures are from the whole
sign-off run of top run 23 (first ECO round), flat figures from flat timing of that run
(runs/isc_run23.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1.2 GHz (833.3 ps) | func: setup +16.0 ps at SS, hold +2.3 ps at FF; shift: setup +682.2 ps, hold +2.3 ps | lane run 23 sign-off (PASS) |
| Core clock, top | 1.2 GHz (833.3 ps) | func: setup +13.6 ps at SS, hold -5.4 ps at FF (73 row ingress endpoints, open); shift: setup +763.8 ps, hold -5.4 ps (open) | top run 23 sign-off |
| Flat timing across both levels | no failing path | all eight lanes, both levels' sign-off layouts and SPEF: func setup +9.7 ps at SS, shift setup +743.5 ps; hold -5.4 ps at FF on the top's row inputs (open), +25.8 ps at SS | scripts/flat_timing.sh, run 23 |
| Lane clock spread, flat | 41.7 ps between lanes and to the top | 24.4 ps between lanes, worst lane 36.2 ps from the top's registers at SS; 19.2 ps and 18.7 ps at FF | scripts/flat_timing.sh, run 23 |
| Lane port budgets | one set, rebudgeted once from flat timing | written from run 21's flat run (doc/budget_table.rst); lane run 23 meets them out of context, and the worst lane port in the flat run has +9.7 ps of setup and +6.6 ps of hold | scripts/rebudget.tcl, commit `e77463d`; runs 23 |
| Lane instance port slack | none negative | doc/instance_slack.rst: every instance positive in both modes; worst setup +9.7 ps at SS (lane 7, `rst_n`), worst hold +6.6 ps at FF (lane 1, `res_score[17]`) | scripts/instance_slack.tcl, run 23 |
| Scores after a cell's last row | 32,000 cycles | 27,796 (N(6)), bench latency 27,811 | bench `+test=workload` |
| Decision after the lane's result | 6 cycles | 6 far lanes, 5 near lanes (assertion) | bench `+test=lanes` |
| Sustained cell interval | 5,920 cycles | 5,595 | bench `+test=workload` |
| Lane cells (planned 27,000) | 54,000 | 30,174 synthesized, 35,283 placed and routed (taps and fill aside) | lane run 23 sign-off |
| Top own cells (planned 15,000) | 30,000 | 23,934 synthesized, 37,028 routed (taps and fill aside) | top run 23 sign-off, scripts/check_slvt.tcl |
| Lane utilization | 54% | 56.1% routed | lane run 23 sign-off |
| Plain channels | 12 um | 11.99 um between lanes | scripts/check_top_floorplan.tcl, run 23 |
| SLVT share | 35% a level | lane 23.5%, top 10.1% (final databases) | scripts/check_slvt.tcl, run 23 |
| Line and branch coverage | 90% | lane 100% / 100%, top 99.76% / 99.35% | sign-off runs, run 23 |
| Mutants caught | 26 of 30, 14 of 20 | lane 90% / 85%, top 90% / 90% | sign-off runs, run 23 |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.27%; top 1.54% | sign-off runs, run 23 |
| Power | none set | lane 20.07 mW; top 179.3 mW with its eight lanes | sign-off runs, run 23 |
| Scan chains | every chain shifts | lane 2 chains, top 16 chains each starting with one lane chain, all shift on the final netlists | scripts/sim_scan_shift.sh, run 23 |
| Scan enable | shift timing met | a tree of 3 levels at each level; shift setup met at both levels and flat | runs/isc_run20.rst, run 23 sign-off |
| Output budgets (review S4) | met | every `gate_` and `row_ready` output: setup at least +54.4 ps at SS, hold at least +82.7 ps at FF | top run 20 sign-off |
| Clock slew | 60 ps at TT | lane 34.0 ps; top 85.4 ps on one pin of 5,970 (first ECO round), within the limit after the second (timing checks only) | sign-off runs, run 23 |
| Port register skew | 41.7 ps | lane 24.3 ps, top 31.7 ps | sign-off runs, run 23 |
| DRC, LVS (metal trace) | clean | lane and top clean, no router violation | sign-off runs, run 23 |

## What is closed and what is open

Closed in this pass (runs/isc_run23.rst): the lane's sign-off, the lane-port setup misses of
flat timing, the top's setup, its slew pins and its port register skew. The lane's views now
hold every data input to an 80 ps transition, so the top buffers its long wires into the lanes
and its own timing sees them as flat timing does. Every top signal wire over 100 um gets
repeaters before the post-tree repair. Both ECOs end with threshold-voltage swaps on the
rerouted database's own extraction, and the top's ECO reads its constraints again against the
routed top's own clock arrival.

Open, each in signoff/pending with its figure: hold on the top's row inputs, where the setup and
hold windows of those paths leave almost no room (runs/isc_run23.rst gives the arithmetic); the
clock slew of one top register; and flat timing, which fails on the same row input hold. A second
ECO round for both is in the flow (commit `87f7520`): it makes the row paths' hold buffers SLVT,
which cost less setup for the same hold, and gives the one clock pin a buffer. On run 23 it
routed clean, and the timing checks of sign-off (no whole run) then read the 73 row hold misses
and the clock slew pin gone, with one row input at -7.5 ps of setup at SS and hold -2.5 ps on
the scan input of the re-buffered register (runs/isc_run23.rst).

Weaknesses found in this pass and not yet fixed:

* `flow/scripts/eco_vt.tcl` read each cell's own slacks from `get_property`, which gives ps,
  and converted them as if they were seconds, so that its per-cell floors (4 ps of hold on
  setup swaps, 16 ps of setup on hold swaps) acted as 0 ps. Run 23's figures come from that
  behaviour. The script now writes the guards as they acted (positive slack), and its check of
  the design's setup WNS reads the WNS again after a full timing update where the incremental
  one reads it over 50 ps off.
* The lane's ECO still reads the constraints that its flow wrote after the tree, with the
  reference register chosen then. The top's ECO writes them again first
  (`flow/isc_top/fresh_sdc.tcl`).
* Lane run 23's threshold-voltage round was run by hand on the database that its ECO stage had
  written, after that stage stopped on a Tcl error once its database was written (its script
  was edited while it ran), and the stage's stamp was set by hand. A clean build runs the whole
  stage.

The next pass builds both levels from a clean checkout with `make signoff` and makes release 1.0
if both levels pass. A clean-clone run of `.ci/run` with an empty HOME on commit `c9878c2`
passed 7 of 7.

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
| lane | 231.660 x 94.230 | 227.340 x 89.910 | 56.1% (cells and SRAMs, routed, lane run 23) |
| top | 1133.514 x 235.170 | 1129.194 x 230.850 | 69.2% routed (sign-off run of run 23; cells, taps and lanes over the core) |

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
