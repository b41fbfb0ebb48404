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

The picture is the top of run S, drawn by `make pictures`. The partition's
picture is `runs/rsd_channel.png`.

## Releases

| Release | Commit | Sign-off | Figures from |
|---|---|---|---|
| 1.0 | `b8429c7` | SIGNOFF PASS at both levels (29 and 30 passed); `signoff run --release` PASS at both | run H, a clean `make -k -j2 signoff` of `b8429c7` |
| 1.1 | `f7dcb7d` | SIGNOFF PASS at both levels (29 and 30 passed); `signoff run --release` PASS at both (29 and 30 passed); `tests/run_checks.sh` 17 passed, 0 failed | run R, a clean `make -k -j2 signoff` of `f7dcb7d` |

Run R ran `make -k -j2 signoff` in a clean clone of `f7dcb7d` with an
empty `build/` and left the clone on that commit. It built both levels
from the RTL to GDS in 3 h 55 min on 15 cores, and its sign-off and
checks ended 4 h 53 min after the start. `signoff run --release` ran at
both levels on the same build and `make handoff` wrote the views. The
testbench and its cases are those of the lock, unchanged.

The clock targets of the specification are measured by `scripts/targets.sh`
in `tests/run_checks.sh`, since `signoff` does not judge them. The history
of the earlier sign-offs is in `runs/sign-off-history.rst`, and the clock
work of 1.1, with runs J to L and R and trials M to Q, in
`runs/rsd_top-clock-1.1.rst`.

## After release 1.1

The RTL after `f7dcb7d` changes the top alone. Its layout, run S, is signed
off at both levels. It is not tagged as a release.

- The ring node passes on unchanged a run of ring words that was running
  when it left reset, until an idle cycle (`9c774df`). It had taken the
  first word after the reset as a command, so a reset released inside a
  gapless train of frames served data words as frames and changed `MODE`
  and `SEED` without a write. The interface manual, section Ring, gives
  the rule.
- The host slice's and the word assembler's assertions are back, and the
  top bench is built with `--assert` (`106d569`).
- Every target that builds the top's layout, GDS or hand-off views builds
  it on the routed partition's views (`599279e`).
- The bench run `ring_reset_train` covers the first item (`cbc3057`).
- The route-stage balance judges the partitions against the top's mean
  after its padding (`b6097ff`).
- When the detailed router stops in an ECO on a pin without an access
  point (DRT-1231), the route runs again in a new session, which moves
  that pin's cell by a few sites first (`6535b1b`, `scripts/eco_run.sh`).

Run S began from an empty `build/` in a clean clone at `cbc3057` and went
on in the same build at `b6097ff` and `6535b1b`. Each stage was redone
where its inputs had changed. At `6535b1b` the balance reran with the same
result, and the ECO, the final stage, the GDS, sign-off, the checks and the
hand-off views were built. The first `make -k -j2 signoff` at `6535b1b`
failed the top's `record` check alone, because the new layout's cell area
and setup slack lie more than 2% from release 1.1's. `signoff run --record`
renewed the top's rows of `runs/signoff.csv`, and the top's sign-off was
then run again. The run record is `runs/rsd_top-ring-reset.rst`.

| Check | Result | Run, commit |
|---|---|---|
| `ring_reset_train` | BENCH PASS; BENCH FAIL with 12 errors on the RTL of `8864ea0` | `tests/run_bench.sh`, `cbc3057` |
| top bench, nine runs and `counters`, with `--assert` | all pass, no assertion fires | `tests/run_bench.sh`, `cbc3057` |
| four-state reset check, pre-change comparison | PASS, PASS | `scripts/reset_xcheck.sh`, `scripts/prechange_compare.sh`, `106d569` |
| CI (`make test`) | 15 passed, 0 failed in 854 s and in 738 s, with an empty `HOME` | `bash .ci/run` in clean clones of `6535b1b` and `f2dd23a` |
| partition sign-off | `signoff run` PASS, 29 passed, and `--release` PASS, 29 passed; the figures of run R | run S, `6535b1b` |
| top sign-off | `signoff run` PASS, 30 passed, and `--release` PASS, 30 passed, after `--record` | run S, `6535b1b` |
| project's own checks | `tests/run_checks.sh` 17 passed, 0 failed | run S, `6535b1b` |
| hand-off views | `make handoff` wrote every view | run S, `6535b1b` |

## Release 1.0 against 1.1

Release 1.0 is run H, a clean `make -k -j2 signoff` of `b8429c7`, and
release 1.1 is run R, a clean `make -k -j2 signoff` of `f7dcb7d`. Trial Q
took hold buffers out of a copy of run L's top after trial P's ECO, whose
route-stage balance reports equal run R's (see What is open); its step is not in the flow of 1.1. Every
figure is from the routed and extracted top: the clock figures from
`scripts/targets.sh`, the hold buffers from the top's cell report
(`build/rsd_top/reports/7_final.cells.txt`), the rest from `signoff`.

| Figure | 1.0, run H | 1.1, run R | trial Q, not released |
|---|---|---|---|
| spread of the top's registers and banks at SS (target at most 60 ps) | 203.3 ps (396.8 to 600.1 ps) | 48.91 ps (431.5 to 480.4 ps) | |
| spread at FF | 127.5 ps (235.0 to 362.5 ps) | 33.5 ps (253.4 to 286.9 ps) | |
| partitions' registers less the top's mean at SS (target -45 to 0 ps) | -15.75 to -2.02 ps | -39.37 to -23.97 ps | |
| the same at FF | -4.85 to +7.15 ps | -17.25 to -6.83 ps | |
| mean insertion of the top's registers and banks at SS | 483.1 ps | 469.0 ps | |
| hold buffers at the top (aim below 700) | 2,173 | 2,178 | 1,479 |
| placed cells of the top, partitions aside | 10,367 (1,555.3 um2) | 10,866 (1,578.2 um2) | 10,167 (1,527.2 um2) |
| power at TT on the workload | 139.6 mW | 139.5 mW | 139.5 mW |
| the top's clock network, power at TT (`signoff`'s clock figure) | 1.50 mW | 1.40 mW | 1.40 mW |
| setup at SS, both modes | +108.1 ps | +118.1 ps | +116.9 ps |
| hold at FF, both modes | +1.3 ps | +5.07 ps | +5.16 ps |
| hold at SS | | +10.8 ps | +10.5 ps |
| flat timing across the hierarchy, hold in `func` at SS; FF | +24.3 ps; +1.3 ps | +10.8 ps; +4.6 ps | not run |
| port skew at SS, clock slew at TT | 23.2 ps, 44.6 ps | 18.6 ps, 42.7 ps | 18.6 ps, 42.7 ps |

## Targets and results

Every figure is run S's at `6535b1b` (see After release 1.1), unless it
names another run. Run S's partition gives run R's figures in every row.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels, and `--release` | `rsd_channel` PASS, 29 passed, and `--release` PASS, 29 passed; `rsd_top` PASS, 30 passed, and `--release` PASS, 30 passed | run S, `6535b1b` |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 34 ps uncertainty | 1136 ps (880 MHz), slack >= 0 | partition +107.4 ps; top +65.1 ps; both routed and extracted, both modes | run S, `signoff run` |
| Hold at SS and FF | slack >= 0 | partition +8.8 ps at FF; top +4.4 ps at FF, +12.3 ps at SS | run S, `signoff run` |
| Hold and setup across the hierarchy (flat, four partition copies) | slack >= 0 | setup +65.1 ps; hold in `func` +1.4 ps at SS and +2.0 ps at FF; `shift` +5.4 ps at FF | run S's checks, `scripts/flat_timing.sh` |
| Throughput per channel | 2 chips per cycle | 2.000 at both levels | run S, `signoff` bench `workload` |
| RS latency, last byte in to last corrected byte out | 24 + 224/P = 80 at P = 4 | 78 (134 at P = 2, bound 136) | run S's checks (`scripts/targets.sh --run-bench`) |
| Cells | partition 24,000 planned; top 6,734 own | partition 24,149 synthesized, 25,511 placed; top 6,734 synthesized, 11,592 placed (2,712 of them hold buffers) | run S, `signoff` size and placement figures, `flow/report.tcl` |
| Memories | 16, none 256x64 | 16 (3 per partition, 4 at the top); the withdrawn shape in no netlist, DEF, database or GDS | run S's checks, `withdrawn_search` |
| Starting utilization, partition | 54% | 53.99% | run S's checks, `scripts/targets.sh` |
| Outline | the locked die areas | partition 8,275.1 um2 (8,190 to 8,360); top 54,540.9 um2 (52,300 to 54,600), 6.1:1 | run S, `signoff` goals |
| Channels between partitions | at most 12 um | 10.75 um, all three | run S's checks, `scripts/targets.sh` |
| Port buffers | a buffer at every switching port | every top port buffered; the `eq_*` buffers in the south strip | run S, `signoff` electrical, and the top's floorplan check |
| SLVT share | at most 35% of cells | 0% at both levels (all LVT) | run S's checks, `scripts/targets.sh` |
| Partition clocks against the top's | registers from 45 ps before to 0 ps after the top's mean, SS and FF | SS -39.95 to -21.10 ps; FF -13.41 to -5.42 ps | run S's checks, `scripts/targets.sh` |
| Spread of the top's own registers and banks | at most 60 ps at SS | 53.90 ps (471.6 to 525.5 ps) | run S's checks, `scripts/targets.sh` |
| Partition model insertion delay | within 5 ps of the routed partition's register mean | -0.00 ps at SS, 0.00 ps at FF | run S's checks, `scripts/targets.sh` |
| Hold buffers at the top | aim below 700 | 2,712, missed (see What is open); 2,178 in run R; 1,479 in trial Q, not released | run S, `flow/report.tcl` cell report |
| Static IR drop | 1.0% partition, 2.0% top, 5 mW a memory | partition 0.46%, top 1.11% | run S, `signoff run` |
| Scan | full scan, 8 chains a partition, every chain shifts | 8 chains a partition, 11 at the top; a pattern through every chain of the routed netlists | run S's checks, `scripts/scan_shift.sh` |
| Layout | no marker, no open or short | 0 router markers, DRC deck clean (as `signoff` samples the windows), LVS clean, at both levels | run S, `signoff run` |
| Clocks | slew at most 60 ps at TT; port registers within 5% of the period | partition 19.8 ps slew, port registers within 23.0 ps; top 52.1 ps slew, port registers within 11.0 ps (`core_clk`) and 31.2 ps (`ring_clk`) | run S, `signoff run` |
| Crossings, equivalence, gate simulation | listed schemes; netlist equals RTL | pass at both levels | run S, `signoff run` |
| Power | | partition 26.9 mW, top with four partitions 139.6 mW at TT on the workload (estimates: the memories have a typical view alone) | run S, `signoff run` |
| Mutants and coverage | 26 of 30 mutants (14 of 20 control); 90% of lines and branches | 96.7% of mutants at both levels (control 100% partition, 90% top); 100% of lines and branches | run S, `signoff run` |
| CI (`make test`) | about 20 minutes | 15 passed, 0 failed in 854 s on 15 cores, with an empty `HOME` | `bash .ci/run` in a clean clone of `6535b1b` |

## What is open

- The route-stage balance (`flow/top_balance.tcl`) calls the same
  incremental route as the ECO, but has no new-session retry. On DRT-1231
  it stops with status 3 and the stage fails. Run S's balance met no
  DRT-1231 at `b6097ff` and `6535b1b`.
- The ECO's retry moves the cell of the pin that the router stopped on.
  In run S it moved the scan flip-flop `counters[111]_reg` 0.108 um west,
  and the final timing includes the move. Why the router found no access
  point on that pin, next to the round's new hold buffers, was not traced.
- The top's FF timing model (`build/handoff/rsd_top/rsd_top_ff.lib`,
  run S) gives the `core_clk` clock tree path as 254.2 to 292.5 ps, later
  at its minimum than the TT model's 168.8 ps. At SS the earliest
  `core_clk` pin is `u_channel0/core_clk` (208.2 ps by
  `report_clock_latency`), near the SS model's 219.1 ps. At FF the model's
  minimum lies after the partitions' clock pins (158.9 to 166.9 ps with the
  port's driver, `7_final.balance.txt`), so it reads too late there. Why
  was not traced.
  Run R's FF model gave 119.1 to 276.9 ps. The integration notes, section
  Insertion delays, give the figures.
- The final stage's own report (`build/rsd_top/reports/7_final.timing.txt`),
  which reads the constraints before the parasitics, shows -0.1 ps of hold
  at FF from `scan_in[9]` to `g_lane[0].u_word_assembler.assembled[5]_reg/SI`
  in run S. Sign-off reads +9.0 ps there and flat timing +2.0 ps; the
  per-corner final reports, which read the constraints as sign-off does,
  give +4.4 ps as the worst hold at FF.
- Hold buffers: 2,712 at the top in run S against an aim below 700
  (2,178 in run R, 2,173 in 1.0). Run S has 1,278 at the clock stage and
  2,636 at global route, where run L, the same as run R there, had 1,038
  and 2,130. Why the new RTL adds about 500 was not traced.
  The designed trunk, the route-stage balance and the ECO
  did not reduce them. `scripts/hold_census.tcl` on trial N's final top
  counts them by the first pin that they serve: 235 at the banks' write
  data inputs, 636 at scan inputs, 362 at data inputs and 937 at gate
  inputs on the way to registers, most with 15 to 35 ps of hold slack at
  FF. The fourth attempt, `scripts/hold_recover.tcl`, takes out every
  hold buffer that leaves at least 8 ps at both corners once its own delay
  is gone, at most one on any worst path, and routes only the changed
  nets. In trial Q, on a copy of run L's top after trial P's ECO (the
  ECO of `f7dcb7d` by hand), two passes took 604 and then 97 out (2,180 to 1,479), the ECO
  found nothing to repair afterwards, and `signoff` failed only its
  `record` check, on the cell area that fell by 3.2%. The step is not in
  the flow of 1.1, and it still leaves twice the aim: the banks' write
  data inputs want about 50 ps of hold each, and paths between leaves of
  different taps carry the trunk's derate. The pending list keeps this
  row.
- The ECO and the route-stage balance route only the nets that they touch
  and their neighbours', but the detailed router sweeps the whole die in
  every pass, so an incremental route takes as long as a whole one (2
  nets in 1,882 s in run S's second ECO round).
- A `BUFx2` at a partition's pin moved its registers by about 29 ps at SS
  in trial M and runs L and R, and by 26.6 ps in run S, where the balance
  rule assumes 20 ps.
- `func` is specified at 1136 ps alone. A slower core clock was not
  shown safe: after a minimum-length ring reset just after a transfer
  load, the ring side can reload the configuration transfer register less
  than two core cycles before the core side captures it, so a channel could
  take a garbled mode or seed. By analysis this needs a core period above
  about 6.7 ns, and a crossing bench outside the tree saw it from 7.9 ns
  in a sweep from 1136 ps to 10 ns.
- The specification's RS latency budget adds up to 23 + 224/P cycles, one
  more than the 22 + 224/P that the RTL takes and the interface manual
  gives. Both lie within the 24 + 224/P bound.
- The bench's `core_reset` run passes at 1136 ps only. At 2.0 and 7.77 ns
  a configuration transfer lands at E + 3, so a packet that starts at
  E + 4 is decoded where the case expects it dropped, which the interface
  manual allows.
- The bench drives an idle ring cycle with each reset assertion and
  release, so `ring_reset_train` is gapless from E + 1 only, and ring
  words that leave between a reset assertion and A + 3 are not checked.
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
| `scripts/hold_recover.tcl` | takes out the top's hold buffers that the final clocks do not need and routes the changed nets (`HOLD_STEP=choose`, then `remove` in a session of its own); not a stage of the flow, run on a copy of the top at `f7dcb7d` (trial Q) and not on run S |
| `scripts/hold_census.tcl` | the top's hold buffers counted by the pin that they serve and the slack through them, and, in a second session, how many the final clocks need at 5 ps (`HOLD_STEP=census` or `estimate`) |
| `tests/run_bench.sh`, `tests/run_rs_bench.sh` | the top-level bench `rsd_tb`, built with its assertions on, and the RS decoder bench |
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
