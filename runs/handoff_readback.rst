Hand-off read-back
==================

The hand-off sets of both levels were written by ``scripts/handoff/handoff.sh``, the recipe of ``make handoff``, called directly with 2 threads on copies of the final files in a build folder of their own, whose stamps do not follow the present flow files. They were read back there by the ``check-handoff`` target of ``scripts/handoff.mk`` (``scripts/handoff/readback.py``). The databases are those that the two sign-off runs list as their inputs, with the same hashes:

=========  ======================================================================  ===================  ===================
level      build                                                                   final.odb (SHA-256)  final.gds (SHA-256)
=========  ======================================================================  ===================  ===================
partition  ECO of the build of commit ``1a7bde1``, with the stream of ``8ece7ac``  ``c64aee205f1d...``  ``df3fb9300930...``
top        build of commit ``db89301``, on the partition views above               ``07d0264c621c...``  ``8ef18f3322b1...``
=========  ======================================================================  ===================  ===================

That build of the top had not written its own views, so ``flow/lib/views.tcl`` wrote them first from its final database (LEF in 16 s, SS, TT and FF models in 83 to 105 s). Writing the hand-off sets then took 427 s for the partition and 497 s for the top, six constraint sessions each, and the twelve read-back sessions took 696 s.

Each read-back session is a fresh OpenROAD that reads the kit's LEF and Liberty of one corner, the SRAM views, for the top the partition's hand-off LEF and Liberty, and then the level's netlist, SPEF and SDC of one mode and corner. Nothing of the project's constraints or of sign-off is read. Before timing, the script checks every file of the set, that no SDC names a reference pin or leans on a project file, that the LEF and every Liberty model have exactly the netlist's ports, and that the GDS has one top cell with the LEF's outline, with the partition's cell in the top. A session fails on an error, on a warning while the netlist, SPEF or SDC is read, on a loaded net without parasitics, and on an unclocked register or an unconstrained endpoint.

Result
------

``make check-handoff`` passed all 12 sessions (``PASS handoff_readback 12 sessions on mwl_partition, mwl_top``). Every figure equals the sign-off run's at the same mode and corner:

=========  =====  ======  ==========  ==========  =========  =========  ===============  =============  ===========  ===================
level      mode   corner  setup WNS   setup TNS   hold WNS   hold TNS   timed endpoints  unconstrained  unannotated  sign-off setup,
                          ps          ps          ps         ps                                                      hold ps
=========  =====  ======  ==========  ==========  =========  =========  ===============  =============  ===========  ===================
partition  func   SS      +1.9        0           +21.9      0          17,398           0              0            +1.9, +21.9
partition  func   TT      +106.0      0           +15.8      0          17,398           0              0            +106.0, +15.8
partition  func   FF      +139.0      0           +6.3       0          17,398           0              0            +139.0, +6.3
partition  shift  SS      +7084.0     0           +21.9      0          17,398           0              0            +7084.0, +21.9
partition  shift  TT      +7156.0     0           +15.8      0          17,398           0              0            +7156.0, +15.8
partition  shift  FF      +7189.0     0           +6.3       0          17,398           0              0            +7189.0, +6.3
top        func   SS      +24.6       0           +17.1      0          23,223           0              0            +24.6, +17.1
top        func   TT      +184.3      0           +2.5       0          23,223           0              0            +184.3, +2.5
top        func   FF      +262.8      0           -7.0       -7.6       23,223           0              0            +262.8, -7.0
top        shift  SS      +361.5      0           +15.8      0          23,303           0              0            +361.5, +15.8
top        shift  TT      +577.5      0           +2.5       0          23,303           0              0            +577.5, +2.5
top        shift  FF      +641.5      0           -7.0       -10.2      23,303           0              0            +641.5, -7.0
=========  =====  ======  ==========  ==========  =========  =========  ===============  =============  ===========  ===================

The top misses hold at FF on 2 endpoints in func mode (the tracker scan path ``u_tracker.entry[24].contents[12]`` to ``entry[58].contents[21]/SI`` at -7.0 ps, ``pw_data_west[490]`` to ``tq_valid[0]`` at -0.6 ps) and on 5 in shift mode, where ``scan_in[6]`` and ``scan_in[38]`` into partitions 0 and 4 (-1.1 ps) and ``scan_in[1]`` (-0.4 ps) are added. Sign-off counts the same 2 and 5 endpoints. At SS in func mode the port paths read, for the partition, +84.0 ps setup and +30.7 ps hold from the inputs and +50.4 ps and +105.7 ps to the outputs, and for the top +361.5, +23.4, +149.0 and +121.1 ps.

Each SDC names the register that its budgets count from. It is the one that sign-off's own reading of the project constraints chose, at every mode and corner of both levels (``u_payload.buffer0[502]`` at SS for the partition, ``u_tracker.entry[11].contents[2]`` for the top's clk and ``tasks_out_snapshot[15]`` for its hclk).

Cause and fix
-------------

The first hand-off constraints gave an output ``-max`` delay the reference register's early arrival, as for a capture clock. Read back, the partition's output setup at SS was -0.8 ps against +50.4 ps in sign-off. The timer's report of the wave output on the project constraints (``wave_payload[57]``, with most of the clock tree left out) showed why:

.. code-block:: text

   1250.0 1250.0   clock clk (rise edge)
      0.0 1250.0   clock source latency
     55.5 1305.5 ^ clk (in)
   ...
     48.1 1642.4 ^ clkbuf_leaf_20__22524_/Y (BUFx8_ASAP7_75t_L)
      0.3 1642.8 ^ u_payload.buffer0[502]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -40.0 1602.8   clock uncertainty
      0.0 1602.8   clock reconvergence pessimism
   -800.0  802.8   output external delay

The reference pin counts with its late arrival (392.8 ps) for a ``-max`` delay on an output as on an input, and with its early one for ``-min``. With that rule every figure matched.

In shift mode the first read-back found 10,938 unconstrained endpoints, all on registers behind clock gates. The kit's ICG arc from CLK to GCLK is conditional on ENA or SE, and OpenSTA passes no rising edge through it where SE is held at 1. The hand-off session had been misled the same way: with those registers out of the mean it took ``wave_payload[91]`` (late 387.5 ps) as reference, and shift setup read 7089.3 ps against 7084.0 ps in sign-off. Both sessions now read the kit's SEQ libraries without that condition (``unconditional_gates`` in ``flow/lib/sta_common.tcl``, which the flat timing check uses too), and the reference registers and figures then agree with sign-off. The top's reset inputs carry one delay for both sides, which is now written as a ``-max`` and a ``-min`` delay with their own arrivals.

Bad input
---------

``make check-handoff-bad`` (``tests/cases/handoff_budget_removed.sh``) links the partition's set into a new folder, removes the two output delays of ``wave_valid`` from ``mwl_partition_func_ss.sdc`` and reads back func mode at SS:

.. code-block:: text

   FAIL handoff_readback 1 of 1 sessions: mwl_partition func ss: 1 unconstrained endpoints
   PASS handoff_readback_bad the SDC without the budget of wave_valid failed

By hand, and not kept as cases, the read-back also stopped on a missing ``mwl_partition_tt.spef`` (``missing or empty``), on the project's own SDC in place of a hand-off SDC (``does not stand alone: /opt/signoff``), on a SPEF cut before its 20,000th net (``9934 unannotated drivers``) and on the top read without the partition's set.

Not checked
-----------

- The hand-off GDS was checked for its top cell, outline and partition cell only. Its DRC and LVS are sign-off's, on files with the same hashes. The SRAM cells are empty because the kit has no SRAM layout.
- The LEF was checked for pin names, supply pins and size, not for pin shapes against the database.
- The top's own timing models were checked for their pins only, since nothing here places the top. The partition's models were used as the top's timing, as in sign-off.
- The three SPEF files of a level are one extraction, since the kit has one set of rules.
- Slew, capacitance, fanout, clock slew, pulse width and the port-skew window are sign-off's and were not repeated. The read-back had recovery, removal and clock-gating checks on.
- No other timer than OpenROAD's read the set. The checksums in ``SHA256SUMS`` were verified by hand (``sha256sum -c``), not by the read-back.
- Figures that rest on the SRAM models, which are typical only, are estimates.

Partition of the build of ed18322
---------------------------------

``make handoff BLOCK=mwl_partition`` at ``1b502a3`` wrote the partition's set from the database that the SIGNOFF PASS run judged (``final.odb`` SHA-256 ``61ad99f5fb71...``, ``final.gds`` ``fea3346b7209...``; runs/mwl_partition_closure.rst), and ``scripts/handoff/readback.py --levels mwl_partition`` (the partition half of ``make check-handoff``, 2 threads) read it back: ``PASS handoff_readback 6 sessions on mwl_partition``. Every figure equals the sign-off run's worst path at the same mode and corner:

=====  ======  =========  =========  ===============  =============  ===========  =====================
mode   corner  setup WNS  hold WNS   timed endpoints  unconstrained  unannotated  sign-off setup, hold
                ps         ps                                                     ps
=====  ======  =========  =========  ===============  =============  ===========  =====================
func   SS      +19.2      +9.5       17,394           0              0            +19.2, +9.5
func   TT      +146.7     +8.3       17,394           0              0            +146.7, +8.3
func   FF      +199.9     +1.6       17,394           0              0            +199.9, +1.6
shift  SS      +7049.5    +9.5       17,394           0              0            +7049.5, +9.5
shift  TT      +7146.7    +8.3       17,394           0              0            +7146.7, +8.3
shift  FF      +7199.9    +1.6       17,394           0              0            +7199.9, +1.6
=====  ======  =========  =========  ===============  =============  ===========  =====================

Setup and hold TNS are 0 in every session. ``make check-handoff-bad`` on this set failed as it must: with the output delays of ``wave_valid`` left out of one SDC, the read-back found 1 unconstrained endpoint (``FAIL handoff_readback 1 of 1 sessions: mwl_partition func ss``). The top's half has not run on this partition: the top of this partition's views is not yet built.

Both levels: partition of ``ed18322`` with pin limits, top of ``a89ec44``
--------------------------------------------------------------------------

The partition's views were written again with their pin limits (``9c75ee2``), so ``make handoff BLOCK=mwl_partition`` wrote its set once more from the same signed-off database (its Liberty files carry 645 input limits each), and ``make handoff BLOCK=mwl_top`` wrote the top's from the database of its OPEN run (runs/mwl_top_trial.rst), both in the checkout of ``25b6557``. ``make check-handoff`` (2 threads, 10.7 minutes): ``PASS handoff_readback 12 sessions on mwl_partition, mwl_top``. The partition's figures are those of the table above. The top's:

=====  ======  =========  =========  ===============  =============  ===========  =====================
mode   corner  setup WNS  hold WNS   timed endpoints  unconstrained  unannotated  sign-off setup, hold
                ps         ps                                                     ps
=====  ======  =========  =========  ===============  =============  ===========  =====================
func   SS      +30.6      +19.5      23,234           0              0            +30.6, +19.5
func   TT      +108.2     +14.5      23,234           0              0            +108.2, +14.5
func   FF      +156.9     +8.3       23,234           0              0            +156.9, +8.3
shift  SS      +357.7     +14.9      23,314           0              0            +362.1, +14.9
shift  TT      +521.6     +14.5      23,314           0              0            +521.6, +14.5
shift  FF      +612.2     +8.3       23,314           0              0            +612.2, +8.3
=====  ======  =========  =========  ===============  =============  ===========  =====================

Every figure equals sign-off's but shift-mode setup at SS, where the hand-off set reads 4.4 ps less than sign-off's setup item. Read later, on the reports of both: the read-back's setup figure counts recovery checks too, and its worst path there is the recovery check from ``rst_n`` into ``core_rst_n`` (357.7 ps in the hand-off session's report and in sign-off's); sign-off lists recovery as an item of its own (0.35767 ns) beside setup (0.36208 ns), and its figure ``setup_slack_shift_SS_ns`` is 0.357665 ns, equal to the read-back's. The last column above gave the setup item. ``make check-handoff-bad`` was not run again on these sets.

Both levels: partition of ``ed18322``, top of ``ab5ce78`` (signed off)
-----------------------------------------------------------------------

``make handoff BLOCK=mwl_top`` (2 threads, 657 s) wrote the top's set from the database of its PASS run (``0c79a2b``, runs/mwl_top_trial.rst); the partition's set is that of the section above. ``make check-handoff`` (589 s): ``PASS handoff_readback 12 sessions on mwl_partition, mwl_top``. The partition's figures are those of the tables above. The top's, against sign-off's figures ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` (which count recovery with setup):

=====  ======  =========  =========  ===============  =============  ===========  =====================
mode   corner  setup WNS  hold WNS   timed endpoints  unconstrained  unannotated  sign-off setup, hold
                ps         ps                                                     ps
=====  ======  =========  =========  ===============  =============  ===========  =====================
func   SS      +25.2      +20.3      23,234           0              0            +25.2, +20.3
func   TT      +107.4     +10.2      23,234           0              0            +107.4, +10.2
func   FF      +155.6     +2.9       23,234           0              0            +155.6, +2.9
shift  SS      +362.7     +20.2      23,314           0              0            +362.7, +20.2
shift  TT      +525.4     +10.2      23,314           0              0            +525.4, +10.2
shift  FF      +616.1     +2.9       23,314           0              0            +616.1, +2.9
=====  ======  =========  =========  ===============  =============  ===========  =====================

Every figure equals sign-off's. Setup and hold TNS are 0 in every session.

The top of ``8ea750c`` (split step; its release-bar run, runs/mwl_top_trial.rst)
-------------------------------------------------------------------------------

``make handoff BLOCK=mwl_top`` and ``make check-handoff`` in that build's checkout: ``PASS handoff_readback 12 sessions on mwl_partition, mwl_top``. The top's figures, each equal to its run's ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``:

=====  ======  =========  =========  ===============  =============  ===========
mode   corner  setup WNS  hold WNS   timed endpoints  unconstrained  unannotated
                ps         ps
=====  ======  =========  =========  ===============  =============  ===========
func   SS      +28.2      +21.1      23,234           0              0
func   TT      +108.2     +15.5      23,234           0              0
func   FF      +156.7     +1.1       23,234           0              0
shift  SS      +359.1     +18.7      23,314           0              0
shift  TT      +528.8     +15.5      23,314           0              0
shift  FF      +619.6     +1.1       23,314           0              0
=====  ======  =========  =========  ===============  =============  ===========
