Partition clock tree and routing run
====================================

The partition was taken from synthesis to GDS with ``make finish views handoff BLOCK=mwl_partition`` (the routing stage at ``THREADS=6``) on the flow of commit ``2aae33d`` and the RTL of commit ``fe9f415``. Detailed routing finished with no violations and no antenna violations, and the GDS streamed with every cell filled except the fakeram macros, which the kit ships without layout.

.. image:: mwl_partition_final.png
   :width: 450

==================  ===========  ===========  ===========  =====================
stage               WNS ps (SS)  TNS ps (SS)  cells        note
==================  ===========  ===========  ===========  =====================
placement           +73.2        0            24,455       estimated clock
clock tree          +79.4        0            28,663       1,885 hold buffers
global route        +1.2         0            29,122       overflow 0
routed, extracted   -58.5        -109.7       29,122       OpenRCX, flow's own
==================  ===========  ===========  ===========  =====================

Three runs decided the clock tree. With the SRAM clock pins left on the net, the tree builder put them on a macro tree of their own. Hung instead on a net of the register tree three buffer levels up, they still landed behind their channel registers (107 ps of wire from the tree's net to the pin of bank 2 at FF), and hold repair used 8,590 buffers and stopped at its buffer limit once. Each SRAM now has a clock buffer of its own beside its pin, fed from the free-running tree buffer whose output lands nearest 110 ps ahead of the registers' mean, and the chains are stitched again along the tree's leaves. Hold repair then took 1,885 buffers.

Global routing first overflowed by 2,187 tracks after one pass, in the north band over the middle, where the banks' read data meets the wave registers. A placement at 0.55 density gave 4,575, and a north band 6 um taller gave 3,821. Derating M2 like the other layers (0.25 in place of 0.5) gave 525 after one pass and 0 after fourteen, which the flow now uses. Fencing the wave registers in the north band needed more than 30 passes and 4,807 hold buffers, and was dropped. The tree's double-spacing rule on its root nets made the router restart its passes net by net, so the tree is built without it.

Setup is not met after routing. The worst paths are the granule list's free-head update (-58.5 ps) and the payload read address (-37.0 ps), and the wave output ``wave_payload[57]``, whose port buffer sits beside its register about 130 um from the pin. The routed slack is 60 ps below the global-route figure and about 130 ps below the placement and clock-tree figures, so the stage WNS target (each stage within 50 ps of the signed-off WNS) is not met either. The next pass repairs the routed database by ECO and places the wave port buffers at their pins.

Not run in this record: sign-off's own timing, drop and physical checks, which are in the sign-off run of the same database (``build/signoff/mwl_partition``).
