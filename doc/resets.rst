Resets
======

The launcher has two resets. ``rst_n`` resets the core, which is everything on ``clk``, and ``hresetn`` resets the fabric side, which is the AHB-Lite slave and the hclk half of each crossing. Each is asserted asynchronously at its synchronizer in ``mwl_reset_sync`` and released through two flops on its own clock. ``rst_n`` may be released at any time. ``hresetn`` must be released synchronously to hclk, as AMBA AHB-Lite requires, because the flops that capture an address phase also sample it on hclk. Every other flop uses a synchronous reset from the synchronized signal, since no ASAP7 scan flop has an asynchronous one. The top drives the ``rst_n`` of each partition from its own register on the spine. The task shader output, the shader arrays and the rasterizer are reset with ``rst_n``.

Release timing
--------------

For the core reset, edge 0 is the first rising clk edge at which ``rst_n`` is sampled 1. The synchronizer releases after edge 1 and the top's logic runs from edge 2. The partitions' ``rst_n`` registers on the spine take 1 at edge 2 and the partitions' own input registers at edge 3, so the partitions run from edge 4. The core has left reset at edge 4, and cycle 4, which ends at that edge, is the first cycle in which every clk port works.

For the fabric reset, edge 0 is the first rising hclk edge at which ``hresetn`` is sampled 1. The synchronizer releases after edge 1, and the registers run from edge 2. An address phase at edge 0 or edge 1 is captured by flops outside the fabric reset and held with ``ahb_hreadyout`` at 0 until edge 2. It then completes as would a transfer whose address phase is at edge 2, so a read at edge 0 has four data-phase cycles and a read at edge 1 three.

Core reset alone
----------------

A core reset drops every task in flight. The intake, steering credits, tracker, partitions and wave credits return to their empty state, TASKS_IN, TASKS_OUT, STATUS.size_error and STATUS.completion_error are cleared, and task numbers start again at 0. The core's applied enable falls to 0 and its shadow configuration is marked as not received.

The AHB port keeps working and STATUS.core_in_reset reads 1. A core in reset counts as idle, so configuration writes are taken under the usual rules and reach the core after its reset. No bundle handshake completes during the reset, however. If the reset begins with CTRL.enable at 1, STATUS.idle stays 0, also after a write of CTRL.enable = 0 in the reset, and writes to PART_MASK, WG_SIZE and WAVE_CREDITS get ERROR until a bundle with enable 0 sent after the reset has been acknowledged. When STATUS.core_in_reset falls the hclk side sends the current configuration, and ``ti_task_ready`` stays 0 until that bundle has arrived. A completion for a slot of a dropped task, arriving after the reset, is dropped and flagged. Beats of a task cut by the reset are dropped by the intake until it sees ``ti_pay_first``.

Fabric reset alone
------------------

A fabric reset returns CTRL, PART_MASK, WG_SIZE and WAVE_CREDITS to their reset values and clears STATUS.config_error. The hclk side of each handshake returns to idle, while the holding registers of the configuration bundle keep their value. STATUS.idle reads 0 until the reset bundle has been acknowledged and the core reports idle.

The reset bundle carries enable 0. The core applies it, takes no new record and finishes the tasks in flight with the configuration it holds, releasing them on ``rr_*`` as usual. Once it is idle, the hclk side sends the bundle again and the core loads the reset values. The clk-domain flags and counts are not touched. The flags read as before, and TASKS_IN and TASKS_OUT read 0 until the first snapshot after the reset. A clear of a STATUS flag that was in transit may or may not take effect.

Both resets
-----------

With both resets asserted, both sides return to reset regardless of their order or overlap. The reset bundle is taken once both have left reset, and the core then waits with enable 0 for a write of CTRL.

Ports during and after each reset
---------------------------------

From the first clk edge at which ``rst_n`` is 0, no clk port takes a transfer. A record or beat on ``ti_*`` at that edge is lost on both sides, because the task shader is in reset as well. The wave valids can stay 1 for up to two more cycles, while the reset reaches the partitions through their two registers, and the shader arrays, being in reset, ignore those waves.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - port
     - during rst_n
     - after rst_n
     - during hresetn
     - after hresetn
   * - ``ti_task_ready``
     - 0 from the next cycle
     - 0 until a bundle with enable 1 has arrived
     - unchanged
     - 0 once the reset bundle is applied, until the core applies an enable of 1 under the rule in Interface, Configuration transfer
   * - ``ti_pay_ready``
     - 0 from the next cycle
     - 0 until a record with payload has been accepted
     - unchanged, payload of accepted records is still taken
     - unchanged
   * - ``rr_valid``
     - 0 from the next cycle
     - 0 until a task is done
     - unchanged
     - unchanged
   * - ``wave{k}_valid``
     - 0 from the third cycle
     - 0 until a task reaches partition k
     - unchanged
     - unchanged
   * - ``cpl{k}_*``
     - ignored, not flagged
     - ignored up to cycle 3, taken or flagged from cycle 4
     - unchanged
     - unchanged
   * - ``ahb_*``
     - unchanged
     - unchanged
     - nothing taken, ``ahb_hreadyout`` 1
     - address phases from edge 0 taken, with wait states up to edge 2

Minimum lengths
---------------

``rst_n`` must be low for at least 16 clk cycles (20 ns) and ``hresetn`` for at least 8 hclk cycles (20 ns). A partition tested alone needs its ``rst_n`` low for at least 4 clk cycles, which is twice the two edges that its input register and its reset edge take. Inside the top it is held for the whole core reset and two cycles beyond.

The core reset must reach every flop of the partitions, must be seen by the hclk side, and must bring the three crossings that it shares with hclk (configuration bundle, counter snapshot and flag clear) to a state from which the first capture after the reset reads settled holding registers. A crossing passes through ``mwl_sync2`` with two stages and up to one cycle of phase, which is 3 cycles of the receiving clock. One hclk cycle is two clk cycles.

=============================================================================================================  ==========
core reset path                                                                                                clk cycles
=============================================================================================================  ==========
root gates open and the partitions' rst_n registers on the spine take 0                                        1
partition input register for rst_n                                                                             1
reset edge inside the partitions                                                                               1
partition reset, total                                                                                         3
core_in_reset stable for two hclk periods after its flop                                                       5
clk-side acknowledges take their reset value (the bundle's and the snapshot's are held at 1)                   1
acknowledge level reaches the hclk side (3 hclk)                                                               6
hclk side finds the handshake idle, drops or raises its request and may reload the holding registers (1 hclk)  2
the new request level reaches the clk side's synchronizer                                                      3
crossings, total                                                                                               12
=============================================================================================================  ==========

The acknowledges of the bundle and the snapshot are held at 1 through a core reset, so that a request raised before or during the reset is answered without being taken. Only the bundle sent when core_in_reset falls reaches the core, and no snapshot is taken in the reset. The crossings set the length at 12 clk cycles. The minimum of 16 leaves 4 cycles of margin and gives the same 20 ns as the fabric reset. The two cycles that the synchronizer adds on release are not counted.

The fabric reset must bring the same three crossings back to idle from the hclk side.

============================================  ===========
fabric reset path                             hclk cycles
============================================  ===========
hclk-side request flops reset                 1
falling request reaches the clk side (3 clk)  1.5
clk side drops its acknowledge (1 clk)        0.5
falling acknowledge reaches the hclk side     3
hclk side finds the handshake idle            1
total                                         7
============================================  ===========

The minimum of 8 hclk cycles leaves one cycle of margin. The synchronizers on the hclk side have no reset and are refilled within 2 hclk cycles, which the same length covers.

Design rules
------------

These rules keep the resets sound and are easy to break by accident:

- The enable of every inferred clock gate includes the reset, so each gated register group sees the reset edge.
- The root gates are open from the first edge of the core reset until the partitions have left it at edge 4. A gate that closed earlier would leave its partition's reset register at 0 until the gate opened again.
- The top's own sampling of ``cpl{k}_valid`` and ``cpl{k}_credit`` ignores them up to cycle 3, as the partitions do, so a completion in those cycles is neither taken nor flagged.
- The holding registers of the configuration bundle and the flops that capture an address phase after ``hresetn`` rises are outside the fabric reset.
- ``mwl_sync2`` has no reset. Both resets outlast its two stages, so it holds a true value when the logic behind it leaves reset.
- SRAM contents are not reset. Every read is guarded by state that is reset (slot valid bits, queue pointers, the granule chains), so no word is read before it has been written.
- The reset synchronizers are the only flops with an asynchronous reset. They are left out of the scan chains and listed.

Verification
------------

The top testbench applies each reset at exactly its minimum length, alone and together, from a random start state, in mid-traffic and in every cycle of a transfer between the clocks. After each reset it makes an access in the first cycle in which the port works, which is cycle 4 for the core and edge 0 for the fabric. The partition testbench resets the partition in mid-traffic at its own minimum length.

