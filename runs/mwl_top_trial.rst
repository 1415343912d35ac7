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

Not run: the ECO round with every net routed again, and sign-off. The figures rest on the old partition views, whose clock latency differs from what the rebuilt partition will give.
