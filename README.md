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

![rsd_channel routed](runs/rsd_channel.png)

The pictures are drawn by `make pictures`: the partition from run B, the
`make signoff` run from a clean checkout (`runs/make-signoff.rst`), and the
top from run D (`runs/rsd_top-closure.rst`).

**The design is not signed off.** The partition `rsd_channel` signs off:
run B's `signoff run signoff/rsd_channel.toml` gave SIGNOFF PASS on the
layout that `make signoff` built from a clean checkout. The top `rsd_top`
was rebuilt from its floorplan in runs C and D on that partition. Run D's
whole `signoff run signoff/rsd_top.toml` passed 28 checks and failed on
port skew alone (68.9 ps against 56.8 ps at SS), besides its record, which
is written once the rest passes. The project's own checks on run D pass
but for flat timing (-3.9 ps of hold at FF on one boundary endpoint) and
the clock targets. Runs C and D ran in the developer's build, not from a
clean checkout, and `make signoff` has not been run since run B.

RTL freeze: the RTL is frozen at the sources of commit `8ae7ccf`. From then
on an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit. At 54% starting utilization in the partition,
with the top's south strip of port-buffer rows, the outlines are:

| Level | Core (um) | Core (um2) | Die (um) | Die (um2) |
|---|---|---|---|---|
| `rsd_channel` | 130.52 x 60.21 | 7,858.5 | 132.68 x 62.37 | 8,275.1 |
| `rsd_top` | 573.70 x 92.34 | 52,975.1 | 577.15 x 94.50 | 54,540.9 |

## Targets and results

Run B is `make signoff` from a clean checkout (`runs/make-signoff.rst`), on
the files of `423708a`; the partition's figures are run B's. Runs C and D
are the top rebuilt in the developer's build, run C from its floorplan on
`fd32041` to `ab39c2e`, run D from its clock tree on `ae3c2dc`
(`runs/rsd_top-closure.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 34 ps uncertainty | 1136 ps (880 MHz), slack >= 0 | partition +107.4 ps; top +109.5 ps; both routed and extracted, both modes | partition run B, `423708a`; top run D; `signoff run` |
| Hold at SS and FF | slack >= 0 | partition +8.8 ps; top +1.6 ps at FF, which the flow's own fast-corner report also reads | partition run B; top run D; `signoff run` and `flow/corner_report.tcl` |
| Hold and setup across the hierarchy (flat, four partition copies) | slack >= 0 | setup +107.4 ps (SS); hold +21.8 ps at SS and -3.9 ps at FF on one boundary endpoint (`u_channel3` `dec_valid` into the top's port register), open | run D's checks, `scripts/flat_timing.sh` |
| Throughput per channel | 2 chips per cycle | 2.000 at both levels | run B and run D, `signoff` bench `workload` |
| RS latency, last byte in to last corrected byte out | 24 + 224/P = 80 at P = 4 | 78 (134 at P = 2, bound 136) | run B, `scripts/targets.sh` with the RS decoder bench, Verilator and Icarus |
| Latency and throughput on the rebanked memories | unchanged | the same figures on the single-256x64 form | run D's checks, `tests/run_checks.sh` (`prechange_compare`) |
| Cells | partition 24,000 planned; top 6,720 own (the frozen RTL at full function; first estimated at 10,000) | partition 24,149 synthesized, 25,511 placed; top 6,720 synthesized, 10,101 placed (1,908 of them hold buffers; 4,031 in run B) | partition run B; top run D; `signoff` size and placement figures |
| Memories | 16, none 256x64 | 16 (3 per partition, 4 at the top); the withdrawn shape in no netlist, DEF, database or GDS, the hand-off views included | run D's checks, `tests/run_checks.sh` (`withdrawn_search`, and its bad inputs fail) |
| Starting utilization, partition | 54% | 53.99% (4,242.8 of 7,858.5 um2) | run B, `scripts/targets.sh` |
| Outline | the locked die areas | partition 8,275.1 um2 (8,190 to 8,360); top 54,540.9 um2 (52,300 to 54,600), 6.1:1 | `signoff` goals, run B and run D |
| Channels between partitions | at most 12 um | 10.75 um, all three | run D's checks, `make check-floorplan-top` |
| Port buffers | a buffer at every switching port | every top port buffered, within 15 um of its pin; the `eq_*` buffers in the south strip | run D, `signoff` electrical and `make check-floorplan-top` |
| SLVT share | at most 35% of cells | 0% at both levels (all LVT) | run B, `scripts/targets.sh` |
| Partition clocks against the top's | registers from 45 ps before to 0 ps after the top's mean, SS and FF | -21.5 to -3.1 ps at SS; -10.3 to +6.1 ps at FF, two partitions late, open | run D's checks, `scripts/targets.sh` |
| Spread of the top's own registers | at most 60 ps at SS | 203.5 ps (397.3 to 600.8 ps), open | run D's checks, `scripts/targets.sh` |
| Partition model insertion delay | within 5 ps of the routed partition's register mean | -0.0 ps at SS, 0.0 ps at FF | run D's checks, `scripts/targets.sh` |
| Static IR drop | 1.0% partition, 2.0% top, 5 mW a memory | partition 0.46%; top 1.07% (VDD) and 1.11% (VSS), from 2.22% and 2.17% in run B | partition run B; top run D; `signoff run` |
| Scan | full scan, 8 chains a partition, every chain shifts | 8 chains a partition, 11 at the top, each gate's flops in a row; a pattern through every chain of the routed netlists | run D's checks, `scripts/scan_shift.sh` |
| Layout | no marker, no open or short | partition and top: 0 router markers, DRC deck clean (at the top on 116 of 580 windows, as `signoff` samples), LVS clean | partition run B; top run D; `signoff run` |
| Clocks | slew at most 60 ps at TT; port registers within 5% or 30 ps | partition 19.8 ps, port skew 23.0 ps; top 43.5 ps, port skew 68.9 ps at SS, open | partition run B; top run D; `signoff run` |
| Crossings, equivalence, gate simulation | listed schemes; netlist equals RTL | pass at both levels | partition run B; top run D; `signoff run` |
| Power | | partition 26.9 mW, top 139.6 mW, at TT on the workload (estimates: the memories have a typical view alone) | partition run B; top run D; `signoff run` |
| Mutants and coverage | 26 of 30 mutants (14 of 20 control); 90% of lines and branches | partition 96.7%, top 96.7% of mutants; 100% lines and branches at both levels | partition `c7971c2`; top run D; `signoff run` |
| CI (`make test`) | about 20 minutes | 15 steps pass in 503 s with an empty `HOME` on an idle machine (664 s on `ab39c2e` while an 8-thread route shared the 15 cores) | clean clone of `7414f1b` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface manual, the
integration notes and the review table; the reference model; the RTL of
every unit at full size, with the RS decoder at P = 4, frozen; the
top-level bench (8 runs, and the `counters` run in CI) and the RS decoder
bench; the pre-change memory comparison; constraints of both levels in both
modes; the whole flow of both levels from synthesis to GDS with scan, clock
trees, ECO stages and hand-off views, from make; the partition's sign-off
(SIGNOFF PASS in run B); at the top, the static IR drop, the port buffers
and hold, which pass in runs C and D; the flow's timing, which now reads the
constraints after the parasitics and agrees with sign-off's hold at FF; the
partition model's insertion delay; coverage and the mutant runs in CI.

Open, with their figures in `signoff/pending`:

- port skew at the top: run D gave early port registers clock buffers of
  their own (run C's last flop of chain 8 was 86.4 ps early), and the first
  flop of chain 8 is now 68.9 ps late at SS, against 56.8 ps allowed;
- the top's row in `runs/signoff.csv`, written by a `--record` run once the
  rest passes;
- the spread of the top's own registers, 203.5 ps at SS in run D against
  the 60 ps target, and the two west partitions after the top's mean at FF
  (+6.1 and +5.4 ps), since the west half of their trunk came about 18 ps
  slower once routed; a designed trunk with padded branches did not
  converge (`runs/rsd_top-closure.rst`);
- flat timing across the hierarchy reads -3.9 ps of hold at FF on one
  boundary endpoint (`u_channel3`'s `dec_valid` into the top's port
  register) in run D, where the top's sign-off with the partition's model
  reads +1.6 ps at worst;
- the ECO routes the whole design again after any repair (1,882 s in run D),
  because the router read the kept wires as hundreds of thousands of
  markers;
- mutant survivors: bit 14 of the top's counter snapshot needs 16,384
  events, which only the `counters` run gives (150 s; CI runs it, `signoff`
  does not, so its mutant check still counts the survivor). The other
  survivors change no output (design review M3 to M5): the delay buffer's
  queue pop stuck at 1, the block buffer's `pending_first` inverted and the
  host slice's `spare_valid` without its reset;
- `duplicates` still pairs the two detailed-route scripts, which were left
  apart so that the signed-off partition was not routed again;
- `make signoff` from a clean checkout has not been run on the current
  flow, and release 1.0 has not been cut.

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
| Python 3 | the reference model and test-case generators (standard library only) |

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`tests/run_ci.sh`), in groups side by side: model self-test, RS decoder bench and the `counters` run, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through placement with its floorplan and scan checks, and `signoff run --early` at both levels |
| `make -k signoff` | every level from the sources to GDS, ECO stages included, `signoff run` on both levels, then `tests/run_checks.sh`; hours |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty for SS, FF and TT (one corner a session), netlist, SPEF, SDC and the pin order |
| `tests/run_checks.sh` | the project's own checks: pre-change memory comparison, four-state reset simulation (RTL, synthesized and routed netlists), withdrawn-shape search, scan shift through every chain, flat timing across the hierarchy, the targets that `signoff` does not measure (`scripts/targets.sh`) and the top's floorplan check; each is also seen to fail on a bad input |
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
