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

The pictures are drawn by `make pictures` from the final databases of run B,
the `make signoff` run from a clean checkout (`runs/make-signoff.rst`).

**The design is not signed off.** The partition `rsd_channel` signs off:
run B's `signoff run signoff/rsd_channel.toml` gave SIGNOFF PASS on the
layout that `make signoff` built from a clean checkout. The top `rsd_top`
is routed to GDS and went through a whole `signoff` run in both modes, which
failed on the checks listed in `signoff/pending`.

RTL freeze: the RTL is frozen at the sources of commit `8ae7ccf`. From then
on an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit. At 54% starting utilization in the partition the
outlines are:

| Level | Core (um) | Core (um2) | Die (um) | Die (um2) |
|---|---|---|---|---|
| `rsd_channel` | 130.52 x 60.21 | 7,858.5 | 132.68 x 62.37 | 8,275.1 |
| `rsd_top` | 573.70 x 89.37 | 51,271.2 | 577.15 x 91.53 | 52,826.7 |

## Targets and results

Run B is `make signoff` from a clean checkout (`runs/make-signoff.rst`), on
the files of `423708a`. Run A is the top's earlier route on the partition
of `b642676` (`runs/rsd_top-second-route.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 34 ps uncertainty | 1136 ps (880 MHz), slack >= 0 | partition +107.4 ps; top +164.3 ps; both routed and extracted, both modes | run B, `signoff run` at both levels, `423708a` |
| Hold at SS and FF | slack >= 0 | partition +8.8 ps; top -6.1 ps at FF on one endpoint (`scan_in[8]` to a scan input), open | run B, `signoff run`, `423708a` |
| Hold and setup across the hierarchy (flat, four partition copies) | slack >= 0 | setup +107.4 ps (SS); hold across the boundary +8.5 ps (FF) and +27.4 ps (SS); hold -10.9 ps at FF on one endpoint inside the top, open | run B, `scripts/flat_timing.sh` from `make signoff` |
| Throughput per channel | 2 chips per cycle | 2.000 at both levels | run B, `signoff` bench `workload` |
| RS latency, last byte in to last corrected byte out | 24 + 224/P = 80 at P = 4 | 78 (134 at P = 2, bound 136) | run B, `scripts/targets.sh` with the RS decoder bench, Verilator and Icarus |
| Latency and throughput on the rebanked memories | unchanged | the same figures on the single-256x64 form | run B, `tests/run_checks.sh` (`prechange_compare`) |
| Cells | partition 24,000, top 10,000 own (planned) | partition 24,149 synthesized, 25,511 placed; top 6,720 synthesized, 12,011 placed | run B, `signoff` size and placement figures |
| Memories | 16, none 256x64 | 16 (3 per partition, 4 at the top); the withdrawn shape in no netlist, DEF, database or GDS | run B, `tests/run_checks.sh` (`withdrawn_search`, and its bad inputs fail) |
| Starting utilization, partition | 54% | 53.99% (4,242.8 of 7,858.5 um2) | run B, `scripts/targets.sh` |
| Outline | about 6:1 | 577.15 x 91.53 um, 6.3:1 | run B, `make floorplan-top` |
| Channels between partitions | at most 12 um | 10.75 um, all three | run B, `scripts/targets.sh` |
| SLVT share | at most 35% of cells | 0% at both levels (all LVT) | run B, `scripts/targets.sh` |
| Partition clocks against the top's | registers from 45 ps before to 0 ps after the top's mean, SS and FF | -23.0 to -13.7 ps at SS, -12.0 to -6.5 ps at FF, routed and extracted | run B, `scripts/targets.sh` |
| Partition model insertion delay | within 5 ps of the routed partition's register mean | +5.56 ps at SS, open; +4.85 ps at FF | run B, `scripts/targets.sh` |
| Static IR drop | 1.0% partition, 2.0% top, 5 mW a memory | partition 0.46%; top 2.22% (VDD) and 2.17% (VSS), open | run B, `signoff run` |
| Scan | full scan, 8 chains a partition, every chain shifts | 8 chains a partition, 11 at the top; a pattern through every chain of the routed netlists at the shift clock | run B, `scripts/scan_shift.sh` from `make signoff` |
| Layout | no marker, no open or short | partition and top: 0 router markers, DRC deck clean (at the top on 116 of 580 windows, as `signoff` samples), LVS clean | run B, `signoff run` |
| Clocks | slew at most 60 ps at TT; port registers within 5% or 30 ps | partition 19.8 ps, port skew 23.0 ps; top 52.1 ps, port skew 42.3 ps (passes at 5% of the period) | run B, `signoff run` |
| Crossings, equivalence, gate simulation | listed schemes; netlist equals RTL | pass at both levels | run B, `signoff run` |
| Power | | partition 26.9 mW, top 139.5 mW, at TT on the workload | run B, `signoff run` |
| Mutants and coverage | 26 of 30 mutants (14 of 20 control); 90% of lines and branches | partition 96.7%, top 93.3% of mutants; 100% lines and branches at both levels | run B, `signoff run` |
| CI (`make test`) | about 20 minutes | 12 steps pass in 1,408 s, while other runs held 12 of the 15 cores | clean clone of `1ea1f5a` with `tests/run_ci.sh` of `b341c74` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface manual and the
review table; the reference model; the RTL of every unit at full size, with
the RS decoder at P = 4, frozen; the top-level bench (8 runs) and the RS
decoder bench; the pre-change memory comparison; constraints of both levels
in both modes; the whole flow of both levels from synthesis to GDS with
scan, clock trees, ECO stages and hand-off views, from make; the partition's
sign-off (SIGNOFF PASS in run B); the top's whole `signoff` run in both
modes, with every miss listed in `signoff/pending`; the project's own checks,
run from `make signoff`; coverage in CI.

Open, with their figures in `signoff/pending`:

- the top's static IR drop, 2.22% against its 2.0% share; the top's grid
  over the partitions needs denser or wider M7 to M9 straps;
- 148 top ports (`eq_*`, `eq_valid` and the partitions' scan entries) reach a
  partition pin with no buffer, because no row lies between the south edge
  and the partitions; a strip of rows there would also give the `eq_*` hold
  buffers a place;
- hold at the top, -6.1 ps at FF from `scan_in[8]`, which the flow's own
  constraints read as +1.6 ps;
- the top's row in `runs/signoff.csv`, to be written by a `--record` run once
  the rest passes;
- the own checks that fail in run B: flat timing (-10.9 ps of hold on one
  endpoint inside the top at FF) and the partition model's insertion delay
  at SS (5.56 ps from the routed registers, against 5 ps);
- mutant survivors: `signoff run --only bench,coverage,mutants` on
  `c7971c2` catches 29 of 30 mutants in the partition (20 of 20 in control
  logic) and 29 of 30 at the top (18 of 20 in control logic). Bit 14 of the
  top's counter snapshot needs 16,384 events, which only the `counters` run
  gives (150 s, run by name with `tests/run_bench.sh +test=counters`). A
  trial with it as an extra bench of the top caught 30 of 30, but the top's
  bench, coverage and mutation checks took 24 minutes instead of 9, so
  `signoff` does not run it. The other survivors change no output (design
  review M3 to M5): the delay buffer's queue pop stuck at 1, the block
  buffer's `pending_first` inverted and the host slice's `spare_valid`
  without its reset;
- the top's cell report counts the partitions under logic and the filler
  cells of the final stage, so the top's own area is taken from `signoff`
  (1,644.3 um2 in run B);
- the ECO stage routes the whole design again after any repair (44 minutes
  at the top), because the router laid new routes over the kept ones;
- CI took 1,408 s on a loaded machine, over the 20-minute aim;
- `make signoff` took 4 h 55 min in run B, which shared the machine, and
  was advanced over five commits while it ran (`runs/make-signoff.rst`).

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
| `make test` | what CI runs (`tests/run_ci.sh`), in three groups side by side: model self-test and RS decoder bench, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through placement with its floorplan and scan checks, and `signoff run --early` at both levels |
| `make -k signoff` | every level from the sources to GDS, ECO stages included, `signoff run` on both levels, then `tests/run_checks.sh`; hours |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty for SS, FF and TT (one corner a session), netlist, SPEF, SDC and the pin order |
| `tests/run_checks.sh` | the project's own checks: pre-change memory comparison, four-state reset simulation (RTL, synthesized and routed netlists), withdrawn-shape search, scan shift through every chain, flat timing across the hierarchy, and the targets that `signoff` does not measure (`scripts/targets.sh`); each is also seen to fail on a bad input |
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
