Idle power check
================

With no task queued, every root clock gate on the spine is closed and the top's own register groups are gated, so only the clock trunk to the root gates, the hclk tree, the ungated top registers and leakage draw power. The specification's target is that standard-cell power at idle is at most 15% of the power at full load. Idle means clocks running, configuration loaded and no task queued. Both figures come from the flat netlist, the top with its eight partition copies, with switching activity from the top testbench's own idle and workload runs. ``make check-power-ratio`` measures the ratio.

Activity
--------

The testbench ``tb/mwl_top_tb.sv`` is simulated on the RTL with Verilator, twice, with the plusargs that ``designs/mwl_top.json`` gives its ``idle`` and ``workload`` runs and the clock period of that file. The testbench writes no files, so a small harness (``scripts/power_ratio/harness.sv``) instantiates it and dumps every signal of ``dut`` to a VCD. The SRAMs are simulated by models that write plainly (the kit's 256x128 model ORs each write into the old word) and hold their read port while disabled.

Activity is counted only inside the window that each run marks in its own log.

==========  ======================================================  ============================================================
run         window                                                  state of the design
==========  ======================================================  ============================================================
idle        from ``idle window from`` to ``idle window to``         enabled, configuration loaded, 3,000 clk cycles with no task
workload    the 4,096 cycles of ``window cycles A to B``            the sustained run that gives ``bench_waves_per_kcycle``
==========  ======================================================  ============================================================

The workload window is given in cycles and is turned into times from the rising edges of ``clk`` in the dump. ``scripts/power_ratio/activity.py`` writes, for every bit of the design, its toggle count in the window and the fraction of the window it spent high. A run whose log lacks ``BENCH PASS`` or its window line stops the check.

Mapping onto the netlist
------------------------

Synthesis keeps each register's RTL name on its flop, with a cell-type suffix (``u_slot_table.entry[3].count[5]$_SDFFE_PP0P_``), and the partition copies add their instance name (``u_partition3``). The script strips the suffix, joins the hierarchy with dots and looks the name up in the activity table. The scan flops have only QN, which carries the register inverted, so QN gets the register's toggle rate and the complement of its high fraction. The SRAM read ports and the top's inputs are annotated from the signals of the same names. OpenSTA then propagates activity through the combinational logic and the clock network. At a clock gate it takes the gated clock's rate as the clock's rate times the probability that the enable is high, plus the enable's own rate times the clock's duty, so a root gate whose enable register stays low in the idle window stops its partition's tree.

At least 95% of the flops, of the SRAM outputs and of the inputs must be found in the run, or the check fails. On the placed netlists 69,144 of 69,170 flops are found. The 26 that are not take propagated activity. They are three flops in each partition copy that synthesis left without a name, and two bits of the AHB block's state register, which synthesis re-encoded one-hot. The other bits of that register match by name but not by encoding, so their activity is approximate.

Power
-----

Power is read at the typical corner, as sign-off reads it: the LVT and SLVT TT Liberty of the kit, the SRAM Liberty, the top's ``func`` constraints (``constraints/mwl_top.sdc``) for clocks, case analysis, drivers and loads, and the extracted parasitics of both levels at TT, the partition's read at each of its eight instances. Standard-cell power is the total less the SRAM macros. The figure for the partitions alone adds the eight partition instances less their SRAMs.

Running the check
-----------------

``make check-power-ratio`` prints the table of figures and a last line ``PASS idle_power_ratio R ...`` or ``FAIL idle_power_ratio R ...``. A step that cannot run (a missing netlist or parasitics file, a failing testbench run, a missing window, too few flops found) ends in ``FAIL idle_power_ratio cannot run`` and a non-zero exit. ``make check-power-ratio-bad`` repeats the power run with the workload's activity in place of the idle run's, and succeeds only when that gives the check's ``FAIL`` with a ratio.

=============================  ==================================================  ===========================================
make variable                  default                                             use
=============================  ==================================================  ===========================================
``POWER_TOP_NETLIST``          ``build/signoff/mwl_top/layout/final.v``            top netlist, partitions as instances
``POWER_PARTITION_NETLIST``    ``build/signoff/mwl_partition/layout/final.v``      partition netlist
``POWER_TOP_SPEF``             ``build/signoff/mwl_top/parasitics/TT.spef``        top parasitics at TT, empty for none
``POWER_PARTITION_SPEF``       ``build/signoff/mwl_partition/parasitics/TT.spef``  partition parasitics at TT, empty for none
``POWER_SDC``                  ``constraints/mwl_top.sdc``                         constraints of the ``func`` mode
``POWER_DIR``                  ``build/power_ratio``                               simulation, activity, logs and reports
=============================  ==================================================  ===========================================

Before the sign-off run has written its netlists, the placed netlists can stand in, without parasitics:

.. code-block:: sh

   make check-power-ratio POWER_TOP_NETLIST=build/mwl_top/placed.v \
     POWER_PARTITION_NETLIST=build/mwl_partition/placed.v POWER_TOP_SPEF= POWER_PARTITION_SPEF=

The placed netlists have no clock tree and no wires, and the clock nets driven straight from the ``clk`` and ``hclk`` pins have no driving cell to charge their switching power to, so their figures serve bring-up only. The check's line says which parasitics were read. The two power runs take one core each, side by side, and four to six minutes. The RTL build takes about a minute on three cores.

Results
-------

The check has been run on the placed netlists of both levels, which have no clock tree, once without parasitics and once with parasitics that OpenROAD estimated from placement (``estimate_parasitics -placement -spef_file`` on each level's ``placed.odb``, which leaves the clock nets out). Both figures are therefore estimates for bring-up. The run on the signed-off netlists with extracted TT parasitics has not been made yet.

==========================  =============  ==============  ===========  ==========  ================
netlists                    parasitics     idle (mW)       full (mW)    ratio       partitions alone
==========================  =============  ==============  ===========  ==========  ================
placed, both levels         none           1.545           23.018       0.067       0.032
placed, both levels         estimated      1.560           32.314       0.048       0.024
signed-off, both levels     extracted, TT  not run yet
==========================  =============  ==============  ===========  ==========  ================

At idle, leakage (0.70 mW) and the clock pins of the top's ungated registers make up most of the figure, and the partitions add 0.6 mW, nearly all of it leakage. The clock tree will add to both figures, and its trunk to the root gates, which runs at idle, is the largest part that the placed netlists lack. The SRAMs, which are not counted, draw 5.2 mW at idle and 13.0 mW at full load. On the named nets between the registers (15,332 of them), the propagated toggle rates at full load differ from the simulated ones by 3.3% of their sum.

With the workload's activity in place of the idle run's, the check reports ``FAIL idle_power_ratio 1.0000``.

What the figure leaves out
--------------------------

Only the registers, SRAM outputs and inputs carry simulated activity. The activity of the logic between them, and the enables of the clock gates that synthesis inferred in the partitions, are propagated by OpenSTA, which takes the inputs of each gate as independent and counts no glitches. The full-load figure is the more exposed to this, because at idle nearly every partition register is still. The SRAM Liberty is typical only, but the SRAMs are left out of both figures.
