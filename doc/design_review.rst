Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was fixed before the specification was written. A second set of
cases (S1, S2) was found later by reading the plan and the requirements, and
was handled in the same way. The last column names the bench run or flow run
that covers each finding. Bench runs are the ``+test=`` entries of
``rsd_tb``. Mutants that survived the bench are listed as M rows, each with
the run that now catches it or the reason that it changes no output.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A three-block QPSK packet without inner code carries 294 bytes, one
       codeword and 70 bytes more. The 70 bytes stayed in the syndrome unit
       and shifted the framing of every later codeword.
     - high
     - Packets carry whole codewords. Framing restarts at every packet and
       the bytes after the last whole codeword are dropped as padding.
     - ``boundaries``: packets with a partial tail in each mode, each
       followed by a packet whose first codeword must decode
   * - R2
     - A core reset released inside a packet with ``eq_valid`` held high made
       the next chip look like chip 0 of a guard. Back-to-back packets with
       valid unbroken failed the same way.
     - high
     - Packets are separated by at least one idle cycle, and after a core
       reset a channel takes no chip until it has seen ``eq_valid`` low.
     - ``core_reset``: reset in mid-packet with traffic going on and a packet
       starting in the first cycle after the reset ends; ``boundaries``:
       packets one idle cycle apart
   * - R3
     - A one-block packet followed after one idle cycle by another: with the
       bank chosen by block parity, the second packet's first block
       overwrote the first packet's block before it was read.
     - high
     - The write bank advances only after a full 512-chip block, so a closing
       guard never takes a bank.
     - ``boundaries``: that pair of packets
   * - R4
     - A mode and seed written for the next packet while the current one was
       in flight gave the current packet the old mode and the new seed.
     - medium
     - Mode and seed are sampled together at the packet start and travel
       with its blocks in a tag queue and through the pipeline. The seed
       leaves the partition with the packet's codewords.
     - ``config``: next packet's mode and seed written while the current one
       is in flight
   * - R5
     - Mode then seed written in consecutive ring frames: the second write was
       dropped or changed the bus while the core sampled it.
     - medium
     - Ring writes update ring-side registers at once. A transfer register
       is loaded only while the handshake is idle, and the transfer repeats,
       so the last write wins.
     - ``config``: back-to-back writes to one channel's mode and seed;
       ``ring_reset``: ring reset during a transfer
   * - R6
     - From a random start, a gated register whose gate enable had reset to 0
       kept a stale valid and wrote a codeword that never existed.
     - medium
     - The clock-gate wrapper opens while reset is asserted.
     - ``scripts/reset_xcheck.sh``, the four-state reset simulation of the
       RTL, the synthesized and the routed netlists (run A); ``signoff``
       gatesim from random starts and all ones, at both levels
   * - R7
     - After a core reset alone, the core-side mode returned to its default
       while the ring still read back the written value.
     - medium
     - The continuous transfer restores the core-side copy within 128 core
       cycles, and until then a channel drops packet starts.
     - ``core_reset``: packet in the first cycle after the reset is dropped,
       a later one decodes in the written mode; ``ring_reset``
   * - R8
     - At 1.5% for each level the top read about 1.8% of drop at a 50 um feed
       pitch, while a partition read a few tenths.
     - medium
     - 1.0% for the partition and 2.0% for the top, locked. The top's feed
       pitch follows from the first power figure.
     - ``signoff`` ir: the partition reads 0.46% (run B); the top read
       2.22% on VDD in run B, and 1.11% in run C with its M7 to M9 pitches
       halved
   * - R9
     - A 124 x 60 um partition core holds 3,120 um2 of cells and 1,073 um2 of
       macros at 56%, with no margin over 54%.
     - medium
     - The core is sized from the synthesized area and the macros at 54%.
     - the floorplan check in CI
   * - R10
     - M6 and M8 both run east to west, so top M8 straps met the partitions'
       M6 pins only where they happened to lie over them.
     - medium
     - Vertical M7 straps over the partitions and the band join M6 to M8.
     - ``signoff`` grid at the top passes (runs A to C); the top's
       power-grid stage stops on an open supply pin; the top's ir passes in
       run C (R8)
   * - R11
     - At P = 4 a correction burst reads a word every cycle for 56 cycles
       while up to 28 bytes arrive. P = 3 divides neither 224 nor the word.
     - low
     - An 8-word write queue, and P of 2 or 4.
     - ``workload``, with the queue's overflow assertion in the delay buffer;
       the RS decoder bench at the highest input rate (queue peak 7 of 8)
   * - R12
     - With ``scan_en`` held by case analysis during repair, no edge passes
       through gates whose test enable is held, so shift-mode hold is never
       repaired.
     - low
     - ``scan_en`` is free in the flow's constraints and held only in the
       sign-off modes.
     - ``signoff`` timing in shift mode at the fast corner: the partition
       passes (run B) and the top passes (run C, +2.3 ps); the flow repairs
       hold with ``scan_en`` free
   * - S1
     - The host stalls while channel 0 ends packet A and starts packet B.
       The last codeword of A and the first of B are dropped, and the host
       appends B to A, because both packet marks were lost.
     - high
     - The marks are packet marks. A dropped codeword's first mark moves to
       the channel's next delivered codeword, and ``host_lost`` is set on the
       first word of a codeword that follows a drop.
     - ``stalls``: drops across a packet boundary and inside a packet
   * - S2
     - ``core_rst_n`` falls just before an edge: the reset reaches
       ``host_chan`` before the edge and ``host_valid`` after it, so the host
       takes a word with the wrong channel. Gate enables can glitch.
     - high
     - Assertion and release both pass through the two-stage synchronizer,
       and every reset and gate enable comes from its registered output. A
       reset pulse lasts at least three cycles.
     - ``core_reset`` and ``ring_reset``; ``signoff`` crossings (reset scheme)
   * - M1
     - Bit 14 of channel 0's dropped count, stuck at 0 in the ring-side
       counter snapshot, passed every run, because no run dropped 16,384
       codewords on one channel.
     - low
     - The bench can send a stored packet many times. In ``counters``
       channel 0 decodes 16,395 codewords of one byte error each while the
       host stalls, so its corrected and dropped counts (16,395 and 16,391)
       pass 2^14 before they are read.
     - ``counters`` (9.8 million cycles, 150 s), run by name and not by
       ``signoff``, where it would add 14 minutes to the top's mutation run
   * - M2
     - Entry 248 of the early sine table at 130 instead of 128 (1.6%) passed
       every run. The derotation arithmetic was not specified, so the model
       left decisions within 3 LSB of a threshold unchecked.
     - low
     - The arithmetic is specified to the bit (Phase tracking) and the model
       repeats it, so every soft decision is checked. A packet on each
       channel has every data chip derotate onto a sign threshold, at each
       residual angle on early and late chips.
     - ``boundaries``: a sine or cosine entry one step off inverts bits, which
       the corrected counts show; it catches this mutant in the top's
       mutation run on ``c7971c2``
   * - M3
     - The delay buffer's queue pop stuck at 1 passed every run. Every cycle
       then writes a queue entry to its word, and during a read burst it
       writes the head entry into the word being read.
     - low
     - None, the mutant changes no output. Each queued word still reaches its
       address within 8 cycles of its push, and its codeword's burst starts
       at least 19 cycles after the last byte. Of two entries for one
       address the older is replaced at least one push (8 cycles) earlier,
       with no burst in between, so the newer is written last. A write during
       a read lands on the word read in that cycle, which the macro model
       returns unchanged and which is not read again before its slot is
       written anew.
     - this argument
   * - M4
     - ``pending_first`` of the block buffer with its output inverted passed
       every run. The register then toggles in every cycle in which it is not
       loaded.
     - low
     - None, the mutant changes no output. The register is loaded when a
       trailing guard ends and read when that guard's phase is ready, a fixed
       number of cycles later, so the value read is unchanged.
     - this argument
   * - M5
     - ``spare_valid`` of the host slice without its core reset passed every
       run.
     - low
     - None, the mutant changes no output under the specification's reset.
       The first reset edge clears ``out_valid``, and with ``out_valid`` low
       and no push the second clears ``spare_valid``. A reset pulse lasts at
       least three cycles.
     - ``core_reset``: resets of three cycles while words wait at the host
       port

Clock distribution of the top
-----------------------------

The top's clock plan of release 1.1 (the specification's *Clock
distribution of the top*) was reviewed by one reviewer who had only the
requirements and the plan, and who worked concrete cases through it. The
plan was changed where a case failed. The last column names the run that
covers each finding (``runs/rsd_top-clock-1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Padding any leaf more than 8 ps early with at least one buffer puts
       a leaf 10 ps early 10 to 15 ps past the target, and the next pass
       takes that leaf as its target, so the top's mean climbs and the
       partitions fall further behind it.
     - high
     - On the route each chain is rounded to the nearest whole ``BUFx2``,
       and a pass that finds the targets met changes nothing.
     - trial I (the failing case, 52 to 59 ps early after one pass); run K's
       balance passes
   * - C2
     - The partition rules named no corner. A partition 31 ps early at SS
       and 7 ps at FF would get another ``BUFx12`` if the rule were read at
       SS, and come late at FF.
     - high
     - Each rule names its corners: at the clock stage a buffer goes in
       while a partition is more than 12 ps early at SS and comes out if
       it leaves less than 2 ps at FF; on the route a ``BUFx2`` goes in only
       when the partition is more than 40 ps early at SS and 13 ps at FF.
     - run K's clock stage and balance passes
   * - C3
     - A partition that routes late has no remedy, since padding only adds
       delay.
     - high
     - A partition after the top's mean at either corner gives back the
       ``BUFx12`` that the clock stage put at its pin.
     - run K's first balance pass: ``u_channel2``, +0.2 ps at FF once
       routed, gave its buffer back
   * - C4
     - The banks had no stated target on the route.
     - high
     - The banks are balanced like leaves to 30 ps before the target at
       both stages.
     - run K's balance passes
   * - C5
     - Early partitions take hold from the paths out of them (``dec_*``)
       and from the scan stitches between partitions.
     - high
     - None in the plan. These paths are timed at both corners with the
       partition's model, the top repairs the 192 registers that a
       partition's output reaches with 10 ps of hold uncertainty over the
       SDC's, and sign-off judges them.
     - run K's flat timing in ``tests/run_checks.sh`` failed the case:
       with two partitions 48 to 50 ps early, hold from ``scan_in[8]`` to
       ``g_lane[0].u_word_assembler.write_data[32]_reg/SI`` read -5.3 ps
       at SS; trial N, with the partitions 12.6 to 36.7 ps early, passed
   * - C6
     - The leaves are balanced at SS alone, and nothing bounds them at FF.
     - medium
     - The FF spread is reported beside the SS spread after every step.
     - run K's balance reports
   * - C7
     - A driver that feeds a gate besides its leaf would delay that gate's
       registers with the leaf's chain.
     - medium
     - A chain goes ahead of a driver only when the driver feeds nothing but
       its leaf's registers; otherwise it goes between the driver and the
       registers. No gate of the top lies behind another.
     - run K's clock stage
   * - C8
     - The 45 ps between the ``eq_*`` budgets serves both the early
       partition and the route to it.
     - medium
     - None. The budgets are release 1.0's and are judged by sign-off at the
       partition's pins.
     - run K's ``signoff`` slack and sdc checks
   * - C9
     - The number of loads on a tap is not bounded.
     - medium
     - The plan gives the largest, 20 loads on a centre tap, and sign-off
       judges the clock slew at TT.
     - run K's ``signoff`` clocks check
   * - C10
     - ``ring_clk`` is not placed or excluded from the targets.
     - medium
     - The targets cover ``core_clk`` alone, and ``ring_clk`` enters at the
       west end on the tree builder's own tree.
     - ``scripts/targets.sh``, which measures ``core_clk``
   * - C11
     - Padding raises the insertion delay and the derate with no ceiling.
     - low
     - None. The partitions bound the top's mean from below, and the
       window of -45 to 0 ps bounds it from above.
     - run K's targets
   * - C12
     - The partition trunk is symmetric only if each pin lies at its
       partition's middle.
     - low
     - None. The pair buffer stands midway between the two pins of its pair,
       and each partition's offset is measured and balanced on the route.
     - run K's balance passes
   * - C13
     - Found in run J, not by the review: a second route-stage pass padded
       88 leaves at a spread of 47.3 ps, which raised the top's mean by
       8.8 ps and took ``u_channel3`` from 39.0 to 47.7 ps before it, out
       of its window.
     - high
     - The leaves are padded only where the spread exceeds 50 ps; within
       it a pass only pads or releases the partitions' pins (``8fb95ee``,
       at 55 ps since ``80a6ab8``).
     - run K (the failing case again at 51.7 ps under the 50 ps limit of
       ``8fb95ee``); trial M and run L (spread 47.3 ps after the first pass,
       the second padded only ``u_channel2``'s pin)
   * - C14
     - Found in runs J, K and L, not by the review: an ECO round at FF
       reads ``wd_in[0]`` of ``g_pair[1]`` bank 1 repaired without putting
       a buffer on its path. A buffer on the other branch of the launching
       flip-flop's ``QN`` net adds the estimated load of an unrouted wire
       (7.4 fF for 4.8 fF), and once routed that load and the repair are
       gone (-0.6 ps in run L).
     - high
     - Made in ``f7dcb7d`` (``flow/eco.tcl``). Each round checks every
       endpoint that was short before its repair, and one whose worst path
       passes no cell that the repair added gets a ``BUFx2`` at its pin.
       A last round at FF repairs any miss below 1 ps that the rounds
       before left.
     - run L's ECO and a probe of its second round on ``6_3_eco_hold_1``
       (the failing case); trial P (that round again, +5.17 ps at FF,
       SIGNOFF PASS); run R (the pin buffered in round 1, +5.07 ps at FF,
       SIGNOFF PASS)
