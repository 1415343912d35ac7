RC correlation of the routed partition
======================================

This record is written by ``scripts/rc_correlation/rc_correlation.py`` (``make check-rc``). Edit the script, not the record.

Placement, clock tree synthesis and global routing estimate wire resistance and capacitance from the flow's layer table (flow/lib/layer_rc.tcl), which the flow sources for every stage. The specification requires each layer from M2 to M6 to lie within 10% of OpenRCX extraction on the routed partition, for resistance and for capacitance per unit length.

The routed database is extracted with the platform's OpenRCX rules, keeping every wire shape as its own resistor (``-max_res 0 -no_merge_via_res``). Each layer's extracted value is the sum of resistance, or of capacitance to ground and to neighbouring nets, over all signal and clock wire segments on that layer, divided by their total length. Vias are left out of the layers' values. The difference is that of the value before routing, relative to the extracted one. A layer with fewer than 50 segments cannot be measured and fails.

Run
---

========  ================================================================
database  ``build/mwl_partition/routed.odb`` (sha256 ``c51f7a1296acd2a1``)
checkout  commit 5b0fd00
result    PASS: M2 to M6 within 10%, worst M4 C +2.0%
========  ================================================================

Per layer
---------

================================  ========  ===========  =========================  ====================  ================  ========================  ===================  ================
layer                             segments  length (um)  R before routing (ohm/um)  R extracted (ohm/um)  R difference (%)  C before routing (fF/um)  C extracted (fF/um)  C difference (%)
================================  ========  ===========  =========================  ====================  ================  ========================  ===================  ================
M2                                133396    57221        29.71                      29.71                 +0.0              0.1828                    0.1807               +1.2
M3                                167692    134648       31.29                      31.29                 +0.0              0.1735                    0.1730               +0.3
M4                                63582     93876        18.04                      18.04                 +0.0              0.2059                    0.2019               +2.0
M5                                24315     86706        18.99                      18.99                 +0.0              0.1919                    0.1901               +0.9
M6                                7062      49791        11.88                      11.88                 +0.0              0.2040                    0.2017               +1.1
signal wires, placement estimate  358517    384526       22.96                      23.23                 -1.2              0.1894                    0.1867               +1.4
clock wires, tree estimate        37530     37716        24.56                      24.16                 +1.6              0.1924                    0.1937               -0.7
V1 (ohm a via)                    91365     n/a          17.20                      17.20                 +0.0              n/a                       n/a                  n/a
V2 (ohm a via)                    221442    n/a          17.20                      17.20                 +0.0              n/a                       n/a                  n/a
V3 (ohm a via)                    87017     n/a          17.20                      17.20                 +0.0              n/a                       n/a                  n/a
V4 (ohm a via)                    32308     n/a          11.80                      11.80                 +0.0              n/a                       n/a                  n/a
V5 (ohm a via)                    13780     n/a          11.80                      11.80                 +0.0              n/a                       n/a                  n/a
================================  ========  ===========  =========================  ====================  ================  ========================  ===================  ================

The rows below the layers are shown, not judged. They compare the single signal value that placement uses before any layer is assigned, and the clock tree's value, with the extracted values over every layer of those nets, and each cut layer's resistance a via, which the estimate adds apart from the wires, with the extracted mean.
