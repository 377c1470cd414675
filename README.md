# Withernsea-ISC

Withernsea-ISC is the image-based sort classifier of an imaging cell sorter ASIC.
Camera lines arrive on a 128-bit stream, the top cuts a 32x32 crop for each cell
and hands it to one of eight lanes, each lane runs a fixed three-layer INT8
network on a 4-pixel by `OC_WIDTH`-channel MAC array, and the top turns the eight
class scores into an in-order sort decision for the pulse-gate driver. Control is
AXI4-Lite on a 2:1 clock. The design targets ASAP7 at 1.2 GHz: one hardened lane
partition (`isc_lane`, ten SRAMs) placed eight times under a shared top
(`isc_top`), 80 SRAMs in all.

![Routed top (release 1.1, run 30, drawn by flow/isc_top/picture.tcl): eight lanes in two rows, the spine between them with its cells by unit, and the PLL keep-out in the control column](runs/isc_top_final.png)

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.0 | `cbcbbf2` | first release | SIGNOFF PASS at both levels, recorded and with the release bars (run 25) |
| 1.1 | not released | `CLASS_ENABLE` at 0x018, and weight words that reach every lane or none across a core reset | not signed off: run 30 laid out both levels, and its lane and top miss hold (below) |

Release 1.0 was built by a clean `make signoff` of commit `f103fca` (the same design, flow and
constraints as `cbcbbf2`), and each level passed its recorded run and its release bars
(runs/isc_run25.rst).

Release 1.1 adds a class sort enable and mends the configuration broadcast under a core reset
(doc/specification.rst, Resets and Releases). The repair changes the lane's RTL as well as the
top's, so both levels of 1.1 are laid out again from synthesis, with the 1.1 RTL in the tree.
The class enable was first made as an ECO on release 1.0's routed top (runs/isc_run29.rst). Its
scripts, patches and sign-off configuration are kept in `eco/release-1.1/`, outside the build,
and run at commit `c94eceb`.

## Targets and results

Run 30 is the first layout of the 1.1 RTL (runs/isc_run30.rst). Its lane was built and signed off
from commit `6802dbb`, and built again with the ECO's second round of `18b2a0a` in a second work
tree. Its top was built on the first lane's views, and has no sign-off run. Function figures come
from `signoff run --only lock,design,bench,coverage,mutants` on the tree of `6802dbb`
(runs/bench_mutants.rst). Release 1.0's figures are in runs/isc_run25.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1.2 GHz (833.3 ps) | first build: setup +9.1 ps at SS, hold -13.4 ps at FF (scan hop), output hold -0.2 ps; second round: output setup -0.3 ps at SS, output hold -0.4 ps at FF on `res_score` | lane, run 30 |
| Clock slew | 60 ps at TT | lane: 70.9 ps in the first build, within the limit after the second round | lane, run 30 |
| Lane cells (planned 27,000) | 54,000 | 30,160 synthesized, 35,090 routed | lane, run 30 |
| Static IR drop, power | 0.5% lane | lane 0.21%, 20.01 mW | lane, run 30 |
| SLVT share, lane | 35% | 23.35% | scripts/check_slvt.tcl, run 30 |
| Scan chains, lane | every chain shifts | 2 chains | scripts/sim_scan_shift.sh, run 30 |
| Core clock, top | 1.2 GHz (833.3 ps) | func: setup +9.1 ps at SS, hold -12.7 ps at FF (`rst_n` into the reset tree's pin register), flow reports only | top, run 30 |
| Flat timing across both levels | no failing path | not run on 1.1's layout | none |
| Scores after a cell's last row | 32,000 cycles | 27,796 (N(6)), bench latency 27,811 | bench `+test=workload` |
| Sustained cell interval | 5,920 cycles | 5,595 | bench `+test=workload` |
| Weight word across a core reset | every lane or none, every lane after OKAY | every lane at each offset from 0 to 5 cycles, `OC_WIDTH` 6, 8 and 10 | bench `+test=cfgreset`, scripts/sim_cfg_reset.sh |
| Top own cells (planned 24,000) | 30,000 | 38,953 routed | top, run 30 |
| SLVT share | 35% a level | top 11.36% | scripts/check_slvt.tcl, run 30 |
| Line and branch coverage | 90% | lane 100% / 100%, top 99.84% / 99.56% | `6802dbb` |
| Mutants caught | 26 of 30, 14 of 20 | lane 26 / 17, top 27 / 18 | `6802dbb` |

## What is closed and what is open

Closed: release 1.0, signed off at both levels with the release bars, every own check and flat
timing across all eight lanes (runs/isc_run25.rst).

Closed for release 1.1: the RTL repair of the configuration broadcast, with the bench run
`cfgreset` that fails on the RTL before it and passes after it at three lane widths; the `-end`
on the top's `scan_out` hold multicycle; the function checks at both levels; the four-state reset
simulation.

Open:

* Release 1.1 is not signed off. It needs one `make signoff` of a commit from an empty `build/`,
  after the two fixes below. Run 30 took 56 minutes for the lane and about three hours for the
  top's stages, so a clean run with sign-off fits one session only when it starts early.
* The lane misses sign-off. With the ECO's second round (`18b2a0a`, built in a second work tree
  and partly run by hand) hold, scan-hop and clock slew misses are gone, but the `res_score`
  outputs miss by fractions of a ps both ways (setup -0.3 ps at SS on `res_score[80]`, hold
  -0.4 ps at FF on `res_score[21]`), and the touch-up's buffer on the `res_score[30]` port made a
  loop and a second driver, which `structure`, `equiv` and `rtl` failed. The port insertion is
  rewritten to buffer on the driver's side, and that is not yet run.
* The top misses hold at FF by 12.7 ps on `rst_n` into `u_reset_tree/pin_rst_n`, whose clock pin
  the ECO's second round buffered for slew (63.8 ps at SS), and by 1.6 ps on row inputs. Its
  round left -0.2 ps on placement estimates, and the reroute of every net after it cost about
  9 ps. No fix is in the tree yet.
* The top's flow stages of run 30 after its first failure were run by hand from the failed command
  on, so make's stamps do not stand for that database.

Weaknesses found and not yet fixed:

* The lane's ECO reads the constraints that its flow wrote after the tree, with the reference
  register chosen then. The top's ECO writes them again first (`flow/isc_top/fresh_sdc.tcl`).
* Seven lane mutants survive with no test that kills them. Each is argued not observable at the
  lane's ports, and none is proved so for post-processing or for the bank read during a reset
  (runs/bench_mutants.rst).
* The ECO's view and sign-off disagree on the setup of the lane's `res_score` outputs (24.7 ps
  against 110.6 ps on `res_score[30]`). The cause was not looked for.

## Tools

The project needs the installed OpenROAD-flow-scripts (in /opt/orfs), OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, ImageMagick, git, patch, Python 3 with NumPy,
and the machine's `signoff` command, which is the project's sign-off. Only a SIGNOFF PASS from
`signoff` counts as signed off.

## Use

    make test            # the suite that CI runs (.ci/run calls it)
    make lane-final      # the lane to GDS
    make lane-abstract   # the lane's LEF, GDS and Liberty for the top
    make top-final       # the top to GDS on the lane's views
    make signoff         # all of the above, signoff on each level, the own checks, the hand-off views
    make release         # the release bars of both levels on the build that make signoff left
    make handoff         # the hand-off views in build/handoff (doc/integration.rst)

`make signoff` keeps each stage's database, so a run that a session cuts short goes on from the
stages it saved when it is started again. `make test` runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the four-state reset simulation, the
weight write under a core reset at three lane widths (scripts/sim_cfg_reset.sh), the lane flow
through placement with its checks, and `signoff run --early` on the placed lane and on the top
after global placement, and prints `N passed, N failed`. runs/table.rst lists
every run and its record.
