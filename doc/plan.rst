Specification
=============

The Nyssa-MWL launcher sits between the task shader and the shader arrays of one shader engine. It takes task records and their payload, steers each task to one of eight launch partitions by free payload space, expands each task's mesh grid into 32-lane waves, and releases finished tasks to the rasterizer in API order. It runs at 800 MHz (1.25 ns) at the ASAP7 SS corner (0.63 V, 100 C) and issues up to eight waves per cycle, or 6.4 G waves/s. Configuration registers are on a 32-bit AHB-Lite port on the 400 MHz fabric clock, which is asynchronous to the core clock.

Port and register behaviour is specified in Interface, and the reset rules in Resets.

Levels
------

The design has two levels. ``mwl_partition`` is hardened once and placed eight times. ``mwl_top`` holds the intake, the steering, the payload and task buses, the root clock gates, the sequence tracker and the register block, on a spine between two rows of four partitions.

=========  =============  ================  ====================================  ======
level      module         cells (estimate)  macros                                copies
=========  =============  ================  ====================================  ======
partition  mwl_partition  24,000            1 fakeram7_128x64, 4 fakeram_256x128  8
top        mwl_top        16,000            8 mwl_partition                       1
total                     208,000           40 SRAM
=========  =============  ================  ====================================  ======

``TASKS``, the number of tasks in flight in one partition, moves the size most. It sets the depth of the slot table and the top's slot credits. It is planned at 64, may be set from 32 to 64, and is chosen after the first synthesis to bring the partition nearest 24,000 cells. It is declared once in ``rtl/mwl_params.vh``, which both levels include, and no instance overrides it.

Data flow
---------

A task record carries the grid size, the draw ID and the payload size. Its payload follows in beats of 64 bytes, one 512-bit beat per granule, with the first beat marked. The top chooses a partition for each task, forwards its beats to that partition and then the record. The partition stores the beats as a chain of granules, queues the record, and expands the grid into workgroups and each workgroup into one to four waves. Each wave carries its IDs and 32 bytes of the task's payload. The shader array returns one completion per workgroup and one credit per wave. When a task's last workgroup completes, the partition frees its slot and granules and reports the finish to the top, whose tracker releases tasks in order.

Top units
---------

==============  ============================================================================================================================
unit            function
==============  ============================================================================================================================
mwl_intake      ``ti_`` registers at the west edge, record decode, granule count, illegal-size and empty-grid detection, the first-beat rule
mwl_steer       return registers, per-partition credits, partition choice, payload pacing, root-gate wake-up
mwl_spine_bus   payload and task buses, registered at the intake and again at the spine centre, one valid per partition
mwl_root_gates  eight root clock gates, each with its enable register, at the partitions' clock pins
mwl_tracker     128-entry sequence tracker and in-order release on ``rr_``
mwl_ahb_regs    AHB-Lite slave and registers, hclk domain
mwl_cfg_cdc     crossings between hclk and clk, and the core's shadow configuration
mwl_reset_sync  reset synchronizers for rst_n and hresetn
==============  ============================================================================================================================

The wrappers ``mwl_clock_gate`` (ICGx1), ``mwl_sync2`` (two plain flops), ``mwl_sram_128x64`` and ``mwl_sram_256x128`` hold every kit cell that the RTL names.

The intake holds up to two records waiting for a partition. The steering considers the oldest in the cycle after its acceptance and gives it to the eligible partition with the most free payload space, counted as free granules less 16 for each task that the partition holds and has not finished launching. A task without payload therefore still spreads over the partitions, and a partition with queued work looks fuller. Credits are taken in the choice cycle, so the next record sees them, and come back from the return registers two cycles after the partition's pulse.

Four single-port banks give a partition 64 bytes per cycle, and wave issue reads 32 bytes per cycle. A partition whose tasks hold payload can therefore take a beat only every other cycle, and the steering paces beats to it. Beats go back to back only to a partition that had all 256 granules free at the choice, since no task there can be reading its banks. Pacing costs throughput only for tasks with few waves per granule, and Interface, section Throughput, gives the bound of 16G waves per task.

The payload and task buses run once along the spine. Partitions 0, 1, 4 and 5 take them from the intake register, and a register at the spine centre takes them on to partitions 2, 3, 6 and 7. Each partition's outputs are registered once on arriving at the top, in the return registers of the steering, which sit next to the centre register within about 350 um of every partition's pins. No partition output then has to reach the east end of the spine in one cycle, and the tracker and the flag logic read the return registers.

The steering raises a partition's wake in the choice cycle, and the enable register beside its root gate takes it one cycle later, so that the long wire from the steering ends at a flop rather than at the gate. A record or first beat reaches the partition's port no earlier than two cycles after the choice cycle, and the gated clock then delivers the edge that samples it. A gate closes once the partition's busy has been 0 and nothing is chosen for it or on the way to it. All root gates are open during a core reset and until the partitions have left it.

The tracker gives each accepted record the next of 128 entries and the next 16-bit task number. An entry holds the draw ID, the partition, the error bit and the done bit, 37 flops. Finish reports from up to eight partitions set done bits in one cycle, and the head entry is released on ``rr_`` once done.

Partition units
---------------

================  =========================================================================================================================================================================
unit              function
================  =========================================================================================================================================================================
mwl_part_in       input registers for ``pw_``, ``tq_``, rst_n and the configuration
mwl_granule_list  256-entry next-granule table, free list, the open chain of arriving beats, chain splice on finish
mwl_payload       four 256x128 banks, bank arbiter, two-granule read-ahead buffer
mwl_task_queue    FIFO of records waiting for the expander in the 128x64 SRAM, one 54-bit word each ({slot, grid_z, grid_y, grid_x}), with a bypass when empty
mwl_slot_table    TASKS entries (valid, draw ID, seq, chain head and tail, granules, 12-bit reference count, all-launched), slot allocation, the launch and completion loop, finish reports
mwl_expander      grid walk, waves per workgroup, wave assembly, payload slice walk, wave credits
mwl_wave_port     ``wave_`` output registers and ``cpl_`` input registers at the outer edge
================  =========================================================================================================================================================================

Granule g is address g in all four banks, and bank b holds its bytes 16b to 16b + 15. A beat takes the head of the free list, is appended to the open chain and writes all four banks in one cycle. The record closes the chain and takes it into its slot. A read fetches a whole granule into the read-ahead buffer, which serves two waves. The arbiter gives the banks to a waiting write and a waiting read in turn, so with the top's pacing either waits at most one cycle.

When a task finishes, its chain is spliced onto the tail of the free list in one cycle, in the cycle of its fin_valid. If a beat takes the last free granule in the same cycle, the spliced chain becomes the whole free list and its head the new free head. The cycle model of the granule list in Models checks this case together with the slice walk.

Reference count and credits
---------------------------

Each slot-table entry computes its next count from its own decode of the registered launch slot and the registered completion slot. It adds and subtracts, tests the result for zero and registers it, all in one period. A workgroup is counted at its first wave, in the register that loads with the ``wave_`` output register. The count therefore takes a wave at the edge that ends its cycle on the port, which is the edge at which a completion of that cycle is registered, so a completion in cycle c is judged against first waves up to cycle c. The wave-credit count takes waves at the same edge.

A task finishes when its count reaches zero by a completion while all-launched is set. The expander does not start a workgroup while the task's count plus its own starts still in flight would pass 4,095, so the 12-bit count never wraps.

Latency
-------

The partition must give a first wave within 10 cycles of a record at ``tq_`` when it is otherwise idle and holds a wave credit.

=====  ====================================================
cycle  stage
=====  ====================================================
0      record at ``tq_``, registered
1      slot allocation, queue bypass
2      expander load
3      granule read request (4 with one cycle of bank wait)
5      read data into the read-ahead buffer
6      wave assembly
7      wave_valid at the port
=====  ====================================================

A task without payload skips the read and still leaves the wave register in cycle 7. With one cycle of bank wait the first wave is in cycle 8, which leaves two cycles spare.

Configuration crossing
----------------------

The hclk side keeps the registers, the bundle's holding registers (outside the fabric reset), the request flop and a pending flag for a bundle that is due while the handshake is busy. The clk side synchronizes the request, captures the holding registers into the shadow configuration, applies enable and raises the acknowledge. It raises the acknowledge one cycle after the capture, together with its updated idle report, and the hclk side trusts the synchronized idle only from one hclk cycle after it sees the acknowledge, because the two synchronizers can resolve a cycle apart. The rule for STATUS.idle in Interface rests on that order.

Error flags are sticky in the clk domain and cross to hclk as levels. A clear crosses by its own request and acknowledge, and the hclk side reads the flag as 0 until the clear has come back. The counters cross by a free-running snapshot, which renews the hclk copies about every 12 hclk cycles. config_error is set and kept in the hclk domain.

Floorplan
---------

The die holds two rows of four partitions with the spine between them. Partitions 0 to 3 form the north row from west to east and are placed R0. Partitions 4 to 7 form the south row and are placed MX, so each outer edge faces its shader array at the die edge and each inner edge faces the spine. Channels between partitions and at the west and east ends are at most 12 um wide.

The partition outline comes from 53% utilization of cell and macro area at the first synthesis and is fixed at RTL freeze. At the estimate it works out as follows:

===========================================================================  ==========
item                                                                         area (um2)
===========================================================================  ==========
cells, 24,000 at about 0.21 um2 (a third are SDFHx1 scan flops at 0.36 um2)  5,040
four fakeram_256x128, 16.72 by 84.0 um each                                  5,618
one fakeram7_128x64, 16.72 by 21.6 um                                        361
total                                                                        11,019
outline at 53%, 11,019 / 0.53                                                20,791
===========================================================================  ==========

The height is the 84 um banks plus an inner band for the input registers and the 21.6 um task queue macro and an outer band for the wave registers. It is made an even number of cell rows (0.54 um), so an MX copy has the same supply rail at each edge as an R0 copy. The width is a multiple of 1.728 um, the common multiple of the cell site (0.054 um) and the M5 and M7 pitches (0.048 and 0.064 um), and every partition origin sits on that grid. Both R0 and MX copies then put every M5 pin on a top-level track.

=========================================  ==================================
dimension                                  value
=========================================  ==================================
partition height, 248 x 0.54 um            133.92 um
partition width, 90 x 1.728 um             155.52 um
partition area                             20,827 um2 (52.9% at the estimate)
channel between partitions, 6 x 1.728 um   10.37 um
outer band between partition and die edge  5.40 um
spine, 222 rows                            59.94 um
die width, 4 x 155.52 + 5 x 10.37          673.9 um
die height, 2 x 133.92 + 59.94 + 2 x 5.40  338.6 um
=========================================  ==================================

All of these are estimates until the first synthesis fixes the outline by the same arithmetic.

Inside a partition the banks stand upright in two facing pairs (bank 0 MY beside bank 1 R0, bank 2 MY beside bank 3 R0), so each pair's pins face a shared channel that holds its write and read registers. The task queue macro sits at the inner edge, the wave registers along the outer edge, and the slot table and expander in the middle. Partition pins are on M5 along the two long edges, 665 on the inner edge and 365 on the outer edge. At two tracks per pin they take 64 and 35 um of the 155.52 um edge.

The spine height is set by horizontal tracks, because the top cannot route horizontally over a partition (M7 is vertical and M8 and M9 carry supply only). A 59.94 um spine has 1,248 M4 tracks (0.048 um pitch) and 936 M6 tracks (0.064 um pitch), 2,184 in all. The worst cut is just west of the centre register:

====================================================================================  =====
signals across the cut                                                                wires
====================================================================================  =====
payload bus                                                                           512
task bus                                                                              96
valids, resets and wakes of partitions 2, 3, 6 and 7                                  16
configuration                                                                         15
returns from partitions 2, 3, 6 and 7 to the steering and the flags                   60
finish reports of all eight partitions from the return registers to the tracker       64
tracker entry write and release count                                                 40
scan chains of partitions 2, 3, 6 and 7 and the top's clk chains, scan_en, test_mode  73
total                                                                                 876
====================================================================================  =====

That is 40% of the tracks, which leaves room for the M5 and M6 straps and the cells' own wiring. A 40 um spine would put the same cut at 60% before straps. The top's cells (16,000 at about 0.21 um2, some 3,400 um2) fill under a tenth of the spine, so its height is set by wires, not cells.

Along the spine from west to east lie the west pins and the intake, the AHB block and the crossings, the steering, the centre register, the root gates at each partition, and the tracker at the east end beside the ``rr_`` pins. The west pins (about 860 of them) all fall within the spine's 60 um of the west edge, since the 10 um end channels could not carry them vertically. The wave and completion pins stand over the partition pins that they serve, with a strip of rows between each partition and the die edge. The core stands 1.08 um inside the west and east die edges and one row pair (0.54 um) inside the north and south edges, so that the rails and the M5 and M6 straps end short of the pins; with the straps run out to the die edge, the first routed top had its west pins on M6 straps and its wave pins on M5 straps. Each completion port feeds the spine as well, so its port buffer is placed in that strip and drives the partition pin and a second buffer for the spine, rather than hanging the partition pin on a chain down to the spine and back.

The AHB block, the fabric reset synchronizer and the crossing registers of both clocks are fenced in the north half of the spine's west end, beside the AHB pins, hclk and hresetn. The shadow configuration, which feeds the ``cfg_`` inputs of every partition, stands with the centre register. Left free in the build of commit db89301, the hclk registers were held only by the AHB pins and by the TASKS_OUT counter in the tracker's fence, and settled 456 to 531 um from the hclk pin, with about 95 fF of wire on each AHB output. In a trial with the fence (floorplan, placement and clock tree outside make, on the present partition views and wire estimates) they lay 24 to 61 um from the pin. After the tree the AHB inputs and outputs had 1,034 and 1,040 ps of setup slack, against 635 and 506 ps for db89301 timed the same way, and every crossing kept at least 315 ps of its 1,250 ps bound. A global route of the trial had no overflow, with 271 fewer horizontal wires across the spine at x = 300 um and 269 more at x = 40 um, still below the busiest cut of about 1,540 near x = 150 um.

Clock plan
----------

clk enters on the north edge in the channel between partitions 1 and 2, at the middle of the die. A buffered trunk runs down that channel to the spine centre (about 169 um) and then along the spine as a fishbone to the farthest root gate (about 249 um), about 418 um in all. A west pin would have needed about 586 um to the root gate of partition 3. The trunk feeds the eight root gates alone: one buffer at the centre drives a branch buffer midway between the two columns on each side, and each branch buffer drives a tap at each of its columns, which clocks the north and the south root gate of that column. Every gate is therefore the same number of buffers and about the same wire from the pin.

The top's own registers, the root gates' enable registers among them, hang on a tree of their own from the same pin, which the tree builder builds without an insertion-delay target. Built that way, its free-running registers land up to 200 ps ahead of the registers behind its clock gates. Every register is therefore brought to the arrival of the latest ones (the 99th percentile) with delay buffers of about 25 ps each, placed as high in the tree as the registers below allow: ahead of a buffer or clock gate whose whole subtree is early, and on a branch of its own, with a last buffer sized for its loads, for the registers of a net whose other loads lead to later ones. A delay ahead of a leaf that also feeds a clock gate would delay the gate's registers as well, which is how an earlier build left the west payload registers 129 ps behind the mean. A register more than 40 um from its leaf buffer gets a buffer of its own beside it, and the root gates are four-times gates, since the smallest gate left a 145 ps slew at the partition's clock pin. Port budgets count from the mean clock arrival at the top's registers. The partitions' registers on port paths sit at the trunk's latency to the partition clock pin, plus the root gate, plus the partition's insertion delay, read as the mean of the minimum and maximum clock tree paths in its timing model. The register tree is delayed at its root, or the partition trunk ahead of its centre buffer, one buffer at a time, until the later of the two is reached, so that both sets of registers fall within the sign-off clocks check's window (on ASAP7, 5% of the period or 30 ps). Before the tree is built, the flow times with an estimated latency (820 ps at the top's registers, with the partitions' clock pins 290 ps ahead of them at about 530 ps) so that placement slack predicts routed slack.

Inside a partition a tree runs from its clock pin, with clock gates inferred for enabled register groups (ICGx1 with SE on the test enable). The tree builder balances the gated branches against the free ones with delay buffers at the root of the free branch, which puts the registers about 380 ps after the pin at SS and the clock gates about 90 ps ahead of them. The flow's estimate before the tree uses these figures. An ideal clock carries neither the derates nor the skew between branches, so the partition's placement also gives the clock 20 ps of source latency late and 20 ps early, which puts launch 20 ps later and capture 20 ps earlier. Registers behind gates whose branches part near the pin share little of their clock paths (about 230 ps of each is uncommon), and in the partition of the make signoff run at commit a77f7bb such a path lost 42.7 ps to the tree that placement had not seen.

The SRAM Liberty asks 50 ps of hold on every input at every corner, which a register beside the pin misses at FF. The SRAM clock pins are therefore taken off the net before the tree is built, and each SRAM then gets a clock buffer of its own beside its pin, fed from the buffer of the free-running tree within reach whose output lands nearest 110 ps ahead of the registers' mean at SS (about 65 ps at FF). A gated branch never feeds an SRAM. Hanging the pins on a net of the tree instead left them behind their registers, because of the wire from the tree's net to the pin, and took 8,590 hold buffers. The scan chains are stitched again after the tree, a leaf net at a time, so that hold repair sees only the hops between leaves.

hclk enters on the west edge and has a small tree for the AHB block and the crossing registers, which are fenced beside its pin (see Floorplan). A root buffer eight rows inside the pin drives the tree's root, which the tree builder puts at the centre of its sinks, about 39 um away in the trial, so the port drives 1.6 fF and the root's input reads 22 ps at SS on placement estimates. With the sinks 480 um east, as in the build of commit db89301, the port drove that wire to the root itself with 107.6 fF against its 92.16 fF limit, and the root buffer saw a 1.67 ns slew at SS.

With no task queued all root gates are closed and the top's own register groups are gated. What remains is the trunk to the root gates, the hclk tree, the return registers, the completion samplers and leakage.

Scan
----

Every flop is a scan flop (SDFH, whose QN output inverts the chain), except the reset synchronizers, which keep their asynchronous reset and are listed. Chains are stitched by placement, one clock domain each, and none ends on a synchronizer's first stage. scan_out is gated by test_mode, so it is constant in functional mode, and clock gates are open while test_mode or scan_en is 1.

The chain counts balance the chain lengths, since the longest chain sets the shift time:

=========  ====================================================================================================  =================  ===============
level      flops (estimate)                                                                                      chains             flops per chain
=========  ====================================================================================================  =================  ===============
partition  8,000 (a third of 24,000 cells)                                                                       8                  about 1,000
top, clk   about 6,700 (tracker 4,736, bus and return registers 1,490, steering, counters and shadow about 470)  7 (bits 64 to 70)  about 960
top, hclk  about 250                                                                                             1 (bit 71)         about 250
=========  ====================================================================================================  =================  ===============

At 100 MHz a load of 1,000 flops takes 10 us. The top passes the 64 partition chains to its own pins.

Timing budgets
--------------

The core clock is 1.25 ns and hclk 2.5 ns, with 40 ps of setup and 8 ps of hold uncertainty in both modes. Derates are 5% early and late on cells and nets, and 10% on the SRAM instances, whose Liberty is typical only. Figures that rest on that model are estimates. Shift mode runs both clocks at 10 ns with 2.5 ns port delays.

The top's port budgets follow from the external delays:

===============================================  ==================  ==========================
path                                             external delay      budget inside
===============================================  ==================  ==========================
``ti_`` input to its first register              500 ps              1250 - 500 - 40 = 710 ps
ti_task_ready, ti_pay_ready from their flops     500 ps              710 ps
rr_valid, rr_data from their flops, rr_ready in  560 ps              1250 - 560 - 40 = 650 ps
wave output, partition register to top pin       680 ps              1250 - 680 - 40 = 530 ps
cpl input to its first register                  625 ps              1250 - 625 - 40 = 585 ps
AHB input or output                              1,250 ps on 2.5 ns  2500 - 1250 - 40 = 1210 ps
===============================================  ==================  ==========================

The partition's own budgets split each path that crosses its boundary between the two levels. The partition's share is 1250 - delay - 40 ps.

==============================================  ====================================  =============================  ================================================================================================================
partition ports                                 delay in the partition's constraints  partition's share              top's share
==============================================  ====================================  =============================  ================================================================================================================
``pw_``, ``tq_``, ``cfg_``, rst_n inputs        750 ps                                460 ps, pin to input register  750 ps for the spine register's clock-to-output and up to about 330 um of buffered wire
``fin_``, launch_done, busy, cpl_error outputs  750 ps                                460 ps, register to pin        750 ps for up to about 350 um to the return register
``wave_`` outputs                               800 ps                                410 ps, register to pin        120 ps of the top's 530 ps, for the run to the die pin with its 10 fF load and up to 62 ps of port-register skew
``cpl_`` inputs                                 745 ps                                465 ps, pin to input register  120 ps of the top's 585 ps, as above
==============================================  ====================================  =============================  ================================================================================================================

The longest spine paths are from the intake register to the far pins of partition 1 (about 322 um) and from the centre register to the far pins of partition 3 (about 327 um). Each gets one period, 1210 ps, split as 750 ps at the top and 460 ps in the partition. At the top, the partition is timed by its Liberty model, so these paths are checked whole only by flat timing across the hierarchy.

Loops to watch are the steering choice with its credit update, the reference count, the payload bus fanout, the root-gate enables and the tracker's done updates.

Vt
--

LVT is used for flops, clock buffers and most logic. SLVT is kept to at most 25% of the cells at each level, enforced by the cap in the technology set-up, and is meant for the loops listed above.

Power and IR drop
-----------------

Idle standard-cell power must be at most 15% of full load. Idle means clocks running, configuration loaded and no task queued, with activity from the testbench's idle run, and full load uses the workload run, both on the flat netlist. The estimate before any run is 7 to 12%, the thinnest margin of the plan.

Static IR drop is at most 3% per rail and is shared between the levels, since their drops add. A partition may lose 1.0% (6.3 mV at 0.63 V) from its M6 supply pins to its cells, and the top 2.0% (12.6 mV) from the bumps to the partitions' M6 pins. The partition takes the smaller share because its M6 supply pins cover its whole area, so its current only passes down the stack, while the top carries the current of all eight partitions from the bumps through M9, M8 and M7. IR analysis adds 4.0 mW for each 256x128 macro and 1.5 mW for each 128x64 macro, 17.5 mW per partition and 140 mW for the die.

Partitions use M1 to M6 for signals and supply, with supply pins on M6. The top uses M1 to M7 for signals and M8 and M9 for supply only. Its grid has rails and M5 and M6 straps in the spine and channels, M7 straps over the die joined to the partitions' M6 pins, and an M8 and M9 mesh fed by flip-chip bumps on a 50 um pitch for each rail, about 13 by 6 bumps per rail over the die.

Sign-off
--------

==============  =================================================================================================
name            value
==============  =================================================================================================
levels          mwl_partition, mwl_top
modes           func (scan_en = 0, test_mode = 0), shift (scan_en = 1, test_mode = 1)
clocks          clk, hclk
bench figures   waves_per_kcycle (top, at least 7,990), first_wave_cycles (partition, at most 10)
stage WNS       partition WNS after placement, clock tree and global route, each within 50 ps of signed-off WNS
RC correlation  per-layer resistance and capacitance before routing within 10% of OpenRCX on the routed partition
==============  =================================================================================================

