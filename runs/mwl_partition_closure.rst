Partition closure build
=======================

The partition was rebuilt from synthesis on the flow with the SRAM clock sources of ``c7d7b31``, the stage margins of ``efffb62``, the ECO rounds in attempts of ``6c8d1bb``, and three changes made from what the build of ``8e75867`` showed:

- **Slew on global route's final routes** (``d9d1979``, ``flow/lib/groute.tcl``). On the global routes of ``8e75867``, 60 pins read over their limit at SS after the stage's repair, worst ``_29883_/B1`` at 447 ps behind an ``OR4x1`` whose nine loads the router took round 162 um of wire; the same pins were over once routed in detail (104 pins). Global route now repairs slew once more on its own final routes while any pin reads over its limit.
- **Scan port buffers at global route** (``d9d1979``). The routed partition of ``8e75867`` had 10 scan ports meeting logic with no buffer between; the partition now sets ``block(scan_port_buffers)``, as the top does.
- **Scan port buffer names** (``3798f6a``). The first build of this series (``d9d1979``) named those buffers after the bus port with its brackets (``scan_in[5]_port_buffer4535``), and OpenSTA's SPEF reader left their nets unannotated: the ECO round then read the scan-in hold paths at FF at -32.5 ps on wire it did not see. That build was stopped in its first ECO round and rerun from global route with the names mapped.

The partition routes at 12 threads (``flow/blocks/mwl_partition/setup.tcl``).

Stage results
-------------

``make views BLOCK=mwl_partition`` at commit ``3798f6a`` (synthesis to detailed route are the same as those of ``d9d1979``, whose stages ran in the same make at 18:46; the run from global route started at 20:26). Figures are the flow's own reports at SS in the functional mode.

==================  =========================================================================  ========
stage               result                                                                     time
==================  =========================================================================  ========
synthesis           23,922 cells                                                               31 s
floorplan                                                                                      49 s
placement           WNS +21.4 ps, 24,557 cells                                                 128 s
clock tree          WNS +36.7 ps, 2,533 hold buffers, SRAM clock sources 41 to 51 ps from      364 s
                    their targets at SS, one leaf split
global route        WNS +30.7 ps, overflow 0; 172 slew buffers in 89 nets, 38 hold buffers;    508 s
                    on the final routes 36 pins over, 12 buffers in 7 nets, then none
detailed route      0 violations after 28 iterations (23,355, 7,447, 7,301, 1,469, 596 ...)    2,778 s
first ECO round     extracted: setup +15.5 ps, hold -3.9 ps (SS and FF loaded); 6 ports        3,713 s
                    buffered, one leaf split, 42 buffers in 30 nets for slew, 100 hold
                    buffers; 5,901 nets routed again
==================  =========================================================================  ========

The first ECO round's route: attempt 1 stopped in its second iteration with DRT-1231 on ``u_payload.buffer0[472]``/SI, a flop beside the round's new cells; attempt 2 took up the 5,906 nets, its own and the five of that pin's cells, and routed clean after 17 iterations (25,606, 4,844, 3,764, 1,431, 907, 679, 600, 430, 376, 160, 100, 23, 14, 18, 11, 11, 0). The attempts converge here; the one that failed cost about 10 minutes.

The second ECO round read setup +5.9 ps and hold +6.7 ps on the first round's extraction, split one leaf (56.1 ps at SS), inserted 9 buffers in 8 nets for slew and 30 hold buffers, and took up 2,003 nets. Its first attempt stopped on DRT-1231 as well (2,155 nets listed next); its second went from 12,498 violations to 1 by its 16th iteration and stayed at 1 to its 24th; its third took up the 2 nets of that violation and routed clean after six iterations (70, 13, 7, 3, 3, 0). The round took 3,770 s.

Wall time of ``make views`` from global route (20:17 to 23:21): 184 minutes at 12 threads, of which the two ECO rounds took 125. With synthesis to the clock tree (572 s in the make of ``d9d1979``), the partition takes about 3 h 15 min from its sources to its views.

Sign-off of the first ECO round
-------------------------------

So that sign-off could judge the partition while its second round routed, the first round's database was finished in a checkout of ``3798f6a`` with a copy of this build (``make views BLOCK=mwl_partition FINISH_STAGE=eco1 THREADS=3``, which ran only the finish and view stages) and judged there with ``signoff run signoff/mwl_partition.toml -j 3 --record`` (36 min, beside the second round at 12 threads). The checkout sat beside the locked limits, so the lock check ran and passed.

::

    SIGNOFF FAIL mwl_partition (not signed off): 26 passed; failed: clocks; open: electrical
    fail pending/slew/*/TT: nothing fails under the pending row mwl_partition:clocks:slew/*/TT: remove the row
    fail slew/func/SS: 23 pins over; worst _26358_/C1 0.4333 ns (at most 0.32), _26611_/C1 0.4327 ns (at most 0.32)
    fail slew/func/TT: 3 pins over; worst _26358_/C1 0.3263 ns (at most 0.32), _26611_/C1 0.3255 ns (at most 0.32)

Setup +5.9 ps at SS, hold +1.3 ps at FF in both modes, clock slew 52.1 ps at worst (limit 60 at TT), clock skew 71.8 ps, port skew 41.5 ps, DRC 0, router violations 0, LVS, equivalence, gate-level simulation, coverage (100% lines and branches), mutants (100% and 95%), IR drop 0.39%, power 36.91 mW at TT, 30,159 placed cells, 5,441.8 um2 of cells, 415,505 um of wire. ``clocks`` failed only on its stale pending row, which is now removed; clock slew passes at every corner.

The slew misses are the round's own: the 23 pins sit on three nets, each an ``OR4x1`` driving nine, nine and five loads (``_11992_`` from ``_26058_``, ``_12156_`` from ``_26222_``, ``_12125_`` from ``_26191_``). On the routed database before the round, ``_26358_/C1`` read 224 ps at SS and ``_26595_/A2`` 260 ps, inside the repair's margin of 288 ps. The round took these nets up among the 5,901 around its new cells, and the router gave them longer wires: 433 and 355 ps. The second round, on the first round's extraction, found 8 nets over the margin and buffered them (9 buffers); that these three are among them is not checked here. A weak driver with many loads sits close to its limit whenever its net is routed again, so an ECO round that reroutes thousands of nets can push such nets over: the flow repairs them only in the next round, on their new wires.

Sign-off of the second ECO round
--------------------------------

``make views`` then finished the second round's database (finish and the three timing views, one corner a session), and ``signoff run signoff/mwl_partition.toml -j 14 --record`` judged it in the project checkout at ``3798f6a`` beside the locked limits (9 min):

::

    SIGNOFF OPEN mwl_partition (not signed off): 27 passed; open: electrical
    fail slew/func/SS: 5 pins over; worst _26192_/C2 0.4373 ns (at most 0.32), _27190_/A2 0.4346 ns (at most 0.32)
    fail slew/shift/SS: 5 pins over; the same pins

Setup +14.0 ps at SS, hold +2.3 ps at FF in both modes, clock slew 48.1 ps at worst, clock skew 71.6 ps, port skew 41.3 ps, DRC 0, router violations 0, LVS, equivalence, crossings, gate-level simulation, coverage, mutants (100% and 95%), IR drop 0.39%, power 36.91 mW at TT, 30,199 placed cells, 5,444.8 um2 of cells, 415,597 um of wire. Slew at TT now passes. The five pins at SS are the loads of one net, ``_12125_``, which ``_26191_`` (``OR4x1``) drives to five loads, one of them a slew buffer from global route (``load_slew5185``); it read 0.428 ns after the first round, and the second round, whose repair buffered 8 other nets, left it. A probe after the run (the first round's database and extraction in an OpenROAD session of its own, outside make, SS alone and SS with FF) ran the round's ``repair_design`` again: it found the same 8 nets, inserted 9 buffers and left ``_12125_`` at 427.7 ps, although its driver pin ``_26191_/Y`` itself reads 412.8 ps against 320 ps, with 29.6 fF of wire on five loads that lie within 24 x 11 um; ``OR4x2`` is in the library and not barred. Why the repair neither buffers nor sizes up that driver is not yet known.

``make check-stage-wns`` on this build against this run: placement +21.4, clock tree +36.7 and global route +30.7 ps against +14.0 ps, worst 22.7 ps off: PASS. ``runs/signoff.csv`` holds this run's figures (written by ``--record``).

Drivers that the repair passes over
-----------------------------------

A second probe on the same database and extraction (SS and FF loaded, outside make) listed every signal net with an input pin over the limit less the repair's 10% margin (288 ps): six before ``repair_design``, three after it, all on ``OR4x1`` drivers: ``_26058_`` (349.2 ps at ``_26721_/A2``), ``_26191_`` (427.7 ps at ``_26192_/C2``) and ``_26222_`` (312.6 ps at ``_26785_/A2``). Sizing each of them up to ``OR4x2`` (the next larger cell of the same function and threshold voltage) left no net over 288 ps, and ``_26192_/C2`` read 243.2 ps. Each pass over the nets took 6 s. Why ``repair_design`` does not size these drivers up itself was not found; the flow now does it after the repair in each ECO round (``flow/lib/slew_drivers.tcl``, commit ``ed18322``), and the partition was rebuilt from its first ECO round at that commit.

Rebuild from the first ECO round with the driver size-up
--------------------------------------------------------

``make views BLOCK=mwl_partition`` at ``ed18322`` reran both ECO rounds on the routed database of the build of ``3798f6a`` (00:43 to 03:25, 12 threads, beside the top's build at 12 threads):

- First round, 5,941 s: extracted setup +15.5 ps, hold -3.9 ps (SS and FF loaded); 30 slew nets (42 buffers); the size-up found 7 nets over 288 ps, all ``OR3x1`` drivers of slew buffers from global route (worst ``wire5178/A`` 335.7 ps), sized them to ``OR3x2`` and then found none; 100 hold buffers for 133 endpoints; 6,105 nets routed again in four attempts (DRT-1231 on ``u_payload.buffer0[472]/SI``, 25 iterations with 4 nets left, DRT-1231 on ``u_slot_table.entry[15].count[8]/SE``, then clean after 10 iterations on 166 nets).
- Second round, 2,856 s: extracted setup +0.7 ps, hold +7.6 ps; one leaf split (56.2 ps); 10 slew nets (10 buffers); the size-up found 4 nets over 288 ps, sized the three ``OR4x1`` drivers that the first round's new wires had lengthened (``_26058_`` 352.4 ps, ``_26191_`` 425.2 ps on ``_12125_``, ``_26222_`` 310.9 ps) to ``OR4x2`` and left one, a slew buffer (``load_slew1949``) with no larger size at 291.1 ps on a scan-enable pin, under the 320 ps limit; 20 hold buffers for 23 endpoints; 1,995 nets routed again, clean in one attempt (20 iterations).
- Finish 83 s (flow report at SS: WNS +19.2 ps, 30,190 cells), views 2 min 15 s.

Sign-off of that build: ``signoff run signoff/mwl_partition.toml -j 7 --record`` in the project checkout at ``1b502a3``, beside the locked limits, 15 min:

::

    SIGNOFF PASS mwl_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +19.2 ps at SS (``u_payload.front_first`` to ``u_payload.read_addr[1]``), hold +1.6 ps, slew 0 pins over (worst ``_35272_/B`` 0.289 ns at SS), capacitance 0 over, clock slew 47.4 ps at TT, clock skew 71.8 ps, port skew 40.4 ps, DRC 0 on 258 rules, LVS, equivalence, crossings, gate-level simulation, coverage 100% lines (380) and branches (183), mutants 30 of 30 and 19 of 20, IR drop 0.39% VDD and 0.38% VSS, power 36.91 mW at TT, 415,650 um of wire. The run before it, on the same build (``-j 7 --record``), failed only on the pending row of the slew miss that the build had closed; the row was removed (``1b502a3``).

The project's own checks on this build (``make ... BLOCK=mwl_partition`` at ``1b502a3``): scan shift PASS (8 chains, 7,747 flops) and its bad case fails; reset-x PASS and its bad case fails; SLVT 6.35% of 30,190 cells PASS and its bad case fails; channels PASS and its bad case fails; floorplan PASS and its bad case fails; RC correlation on this build's routed database PASS (worst M4 C +2.0%, ``runs/rc_correlation.rst``) and its bad case fails; stage WNS PASS against this run (placement +21.4, clock tree +36.7, global route +30.7 ps against +19.2 ps, worst 17.5 ps off) and its bad case fails.

Release bars on the same build: ``signoff run signoff/mwl_partition.toml -j 4 --release`` in the project checkout at ``74feeb3`` (15:43 to 16:14, 31 minutes beside the top's ECO rounds in another checkout), with the pending list empty:

::

    SIGNOFF PASS mwl_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared 16 figures with ``runs/signoff.csv`` and passed (the same setup +19.2 ps and hold +1.6 ps).

Open
----

- The partition is signed off on its own, and the top of ``ab5ce78`` on its views is signed off with its levels check reading this run (``runs/mwl_top_trial.rst``).
- Weak drivers with many loads are sized up only in the ECO rounds; global route does not yet do so before routing. The first round still took 99 minutes, most of it in four routing attempts.
