Partition port buffers and ECO margins trial
============================================

The release run's measured parts add up to more than the six-hour aim, and the partition's two ECO rounds take about two and a half hours of it. This trial tried four changes on the partition, on branch ``port-pins`` (commits ``96ff01a`` to ``aaa7a07``; the build ran at ``0235ec0``, the last commit changing only a comment), in a checkout and build folder of their own. None of them is on the main line yet.

Changes tried
-------------

- **Port buffers at their pins** (``block(port_buffers_at_pins)``, ``flow/lib/ports.tcl``). On the final database of ``ed18322`` the partition's port buffers stand a median 111 um from their pins (185 um at most; ``pw_data[253]`` about 143 um, which sets its input limit to 145 ps). Each port buffer is now moved to its pin and held there through global placement. After placement every port buffer lay within 20 um of its pin.
- **Bare ports buffered at placement.** The first ECO round of ``ed18322`` buffered six ports: five outputs driven by a tie cell (``wave_local_base[0]`` to ``[4]``) and ``test_mode``, which fed the scan-out gates directly. Placement now buffers every port that the chains or the ties left bare, with the ECO's own procedure, and the scan-out gates and chain heads hang behind the port buffers.
- **Clock leaves split over 58 ps in an ECO round**, in place of 55 ps. Each round of ``ed18322`` split one leaf just over 55 ps (55.7 and 56.2 ps).
- **The last ECO round repairs to small margins**: 3 ps of setup and hold and 3% of slew, in place of 10 ps and 10%.

Results
-------

==========================================  ==================================  ===================================
figure                                      build of ``ed18322``                trial
==========================================  ==================================  ===================================
placement WNS                               +21.4 ps                            +26.5 ps
placement repair                            970 buffers in 187 nets             1,104 buffers in 255 nets
clock tree WNS, hold buffers                +36.7 ps, 2,533                     +38.1 ps, 3,200
global route at adjustment 0.25             overflow 0                          74 gcells over (GRT-0116)
global route WNS (adjustment 0.22)          +30.7 ps                            -16.5 ps
slew pins over on the final global routes   36, then 0                          236, then 123
detailed route, first iteration             23,355 violations                   29,149 violations
==========================================  ==================================  ===================================

The overflow at 0.25 lay in one column at x = 43 um beside the buffers of the south pins (M4 to M6), and the router asked for 0.18. At 0.22 global routing passed, but its worst path is now ``pw_valid`` into the clock gate ``_38702_/ENA``: the input's budget leaves little inside the partition, and the path runs from the buffer at the pin through a hold buffer and four repeaters. The wires that the buffers at the pins must now drive are also what leaves 123 pins over their slew limit after two repairs on the final routes. Port buffers at the pins therefore need a stronger driver and an input path planned with them; that is not done, and the change is not taken.

A trial of the same placement at 20 ps of hold margin and 20% of slew margin at global route took the stage's repair from 245 s to 3,302 s and left 488 pins over their limits on its final routes; on a top placed beside it (3 threads, on the partition views of ``ed18322``) the hold margin gave 1,872 hold buffers in place of 278. Both margins were set back to 10. The partition's global-route hold repair stops early in either case (RSZ-0064): on the clock tree database of ``ed18322`` it repaired 536 of 537 endpoints and stayed at -7.2 ps on ``u_granule_list.next_granule[300]/SI``, a scan input driven directly by a flop whose clock arrives 32 ps earlier.

Top placement with its own port buffers at the pins (the same trial before the setting was made per block) read -77.0 ps against +30.8 ps: the buffer of ``ti_task_data[84]`` had stood 275 um from its pin beside ``ti_pay_ready``, and at the pin it left the path a string of repeaters across the die. The setting is therefore the partition's alone.

Last-round margins on the release run
-------------------------------------

The trial's ECO script was run as a last round, up to its routing, on the first-round database of the release run (which equals that of ``ed18322``) in a folder of its own. It read setup +0.7 ps and hold +7.6 ps, inserted 2 buffers in 3 nets and sized up three ``OR4x1`` drivers for slew (425.2, 344.2 and 310.9 ps against the guard of 310.4 ps), found no setup or hold endpoint to repair, and listed 370 nets to route again, against 1,995 nets (20 hold buffers, 10 slew buffers) for the second round at the present margins.

A second run of the same probe then routed it and finished it: the trial branch's ``flow/lib/eco.tcl`` and ``flow/lib/finish.tcl`` run by ``openroad`` directly, with a wrapper that holds the thread count at 3 (the flow pins 12), niced, beside the release run's top layout. The route was clean in one attempt: 15 iterations, 41 min 51 s of wall time and 2 h 15 min of CPU time, against 49 min 9 s and 3 h 14 min of CPU time at 12 threads for the release run's second round (1,995 nets, 20 iterations). The router's passes over the whole partition cost most of that time however few nets are taken up, so the smaller round saves about a third of the router's CPU time, not the five sixths that the net count suggests. The finish stage read +22.7 ps (the release run's +19.2 ps). ``signoff run signoff/mwl_partition.toml --only timing,electrical,routing -j 3`` on the probe's final database, in a checkout of ``5b0fd00`` with its own build folder: SIGNOFF PARTIAL, 9 passed, none failed; setup +22.7 ps at SS, hold +1.2 ps (the release run's +1.6 ps), slew, capacitance, routing, clocks and constraints passed. The 3 ps hold margin takes 0.4 ps off the thinnest figure of the partition, and the time saved is about 15 minutes of the round at 12 threads (estimated from the CPU time, not measured at 12 threads), so the change is not taken on this evidence alone.
