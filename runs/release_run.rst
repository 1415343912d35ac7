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
first ECO round               extracted setup +15.5 ps, hold -3.9 ps; 6 ports buffered, one leaf split
                              (55.7 ps), 42 buffers in 30 nets and 7 drivers sized up for slew, 100 hold
                              buffers; 6,105 nets routed again
==================  ========  ==============================================================================

The first ECO round took four routing attempts, as on the build of ``ed18322``: the first stopped on DRT-1231 and listed 6,110 nets, the second routed them in 25 iterations and left 4 nets, the third stopped at once, and the fourth routed the 166 nets that it listed clean. The second round began at 23:04 with the same decisions as that build's (one leaf split at 56.2 ps, 1,995 nets to route again).

Status
------

At 23:30, 3 h 19 min into the run, the partition's second ECO round was routing. The finish, the views and the hand-off set of the partition, the whole top, both sign-off runs and the own checks were still to come. The measured parts of the rest (the second round about 48 min, the top about 2 h 50 min with its hand-off, its sign-off about 50 min, the partition's sign-off and checks beside the top) bring the run to about 7 h 10 min, more than one session allows, so it goes on from its last finished stage in the same build folder at the same commit.

At 23:59 the partition's layout stages had all finished: the second ECO round in 3,384 s (routed clean in one attempt), finish in 149 s, the views in 10 to 79 s each. Its final database is byte for byte that of the signed-off build of ``ed18322`` (SHA-256 ``61ad99f5fb71fe93...``); the GDS differs only in its header's date. The partition's hand-off set was being written, and the top's layout came next.
