Simulation checks
=================

Three simulations cover what the sign-off command does not trace. The scan shift simulation passes a pattern through every chain that the flow stitched into the layout netlist. The reset simulation shows that after the minimum resets no control output of either level is unknown. These two run per level with ``BLOCK=mwl_partition`` or ``BLOCK=mwl_top`` and write into ``build/BLOCK/checks/``. The snapshot simulation runs the counter crossing of the top alone through core resets and writes into ``build/mwl_top/checks/cdc_snapshot/``.

==========================  =====================================================================  ==============================================
target                      what it runs                                                           inputs
==========================  =====================================================================  ==============================================
``check-scan``              scan shift simulation of the layout netlist in Verilator               ``NETLIST``, ``PARTITION_NETLIST``
``check-scan-bad``          the same on a copy of the netlist with one SI moved to another chain   as above
``check-reset-x``           four-state reset run of the RTL and a gate-level netlist in Icarus     ``RESET_NETLIST``, ``PARTITION_RESET_NETLIST``
``check-reset-x-bad``       the RTL run on a copy of the RTL with one reset term removed           the RTL
``check-cdc-snapshot``      ``mwl_cfg_cdc`` alone in Icarus, core resets after snapshot takes      ``rtl/mwl_cfg_cdc.v``
``check-cdc-snapshot-bad``  the same run on a copy whose snapshot acknowledge resets to 0           ``rtl/mwl_cfg_cdc.v``
==========================  =====================================================================  ==============================================

``NETLIST`` defaults to ``build/BLOCK/final.v`` and ``PARTITION_NETLIST`` to ``build/mwl_partition/final.v``. Before routing they can be pointed at ``placed.v``. ``RESET_NETLIST`` defaults to the layout netlist ``build/BLOCK/final.v`` and ``PARTITION_RESET_NETLIST`` to the partition's, as ``make signoff`` has them; CI, which does not lay out, names the synthesized netlists (``build/BLOCK/synth.v``). The top needs both netlists of its kind, because it holds the partition as a cell. A missing netlist, a tool that fails, a simulation that stops or a line that cannot be read fails the check. The last line of every target is ``PASS`` or ``FAIL`` followed by the check's name and its figures.

Cell models
-----------

Both checks read the standard cells as Verilog that Yosys writes from the functions in the kit's Liberty files (AO, INVBUF, OA, SEQ and SIMPLE at TT, in LVT, SLVT and RVT). A flop then updates with a nonblocking assignment, so a clock that passes through buffers and clock gates in zero delay still reaches every flop before any flop changes. The Liberty files give no function for the integrated clock gates, so each ``ICGx*`` cell gets a latch that is open while ``CLK`` is low and stores ``ENA | SE``, and its ``GCLK`` is ``CLK`` AND the stored value. Tap, filler and decap cells, which have no pins in the netlist, get empty modules. These models are written into the check's folder at each run and are never kept in the repository.

Scan shift simulation
---------------------

Every flop of both levels is an ``SDFHx*`` scan flop, except the four reset synchronizer flops of the top. The flow stitches them by placement into chains of one clock domain each and ANDs each chain's last ``QN`` with ``test_mode`` into its ``scan_out`` bit. Because ``SDFH`` has only ``QN``, every flop inverts the shifted bit.

=========  ========================  ====================  =======================================
level      scan bits                 chains                flops per chain, placed netlists
=========  ========================  ====================  =======================================
partition  0 to 7                    clk                   969 on chains 0 to 6, 964 on chain 7
top        8k to 8k + 7, k = 0 to 7  partition k's 0 to 7  as in the partition
top        64 to 70                  clk                   993 on chains 64 to 69, 988 on chain 70
top        71                        hclk                  244
=========  ========================  ====================  =======================================

The check first traces each chain in the netlist, from its ``scan_out`` bit back to a ``scan_in`` bit. The trace passes through the AND gate at the end of the chain, through buffers and inverters, through each flop from ``QN`` to ``SI``, and at the top through a partition from its ``scan_out`` pin to its ``scan_in`` pin, with the partition's own chain counted in from the partition netlist. Any other cell on the path, an undriven net, a flop reached twice and a chain that starts at another ``scan_in`` bit are errors, and so is a scan flop that no chain reaches. The trace gives each chain's length (the count of ``SI`` pins on it) and its parity (the count of inversions, modulo 2).

The testbench then holds ``scan_en``, ``test_mode`` and the resets at 1 and every other input at 0, runs ``clk`` and ``hclk`` in phase at 10 ns, and drives each ``scan_in`` bit from its own 32-bit LFSR. It changes the inputs and samples ``scan_out`` at the falling edge, for twice the longest chain plus 512 cycles. For each chain, the bit observed in cycle t must equal the bit driven in cycle t - L, inverted when the parity is odd, over every cycle from L on. The delay L and the parity are found from the recorded streams alone, by searching every delay that leaves at least 256 bits to compare, and must then equal the traced length and parity. The SRAM macros are stubs with their outputs at 0, since they are on no chain.

The simulation uses zero delay, so it shows the chains' connection and order, not their timing. Hold on the shift paths is judged by sign-off in the shift mode. Chains through the eight partitions all use the one partition netlist, which the top instantiates eight times. Both clocks run in phase, so the check does not judge which clock domain a chain belongs to, nor whether a chain ends on a synchronizer's first stage. Capture is not simulated, since it needs test patterns. Verilator is a two-state simulator, so an unknown in the chain is not seen here. On the placed netlists the check takes about 2 minutes for the partition and 4 for the top, nearly all of it in the Verilator build, on the 3 threads that ``SIM_THREADS`` sets by default. At the top the partition is built once as a hierarchical block, because the build of the eight copies flattened did not finish in 15 minutes.

Reset simulation
----------------

The reset run starts both levels with every flop and memory word unknown, as Icarus does by default, and holds every input other than the clocks and resets at 0. ``ahb_hready`` is held at 1 and ``ahb_htrans`` at IDLE, and the partition's ``cfg_*`` inputs hold the top's reset configuration (one wave of 32 lanes, 16 credits). ``clk`` runs at 1.25 ns and ``hclk`` at 2.5 ns, 0.3 ns out of phase with it. ``rst_n`` is held low for exactly 16 clk cycles and, at the top, ``hresetn`` for exactly 8 hclk cycles, both from time 0, and each is released at a falling edge of its clock.

The control outputs are those whose value is defined in every cycle: valids, readies, the AHB-Lite response, the partition's status pulses and ``busy``, and ``scan_out``. Data outputs are not checked, because they are undefined while their valid is 0.

=========  =====================================================================================================  =====
level      control outputs                                                                                        clock
=========  =====================================================================================================  =====
partition  ``fin_valid``, ``launch_done``, ``busy``, ``cpl_error``, ``wave_valid``, ``scan_out[7:0]``             clk
top        ``ti_task_ready``, ``ti_pay_ready``, ``rr_valid``, ``wave{k}_valid`` (k = 0 to 7), ``scan_out[71:0]``  clk
top        ``ahb_hreadyout``, ``ahb_hresp``                                                                       hclk
=========  =====================================================================================================  =====

Each output is sampled at the falling edge of its clock, first in the last cycle of its reset and then in every cycle for 320 ns after the release (256 clk or 128 hclk cycles), which covers the reset bundle and the counter snapshots across the clocks. An output that is X or Z in any sample fails the check. The run is made on the RTL of the level (the top with the partition's RTL) and on its synthesized netlist (the top's with the partition's). The SRAMs use the kit model of ``fakeram_256x128``, read without its specify block, which Icarus cannot parse, and ``tb/fakeram7_128x64.v``.

Four-state RTL simulation is optimistic where an unknown condition selects a branch. An ``if`` on an unknown takes the ``else`` branch and a ``case`` on an unknown state matches no item, so a register can hold a known value where the hardware would not. The netlist run has no such optimism, since every gate passes the unknown on, and it is the stronger of the two. Both runs start from one state, all unknown, and apply each reset once with no traffic. Resets in mid-traffic, each reset alone and a random start are covered by the testbenches.

Snapshot simulation
-------------------

TASKS_IN and TASKS_OUT cross to hclk through two holding registers in clk (``tasks_in_held`` and ``tasks_out_held`` of ``mwl_cfg_cdc``). A snapshot take loads them and raises the acknowledge, and hclk loads its copies (``tasks_in_snapshot`` and ``tasks_out_snapshot``) at the edge after the one at which it sees the acknowledge. The crossing is qualified on the holding registers staying unchanged until that load, through a core reset too. A torn word cannot be seen in a zero-delay simulation at the ports, so this check runs the crossing alone and watches the holding registers themselves.

The testbench drives ``mwl_cfg_cdc`` through the design's reset synchronizers, with ``clk`` at 1.25 ns and ``hclk`` at 2.5 ns. Both counts change in every clk cycle and are cleared by the core reset, as the intake's and the tracker's are. Each is a step number times an odd constant, so a word made of bits from two counts almost never decodes to a step that was reached. The run has 48 phases. In phase k, ``hclk`` first slips 0.37 ns against ``clk``, and the core reset is then asserted 0.16k ns after a snapshot take (0 to 7.5 ns, the span from a take to its load), held for 16 clk cycles and released.

The check fails when a holding register changes between the hclk edge at which the acknowledge is seen and the load at the next edge (both edges included), when a copy takes a value that no count held or an unknown value, or when no copy is loaded. The run takes about a second. It runs the RTL with no fabric reset and does not model metastability.

Bad cases
---------

==========================  ==================================================  ========================================================================================================
target                      case                                                damage
==========================  ==================================================  ========================================================================================================
``check-scan-bad``          ``tests/cases/scan_si_reconnect.py``                the SI of the middle flop of the level's fourth chain is moved to the QN of the middle flop of its sixth
``check-reset-x-bad``       ``tests/cases/reset_x_credit_count.sh``             partition: the expander's count of waves without a returned credit is not reset
``check-reset-x-bad``       ``tests/cases/reset_x_release_valid.sh``            top: the tracker's ``rr_valid`` is not reset
``check-cdc-snapshot-bad``  ``tests/cases/cdc_snapshot_ack_reset.sh``           the snapshot acknowledge resets to 0, so a request still up takes a snapshot in the core reset
==========================  ==================================================  ========================================================================================================

The damage is made at run time on a copy in the check's folder. Each bad target succeeds only when the check fails for the damage itself: the scan case must be seen by the simulation as a chain whose output follows no delay of its input, the reset case must report an unknown output, and the snapshot case must see a holding register change between the acknowledge and the load. With the acknowledge reset to 0 that happens in 16 of the 48 phases.
