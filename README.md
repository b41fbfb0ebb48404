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

The picture is the top of run L, drawn by `make pictures`. The partition's
picture is `runs/rsd_channel.png`.

## Releases

| Release | Commit | Sign-off | Figures from |
|---|---|---|---|
| 1.0 | `b8429c7` | SIGNOFF PASS at both levels (29 and 30 passed); `signoff run --release` PASS at both | run H, a clean `make -k -j2 signoff` of `b8429c7` |
| 1.1, not cut | `4fac176` | `rsd_channel` SIGNOFF PASS (29 passed) and `--release` PASS (29 passed); `rsd_top` SIGNOFF FAIL, 29 passed, failed `slack`: hold -0.62 ps at FF on one bank input | run L, a clean `make -k -j2 signoff` of `4fac176` |

Release 1.1 is not cut. Run L, `make -k -j2 signoff` in a clean clone of
`4fac176` with an empty `build/`, left on that commit, built both levels
from the RTL. The partition signs off, also with `--release`. The top
misses hold at FF by 0.62 ps on one of 4,618 endpoints, `wd_in[0]` of
`g_pair[1].u_output_memory.g_bank[1]`, the endpoint that runs J and K
missed too (see What is open). It meets every clock target of the
specification. No `--release` run and no `make handoff` were made on the
top of run L, since it is not signed off. `runs/signoff.csv` holds the
partition's rows as recorded for release 1.0 and the top's rows of trial
N; run L met both within the 2% bar (`record` passed at both levels).
Commits after `4fac176` change the records, the documents and
`scripts/hold_census.tcl`, which no stage of the flow reads.

The clock targets of the specification are measured by `scripts/targets.sh`
in `tests/run_checks.sh`, since `signoff` does not judge them. The history
of the earlier sign-offs is in `runs/sign-off-history.rst`, and the clock
work of 1.1, with runs J, K and L and trials M, N and O, in
`runs/rsd_top-clock-1.1.rst`.

## Release 1.0 against 1.1

Release 1.0 is run H, a clean `make -k -j2 signoff` of `b8429c7`. Run L is
the clean build of `4fac176`, the candidate for 1.1. Trial N ran the same
balance and ECO on run K's route by hand and signed off. Every figure is
from the routed and extracted top: the clock figures from
`scripts/targets.sh` or the balance reports, the hold buffers from the
top's cell report (`build/rsd_top/reports/7_final.cells.txt`), the rest
from `signoff`.

| Figure | 1.0, run H | run L, `4fac176` | trial N, `80a6ab8` |
|---|---|---|---|
| spread of the top's registers and banks at SS (target at most 60 ps) | 203.3 ps (396.8 to 600.1 ps) | 48.95 ps (431.5 to 480.5 ps) | 52.7 ps (431.3 to 484.0 ps) |
| spread at FF | 127.5 ps (235.0 to 362.5 ps) | 33.5 ps (253.4 to 286.9 ps) | 35.0 ps (253.2 to 288.2 ps) |
| partitions' registers less the top's mean at SS (target -45 to 0 ps) | -15.75 to -2.02 ps | -39.39 to -23.99 ps | -36.71 to -12.55 ps |
| the same at FF | -4.85 to +7.15 ps | -17.27 to -6.85 ps | -14.24 to -3.10 ps |
| mean insertion of the top's registers and banks at SS | 483.1 ps | 469.0 ps | 470.6 ps |
| hold buffers at the top (aim below 700) | 2,173 | 2,179 | 2,170 |
| placed cells of the top, partitions aside | 10,367 (1,555.3 um2) | 10,867 (1,578.2 um2) | 10,871 (1,578.5 um2) |
| power at TT on the workload | 139.6 mW | 139.5 mW | 139.5 mW |
| the top's clock network, power at TT (`signoff`'s clock figure) | 1.50 mW | 1.40 mW | 1.40 mW |
| setup at SS, both modes | +108.1 ps | +118.2 ps | +114.9 ps |
| hold at FF, both modes | +1.3 ps | -0.62 ps (fails) | +5.1 ps |
| hold at SS | | +10.9 ps | +16.7 ps |
| flat timing across the hierarchy, hold in `func` at SS; FF | +24.3 ps; +1.3 ps | +10.9 ps; -0.6 ps (fails, at the `wd_in[0]` above) | +15.3 ps; +5.1 ps |
| port skew at SS, clock slew at TT | 23.2 ps, 44.6 ps | 18.6 ps, 42.7 ps | 18.5 ps, 41.5 ps |

## Targets and results

Every figure is run L's, `make -k -j2 signoff` from a clean clone of
`4fac176` with an empty `build/`, unless it names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels, and `--release` | `rsd_channel` PASS, 29 passed, and `--release` PASS, 29 passed; `rsd_top` FAIL, 29 passed, failed `slack` (hold at FF); no `--release` run on the top | run L, `4fac176` |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 34 ps uncertainty | 1136 ps (880 MHz), slack >= 0 | partition +107.4 ps; top +118.2 ps; both routed and extracted, both modes | run L, `signoff run` |
| Hold at SS and FF | slack >= 0 | partition +8.8 ps; top -0.62 ps at FF (1 endpoint of 4,618, fails), +10.9 ps at SS | run L, `signoff run` |
| Hold and setup across the hierarchy (flat, four partition copies) | slack >= 0 | setup +107.4 ps; hold in `func` +10.9 ps at SS and -0.6 ps at FF, at the top's own failing endpoint `wd_in[0]` (fails); `shift` passes | run L's checks, `scripts/flat_timing.sh` |
| Throughput per channel | 2 chips per cycle | 2.000 at both levels | run L, `signoff` bench `workload` |
| RS latency, last byte in to last corrected byte out | 24 + 224/P = 80 at P = 4 | 78 (134 at P = 2, bound 136) | run L's checks (`scripts/targets.sh --run-bench`) |
| Cells | partition 24,000 planned; top 6,720 own | partition 24,149 synthesized, 25,511 placed; top 6,720 synthesized, 10,867 placed (2,179 of them hold buffers) | run L, `signoff` size and placement figures, `flow/report.tcl` |
| Memories | 16, none 256x64 | 16 (3 per partition, 4 at the top); the withdrawn shape in no netlist, DEF, database or GDS | run L's checks, `withdrawn_search` |
| Starting utilization, partition | 54% | 53.99% | run L's checks, `scripts/targets.sh` |
| Outline | the locked die areas | partition 8,275.1 um2 (8,190 to 8,360); top 54,540.9 um2 (52,300 to 54,600), 6.1:1 | run L, `signoff` goals |
| Channels between partitions | at most 12 um | 10.75 um, all three | run L's checks, `scripts/targets.sh` |
| Port buffers | a buffer at every switching port | every top port buffered; the `eq_*` buffers in the south strip | run L, `signoff` electrical, and the top's floorplan check |
| SLVT share | at most 35% of cells | 0% at both levels (all LVT) | run L's checks, `scripts/targets.sh` |
| Partition clocks against the top's | registers from 45 ps before to 0 ps after the top's mean, SS and FF | SS -39.39 to -23.99 ps; FF -17.27 to -6.85 ps | run L's checks, `scripts/targets.sh` |
| Spread of the top's own registers and banks | at most 60 ps at SS | 48.95 ps (431.5 to 480.5 ps) | run L's checks, `scripts/targets.sh` |
| Partition model insertion delay | within 5 ps of the routed partition's register mean | -0.00 ps at SS, 0.00 ps at FF | run L's checks, `scripts/targets.sh` |
| Hold buffers at the top | aim below 700 | 2,179, missed (see What is open) | run L, `flow/report.tcl` cell report |
| Static IR drop | 1.0% partition, 2.0% top, 5 mW a memory | partition 0.46%, top 1.11% | run L, `signoff run` |
| Scan | full scan, 8 chains a partition, every chain shifts | 8 chains a partition, 11 at the top; a pattern through every chain of the routed netlists | run L's checks, `scripts/scan_shift.sh` |
| Layout | no marker, no open or short | 0 router markers, DRC deck clean (as `signoff` samples the windows), LVS clean, at both levels | run L, `signoff run` |
| Clocks | slew at most 60 ps at TT; port registers within 5% or 30 ps | partition 19.8 ps slew, port registers within 23.0 ps; top 42.7 ps slew, port registers within 18.6 ps | run L, `signoff run` |
| Crossings, equivalence, gate simulation | listed schemes; netlist equals RTL | pass at both levels | run L, `signoff run` |
| Power | | partition 26.9 mW, top with four partitions 139.5 mW at TT on the workload (estimates: the memories have a typical view alone) | run L, `signoff run` |
| Mutants and coverage | 26 of 30 mutants (14 of 20 control); 90% of lines and branches | 96.7% of mutants at both levels (control 100% partition, 90% top); 100% of lines and branches | run L, `signoff run` |
| CI (`make test`) | about 20 minutes | 15 passed, 0 failed in 604 s on 15 cores, with an empty `HOME` | `bash .ci/run` in a clean clone of `fac03f9` |

## What is open

- Release 1.1 is not cut: run L's top misses hold at FF by 0.62 ps at
  `wd_in[0]` of `g_pair[1].u_output_memory.g_bank[1]`, launched by
  `g_lane[3].u_word_assembler.write_data[0]_reg`. Runs J and K missed the
  same endpoint by 0.2 ps. In run L the first ECO round at FF left it at
  -0.9 ps, and the second round read it repaired to +6.5 ps and routed 8
  nets, but its path came out unchanged. A probe of that round on run L's
  database showed why: repair put none of its four buffers on this path.
  It put one on the other branch of the launching flip-flop's `QN` net,
  whose load the timer then estimated at 7.4 fF in place of the extracted
  4.8 fF, which slowed `QN` by 5.8 ps and so "repaired" the bank input.
  Once routed, the net read 4.8 fF again and the slack went back to
  -0.6 ps. The ECO must therefore judge a repair by the extracted route,
  and put a buffer at the load pin of an endpoint whose own path a round
  left unchanged (`insert_buffer -load_pins`). That change and a new clean
  run (about four and a half hours here) are still to be made.
- Hold buffers: 2,179 at the top in run L against an aim below 700 (2,173
  in 1.0), missed after the designed trunk (runs J, K, L), the two-pass
  route-stage balance and the two-round ECO. `scripts/hold_census.tcl` on
  trial N's final top (2,170) counts them by the first pin that they
  serve: 235 at the banks' write data inputs, 636 at scan inputs, 362 at data inputs and
  937 at gate inputs on the way to registers. The worst hold slack through
  most of them is 15 to 35 ps at FF, against the ECO's 5 ps target, and SS
  never binds. Taken out in memory and repaired again to 5 ps on placement
  wires, the final clocks need 1,400: 756 endpoints then miss hold, 234
  of them bank write data inputs, 197 scan inputs, 318 data inputs (109
  launched from a partition, which the flow repairs with 10 ps more
  margin). The other 770 were placed at global route with a 12 ps margin,
  before the route-stage balance moved the clocks, and no step takes them
  out. Two causes remain for the 1,400: the trunk's leaves on different
  taps share only the root buffer, so every hold check between them
  carries 5% of derate on each side of about 290 ps at FF, and the banks'
  write data inputs need about 50 ps of hold at every corner. The next
  steps: a scripted step after the route-stage balance that takes out the
  hold buffers with slack to spare and routes the changed nets (trial O,
  `runs/rsd_top-clock-1.1.rst`, found that `remove_buffers` in this
  OpenROAD refuses every buffer, RSZ-0097, once a timing search has run
  through it, so the choice and the removal need sessions of their own);
  padding at the taps rather than at the leaves, so that neighbouring
  registers share more of their clock path; and a global-route margin set
  from the difference that the routed tree shows (about 9 ps in trial I).
- The ECO and the route-stage balance route only the nets that they touch
  and their neighbours', but the detailed router sweeps the whole die in
  every pass, so an incremental route takes as long as a whole one
  (2 nets in 1,527 s in run L's second balance pass, a `BUFx2` at
  `u_channel2`'s clock pin). The second ECO round at FF routes again for any endpoint under its 5 ps
  target, also where the first round left hold positive (trial N: 8
  nets at +4.4 ps, 1,274 s).
- A `BUFx2` at a partition's pin moved its registers by about 29 ps at SS
  in trial M and run L, where the balance rule assumes 20 ps.
- Mutant survivors: bit 14 of the top's counter snapshot needs 16,384
  events, which only the `counters` run gives (150 s; CI runs it, `signoff`
  does not, so its mutant check still counts the survivor). The other
  survivors change no output (design review M3 to M5).
- Run L's `route-top` stage was stopped 1,216 s in by the kernel's
  out-of-memory killer, because probes in the developer's build beside it
  took the memory; `make -k -j2 signoff` was started again in the same
  clone and build, found every earlier stage up to date by its recorded
  inputs and redid `route-top` and what follows.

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
| `scripts/hold_census.tcl` | the top's hold buffers counted by the pin that they serve and the slack through them, and, in a second session, how many the final clocks need at 5 ps (`HOLD_STEP=census` or `estimate`) |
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
