Sign-off history
================

Release 1.0
-----------

Run F was ``make -k -j2 signoff`` from a clean checkout of ``c4ca402`` with
an empty ``build/`` (``make-signoff-F.rst``). It rebuilt both levels from the
RTL to GDS in 3 h 47 min and ran ``signoff`` on each. ``rsd_channel`` gave
SIGNOFF PASS (29 checks passed). ``rsd_top`` gave SIGNOFF FAIL with 28
checks passed, because ``signoff/pending`` at that commit still held a row
for port skew under which nothing failed any more, and its record was open.
The pending rows were then cleared and the top's rows recorded from run E,
whose layout is the same.

Two more ``make -k -j2 signoff`` runs in the same clone redid no flow stage.
At ``ac86377`` the top failed on ``levels`` and ``record``, because under
``-j2`` its ``signoff run`` started while the partition's was refilling its
folder. ``0b643da`` orders the two. At ``0b643da`` both levels gave SIGNOFF
PASS: ``rsd_channel`` 29 passed, ``rsd_top`` 30 passed, its record equal to
``signoff.csv`` on all 17 rows.

Release 1.0 is commit ``b8429c7``, which differs from ``0b643da`` in
documents and run records only. ``signoff run signoff/rsd_channel.toml
--release`` on run F's build gave SIGNOFF PASS (29 passed). The top's
``--release`` run on that build was lost when the machine was shut down
during it.

Run H, on a later machine, is ``make -k -j2 signoff`` from a clean clone of
``b8429c7`` with an empty ``build/``. Both verdicts came 2 h 33 min after it
started, while other runs shared the machine: SIGNOFF PASS for
``rsd_channel`` (29 passed) and ``rsd_top`` (30 passed, record 17 of 17),
with release 1.0's figures: top setup +108.1 ps at SS, hold +1.3 ps at FF,
power 139.6 mW, the top's registers from 396.8 to 600.1 ps at SS. Its
``tests/run_checks.sh`` was stopped by hand before its end and is not a
result. On run H's build, ``signoff run signoff/rsd_top.toml --release -j 5``
with its own ``--out`` gave SIGNOFF PASS, 30 passed (not applicable:
frozen, antenna, rebuilt and faults). This is the top's release verdict of
1.0 that run F's build lost.

The targets that ``signoff`` does not judge were open in release 1.0: the
spread of the top's registers (203.3 ps against 60 ps at SS) and
``u_channel0`` and ``u_channel1`` clocked 7.15 and 5.97 ps after the top's
mean at FF. ``rsd_top-clock-1.1.rst`` breaks the spread down.

Release 1.1 was tried by four clean runs of ``make -k -j2 signoff``, all
told in ``rsd_top-clock-1.1.rst``. Run J lost its build before sign-off.
Run K (``8fb95ee``) signed off the partition and failed the top on hold at
FF (-0.191 ps) and on its record. Run L (``4fac176``) signed off the
partition, also with ``--release`` (29 passed), and failed the top on hold
at FF alone (-0.62 ps at one bank input, 29 passed), with every clock
target met. Run R (``f7dcb7d``), with an ECO that buffers the pin of an
endpoint whose path a repair left unchanged, signed off both levels, also
with ``--release`` (29 and 30 passed), and ``tests/run_checks.sh`` passed
17 of 17. Release 1.1 is ``f7dcb7d``.
