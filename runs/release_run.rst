Release run
===========

Release 1.0 comes from one ``make signoff`` run that builds both levels from their sources in a clean build folder and signs them off. This record follows that run.

Script
------

``scripts/signoff.sh`` had called ``signoff run --release --record`` at each level, which sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so a clean run would have stopped at the partition's sign-off. ``make signoff`` now records its sign-off runs (``--record``), and ``make release-bars`` runs the release bars on the build that it leaves, comparing each figure with that record (``5b0fd00``).

The script runs in lanes. The partition's layout stages come first, at 12 threads. The partition's sign-off (``-j 3``) and its own checks then run beside the top's layout, which needs only the partition's views. The top's sign-off (``-j 11``) waits for the partition's, whose run its levels check reads, and the top's own checks run beside it. Before it was started, the script was run once with ``make`` and ``signoff`` replaced by stubs, which showed every step in its lane and the summary (30 steps).

Run
---

``make signoff`` at commit ``5b0fd00`` in a checkout of its own, its ``build`` a link to an empty folder, started at 20:11:32. The flow files at ``5b0fd00`` are those of the signed-off builds (partition of ``ed18322``, top with the split step of ``8ea750c``), so the run is expected to repeat them: the partition's synthesized netlist and placed DEF are byte for byte those of the build of ``ed18322``, and its stage figures and its first ECO round's decisions are the same.

==================  ========  ==============================================================================
stage               time      result
==================  ========  ==============================================================================
synthesis           31 s
floorplan           57 s
placement           153 s     WNS +21.4 ps
clock tree          376 s     WNS +36.7 ps
global route        538 s     WNS +30.7 ps, overflow 0
detailed route      2,983 s   0 violations
first ECO round     5,546 s   extracted setup +15.5 ps, hold -3.9 ps; 6 ports buffered, one leaf split
                              (55.7 ps), 42 buffers in 30 nets and 7 drivers sized up for slew, 100 hold
                              buffers; 6,105 nets routed again
second ECO round    3,384 s   one leaf split (56.2 ps), 10 slew buffers, 3 drivers sized up, 20 hold buffers;
                              1,995 nets routed again, clean in one attempt
finish              149 s     WNS +19.2 ps
views               230 s     LEF and one Liberty file for each corner, each in a session of its own
==================  ========  ==============================================================================

The first ECO round took four routing attempts, as on the build of ``ed18322``: the first stopped on DRT-1231 and listed 6,110 nets, the second routed them in 25 iterations and left 4 nets, the third stopped at once, and the fourth routed the 166 nets that it listed clean. The second round began at 23:04 with the same decisions as that build's (one leaf split at 56.2 ps, 1,995 nets to route again).

The first invocation ended at 23:59 with the session that ran it, while the partition's hand-off set was being written. All of the partition's layout stages had finished: the second ECO round in 3,384 s (routed clean in one attempt, 1,995 nets), finish in 149 s, the views in 10 to 79 s each. The partition's final database is byte for byte that of the signed-off build of ``ed18322`` (SHA-256 ``61ad99f5fb71fe93...``); its GDS differs only in its header's date.

Second invocation
-----------------

``make signoff`` again at 00:18:41, in the same checkout (``5b0fd00``, no change to any tracked file) and the same build folder. Every finished stage's content stamp still matched its inputs (``sha256sum -c`` on each stamp, and make itself), so make went on from the hand-off set, which it wrote again whole (343 s). The rest of the run is this invocation's.

Partition lane, beside the top's layout:

======================================  ========  =======================================================
step                                    time      result
======================================  ========  =======================================================
``signoff run ... -j 3 --record``       2,903 s   SIGNOFF PASS, 28 passed; setup +19.186 ps, hold +1.626 ps;
                                                  every figure equal to the committed record of ``ed18322``
scan shift, reset-x, SLVT, channels,    281 s     all pass
floorplan, RC correlation, stage WNS
the same checks on their bad inputs     256 s     each fails as it must, so each step passes
======================================  ========  =======================================================

Top layout, at 12 threads, with the partition's sign-off, its checks and a probe (runs/partition_port_buffers.rst) beside it for the first two hours, which made its early stages slower than on the build of ``a89ec44`` (global route 2,455 s against 1,804 s):

==================  ========  ==============================================================================
stage               time      result
==================  ========  ==============================================================================
synthesis           40 s      byte for byte the netlist of the build of ``8ea750c``
floorplan           489 s
placement           851 s
clock tree          765 s
global route        2,455 s   WNS +31.1 ps; the database byte for byte that of ``8ea750c``
detailed route      2,403 s   0 violations; ``routed.odb`` byte for byte that of ``8ea750c``
first ECO round     2,479 s   extracted setup -16.3 ps, hold -14.3 ps; ``test_mode`` buffered, four leaves
                              split, 59 delay buffers on 44 leaves, 6 partition outputs buffered at their
                              pins, 50 slew buffers in 43 nets; routed clean in one attempt (38,876 nets)
second ECO round    3,201 s   routed clean in one attempt (38,911 nets)
threshold swap      112 s     setup -32.3 ps before, +28.2 ps after (19 cells to SLVT), hold +1.1 ps at FF
finish              217 s     WNS +28.2 ps; ``final.odb`` byte for byte that of the build of ``8ea750c``,
                              which passed the release bars (runs/mwl_top_trial.rst)
views, hand-off     about     views 12 to 105 s each; hand-off set with the SDC of both modes at each corner
                    14 min
==================  ========  ==============================================================================

Top sign-off and own checks
---------------------------

``signoff run signoff/mwl_top.toml -j 11 --record``, started when the top's layout ended (14,345 s into the second invocation), 4,356 s: **SIGNOFF PASS mwl_top: 30 passed**; not applicable: frozen, antenna, faults, record (it wrote 14 figures to ``runs/signoff.csv``). Figures:

- setup +28.2 ps at SS (``u_tracker.head[4]`` to the clock gate ``_29065_/ENA``), +108.2 ps at TT, +156.7 ps at FF;
- hold +1.1 ps at FF in both modes (``u_intake.entry_in[8]`` to ``u_intake.entry1[8]/D``), +18.7 ps at SS (shift mode), +21.1 ps at SS in func mode;
- slew and capacitance: no pin over at any corner in either mode, worst ``_26061_/A`` 0.2923 ns at SS (limit 0.32);
- clock: slew 48.0 ps at TT (limit 60), port skew 32.4 ps on ``clk`` and 57.2 ps on ``hclk`` at SS;
- IR 0.838% VDD and 0.946% VSS (limit 2%), DRC, LVS, equivalence, gate-level simulation, coverage, mutants, crossings, levels (on the partition's run of this invocation) and goals pass; power 303.2 mW at TT.

These equal, figure for figure, the run with the release bars on the top of ``8ea750c`` (runs/mwl_top_trial.rst), whose final database this run's is.

The top's own checks, in the lane beside it (``build/signoff_steps/top_lane.out``): scan shift (362 s), reset-x on the final netlists (203 s), SLVT share 3.47% (1,239 of 35,669 cells), channels, top floorplan, flat timing (both netlists and every partition copy's SPEF: setup +3.4 ps at SS, hold +1.1 ps at FF, 1,171 s), idle power ratio 0.0557 (idle 4.317 mW, full load 77.546 mW, 766 s) and the hand-off read-back (12 sessions, 840 s) all pass. ``make signoff`` runs the stage-WNS check on the partition only; run by hand on the top's reports against this run (``make check-stage-wns STAGE_REPORTS=build/mwl_top STAGE_SIGNOFF=build/signoff/mwl_top/report.json STAGE_LAYOUT=build/mwl_top/final.odb``), it passes: placement +30.8, clock tree +3.2 and global route +31.1 ps against +28.2 ps, worst 25.0 ps off (limit 50); its bad case (``make check-stage-wns-bad`` with the same reports and ``STAGE_OUT=build/checks/stage_wns_top``, the clock-tree figure moved by 60 ps) fails it as it must (``FAIL stage_wns worst cts +60.0 ps``). ``scripts/signoff.sh`` now runs both after the top's sign-off; that script was run once with ``make`` and ``signoff`` replaced by stubs (32 steps), and not yet for real. Its two new steps, with the script's commands as written, were run again on this build on 2026-12-27: the check passed with the same figures (worst 25.0 ps off) and its bad case failed as it must.

Release bars
------------

``make release-bars`` runs both levels one after the other at ``-j 4``; in this run each level was started by hand with the same command at more cores, as soon as its recorded run had ended:

- ``signoff run signoff/mwl_partition.toml --release -j 3 --out build/signoff/mwl_partition.release``, 01:22:47 to 02:10, beside the top's layout: **SIGNOFF PASS mwl_partition: 29 passed**; the record check compared 16 figures with the record of this run and passed.
- ``signoff run signoff/mwl_top.toml --release -j 10 --out build/signoff/mwl_top.release``, started at 05:30:38, as soon as the top's recorded run had ended, beside the last of the top's own checks, was stopped at 06:02 (the time set aside for that session's work ended before it could finish), with 26 checks passed and none failed; DRC, mutants, levels, goals, faults and the record check had not reported.
- The same command at ``-j 14``, in the same checkout (``5b0fd00``, ``runs/signoff.csv`` holding this run's record) on the same build folder, 06:23:24 to 07:19:51 on 2026-12-27 (56 min, DRC 3,348 s of it), alone on the machine: **SIGNOFF PASS mwl_top: 31 passed**; not applicable: frozen, antenna, faults. The record check compared 16 figures with the record of this run and passed (setup +28.189 ps, hold +1.089 ps, power 303.16 mW, 45,158 timed endpoints). DRC ran its deck on 462 of the die's 2,310 windows and passed; mutants: two survivors, as listed in the top's mutation record.

Wall time
---------

``make signoff`` printed ``make signoff: 19533 s of wall time`` and ``signoff: 30 passed, 0 failed`` at 05:44 on 2026-12-27 for its second invocation (5 h 25 min). The first invocation ran from 20:11:32 to its last log line at 23:59 on 2026-12-26 (3 h 48 min; it ended with its session, between that line and 00:18, while it wrote the partition's hand-off set). The run therefore took about 9 h 15 min of wall time at 12 threads, far over the six-hour aim, and did not fit in one session. Part of that is not the flow's: the hand-off set was written twice (about 6 min), and in the second invocation the partition's release-bar run and a probe ran beside the top's layout, which took 3 h 53 min against about 2 h 50 min measured alone on the build of ``a89ec44``. From the stage times measured alone, the run needs about 7 h.
