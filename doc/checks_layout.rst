Layout checks
=============

Each level is held to the specification's floorplan, utilization and threshold-voltage targets by three scripts of the project, which read a placed or final OpenROAD database in one session on one thread. They cover what ``signoff`` does not measure. Routed wires above the signal layers, macro legality, taps and the supply grid are left to its layout checks.

=======================  ====================================================  ============================  ================
make target              script                                                database read by default      levels
=======================  ====================================================  ============================  ================
``check-slvt``           ``scripts/physical_checks/slvt_share.tcl``            ``build/BLOCK/final.odb``     ``BLOCK``
``check-channels``       ``scripts/physical_checks/utilization_channels.tcl``  ``build/BLOCK/final.odb``     ``BLOCK``
``check-floorplan-top``  ``scripts/check_floorplan_top.tcl``                   ``build/mwl_top/placed.odb``  ``mwl_top`` only
``check-floorplan``      ``scripts/check_floorplan.tcl``                       ``build/BLOCK/placed.odb``    ``BLOCK``
=======================  ====================================================  ============================  ================

``DB=`` points a target at another database, for example ``make check-slvt BLOCK=mwl_partition DB=build/mwl_partition/placed.odb``. The targets build nothing, so the stage that writes the database must have run. Each prints its verdicts and a last line ``PASS NAME BLOCK: ...`` or ``FAIL NAME BLOCK: ...``, and exits non-zero on a failure. The log of each run is written to ``build/BLOCK/checks/NAME.log``. A missing database, a Tcl error, a crash or a run past ``LAYOUT_TIMEOUT`` (1,800 s) is a failure with the log's tail. ``scripts/check_floorplan.tcl`` runs the top's check when ``BLOCK`` is ``mwl_top``, so ``check-floorplan`` serves both levels.

SLVT share
----------

At each level at most 25% of the level's own standard cells may be SLVT. Cells are counted as the stage reports count them: macros, the partitions at the top, tap cells and the filler and decap cells of the technology set-up are left out, and a cell is SLVT when its master matches ``tech(slvt_pattern)``. The eight partitions are therefore judged once, by the partition's own run. The check fails as well when the flow's ``tech(slvt_cap)`` is above 25%. The SLVT masters that are used most are printed with the verdict, since they show which cells the repair steps chose.

Utilization
-----------

The partition outline is sized for 53% utilization of the cell and macro area of the netlist that enters the floorplan (Specification, section Floorplan). The floorplan stage keeps those two areas in the database (properties ``floorplan_cell_area`` and ``floorplan_macro_area``), so the figure can be taken again from any later database. It is their sum over the core area. The check passes when the figure rounds to 53%, that is from 52.5% up to but not including 53.5%, and the flow's ``block(utilization)`` is 0.53. The top has no starting figure, and its value is printed only.

Channels
--------

A gap is the space between two macro edges that face each other and overlap along their length, with no other macro in between. At the top the space between a partition and the west or east edge of the die is a gap as well. The floorplan gives some gaps a purpose, and only the rest, the plain channels, are held to the specification's 12 um.

================  =====================================================================  =========  ============================
kind              which gaps                                                             level      width
================  =====================================================================  =========  ============================
register channel  side by side, with the signal pins of both macros on the facing edges  partition  the planned 20.0 um, exactly
middle            side by side between two banks, with no pins on either facing edge     partition  not limited
spine             one partition above another                                            top        not limited here
plain channel     every other gap, and the gaps at the west and east die edges           both       at most 12.0 um
================  =====================================================================  =========  ============================

The register channels are the two channels between the banks of a facing pair (bank 0 MY beside bank 1 R0, bank 2 MY beside bank 3 R0), which hold the pairs' write and read registers and their hold buffers. Their planned width is the 16 um of rows (``block(channel_rows)``) plus a 2 um halo on each side. A register channel fails when it is narrower than that or wider by a cell site (0.054 um) or more, and the check fails unless there are exactly two. The middle holds the slot table and the expander, and the spine holds the top's logic, so both are sized by their contents rather than by this rule. A bank that is turned round moves its pins off the shared edge, so its channel counts as plain, which fails at 20 um, and only one register channel is left.

In the present partition floorplan no gap is plain, because the task queue macro faces no bank. At the top the six channels between partitions in a row and the four at the die ends are plain.

Top floorplan
-------------

``scripts/check_floorplan_top.tcl`` holds the placed top to the floorplan and scan items of the specification (Specification, sections Floorplan and Scan, and the pin edges in Integration). A partition is identified by the ``wave{k}_valid`` port that it drives, through any port buffers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - passes when
   * - partitions
     - eight partitions drive ``wave0_valid`` to ``wave7_valid``, and there are no other hard blocks
   * - rows
     - partitions 0 to 3 share one y and run west to east, partitions 4 to 7 likewise, and the north row lies above the south row with the spine between
   * - orientation
     - the north row is R0 and the south row MX, in the database and in ``block(macro_orient)``
   * - partition_pin_sides
     - each partition's outer pins (``block(pins,north)`` of the partition) lie on its outer edge, north in the north row and south in the south row, and all its other signal pins on its inner edge
   * - partition_pin_tracks
     - every partition signal pin is on M5 and centred on a top-level M5 track
   * - pin_sides
     - ``ti_*``, ``ahb_*``, ``hclk``, ``hresetn``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are on the west edge, ``rr_*`` on the east edge, ``wave{k}_*`` and ``cpl{k}_*`` on the north edge over partition k (k = 0 to 3) or the south edge under it (k = 4 to 7), and ``clk`` on the north edge in the channel between partitions 1 and 2. A signal pin without a planned edge fails.
   * - pins_within_spine
     - every west and east pin lies within the y span of the spine, because the end channels cannot carry them vertically
   * - routing_layers
     - the database's signal limit and the flow's are M7, and no signal pin is above M7
   * - supply_layers
     - M8 and M9 carry supply shapes and no signal net has special wiring above M7
   * - plain_channels
     - as in Channels
   * - keep_out
     - no standard cell lies within the 1.08 um halo of a partition
   * - scan_ports
     - there are 72 ``scan_in`` and 72 ``scan_out`` bits
   * - partition_chains
     - chain 8k + j enters partition k at ``scan_in[j]`` and leaves at ``scan_out[j]``, through buffers at most
   * - scan_flops
     - every flop of the top is an SDFH scan flop, except those that ``block(non_scan_flops)`` lists
   * - scan_enable
     - every scan flop's SE reaches ``scan_en`` through buffers at most
   * - top_chains
     - chains 64 to 71 run from their ``scan_in`` bit through top flops of their own clock (``block(scan_chains)``) to the output gate of their own ``scan_out`` bit, visit every top scan flop once, and none ends on a synchronizer's first stage

Clocks are traced back from each flop's clock pin through clock gates, buffers and inverters to a port. A synchronizer's first stage is recognized by its flattened register name (``stage1`` of ``mwl_sync2``).

Bad inputs
----------

Each check is seen to fail on a damaged copy of the database that it checks. The damage scripts are in ``tests/cases/``, and the copies are written to ``build/BLOCK/cases/`` (``LAYOUT_DIR`` moves them and the logs). A bad-input target passes only when the check ends with its own ``FAIL`` line and every item listed below fails. A crash on the copy does not count.

.. list-table::
   :header-rows: 1
   :widths: 20 20 40 20

   * - make target
     - damage script
     - damage
     - items that must fail
   * - ``check-slvt-bad``
     - ``slvt_swap.tcl``
     - LVT cells in name order take their SLVT twins (``swapMaster``) until the share is one cell over 25%
     - ``slvt_cells``
   * - ``check-channels-bad``
     - ``channel_widen.tcl``
     - the second macro from the west in the northmost row of macros moves 4.32 um east (bank 1 in the partition, partition 1 at the top)
     - ``register_channels`` in the partition, ``plain_channels`` at the top
   * - ``check-floorplan-top-bad``
     - ``floorplan_top_damage.tcl``
     - partition 5 is turned R0 in place, ``ti_task_valid`` moves to the east edge and ``rr_valid`` to M8
     - ``orientation``, ``partition_pin_sides``, ``pin_sides``, ``routing_layers``

Results
-------

The final databases were not built when these figures were taken, so every figure below is from the placed database of its level (``DB=build/BLOCK/placed.odb``).

============================  ============================  ============================
figure                        mwl_partition                 mwl_top
============================  ============================  ============================
SLVT share                    1,714 of 24,451 cells, 7.01%  1,073 of 27,322 cells, 3.93%
utilization at the floorplan  52.93%                        74.05%, no starting figure
widest plain channel          none in the floorplan         11.664 um (every channel)
register channels             20.000 um, both               none
middle or spine               42.572 um                     59.400 um
============================  ============================  ============================

``check-slvt`` and ``check-channels`` pass at both levels, and each bad-input target sees its check fail. ``check-floorplan-top`` fails on two items of the placed top:

- ``pins_within_spine``: 242 west pins lie outside the spine's span of y 140.4 to 199.8 um. The floorplan places ``ahb_*``, ``hclk`` and ``hresetn`` in the 30 um above the spine, and ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` in the 40 um below it, beside the end partitions.
- ``scan_flops``: the four reset synchronizer flops (DFFASRHQNx1) are not in the top's ``block(non_scan_flops)``, which is empty.

Every other item of the top passes, the 72 chains included.
