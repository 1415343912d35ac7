Integration
===========

The launcher is delivered as one hard block, ``mwl_top``, 656.208 by 340.200 um, which holds eight placed copies of the hardened ``mwl_partition``, 149.472 by 135.000 um. Partitions 0 to 3 form the north row, placed R0, and partitions 4 to 7 the south row, placed MX, with the top's logic on the spine between them. The GPU places the top. The partition's set is delivered as well, for timing or rebuilding the top against it.

This guide describes release 1.0.1, commit ``919ca1d``. Every figure below is marked with the run that it comes from; all of them are runs of ``make signoff`` at ``919ca1d`` and of the checks on the build folder that it left (record: Port defects run, sections Run at 919ca1d and Release bars):

=====================  ===================================================================================================
run                    what it is
=====================  ===================================================================================================
final databases        the final database of each level in that build folder, read by ``scripts/handoff/pin_map.tcl``
partition sign-off     ``signoff run signoff/mwl_partition.toml --record`` on the partition's final database: SIGNOFF
                       PASS, 28 checks passed; under the release bars (``make release-bars``) SIGNOFF PASS, 29 checks
                       passed
top sign-off           ``signoff run signoff/mwl_top.toml --record`` on the top's final database: SIGNOFF PASS, 30
                       checks passed; under the release bars SIGNOFF PASS, 31 checks passed
flat timing            ``make check-flat-timing`` on the data of both sign-off runs
hand-off               the hand-off sets that ``make signoff`` wrote from the two final databases, and their read-back
                       (``make check-handoff``), 12 sessions
=====================  ===================================================================================================

The final databases are the delivered layout: SHA-256 ``794c66121814981a...`` for the partition and ``5828c8cf85a83585...`` for the top, as each hand-off set's ``SOURCES`` lists them.

Hand-off files
--------------

``make handoff BLOCK=mwl_partition`` and ``make handoff BLOCK=mwl_top`` write one folder per level, ``build/NAME/handoff``, from the final database that sign-off judged. The top's set is written against the partition's views of the same build.

===========================  ================================================  ============================================================
file                         content                                           written from
===========================  ================================================  ============================================================
``NAME.gds``                 layout, the top with the partition merged in      the final database, streamed by the finish stage with the
                                                                               kit's cell layouts
``NAME.lef``                 abstract: outline, pins and obstructions          the final database (``write_abstract_lef
                                                                               -bloat_occupied_layers``)
``NAME_CORNER.lib``          timing model at each corner                       the final database and its extraction, one corner a session,
                                                                               with the functional constraints, the test enables left free
                                                                               and no driving cell on the inputs; pin limits added (below)
``NAME.v``, ``NAME_pg.v``    netlist, and netlist with supply connections      the final database
``NAME_CORNER.spef``         parasitics at each corner                         OpenRCX extraction of the final database
``NAME_MODE_CORNER.sdc``     constraints with plain port delays, for ``func``  the final database and its extraction at that corner, with the
                             and ``shift`` at each corner                      project's constraints of the mode
``SHA256SUMS``, ``SOURCES``  checksums of the set and of its inputs            the same files
===========================  ================================================  ============================================================

CORNER is ``ss``, ``tt`` or ``ff`` and MODE is ``func`` or ``shift``. The kit has one set of extraction rules, so the three SPEF files of a level are the same extraction. The timing models list VDD and VSS as plain pins without arcs. The kit's SRAM macros (``fakeram_256x128`` and ``fakeram7_128x64``) have no layout, so their cells in the GDS are empty, and their Liberty is typical only. Every figure that rests on the SRAM models (the partition's paths to and from its macros and the partition's timing models, hence the top's timing) is an estimate.

Constraints by mode and corner
------------------------------

The project's constraints count every port budget from the clock arrival at one register near the mean arrival of all registers, by a reference pin inside the block. An integrator's tools cannot use that pin, so each hand-off SDC carries every budget as a plain delay from the clock edge at the port, with the reference register's arrival at that corner added: its late arrival for a ``-max`` delay and its early arrival for a ``-min`` delay, which is how the timer takes a reference pin. The first lines of each SDC name the register and give both arrivals.

That arrival differs by corner by far more than the 30 ps window of the clocks check (the top's clk reference is 727.1 ps late at SS and 438.2 ps at FF), so one SDC cannot serve every corner. Each SDC must be read with the Liberty and SPEF of its corner and with clocks propagated, which it sets. Read that way, the hand-off set gives the same setup and hold slack as the sign-off runs at every mode and corner of both levels (hand-off).

==========  ======  ======  ============================================  ================  ================
level       clock   corner  reference register                            early arrival ps  late arrival ps
==========  ======  ======  ============================================  ================  ================
partition   clk     SS      ``u_granule_list.next_granule[949]``          347.7             399.9
partition   clk     TT      ``u_granule_list.next_granule[455]``          254.6             291.2
partition   clk     FF      ``u_granule_list.next_granule[329]``          203.2             231.4
top         clk     SS      ``u_tracker.entry[104].contents[5]``          640.1             727.1
top         clk     TT      ``fin_seq_q[38]``                             481.4             543.5
top         clk     FF      ``u_steer.owner_dest[2]``                     389.4             438.2
top         hclk    SS      ``u_cdc.idle_block``                          102.7             120.8
top         hclk    TT      ``u_cdc.idle_block``                          76.7              89.9
top         hclk    FF      ``u_cdc.idle_block``                          62.1              72.3
==========  ======  ======  ============================================  ================  ================

Both modes have the same reference registers and arrivals (hand-off).

Pins and layers
---------------

The top's pins, read from its final database (final databases), lie on the four edges of the outline:

======  =====  =====  ==============================  ===========================================================================
edge    layer  pins   span along the edge (um)        signals
======  =====  =====  ==============================  ===========================================================================
west    M4     410    y = 140.448 to 199.776          ``ti_task_*``, ``ti_pay_valid``, ``ti_pay_first``, ``ti_pay_ready``, 144 bits
                                                      of ``ti_pay_data``, ``ahb_*`` apart from ``ahb_haddr`` and 20 bits of
                                                      ``ahb_hrdata``, ``hclk``, ``hresetn``, ``rst_n``, ``scan_en``,
                                                      ``test_mode``, 59 bits of ``scan_in``, 40 of ``scan_out``
west    M6     445    y = 140.416 to 199.680          368 bits of ``ti_pay_data``, ``ahb_haddr``, 20 bits of ``ahb_hrdata``, 13 of
                                                      ``scan_in``, 32 of ``scan_out``
east    M4     54     y = 167.520 to 172.608          ``rr_valid``, ``rr_data``, ``rr_ready``
north   M5     1,461  x = 68.496 to 586.848           ``wave{k}_*`` and ``cpl{k}_*`` of k = 0 to 3 (365 each), ``clk``
south   M5     1,460  x = 68.496 to 586.848           ``wave{k}_*`` and ``cpl{k}_*`` of k = 4 to 7 (365 each)
======  =====  =====  ==============================  ===========================================================================

The wave and completion pins of partition k stand over that partition's outer edge, so its shader array belongs directly beyond them. Partitions k and k + 4 share a span:

=========  =================  ===================
k          north or south     x (um)
=========  =================  ===================
0 and 4    north and south    68.496 to 103.440
1 and 5    north and south    229.632 to 264.576
2 and 6    north and south    390.768 to 425.712
3 and 7    north and south    551.904 to 586.848
=========  =================  ===================

The partition has its 1,030 pins on M5 (final databases). In its own frame the inner edge, which faces the spine, is south and holds 665 pins from x = 2.016 to 103.296 um: ``clk``, ``rst_n``, ``pw_*``, ``tq_*``, ``cfg_*``, ``fin_*``, ``launch_done``, ``busy``, ``cpl_error``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``. The outer edge is north and holds the 365 ``wave_*`` and ``cpl_*`` pins from x = 56.832 to 91.776 um. The south row's MX copies turn both edges over.

Clocks
------

=========  ==================================  =============  =============  =====================================
clock      pin                                 func period    shift period   mean arrival at the port
                                                                             registers, SS, TT and FF (ps)
=========  ==================================  =============  =============  =====================================
``clk``    top: north, M5, x = 328.080 um      1.25 ns        10 ns          683.6, 512.4, 413.8 (top sign-off)
``hclk``   top: west, M4, y = 174.336 um       2.5 ns, asyn-  10 ns          129.2, 95.6, 76.7 (top sign-off)
                                               chronous to
                                               clk
``clk``    partition: inner edge, M5,          1.25 ns        10 ns          373.8, 272.9, 217.3 (partition
           x = 74.736 um                                                     sign-off)
=========  ==================================  =============  =============  =====================================

The pin positions come from the final databases. Uncertainty is 40 ps for setup and 8 ps for hold in both modes. At the top, each partition's ``clk`` comes from a root clock gate on the spine. The registers on the top's port paths lie within 32.3 ps of the clk mean and 54.8 ps of the hclk mean at SS (top sign-off, against 62.5 and 125 ps), and the partition's within 58.3 ps of its clk mean, the register of ``reset_n`` being the earliest (partition sign-off, against 62.5 ps).

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) enter on the west edge. Each is asserted asynchronously at its synchronizer inside the block and released through two flops of its clock. ``rst_n`` may be released at any time. ``hresetn`` must be released synchronously to hclk, as AMBA AHB-Lite requires, because the flops that capture an address phase also sample it on hclk. ``rst_n`` must be low for at least 16 clk cycles (20 ns) and ``hresetn`` for at least 8 hclk cycles (20 ns), as derived in the Resets section. A partition tested alone needs its ``rst_n`` low for at least 4 clk cycles. The task shader output, the shader arrays and the rasterizer must be reset with ``rst_n``. The reset synchronizers are not on the scan chains, so both resets must be held high while the chains shift.

Power and IR drop
-----------------

The top's supply pins are VDD and VSS on M9, each 82 straps 1.6 um wide over the whole outline (final databases). It takes its supply from flip-chip bumps of 16 um on a 50 um lattice for each rail, the two lattices 25 um apart, and its sign-off takes points on the M9 straps under each bump as the sources (``make bumps BLOCK=mwl_top``). The partition's supply pins are VDD and VSS on M6, each 75 straps 0.288 um wide besides the ends of its M1 and M2 rails, and the top's M7 straps join them.

Static IR drop is at most 3% per rail, counted from the bumps, so the drop in the package and the bumps lies outside it. The levels share it because their drops add:

==========  =====  ================  ==================  ==================  ===================
level       share  limit at 0.63 V   drop on VDD         drop on VSS         run
==========  =====  ================  ==================  ==================  ===================
partition   1.0%   6.3 mV            0.43%               0.38%               partition sign-off
top         2.0%   12.6 mV           0.83%               0.94%               top sign-off
==========  =====  ================  ==================  ==================  ===================

The analysis adds 4.0 mW for each 256x128 SRAM and 1.5 mW for each 128x64 SRAM (17.5 mW per partition), an assumption of the specification rather than a model of the macros.

Keep-outs and blockages
-----------------------

The top's abstract obstructs M1 to M9 and the threshold-voltage layers over its whole outline, and the partition's obstructs M1 to M6 and the same layers over its own. Nothing may be placed or routed over either block, and the top's M9 straps are its supply pins. Neither final database holds a placement blockage, a routing obstruction or a macro halo (final databases). The top's core stands 1.08 um inside the west and east edges and 0.54 um inside the north and south edges, so its rails and straps end short of the edge pins. The partition copies stand at x = 11.664, 172.800, 333.936 and 495.072 um, the north row from y = 199.800 um and the south row from y = 5.400 um (final databases).

Port budgets
------------

The external delays below are the time that the neighbours may use outside the block, counted from the mean clock arrival at the block's registers. In the hand-off SDC each ``-max`` input delay is the external delay plus the late arrival of the table above, each ``-min`` input delay the early arrival, each ``-max`` output delay the external delay less the late arrival and each ``-min`` output delay the early arrival negated. At SS in func mode, ``ti_task_valid`` thus reads 1227.1 ps (``-max``) and 640.1 ps (``-min``), and ``wave0_valid`` -47.1 ps and -640.1 ps (hand-off).

=========================================  ======  ==================  ================  =========
top ports                                  clock   func, max           func, min         shift
=========================================  ======  ==================  ================  =========
``ti_*`` inputs and ready outputs          clk     500 ps              0                 2500 ps
``rr_*``                                   clk     560 ps              0                 2500 ps
``wave{k}_*`` outputs                      clk     680 ps              0                 2500 ps
``cpl{k}_*`` inputs                        clk     625 ps              0                 2500 ps
``ahb_*``                                  hclk    1250 ps             0                 2500 ps
``scan_in[0:70]``, ``scan_out[0:70]``      clk     constant 0          constant 0        2500 ps
``scan_in[71]``, ``scan_out[71]``          hclk    constant 0          constant 0        2500 ps
``rst_n``                                  clk     0, see below        0                 as func
``hresetn``                                hclk    1250 ps             0                 2500 ps
=========================================  ======  ==================  ================  =========

Inputs are driven by a BUFx2_ASAP7_75t_L and outputs see 5 fF, except the wave outputs, which see 10 fF. In both modes the paths between clk and hclk are bounded by 1250 ps without clock latency and have no hold check, since every crossing is a synchronizer or a handshake. ``rst_n`` is bounded by 1250 ps in the same way. ``hresetn`` is timed as a synchronous hclk input, with setup and hold, except on its paths to the reset pins of its synchronizer, which are bounded by one hclk period without clock latency (2500 ps in func mode, 10,000 ps in shift mode, counting the input delay) and have no removal check. The five low bits of ``wave{k}_local_base`` are constant 0. In func mode ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0, so every ``scan_out`` is 0. In shift mode ``scan_en`` and ``test_mode`` are 1.

================================================  ======  =========  =========
partition ports                                   clock   func, max  shift
================================================  ======  =========  =========
``pw_*``, ``tq_*``, ``cfg_*``, ``rst_n`` inputs   clk     750 ps     2500 ps
status outputs (``fin_*``, ``launch_done``, ...)  clk     750 ps     2500 ps
``wave_*`` outputs                                clk     800 ps     2500 ps
``cpl_*`` inputs                                  clk     745 ps     2500 ps
test ports                                        clk     750 ps     2500 ps
================================================  ======  =========  =========

Every ``-min`` delay of the partition is 0. The partition's budgets split each path that crosses its boundary between the two levels, as derived in the Timing budgets section of the Specification.

Pin limits of the partition's timing model
------------------------------------------

``write_timing_model`` writes no limits on the model's pins, so the views step adds them after the model (``flow/lib/views.tcl``). Each input carries a ``max_transition``: the library's 320 ps less what the partition's own wire from that pin adds to the slew at its loads, measured on the final extraction at that corner with a 240 ps ramp at the pin. On the partition's views that the top was built on and signed off with, the limits run from 135 ps at SS and TT and 134 ps at FF (``pw_data[245]``, whose input buffer stands 139.7 um from its pin, counted as the sum of the x and y distances, final databases) to 319 ps, median 244 ps at SS and 243 ps at TT and FF, over 645 inputs (hand-off). The partition's 919 port buffers stand a median 109.6 um from their pins, 186.2 um at most (``tq_data[33]``; final databases). An input driven within its limit keeps every load inside the partition within the library's limit. Each output carries a ``max_capacitance`` of 92.16 fF, the largest load of its delay tables. The model's setup and hold constraints at the inputs are single values taken at a sharp edge, so an edge near its limit makes data later inside the partition than the model says. Flat timing (below) reads the real edges.

Timing on the partition's views and flat
----------------------------------------

Sign-off times the top with each partition as its Liberty model, which leaves out the paths inside the partitions. The flat timing check times the same build with the partition's netlist and parasitics under each copy, and counts the port budgets from the mean over every register, the partitions' included.

On the delivered pair the flat check passes:

======  ======  =====  ================================  ================
mode    corner  check  top on partition views (top       flat (flat
                       sign-off and hand-off) ps         timing) ps
======  ======  =====  ================================  ================
func    SS      setup  +21.6                             +16.7
func    SS      hold   +17.1                             +21.1
func    FF      hold   +8.6                              +8.6
shift   SS      setup  +365.2                            +358.1
shift   SS      hold   +17.1                             +21.1
shift   FF      hold   +8.6                              +8.6
======  ======  =====  ================================  ================

The top's figures count recovery checks with setup, as sign-off's figures do, so its setup in shift mode at SS is the recovery check from ``rst_n`` into ``core_rst_n``. The flat run counts the port budgets from ``u_partition6/u_payload.buffer1[317]``, whose clock arrives at 734.2 ps at SS, 7.1 ps later than the top's own reference register (727.1 ps), so every input budget starts 7.1 ps later. That is the whole difference in the recovery check of ``rst_n``. The flat run's worst setup path in func mode at SS lies inside each partition copy, ``u_payload.front_first`` into ``u_payload.read_addr[6]`` (+16.7 ps; +16.6 ps at the partition's sign-off), and its worst path outside the copies is the top's own worst, ``u_tracker.head[6]`` into ``u_tracker.entry[38].done`` (+21.6 ps in both runs). The top's worst hold path at SS, in both modes, is the input ``ti_pay_data[14]`` into ``pw_data_west[14]`` (+17.1 ps), which the flat run, with its later budget start, reads at +23.6 ps; the flat run's worst at SS is ``u_partition5/fin_granules[0]`` into ``u_steer.fin_granules_q[45]`` (+21.1 ps). At FF both runs' worst hold path is ``u_tracker.entry[123].contents[33]`` into ``u_tracker.entry[122].contents[31]`` (+8.6 ps).
