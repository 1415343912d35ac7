Testbenches
===========

Each level has a self-checking testbench written from Interface, with a reference model beside it: ``tb/mwl_partition_tb.sv`` with ``tb/mwl_partition_model.sv``, and ``tb/mwl_top_tb.sv`` with ``tb/mwl_top_model.sv``. A run is selected with ``+test=NAME`` and ``+seed=N``, and the runs that sign-off makes are listed in ``designs/mwl_partition.json`` and ``designs/mwl_top.json``. Every wave is compared field by field with the model, payload included, and every ``fin_valid``, ``launch_done`` and ``cpl_error`` pulse is paired with the event that must cause it. The top testbench also checks steering choices, releases and registers. A run ends with ``BENCH PASS`` or ``BENCH FAIL``.

Some runs check one rule closely. The partition's stray run returns a wave credit one, two and three cycles ahead of a wave and in the wave's own cycle, at a task's first wave and in mid-task, with WAVE_CREDITS at 2, and requires that only a credit in or after the wave's port cycle is taken, that every other one raises ``cpl_error`` two cycles later, and that no more than two waves are ever outstanding (Interface, Completions and credits). The top's errors run ends with the same case at the top's ports, where the dropped credit must set STATUS.completion_error. Its fabric_reset run ends with fabric resets of 60 and of 8 hclk cycles at several phases while a record is accepted every cycle, each followed by a TASKS_IN read whose address phase is at edge 0, which must return 0 (Interface, Status crossings). The counter crossing itself is simulated alone through core resets, as described under Simulation checks.

Mutation runs
-------------

The mutants check of sign-off draws 30 mutants over all modules and 20 more in control logic (state machines, counters, enables, resets and one-bit outputs). A mutant is caught when a run fails or hangs. The draw follows from the text of the RTL, so the frozen RTL gives the same mutants at every run. A survivor counts against the bar of its draw unless sign-off proves it equivalent.

The runs after RTL freeze left six survivors at the partition (numbers 10, 17, 29, 90, 91 and 106) and four at the top (6, 25, 91 and 96). The phases below were added to existing runs against them. Each was shown to fail on a copy of the RTL with its mutant applied by hand, and to pass on the RTL as written. In the top runs the new phases come after the existing ones, because some mutants are caught only with the random stream and free-list order that the existing phases have. Placed first in the granules run, the single-granule rounds let top 27 (a bit of the splice head of one slot) survive.

.. list-table::
   :header-rows: 1
   :widths: 10 10 60 20

   * - level
     - run
     - phase
     - caught
   * - partition
     - stream
     - A task whose slices wrap, queued behind one with an odd number of waves, with the beats of a third task at each of five offsets, over 90 combinations of sizes.
     - 91
   * - partition
     - limits
     - Every slot finishes a task of 255 granules and one of 256 while the other slots hold tasks without payload.
     - 29
   * - partition
     - refcap
     - Every slot in turn holds a task with 1,025 workgroups outstanding, and then takes back all its completions.
     - 90
   * - partition
     - collide
     - 256 single-granule tasks in rounds of 32, each round returned newest first, then a task of 256 granules that reads every slice.
     - 10, 17
   * - partition
     - collide
     - Two single granules returned newest first, then every granule in use. The oldest task finishes while the newest still reads, and a new task takes the returned granules.
     - the partition's copy of top 91
   * - top
     - granules
     - At the end of the run, the single-granule rounds on all eight partitions at once, until each has taken 256 such tasks, then a 16 KB task on each partition that reads every slice.
     - 25
   * - top
     - limits
     - The drained free list on all eight partitions, with a task of 191 granules and one of 65 held at its credits. A task of two granules arrives after the first finishes.
     - 91

Mutants that no test reaches
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 8 27 55

   * - level
     - number
     - change
     - reason
   * - partition
     - 106
     - ``mwl_granule_list.v`` line 40, ``splice_valid`` stuck at 1 in the link write
     - Outside a splice, the link written is that of the last granule of the free list, or of the granule allocated last while the list is empty. No walk follows that link before the next splice writes it again, because the free list is walked by its count, a slice walk returns to its first granule after its last, and a chain is complete before its record arrives.
   * - top
     - 6
     - ``mwl_expander.v`` line 245, ``filling`` stuck at 1 in ``lead_short``
     - Issue still waits for its payload, so only the timing of waves moves. On the partition testbench with this change, streams of 200 tasks of 2G to 2G + 3 waves ended within two cycles of the RTL as written, and streams of 4G waves or more did not move. Interface states no rate for tasks that short, and the order and fields of every wave are kept. Every run of both testbenches passes with it.
   * - top
     - 96
     - ``mwl_payload.v`` line 141, ``front_first`` stuck at 1 in ``walk_head``
     - Equivalent. The walk head is used only at a read grant, when the front request belongs to the task being read. Every request of a task carries that task's first granule, and the first request of every task has ``front_first`` set, so the front head equals the held head.
