# Withernsea-ISC

Withernsea-ISC is the image-based sort classifier of an imaging cell sorter ASIC.
Camera lines arrive on a 128-bit stream, the top cuts a 32x32 crop for each cell
and hands it to one of eight lanes, each lane runs a fixed three-layer INT8
network on a 4-pixel by `OC_WIDTH`-channel MAC array, and the top turns the eight
class scores into an in-order sort decision for the pulse-gate driver. Control is
AXI4-Lite on a 2:1 clock. The design targets ASAP7 at 1.2 GHz: one hardened lane
partition (`isc_lane`, ten SRAMs) placed eight times under a shared top
(`isc_top`), 80 SRAMs in all.

![Routed top (run 23r): eight lanes in two rows, the spine between them with its cells by unit, and the PLL keep-out in the control column](runs/isc_top_final.png)

**Status: the lane is signed off; the top is not.** Lane run 23 passes its whole `signoff run`
(SIGNOFF PASS isc_lane, recorded in runs/signoff.csv, commit `7d25863`), and lane run 24, built
from a clean checkout by `make signoff`, passes again with the same figures. Top run 23r (run
23's database with the ECO's second round and a threshold-voltage round after it, each run by
hand) passes every timing, clock, electrical, layout and function check of its whole sign-off
run, and flat timing with it passes across all eight lanes (runs/isc_run23.rst). Top run 24,
built in one pass by the same `make signoff` (commit `e39159b`, 5 h 3 min in all), fails three
checks of its sign-off run: hold at FF by up to 1.9 ps on three row ingress inputs, slew on 7
pins (347.7 ps at SS against 320 ps) after the ECO's second round, and clock slew on 2 pins
(69.4 ps at TT against 60 ps). Flat timing of run 24 fails on the same
three inputs only (runs/isc_run24.rst, signoff/pending). The row inputs' setup and
hold windows leave little room, and the ECO's last round cannot buy hold there with threshold
voltage. No release has been made. The lane port budgets were rebudgeted once, from run 21's
flat timing (commit `e77463d`). The figures below come from lane run 23 and top run 23r unless
a row names another run.

## Targets and results

Lane figures are from the whole sign-off run of lane run 23. Top figures are from the whole
sign-off run of top run 23r (run 23 with the second and third ECO rounds), flat figures from flat
timing of lane run 23 and top run 23r (runs/isc_run23.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1.2 GHz (833.3 ps) | func: setup +16.0 ps at SS, hold +2.3 ps at FF; shift: setup +682.2 ps, hold +2.3 ps | lane run 23 sign-off (PASS) |
| Core clock, top | 1.2 GHz (833.3 ps) | func: setup +14.9 ps at SS, hold +0.3 ps at FF; shift: setup +762.4 ps, hold +0.3 ps | top run 23r sign-off (FAIL only on record and a pending row since removed) |
| Flat timing across both levels | no failing path | all eight lanes, both levels' sign-off layouts and SPEF: func setup +10.0 ps at SS, shift setup +742.1 ps; hold +0.3 ps at FF, +22.7 ps at SS | scripts/flat_timing.sh, runs 23 and 23r (PASS) |
| Lane clock spread, flat | 41.7 ps between lanes and to the top | 24.4 ps between lanes, worst lane 25.9 ps from the top's registers at SS; 20.5 ps and 15.9 ps at FF | scripts/flat_timing.sh, runs 23 and 23r |
| Lane port budgets | one set, rebudgeted once from flat timing | written from run 21's flat run (doc/budget_table.rst); lane run 23 meets them out of context, and the worst lane port in the flat run has +10.0 ps of setup and +15.6 ps of hold | scripts/rebudget.tcl, commit `e77463d`; runs 23 and 23r |
| Lane instance port slack | none negative | doc/instance_slack.rst: every instance positive in both modes; worst setup +10.0 ps at SS (lane 7, `rst_n`), worst hold +15.6 ps at FF (lane 1, `res_score[17]`) | scripts/instance_slack.tcl, runs 23 and 23r |
| Scores after a cell's last row | 32,000 cycles | 27,796 (N(6)), bench latency 27,811 | bench `+test=workload` |
| Decision after the lane's result | 6 cycles | 6 far lanes, 5 near lanes (assertion) | bench `+test=lanes` |
| Sustained cell interval | 5,920 cycles | 5,595 | bench `+test=workload` |
| Lane cells (planned 27,000) | 54,000 | 30,174 synthesized, 35,283 placed and routed (taps and fill aside) | lane run 23 sign-off |
| Top own cells (planned 15,000) | 30,000 | 23,934 synthesized, 37,260 routed (taps and fill aside) | top run 23r sign-off, scripts/check_slvt.tcl |
| Lane utilization | 54% | 56.1% routed | lane run 23 sign-off |
| Plain channels | 12 um | 11.988 um between lanes, 11.790 um at the keep-out | scripts/check_top_floorplan.tcl, run 23r |
| SLVT share | 35% a level | lane 23.5%, top 11.35% (final databases) | scripts/check_slvt.tcl, runs 23 and 23r |
| Line and branch coverage | 90% | lane 100% / 100%, top 99.76% / 99.35% | sign-off runs, runs 23 and 23r |
| Mutants caught | 26 of 30, 14 of 20 | lane 90% / 85%, top 90% / 90% | sign-off runs, runs 23 and 23r |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.27%; top 1.54% | sign-off runs, runs 23 and 23r |
| Power | none set | lane 20.07 mW; top 179.3 mW with its eight lanes | sign-off runs, runs 23 and 23r |
| Scan chains | every chain shifts | lane 2 chains, top 16 chains each starting with one lane chain, all shift on the final netlists | scripts/sim_scan_shift.sh, runs 23 and 23r |
| Scan enable | shift timing met | a tree of 3 levels at each level; shift setup met at both levels and flat | runs/isc_run20.rst, run 23 sign-off |
| Output budgets (review S4) | met | every `gate_` and `row_ready` output: setup at least +121.4 ps at SS (`gate_valid`); every output's hold at least +45.6 ps at FF | top run 23r sign-off |
| Clock slew | 60 ps at TT | lane 34.0 ps; top 30.7 ps | sign-off runs, runs 23 and 23r |
| Port register skew | 41.7 ps | lane 24.3 ps, top 30.3 ps | sign-off runs, runs 23 and 23r |
| DRC, LVS (metal trace) | clean | lane and top clean, no router violation | sign-off runs, runs 23 and 23r |

## What is closed and what is open

Closed (runs/isc_run23.rst): the lane's sign-off; every timing, clock and electrical item of the
top's sign-off; flat timing across both levels and all eight lanes in both modes at SS and FF;
the lanes' clock spread. The lane's views hold every data input to an 80 ps transition, so the
top buffers its long wires into the lanes and its own timing sees them as flat timing does.
Every top signal wire over 100 um gets repeaters before the post-tree repair. Both ECOs end with
threshold-voltage swaps on the rerouted database's own extraction, and the top's ECO reads its
constraints again against the routed top's own clock arrival. The top's ECO then runs a second
round (SLVT hold buffers on the row inputs, a buffer on a slow clock pin, every net rerouted)
and a last threshold-voltage round in which registers may go slower, which mended the second
round's last setup and hold misses without new routing.

Open:

* The top from one clean `make signoff` (run 24) misses hold at FF on three row ingress inputs,
  -1.9 ps at worst, and slew at SS on 7 pins, 347.7 ps at worst against 320 ps
  (signoff/pending, runs/isc_run24.rst). The ECO's second round repairs no slew before it
  routes every net again, and its threshold-voltage rounds check no slew. Two register clock
  pins read 69.4 ps of slew at TT against 60 ps; the touch-up's bound (80 ps at SS in the ECO's
  view) let them through. Top run 23r passed the same checks at
  +0.3 ps, but it was built by hand, stage by stage, and its sign-off run was not recorded.
  The ECO now repairs slew and capacitance before the second round's hold repair
  (`flow/isc_top/eco_round2.tcl`), bounds clock pins at 58 ps at SS in the touch-up, makes the
  touch-up's hold endpoint registers SLVT (`flow/isc_top/eco_touchup.tcl`), and the last
  threshold-voltage round has a slew pass and a slew guard (`flow/scripts/eco_vt.tcl`,
  `::eco_vt_slew`, set in `flow/isc_top/eco_round3.tcl` only, so that the lane and the top's
  first round run as in run 24). These fixes have no sign-off result yet; the next clean
  `make signoff` (run 25) is their first build.
* The row inputs are timed against a reference register, and OpenSTA removes no common clock
  path between it and the capture register, so each path pays the tree's whole early-late
  spread. Hold needs about 83 ps of data delay at FF where setup allows about 218 ps at SS, and
  the hold buffers take 1.6 (SLVT) to 2.2 (RVT) times longer at SS than at FF. A fix that buys
  hold at a better ratio (wire delay, or a register with a longer clock path at FF only) or a
  targeted hold buffer with its own reroute is the next step.
* Release 1.0 waits for a top that passes from a clean build.

Weaknesses found and not yet fixed:

* The lane's ECO still reads the constraints that its flow wrote after the tree, with the
  reference register chosen then. The top's ECO writes them again first
  (`flow/isc_top/fresh_sdc.tcl`).
* Lane run 23's threshold-voltage round was run by hand on the database that its ECO stage had
  written, after that stage stopped on a Tcl error once its database was written (its script
  was edited while it ran), and the stage's stamp was set by hand. Top run 23r's second and
  third rounds and its finish were run by hand in the same way. A clean build runs each whole
  stage.
* Up to run 23, `flow/scripts/eco_vt.tcl` read each cell's own slacks from `get_property`,
  which gives ps, and converted them as if they were seconds, so that its per-cell floors acted
  as any positive slack. Run 23's figures come from that behaviour. From commit `5041101` the
  guards are written as they acted (positive slack), and the design-WNS check reads the WNS
  again after a full timing update where the incremental update reads it over 50 ps off.

A clean-clone run of `.ci/run` with an empty HOME on commit `26c08c6` passed 7 of 7; its steps took 1,785 s, beside a flow run on the same machine.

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
    SIGNOFF_RELEASE=1 make signoff   # the same, then a run a level with the release bars (--release) in build/signoff_release
    make handoff         # the hand-off views in build/handoff (doc/integration.rst)
    make lane-check top-check

`make test` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the four-state reset simulation, the lane flow through placement with its
floorplan and constraint checks, `signoff run --early` on the placed lane and on
the top's global placement (on views written from the placed lane), and prints
`N passed, N failed`. The routed flow is too long for CI, so `make signoff` is
run by hand, and its figures are recorded in runs/.
