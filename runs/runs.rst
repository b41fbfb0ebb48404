Runs
====

Each row is one run of the flow that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 34 ps of setup uncertainty and 5%
derates, 10% on the memories. Before the clock tree the clocks are ideal and
hold is not judged. Area is the placed standard-cell area without the
memories.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - `first synthesis <first-synthesis.rst>`_
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 3,169 and 998
     - ``ffadaab``
   * - partition placement
     - ``rsd_channel``
     - detailed placement
     - +144.5
     - 0
     -
     -
     -
     - 3,271
     - ``b6a9d03``
   * - `top placement, no enable tree <rsd_top-scan-enable.rst>`_
     - ``rsd_top``
     - detailed placement
     - -610
     - -224,000
     -
     -
     -
     -
     - ``a03ca47``
   * - `top placement, enable tree <rsd_top-scan-enable.rst>`_
     - ``rsd_top``
     - detailed placement
     - -72.8
     - -107.3
     -
     -
     -
     -
     - ``9f82b16``
   * - partition placement, LVT clock gates
     - ``rsd_channel``
     - detailed placement
     - +114.5
     - 0
     -
     -
     -
     - 3,270
     - ``096f227``
   * - `top placement, enable budget <rsd_top-scan-enable.rst>`_
     - ``rsd_top``
     - detailed placement
     - +257.5
     - 0
     -
     -
     -
     -
     - ``096f227``
   * - partition clock tree
     - ``rsd_channel``
     - clock tree and repair
     - +66.5
     - 0
     - +6.9
     -
     -
     -
     - ``714c38b``
   * - `top clock tree and route, run 1 <rsd_top-first-route.rst>`_
     - ``rsd_top``
     - detailed route, stopped
     - -15.2
     - -15.2
     - -4.3
     - 0
     - 3,927 after the first pass
     -
     - ``337085e``
   * - `top clock tree and route, run 2 <rsd_top-first-route.rst>`_
     - ``rsd_top``
     - detailed route, stopped
     - -17.4
     - -17.4
     - -2.0
     - 0
     - 3,912 after the first pass
     -
     - ``c2399f6``
   * - `top clock tree and route, run 3 <rsd_top-first-route.rst>`_
     - ``rsd_top``
     - detailed route, unfinished
     - +5.8
     - 0
     - -3.3
     - 0
     - 271 after the third pass
     - 1,563
     - ``c2399f6``
   * - `partition route and sign-off <rsd_channel-first-route.rst>`_
     - ``rsd_channel``
     - GDS, SIGNOFF PASS
     - +108.8
     - 0
     - +5.4
     - 0
     - 0
     - 3,467
     - ``6181bc4``
   * - `partition, 12 ps hold margin <rsd_channel-first-route.rst>`_
     - ``rsd_channel``
     - GDS, SIGNOFF PASS
     - +105.8
     - 0
     - +8.8
     - 0
     - 0
     - 3,495
     - ``b642676``
   * - `top run A, global route <rsd_top-second-route.rst>`_
     - ``rsd_top``
     - global route
     - -4.5
     - -4.5
     - -6.8
     - 0
     -
     - 1,560
     - ``683242c``
   * - `top run A, route and ECO <rsd_top-second-route.rst>`_
     - ``rsd_top``
     - GDS, SIGNOFF FAIL
     - +84.0
     - 0
     - -1.1
     - 0
     - 0 (router); 10,713 (sign-off)
     - 1,567
     - ``683242c``, ECO of ``e01dd71``
   * - `partition, run B <make-signoff.rst>`_
     - ``rsd_channel``
     - GDS, SIGNOFF PASS
     - +107.4
     - 0
     - +8.8
     - 0
     - 0
     - 3,503
     - ``1ea1f5a``
   * - `top, run B <make-signoff.rst>`_
     - ``rsd_top``
     - GDS, SIGNOFF FAIL
     - +164.3
     - 0
     - -6.1
     - 0
     - 0
     - 1,644
     - ``423708a``
   * - `top, run C <rsd_top-closure.rst>`_
     - ``rsd_top``
     - GDS, SIGNOFF FAIL (port skew)
     - +70.0
     - 0
     - +2.3
     - 0
     - 0
     - 1,526
     - ``fd32041`` to ``ab39c2e``
   * - `top, run D <rsd_top-closure.rst>`_
     - ``rsd_top``
     - GDS, SIGNOFF FAIL (port skew)
     - +109.5
     - 0
     - +1.6
     - 0
     - 0
     - 1,536
     - ``ae3c2dc``
   * - `top, run E <rsd_top-closure.rst>`_
     - ``rsd_top``
     - GDS, SIGNOFF PASS (``--record``)
     - +108.1
     - 0
     - +1.3
     - 0
     - 0
     - 1,555
     - ``01435d6``
   * - `partition, run F <make-signoff-F.rst>`_
     - ``rsd_channel``
     - GDS from a clean checkout, SIGNOFF PASS
     - +107.4
     - 0
     - +8.8
     - 0
     - 0
     - 3,503
     - ``c4ca402``
   * - `top, run F <make-signoff-F.rst>`_
     - ``rsd_top``
     - GDS from a clean checkout, SIGNOFF FAIL (stale pending row); SIGNOFF PASS at ``0b643da``
     - +108.1
     - 0
     - +1.3
     - 0
     - 0
     - 1,555
     - ``c4ca402``, judged again at ``0b643da``
   * - `top, run H (release 1.0 again) <sign-off-history.rst>`_
     - ``rsd_top``
     - GDS from a clean checkout, SIGNOFF PASS, ``--release`` PASS
     - +108.1
     - 0
     - +1.3
     - 0
     - 0
     - 1,555
     - ``b8429c7``
   * - `top, trial I <rsd_top-clock-1.1.rst>`_
     - ``rsd_top``
     - final, ``signoff --only timing`` PASS
     - +89.9
     - 0
     - +0.5
     - 0
     - 0
     - 1,593
     - ``bf9a1a0``
   * - `top, run J <rsd_top-clock-1.1.rst>`_
     - ``rsd_top``
     - ECO; the machine was restarted before sign-off, build lost
     -
     -
     - -0.2 (flow's report, FF)
     -
     -
     -
     - ``2b89837``, ECO of ``ed571f5``
   * - `partition, run K <rsd_top-clock-1.1.rst>`_
     - ``rsd_channel``
     - GDS from a clean checkout, SIGNOFF PASS
     - +107.4
     - 0
     - +8.8
     - 0
     - 0
     - 3,503
     - ``8fb95ee``
   * - `top, run K <rsd_top-clock-1.1.rst>`_
     - ``rsd_top``
     - GDS from a clean checkout, SIGNOFF FAIL (hold at FF, record)
     - +101.7
     - 0
     - -0.191
     - 0
     - 0
     - 1,588
     - ``8fb95ee``
   * - `top, trial N <rsd_top-clock-1.1.rst>`_
     - ``rsd_top``
     - GDS in the developer's build, SIGNOFF PASS
     - +114.9
     - 0
     - +5.1
     - 0
     - 0
     - 1,579
     - ``80a6ab8`` on run K's route
   * - `partition, run L <rsd_top-clock-1.1.rst>`_
     - ``rsd_channel``
     - GDS from a clean checkout, SIGNOFF PASS, ``--release`` PASS
     - +107.4
     - 0
     - +8.8
     - 0
     - 0
     - 3,503
     - ``4fac176``
   * - `top, run L <rsd_top-clock-1.1.rst>`_
     - ``rsd_top``
     - GDS from a clean checkout, SIGNOFF FAIL (hold at FF)
     - +118.2
     - 0
     - -0.62
     - 0
     - 0
     - 1,578
     - ``4fac176``
   * - `top, trial P <rsd_top-clock-1.1.rst>`_
     - ``rsd_top``
     - GDS in the developer's build, SIGNOFF PASS
     - +119.2
     - 0
     - +5.17
     - 0
     - 0
     - 1,578
     - ``f7dcb7d``'s ECO on run L's route
   * - `top, trial Q <rsd_top-clock-1.1.rst>`_
     - ``rsd_top``
     - GDS in the developer's build, SIGNOFF FAIL (record alone)
     - +116.9
     - 0
     - +5.16
     - 0
     - 0
     - 1,527
     - ``scripts/hold_recover.tcl`` on trial P
   * - `partition, run R <rsd_top-clock-1.1.rst>`_
     - ``rsd_channel``
     - GDS from a clean checkout, SIGNOFF PASS, ``--release`` PASS
     - +107.4
     - 0
     - +8.8
     - 0
     - 0
     - 3,503
     - ``f7dcb7d`` (release 1.1)
   * - `top, run R <rsd_top-clock-1.1.rst>`_
     - ``rsd_top``
     - GDS from a clean checkout, SIGNOFF PASS, ``--release`` PASS
     - +118.1
     - 0
     - +5.07
     - 0
     - 0
     - 1,578
     - ``f7dcb7d`` (release 1.1)
   * - `partition, run S <rsd_top-ring-reset.rst>`_
     - ``rsd_channel``
     - GDS from a clean checkout, SIGNOFF PASS
     - +107.4
     - 0
     - +8.8
     - 0
     - 0
     - 3,503
     - ``cbc3057``
   * - `top, run S <rsd_top-ring-reset.rst>`_
     - ``rsd_top``
     - detailed route; route-stage balance failed (222 violations)
     - +21.3 at global route
     - 0
     - +10.3 at global route
     - 0
     - 0 after the route
     -
     - ``cbc3057``
   * - `top, run S continued <rsd_top-ring-reset.rst>`_
     - ``rsd_top``
     - balance passed; ECO's first round failed (244 violations)
     - +267.7 at FF before the ECO
     - 0
     - -8.0 at FF before the ECO
     - 0
     - 244 after the ECO's route
     -
     - ``b6097ff``
   * - `top, run S at 6535b1b <rsd_top-ring-reset.rst>`_
     - ``rsd_top``
     - GDS, SIGNOFF PASS after ``--record``, ``--release`` PASS
     - +65.1
     - 0
     - +4.4
     - 0
     - 0
     - 1,629
     - ``6535b1b``

The pre-change memory comparison is recorded in `prechange.rst <prechange.rst>`_.
