Top trial on the present flow
=============================

The top was taken from synthesis to global route on the flow of commit ``84b8b38`` to judge its changes before a full build: the flow's layer table from extraction, the fabric-clock fence at the spine's west end, clock leaves split over 50 ps at SS, slew repaired 10% inside its limit at global route, and the stage margins of ``efffb62``. The run was made outside make, in a checkout of that commit with its own build folder, at 6 threads, on the partition's views of the build of ``1a7bde1`` (the last partition with a final database), since the rebuilt partition has none yet. The stage scripts were called directly, so that make would not rebuild the partition first.

========================  =============================  =============================
stage                     build of ``db89301``           this trial
========================  =============================  =============================
placement                 not compared                   WNS -102.7 ps, 27,642 cells
clock tree                WNS +17.7 ps, 30,344 cells     WNS +19.8 ps, 31,207 cells, 1,239 hold buffers, one leaf split
global route              WNS -8.8 ps, 30,907 cells      WNS +18.9 ps, 32,080 cells, overflow 0
========================  =============================  =============================

Placement's worst paths are the completion inputs into the partitions, which the clock-tree stage buffers at the partition edge, as in earlier builds. The hclk port drives its root buffer beside the pin, 38.8 um from the tree's root, and the hclk tree has 185 sinks. Global route repaired slew with 267 buffers in 221 nets, setup on 121 endpoints and hold on 304 endpoints with 450 buffers. Stage times: synthesis 36 s, floorplan 399 s, placement 821 s, clock tree 627 s, global route 2,148 s.

Detailed route and extraction of the trial
------------------------------------------

The trial's global route was then routed in detail on the flow of commit ``d9d1979`` (``flow/lib/route.tcl``, outside make, 6 threads, beside a partition build at 12 threads), extracted with ``flow/lib/extract.tcl`` and timed in an OpenROAD session for each of SS and FF with the functional constraints and the extracted SPEF:

- Detailed route: 0 violations after 8 iterations (16,160, 2,867, 2,145, 95, 6, 2, 2, 0), 2,986 s.
- Setup at SS: +340.1 ps.
- Hold: -18.7 ps at SS (65 endpoints), -15.7 ps at FF (31 endpoints). The worst is ``u_intake.entry0[48]`` to ``tq_data_west[45]``: launched at 592 ps and captured at 744 ps at SS, the capture branch carrying ten ``clk_balance`` buffers. Global route had read hold +10.4 ps at SS on its final routes, so routing and extraction moved it 29 ps.
- Slew at SS: 21 pins over 0.32 ns, worst ``_23068_/B`` at 448 ps.
- The SPEF reader left the scan port buffers unannotated (``scan_in[0]_port_buffer10880`` and the rest): global route named them after the bus port with its brackets. Commit ``3798f6a`` and later name them without brackets.

What followed from it: global route repairs slew once more on its final routes (``flow/lib/groute.tcl``), and the scan port buffers lose their brackets. A hold margin of 30 ps at every stage of the top (``306ebf1``) was tried in ``make groute BLOCK=mwl_top`` at ``f34707f`` on the partition views of the build of ``3798f6a`` (12 threads): synthesis 27 s, floorplan 353 s, placement 689 s (WNS -93.3 ps, 27,749 cells), clock tree 755 s (WNS -41.0 ps, 40,484 cells: 6,691 hold endpoints within the margin and 10,425 hold buffers, against 1,239 at 10 ps in this trial). Registers were balanced to 777.8 ps and the partitions' registers sit at 822.2 ps. The run was stopped in global route and the margin taken back (``flow/blocks/mwl_top/clock.tcl``); the loss after global route is left to an ECO round or to a margin at global route alone.

Not run in that trial: the ECO round with every net routed again, and sign-off. The figures rest on the old partition views, whose clock latency differs from what the rebuilt partition will give.

Full build of the top through both ECO rounds, on the partition views of ``3798f6a``
------------------------------------------------------------------------------------

``make finish BLOCK=mwl_top`` at ``4331431`` in a checkout of its own, with a build folder that held copies of the partition's build of ``3798f6a`` (its views and GDS; its stamps current, so make did not rebuild it) and of the top's synthesis and floorplan, 12 threads, beside the partition's ECO rebuild at 12 threads (00:40 to 03:24). This commit gives the top its clock estimate from the measured tree (registers at 820 ps, partition pins 290 ps ahead of them, where 600 and 420 ps had put the partitions' registers 130 ps ahead of the top's) and finishes the top from its second ECO round, each round routing every net again.

===================  ========  ============================================================================
stage                time      result
===================  ========  ============================================================================
placement            508 s     WNS +30.8 ps (was -93.3 ps at ``f34707f`` with the old estimate), 27,708 cells
clock tree           554 s     WNS +17.3 ps, 1,306 hold buffers, 31,324 cells; top registers brought to 821.4 ps beside the partitions' 821.3 ps
global route         1,713 s   WNS -12.1 ps (``cpl7_credit`` into ``u_gates.cpl_credit_q[7]``, captured 80 ps before the port's mean arrival), hold -8.0 ps at FF on a tracker scan path, overflow 0; the second slew pass left 6 pins
detailed route       1,563 s   0 violations after 7 iterations (16,077, 2,695, 2,133, 99, 4, 4, 0)
first ECO round      2,634 s   extracted setup -11.1 ps, hold -49.6 ps; ``test_mode`` buffered, 9 leaves split, 73 slew buffers, 787 hold buffers for 275 endpoints; 36,255 nets routed again, clean in one attempt
second ECO round     1,994 s   extracted setup -11.2 ps, hold +3.0 ps; 2 leaves split, 13 slew buffers, 26 hold buffers; 36,296 nets, clean in one attempt
finish               114 s     flow report at SS WNS +11.6 ps, 33,057 cells
===================  ========  ============================================================================

About 2 h 31 min from placement to GDS. ``signoff run signoff/mwl_top.toml -j 7`` in that checkout (not recorded: the partition views are not those of the signed-off partition; the partition's run of ``3798f6a`` was copied beside it for the levels check):

- slack: setup +9.2 ps at SS; hold passes in func mode (+3.0 ps at FF) and misses in shift mode, -4.1 ps at TT and -5.8 ps at FF from ``scan_in[5]`` to ``u_partition0/scan_in[5]`` (10 endpoints at FF). The ECO rounds time the functional constraints only, which hold every scan port constant, so they never repaired these paths.
- electrical: 5 slew pins at SS (worst ``scan_in_49__port_buffer11042/Y`` 0.392 ns, ``test_mode_port_buffer3628/A`` 0.338 ns) and 92.23 fF against 92.16 on the ``scan_in[49]`` buffer in shift mode; against 184 slew pins at the last top sign-off (``db89301``). The scan port nets are constant in the rounds' constraints for the same reason.
- clocks: clock slew passes (it failed at ``db89301``); port skew 75.5 ps at SS against 62.5 (``u_intake.entry1[32]`` at 603.2 ps, mean of the port registers 678.6 ps; 122 of 972 port registers over). The tree balanced the registers on placement estimates to 821 ps. A probe on this build's final database and extraction at SS (outside make, each register's clock arrival by module) found the intake's two entry banks early: ``u_intake.entry0`` (99 registers) at 652.1 to 695.7 ps, mean 657.3, and ``u_intake.entry1`` (99) at 641.5 to 681.4 ps, mean 648.0, against means of 715.6 to 750.4 ps for every other group of top registers (``u_tracker`` 4,743 registers, mean 726.1; ``u_steer`` 357, 733.4); the partitions' clock pins read 388.1 to 435.3 ps. The balance on placement estimates therefore misjudges the intake's branches by about 80 ps; balancing again on routed or extracted parasitics is the fix to try next, not yet made.
- levels: open, since the partition run beside it (``3798f6a``) is OPEN.
- record: cell area 6,580.1 um2 against the recorded 6,279.8 and power 302.8 mW against the recorded 7.36 mW (the recorded figures are those of the run of ``db89301``; this run was not recorded).
- passed (26): lock, rebuilt, size, structure, placement, design, equivalence, crossings, grid, parasitics, corners, bench, macros, coverage, power, LVS, routing, gate-level simulation, RTL, exceptions, constrained, SDC, IR, mutants, goals and DRC (0 on the judged rules, 462 of 2,310 windows, 4,091 s).

Verdict: ``SIGNOFF FAIL mwl_top (not signed off): 26 passed; failed: record; open: slack, clocks, electrical, levels``. The run took 73 minutes at ``-j 7``, most of it in DRC.

What followed: the top's ECO hook (``flow/blocks/mwl_top/eco.tcl``, ``1b502a3``) times the scan ports as shift mode does and lifts their case analysis ahead of the repair. In a probe on this build's second-round database and extraction it gave the same -5.78 ps at ``u_partition0/scan_in[5]`` as sign-off, and ``repair_design`` after it took the ``scan_in[49]`` buffer from 392.2 ps to 269.0 ps, leaving one slew pin. The top was then rebuilt from synthesis on the signed-off partition's views (``make finish BLOCK=mwl_top`` at ``1b502a3``).

Top on the signed-off partition's views (build of ``02b4ce2``)
---------------------------------------------------------------

``make finish BLOCK=mwl_top`` in the project checkout from 03:42, 12 threads, on the views of the partition of ``ed18322`` (SIGNOFF PASS). The ECO hook with the clock balance was committed (``02b4ce2``) while the run was in global route, before the ECO stage's inputs were read, so the run is the build of ``02b4ce2``.

===================  ========  ============================================================================
stage                time      result
===================  ========  ============================================================================
synthesis            25 s
floorplan            355 s
placement            777 s     WNS +30.8 ps, 27,713 cells
clock tree           536 s     WNS +17.3 ps, 1,300 hold buffers, 31,329 cells; top registers brought to 822.0 ps beside the partitions' 820.5 ps
global route         1,858 s   WNS +30.0 ps, 261 hold buffers, overflow 0, 32,064 cells; the second slew pass left 5 pins
detailed route       2,144 s   0 violations after 7 iterations (15,447, 2,563, 2,059, 93, 15, 13, 0)
first ECO round      2,300 s   extracted setup +11.3 ps, hold -24.5 ps; ``test_mode`` buffered, 5 leaves split; scan ports timed as in shift mode; clock balance: median register 724.6 ps, 125 leaves delayed by 159 buffers; 76 slew buffers in 70 nets; 451 hold buffers for 235 endpoints; 35,995 nets routed again, clean in one attempt
second ECO round     2,403 s   extracted setup +20.0 ps, hold -19.2 ps (before its repair); one leaf split; clock balance: median 724.0 ps, no leaf more than 20 ps early; 18 slew buffers; 27 hold buffers for 23 endpoints; 36,041 nets, clean in one attempt (run again from its start after the session that began it ended)
finish               118 s     flow report at SS WNS +20.6 ps, 32,802 cells, 6,679.5 um2 of cells
===================  ========  ============================================================================

The driver size-up in the first round found 1,289 nets over 288 ps, nearly all of them nets into the partitions' pins (``cfg_*``, ``pw_data[*]``, ``scan_in[*]``), sized 1,454 drivers up in four passes and left 1,278 nets over, since their slews are set by the wire: ``cfg_last_lanes[0]``, driven by an ``INVx8`` at (311, 185) um to the pins of four partitions up to 279 um away along x and y (152.4 fF, 51.0 fF of it wire), reads 1,495.7 ps at ``u_partition7/cfg_last_lanes[0]``. A probe on the routed database and its extraction (outside make) read the same 1,331 nets over 288 ps but only 21 pins over their limits (``sta::max_slew_violation_count``): the partition's timing views give their input pins no slew limit, so neither ``repair_design`` nor sign-off's slew check judges them, while the size-up counts every input pin against the cells' 320 ps. Sign-off times these paths through the views' input-slew tables, which the slews lie far beyond. The second round's size-up found 1,292 such nets and sized 1,420 drivers up once more, to no effect on them. Two fixes follow, neither yet made: the size-up should count only pins that carry a limit, and the partition's views should carry the 320 ps limit on their inputs, so that the top repairs these nets.

``signoff run signoff/mwl_top.toml -j 3 --record`` in the project checkout at ``72313bc`` (build of ``02b4ce2``, 142 minutes, DRC 8,504 s of them): ``SIGNOFF FAIL mwl_top: 26 passed; failed: slack, clocks, levels; open: electrical``.

- slack, clocks and levels failed only on their pending rows, which named misses of the top of ``4331431`` that this build no longer has ("nothing fails under the pending row: remove the row"). Setup +7.5 ps at SS (``ti_task_valid`` to a clock gate's enable), hold +9.3 ps at FF and +16.2 ps at SS, in both modes: the shift-mode hold at ``scan_in[5]`` is gone. Port skew 20.4 ps at SS (75.5 ps on the top of ``4331431``), 23.0 ps at FF, against 62.5 ps; clock slew 47.5 ps at TT. The levels check read the partition's PASS run.
- electrical: 1 pin over the slew limit at SS in both modes, ``scan_out_12__port_buffer11073/Y`` at 0.3213 ns against 0.32 ns (5 pins on the top of ``4331431``). The second round's repair saw that net below 288 ps; its new wires took it over.
- passed: IR drop 0.95% on VSS and 0.84% on VDD (limit 2%), DRC (258 rules, 0 markers), LVS, equivalence, crossings, gate-level simulation, coverage, mutants (survivors 6 and 96, as listed in the verification plan), power 302.9 mW at TT with each partition at its own run's 36.91 mW.
- record: 14 figures written to ``runs/signoff.csv`` (cell area 6,679.5 um2, setup 7.461 ps, hold 9.283 ps).

``make check-flat-timing`` on the data of this run and the partition's PASS run (11.6 minutes): fails in func mode at SS, setup -24.3 ps from ``ti_task_valid`` into the same clock gate's enable (9 endpoints, -66.3 ps in all). The flat check counts the port budgets from the mean over every register, the partitions' included; its reference register, in partition 2, arrives at 756.8 ps, about 20 ps later than the mean of the top's own registers that sign-off uses, and the budget moves by that much. Hold +16.2 ps at SS and +9.3 ps at FF, setup +142.5 ps at FF, shift mode +322.8 ps at SS; every driver annotated.

The nets into the partitions were not judged by this run: the partition's timing views gave their inputs no slew limit. A probe on the first round's database and extraction (outside make) read 2,626 of the 5,160 partition input pins over 320 ps at SS and 134 over 1 ns, up to 2.17 ns at ``u_partition3/scan_in[1]``; ``u_partition3/pw_data[484]`` read 1.65 ns at the end of a ``BUFx24`` net with 61 fF of wire to the pins of four partitions. Sign-off's worst slew was 0.3213 ns because no pin on those nets carried a limit.

Top on partition views with pin limits (build of ``cbf840e``)
--------------------------------------------------------------

The views step now writes a ``max_transition`` on each input of a partition view (the library's 320 ps less the partition's own wire from the pin, measured at each corner on the final extraction: 145 ps for ``rst_n`` to 319 ps, median 239 ps) and a ``max_capacitance`` of 92.16 fF, the top of the model's load tables, on each output (``flow/lib/views.tcl``, integration notes, Pin limits of the partition's timing model). ``make finish BLOCK=mwl_top`` in a checkout of ``9c75ee2`` of its own (the ECO rounds ran again at ``cbf840e``, whose other stage inputs are the same), with a build folder that holds a copy of the signed-off partition's build, from 06:47, 12 threads; the partition's views were written again (four sessions, 3 minutes), and the top from synthesis:

===================  ========  ============================================================================
stage                time      result
===================  ========  ============================================================================
synthesis            32 s
floorplan            318 s
placement            725 s     WNS +30.8 ps, 31,145 cells (27,713 with the old views), 6,932.6 um2 of cells (5,944.4); repair_design found 2,265 slew and 213 capacitance violations and inserted 9,476 buffers in 2,279 nets (6,043 in 2,192 nets with the old views)
clock tree           510 s     WNS +3.2 ps (a clock gate's enable from ``u_intake.read_ptr``), 1,063 hold buffers for 535 endpoints, 34,494 cells
global route         1,804 s   WNS +31.1 ps, hold -3.7 ps at FF on a tracker scan path, overflow 0, 278 hold buffers, 35,260 cells; the second slew pass left 3 pins
detailed route       1,734 s   0 violations after 8 iterations (16,291, 2,645, 2,134, 95, 12, 8, 8, 0)
first ECO round      2,164 s   extracted setup -16.3 ps, hold -14.3 ps before its repair; ``test_mode`` buffered, 4 leaves split; clock balance: median 732.0 ps, 44 leaves delayed by 59 buffers; 50 slew buffers in 41 nets, 5 drivers sized up (12 nets over 288 ps, against 1,289 with the old views); 251 hold buffers for 160 endpoints; 38,867 nets routed again, clean in one attempt
===================  ========  ============================================================================

The second round stopped in the ECO hook: the clock balance named its delay buffers ``eco_clk_balance_N`` from 0 in each round, the second round met the first round's names, and ``odb::dbInst_create`` returned NULL. The buffers now take the next free name (``cbf840e``); the first round, whose hook changed, ran again from its start (09:04) with the same result, and the second round after it.

The second round read setup -35.2 ps at SS on the first round's extraction: ``core_rst_n`` into ``u_steer.launch_done_q[3]``'s synchronous reset, through a chain of 15 repeaters that placement's repair built to hold the partitions' ``rst_n`` pins within 145 ps, then an ``INVx8`` and four ``BUFx24`` stages of 112 to 146 ps each on long wires; the capture register's clock arrived 634.8 ps (early corner) against 748.2 ps at the launch. The 145 ps limit on ``rst_n`` comes from the partition's input buffer standing 137 um from its pin; placing the partition's input buffers at their pins would lift it, and needs the partition rebuilt from placement.

===================  ========  ============================================================================
stage                time      result
===================  ========  ============================================================================
first ECO round      2,105 s   run again at ``cbf840e``: the same edits and figures as above, clean in one attempt
second ECO round     2,237 s   extracted setup -35.2 ps, hold -3.0 ps before its repair; clock balance: median 732.2 ps, one leaf delayed by one buffer; 6 slew buffers in 13 nets, 4 drivers sized up (10 nets left over 288 ps, none of them over 320 ps but ``test_mode_port_buffer3628/A`` at 414.4 ps); the setup repair took -35.2 ps to +23.3 ps by one pin swap; 49 hold buffers for 45 endpoints; 38,923 nets, clean in one attempt
finish               152 s     flow report at SS WNS -10.6 ps, the same path, 35,681 cells
threshold swap       139 s     (``a89ec44``, extraction 51 s and swap 88 s) 31 cells from LVT to SLVT on two paths: setup -10.6 to +32.9 ps at SS, hold +8.3 ps at FF before and after, no routing
finish               159 s     flow report at SS WNS +32.9 ps, 35,681 cells, 7,535.6 um2 of cells, SLVT 3.5%
===================  ========  ============================================================================

The swap stage (``flow/lib/vt_swap.tcl``, ``make swap``) keeps every wire: an SLVT cell has the LVT cell's footprint and pin shapes, which the stage compares before each swap. A probe on the final database and extraction (outside make, func and shift modes at SS) then read 2 slew pins over the limit: ``test_mode_port_buffer3628/A`` at 409.5 ps, behind the buffer that the first round puts on the ``test_mode`` port, whose net the rounds' repair leaves alone while ``test_mode`` is held at 0, and ``fin_seq_q[34]$_DFFE_PP_/D`` at 327.3 ps, driven from ``u_partition4``'s output over the spine, which the second round read at 305.8 ps before its wires were routed again. The pending row of the top's electrical check names both.

``signoff run signoff/mwl_top.toml -j 12 --record`` at ``25b6557`` (build of ``a89ec44``; 49 minutes, DRC 2,956 s of them): ``SIGNOFF OPEN mwl_top: 29 passed; open: electrical``. An earlier start of the same run stopped at once on the check ``rebuilt``, since this build folder had no ``build/mwl_top/mwl_top.sources.toml``; ``make build/mwl_top/mwl_top.sources.toml BLOCK=mwl_top`` wrote it, equal to the committed file, and the run was started again.

- slack: setup +30.6 ps at SS (``cpl3_valid`` to ``u_gates.cpl_valid_q[3]``), hold +8.3 ps at FF in both modes (a tracker scan path) and +19.5 ps at SS.
- clocks: port skew 34.2 ps at SS and 31.7 ps at FF against 62.5 ps, clock slew 52.1 ps at TT against 60 ps.
- electrical (open, on the pending list): 2 pins over 0.32 ns at SS, ``test_mode_port_buffer3628/A`` 0.4095 ns and ``fin_seq_q[34]$_DFFE_PP_/D`` 0.3273 ns; the first also at TT (0.3962 ns) and FF (0.3903 ns). No pin on the nets into the partitions is over its limit now that the views carry one.
- levels: passes on the partition's PASS run (build of ``ed18322``).
- passed besides: IR drop 0.95% on VSS and 0.84% on VDD, DRC (258 rules, 0 markers), LVS, equivalence, crossings, gate-level simulation, coverage, mutants, power 303.2 mW at TT, goals, routing, SDC, exceptions.
- record: 14 figures written to ``runs/signoff.csv`` (cell area 7,535.6 um2, setup 30.649 ps, hold 8.339 ps).

Own checks on this build (checkout of ``25b6557``): ``make check-slvt BLOCK=mwl_top`` passes (1,251 of 35,681 cells, 3.51%); ``make check-channels BLOCK=mwl_top`` passes (widest plain channel 11.664 um); ``make check-floorplan-top DB=build/mwl_top/final.odb`` passes (8 top chains, 7,190 scan flops); ``make check-scan BLOCK=mwl_top`` passes (72 chains, 69,166 scan flops through the final top and partition netlists, 267 s); ``make check-reset-x BLOCK=mwl_top SYNTH_NETLIST=build/mwl_top/final.v PARTITION_SYNTH_NETLIST=build/mwl_partition/final.v`` passes on the RTL and the final netlists (131 s); ``make check-stage-wns`` on the top's reports against this run passes: placement +30.8, clock tree +3.2 and global route +31.1 ps against +30.6 ps, worst 27.4 ps off (limit 50). ``make handoff`` at both levels and ``make check-handoff``: 12 sessions pass, and the top's figures equal this run's (setup +30.6 ps at SS, hold +8.3 ps at FF and +19.5 ps at SS in func mode); the partition's set carries the views' pin limits (645 inputs in each Liberty file).

On the data of this run and the partition's PASS run, ``make check-flat-timing`` passes (11.5 minutes): setup +4.7 ps at SS and +140.0 ps at FF in func mode, +331.7 ps at SS in shift mode, hold +19.5 ps at SS and +2.2 ps at FF in both modes, every driver annotated; the flat run finds 25.9 ps less setup and 6.1 ps less hold than the top on the partition's views. ``make check-power-ratio`` passes: 0.0557 (idle 4.320 mW, full load 77.550 mW, limit 0.15).

ECO rounds again with the hook's partition-output buffers and repair of constant nets (``ab5ce78``)
---------------------------------------------------------------------------------------------------

Two probes on the final database and extraction of ``a89ec44`` (outside make, SS, functional constraints) found why the rounds' repair left the two open slew pins:

- ``repair_design`` passes over a net under case analysis. With the test enables held at 0, as the functional constraints hold them, it left ``test_mode_port_buffer3628/A`` at 409.5 ps; with their case analysis lifted it repaired that net, one of 15.
- ``repair_design`` does not take up a net driven by a partition's output. It repaired 13 nets over 288 ps and left all seven partition-driven nets over it (``fin_seq[34]`` 327.3 ps, ``fin_seq[6]`` 316.1 ps, ``cpl_error[3]`` 298.4 ps and four more), each a partition pin to one register across the spine. With a ``BUFx4f`` at each such pin (``insert_buffer -location`` at the pin) the loads read 35 to 72 ps on wires estimated from placement.

The top's ECO hook (``flow/blocks/mwl_top/eco.tcl``, ``ab5ce78``) now does both ahead of the round's own repair: a buffer at each partition output whose worst load reads over the limit less the repair's 10% margin, and one ``repair_design`` with the test enables' case analysis lifted, restored after it. ``make finish BLOCK=mwl_top`` in the project checkout from the routed database of ``a89ec44`` (12:22 to 13:47, 12 threads; the hook is an input of both rounds only):

===================  ========  ============================================================================
stage                time      result
===================  ========  ============================================================================
first ECO round      2,287 s   extracted setup -16.3 ps, hold -14.3 ps before its repair; ``test_mode`` buffered, 4 leaves split; clock balance: median 732.0 ps, 44 leaves delayed by 59 buffers; 6 partition outputs buffered at their pins (worst loads 287.6 to 327.2 ps); 50 slew buffers in 43 nets, 5 drivers sized up; 251 hold buffers for 160 endpoints; 38,873 nets routed again, clean in one attempt
second ECO round     2,417 s   extracted setup -26.6 ps, hold +1.5 ps before its repair; no partition output over 288 ps; the lifted repair found 11 nets over 288 ps and inserted 7 buffers (``test_mode_port_buffer3628/A`` among them, at 388.4 ps after the first round); 1 driver sized up; 3 nets left over 288 ps behind ``BUFx24`` drivers (worst ``wire14520/A`` 318.7 ps); the setup repair took -26.6 to +17.8 ps by one pin swap; 50 hold buffers for 45 endpoints; 38,932 nets, clean in one attempt
threshold swap       135 s     (extraction 50 s, swap 85 s) 17 cells from LVT to SLVT on the path to ``u_steer.launch_done_q[3]``: setup -19.2 to +25.2 ps at SS, hold +2.9 ps at FF before and after
finish               152 s     flow report at SS WNS +25.2 ps, 35,690 cells, 7,536.6 um2 of cells, SLVT 3.5%
===================  ========  ============================================================================

A probe on the final database and extraction (both modes, SS, TT and FF loaded) read no slew or capacitance pin over its limit, setup +25.2 ps and hold +2.9 ps in func mode, +348.5 and +10.3 ps in shift mode; the pending row of the top's electrical check was removed (``0c79a2b``).

``signoff run signoff/mwl_top.toml -j 12 --record`` at ``0c79a2b`` (13:51 to 14:39, 48 minutes, DRC 2,898 s of them): ``SIGNOFF PASS mwl_top: 30 passed; not applicable: frozen, antenna, faults, record``.

- slack: setup +25.2 ps at SS (``u_tracker.head[4]`` to ``u_tracker.entry[69].done``), +107.4 ps at TT, +155.6 ps at FF; hold +2.9 ps at FF in both modes (``u_intake.entry_in[8]`` to ``u_intake.entry1[8]``), +20.3 ps at SS; recovery +362.7 ps at SS (``rst_n`` into ``core_rst_n``).
- electrical: 0 pins over in both modes at every corner; worst slew ``wire14520/A`` 0.3181 ns at SS against 0.32 ns (the net that the second round left at 318.7 ps), worst capacitance 11 fF against 23.04 fF.
- clocks: port skew 32.6 ps (clk) and 57.4 ps (hclk) at SS against 62.5 and 125 ps; clock slew 49.2 ps at TT against 60 ps.
- IR drop 0.95% on VSS and 0.84% on VDD; DRC 0 markers (258 rules); LVS, equivalence, crossings, gate-level simulation, coverage, mutants (96.7% and 95.0%), levels (the partition's PASS run of ``ed18322``), goals; power 303.2 mW at TT.
- record: 14 figures written to ``runs/signoff.csv`` (cell area 7,536.6 um2, setup 25.238 ps, hold 2.934 ps).

Own checks on this build, in the project checkout at ``0c79a2b`` (the check-reset-x default of ``b9ea6c7``): ``make check-slvt BLOCK=mwl_top`` passes (1,238 of 35,690 cells, 3.47%); ``make check-channels BLOCK=mwl_top`` passes (widest plain channel 11.664 um); ``make check-floorplan-top DB=build/mwl_top/final.odb`` passes (8 top chains, 7,190 scan flops); ``make check-reset-x BLOCK=mwl_top`` passes on the RTL and the final top and partition netlists (1,543 samples, 0 unknown, 176 s); ``make check-scan BLOCK=mwl_top`` passes (72 chains, 69,166 scan flops, 232 s); ``make check-stage-wns`` against this run passes: placement +30.8, clock tree +3.2 and global route +31.1 ps against +25.2 ps, worst 22.0 ps off (limit 50). ``make handoff BLOCK=mwl_top`` (657 s) and ``make check-handoff`` (589 s): ``PASS handoff_readback 12 sessions on mwl_partition, mwl_top``, every top figure equal to this run's (runs/handoff_readback.rst).

On the data of this run and the partition's PASS run, ``make check-flat-timing`` passes (717 s): setup +2.2 ps at SS and +139.4 ps at FF in func mode, +332.3 ps at SS in shift mode, hold +20.3 ps at SS and +2.9 ps at FF in both modes, every driver annotated; the flat run finds 23.0 ps less setup than the top on the partition's views, on the input ``cpl3_valid`` into ``u_gates.cpl_valid_q[3]`` (the SDC counts input budgets from the mean clock arrival at the registers, which in the flat netlist takes in the partitions' own registers and lies 30.4 ps later: 761.2 against 730.8 ps at SS), and the same hold. ``make check-power-ratio`` passes: 0.0557 (idle 4.317 mW, full load 77.545 mW, limit 0.15). ``make check-handoff-bad`` fails as it must on the partition's set (1 unconstrained endpoint without the budget of ``wave_valid``).

``make pictures`` drew ``runs/mwl_top_layout.png`` (the README's picture) from this build's final DEF and the partition's of ``ed18322``.

Weakness left: the rounds' ``repair_design`` leaves a long net behind the largest buffer over its 288 ps target (``wire14520/A``, 166 um of wire behind a ``BUFx24``), and sign-off read it 1.9 ps inside the limit. A probe on the second round's database split each of the three such nets with a buffer halfway between driver and loads (under 110 ps on placement estimates); that step is not in this build.

Long nets split in the ECO rounds (``8ea750c``)
-----------------------------------------------

The signed-off top of ``ab5ce78`` read ``wire14520/A`` at 0.3181 ns against 0.32 ns: the second round's ``repair_design`` and size-up had left three long nets over their 288 ps target behind ``BUFx24`` drivers, the largest there is (``wire14520/A`` 318.7 ps over 166 um of wire, ``wire7860/A`` 295.1 ps, ``wire11686/A`` 294.1 ps). A probe on that round's database and extraction (outside make) put a ``BUFx12f`` halfway between each driver and its loads' centroid, and the three nets read under 110 ps on wires estimated from placement. The top's hook now does so after its lifted repair and a size-up, for every net still over the target whose driver is not a partition (``8ea750c``).

``make finish BLOCK=mwl_top`` from the same routed database in a checkout of its own (branch of ``0c79a2b`` with that commit, its own copy of the build folder; 14:52 to 16:36, 12 threads, beside CI and a partition sign-off run, so the rounds took longer):

===================  ========  ============================================================================
stage                time      result
===================  ========  ============================================================================
first ECO round      3,115 s   as in the build of ``ab5ce78`` up to the hook's repair; then 3 nets split (``net14521`` at 318.1 ps, ``net7861``, ``net11687``); 251 hold buffers; 38,876 nets routed again, clean in one attempt
second ECO round     2,758 s   extracted setup -40.4 ps, hold +0.7 ps before its repair; no partition output, no net left over 288 ps after the lifted repair (6 buffers in 6 nets), none split; setup -40.4 to +15.1 ps by one pin swap; 29 hold buffers; 38,911 nets, clean in one attempt
threshold swap       128 s     19 cells from LVT to SLVT on three paths (``u_steer.launch_done_q[3]``, ``u_tracker.entry[43].done``, ``fin_valid_q[3]``): setup -32.3 to +28.2 ps at SS, hold +1.1 ps at FF before and after
finish               155 s     flow report at SS WNS +28.2 ps, 35,669 cells, 7,535.4 um2 of cells, SLVT 3.5%
===================  ========  ============================================================================

A probe on the final database and extraction read no slew or capacitance pin over its limit, setup +28.2 ps and hold +1.1 ps in func mode, +347.1 and +8.8 ps in shift mode.

``signoff run signoff/mwl_top.toml -j 12 --release`` in that checkout (at ``b54172c``, the records of ``74feeb3`` merged in; 16:37 to 17:21, DRC 2,665 s): ``SIGNOFF PASS mwl_top: 31 passed; not applicable: frozen, antenna, faults``, with the release bars and the record check against the run of ``ab5ce78`` (16 figures within its bounds). Setup +28.2 ps at SS (``u_tracker.head[4]`` into the clock gate ``_29065_/ENA``), hold +1.1 ps at FF in both modes (the same ``u_intake`` path as before, 1.8 ps less) and +21.1 ps at SS; worst slew ``_26061_/A`` 0.2923 ns at SS against 0.32 ns (the split nets no longer lead); port skew 32.4 ps (clk) and 57.2 ps (hclk); clock slew 48.0 ps at TT; IR 0.95% VSS, 0.84% VDD; DRC 0; power 303.2 mW. The record stays that of ``ab5ce78``: a release-bar run cannot record. Own checks on this build pass (``make check-slvt``: 3.47% of 35,669 cells; ``check-channels``; ``check-floorplan-top``; ``check-reset-x`` on the final netlists, 123 s; ``check-scan``, 72 chains, 249 s), and so do ``make check-flat-timing`` (setup +3.4 ps at SS, hold +1.1 ps at FF, both modes) and ``make check-power-ratio`` (0.0557; idle 4.317 mW, full load 77.546 mW) on the data of this run and the partition's; ``make handoff`` and ``make check-handoff`` pass, every figure equal to this run's (runs/handoff_readback.rst).

Correction
----------

The views of the partition of ``ed18322`` give ``rst_n`` a ``max_transition`` of 234 ps at SS and TT (233 ps at FF). The lowest input limit, 145 ps at SS and TT and 144 ps at FF, is on ``pw_data[253]``, whose input buffer stands about 143 um from its pin. The sections above that give 145 ps for ``rst_n`` are wrong on that figure; the 15-repeater chain on the top's reset net is as reported.
