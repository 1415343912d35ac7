Interface
=========

The launcher ``mwl_top`` takes task records and their payload from the task shader, hands each task to one of eight copies of ``mwl_partition`` and sends 32-lane waves from each partition to its shader array. Finished tasks are released to the rasterizer in the order in which they were accepted. Configuration and status registers are on a 32-bit AHB-Lite port clocked by ``hclk``. Every other port is on the core clock ``clk``.

Conventions
-----------

Resets are active low and every other signal is active high. On a valid and ready pair a transfer takes place at a rising clock edge at which both are 1. Every output of the partition, and ``ti_task_ready``, ``ti_pay_ready``, ``rr_valid``, ``rr_data`` and the wave outputs of the top, comes straight from a flop. No output of either level depends combinationally on an input. A source may lower valid without a transfer, because the launcher never relies on valid being held.

Cycles are counted on ``clk``. A port value "in cycle c" is the value sampled at the rising edge that ends cycle c, and the earliest output that can answer it is in cycle c + 1.

``TASKS`` is the number of task slots in a partition. It is 32 in this release and may be set from 32 to 64. Slot ports are 6 bits wide whatever its value, and only slots 0 to TASKS - 1 exist.

What each port does during and after a reset is given in Resets.

Top ports
---------

In the names below k runs from 0 to 7 and names partition k.

======================  ===  =====  =====  =========================================
port                    dir  width  clock  function
======================  ===  =====  =====  =========================================
``clk``                 in   1             core clock, 1.25 ns
``rst_n``               in   1      clk    core reset
``hclk``                in   1             fabric clock, 2.5 ns, asynchronous to clk
``hresetn``             in   1      hclk   fabric reset
``ti_task_valid``       in   1      clk    task record valid
``ti_task_data``        in   96     clk    task record
``ti_task_ready``       out  1      clk    task record ready
``ti_pay_valid``        in   1      clk    payload beat valid
``ti_pay_first``        in   1      clk    marks beat 0 of a task
``ti_pay_data``         in   512    clk    payload beat of 64 bytes
``ti_pay_ready``        out  1      clk    payload beat ready
``rr_valid``            out  1      clk    release valid
``rr_data``             out  52     clk    release record
``rr_ready``            in   1      clk    release ready
``wave{k}_valid``       out  1      clk    wave valid
``wave{k}_slot``        out  6      clk    task slot in partition k
``wave{k}_wg_x``        out  16     clk    workgroup ID, x
``wave{k}_wg_y``        out  16     clk    workgroup ID, y
``wave{k}_wg_z``        out  16     clk    workgroup ID, z
``wave{k}_local_base``  out  7      clk    local invocation index of lane 0
``wave{k}_lanes``       out  6      clk    active lanes, 1 to 32
``wave{k}_last``        out  1      clk    last wave of its workgroup
``wave{k}_draw_id``     out  32     clk    draw ID
``wave{k}_payload``     out  256    clk    32 bytes of task payload
``cpl{k}_valid``        in   1      clk    one workgroup completed
``cpl{k}_slot``         in   6      clk    slot of the completed workgroup
``cpl{k}_credit``       in   1      clk    one wave credit returned
``ahb_hsel``            in   1      hclk   slave select
``ahb_haddr``           in   12     hclk   byte address
``ahb_htrans``          in   2      hclk   transfer type
``ahb_hwrite``          in   1      hclk   write
``ahb_hsize``           in   3      hclk   transfer size
``ahb_hburst``          in   3      hclk   burst type, ignored
``ahb_hprot``           in   4      hclk   protection, ignored
``ahb_hwdata``          in   32     hclk   write data
``ahb_hready``          in   1      hclk   previous transfer done
``ahb_hreadyout``       out  1      hclk   this slave's ready
``ahb_hresp``           out  1      hclk   response, 1 for ERROR
``ahb_hrdata``          out  32     hclk   read data
``scan_en``             in   1             scan shift enable
``test_mode``           in   1             test mode
``scan_in``             in   72            scan chain inputs
``scan_out``            out  72            scan chain outputs
======================  ===  =====  =====  =========================================

Partition ports
---------------

The inner edge faces the spine and the outer edge faces the shader array.

====================  ===  ======  =====  =========================================================
port                  dir  width   edge   function
====================  ===  ======  =====  =========================================================
``clk``               in   1       inner  core clock, gated at the top by the partition's root gate
``rst_n``             in   1       inner  synchronous reset from the top
``pw_valid``          in   1       inner  payload beat valid
``pw_data``           in   512     inner  payload beat
``tq_valid``          in   1       inner  task record valid
``tq_data``           in   96      inner  task record
``fin_valid``         out  1       inner  a task finished
``fin_seq``           out  7       inner  tracker entry of the finished task
``fin_granules``      out  9       inner  granules freed by it
``launch_done``       out  1       inner  a task's last workgroup started
``busy``              out  1       inner  the partition holds work
``cpl_error``         out  1       inner  a completion or credit was dropped
``cfg_wg_waves``      in   3       inner  waves per workgroup, 1 to 4
``cfg_last_lanes``    in   6       inner  lanes in the last wave of a workgroup, 1 to 32
``cfg_wave_credits``  in   6       inner  wave credits, 1 to 63
``wave_*``            out  as top  outer  the fields of ``wave{k}_*``
``cpl_valid``         in   1       outer  one workgroup completed
``cpl_slot``          in   6       outer  slot of the completed workgroup
``cpl_credit``        in   1       outer  one wave credit returned
``scan_en``           in   1       inner  scan shift enable
``test_mode``         in   1       inner  test mode
``scan_in``           in   8       inner  scan chain inputs
``scan_out``          out  8       inner  scan chain outputs
====================  ===  ======  =====  =========================================================

At the top, ``wave{k}_*`` and ``cpl{k}_*`` connect straight to the ports of partition k.

Field packing
-------------

================  =====  ===================================================
record            bits   field
================  =====  ===================================================
``ti_task_data``  15:0   grid_x
``ti_task_data``  31:16  grid_y
``ti_task_data``  47:32  grid_z
``ti_task_data``  79:48  draw_id
``ti_task_data``  95:80  payload_bytes, 0 to 16,384 for a legal task
``tq_data``       8:0    granules G, 0 to 256
``tq_data``       15:9   seq, the task's tracker entry
``tq_data``       47:16  draw_id
``tq_data``       63:48  grid_z
``tq_data``       79:64  grid_y
``tq_data``       95:80  grid_x
``rr_data``       31:0   draw_id
``rr_data``       47:32  task number
``rr_data``       50:48  partition, 0 for a task that was not steered
``rr_data``       51     error, 1 for a task with payload_bytes above 16,384
================  =====  ===================================================

A task with payload_bytes B has G = ceil(B / 64) granules of 64 bytes, each carried by one 512-bit beat. Byte i of a beat is ``data[8i+7:8i]``. The task number is the 16-bit count of records accepted since the core reset ended, starting at 0 and wrapping.

Task intake
-----------

A task is a record on ``ti_task_*`` followed by its G beats on ``ti_pay_*``. ``ti_pay_ready`` is 0 while no payload is due, so beats wait until their record has been accepted and given a partition. The next record is accepted only after the last beat of the one before it.

The first beat accepted after a record with ``ti_pay_first`` set is beat 0 of that task. Beats accepted before it are dropped and not counted. From beat 0 on ``ti_pay_first`` is ignored, and the next G - 1 beats complete the task. After a core reset has cut a stream, the intake therefore picks up again at the next task. Bytes of the last beat beyond B are stored and carried like the others.

A record with a zero grid dimension, or with payload_bytes above 16,384, is not steered. Its beats are never held. They are accepted from the cycle after the record and dropped under the same counting rule, even while an older record waits for a partition. Its tracker entry is done at once. A size above 16,384 also sets the release error bit and STATUS.size_error. A zero grid with a legal size is released with error 0.

``ti_task_ready`` is 1 in cycle t unless one of the following holds after the edge that ends cycle t - 1:

- the core is in reset, or has received no configuration bundle since its reset ended
- the enable that the core has applied is 0
- all 128 tracker entries are in use (an entry is taken when its record is accepted and is in use until the end of the cycle after its release on ``rr_*``)
- payload of an accepted record is still due or is held for its choice
- two accepted records are waiting for a partition

Records without payload can thus be accepted in consecutive cycles while each is steered in the cycle after its acceptance.

Steering
--------

Records are steered in the order of acceptance, one per cycle at most. A record is first considered in the cycle after its acceptance. A record that is not steered leaves in that cycle. Any other record waits until some partition is eligible and is given, in that cycle (its choice cycle), to exactly one partition.

In choice cycle t, partition k is eligible when bit k of the applied PART_MASK is 1, free_slots(k) is at least 1, free_granules(k) is at least the record's G, and k was not chosen in cycle t - 1. The credits count every choice made before cycle t and every pulse at partition k's own ports in cycles up to t - 2:

================  =========================================================================
credit            value in choice cycle t
================  =========================================================================
free_slots(k)     TASKS - records chosen for k + fin_valid pulses of k
free_granules(k)  256 - granules of the records chosen for k + fin_granules of those pulses
pending(k)        records chosen for k - launch_done pulses of k
score(k)          free_granules(k) - 16 times pending(k), signed
================  =========================================================================

The eligible partition with the highest score is chosen, and a tie goes to the lower index. A core reset sets every free_slots(k) to TASKS, every free_granules(k) to 256 and every pending(k) to 0.

Payload pacing
--------------

A task is unpaced when free_granules of its partition was 256 in its choice cycle, and paced otherwise. One beat can be accepted before the choice, from the cycle after the record's acceptance, and is held at the intake until the choice cycle, with ``ti_pay_ready`` at 0 meanwhile. The other beats are accepted from the choice cycle on. ``ti_pay_ready`` is 0 in cycle t when no payload is due after the edge that ends cycle t - 1, when a beat is held for its choice, and, for a paced task, when one of its beats was forwarded to the partition in cycle t - 1. Paced beats are therefore accepted at least two cycles apart. Beats that are dropped are not paced.

A beat is forwarded in the cycle in which it is accepted, or in the choice cycle if it was held. It is on ``pw_*`` of partitions 0, 1, 4 and 5 one cycle later and of partitions 2, 3, 6 and 7 two cycles later. The record is on ``tq_*`` in the cycle after its last beat there. A record without payload is on ``tq_*`` two cycles after its choice cycle at partitions 0, 1, 4 and 5 and three cycles after it at the others.

Throughput
----------

When every record is steered in the cycle after its acceptance and ``ti_pay_valid`` is held high, the intake spends one cycle on a task without payload, G + 1 cycles on an unpaced task and 2G cycles on a paced task (the record and the beats, the first beat in the choice cycle). Each partition issues at most one wave per cycle. A stream of paced tasks of W waves and G beats each therefore gives at most min(8, W / 2G) waves per cycle, and eight waves per cycle needs W of at least 16G. Tasks of 1 KB (G = 16) need at least 256 waves each.

The sustained rate is the number of waves issued by all eight partitions per 1,000 cycles over a steady window of at least 4,096 cycles. The top testbench prints it as ``FIGURE waves_per_kcycle N`` and it must be at least 7,990 for a workload inside the bound above.

Waves
-----

Each partition drives its own wave port and issues at most one wave per cycle. There is no ready, so the shader array must take every wave. In every cycle, the waves issued in that cycle and before, less the credits accepted in earlier cycles, never exceed ``cfg_wave_credits`` (WAVE_CREDITS at the top).

A workgroup has n invocations, the product of x, y and z in WG_SIZE. It is issued as ``cfg_wg_waves`` = ceil(n / 32) waves, with ``cfg_last_lanes`` = n - 32(cfg_wg_waves - 1) lanes in the last one. Wave w of workgroup (i, j, l) of a task, which is wave number m of the task counted from 0 over all its workgroups, carries these fields:

================  =====================================================
field             value
================  =====================================================
slot              the task's slot
wg_x, wg_y, wg_z  i, j, l
local_base        32w
lanes             32, or cfg_last_lanes when w = cfg_wg_waves - 1
last              1 when w = cfg_wg_waves - 1
draw_id           the task's draw_id
payload           slice m mod 2G of the task's payload, or 0 when G = 0
================  =====================================================

Slice 2j is bytes 0 to 31 of beat j (``pw_data[255:0]``) and slice 2j + 1 is bytes 32 to 63 (``pw_data[511:256]``). Byte i of a slice is ``payload[8i+7:8i]``. Lane n of a wave has local invocation index local_base + n. Workgroups are walked with x fastest, then y, then z, and the waves of one workgroup are issued in order before the next workgroup starts. A partition expands its tasks one at a time in the order in which their records arrived, so the waves of two tasks never interleave on one port. The fields are undefined while ``wave_valid`` is 0.

As an example, with WG_SIZE 48 x 1 x 1 (two waves, 16 lanes in the last), a task with grid (3, 1, 1) and 100 bytes of payload (G = 2) gives six waves:

=  ====  ==========  =====  ====  ======================
m  wg_x  local_base  lanes  last  payload
=  ====  ==========  =====  ====  ======================
0  0     0           32     0     beat 0, bytes 0 to 31
1  0     32          16     1     beat 0, bytes 32 to 63
2  1     0           32     0     beat 1, bytes 0 to 31
3  1     32          16     1     beat 1, bytes 32 to 63
4  2     0           32     0     beat 0, bytes 0 to 31
5  2     32          16     1     beat 0, bytes 32 to 63
=  ====  ==========  =====  ====  ======================

Completions and credits
-----------------------

The shader array returns one completion (``cpl_valid`` with ``cpl_slot``) for every completed workgroup and one ``cpl_credit`` for every wave it has taken. The two are independent and may come in the same cycle.

A completion in cycle c for slot s is accepted when the workgroups of the task in slot s whose first wave was on the wave port in cycle c or earlier outnumber the completions already accepted for that task. A credit in cycle c is accepted when the waves issued in cycle c or earlier outnumber the credits already accepted. Any other completion or credit is dropped and raises ``cpl_error`` in cycle c + 2 and, at the top, STATUS.completion_error. This covers a slot that holds no task, a slot number at or above TASKS, a completion to a slot whose outstanding count is 0, and every completion or credit that reaches a partition while its root gate is closed. The top samples ``cpl{k}_valid`` and ``cpl{k}_credit`` in flops of its own and, while the core is out of reset, flags exactly those that partition k does not sample.

At most 4,095 workgroups of one task are outstanding (started and not yet accepted as complete). A workgroup is started by its first wave. The partition does not start another workgroup while the task is at that number, and goes on after the next accepted completion for it.

A task finishes with the completion that brings its outstanding count to 0 once its last workgroup has started. For a completion in cycle c that finishes a task, ``fin_valid`` is 1 in cycle c + 2 with the task's seq and G. ``launch_done`` is 1 in the cycle in which the first wave of the task's last workgroup is on the wave port.

Release
-------

Tasks are released on ``rr_*`` one per cycle at most, in the order in which their records were accepted, each once its tracker entry is done. An entry is done when its partition's ``fin_valid`` is seen, or at acceptance for a task that is not steered. ``rr_valid`` rises no later than the later of 8 cycles after the entry is done and the cycle after the previous release. Once raised, ``rr_valid`` stays 1 and ``rr_data`` stays unchanged until the transfer, except in a core reset. ``rr_ready`` may stay 0 for any time.

Partition input rules
---------------------

The partition has no ready. The top keeps it within the rules below, and its behaviour outside them is undefined:

- A record is sent only while the partition holds fewer than TASKS tasks. A task is held from its record's arrival to its ``fin_valid``.
- A beat is sent only while one of the 256 granules is free. A granule is held from its beat's arrival to its task's ``fin_valid``.
- All beats of a task arrive before its record, and their number is the record's granules field. The record arrives no earlier than the cycle after the last beat, and beats of the next task no earlier than the cycle after the record.
- Records are at least two cycles apart.
- Beats are at least two cycles apart, except while no other task in the partition holds a granule.
- Grid dimensions are never 0.
- The ``cfg_*`` inputs hold the legal values listed under Partition ports, and change only while ``busy`` is 0 and at least two cycles before the next beat or record.

Partition outputs
-----------------

A record that arrives in cycle c takes the lowest slot that is free in cycle c + 1. A slot is free in cycle u if no record has taken it since reset, or if the ``fin_valid`` of its last task was in cycle u or earlier. A finishing task's granules return to the free list in the cycle of its ``fin_valid``, and a beat in cycle c takes a granule in cycle c + 1.

A record that arrives in cycle c, at a partition with no other record queued or expanding and with a wave credit, gives its first wave no later than cycle c + 10. The partition testbench prints the largest such delay over the tasks that found the partition idle as ``FIGURE first_wave_cycles N``.

``fin_valid``, ``launch_done`` and ``cpl_error`` are one-cycle pulses, and each may be 1 in consecutive cycles for separate events. At most one task finishes per cycle.

``busy`` tells the top when the root gate may close. The partition holds work in cycle u when a beat or record has arrived in cycle u or earlier for a task whose ``fin_valid`` came after u, or when more waves were issued than credits accepted up to cycle u. ``busy`` is 1 in cycle t when the partition held work in cycle t - 2, or drives ``fin_valid``, ``launch_done``, ``cpl_error`` or ``wave_valid`` in cycle t. It is 0 in cycle t when the partition held no work in cycles t - 3 to t and drives none of these. In the remaining cycles either value is allowed.

Registers
---------

The registers are 32 bits wide at word offsets from the slave's base. Unlisted bits read 0 and ignore writes. Offsets 0x020 to 0xFFC are unmapped.

======  ============  =======  ==========  ===================================================================================
offset  name          access   reset       fields
======  ============  =======  ==========  ===================================================================================
0x000   CTRL          RW       0x00000000  enable [0]
0x004   PART_MASK     RW       0x000000FF  partitions enabled [7:0]
0x008   WG_SIZE       RW       0x00010120  x [7:0], y [15:8], z [23:16]
0x00C   WAVE_CREDITS  RW       0x00000010  credits [5:0]
0x010   STATUS        RO, W1C  see below   idle [0], core_in_reset [1], size_error [2], completion_error [3], config_error [4]
0x014   TASKS_IN      RO       0x00000000  records accepted [31:0]
0x018   TASKS_OUT     RO       0x00000000  tasks released [31:0]
0x01C   ID            RO       0x4D574C01  constant
======  ============  =======  ==========  ===================================================================================

CTRL, PART_MASK, WG_SIZE, WAVE_CREDITS and STATUS.config_error are reset by ``hresetn``. STATUS.size_error, STATUS.completion_error, TASKS_IN and TASKS_OUT are kept in the clk domain and reset by ``rst_n``. The reset value of WG_SIZE is 32 x 1 x 1.

===  ================  =========================================================================================
bit  STATUS field      set when
===  ================  =========================================================================================
0    idle              the core has applied enable 0 and holds no task, under the rule in Configuration transfer
1    core_in_reset     the core is in reset, synchronized to hclk
2    size_error        a record with payload_bytes above 16,384 is accepted
3    completion_error  a completion or credit is dropped by a partition or at a closed root gate
4    config_error      a write is refused
===  ================  =========================================================================================

Bits 2 to 4 are sticky and cleared by writing 1. The core holds no task when the intake holds no record, no payload is due, every tracker entry is free and every partition's ``busy`` is 0. A core in reset counts as idle.

AHB-Lite transfers
------------------

A transfer is taken at an hclk edge with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` all 1. IDLE and BUSY transfers get OKAY without wait states and have no effect. SEQ is handled as NONSEQ, so bursts work as single transfers, and ``ahb_hburst`` and ``ahb_hprot`` are ignored.

======================================================================  ==========================
transfer                                                                response
======================================================================  ==========================
word read of a mapped register                                          one wait state, then OKAY
word write that is taken                                                two wait states, then OKAY
word write that is refused                                              two wait states, then ERROR
``ahb_hsize`` other than 2 (32 bits), read or write                     one wait state, then ERROR
unmapped address, or ``ahb_haddr[1:0]`` other than 0, read or write     one wait state, then ERROR
======================================================================  ==========================

ERROR takes two cycles, the first with ``ahb_hreadyout`` 0 and the second with ``ahb_hreadyout`` 1, both with ``ahb_hresp`` 1. The first wait state decodes the address phase, and a write has a second one in which its value is checked. A refused write, a narrow transfer and an unmapped address change no register. Every write that gets ERROR sets STATUS.config_error, which reads 1 from the next transfer on, and no read sets it. Reads of mapped registers are never refused.

=======================  ============================================================================
register                 a word write is taken when
=======================  ============================================================================
CTRL                     always, except one that sets enable while PART_MASK is 0
PART_MASK                CTRL.enable is 0 and STATUS.idle is 1
WG_SIZE                  CTRL.enable is 0, STATUS.idle is 1 and the product of x, y and z is 1 to 128
WAVE_CREDITS             CTRL.enable is 0, STATUS.idle is 1 and the value is 1 to 63
STATUS                   always, and 1 in bits 2 to 4 clears those flags
TASKS_IN, TASKS_OUT, ID  never
=======================  ============================================================================

The conditions are evaluated in the second wait state of the write. Because an illegal WG_SIZE is never taken, the check on an enabling CTRL write needs only PART_MASK. A register that takes a write reads back the new value from the next transfer on.

Configuration transfer
----------------------

The core never reads the AHB registers directly. The hclk side sends the whole configuration (enable, PART_MASK, WG_SIZE and WAVE_CREDITS) as one bundle over a four-phase request and acknowledge. A bundle is sent after every taken write to CTRL, PART_MASK, WG_SIZE or WAVE_CREDITS, after the fabric reset ends, when STATUS.core_in_reset falls and when the core's idle report rises. The core reports idle while its applied enable is 0 and it holds no task. The bundle is sent from holding registers that ``hresetn`` does not clear, and these are loaded only while the request and the synchronized acknowledge are both 0. A bundle is therefore never torn, and a bundle due while a transfer is in progress is sent once the handshake is idle, with the registers' values at that time.

The core applies the enable of every bundle it receives, except an enable of 1 that arrives while its applied enable is 0 and it holds a task, as after CTRL.enable = 0 with tasks in flight or after a fabric reset. Such an enable is not applied, and CTRL.enable takes effect, with the fields, from the bundle sent when the core's idle report next rises. The core loads the other fields only when, before that bundle, its applied enable was 0 and it held no task. An enable therefore never reaches the core ahead of a configuration written before it. A bundle is applied no later than 16 hclk cycles after it becomes due, which is at the end of the write's data phase, the end of the fabric reset or the fall of STATUS.core_in_reset, or, for an enable that waits for the tasks to drain, in the cycle from which the core holds no task. The partitions receive ``cfg_wg_waves`` and ``cfg_last_lanes`` computed from WG_SIZE, and ``cfg_wave_credits`` from WAVE_CREDITS.

STATUS.idle reads 0 from the cycle in which a bundle with enable 1 is sent until a bundle with enable 0 has been acknowledged and an idle report taken after that acknowledge reads 1. After the fabric reset it reads 0 until the reset bundle has been acknowledged in the same way. It reads 1 no later than 12 hclk cycles after the end of the write of CTRL.enable = 0, or of the fabric reset, or after the cycle from which the core holds no task, whichever is later. So STATUS.idle is never 1 in a read that follows a taken write of CTRL.enable = 1 until the core has applied enable 0 and holds no task, and a write to PART_MASK, WG_SIZE or WAVE_CREDITS that gets OKAY is in force for every task accepted after the next enable.

Status crossings
----------------

STATUS.core_in_reset rises no later than 4 hclk cycles after ``rst_n`` falls and falls no later than 4 hclk cycles after the core leaves reset. STATUS.size_error and STATUS.completion_error read 0 no later than 4 hclk cycles after ``rst_n`` falls. An error event in the clk domain is visible in a STATUS read whose data phase starts 6 hclk cycles or more after it.

A write of 1 to size_error or completion_error crosses to the clk domain by its own request and acknowledge. The flag reads 0 from the next transfer on. An event up to 4 hclk cycles after the write may be cleared with it, and a later event sets the flag again and is visible no later than the later of 6 hclk cycles after the event and 12 hclk cycles after the write. A clear written while an earlier one is in transit is sent after it, so every clear covers the events before its write. config_error is cleared at once.

TASKS_IN and TASKS_OUT return a snapshot of the clk-domain counts, renewed continuously by a request and acknowledge. A read returns a count that held in the clk domain at some time no more than 24 hclk cycles before its data phase. It returns 0 while STATUS.core_in_reset is 1 and until the first snapshot after either reset, which is taken no later than 24 hclk cycles after the reset ends. After a core reset the counts start again from 0. TASKS_IN counts every accepted record, steered or not, and TASKS_OUT every release on ``rr_*``. Both wrap.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - first wave and completion on one slot in one cycle
     - Both count. The outstanding count is unchanged, and the completion is accepted even when the count was 0 before, since first waves of the same cycle are counted. A completion in cycle c that leaves the count at 0 once the last workgroup has started finishes the task as any other does, with ``fin_valid`` in cycle c + 2.
   * - beat allocation and chain splice in one cycle (beat in cycle f - 1 for a fin_valid in cycle f)
     - The beat takes a free granule and the returned chain joins the free list. With one free granule left, the beat takes it and the returned chain becomes the whole free list. At the ports, every wave still carries its own task's payload.
   * - record in cycle c, and the fin_valid of a slot in cycle c + 1
     - The slot is free in cycle c + 1 and is taken if it is the lowest free one.
   * - eight finish reports in one cycle
     - The tracker marks all eight entries done in that cycle, together with any entry of a record that is not steered. The steering counts all eight returns. Nothing is lost.
   * - fin_valid and launch_done of one partition in one cycle
     - Both are counted.
   * - completion and credit in one cycle
     - Each is judged on its own.
   * - completion for a slot after its task finished and a new task took it
     - It counts for the new task.
   * - completion or credit to a partition whose root gate is closed
     - Dropped and flagged in STATUS.completion_error, as a partition would flag it.
   * - credit with none outstanding
     - Dropped, ``cpl_error`` two cycles later, STATUS.completion_error.
   * - ``rr_ready`` held at 0
     - ``rr_valid`` and ``rr_data`` hold. Finish reports are still taken, the tracker fills and ``ti_task_ready`` falls at 128 entries in use.
   * - full tracker
     - ``ti_task_ready`` is 0 from the cycle after the 128th entry is taken until the second cycle after the next release.
   * - all slots of every enabled partition in use
     - The oldest record waits. Its beats wait, and a second record is accepted only if the first has no payload.
   * - all granules in use
     - As above for a record with payload. A record without payload can still go to a partition with a free slot.
   * - 16 KB task (G = 256)
     - Only a partition with free_granules 256 is eligible, so the task is always unpaced.
   * - register write during a configuration transfer
     - The register takes the write at once. The bundle in transit completes unchanged, and the next bundle carries every register's value at its loading. Writes made during one transfer reach the core together.
   * - configuration write while STATUS.idle would be stale
     - Refused with ERROR and config_error, because STATUS.idle is 0 from the enabling bundle on.
   * - AHB transfer while ``hresetn`` is 0
     - Not taken. ``ahb_hreadyout`` is 1.
   * - AHB address phase at the first or second hclk edge with ``hresetn`` at 1
     - Captured by flops outside the fabric reset and held with ``ahb_hreadyout`` at 0 until the registers leave reset. It then completes as would a transfer whose address phase is at the third edge (Resets, Release timing).
   * - core reset during a configuration transfer
     - The core takes the bundle whole after its reset or not at all. The current configuration is sent again when STATUS.core_in_reset falls.
   * - fabric reset during a configuration transfer
     - The bundle in transit is taken whole or not at all, since its holding registers keep their value. The reset bundle follows.
   * - both resets together
     - Both sides return to reset. The reset bundle is sent once both have left reset.
   * - W1C of a flag and an error event in one cycle
     - The order is free within the 4 hclk cycles given above.

Test ports
----------

The scan ports are used only in shift mode (``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns). In functional mode both are 0. Every clock gate is open while ``scan_en`` or ``test_mode`` is 1, and ``scan_out`` is forced to 0 while ``test_mode`` is 0.

===========================================  ==============================
top bits                                     chains
===========================================  ==============================
``scan_in[8k+7:8k]``, ``scan_out[8k+7:8k]``  partition k, its chains 0 to 7
``scan_in[70:64]``, ``scan_out[70:64]``      top, clk domain
``scan_in[71]``, ``scan_out[71]``            top, hclk domain
===========================================  ==============================

In the RTL the chains are not stitched yet. Every ``scan_out`` bit is tied to 0 and ``scan_in`` only reaches the partitions' ``scan_in``.

