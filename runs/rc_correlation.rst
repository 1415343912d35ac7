RC correlation of the routed partition
======================================

This record is written by ``scripts/rc_correlation/rc_correlation.py`` (``make check-rc``). Edit the script, not the record.

Placement, clock tree synthesis and global routing estimate wire resistance and capacitance from the flow's layer table (flow/lib/layer_rc.tcl), which the flow sources for every stage. The specification requires each layer from M2 to M6 to lie within 10% of OpenRCX extraction on the routed partition, for resistance and for capacitance per unit length.

The routed database is extracted with the platform's OpenRCX rules, keeping every wire shape as its own resistor (``-max_res 0 -no_merge_via_res``). Each layer's extracted value is the sum of resistance, or of capacitance to ground and to neighbouring nets, over all signal and clock wire segments on that layer, divided by their total length. Vias are left out of the layers' values. The difference is that of the value before routing, relative to the extracted one. A layer with fewer than 50 segments cannot be measured and fails.

Run
---

========  ================================================================
database  ``build/mwl_partition/routed.odb`` (sha256 ``9c40dac724a4356d``)
checkout  commit 919ca1d
result    PASS: M2 to M6 within 10%, worst M4 C +3.5%
========  ================================================================

Per layer
---------

================================  ========  ===========  =========================  ====================  ================  ========================  ===================  ================
layer                             segments  length (um)  R before routing (ohm/um)  R extracted (ohm/um)  R difference (%)  C before routing (fF/um)  C extracted (fF/um)  C difference (%)
================================  ========  ===========  =========================  ====================  ================  ========================  ===================  ================
M2                                126700    53409        29.71                      29.71                 +0.0              0.1828                    0.1785               +2.4
M3                                159096    127452       31.29                      31.29                 +0.0              0.1735                    0.1700               +2.1
M4                                57676     88833        18.04                      18.04                 +0.0              0.2059                    0.1990               +3.5
M5                                20058     80907        18.99                      18.99                 +0.0              0.1919                    0.1878               +2.2
M6                                5244      46075        11.88                      11.88                 +0.0              0.2040                    0.1992               +2.4
signal wires, placement estimate  333163    360632       22.96                      23.25                 -1.2              0.1894                    0.1840               +2.9
clock wires, tree estimate        35611     36044        24.56                      24.31                 +1.0              0.1924                    0.1906               +1.0
V1 (ohm a via)                    89220     n/a          17.20                      17.20                 +0.0              n/a                       n/a                  n/a
V2 (ohm a via)                    210694    n/a          17.20                      17.20                 +0.0              n/a                       n/a                  n/a
V3 (ohm a via)                    80134     n/a          17.20                      17.20                 +0.0              n/a                       n/a                  n/a
V4 (ohm a via)                    27486     n/a          11.80                      11.80                 +0.0              n/a                       n/a                  n/a
V5 (ohm a via)                    10230     n/a          11.80                      11.80                 +0.0              n/a                       n/a                  n/a
================================  ========  ===========  =========================  ====================  ================  ========================  ===================  ================

The rows below the layers are shown, not judged. They compare the single signal value that placement uses before any layer is assigned, and the clock tree's value, with the extracted values over every layer of those nets, and each cut layer's resistance a via, which the estimate adds apart from the wires, with the extracted mean.
