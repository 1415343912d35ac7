Top second pass and sign-off run
================================

The top was built again from synthesis to GDS with ``make route BLOCK=mwl_top THREADS=6`` and ``make finish BLOCK=mwl_top THREADS=6`` on the flow of commit ``db89301``, with the partition views rewritten by that commit's ``views.tcl`` from the partition's final database of commit ``1a7bde1``, and judged by ``signoff run signoff/mwl_top.toml -j 14 --record`` (figures in ``signoff.csv``). The finish stage took the routed database: the top still has no ECO round.

.. image:: mwl_top_final.png
   :width: 600

What changed against the first pass (``mwl_top_route.rst``):

- The core stands 1.08 um inside the west and east die edges and 0.54 um inside the north and south edges, so the rails and the M5 and M6 straps end short of the edge pins. Detailed route ended with 0 violations after 8 iterations (67 minutes), against 186 at the die edges before.
- The register tree is balanced to its latest registers with delay placed as high in the tree as the registers below allow, instead of delaying each early leaf ahead of its driver, which had delayed clock gates' registers as well. At the clock-tree stage the top's registers spanned 633.8 to 683.1 ps (estimate, SS) after 523 balance buffers, against 455.8 to 659.1 ps before; the partitions' registers were then aligned with 5 buffers at the register tree's root. The root gates are ICGx4, which brought the partitions' registers 60 ps earlier.
- Each scan port gets a buffer ahead of global routing, and the scan ports are timed with shift-mode minimum delays during repair; setup is repaired at global route with 40 ps more margin.
- The partition views leave the test enables free, so they carry the scan ports' arcs.

==================  ===========  ===========  ===========  ==============================================
stage               WNS ps (SS)  TNS ps (SS)  cells        note
==================  ===========  ===========  ===========  ==============================================
placement           -211.4       -867.0       27,632       estimated clock, completion ports not yet moved
clock tree          +17.7        0            30,344       523 balance buffers, 11 far registers buffered
global route        -8.8         -17.3        30,907       hold -5.5 ps on a tracker scan path
routed, extracted   +24.6        0            30,907       flow's own report, 0 router violations
==================  ===========  ===========  ===========  ==============================================

Sign-off, SIGNOFF FAIL, 21 checks passed:

=============  ==========================================================================================
check          result
=============  ==========================================================================================
passed (21)    rebuilt, lock, size, structure, design, bench (15 runs), placement, equiv, coverage, parasitics,
               corners, gatesim (22), power (7.356 mW at TT), grid, macros, rtl, exceptions, sdc, ir (0.245%
               VDD, 0.281% VSS), mutants, goals
passed, with   crossings, routing, lvs, constrained and drc pass every item and fail only on their stale rows
stale rows     in ``signoff/pending``, which this record removes (drc: 0 judged markers, deck on 462 of 2,310
               windows; lvs traced to the cells' pins, no device extraction on ASAP7)
slack          setup passes at every corner and mode (+24.6 ps at SS, ``u_intake.read_ptr`` to
               ``pw_valid[4]``); hold -7.0 ps at FF in func and shift modes on the tracker scan path
               ``u_tracker.entry[24].contents[12]`` to ``entry[58].contents[21]/SI`` (2 and 5 endpoints);
               hold in shift mode at SS +15.8 ps
clocks         port skew passes at every corner (clk 38.7 ps from the mean at SS, against 62.5); clock slew
               63.5 ps at TT on 3 tracker register pins against 60
electrical     184 pins over 0.32 ns at SS: the hclk port drives the hclk root buffer over a long wire
               (1.67 ns at ``clkbuf_0_hclk/A``, 107.6 fF at the port); the rest 0.33 to 0.49 ns on scan port
               buffers and spine nets; port buffers pass
levels         the partition's own run judged its GDS from before the stream fix (see below)
=============  ==========================================================================================

The partition was judged again on its current GDS after this run (``signoff run signoff/mwl_partition.toml -j 14 --record``, 10 minutes): SIGNOFF OPEN, 26 checks passed, and open only on its two listed misses, clock slew 60.339 ps at TT on one pin and 19 pins over the slew limit at SS (worst 0.439 ns), as in ``mwl_partition_eco.rst``.

The crossing of ``hresetn`` into ``u_regs.held`` is listed under scheme other with its reason, and sign-off shows it as not verified.

Own checks on this top: ``make check-scan BLOCK=mwl_top`` passes (72 chains, 69,166 flops through the final top and partition netlists), ``make check-slvt BLOCK=mwl_top`` passes (5.24%), ``make check-channels BLOCK=mwl_top`` passes (widest plain channel 11.664 um), ``make check-floorplan-top DB=build/mwl_top/final.odb`` passes, ``make check-reset-x BLOCK=mwl_top`` passes (on the top's RTL and synthesized netlist). ``make check-flat-timing`` on the sign-off data of both levels fails:

======  ======  ============  ============  ===========  ===========
mode    corner  setup WNS ps  setup TNS ps  hold WNS ps  hold TNS ps
======  ======  ============  ============  ===========  ===========
func    ss      +1.9          0             +17.1        0
func    ff      +237.8        0             -7.0         -7.6
shift   ss      +350.0        0             +3.5         0
shift   ff      +641.5        0             -7.0         -17.0
======  ======  ============  ============  ===========  ===========

Every driver was annotated. The hold miss is the same tracker path that sign-off reports. ``make check-power-ratio`` on the signed-off netlists of both levels (after the partition's run below, with the TT SPEF) passes: idle 4.274 mW against 76.311 mW at full load, a ratio of 0.0560 against 0.15.

Open, for an ECO round at the top and the next build: a buffer at the hclk pin (as the trunk buffer at the clk pin), hold on the tracker scan path, the three clock pins over 60 ps at TT, and the slew misses that the flow's pre-route RC hides (the RC correlation row). A second ECO round on the partition, tried on a copy of its ECO database, stopped with DRT-1231 and ended with 4,030 violations after a full reroute, so the partition's two misses stay open.
