Release 1.1: the top's clock distribution
=========================================

Release 1.0 signs off at both levels, but its top clocks its own registers
and banks from 396.8 to 600.1 ps at SS, and hold repair pays for the skew.
This record measures where the 203.3 ps come from, describes the designed
distribution that replaces the tree builder's tree above the clock gates,
and gives the release run of 1.1 (run R) against 1.0.

Eleven runs are named here.

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
   * - H
     - ``make -k -j2 signoff`` from a clean clone of ``b8429c7`` (release
       1.0) with an empty ``build/``, on this machine
   * - I
     - trials of the new clock stage in the developer's build, on run H's
       placement of the top and the placed partition's timing models
   * - J
     - ``make -k -j2 signoff`` from a clean clone of ``2b89837`` with an
       empty ``build/``, continued on ``ed571f5``; the machine was
       restarted during its ECO stage, before any sign-off, and its build
       was lost
   * - K
     - ``make -k -j2 signoff`` from a clean clone of ``8fb95ee`` with an
       empty ``build/``, on a new machine
   * - M, N
     - trials of ``80a6ab8``'s balance pass (M) and ECO (N) in the
       developer's build, on a copy of run K's build from its first balance
       pass on
   * - L
     - ``make -k -j2 signoff`` from a clean clone of ``4fac176`` (the flow
       of ``80a6ab8``) with an empty ``build/``, the release run of 1.1
   * - O
     - a trial of a step that takes out unneeded hold buffers, on a copy of
       trial N's build
   * - P
     - the ECO of ``f7dcb7d`` by hand on a copy of run L's build, from its
       second round on
   * - Q
     - ``scripts/hold_recover.tcl`` on a copy of trial P's build, in two
       passes
   * - R
     - ``make -k -j2 signoff`` from a clean clone of ``f7dcb7d`` with an
       empty ``build/``, the release run of 1.1

Cause in release 1.0
--------------------

``scripts/clock_breakdown.tcl`` on run H's ``final.odb`` with its extracted
SPEF (``build/clock_breakdown/breakdown.txt``) traces every clock pin of the
top's own registers and banks on ``core_clk`` up to its clock gate or to
the port, and times it at SS. Run H reproduced release 1.0's figures: 1,679
sinks from 396.8 to 600.1 ps, mean 483.1 ps.

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Span (um)
     - Depth
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - no gate (``core_clk``)
     - 203
     - 462.0
     - 14 to 23
     - 490.4
     - 425.8
     - 600.1
   * - lane 0 word assembler, gate clone
     - 64
     - 4.8
     - 0 to 2
     - 562.6
     - 501.1
     - 564.5
   * - lane 3 word assembler, gate clone
     - 64
     - 4.4
     - 2 to 5
     - 398.8
     - 396.8
     - 465.8
   * - lane 0 descrambler, port gate
     - 46
     - 148.3
     - 3 to 5
     - 512.5
     - 499.5
     - 559.5
   * - lane 0 descrambler, stage gate
     - 46
     - 145.3
     - 3 to 5
     - 520.5
     - 507.6
     - 551.8
   * - lane 2 word assembler, word gate
     - 72
     - 99.4
     - 3 to 5
     - 424.0
     - 418.9
     - 467.2
   * - configuration transfer
     - 40
     - 61.3
     - 2
     - 465.2
     - 463.0
     - 467.2
   * - the other 22 gates
     - 1,144
     - 3.6 to 48.3
     - 2 to 4
     - 425.3 to 534.1
     -
     -

The spread splits as follows.

- Between branches, 163.8 ps. The tree builder hangs the 28 gates of
  ``core_clk`` on a tree of its own, whose arrivals at their clock pins lie
  from 314.1 to 475.1 ps. Below each gate the subtree is short and even
  (two buffers, within 10 ps for most gates), so the gate's own arrival
  decides where its registers land. The two word-assembler gate clones at
  the ends of the band show it best: the west one (x = 97 um) is clocked
  at 562.6 ps and the east one (x = 548 um) at 398.8 ps, and they hold the
  latest gated and the earliest registers of the top.
- Inside the ungated branch, 174.3 ps. The 203 registers that no gate
  drives sit 14 to 23 buffers below the port, on a chain of 33 delay
  buffers (``delaybuf_*``) that the tree builder adds to balance its
  register tree with its macro tree, and 26 repeaters (``wire*`` and
  ``max_length*``) that repair put on long leaves after balancing. The
  latest register of the top, ``g_lane[3].u_descrambler.port_valid_reg``
  at (499.1, 70.1) um, comes through 13 delay buffers and five repeaters
  at 600.1 ps.
- Long gated branches add up to 60 ps inside themselves: the lane 0
  descrambler's two gates reach registers 145 and 148 um apart at depth 3
  to 5 (44 and 60 ps), the lane 2 word gate 99 um (48 ps). The
  configuration gate's 61 um stay within 4 ps. None of them holds the
  earliest or the latest register.

The insertion is 483.1 ps at SS on average for a 577 um block, of which the
gates' own arrival is 399.6 ps on average. Every picosecond of it carries
5% of derate on each side of a path whose clock paths part near the root.

The designed distribution
-------------------------

The clock stage (``flow/top_cts.tcl``, ``flow/clock_balance.tcl``) still
runs the tree builder first, and keeps what it builds below each gate. It
then replaces the rest, as the specification's *Clock distribution of the
top* describes: an 8-tap H-tree along the band's middle row from the
``core_clk`` pin, every gate and every ungated leaf driver moved to its
nearest tap, the tree builder's buffers above them removed, and every leaf
brought up to the latest leaf by chains of ``BUFx2`` (the banks to 30 ps
before it). After detailed routing the same balance runs again on the
extracted wires (``flow/top_balance.tcl``).

How it differs from the three attempts of release 1.0:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Method
     - Why it did not close
   * - C
     - a designed trunk with padded branches, balanced on estimated wires
     - it did not converge before routing
   * - D and E
     - the tree builder's tree, the partitions on a trunk of their own and
       port registers moved up their branch or padded
     - the gates' arrivals were left to the tree builder
   * - G
     - clock nets held to M5 and above
     - balanced at global route, not once routed
   * - 1.1
     - the tree builder's tree above the gates and ungated leaves replaced
       by a symmetric trunk, every leaf padded to the latest on the clock
       stage's estimate, then again on the extracted route, with only the
       changed nets routed again
     -

Trials in the developer's build
-------------------------------

The clock stage was run on run H's placement with the placed partition's
timing models (run I). Options of the tree builder alone changed nothing:
``-balance_levels`` gave the same tree to the picosecond, and sink clusters
of 20 sinks and 40 um the same as the default. On estimated wires:

.. list-table::
   :header-rows: 1

   * - Step
     - Top's registers and banks at SS
     - Partitions against the top's mean, SS and FF
   * - tree builder's tree
     - 434.1 to 591.7 ps
     - -51.0 to +11.6 ps; -22.8 to +17.0 ps
   * - the top's trunk
     - 306.7 to 467.5 ps
     -
   * - gate and leaf balance
     - 430.9 to 480.9 ps (50.0 ps), the banks at 430.9 ps
     - -32.6 to -31.1 ps; -8.2 to -7.0 ps

The banks' lead took the hold buffers of the clock stage from 1,579 to
1,013: at FF their 256 write data inputs needed 35 ps of hold each before
it. Global route brought them to 2,183, as its 12 ps hold margin asks.

Routed with the top's flow, the trial read 415.7 to 481.5 ps at SS (65.8 ps)
and the partitions 30.4 to 37.2 ps before the top's mean at SS and 6.7 to
12.1 ps at FF. Its first balance pass padded every leaf more than 8 ps
early with at least one ``BUFx2``. Once routed a ``BUFx2`` adds 19 to 20 ps
at SS and 10 to 11 ps at FF, so leaves 10 ps early came out 14 ps late: the
pass ended at 433.6 to 495.4 ps (61.7 ps) with the partitions 52.4 to
58.7 ps early at SS. The route-stage balance now rounds each chain to the
nearest whole buffer, and a pass that finds the targets met routes nothing.

The first incremental route after extraction in the same session read
105,063 violations at 30% of the router's first pass, because extraction
drops the router's patches from the database in memory. Extraction now runs
in a session of its own (``flow/extract.tcl``). A second attempt stopped on
DRT-1231 at ``g_pair[0].u_output_memory.read_data[40]_reg/D``, a net that
the pass had not touched, beside a new buffer. The nets of every cell
within half a micron of a new or resized cell now lose their wires too, and
the route is repeated on any DRT-1231 with that pin's net added.

With both changes trial I ran on through the route-stage balance, the ECO
and the final stage on ``bf9a1a0`` (the commit before ``2b89837``, whose
balance differs only in skipping a pass that finds the targets met).

.. list-table::
   :header-rows: 1

   * - Stage
     - Top's registers and banks at SS
     - Partitions against the top's mean, SS; FF
     - Hold buffers
   * - clock stage (estimate)
     - 430.9 to 480.9 ps (50.0 ps)
     - -32.6 to -31.1 ps; -8.2 to -7.0 ps
     - 1,013
   * - routed
     - 415.6 to 481.4 ps (65.8 ps)
     - -37.3 to -30.4 ps; -12.2 to -6.7 ps
     - 2,183
   * - balance pass 1, 213 buffers
     - 450.0 to 493.9 ps (43.9 ps)
     - -59.3 to -52.2 ps; -24.5 to -18.7 ps
     - 2,183
   * - balance pass 2, 121 buffers and a ``BUFx2`` at each partition
     - 454.2 to 506.6 ps (52.4 ps)
     - -39.5 to -32.4 ps; -14.6 to -8.9 ps
     - 2,183
   * - final, after the ECO
     - 454.2 to 506.7 ps (52.5 ps)
     - -39.6 to -32.4 ps; -14.6 to -8.9 ps
     - 2,215

Each incremental route kept every wire but those of the changed nets and of
their neighbours, and left the arrival of every unpadded leaf within 1 ps.
It did not save time: the detailed router sweeps the whole die in every
pass whatever is left to route, so 8 nets took 925 s in the ECO's second
pass against 925 s for the whole route of the trial.

.. list-table::
   :header-rows: 1

   * - Incremental route
     - Nets changed
     - Neighbours' nets
     - Time
     - Before
     - After
   * - balance pass 1
     - 379
     - 2,661
     - 1,105 s
     - spread 65.8 ps
     - 43.9 ps
   * - balance pass 2
     - 242
     - 2,034
     - 909 s
     - partitions 52.2 to 59.3 ps early at SS
     - 32.4 to 39.5 ps
   * - ECO at FF alone (hold repair)
     - 55
     - 567
     - 864 s
     - hold -0.6 ps at FF
     - +0.5 ps
   * - ECO at both corners (hold at SS)
     - 8
     - 98
     - 925 s
     - hold +1.6 ps at SS
     - +2.1 ps

``signoff run signoff/rsd_top.toml --only timing`` on the trial's final
layout passed all eight timing checks: setup +89.9 ps, hold +0.5 ps, clock
slew 43.4 ps, port skew 21.4 ps.

Hold buffers stayed at 2,215 against 2,173 in release 1.0. The balance
evens out the nominal arrivals, but hold is checked with 5% of derate on
each side of the clock paths that two registers do not share, and on the
trunk two leaves share only the root buffer. Two neighbouring registers of
the counter snapshot, ``quiet[3]_reg`` and ``quiet[5]_reg``, sit on leaves
of taps 4 and 3: their clocks come 276.7 and 308.6 ps after the edge at FF
in the hold check, and the 31.9 ps between them is almost all derate on
two paths of about 290 ps that share 28 ps. In release 1.0 the same
registers hung on one deep branch of the tree builder. Global route repairs
hold with 12 ps of margin, which doubled the clock stage's 1,013 hold
buffers. The buffers placed before the route-stage balance are not taken
out once the balance has moved the clocks, and the path above keeps four
of them at +30.8 ps of hold slack.


Run J
-----

Run J is ``make -k -j2 signoff`` from a clean clone of ``2b89837`` with an
empty ``build/``, started at 19:33 and left on that commit until the top's
final stage. Trial I's build and run H's sign-off shared the machine for
part of the time. It rebuilt the partition to the same files as release 1.0
(route 2,226 s) and the top from its synthesis.

.. list-table::
   :header-rows: 1

   * - Stage (time)
     - Top's registers and banks at SS
     - Partitions against the top's mean, SS; FF
     - Hold buffers
   * - clock stage, 103 s (estimate)
     - 434.3 to 479.6 ps (45.3 ps)
     - -25.1 to -24.0 ps; -7.1 to -6.1 ps
     - 1,038
   * - global route, 256 s, and detailed route, 1,019 s
     - 397.8 to 469.0 ps (71.2 ps)
     - -23.1 to -14.3 ps; -8.1 to +0.3 ps
     - 2,130
   * - balance pass 1: 158 buffers, ``u_channel2``'s clock stage buffer
       taken out; 2,020 s for both passes
     - 431.7 to 479.0 ps (47.3 ps)
     - -52.8 to -33.3 ps; -22.0 to -11.5 ps
     - 2,130
   * - balance pass 2: 88 buffers and a ``BUFx2`` at ``u_channel2``
     - 449.6 to 490.7 ps (41.1 ps)
     - -47.7 to -32.3 ps; -21.8 to -11.4 ps
     - 2,130

``u_channel3`` ends 47.7 ps before the top's mean at SS, 2.7 ps outside its
window. After the first pass it stood at -39.0 ps, inside the window, and
the second pass padded 88 leaves more than 10 ps early although the spread
was already 47.3 ps, which raised the top's mean by 8.8 ps. The pass should
pad the leaves only where the spread exceeds its limit, and the partitions
where they leave their window.

The ECO then repaired hold at FF alone on the extracted route, from -1.0 ps
(with the boundary margin) to a target of 2 ps, with 12 hold buffers on 16
endpoints, and routed 30 nets and 303 neighbours' nets again. Once routed
the new buffers left ``g_pair[1].u_output_memory.g_bank[1]``'s write data
input ``wd_in[0]`` at -0.2 ps at FF in the final report, so the top would
not have passed sign-off. The top's ECO now repairs hold to 5 ps
(``ed571f5``, which changes only ``flow/eco.tcl``). The clone was
fast-forwarded to ``ed571f5`` and ``make -k -j2 signoff`` run in it again.
Every stage before the ECOs was up to date by content; the partition's ECO
ran again, found nothing to repair and left its database as it was, and the
top's ECO, final stage, GDS, both sign-offs and ``tests/run_checks.sh`` ran
again.

The machine was restarted while that second make ran its ECO stages, and
its build folder went with it, so run J has no routed top that was signed
off and no final figures: its last figures are those of the table above
and the first ECO's hold of -0.2 ps.

The second balance pass is the cause of the partition miss, so it was
changed before the next run (``8fb95ee``, which changes only
``flow/top_balance.tcl``): the leaves are padded only where the spread
exceeds 50 ps, and within it a pass only pads or releases the partitions'
pins. Run J's first pass would then have been followed by a second that
adds one ``BUFx2`` at ``u_channel2`` and leaves ``u_channel3`` at -39.0 ps.

Run K
-----

Run K is ``make -k -j2 signoff`` from a clean clone of ``8fb95ee`` with an
empty ``build/``, started at 22:02 on a new machine of the same size whose
cores ran the detailed router about 1.8 times slower than before (the
partition's route took 4,050 s against run J's 2,226 s). The clone stayed
on ``8fb95ee`` to the end. The top's clock stage gave run J's figures to
the tenth of a picosecond; the detailed route differed from run J's by
about 1 ps.

.. list-table::
   :header-rows: 1

   * - Stage (time)
     - Top's registers and banks at SS
     - Partitions against the top's mean, SS; FF
     - Hold buffers
   * - clock stage, 147 s (estimate)
     - 434.3 to 479.6 ps (45.3 ps)
     - -25.1 to -24.0 ps; -7.1 to -6.1 ps
     - 1,038
   * - global route, 388 s, and detailed route, 1,567 s
     - 397.9 to 470.2 ps (72.3 ps), mean 452.7 ps
     - -23.3 to -14.5 ps; -8.3 to +0.2 ps
     - 2,130
   * - balance pass 1: 170 buffers, ``u_channel2``'s clock stage buffer
       taken out; 331 nets and 2,527 neighbours' nets routed in 1,720 s
     - 431.8 to 483.5 ps (51.7 ps), mean 470.5 ps
     - -54.6 to -34.8 ps; -23.1 to -12.4 ps
     - 2,130
   * - balance pass 2: 123 leaf buffers and a ``BUFx2`` at ``u_channel2``
       and ``u_channel3``; 250 nets and 2,159 neighbours' nets in 1,874 s
     - 449.4 to 494.3 ps (44.9 ps), mean 482.7 ps
     - -49.3 to -24.8 ps; -21.3 to -9.9 ps
     - 2,130
   * - ECO at FF: 45 hold buffers on 54 endpoints; 98 nets and 718
       neighbours' nets in 1,574 s; the ECO at both corners found nothing
     - unchanged
     - unchanged
     - 2,179

The second pass padded the leaves again at a spread of 51.7 ps, because
``8fb95ee`` pads them above 50 ps. That raised the top's mean by 12.2 ps
and left ``u_channel0`` and ``u_channel1`` 47.7 and 49.3 ps before it at
SS, outside the window of -45 to 0 ps: the failing case of run J, three
picoseconds further on. The ECO at FF repaired hold from -1.2 ps to a
target of 5 ps, and once its 98 nets and their neighbours' were routed
again, ``g_pair[1].u_output_memory.g_bank[1]``'s write data input
``wd_in[0]`` read -0.2 ps, the endpoint and the figure of run J. The second
ECO judges hold at SS alone, so nothing repaired it.

``signoff`` on run K's layout (``build/signoff/*/report.json``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed
     - Figures
   * - ``rsd_channel``
     - SIGNOFF PASS, 29 passed
     - none; record 16 of 16
     - the partition of release 1.0, rerouted with the merged detailed
       route script
   * - ``rsd_top``
     - SIGNOFF FAIL, 28 passed
     - slack: hold at FF -0.191 ps at ``wd_in[0]`` above, 1 of 4,618
       endpoints; record: cell area 1,588.1 um2 against the 1,555.3 um2 of
       1.0 (2.1%, the bar is 2%)
     - setup +101.7 ps at SS; hold +14.7 ps at SS, +9.5 ps at TT; clock
       slew 41.5 ps; port skew 18.6 ps; power 139.54 mW, clock network
       1.43 mW; IR drop 1.11%; 11,003 placed cells; drc, lvs and routing
       clean

``tests/run_checks.sh`` ended with 15 passed and 2 failed, and every check
failed once on its bad input as it should. The two failures:

* ``targets`` (``build/targets/results.txt``): the spread of the top's
  registers and banks at SS is 44.77 ps (450.2 to 495.0 ps, target at most
  60 ps), but ``u_channel0`` and ``u_channel1`` are clocked 47.82 and
  49.61 ps before the top's mean of 483.4 ps at SS, against -45 to 0 ps.
  At FF the four lie 9.93 to 21.51 ps before it. The partition's models
  lie within 0.01 ps of its register mean, the channels are 10.75 um, and
  the RS latency is 78 cycles at P = 4 and 134 at P = 2.
* ``flat_timing`` (``build/flat/``): in ``func`` mode hold misses by 5.3 ps
  at SS and 3.7 ps at FF on the path from the port ``scan_in[8]`` to
  ``g_lane[0].u_word_assembler.write_data[32]_reg/SI``. Setup is met by
  107.4 ps at SS, and ``shift`` mode passes. Flat timing counts the port
  budgets from the register nearest the mean of every register of the
  flat design, in which the partitions' 9,376 registers outweigh the top's
  1,679. With ``u_channel0`` and ``u_channel1`` 48 to 50 ps before the
  top's mean, that reference came at 422.3 ps, and the flip-flop captures
  at 521.9 ps (late clock with derate). The top's own sign-off counts the
  same port from the top's mean and passes it.

``make handoff`` ran on run K's build afterwards.

.. code-block:: text

   func   ss     worst hold endpoint g_lane[0].u_word_assembler.write_data[32]_reg/SI, slack -5.3
   func   ff     worst hold endpoint g_lane[0].u_word_assembler.write_data[32]_reg/SI, slack -3.7
   FAIL  ss registers less top mean, u_channel0   -47.82 ps  target -45 to 0 ps, top mean 483.4 ps
   FAIL  ss registers less top mean, u_channel1   -49.61 ps  target -45 to 0 ps, top mean 483.4 ps

Trials M and N
--------------

Both failures of run K come from the steps after the route, so the flow
was changed at those steps (``80a6ab8``) and the change was run on run K's
own database in the developer's build, from run K's first balance pass
on, rather than in a new clean run, which takes over four hours on this
machine:

* the route-stage balance pads the leaves only where the spread exceeds
  55 ps, 5 ps inside the specification's 60 ps (the ECO and the final
  extraction moved the spread by 0.1 ps in trial I), and within it pads or
  releases only the partitions' pins;
* the top's ECO repairs hold at FF in two rounds, each on a new
  extraction, before the round at both corners, so that a second round
  repairs what the first round's route moved.

Trial M is the second balance pass of ``80a6ab8`` on run K's
``6_2_balance_1``. It found the spread at 51.7 ps, left the leaves as they
were and put a ``BUFx2`` at ``u_channel2`` and ``u_channel3``: 4 nets and
17 neighbours' nets routed again in 1,878 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top's registers and banks at SS
     - Partitions against the top's mean, SS; FF
   * - run K's first pass
     - 431.8 to 483.5 ps (51.7 ps), mean 470.5 ps
     - -54.6 to -34.8 ps; -23.1 to -12.4 ps
   * - trial M's second pass
     - 431.7 to 483.7 ps (52.0 ps), mean 470.4 ps
     - -36.5 to -12.3 ps; -14.0 to -2.8 ps

A ``BUFx2`` at a partition's pin moved its registers by 28.5 to 29.1 ps at
SS, more than the 20 ps that the rule assumes, and ``u_channel3``, which
was 40.8 ps early, came to 12.3 ps.

Trial N continues trial M with the ECO, final and GDS stages of
``80a6ab8`` (the commands of ``make eco-top final-top gds-top``, run by
hand on trial M's database, since the build's stage records still named
run K's inputs).

.. list-table::
   :header-rows: 1

   * - ECO round (route time)
     - Hold before
     - Repair
     - Nets, neighbours' nets
     - Hold after, routed and extracted
   * - 1, FF alone (2,204 s)
     - -4.1 ps
     - 36 hold buffers on 40 endpoints
     - 72, 569
     - +4.4 ps
   * - 2, FF alone (1,274 s)
     - +4.4 ps
     - 4 hold buffers on 4 endpoints
     - 8, 122
     - +5.1 ps
   * - both corners, hold at SS
     - +11.1 ps at SS
     - nothing
     -
     -

The second round routed again for 0.6 ps under its 5 ps target, where hold
was already positive: a round could start only below 0 ps and still repair
to 5 ps, which saves one whole sweep of the router in a run like this one.
The final reports read setup +99.0 ps at SS and hold +5.1 ps at FF and
+12.1 ps at SS, with 2,170 hold buffers.

.. list-table::
   :header-rows: 1

   * - Top's registers and banks, final
     - SS
     - FF
   * - range (spread)
     - 431.3 to 484.0 ps (52.7 ps)
     - 253.2 to 288.2 ps (35.0 ps)
   * - mean
     - 470.6 ps
     - 277.7 ps
   * - partitions' registers less the top's mean
     - -36.7 to -12.5 ps
     - -14.2 to -3.1 ps

``signoff run signoff/rsd_top.toml --record`` on trial N's layout, with
run K's partition sign-off beside it, gave SIGNOFF PASS, 29 passed
(``build/signoff/trialN-rsd_top/report.json``). Because the run wrote the
record, ``record`` was not compared; against 1.0's record its cell area of
1,578.5 um2 lies 1.5% above. ``tests/run_checks.sh flat_timing targets``
on the same build passed 4 of 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run K
     - Trial N
   * - setup at SS, both modes
     - +101.7 ps
     - +114.9 ps
   * - hold at FF; SS
     - -0.191 ps; +14.7 ps
     - +5.1 ps; +16.7 ps
   * - placed cells (area); hold buffers
     - 11,003 (1,588.1 um2); 2,179
     - 10,871 (1,578.5 um2); 2,170
   * - power at TT; the top's clock network
     - 139.54 mW; 1.43 mW
     - 139.51 mW; 1.40 mW
   * - clock slew at TT; port skew
     - 41.5 ps; 18.6 ps
     - 41.5 ps; 18.5 ps
   * - IR drop
     - 1.11%
     - 1.11%
   * - flat timing, hold in ``func`` at SS; FF
     - -5.3 ps; -3.7 ps
     - +15.3 ps; +5.1 ps
   * - targets: spread at SS; partitions at SS; at FF
     - 44.77 ps; -49.61 to -24.98 ps; -21.51 to -9.93 ps
     - 52.68 ps; -36.71 to -12.55 ps; -14.24 to -3.10 ps

Trial N is not a release run. It ran the stages by hand on a copy of run
K's build, and the ECO's route depends on the thread timing of the
router, so a clean run of ``80a6ab8`` will not repeat it to the
picosecond. Run J and run K routed the same clock stage to spreads
1.1 ps apart.

Run L
-----

Run L is ``make -k -j2 signoff`` from a clean clone of ``4fac176`` (the
flow of ``80a6ab8``) with an empty ``build/``, left on that commit. Its
``route-top`` stage was stopped 1,216 s in by the kernel's out-of-memory
killer, because probe sessions on the developer's build (trial O and
``scripts/hold_census.tcl``) took the rest of the memory. ``make -k -j2
signoff`` was started again in the same clone and build. It found every
earlier stage up to date by the content of its inputs and ran
``route-top`` again from its start, then every later stage.

The partition came out byte for byte as in run K (``7_final.def``), and
the top as in run K up to global route (the same timing reports). The
detailed route of the top is not repeated exactly by the router on four
threads: run L's has 99,998 vias where run K's had 100,055, and its
leaves came 1.1 ps closer together. The clock stage, with the same figures
as run K's (``build/rsd_top/reports/5_1_cts.balance.txt``), left 1,038
hold buffers, and global route brought them to 2,130.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top's registers and banks at SS
     - Partitions against the top's mean, SS; FF
   * - clock stage (estimate)
     - 434.3 to 479.6 ps (45.3 ps), mean 470.4 ps
     - -25.1 to -24.0 ps; -7.1 to -6.1 ps
   * - routed
     - 397.8 to 469.0 ps (71.2 ps), mean 452.5 ps
     - -23.1 to -14.3 ps; -8.1 to +0.3 ps
   * - balance pass 1: 158 leaf buffers, ``u_channel2``'s clock stage
       buffer taken out (310 nets, 1,555 s)
     - 431.7 to 479.0 ps (47.3 ps), mean 468.7 ps
     - -52.8 to -33.3 ps; -22.0 to -11.5 ps
   * - balance pass 2: the leaves left as they were, a ``BUFx2`` at
       ``u_channel2`` (2 nets, 1,527 s), then the ECO; final
     - 431.5 to 480.5 ps (49.0 ps), mean 469.0 ps
     - -39.4 to -24.0 ps; -17.3 to -6.9 ps

The ``BUFx2`` moved ``u_channel2`` from 52.8 to 24.0 ps before the top's
mean at SS. The ECO went as follows (``build/logs/eco-top.log``).

.. list-table::
   :header-rows: 1

   * - ECO round (route time)
     - Hold before
     - Repair
     - Nets, neighbours' nets
     - Hold after, routed and extracted
   * - 1, FF alone (1,378 s)
     - -4.1 ps at ``g_lane[3].u_descrambler.port_valid_reg/SI``
     - 41 hold buffers on 46 endpoints
     - 90, 595
     - -0.9 ps at ``wd_in[0]`` of ``g_pair[1]`` bank 1
   * - 2, FF alone (1,363 s)
     - -0.9 ps
     - 4 hold buffers on 5 endpoints, read +5.2 ps
     - 8, 101
     - -0.6 ps at the same ``wd_in[0]``
   * - both corners, hold at SS
     - +10.9 ps at SS
     - nothing
     -
     -

The second round did not change the failing path. A probe session on run
L's ``6_3_eco_hold_1`` with its SPEF, at FF with the boundary margin as
the round runs, repeated the repair: the same four buffers, on nets
``_01777_``, ``_01903_``, ``_01667_`` and ``_01251_``, none of them on the
path to ``wd_in[0]``. After the repair the timer read that path at +6.5 ps,
because ``write_data[0]_reg/QN`` now drove 7.4 fF in place of 4.8 fF and
came 5.8 ps later:

.. code-block:: text

   before repair   4.8   34.3   39.4  289.8 ^ g_lane[3].u_word_assembler.write_data[0]_reg/QN
                                      318.2 v ...g_bank[1].u_sram.u_macro/wd_in[0]   slack -0.9
   after repair    7.4   47.7   45.2  295.6 ^ g_lane[3].u_word_assembler.write_data[0]_reg/QN
                                      325.6 v ...g_bank[1].u_sram.u_macro/wd_in[0]   slack +6.5

The added load is the estimate of a changed net that has no extracted
wire yet. Once routed the ``QN`` net read 4.8 fF again, and the final
report and ``signoff`` read -0.6 ps. Runs J and K failed at this endpoint
by 0.2 ps after the same kind of round. The ECO needs to judge each
repaired endpoint by its own path: where a round leaves an endpoint's path
unchanged, a buffer goes at its load pin (``insert_buffer -load_pins``).

``signoff`` on run L's layout (``build/signoff/*/report.json``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed
     - Figures
   * - ``rsd_channel``
     - SIGNOFF PASS, 29 passed; ``--release`` SIGNOFF PASS, 29 passed
       (``build/signoff/release-rsd_channel/``)
     - none; record 16 of 16
     - the partition of run K, byte for byte
   * - ``rsd_top``
     - SIGNOFF FAIL, 29 passed
     - slack: hold at FF -0.62 ps at ``wd_in[0]`` above, 1 of 4,618
       endpoints, in both modes
     - setup +118.2 ps at SS; hold +10.9 ps at SS, +11.6 ps at TT; clock
       slew 42.7 ps; port skew 18.6 ps; power 139.51 mW, clock network
       1.40 mW; IR drop 1.11%; 10,867 placed cells (1,578.2 um2, record
       17 of 17 passed); 2,179 hold buffers; drc, lvs and routing clean

No ``--release`` run and no ``make handoff`` were made on the top, since it
is not signed off.

``tests/run_checks.sh`` ended with 16 passed and 1 failed, and every check
failed once on its bad input as it should. ``targets`` passed every line
(``build/checks/run/targets.log``). ``flat_timing`` failed on hold in
``func`` mode at FF, -0.6 ps at the same ``wd_in[0]``; at SS hold is
+10.9 ps, setup +107.4 ps, and ``shift`` mode passes.

.. code-block:: text

   PASS  ss spread of the top's registers and banks             48.95 ps  target 0 to 60 ps, 1679 from 431.5 to 480.5 ps
   PASS  ss registers less top mean, u_channel2                -23.99 ps  target -45 to 0 ps, top mean 469.0 ps
   PASS  ss registers less top mean, u_channel3                -39.39 ps  target -45 to 0 ps, top mean 469.0 ps
   PASS  ff registers less top mean, u_channel2                 -6.85 ps  target -45 to 0 ps, top mean 276.9 ps
   PASS  ff registers less top mean, u_channel3                -17.27 ps  target -45 to 0 ps, top mean 276.9 ps
   func   ff     worst hold endpoint g_pair[1].u_output_memory.g_bank[1].u_sram.u_macro/wd_in[0], slack -0.6

Release 1.0 against run L, on the routed and extracted top:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, run H
     - run L
   * - spread of the top's registers and banks at SS (at most 60 ps)
     - 203.3 ps
     - 48.95 ps
   * - partitions less the top's mean at SS; FF (-45 to 0 ps)
     - -15.75 to -2.02 ps; -4.85 to +7.15 ps
     - -39.39 to -23.99 ps; -17.27 to -6.85 ps
   * - hold buffers (aim below 700)
     - 2,173
     - 2,179
   * - placed cells of the top (area)
     - 10,367 (1,555.3 um2)
     - 10,867 (1,578.2 um2)
   * - power at TT; the top's clock network
     - 139.6 mW; 1.50 mW
     - 139.51 mW; 1.40 mW
   * - setup at SS; hold at FF
     - +108.1 ps; +1.3 ps
     - +118.2 ps; -0.62 ps
   * - IR drop; port skew; clock slew
     - 1.11%; 23.2 ps; 44.6 ps
     - 1.11%; 18.6 ps; 42.7 ps

Every clock target is met, hold buffers are not reduced, and the top fails
sign-off by 0.62 ps at one endpoint.

Trial O
-------

Trial O tried a step after the route-stage balance that takes out the hold
buffers which the final clocks no longer need, on a copy of trial N's
build (``6_2_balance``, 2,130 hold buffers, hold -4.1 ps at FF before the
ECO). Each hold buffer, in order of the hold slack through it, was to be
taken out where that slack less the buffer's own delay on the path stayed
at least 8 ps at both corners, and the changed nets routed again. By that
rule, with nothing yet taken out, 1,206 of the 2,130 could go.
``remove_buffers`` refused every one of
them (RSZ-0097, "constrained"): once ``find_timing_paths -through`` has run
on a buffer's pin, this OpenROAD counts the pin as constrained, and a
search through another pin did not clear it. Two probe sessions without a
search took out the first 20 hold buffers of the database each, one with
the extracted SPEF read and one with the boundary margin set as well. With
``global_route -start_incremental`` running, the removal stopped in the
router's callback (GRT-0703). Trial O therefore routed
nothing. The choice and the removal need sessions of their own, with at
most one buffer taken out on any path, since the second session cannot
time the first one's removals.

``scripts/hold_census.tcl`` measured what such a step could gain on trial
N's final top (run L's layout was not measured this way):

.. code-block:: text

   census: final.odb, 2170 hold buffers; hold 13.3 ps at SS, 5.1 ps at FF (extracted)
   census:   bank wd_in               235
   census:   logic gate input         937
   census:   register D               362
   census:   register SI              636
   census:     10 to   15 ps, binding at FF   244
   census:     15 to   20 ps, binding at FF   431
   census:     20 to   25 ps, binding at FF   456
   census:     25 to   30 ps, binding at FF   469
   census:     30 to   35 ps, binding at FF   314
   estimate: without them, hold -36.2 ps at SS, -32.2 ps at FF
   estimate: 756 endpoints short of 5 ps of hold, by kind and launch
   estimate:   bank wd_in from a top register             234
   estimate:   register D from a partition                109
   estimate:   register D from a top register             209
   estimate:   register SI from a top register            195
   estimate: repair to 5 ps puts back 1400 hold buffers (2170 in the database); hold 9.4 ps at SS, 5.0 ps at FF

The estimate runs on placement wires, which read hold 11.5 ps worse at FF
than the extracted route (-6.4 against +5.1 ps with every buffer in), so a
routed repair would likely need fewer than 1,400, which is not a routed
figure. Even so, the final clocks need about twice the aim of 700: the 234 bank write data inputs want about 50 ps of
hold each, and the scan and data paths between leaves of different taps
carry the trunk's derate.

Trial P
-------

Trial P tried the ECO of ``f7dcb7d`` on run L's route, in a clone of
``f7dcb7d`` with a copy of run L's build. Its second round at FF, by hand
from run L's ``6_3_eco_hold_1`` with its SPEF, found 5 endpoints short of
5 ps before the repair. ``repair_timing -hold`` put the same 4 buffers as
in run L, none on the path to ``wd_in[0]`` of ``g_pair[1]`` bank 1, and
the new check then buffered that pin (``build/logs/trialP-eco2.log``):

.. code-block:: text

   eco: 6_3_eco_hold_1 at ff, before: setup 280.9 ps, hold -0.9 ps at ff; targets 0 and 5 ps, hold repaired below 5 ps; 0 slew, capacitance and fanout misses
   eco: g_pair[1].u_output_memory.g_bank[1].u_sram.u_macro/wd_in[0] kept its path through the repair, hold 6.5 ps by the estimate; buffered at its pin, 14.3 ps (setup 946.7 ps)
   eco: 5 endpoints short before the hold repair, 1 buffered at their pins where the repair left their paths as they were
   eco: detailed route of 10 nets in 1220 s, 0 violations left
   eco: after, setup 281.4 ps, hold 5.2 ps, 5.2 ps at ff

The round at both corners and the new last round at FF (which acts only
below 1 ps) found nothing to repair; the last one took 15 s. Final, GDS
and ``signoff run signoff/rsd_top.toml`` followed by hand
(``build/signoff/trialP-rsd_top/``): SIGNOFF PASS, 30 passed, with hold
+5.17 ps at FF, +10.86 ps at SS and +11.58 ps at TT in both modes, setup
+119.2 ps at SS, 10,868 placed cells (1,578.3 um2), 2,180 hold buffers,
139.51 mW, clock network 1.40 mW, IR drop 1.11%, port skew 18.6 ps, clock
slew 42.7 ps. Trial P is not a release run: it reused run L's build and
ran its last stages by hand.

Trial Q
-------

Trial Q is the step that trial O could not run: hold buffers that the
final clocks no longer need are chosen in one session and taken out in
another, on trial P's final top (a copy of its build, in a clone of
``f7dcb7d``). It is the fourth attempt at the hold buffer aim and differs
from the other three in method: the designed trunk (runs J to L) and the
route-stage balance reduce the skew that the buffers repair, and the ECO
adds buffers, while this step takes buffers out of the routed top by their
measured slack. It ran first as probe scripts, then as
``scripts/hold_recover.tcl``:

- ``choose`` (read only): for each of the 2,180 hold buffers, at SS and
  at FF, the worst hold slack through its output, its own delay on that
  path, and the other hold buffers on that path. Once their own delay is
  taken off, 1,498 buffers leave 5 ps or more at both corners, 1,119
  leave 8 ps or more and 863 leave 10 ps or more.
- ``remove``: every buffer that leaves at least 8 ps at both corners,
  greediest first, with no other chosen buffer on either of its worst
  paths: 604 of the 1,119. ``remove_buffers`` took all 604 out (a
  session without a timing search through their pins, so no RSZ-0097). With the incremental global
  route started first it stopped with GRT-0703, also after the buffers'
  nets had lost their wires, so every net got new guides from a whole
  global route; the 600 changed nets lost their wires and were routed in
  detail, 1,343 s on eight threads, 0 violations. The other nets kept
  their wires.

The ECO's four rounds of ``f7dcb7d`` then found nothing to repair (hold
+5.2 ps at FF, +10.2 ps at SS, by the extracted route). Final, GDS and
``signoff run signoff/rsd_top.toml`` followed by hand, with run L's
partition sign-off beside it (``build/signoff/trialQ2-rsd_top/``). A
second pass of the committed script on that final top chose 97 more
(the rule of one a path had held back most of the 1,119), routed 97 nets
in 1,723 s, and again left the ECO nothing to repair
(``build/signoff/q2-rsd_top/``). The script was also run alone on a
second copy of trial P's build with four threads, in its version that
read the SDC before the SPEF in the choice: it chose 9 buffers' figures
differently, took out the same count of 604, and routed them clean in
2,838 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial P
     - trial Q, first pass
     - trial Q, second pass
   * - hold buffers at the top (aim below 700)
     - 2,180
     - 1,576
     - 1,479
   * - placed cells of the top (area)
     - 10,868 (1,578.3 um2)
     - 10,264 (1,534.3 um2)
     - 10,167 (1,527.2 um2)
   * - hold at FF; SS; TT
     - +5.17; +10.86; +11.58 ps
     - +5.22; +10.21; +11.15 ps
     - +5.16; +10.48; +11.34 ps
   * - setup at SS
     - +119.2 ps
     - +116.6 ps
     - +116.9 ps
   * - power at TT; clock network; leakage
     - 139.51; 1.40; 0.533 mW
     - 139.50; 1.40; 0.532 mW
     - 139.50; 1.40; 0.532 mW
   * - IR drop; port skew; clock slew
     - 1.11%; 18.6 ps; 42.7 ps
     - 1.11%; 18.7 ps; 42.7 ps
     - 1.11%; 18.6 ps; 42.7 ps
   * - wire length; vias
     - 116,974 um; 101,340
     - 116,581 um; 98,954
     - 116,430 um; 98,474
   * - ``signoff``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 29 passed, failed ``record`` alone: cell area
       1,534.3 um2 against the recorded 1,578.5 (2% is 31.6)
     - SIGNOFF FAIL, 29 passed, failed ``record`` alone: cell area
       1,527.2 um2

Trial Q took out 32% of the hold buffers with no loss of hold at either
corner, and fails only the record, which a release that takes the step
would bring up to date. Power hardly moves, because the memories carry
137.4 of the 139.5 mW. It still leaves 1,479, twice the aim of 700, for
the causes that the census gives: the banks' write data inputs want about
50 ps of hold each, and paths between leaves of different taps carry the
trunk's derate. Flat timing and the other project checks were not run on
trial Q. The step is not in the flow of 1.1 (``f7dcb7d``), whose release
run had begun before it was tried.

Run R
-----

Run R is ``make -k -j2 signoff`` from a clean clone of ``f7dcb7d`` with an
empty ``build/``, left on that commit. ``f7dcb7d`` differs from run L's
``4fac176`` in the ECO alone (``flow/eco.tcl``, ``flow/top.mk``): an
endpoint that was short of hold before a repair, and whose worst path
passes no cell that the repair added, gets a ``BUFx2`` at its own pin, and
a last round at FF repairs only a miss below 1 ps. The make started at
09:24 and wrote the top's GDS at 13:19; both sign-offs and
``tests/run_checks.sh`` ended at 14:17. Nothing else ran beside it but
the trials above, with their own builds.

The partition came out byte for byte as in runs K and L (``7_final.def``),
and the top's route-stage balance reports equal run L's line for line
(spread 71.2 ps routed, 47.3 ps after the first pass, a ``BUFx2`` at
``u_channel2`` in the second). The ECO went as follows
(``build/logs/eco-top.log``).

.. list-table::
   :header-rows: 1

   * - ECO round (route time)
     - Hold before
     - Repair
     - Nets, neighbours' nets
     - Hold after, routed and extracted
   * - 1, FF alone (1,364 s)
     - -4.1 ps at ``g_lane[3].u_descrambler.port_valid_reg/SI``
     - 41 hold buffers on 46 endpoints; ``wd_in[0]`` of ``g_pair[1]``
       bank 1 kept its path, read +6.8 ps, and got a buffer at its pin
       (+14.6 ps by the estimate)
     - 92, 618
     - +4.8 ps
   * - 2, FF alone (1,745 s)
     - +4.8 ps
     - 2 hold buffers on 2 endpoints, both on their paths
     - 4, 54
     - +5.1 ps
   * - both corners, hold at SS
     - +10.8 ps at SS
     - nothing
     -
     -
   * - last, FF alone, below 1 ps only
     - +5.1 ps
     - nothing
     -
     -

``signoff`` on run R's layout (``build/signoff/*/report.json``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``rsd_channel``
     - SIGNOFF PASS, 29 passed; ``--release`` SIGNOFF PASS, 29 passed
       (``build/signoff/release-rsd_channel/``)
     - the partition of runs K and L, byte for byte; setup +107.4 ps,
       hold +8.8 ps at FF
   * - ``rsd_top``
     - SIGNOFF PASS, 30 passed; ``--release`` SIGNOFF PASS, 30 passed
       (``build/signoff/release-rsd_top/``)
     - setup +118.1 ps at SS; hold +5.07 ps at FF, +10.8 ps at SS,
       +11.5 ps at TT, in both modes; clock slew 42.7 ps; port skew
       18.6 ps; power 139.51 mW, clock network 1.40 mW; IR drop 1.11%;
       10,866 placed cells (1,578.2 um2, record 17 of 17 passed); 2,178
       hold buffers; drc, lvs and routing clean

``tests/run_checks.sh`` ended with 17 passed and 0 failed, and every check
failed once on its bad input as it should. ``make handoff`` and ``make
pictures`` ran on the same build afterwards.

.. code-block:: text

   PASS  ss spread of the top's registers and banks             48.91 ps  target 0 to 60 ps, 1679 from 431.5 to 480.4 ps
   PASS  ss registers less top mean, u_channel2                -23.97 ps  target -45 to 0 ps, top mean 469.0 ps
   PASS  ss registers less top mean, u_channel3                -39.37 ps  target -45 to 0 ps, top mean 469.0 ps
   PASS  ff registers less top mean, u_channel2                 -6.83 ps  target -45 to 0 ps, top mean 276.9 ps
   PASS  ff registers less top mean, u_channel3                -17.25 ps  target -45 to 0 ps, top mean 276.9 ps
   func   ff          274.6        0.0        4.6        0.0           274.6           11.4
   flat_timing: PASS

Release 1.0 against 1.1, on the routed and extracted top:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, run H
     - 1.1, run R
   * - spread of the top's registers and banks at SS (at most 60 ps)
     - 203.3 ps
     - 48.91 ps
   * - partitions less the top's mean at SS; FF (-45 to 0 ps)
     - -15.75 to -2.02 ps; -4.85 to +7.15 ps
     - -39.37 to -23.97 ps; -17.25 to -6.83 ps
   * - hold buffers (aim below 700)
     - 2,173
     - 2,178
   * - placed cells of the top (area)
     - 10,367 (1,555.3 um2)
     - 10,866 (1,578.2 um2)
   * - power at TT; the top's clock network
     - 139.6 mW; 1.50 mW
     - 139.51 mW; 1.40 mW
   * - setup at SS; hold at FF
     - +108.1 ps; +1.3 ps
     - +118.1 ps; +5.07 ps
   * - IR drop; port skew; clock slew
     - 1.11%; 23.2 ps; 44.6 ps
     - 1.11%; 18.6 ps; 42.7 ps

Every clock target is met and both levels sign off, also with
``--release``. The hold buffers are not reduced in 1.1 (trial Q above).
