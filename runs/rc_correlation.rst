RC correlation of the routed partition
======================================

This record is written by ``scripts/rc_correlation/rc_correlation.py`` (``make check-rc``). Edit the script, not the record.

Placement, clock tree synthesis and global routing estimate wire resistance and capacitance from the platform's layer table (setRC.tcl), which the technology set-up sources for every stage. The clock tree takes the M5 values for its wires. The specification requires each layer from M2 to M6 to lie within 10% of OpenRCX extraction on the routed partition, for resistance and for capacitance per unit length.

The routed database is extracted with the platform's OpenRCX rules, keeping every wire shape as its own resistor (``-max_res 0 -no_merge_via_res``). Each layer's extracted value is the sum of resistance, or of capacitance to ground and to neighbouring nets, over all signal and clock wire segments on that layer, divided by their total length. Vias are left out of the layers' values. The difference is that of the value before routing, relative to the extracted one. A layer with fewer than 50 segments cannot be measured and fails.

Run
---

========  ==================================================================================
database  ``build/mwl_partition/routed.odb`` (sha256 ``f7a85a5373c35196``)
checkout  commit be5bd4e
result    FAIL: M2 R +55.6%; M3 R +16.1%; M3 C -11.2%; M4 R +12.6%; M5 C -10.6%; M6 C -13.7%
========  ==================================================================================

Per layer
---------

================================  ========  ===========  =========================  ====================  ================  ========================  ===================  ================
layer                             segments  length (um)  R before routing (ohm/um)  R extracted (ohm/um)  R difference (%)  C before routing (fF/um)  C extracted (fF/um)  C difference (%)
================================  ========  ===========  =========================  ====================  ================  ========================  ===================  ================
M2                                132950    55339        46.23                      29.71                 +55.6             0.1845                    0.1828               +0.9
M3                                169154    128730       36.33                      31.29                 +16.1             0.1540                    0.1735               -11.2
M4                                64804     91708        20.31                      18.04                 +12.6             0.1894                    0.2059               -8.0
M5                                25495     82065        19.30                      18.99                 +1.6              0.1716                    0.1919               -10.6
M6                                7914      55081        11.86                      11.88                 -0.1              0.1761                    0.2040               -13.7
signal wires, placement estimate  363292    376619       32.32                      22.96                 +40.7             0.1733                    0.1894               -8.5
clock wires, M5 setting           37025     36304        19.30                      24.56                 -21.4             0.1716                    0.1924               -10.8
V1 (ohm a via)                    89579     n/a          17.20                      17.20                 +0.0              n/a                       n/a                  n/a
V2 (ohm a via)                    222318    n/a          17.20                      17.20                 +0.0              n/a                       n/a                  n/a
V3 (ohm a via)                    88756     n/a          17.20                      17.20                 +0.0              n/a                       n/a                  n/a
V4 (ohm a via)                    33002     n/a          11.80                      11.80                 +0.0              n/a                       n/a                  n/a
V5 (ohm a via)                    15461     n/a          11.80                      11.80                 +0.0              n/a                       n/a                  n/a
================================  ========  ===========  =========================  ====================  ================  ========================  ===================  ================

The rows below the layers are shown, not judged. They compare the single signal value that placement uses before any layer is assigned, and the clock's M5 setting, with the extracted values over every layer of those nets, and each cut layer's resistance a via, which the estimate adds apart from the wires, with the extracted mean.
