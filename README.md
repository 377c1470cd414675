# Withernsea-ISC

Withernsea-ISC is the image-based sort classifier of an imaging cell sorter ASIC.
Camera lines arrive on a 128-bit stream, the top cuts a 32x32 crop for each cell
and hands it to one of eight lanes, each lane runs a fixed three-layer INT8
network on a 4-pixel by `OC_WIDTH`-channel MAC array, and the top turns the eight
class scores into an in-order sort decision for the pulse-gate driver. Control is
AXI4-Lite on a 2:1 clock. The design targets ASAP7 at 1.2 GHz: one hardened lane
partition (`isc_lane`, ten SRAMs) placed eight times under a shared top
(`isc_top`), 80 SRAMs in all.

![Routed top (release 1.1 build, run 29, `make top-picture`): eight lanes in two rows, the spine between them with its cells by unit, and the PLL keep-out in the control column](runs/isc_top_final.png)

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.0 | `cbcbbf2` | first release | SIGNOFF PASS at both levels, recorded and with the release bars (run 25) |
| 1.1 | not released (built from `f4f651c`, run 29) | `CLASS_ENABLE` at 0x018, made as an ECO on release 1.0's routed top | recorded runs: SIGNOFF PASS at `isc_lane` (28 passed) and `isc_top` (30 passed, `frozen`, `equiv` and `rtl` among them); release bars: SIGNOFF PASS at `isc_lane` (29 passed) and `isc_top` (31 passed) (runs/isc_run29.rst) |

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

Figures are release 1.1's, from run 29 (`make signoff` of commit `f4f651c` on saved lane and
start stages): the lane built in run 27 (equal to lane run 23) and recorded again in run 29, and
the ECO's top. They come from the whole sign-off runs unless the row names another source.
Release 1.0's are in runs/isc_run25.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1.2 GHz (833.3 ps) | func: setup +16.0 ps, hold +2.3 ps (sign-off's recorded worst); shift: setup +682.2 ps | lane, run 29 |
| Core clock, top | 1.2 GHz (833.3 ps) | func: setup +11.2 ps at SS, hold +0.9 ps at FF; shift: setup +755.7 ps | top, run 29 |
| Flat timing across both levels | no failing path | all eight lanes: func setup +11.2 ps at SS, hold +0.9 ps at FF; shift setup +732.6 ps | scripts/flat_timing.sh, run 29 |
| Lane clock spread, flat | 41.7 ps | 24.2 ps between lanes, worst lane 39.1 ps from the top's registers at SS | scripts/flat_timing.sh, run 29 |
| Lane port budgets | one set, rebudgeted once | written from flat run 21 (commit `e77463d`, doc/budget_table.rst); every instance positive, worst +14.8 ps setup, +7.9 ps hold (doc/instance_slack.rst) | run 29 |
| Scores after a cell's last row | 32,000 cycles | 27,796 (N(6)), bench latency 27,811 | bench `+test=workload`, run 29 |
| Decision after the lane's result | 6 cycles | 6 far lanes, 5 near lanes (assertion) | bench `+test=lanes`, run 29 |
| Sustained cell interval | 5,920 cycles | 5,595 | bench `+test=workload`, run 29 |
| Lane cells (planned 27,000) | 54,000 | 30,174 synthesized, 35,283 routed | lane, run 29 |
| Top own cells (planned 24,000) | 30,000 | 24,314 synthesized (1.1 RTL alone), 37,405 routed | top, run 29 |
| Lane utilization | 54% | 56.1% routed | lane run 23 (same lane) |
| Plain channels | 12 um | 11.988 um between lanes | scripts/check_top_floorplan.tcl, run 29 |
| SLVT share | 35% a level | lane 23.5%, top 11.76% | scripts/check_slvt.tcl, run 29 |
| Line and branch coverage | 90% | lane 100% / 100%, top 99.84% / 99.57% | run 29 |
| Mutants caught | 26 of 30, 14 of 20 | lane 27 / 17, top 27 / 18 | run 29 |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.27%, top 1.38% (VDD) | run 29 |
| Power | none set | lane 20.07 mW, top 179.3 mW with its lanes | run 29 |
| Scan chains | every chain shifts | lane 2 chains, top 16 chains (1,687 to 2,160 flops) | scripts/sim_scan_shift.sh, run 29 |
| Clock slew | 60 ps at TT | lane 34.0 ps, top 39.6 ps | run 29 |
| Port register skew | 41.7 ps | lane 18.4 ps, top 37.8 ps (func, SS) | run 29 |
| DRC, LVS (metal trace) | clean | both levels clean | run 29 |
| ECO on release 1.0's top | no start cell moved | 109 cells added, 0 removed, 90 resized, 0 moved, 443 nets rerouted (`frozen`) | top, run 29 |

## What is closed and what is open

Closed: release 1.0, signed off at both levels with the release bars, every own check and flat
timing across all eight lanes (runs/isc_run25.rst; run 26 rebuilt it exactly, runs/isc_run26.rst).

Closed for release 1.1 on run 29's build (`make signoff` of `f4f651c`, on the lane and start
stages saved by run 27): SIGNOFF PASS at `isc_lane` and `isc_top` in the recorded runs, with
`frozen`, `equiv` and `rtl` passing at the top; the release bars at both levels (SIGNOFF PASS,
29 and 31 passed); every own check at both levels; flat timing of the ECO's top with its eight lanes in
both modes at SS and FF; its function checks (runs/bench_mutants.rst); the start rebuilt equal
to run 25 (runs/isc_run27.rst). The ECO routes its 455 nets with the held nets near them kept as
FIXED wiring, so that the router checks every rule against them (runs/isc_run29.rst); run 28's
held route, with special wires, failed sign-off's `routing` and `drc` (runs/isc_run28.rst).

Open:

* Release 1.1 is not released: it waits for one `make signoff` of its commit from an empty
  `build/`, which has not been run. Run 29 built only the ECO's stage again; the lane and
  the start came from run 27's saved stages, whose inputs had not changed. Release 1.0's clean
  run took 6 h 45 min on another machine, and the ECO's held route now takes 31 min at 4
  threads (15.8 GB) against 18 min in run 28.
* Margins are thin at the top: hold +0.9 ps at FF on the row ingress inputs (`row_data[53]`)
  and port register skew 37.8 ps against 41.7 ps (run 29; +0.6 ps and 37.8 ps in run 25).

Weaknesses found and not yet fixed:

* The flow's own checks do not look for spacing violations between the ECO's routed wires and
  held ones; the held route counts only the router's own markers, and sign-off's `routing` and
  `drc` checks are the only full check.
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
