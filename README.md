# buttonbush-rsd

buttonbush-rsd is the four-channel 802.11ad low-power single-carrier (LP-SC)
decoder of a 60 GHz docking chip, built in ASAP7 for an 880 MHz core clock.
Each channel takes two equalized soft chips per cycle, removes the residual
phase, demaps and inner-decodes them and corrects RS(224,208) codewords. The
top merges the four decoded streams into one 64-bit valid/ready stream and
holds a register ring node. The partition `rsd_channel` is placed four times
in `rsd_top`. The design uses 16 SRAM macros, none of the withdrawn 256x64
shape.

![rsd_top routed](runs/rsd_top.png)

The picture is the top of run K, drawn by `make pictures`. The partition's
picture is `runs/rsd_channel.png`.

## Releases

| Release | Commit | Sign-off | Figures from |
|---|---|---|---|
| 1.0 | `b8429c7` | SIGNOFF PASS at both levels (29 and 30 passed); `signoff run --release` PASS at both | run H, a clean `make -k -j2 signoff` of `b8429c7` |
| 1.1, not cut | `8fb95ee` | `rsd_channel` SIGNOFF PASS (29 passed); `rsd_top` SIGNOFF FAIL: hold -0.191 ps at FF on one bank input, and the record (cell area 2.1% over 1.0's) | run K, a clean `make -k -j2 signoff` of `8fb95ee` |
| 1.1 candidate | `80a6ab8` and later | not yet built from a clean checkout; trial N on run K's database: `rsd_top` SIGNOFF PASS, 29 passed (that run wrote the record, so `record` was not compared), on run K's partition, which passed | trials M and N on run K's database |

Release 1.1 is not cut: its release run, a clean `make -k -j2 signoff` of
the flow at `80a6ab8` or later, is still to be made (over four hours on
this machine). `runs/signoff.csv` holds the partition's rows as recorded
for release 1.0, which run K's partition met within the 2% bar, and the
top's rows of trial N, written by its `signoff run --record`.

The clock targets of the specification are measured by `scripts/targets.sh`
in `tests/run_checks.sh`, since `signoff` does not judge them. The history
of the earlier sign-offs is in `runs/sign-off-history.rst`, and the clock
work of 1.1, with runs J and K and trials M and N, in
`runs/rsd_top-clock-1.1.rst`.

## Release 1.0 against 1.1

Release 1.0 is run H, a clean `make -k -j2 signoff` of `b8429c7`, which
reproduced run F's figures. Run K is the clean build of `8fb95ee`. Trial N
is the flow of `80a6ab8` run on a copy of run K's build from its first
route-stage balance pass on (`runs/rsd_top-clock-1.1.rst`). Every figure is
from the routed and extracted top: the clock figures from
`scripts/targets.sh` or the balance reports, the rest from `signoff`.

| Figure | 1.0, run H | run K, `8fb95ee` | trial N, `80a6ab8` |
|---|---|---|---|
| spread of the top's registers and banks at SS (target at most 60 ps) | 203.3 ps (396.8 to 600.1 ps) | 44.8 ps (450.2 to 495.0 ps) | 52.7 ps (431.3 to 484.0 ps) |
| spread at FF | 127.5 ps (235.0 to 362.5 ps) | 31.2 ps (263.7 to 294.9 ps) | 35.0 ps (253.2 to 288.2 ps) |
| partitions' registers less the top's mean at SS (target -45 to 0 ps) | -15.75 to -2.02 ps | -49.61 to -24.98 ps (`u_channel0` -47.82 and `u_channel1` -49.61 ps miss) | -36.71 to -12.55 ps |
| the same at FF | -4.85 to +7.15 ps | -21.51 to -9.93 ps | -14.24 to -3.10 ps |
| mean insertion of the top's registers and banks at SS | 483.1 ps | 483.4 ps | 470.6 ps |
| hold buffers at the top (aim below 700) | 2,173 | 2,179 | 2,170 |
| placed cells of the top, partitions aside | 10,367 (1,555.3 um2) | 11,003 (1,588.1 um2) | 10,871 (1,578.5 um2) |
| power at TT on the workload | 139.6 mW | 139.5 mW | 139.5 mW |
| the top's clock network, power at TT (`signoff`'s clock figure) | 1.50 mW | 1.43 mW | 1.40 mW |
| setup at SS, both modes | +108.1 ps | +101.7 ps | +114.9 ps |
| hold at FF, both modes | +1.3 ps | -0.191 ps (fails) | +5.1 ps |
| port skew at SS, clock slew at TT | 23.2 ps, 44.6 ps | 18.6 ps, 41.5 ps | 18.5 ps, 41.5 ps |

## Targets and results

Every figure is run K's, `make -k -j2 signoff` from a clean clone of
`8fb95ee` with an empty `build/`, unless it names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | `rsd_channel` PASS, 29 passed; `rsd_top` FAIL, 28 passed, failed slack (hold at FF) and record | run K, `8fb95ee` |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 34 ps uncertainty | 1136 ps (880 MHz), slack >= 0 | partition +107.4 ps; top +101.7 ps; both routed and extracted, both modes | run K, `signoff run` |
| Hold at SS and FF | slack >= 0 | partition +8.8 ps; top -0.191 ps at FF (one endpoint of 4,618), +14.7 ps at SS | run K, `signoff run` |
| Hold and setup across the hierarchy (flat, four partition copies) | slack >= 0 | setup +107.4 ps; hold in `func` -5.3 ps at SS and -3.7 ps at FF from `scan_in[8]` (fails, see What is open); `shift` passes. Trial N: hold +15.3 ps at SS and +5.1 ps at FF, passes | run K's checks, `scripts/flat_timing.sh` |
| Throughput per channel | 2 chips per cycle | 2.000 at both levels | run K, `signoff` bench `workload` |
| RS latency, last byte in to last corrected byte out | 24 + 224/P = 80 at P = 4 | 78 (134 at P = 2, bound 136) | run K's checks (`scripts/targets.sh --run-bench`) |
| Cells | partition 24,000 planned; top 6,720 own | partition 24,149 synthesized, 25,511 placed; top 6,720 synthesized, 11,003 placed (2,179 of them hold buffers) | run K, `signoff` size and placement figures, `flow/report.tcl` |
| Memories | 16, none 256x64 | 16 (3 per partition, 4 at the top); the withdrawn shape in no netlist, DEF, database or GDS | run K's checks, `withdrawn_search` |
| Starting utilization, partition | 54% | 53.99% | run K's checks, `scripts/targets.sh` |
| Outline | the locked die areas | partition 8,275.1 um2 (8,190 to 8,360); top 54,540.9 um2 (52,300 to 54,600), 6.1:1 | run K, `signoff` goals |
| Channels between partitions | at most 12 um | 10.75 um, all three | run K's checks, `scripts/targets.sh` |
| Port buffers | a buffer at every switching port | every top port buffered; the `eq_*` buffers in the south strip | run K, `signoff` electrical, and the top's floorplan check |
| SLVT share | at most 35% of cells | 0% at both levels (all LVT) | run K's checks, `scripts/targets.sh` |
| Partition clocks against the top's | registers from 45 ps before to 0 ps after the top's mean, SS and FF | SS -49.61 to -24.98 ps, two partitions miss; FF -21.51 to -9.93 ps. Trial N: SS -36.71 to -12.55 ps, FF -14.24 to -3.10 ps | run K's checks, `scripts/targets.sh` |
| Spread of the top's own registers and banks | at most 60 ps at SS | 44.77 ps (450.2 to 495.0 ps); trial N 52.68 ps | run K's checks, `scripts/targets.sh` |
| Partition model insertion delay | within 5 ps of the routed partition's register mean | -0.00 ps at SS, 0.00 ps at FF | run K's checks, `scripts/targets.sh` |
| Hold buffers at the top | aim below 700 | 2,179, missed (see What is open) | run K, `flow/report.tcl` cell report |
| Static IR drop | 1.0% partition, 2.0% top, 5 mW a memory | partition 0.46%, top 1.11% | run K, `signoff run` |
| Scan | full scan, 8 chains a partition, every chain shifts | 8 chains a partition, 11 at the top; a pattern through every chain of the routed netlists | run K's checks, `scripts/scan_shift.sh` |
| Layout | no marker, no open or short | 0 router markers, DRC deck clean (as `signoff` samples the windows), LVS clean, at both levels | run K, `signoff run` |
| Clocks | slew at most 60 ps at TT; port registers within 5% or 30 ps | partition 19.8 ps slew, port registers within 23.0 ps; top 41.5 ps slew, port registers within 18.6 ps | run K, `signoff run` |
| Crossings, equivalence, gate simulation | listed schemes; netlist equals RTL | pass at both levels | run K, `signoff run` |
| Power | | partition 26.9 mW, top with four partitions 139.5 mW at TT on the workload (estimates: the memories have a typical view alone) | run K, `signoff run` |
| Mutants and coverage | 26 of 30 mutants (14 of 20 control); 90% of lines and branches | 96.7% of mutants at both levels (control 100% partition, 90% top); 100% of lines and branches | run K, `signoff run` |
| CI (`make test`) | about 20 minutes | 15 passed, 0 failed in 604 s on 15 cores, with an empty `HOME` | `bash .ci/run` in a clean clone of `fac03f9` |

## What is open

- Release 1.1 is not cut. Run K, the clean build of `8fb95ee`, fails the
  top's sign-off on one hold endpoint, -0.191 ps at FF on `wd_in[0]` of
  `g_pair[1].u_output_memory.g_bank[1]`, which the ECO's reroute of
  neighbouring nets moved after a repair to 5 ps, as in run J. It also
  fails the record, and it misses the partition window at SS, with
  `u_channel0` and `u_channel1` 47.82 and 49.61 ps before the top's mean,
  because its second balance pass padded the leaves at a spread of
  51.7 ps. `80a6ab8` changes both steps. Trials M and N ran it by hand on a
  copy of run K's build: `rsd_top` SIGNOFF PASS, spread 52.7 ps,
  partitions 12.6 to 36.7 ps before the top's mean at SS and 3.1 to
  14.2 ps at FF, flat timing passed. The release run of that flow from a
  clean checkout, `--release` at both levels and `make handoff` on its
  build are still to be made.
- Flat timing across the hierarchy fails in run K: hold in `func` mode
  -5.3 ps at SS and -3.7 ps at FF from the port `scan_in[8]` to
  `g_lane[0].u_word_assembler.write_data[32]_reg/SI`. Flat timing counts
  the port budgets from the register nearest the mean of every register,
  which the partitions' registers dominate, and two partitions came 48 to
  50 ps before the top's mean. Trial N passed it with +15.3 and +5.1 ps.
- Hold buffers: 2,179 at the top in run K and 2,170 in trial N, against an
  aim below 700 (2,173 in 1.0). The trunk balances the nominal arrivals,
  but two leaves on different taps share only the root buffer, so every
  hold check between them carries 5% of derate on each side of about
  290 ps at FF. Global route also repairs hold with 12 ps of margin, and
  no step takes out the hold buffers that the route-stage balance made
  unnecessary (`runs/rsd_top-clock-1.1.rst`). The next steps are to pad at
  the taps rather than at the leaves, so that neighbouring registers share
  more of their clock path, and to set the global route's margin from the
  difference that the new tree shows once routed (about 9 ps in trial I).
- The ECO and the route-stage balance route only the nets that they touch
  and their neighbours', but the detailed router sweeps the whole die in
  every pass, so an incremental route takes as long as a whole one (4 nets
  and 17 neighbours' nets in 1,878 s in trial M). The second ECO round at
  FF routes again for any endpoint under its 5 ps target, also where the
  first round left hold positive (trial N: 8 nets at +4.4 ps, 1,274 s).
- A `BUFx2` at a partition's pin moved its registers by about 29 ps at SS
  in trial M, where the balance rule assumes 20 ps.
- Mutant survivors: bit 14 of the top's counter snapshot needs 16,384
  events, which only the `counters` run gives (150 s; CI runs it, `signoff`
  does not, so its mutant check still counts the survivor). The other
  survivors change no output (design review M3 to M5).

## Tools

The project needs these tools on the path, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: every check of the design, bench, timing, layout and decks |
| OpenROAD and OpenSTA | floorplan, power grid, placement, clock tree, routing, timing, views |
| Yosys with `read_slang` | synthesis |
| Verilator | the testbenches |
| Icarus Verilog | the RS decoder bench, the four-state reset check and the scan shift check |
| KLayout (with its Python module) | GDS, layout pictures and the GDS search |
| Python 3 | the reference model and the test-case generators (standard library only) |

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`tests/run_ci.sh`), in groups side by side: model self-test, RS decoder bench and the `counters` run, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through placement with its floorplan and scan checks, and `signoff run --early` at both levels |
| `make -k -j2 signoff` | every level from the sources to GDS, balance and ECO stages included, `signoff run` on both levels, then `tests/run_checks.sh`; hours |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty for SS, FF and TT (one corner a session), netlist, SPEF, SDC and the pin order |
| `tests/run_checks.sh` | the project's own checks: pre-change memory comparison, four-state reset simulation (RTL, synthesized and routed netlists), withdrawn-shape search, scan shift through every chain, flat timing across the hierarchy, the targets that `signoff` does not measure (`scripts/targets.sh`) and the top's floorplan check; each is also seen to fail on a bad input |
| `scripts/clock_breakdown.tcl` | the top's clock broken down by gate and leaf, at SS, on any routed or placed database |
| `tests/run_bench.sh`, `tests/run_rs_bench.sh` | the top-level bench `rsd_tb` and the RS decoder bench |
| `make place-channel`, `make route-top`, `make gds-top` | the flow up to a stage; each stage is redone when the content of its inputs changes |
| `make pictures` | the layout pictures in `runs/` |
| `python3 model/make_cases.py` | writes the bench cases in `tests/cases/` |

`build/` holds every result and is not committed.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface manual, integration notes (`integration.rst`), review table |
| `rtl/` | SystemVerilog: `common/` wrappers, `channel/` the partition, `top/` the top, `models/` macro models |
| `sim/prechange/` | the withdrawn 256x64 form of each logical memory, for simulation only |
| `tb/`, `tests/` | benches, generated cases, check scripts |
| `model/` | Python reference model and LP-SC transmitter |
| `constraints/` | SDC of both levels by mode, and the view constraints |
| `flow/`, `scripts/`, `Makefile` | synthesis and physical flow, one script a stage, and the own checks |
| `signoff/`, `designs/` | sign-off configurations, the pending list and design descriptions |
| `runs/` | run table, run records and layout pictures |
