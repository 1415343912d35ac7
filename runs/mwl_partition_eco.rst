Partition ECO and sign-off run
==============================

The routed partition of commit ``2aae33d`` was repaired on its extracted parasitics by the ECO stage (``make eco finish views BLOCK=mwl_partition THREADS=8``, flow of commit ``00778be`` with the finish stage of commit ``1a7bde1``) and then judged by ``signoff run signoff/mwl_partition.toml -j 6 --record``. The run ended SIGNOFF FAIL with 26 checks passed and two failed, clocks and electrical.

.. image:: mwl_partition_final.png
   :width: 450

=====================  ===========  ===========  ===========  =========================================
run                    setup SS ps  hold ps      cells        note
=====================  ===========  ===========  ===========  =========================================
routed (before)        -58.5        -2.6 (FF)    29,122       sign-off's figures on the routed database
ECO, flow's report     +1.9         not run      29,406       OpenRCX, SS, func mode
sign-off               +1.9         +6.3 (FF)    29,406       every mode and corner
=====================  ===========  ===========  ===========  =========================================

The ECO buffered 15 ports that met logic directly (the eight scan outputs, scan_in[4], test_mode and the five constant bits of ``wave_local_base``), repaired 73 slew violations with 55 buffers and 13 resized cells, met setup on the two failing endpoints by resizing three cells and swapping one pair of pins, and added 214 hold buffers for 194 endpoints. It then routed 9,302 nets again: those whose pins changed or moved, and every net of a cell within a micron of a changed one. Detailed routing went from 30,841 violations after the first pass to 0 after twelve, and the stage took 88 minutes at 8 threads.

Three attempts decided the stage. Extraction in the same session rewrote the wires and dropped the router's patches, and the first incremental route stopped with a segmentation fault after connectivity errors, so extraction now runs in a session of its own. Rerouting only the 1,171 nets whose pins changed stopped after seven minutes with DRT-1231 on the scan-enable pin of an untouched flop beside a new hold buffer, which led to the one-micron neighbourhood. Destroying the wires ahead of ``global_route -end_incremental`` made the global router route all 9,302 nets again (more than 20 minutes, stopped), so the wires now go after it and the detailed router takes them from their kept guides.

The first sign-off run of the ECO database read 28 nets as unannotated and could not run power and drop analysis: OpenSTA's SPEF reader lost the pins of the port buffers, whose names held a bus subscript followed by text (``scan_out[7]_eco_buffer4254``). The finish stage now renames such instances. The earlier run on the routed database had also reported thousands of Min_Area and corner-spacing markers and 13 M2 wires missing from the GDS. The first came from writing the final database after extraction, which drops the router's patches, and the second from KLayout's reading of a DEF wire that turns back within its extension. Both are gone: the finish stage writes its files before extraction and the stream draws every wire segment of the database.

=================  ========================================================================
sign-off check     result
=================  ========================================================================
slack              36 of 36: setup +1.9 ps at SS, hold +6.3 ps at FF, shift mode included
routing, drc, lvs  pass: 0 router markers, 0 judged DRC markers, GDS matches the database
power, ir          37.84 mW at TT on ``test=stream,seed=1``; drop 0.54% VDD, 0.44% VSS
gatesim            16 of 16 after the bench fix (commit ``eb98f76``)
clocks             fail: one clock pin at 60.339 ps at TT, limit 60
electrical         fail: 19 pins over the 0.32 ns slew limit at SS, worst 0.439 ns
=================  ========================================================================

The two misses are left for a second ECO round, which routes only the changed nets. The slew misses are on signal inputs whose nets were rerouted by this round (``_38144_/D`` at 0.439 ns, ``_38112_/C1`` at 0.400 ns), and the clock pin is ``u_expander.entry[3][35]`` on a leaf that the round also rerouted.

The project's own checks on this database: SLVT share 6.42% (pass), utilization and channels (pass), scan shift through all eight chains (pass), RC correlation (fail on M2 to M4 resistance, see ``rc_correlation.rst``), stage WNS (fail, placement +73.2 and clock tree +79.4 ps against +1.9 ps signed off).
