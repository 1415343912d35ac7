Port defects run
================

Release 1.0 (``5b0fd00``) had three faults at its ports and two in its set-up, each mended in the RTL, the constraints or the technology set-up at ``899dbaf``, ``1d85bd1`` and ``e14db9f``:

- The expander counted a wave as outstanding at the edge of its issue, one cycle before the wave port drives it, while a credit reaches the count one cycle after its port cycle. A credit of cycle c was therefore judged against the waves of cycle c + 1, so a stray credit in the cycle before a wave was taken, and three waves went out with WAVE_CREDITS at 2. A credit is now judged against the count less the previous cycle's issue (``issue_q``).
- The hclk copies of TASKS_IN and TASKS_OUT were cleared by the core reset alone, so a read soon after a fabric reset returned the count from before it (276, last held 64.4 hclk cycles before the data phase). They are now cleared by either reset.
- The snapshot acknowledge reset to 0 while its synchronized request was still 1, so the holding registers reloaded in a core reset while hclk could be loading them. The acknowledge is now held at 1 through the core reset, as the bundle's is.
- ``hresetn`` was bounded only by ``set_max_delay -ignore_clock_latency`` with no hold check, although the address-phase flag ``u_regs.held`` samples it on hclk. It is now an hclk input with the AHB-Lite budget (setup and hold, in both modes), and the bound without a removal check stays only on its paths to the reset synchronizer's ``RESETN`` pins. Sign-off's ``sdc`` check needs a budget for it, so the top's configuration gives it the AHB-Lite input budget (0 to 1.25 ns): the early run on the top's netlist failed ``sdc`` without it (``hresetn: no [[timing.port]] gives input_ns``) and passed with it.
- The technology set-up wrote TT at 0 C and FF at 25 C. It now gives the kit's libraries' conditions (TT 0.7 V, 25 C; FF 0.77 V, 0 C). No stage reads these figures.

Tests
-----

Each new test was run on release 1.0's RTL (its ``mwl_expander.v`` and ``mwl_cfg_cdc.v`` in a scratch checkout) and on the mended RTL, with ``signoff run ... --only lock,design,bench``:

===========================  ====================================================================================  ==========
run                          on release 1.0's RTL                                                                  mended RTL
===========================  ====================================================================================  ==========
partition ``stray``          ``wave issued with 2 waves already holding the 2 credits``                            pass
top ``errors``               ``partition 0 issued a wave with 2 credits outstanding (limit 2)``                    pass
top ``fabric_reset``         ``TASKS_IN read 276, a count that last held 64.4 hclk cycles before the data phase``  pass
``make check-cdc-snapshot``  holding registers changed between the acknowledge and the load in 16 of 48 phases     pass
===========================  ====================================================================================  ==========

With mutants and coverage (``make bench-mwl_partition``, ``make bench-mwl_top``): partition 30 of 30 and 19 of 20 mutants, lines and branches 100%; top 29 of 30 and 19 of 20, lines 99.6% and branches 99.7%. The survivors are those listed in the testbench notes. CI (``.ci/run`` with an empty HOME in a fresh clone of ``5181ba9``): ``ci: 19 passed, 0 failed`` in 12 min 35 s.

Run
---

``make finish views handoff BLOCK=mwl_partition`` at ``899dbaf`` in a checkout of its own, its ``build`` a link to an empty folder, from 20:23:22 on 2026-12-27, and then ``make signoff`` in the same checkout and folder at ``a77f7bb`` from 22:53:54. Between the two commits no input of the partition's layout stages changed except the partition's design description (its bench list), so ``make signoff`` ran the partition's synthesis again (38 s, the same netlist) and its hand-off set (308 s) and went on to the lanes.

==================  ========  ==============================================================================
stage               time      result
==================  ========  ==============================================================================
synthesis           39 s      23,922 cells (sign-off's count)
floorplan           57 s
placement           150 s     WNS +94.6 ps, 24,518 cells
clock tree          473 s     WNS +52.2 ps, 1,521 hold buffers, one leaf split (57.6 ps)
global route        469 s     WNS +26.0 ps, overflow 0, 397 hold buffers
detailed route      1,817 s   0 violations
first ECO round     2,417 s   6 ports buffered, 42 buffers in 29 nets and 5 drivers sized up for slew, 241
                              hold buffers; 7,384 nets routed again, clean in one attempt
second ECO round    3,088 s   4 slew buffers in 2 nets, 40 hold buffers; 1,606 nets routed again, clean in
                              the third attempt (two stopped on DRT-1231 at a D and an SE pin)
finish              86 s      WNS +16.6 ps, 29,191 cells
views               126 s     LEF and one Liberty file for each corner, each in a session of its own
==================  ========  ==============================================================================

The partition's layout took 150 min, against about 3 h 45 min for release 1.0's (detailed route 50 min, ECO rounds 92 and 56 min there).

Partition sign-off and own checks
---------------------------------

.. image:: port_defects_partition.png
   :width: 60%

``signoff run signoff/mwl_partition.toml -j 3 --record``, in the partition's lane of ``make signoff``, 2,504 s: **SIGNOFF PASS mwl_partition: 28 passed**; not applicable: frozen, antenna, rebuilt, levels, faults, record (it wrote 14 figures to ``runs/signoff.csv``).

========================  =================  ==============
figure                    release 1.0        this run
========================  =================  ==============
setup at SS               +19.2 ps           +16.6 ps
hold at FF                +1.6 ps            +9.2 ps
synthesized cells         23,922             23,922
final cells               30,190             29,191
cell area                 5,444.4 um2        5,364.5 um2
wire length               415,650 um         390,234 um
power at TT               36.91 mW           36.76 mW
========================  =================  ==============

The size check passes (23,922 synthesized cells against 1.5 times the planned 24,000). The top's synthesized netlist of the same run gives 18,975 cells in ``signoff run signoff/mwl_top.toml --only size`` (at most 1.5 times the planned 16,000, 24,000), as it did on partition views from the partition's placement.

Own checks, in the same lane: scan shift (8 chains, 7,747 scan flops), reset-x on the RTL and the final netlist, SLVT share 6.46% (1,887 of 29,191 cells), channels, floorplan and RC correlation (worst M4 C +3.5%) pass, and each bad case fails them as it must. The stage-WNS check fails:

::

  stage      wns_ps  margin_ps  signoff_ps  difference_ps
  place        94.6       30.0        16.6          +78.0
  cts          52.2       35.0        16.6          +35.6
  groute       26.0       30.0        16.6           +9.4
  FAIL stage_wns worst place +78.0 ps from signed-off 16.6 ps, limit 50 ps

The worst path is the same at every stage, ``u_payload.front_first`` to ``u_payload.read_addr[6]``. Placement times it with the estimated 380 ps at both flops. The tree clocks the launch flop at 383.9 ps and the capture flop at 331.3 ps (16.8 ps of reconvergence credit), which takes 35.8 ps, and after routing the launch is at 415.3 ps and the capture at 353.6 ps (19.0 ps credit), 42.7 ps in all. The two flops sit behind different clock gates (``_38700_`` and ``_38699_``) whose branches part after ``delaybuf_32_clk``, 164 ps from the pin, so about 230 ps of each path is not common: of the 42.7 ps, about 20 ps is the nominal skew between the branches and about 23 ps the 5% derates on their uncommon parts, neither of which an ideal clock at placement carries. The routed data path is 34 ps longer than placement's estimate (1,125.8 ps against 1,092.4 ps). Placement therefore reads 78 ps better than sign-off. Release 1.0's placement read +21.4 ps against +19.2 ps signed off. The target was missed in this run and stood in the pending list until the mend below.

Stage WNS mend
--------------

An ideal clock at placement takes none of the derates and none of the skew between branches, so the partition's placement now gives the clock 20 ps of source latency late and 20 ps early (``flow/blocks/mwl_partition/place.tcl``, ``892cde8``), which launches every path 20 ps later and captures it 20 ps earlier, with no reconvergence credit. The 20 ps stands for about 12 ps of derate on 230 ps of uncommon tree and about 10 ps of skew on each side. Placement reads the worst path with the launch at 400 ps and the capture at 360 ps:

::

  stage      wns_ps  margin_ps  signoff_ps  difference_ps
  place        54.6       30.0        16.6          +38.0
  cts          52.2       35.0        16.6          +35.6
  groute       26.0       30.0        16.6           +9.4
  PASS stage_wns worst place +38.0 ps from signed-off 16.6 ps, limit 50 ps

The worst path stays above placement's 30 ps margin, so global placement and repair do the same work, and ``placed.odb`` and ``placed.def`` are byte for byte those of the run at ``a77f7bb``. The inputs of the tree and of every later stage are therefore unchanged, and ``make`` keeps them. A first form of the mend (``9642f6b``) gave each clock pin a late and an early latency in the shared estimate (``flow/lib/clock.tcl``). It read the same +54.6 ps and mirrored one cell, but that file is an input of the tree, global route and the ECO rounds at both levels, so both layouts would have run again (about 2.5 h for the partition and 3.3 h for the top). ``892cde8`` moved the spread into the partition's placement hook, which only placement reads.

Top
---

The top's layout runs in the same ``make signoff`` run beside the partition's lane, at 12 threads, on the partition's new views:

==================  ========  ==============================================================================
stage               time      result
==================  ========  ==============================================================================
synthesis           31 s      18,975 cells (sign-off's count)
floorplan           285 s
placement           545 s     WNS +34.6 ps, 31,100 cells
clock tree          534 s     WNS -26.8 ps (``u_intake.read_ptr`` to the clock gate ``_28875_/ENA``), 34,345
                              cells
global route        2,219 s   WNS -12.2 ps (``cpl7_valid`` into ``u_gates.cpl_valid_q[7]``, whose clock
                              arrives 88 ps before the registers' mean), overflow 0, 35,442 cells
detailed route      2,408 s   0 violations
first ECO round     2,999 s   extracted setup -42.2 ps, hold -15.1 ps before it; ``test_mode`` buffered, six
                              leaves split, 106 delay buffers on 62 leaves, 29 slew buffers, 6 drivers sized
                              up, 4 nets split, 198 hold buffers, no setup miss left on the estimates;
                              39,031 nets routed again, clean in one attempt; extracted after it setup
                              -8.9 ps, hold -4.1 ps
second ECO round    3,368 s   9 leaves delayed by 9 buffers, 5 slew buffers in 10 nets, 2 drivers sized up, 4
                              nets split, one pin swap for setup, 41 hold buffers; 39,090 nets routed again,
                              clean in one attempt
threshold swap      165 s     setup -13.5 ps at SS and hold +8.6 ps at FF on its extraction before it; 11
                              cells to SLVT on the paths to ``cpl_error_q[3]`` and
                              ``u_steer.launch_done_q[3]``; setup +21.6 ps after it
finish              173 s     WNS +21.6 ps, 35,845 cells
==================  ========  ==============================================================================

The second ECO round was lost at the end of the session in which the run began, and ran again from its start at 02:33 on 2026-12-28, in ``make signoff`` at ``57479d3`` in the same checkout and build folder (no input of the top's stages differs from ``a77f7bb``). That run was stopped once the top's layout and hand-off set were written, before either level's sign-off, and ``make signoff`` started again at ``0c36d0b`` (below).

Run at 0c36d0b
--------------

``make signoff`` in the same checkout and build folder at ``0c36d0b`` (the stage-WNS mend, and the pending list empty), from 03:47:12 on 2026-12-28, with ``SIGNOFF_SIDE_CORES=6 SIGNOFF_CORES=12``. Only the partition's placement ran again (145 s, ``placed.odb`` byte for byte as before), since its hook is an input of that stage alone; every other stage of both levels kept its database, and the hand-off sets were written again. The run took 5,172 s.

Partition: **SIGNOFF PASS mwl_partition: 28 passed** (``signoff run signoff/mwl_partition.toml -j 6 --record``, 1,345 s), with the figures of the run at ``a77f7bb`` (setup +16.6 ps at SS, hold +9.2 ps at FF, 29,191 cells, 36.76 mW). Every own check of the partition passes, stage WNS among them (+38.0 ps, above), and each bad case fails.

.. image:: port_defects_top.png
   :width: 70%

Top: **SIGNOFF FAIL mwl_top: 28 passed; failed: slack, electrical** (``signoff run signoff/mwl_top.toml -j 12 --record``, 3,408 s):

::

  fail slew/func/SS: 2 pins over; worst _25996_/A 0.3305 ns (at most 0.32), scan_out_12__port_buffer14310/Y 0.324 ns (at most 0.32)
  fail recovery/shift/SS: -0.16284 ns (at least 0), hresetn to fabric_rst_n$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.3256 ns in all
  fail recovery/shift/TT: -0.11872 ns (at least 0), hresetn to fabric_rst_n$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.2373 ns in all
  fail recovery/shift/FF: -0.093907 ns (at least 0), hresetn to fabric_rst_n$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.1877 ns in all

Otherwise: func setup +21.6 ps at SS, hold +8.6 ps at FF (+17.1 ps at SS) in both modes, clock slew 49.9 ps at TT, port skew 54.8 ps, IR 0.83% VDD and 0.94% VSS, 35,845 cells, 301.9 mW; DRC, LVS, equivalence, gate-level simulation, levels and mutants pass.

- Recovery in shift mode. The SDCs bound ``hresetn``'s paths to the reset synchronizers' ``RESETN`` pins by ``set_max_delay 2500 -ignore_clock_latency``, which counts the input delay. In func mode that delay is 1250 ps, but in shift mode it is 2500 ps, so the shift bound left nothing for the 60 ps of wire and buffers and the 21 ps recovery time. The bound of shift mode is now one hclk period of that mode, 10,000 ps (``b02f99e``). No stage of the flow reads the shift SDC except placement's check of its names, but both SDCs are inputs of every stage of the top, so its layout runs again from placement.
- Slew. ``_25996_/A`` is on the net from ``pw_data_east[130]``'s QN (an SDFHx1) with 21.3 fF of wire, and ``scan_out[12]``'s port buffer (BUFx3) drives 68.1 fF of wire to the west edge, 276 um away. The flow's own extraction of the final database reads both the same. The second ECO round had repaired slew to 288 ps on the first round's extraction and then routed 39,090 nets again, and the threshold swap, the last stage on the routed database, did not look at slew. The swap now also sends to SLVT the driver of each net with a pin over the limit less the flow's margin (288 ps), flip-flops and port drivers included, since a swap keeps every pin and wire, and takes a swap back if it brings hold at FF below the margin. Run on this run's second-round database and extraction (outside ``make``), it swapped 7 drivers (one more, a partition output, has no SLVT twin), left no pin over 320 ps (``_25996_/A`` 289.5 ps, the port buffer 273.8 ps), and kept setup +21.6 ps at SS and hold +8.6 ps at FF.
- Flat timing and the power ratio failed in the top's lane of ``make signoff`` on ``no file build/signoff/mwl_top/layout/final.v``: they read the netlist and parasitics that the top's sign-off writes, and ran before it had started. ``31a60f3`` moves them, with their bad cases, after the top's sign-off. Their bad cases passed in this run only because the top's sign-off had written its files by then.

The top's stage-WNS check on this run passes: placement +34.6, clock tree -26.8 and global route -12.2 ps against +21.6 ps signed off, worst 48.4 ps off (clock tree). The top's own checks that read only the build pass: scan shift (72 chains, 69,166 scan flops), reset-x, SLVT 3.43%, channels, floorplan, hand-off read-back and the crossing simulation, and each bad case fails.

Top layout at b02f99e
---------------------

``make finish handoff build/mwl_top/mwl_top.sources.toml BLOCK=mwl_top`` in the same checkout and build folder at ``b02f99e``, from 05:14:04 on 2026-12-28. Beside it, ``signoff run signoff/mwl_partition.toml --release -j 3`` on the partition of the same build.

==================  ========  ==============================================================================
stage               time      result
==================  ========  ==============================================================================
placement           736 s     WNS +34.6 ps, 31,100 cells
clock tree          572 s
global route        2,248 s   WNS -12.2 ps, 35,442 cells
detailed route      2,397 s   0 violations (the global route's database differed in its bytes, so it ran)
first ECO round     3,020 s   extracted setup -42.2 ps, hold -15.1 ps before it, the same six leaf splits;
                              39,031 nets routed again, clean in one attempt; extracted after it setup
                              -8.9 ps, hold -4.1 ps
second ECO round    stopped   started at 07:52; stopped at 08:00 to end the session between stages
==================  ========  ==============================================================================

Every figure so far equals that of the a77f7bb run. The second round, the swap with its slew pass, finish, the hand-off set and both levels' sign-off ran at ``919ca1d`` (below), from the first round's database.

Partition release bars: ``signoff run signoff/mwl_partition.toml --release -j 3 --out build/signoff/mwl_partition.release`` at ``b02f99e`` on the partition of the same build (whose databases the run at ``0c36d0b`` signed off), from 05:14 to 05:54: **SIGNOFF PASS mwl_partition: 29 passed**, the record's 16 figures within their bounds; not applicable: frozen, antenna, rebuilt, levels, faults.

Run at 919ca1d
--------------

``SIGNOFF_SIDE_CORES=6 SIGNOFF_CORES=12 make signoff`` in a checkout of ``919ca1d`` (no local changes) on the same build folder, 09:51:11 to 12:25:06 on 2026-12-28: ``signoff: 34 passed, 0 failed``, 9,235 s of wall time. Every stamp of the partition's stages matched, so only its hand-off set was written again (242 s). The top went on from the first ECO round's database:

==================  ========  ==============================================================================
stage               time      result
==================  ========  ==============================================================================
second ECO round    2,980 s   39,090 nets routed again, clean in one attempt
threshold swap      83 s      setup -13.5 ps at SS before; 11 cells to SLVT on the paths to
                              ``cpl_error_q[3]`` and ``u_steer.launch_done_q[3]``, none taken back; setup
                              +21.6 ps, hold +8.6 ps at FF after. Slew pass: 7 drivers to SLVT (among them
                              ``pw_data_east[130]``'s flop for ``_25996_/A`` at 330.5 ps and
                              ``scan_out[12]``'s port buffer at 324.0 ps); ``fin_seq_q[31]/D`` at 288.8 ps,
                              driven by ``u_partition4``, printed and left; setup and hold unchanged
finish              131 s
views, hand-off     570 s     the rest of the top's 3,764 s of layout in this run
==================  ========  ==============================================================================

Partition: **SIGNOFF PASS mwl_partition: 28 passed** (``signoff run signoff/mwl_partition.toml -j 6 --record``, 1,572 s), every figure equal to the run at ``0c36d0b`` (setup +16.6 ps at SS, hold +9.2 ps at FF, 33,576 timed endpoints). Its own checks pass and each bad case fails them, stage WNS included (38.0 ps off).

Top: **SIGNOFF PASS mwl_top: 30 passed; not applicable: frozen, antenna, faults, record** (``signoff run signoff/mwl_top.toml -j 12 --record``, 3,293 s, DRC 3,282 s of it on 462 of 2,310 windows):

- setup +21.6 ps at SS in func mode (``u_tracker.head[6]`` into ``u_tracker.entry[38].done``), +365.2 ps in shift mode (the recovery check of ``rst_n`` into ``core_rst_n``); the shift-mode recovery from ``hresetn`` no longer fails;
- hold +8.6 ps at FF in both modes (``u_tracker.entry[123].contents[33]`` into ``u_tracker.entry[122].contents[31]``), +17.1 ps at SS;
- worst slew ``_22886_/A`` 293.0 ps at SS against 320 ps, no pin over; clock slew 49.9 ps at TT; port skew 54.8 ps;
- IR 0.83% VDD, 0.94% VSS; power 301.9 mW at TT; 35,845 cells, 18,975 synthesized; 45,158 timed endpoints;
- DRC, LVS, equivalence, gate-level simulation, crossings, levels and mutants (survivors as listed in the testbench notes) pass.

The top's own checks, in its lane and after its sign-off: scan shift (72 chains, 69,166 scan flops, 241 s), reset-x on the RTL and the final netlists, SLVT share 3.45% (1,237 of 35,845 cells), channels (widest 11.664 um), top floorplan, hand-off read-back (12 sessions), the crossing simulation (48 core reset phases, 338 loads), stage WNS (placement +34.6, clock tree -26.8, global route -12.2 ps against +21.6 ps, worst 48.4 ps off, limit 50), flat timing and the idle power ratio pass, and each bad case fails:

::

  PASS flat_timing mwl_top flat, worst setup +16.7 ps (func ss), hold +8.6 ps (func ff)
  PASS idle_power_ratio 0.0558 (idle 4.264 mW, full load 76.364 mW, limit 0.15, partitions alone 0.0115, parasitics read)

Flat timing by mode and corner: func SS setup +16.7 ps, hold +21.1 ps; func FF hold +8.6 ps; shift SS setup +358.1 ps, hold +21.1 ps; shift FF hold +8.6 ps; no unannotated driver and no unchecked pin.

``runs/signoff.csv`` holds this run's figures (the partition's rows unchanged, the top's new), and ``runs/rc_correlation.rst`` was written again by ``make check-rc`` in it.

Hand-off set and integration figures
------------------------------------

The hand-off sets that this run wrote, and their read-back (``handoff-readback``, 522 s), give the same slack as sign-off in every session:

::

  level          mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  endpoints unconstrained unannotated
  mwl_partition  func   ss           16.6        0.0      25.9       0.0      17381             0           0
  mwl_partition  func   tt          183.4        0.0      17.1       0.0      17381             0           0
  mwl_partition  func   ff          238.6        0.0       9.2       0.0      17381             0           0
  mwl_partition  shift  ss         7072.7        0.0      25.9       0.0      17381             0           0
  mwl_partition  shift  tt         7183.4        0.0      17.1       0.0      17381             0           0
  mwl_partition  shift  ff         7238.6        0.0       9.2       0.0      17381             0           0
  mwl_top        func   ss           21.6        0.0      17.1       0.0      23231             0           0
  mwl_top        func   tt          134.2        0.0      17.6       0.0      23231             0           0
  mwl_top        func   ff          183.7        0.0       8.6       0.0      23231             0           0
  mwl_top        shift  ss          365.2        0.0      17.1       0.0      23311             0           0
  mwl_top        shift  tt          583.0        0.0      17.6       0.0      23311             0           0
  mwl_top        shift  ff          706.3        0.0       8.6       0.0      23311             0           0

  PASS handoff_readback 12 sessions on mwl_partition, mwl_top

The first lines of the hand-off SDCs name the reference registers (the same in both modes): the partition's ``u_granule_list.next_granule[949]`` at SS (early 347.7 ps, late 399.9 ps), ``[455]`` at TT (254.6, 291.2) and ``[329]`` at FF (203.2, 231.4); the top's clk ``u_tracker.entry[104].contents[5]`` at SS (640.1, 727.1), ``fin_seq_q[38]`` at TT (481.4, 543.5) and ``u_steer.owner_dest[2]`` at FF (389.4, 438.2); its hclk ``u_cdc.idle_block`` (102.7 and 120.8 at SS, 76.7 and 89.9 at TT, 62.1 and 72.3 at FF). Sign-off's clocks check gives the mean arrival at the port registers: the top's clk 683.6, 512.4 and 413.8 ps at SS, TT and FF, hclk 129.2, 95.6 and 76.7 ps, the partition's clk 373.8, 272.9 and 217.3 ps.

``PIN_MAP_DB=build/NAME/final.odb openroad -no_init -exit scripts/handoff/pin_map.tcl`` on both final databases, after this run: the pins, supply pins and partition places are those of the floorplan as before (no blockage, obstruction or halo); the partition's 919 port buffers stand a median 109.6 um from their pins, 186.2 um at most (``tq_data[33]``), ``pw_data[245]``'s 139.7 um. The partition's Liberty gives that pin the lowest input limit, 135 ps at SS and TT and 134 ps at FF, up to 319 ps, median 244 ps at SS and 243 ps at TT and FF, over 645 inputs. The top's ``rst_n`` pins of the partitions are driven from ``part_rst_n[0]`` through three or four repeaters.

Release bars
------------

The two commands of ``make release-bars`` ran side by side on the same build, at ``919ca1d``, from 12:57:41 on 2026-12-28, nothing else running:

- ``signoff run signoff/mwl_partition.toml --release -j 3 --out build/signoff/mwl_partition.release`` (to 13:35:27): **SIGNOFF PASS mwl_partition: 29 passed**; not applicable: frozen, antenna, rebuilt, levels, faults; record 16 of 16 within bounds.
- ``signoff run signoff/mwl_top.toml --release -j 12 --out build/signoff/mwl_top.release`` (to 13:48:57, 51 min 16 s, DRC 3,067 s): **SIGNOFF PASS mwl_top: 31 passed**; not applicable: frozen, antenna, faults; record 16 of 16 within bounds.

Release 1.0.1 is commit ``919ca1d``, the design of this run: both levels signed off, every own check passing, and the release bars passed at both levels. The layout picture in the README (``make pictures``) is of this build.
