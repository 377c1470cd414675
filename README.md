# Withernsea-ISC

Withernsea-ISC is the image-based sort classifier of an imaging cell sorter ASIC.
Camera lines arrive on a 128-bit stream, the top cuts a 32x32 crop for each cell
and hands it to one of eight lanes, each lane runs a fixed three-layer INT8
network on a 4-pixel by `OC_WIDTH`-channel MAC array, and the top turns the eight
class scores into an in-order sort decision for the pulse-gate driver. Control is
AXI4-Lite on a 2:1 clock. The design targets ASAP7 at 1.2 GHz: one hardened lane
partition (`isc_lane`, ten SRAMs) placed eight times under a shared top
(`isc_top`), 80 SRAMs in all.

![Routed top (run 25, `make top-picture`): eight lanes in two rows, the spine between them with its cells by unit, and the PLL keep-out in the control column](runs/isc_top_final.png)

**Status: signed off, release 1.0.** From a clean checkout, `make signoff` builds both levels
to GDS in one pass, and on that build `signoff run` reads SIGNOFF PASS at both levels, every own
check passes (floorplans, routed layers, SLVT share, scan shift of all chains, four-state
reset) and flat timing across all eight lanes is met. signoff/pending is empty. Release 1.0 is
commit `cbcbbf2` (tag `release-1.0`); its design, flow and constraints are those of `f103fca`.
The lane port budgets were rebudgeted once, from run 21's flat timing (commit `e77463d`). The
figures below come from lane run 23 (equal to lane runs 25 and 26) and top run 25 (equal to top
run 26) unless a row names another run.

## Release 1.0

Run 25 is `SIGNOFF_RELEASE=1 make signoff` of commit `f103fca` from an empty build/ (4 h 57
min). Its target refused its own sign-off runs, since that commit passed `--record` and
`--release` in one run (fixed in `5ace961`), so its four sign-off runs were started by hand on
the build that the target had made (runs/isc_run25.rst):

| Level | Recorded run (`--record`) | Release bars (`--release`) |
|---|---|---|
| `isc_lane` | SIGNOFF PASS, 28 passed, 997 s | SIGNOFF PASS, 29 passed, 1,548 s |
| `isc_top` | SIGNOFF PASS, 29 passed, 2,689 s | SIGNOFF PASS, 30 passed, 4,325 s |

Run 26 is the same target on commit `747d993`, which has the same build inputs. It rebuilt both
levels exactly as run 25 did and ran both recorded sign-off runs inside the target to SIGNOFF
PASS (lane 28 passed in 532 s, top 29 passed in 2,808 s), with every own check passing and
runs/signoff.csv unchanged (runs/isc_run26.rst). Its lane release run passed too (SIGNOFF PASS,
29 passed, 745 s). Its top release run had not ended when this README was written.

No item is pending, so the release carries no waived check. The thin margins and the weaknesses
listed under the open items below still stand.

## Targets and results

Lane figures are from the whole sign-off run of lane run 23, which lane run 25 repeats exactly.
Top figures are from the whole sign-off run of top run 25 (clean `make signoff` of commit
`f103fca`), flat figures from flat timing of lane run 25 and top run 25 on both levels' sign-off
layouts (runs/isc_run25.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1.2 GHz (833.3 ps) | func: setup +16.0 ps at SS, hold +2.3 ps at FF; shift: setup +682.2 ps, hold +2.3 ps | lane run 23 sign-off (PASS) |
| Core clock, top | 1.2 GHz (833.3 ps) | func: setup +10.6 ps at SS, hold +0.6 ps at FF; shift: setup +753.0 ps, hold +0.6 ps | top run 25 sign-off (PASS) |
| Flat timing across both levels | no failing path | all eight lanes, both levels' sign-off layouts and SPEF: func setup +10.6 ps at SS, shift setup +729.9 ps; hold +0.6 ps at FF, +24.5 ps at SS | scripts/flat_timing.sh, run 25 (PASS) |
| Lane clock spread, flat | 41.7 ps between lanes and to the top | 24.2 ps between lanes, worst lane 39.1 ps from the top's registers at SS; 15.5 ps and 20.0 ps at FF | scripts/flat_timing.sh, run 25 |
| Lane port budgets | one set, rebudgeted once from flat timing | written from run 21's flat run (doc/budget_table.rst); lane run 23 meets them out of context, and the worst lane port in the flat run has +14.8 ps of setup and +7.9 ps of hold | scripts/rebudget.tcl, commit `e77463d`; run 25 |
| Lane instance port slack | none negative | doc/instance_slack.rst: every instance positive in both modes; worst setup +14.8 ps at SS (lane 0, `crop_word[52]`), worst hold +7.9 ps at FF (lane 1, `res_score[75]`) | scripts/instance_slack.tcl, run 25 |
| Scores after a cell's last row | 32,000 cycles | 27,796 (N(6)), bench latency 27,811 | bench `+test=workload` |
| Decision after the lane's result | 6 cycles | 6 far lanes, 5 near lanes (assertion) | bench `+test=lanes` |
| Sustained cell interval | 5,920 cycles | 5,595 | bench `+test=workload` |
| Lane cells (planned 27,000) | 54,000 | 30,174 synthesized, 35,283 placed and routed (taps and fill aside) | lane run 23 sign-off |
| Top own cells (planned 15,000) | 30,000 | 23,934 synthesized, 37,296 routed (taps and fill aside) | top run 25 sign-off, scripts/check_slvt.tcl |
| Lane utilization | 54% | 56.1% routed | lane run 23 sign-off |
| Plain channels | 12 um | 11.988 um between lanes (run 25), 11.790 um at the keep-out (run 23r, the same floorplan) | scripts/check_top_floorplan.tcl |
| SLVT share | 35% a level | lane 23.5%, top 11.57% (final databases) | scripts/check_slvt.tcl, run 25 |
| Line and branch coverage | 90% | lane 100% / 100%, top 99.76% / 99.35% | sign-off runs, lane run 23, top run 25 |
| Mutants caught | 26 of 30, 14 of 20 | lane 90% / 85%, top 90% / 90% | sign-off runs, lane run 23, top run 25 |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.27%; top 1.38% (VDD; VSS 1.22%) | sign-off runs, lane run 23, top run 25 |
| Power | none set | lane 20.07 mW; top 179.3 mW with its eight lanes | sign-off runs, lane run 23, top run 25 |
| Scan chains | every chain shifts | lane 2 chains, top 16 chains each starting with one lane chain, all shift on the final netlists | scripts/sim_scan_shift.sh, run 25 |
| Scan enable | shift timing met | a tree of 3 levels at each level; shift setup met at both levels and flat | runs/isc_run20.rst, run 23 sign-off |
| Output budgets (review S4) | met | every `gate_` and `row_ready` output: setup at least +137.6 ps at SS (`gate_valid`); every output's hold at least +46.0 ps at FF (`s_axi_rvalid`) | top run 25 sign-off |
| Clock slew | 60 ps at TT | lane 34.0 ps; top 39.6 ps | sign-off runs, lane run 23, top run 25 |
| Port register skew | 41.7 ps | lane 24.3 ps, top 37.8 ps | sign-off runs, lane run 23, top run 25 |
| DRC, LVS (metal trace) | clean | lane and top clean (258 rules), no routing violation, LVS metal trace clean | sign-off runs, lane run 23, top run 25 |

## What is closed and what is open

Closed (runs/isc_run25.rst): the lane's sign-off; the top's sign-off (SIGNOFF PASS, run 25); both levels with the release bars; flat timing across both levels and all eight lanes in both modes at SS and FF;
the lanes' clock spread. The lane's views hold every data input to an 80 ps transition, so the
top buffers its long wires into the lanes and its own timing sees them as flat timing does.
Every top signal wire over 100 um gets repeaters before the post-tree repair. Both ECOs end with
threshold-voltage swaps on the rerouted database's own extraction, and the top's ECO reads its
constraints again against the routed top's own clock arrival. The top's ECO then runs a second
round (slew and capacitance repair, SLVT hold buffers and capture registers on the row inputs,
a buffer on each clock pin over 58 ps at SS, every net rerouted) and a last threshold-voltage
round with a slew pass and guard, in which registers take part, which mended the second round's
last setup and hold misses without new routing (run 25: -9.0 to +10.8 ps of setup and -1.2 to
+0.7 ps of hold in the ECO's view).

Open:

* Margins are thin at the top: hold +0.6 ps at FF on row ingress inputs and port register skew
  37.8 ps against 41.7 ps. The row inputs are timed against a reference register, and OpenSTA
  removes no common clock path between it and the capture register, so each path pays the
  tree's whole early-late spread, and each full reroute of the ECO moves their hold by a few
  ps. The ECO's second round buffers hold endpoints under 1 ps only; the last round cannot add
  a cell. A last round that buffers the few endpoints left and routes only their nets was tried
  twice on run 24's top and is not in the flow: the first trial's router stopped with
  DRT-1231 on an untouched register's SE pin, and the second, with the placed cells held in
  place, was stopped for memory beside run 25 (runs/isc_run25.rst).

Weaknesses found and not yet fixed:

* The lane's ECO still reads the constraints that its flow wrote after the tree, with the
  reference register chosen then. The top's ECO writes them again first
  (`flow/isc_top/fresh_sdc.tcl`).
* Lane run 23's threshold-voltage round was run by hand on the database that its ECO stage had
  written, after that stage stopped on a Tcl error once its database was written (its script
  was edited while it ran), and the stage's stamp was set by hand. Top run 23r's second and
  third rounds and its finish were run by hand in the same way. A clean build runs each whole
  stage: runs 24 and 25 did, and lane runs 24 and 25 give lane run 23's figures exactly.
* Run 25's four sign-off runs were started by hand on its build after `make signoff` had ended,
  since the tool refused the target's combined `--record --release` runs. Run 26 ran the
  target's recorded runs to SIGNOFF PASS at both levels from a clean checkout of `747d993`, and
  the lane's release run too. Its top release run had not ended when this README was written, so
  the target's release step has not yet been seen to finish.
* Up to run 23, `flow/scripts/eco_vt.tcl` read each cell's own slacks from `get_property`,
  which gives ps, and converted them as if they were seconds, so that its per-cell floors acted
  as any positive slack. Run 23's figures come from that behaviour. From commit `5041101` the
  guards are written as they acted (positive slack), and the design-WNS check reads the WNS
  again after a full timing update where the incremental update reads it over 50 ps off.

A clean-clone run of `.ci/run` with an empty HOME on commit `62db015` passed 7 of 7; its steps took 1,243 s, beside run 26's top stages on the same machine.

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
