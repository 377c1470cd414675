# Withernsea-ISC

Withernsea-ISC is the image-based sort classifier of an imaging cell sorter ASIC.
Camera lines arrive on a 128-bit stream, the top cuts a 32x32 crop for each cell
and hands it to one of eight lanes, each lane runs a fixed three-layer INT8
network on a 4-pixel by `OC_WIDTH`-channel MAC array, and the top turns the eight
class scores into an in-order sort decision for the pulse-gate driver. Control is
AXI4-Lite on a 2:1 clock. The design targets ASAP7 at 1.2 GHz: one hardened lane
partition (`isc_lane`, ten SRAMs) placed eight times under a shared top
(`isc_top`), 80 SRAMs in all.

![Routed top (release 1.1, run 32, drawn by flow/isc_top/picture.tcl): eight lanes in two rows, the spine between them with its cells by unit, and the PLL keep-out in the control column](runs/isc_top_final.png)

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.0 | `cbcbbf2` | first release | SIGNOFF PASS at both levels, recorded and with the release bars (run 25) |
| 1.1 | `d8596d9` | `CLASS_ENABLE` at 0x018, and weight words that reach every lane or none across a core reset | SIGNOFF PASS at both levels, recorded and with the release bars (lane run 31, top run 32) |

Release 1.0 was built by a clean `make signoff` of commit `f103fca` (the same design, flow and
constraints as `cbcbbf2`), and each level passed its recorded run and its release bars
(runs/isc_run25.rst). Release 1.1 was built by `make signoff` of commit `d07065d`, whose build
inputs equal `d8596d9`'s, and `make release` passed at both levels on that build
(runs/isc_run32.rst).

Release 1.1 adds a class sort enable and mends the configuration broadcast under a core reset
(doc/specification.rst, Resets and Releases). The repair changes the lane's RTL as well as the
top's, so both levels of 1.1 are laid out again from synthesis, with the 1.1 RTL in the tree.
The class enable was first made as an ECO on release 1.0's routed top (runs/isc_run29.rst). Its
scripts, patches and sign-off configuration are kept in `eco/release-1.1/`, outside the build,
and run at commit `c94eceb`.

## Targets and results

The figures below are those of release 1.1's layout. Run 31 (runs/isc_run31.rst) is `make
signoff` of commit `259f2cc`, which laid out the lane and, on its views, the top. Run 32
(runs/isc_run32.rst) is `make signoff` of commit `d07065d` on run 31's build: the lane's stages
were up to date, and the top went on from a stage added after its ECO. Both levels' figures come
from the sign-off runs and own checks of run 32's target, the lane's being equal to run 31's.
Release 1.0's figures are in runs/isc_run25.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1.2 GHz (833.3 ps) | setup +5.3 ps at SS, hold +2.7 ps at FF | lane sign-off, run 31 |
| Core clock, top | 1.2 GHz (833.3 ps) | setup +15.8 ps at SS, hold +3.0 ps at FF | top sign-off, run 32 |
| Flat timing across both levels | no failing path | setup +12.8 ps at SS, hold +3.0 ps at FF, every port of all eight lanes met | scripts/flat_timing.sh, run 32 |
| Lanes' clock arrival | 41.7 ps apart and from the top | 32.7 ps apart, worst lane 24.4 ps from the top (SS) | scripts/flat_timing.sh, run 32 |
| Port register skew, top | 41.7 ps (`clk`) | 36.9 ps at SS (`u_reset_tree/pin_rst_n`) | top sign-off, run 32 |
| Clock slew | 60 ps at TT | lane 28.6 ps, top 36.8 ps | sign-off, runs 31 and 32 |
| Lane cells (planned 27,000) | 54,000 | 30,160 synthesized, 35,119 routed | lane, run 31 |
| Top own cells (planned 24,000) | 30,000 | 24,310 synthesized, 38,591 routed | top, run 32 |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.21%, top 1.48% (VDD) | sign-off, runs 31 and 32 |
| Power (workload, TT) | none | lane 20.01 mW, top with its lanes 179.1 mW | sign-off, runs 31 and 32 |
| SLVT share | 35% a level | lane 23.35%, top 12.36% | scripts/check_slvt.tcl, run 32 |
| Scan chains | every chain shifts | lane 2 chains of 1,576 flops, top 16 chains of 1,681 to 2,161 | scripts/sim_scan_shift.sh, run 32 |
| Scores after a cell's last row | 32,000 cycles | 27,796 (N(6)), bench latency 27,811 | bench `+test=workload` |
| Sustained cell interval | 5,920 cycles | 5,595 | bench `+test=workload` |
| Weight word across a core reset | every lane or none, every lane after OKAY | every lane at each offset from 0 to 5 cycles, `OC_WIDTH` 6, 8 and 10 | bench `+test=cfgreset`, scripts/sim_cfg_reset.sh |
| Line and branch coverage | 90% | lane 100% / 100%, top 99.84% / 99.56% | sign-off, run 32 |
| Mutants caught | 26 of 30, 14 of 20 | lane 26 / 17, top 27 / 18 | sign-off, run 32 |

Power and IR drop count every active SRAM at 1.5 mW, and every timing figure rests on the SRAM's
typical-only view, so both are estimates.

## What is closed and what is open

Closed: release 1.0, signed off at both levels with the release bars, every own check and flat
timing across all eight lanes (runs/isc_run25.rst).

Closed: release 1.1's design, signed off. In run 32's `make signoff` both levels gave SIGNOFF PASS
in their recorded sign-off runs (lane 28 passed, top 29 passed), the own checks passed at both
levels (floorplan, routed layers, SLVT share, scan shift of every chain, the four-state reset
simulation), flat timing passed, and `make handoff` wrote every view. This covers the repair of
the configuration broadcast, with the bench run `cfgreset` that fails on the RTL before it and
passes after it at three lane widths, and the `-end` on the top's `scan_out` hold multicycle.
signoff/pending is empty.

Closed: release 1.1, whose release bars (`make release`) passed at both levels on run 32's build.

Open: nothing of release 1.1's targets. The weaknesses below are known and not yet fixed.

Weaknesses:

* The touch-up of the top's ECO buffers the clock pins of registers over the slew bound, which
  delays those registers' clocks. Run 31's `u_reset_tree/pin_rst_n` ended 51.2 ps late and failed
  sign-off. The capture stage (`flow/scripts/eco_capture.tcl`) mends it only by swapping the
  flavour of clock buffers and capture registers, and left that register 36.9 ps late, 4.8 ps
  under the limit, with no buffer on its clock path left to swap.
* The lane's ECO reads the constraints that its flow wrote after the tree, with the reference
  register chosen then. On run 30's second-round lane that register was within 1 ps of the mean
  clock arrival at both corners, and the flow's view and sign-off agreed within 0.4 ps on the
  result ports. The top's ECO writes them again first (`flow/isc_top/fresh_sdc.tcl`).
* The touch-up's summary line says that the hold buffers on its paths were "made SLVT". In the
  lane they are set to `BUFx2_ASAP7_75t_R` (163 in run 31), the lane's hold buffer.
* The threshold-voltage round prints incremental setup WNS reads per round, which can be far off
  (-755.6 ps in run 31's lane); its first and last figures and its floors come from full updates.
* Seven lane mutants survive with no test that kills them. Each is argued not observable at the
  lane's ports, and none is proved so for post-processing or for the bank read during a reset
  (runs/bench_mutants.rst).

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
