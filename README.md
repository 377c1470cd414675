# Withernsea-ISC

Withernsea-ISC is the image-based sort classifier of an imaging cell sorter ASIC.
Camera lines arrive on a 128-bit stream, the top cuts a 32x32 crop for each cell
and hands it to one of eight lanes, each lane runs a fixed three-layer INT8
network on a 4-pixel by `OC_WIDTH`-channel MAC array, and the top turns the eight
class scores into an in-order sort decision for the pulse-gate driver. Control is
AXI4-Lite on a 2:1 clock. The design targets ASAP7 at 1.2 GHz: one hardened lane
partition (`isc_lane`, ten SRAMs) placed eight times under a shared top
(`isc_top`), 80 SRAMs in all.

![Routed top (release 1.1 build, run 28, `make top-picture`): eight lanes in two rows, the spine between them with its cells by unit, and the PLL keep-out in the control column](runs/isc_top_final.png)

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.0 | `cbcbbf2` | first release | SIGNOFF PASS at both levels, recorded and with the release bars (run 25) |
| 1.1 | not released (built from `84ae6c4`, run 28) | `CLASS_ENABLE` at 0x018, made as an ECO on release 1.0's routed top | `isc_lane` SIGNOFF PASS; `isc_top` SIGNOFF FAIL on `routing` (226 spacing violations beside the rerouted nets) and `drc`; 29 other checks pass, `frozen`, `equiv` and `rtl` among them (runs/isc_run28.rst) |

Release 1.0 was built by a clean `make signoff` of commit `f103fca` (the same design, flow and
constraints as `cbcbbf2`). Its sign-off runs (runs/isc_run25.rst):

| Level | Recorded run (`--record`) | Release bars (`--release`) |
|---|---|---|
| `isc_lane` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| `isc_top` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |

Release 1.1 adds a class sort enable (doc/specification.rst, Releases). The frozen 1.0 RTL,
model and testbench stay as they are; the change is a patch in `eco/release-1.1/`, which make
applies to a copy in `build/release-1.1`. `make start` rebuilds release 1.0's final top from the
files of commit `cbcbbf2`, and `make top-final` adds the new cells to it in free sites, routes
the changed nets with every other wire held (`flow/isc_top/held_route.py`), runs a
threshold-voltage round and finishes the top. The lane is built once and serves both releases.
The ECO's cells on the top are in runs/isc_top_eco_cells.png.

## Targets and results

Figures are release 1.0's: lane run 23 (repeated exactly by lane runs 25 and 26) and top run 25,
commit `f103fca`, from the whole sign-off runs unless the row names another source.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1.2 GHz (833.3 ps) | func: setup +16.0 ps at SS, hold +2.3 ps at FF; shift: setup +682.2 ps | lane run 23 |
| Core clock, top | 1.2 GHz (833.3 ps) | func: setup +10.6 ps at SS, hold +0.6 ps at FF; shift: setup +753.0 ps | top run 25 |
| Flat timing across both levels | no failing path | all eight lanes: func setup +10.6 ps at SS, hold +0.6 ps at FF; shift setup +729.9 ps | scripts/flat_timing.sh, run 25 |
| Lane clock spread, flat | 41.7 ps | 24.2 ps between lanes, worst lane 39.1 ps from the top's registers at SS | scripts/flat_timing.sh, run 25 |
| Lane port budgets | one set, rebudgeted once | written from flat run 21 (commit `e77463d`, doc/budget_table.rst); every instance positive, worst +14.8 ps setup, +7.9 ps hold (doc/instance_slack.rst) | run 25 |
| Scores after a cell's last row | 32,000 cycles | 27,796 (N(6)), bench latency 27,811 | bench `+test=workload` |
| Decision after the lane's result | 6 cycles | 6 far lanes, 5 near lanes (assertion) | bench `+test=lanes` |
| Sustained cell interval | 5,920 cycles | 5,595 | bench `+test=workload` |
| Lane cells (planned 27,000) | 54,000 | 30,174 synthesized, 35,283 routed | lane run 23 |
| Top own cells (planned 24,000) | 30,000 | 23,934 synthesized, 37,296 routed | top run 25 |
| Lane utilization | 54% | 56.1% routed | lane run 23 |
| Plain channels | 12 um | 11.988 um between lanes | scripts/check_top_floorplan.tcl, run 25 |
| SLVT share | 35% a level | lane 23.5%, top 11.57% | scripts/check_slvt.tcl, run 25 |
| Line and branch coverage | 90% | lane 100% / 100%, top 99.76% / 99.35% | lane run 23, top run 25 |
| Mutants caught | 26 of 30, 14 of 20 | lane 27 / 17, top 27 / 18 | lane run 23, top run 25 |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.27%, top 1.38% (VDD) | lane run 23, top run 25 |
| Power | none set | lane 20.07 mW, top 179.3 mW with its lanes | lane run 23, top run 25 |
| Scan chains | every chain shifts | lane 2 chains, top 16 chains | scripts/sim_scan_shift.sh, run 25 |
| Clock slew | 60 ps at TT | lane 34.0 ps, top 39.6 ps | lane run 23, top run 25 |
| Port register skew | 41.7 ps | lane 24.3 ps, top 37.8 ps | lane run 23, top run 25 |
| DRC, LVS (metal trace) | clean | both levels clean | lane run 23, top run 25 |

## What is closed and what is open

Closed: release 1.0, signed off at both levels with the release bars, every own check and flat
timing across all eight lanes (runs/isc_run25.rst; run 26 rebuilt it exactly, runs/isc_run26.rst).

Closed for release 1.1: its documents, patches and make targets; its function checks (bench 14
of 14, coverage 99.84% of lines and 99.57% of branches, mutants 27 of 30 and 18 of 20,
runs/bench_mutants.rst); the start rebuilt equal to run 25 (runs/isc_run27.rst); and the ECO's
route, which converges with every other wire held (0 router violations after six iterations on
455 nets, runs/isc_run28.rst).

Open:

* Release 1.1 at `isc_top`: sign-off's `routing` check. Run 28 (`make signoff` of `84ae6c4`,
  on run 27's saved lane and start stages) built the ECO's top, and the top's release-bar run
  failed `routing` and `drc` and passed 29 checks (`frozen`, `equiv`, `rtl`, `slack`, `lvs`
  results in runs/isc_run28.rst). `routing` reads 226 spacing violations (Corner_Spacing on M2
  to M4, cut spacing on V3, end-of-line on M2) in the control column, 220 of them between a
  rerouted net and a held start net: the held route keeps the held wires as special wires, and
  the router keeps only minimum spacing to those. The next fix releases the held nets beside
  routed wires and routes them too; a first trial of that did not route the released nets and
  is not in the flow.
* Release 1.1's recorded sign-off run and the lane's release bars on run 28's build, and the
  release itself, wait for that fix. The lane's recorded sign-off run in run 28 passed (SIGNOFF
  PASS, 28 passed), as did every own check at both levels and flat timing of the ECO's top with
  the lanes (func setup +10.4 ps at SS, hold +0.8 ps at FF, shift setup +733.4 ps; lanes 24.1 ps
  apart, worst lane 39.2 ps from the top's registers; doc/instance_slack.rst).
* Margins are thin at release 1.0's top: hold +0.6 ps at FF on the row ingress inputs and port
  register skew 37.8 ps against 41.7 ps (runs/isc_run25.rst).

Weaknesses found and not yet fixed:

* The held route's router does not apply the corner, end-of-line and cut-spacing rules to held
  wires (above), and the flow's own checks do not look for such violations; only sign-off's
  `routing` check does.
* The lane's ECO reads the constraints that its flow wrote after the tree, with the reference
  register chosen then. The top's ECO writes them again first (`flow/isc_top/fresh_sdc.tcl`).
* Six lane mutants survive with no test that kills them. Each is argued not observable at the
  lane's ports, and none is proved so for post-processing (runs/bench_mutants.rst).

## Tools

The project needs the installed OpenROAD-flow-scripts (in /opt/orfs), OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, ImageMagick, git, patch, Python 3 with NumPy,
and the machine's `signoff` command, which is the project's sign-off. Only a SIGNOFF PASS from
`signoff` counts as signed off.

## Use

    make test            # the suite that CI runs (.ci/run calls it)
    make lane-final      # the lane to GDS
    make lane-abstract   # the lane's LEF, GDS and Liberty for the top
    make start           # release 1.0's final top, rebuilt from commit cbcbbf2 in build/release-1.0
    make eco-source      # the 1.1 RTL, model and testbench in build/release-1.1
    make top-final       # the 1.1 synthesis, the ECO on the start and the finish
    make signoff         # all of the above, signoff on each level, the own checks, the hand-off views
    make release         # the release bars of both levels on the build that make signoff left
    make handoff         # the hand-off views in build/handoff (doc/integration.rst)

`make signoff` keeps each stage's database, so a run that a session cuts short goes on from the
stages it saved when it is started again. `make test` runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the four-state reset simulation, the lane
flow through placement with its checks, and `signoff run --early` on the placed lane and on
release 1.0's top after global placement, and prints `N passed, N failed`. runs/table.rst lists
every run and its record.
