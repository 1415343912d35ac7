# Nyssa-MWL mesh-shading workgroup launcher

The launcher takes task records and their payload from the task shader, steers each task to one of eight launch partitions by free payload space, expands each task's mesh grid into 32-lane waves for the partition's shader array, and releases finished tasks to the rasterizer in API order. It is built on ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C). The partition `mwl_partition` is hardened once and placed eight times, in two rows of four, and the top `mwl_top` holds the intake, steering, spine buses, root clock gates, sequence tracker and AHB-Lite registers on a spine between the rows.

![the routed top](runs/mwl_top_layout.png)

The picture shows the routed top of the build of commit db89301 with the partition of commit 1a7bde1 (`make pictures`): each partition's four payload banks and its task-queue macro at the inner edge, the spine's logic between the rows, and the pins by interface.

## Targets and results

Figures at SS rest on the SRAMs' typical-only Liberty, so they are estimates. Each figure names the run and the build (commit) that gave it.

| target | specification | measured | run |
|---|---|---|---|
| partition setup | 1.25 ns at SS, 5% OCV | WNS +19.2 ps after both ECO rounds, sign-off's figure; SIGNOFF PASS | `signoff run signoff/mwl_partition.toml -j 7 --record`, build of ed18322, runs/mwl_partition_closure.rst |
| top setup | 1.25 ns at SS, 5% OCV | WNS +30.6 ps after both ECO rounds and the threshold swap, sign-off's figure; run OPEN on 2 slew pins | `signoff run signoff/mwl_top.toml -j 12 --record` at 25b6557, build of a89ec44, runs/mwl_top_trial.rst |
| hold in every mode at SS and FF | met after routing | partition +1.6 ps, every mode and corner (build of ed18322); top +8.3 ps at FF in both modes (build of a89ec44) | runs/mwl_partition_closure.rst, runs/mwl_top_trial.rst |
| partition size | about 24,000 cells, TASKS 32 to 64 | 23,425 cells synthesized at TASKS = 32, 24,557 placed | runs/tasks_sizing.rst; build of 8e75867, runs/mwl_partition_rebuild.rst |
| partition outline | 53% starting utilization | 149.472 x 135.000 um die (20,178.72 um2), core 149.472 x 132.840 um, 52.9% at the floorplan; fixed at RTL freeze and locked | runs/rtl_freeze.rst |
| top outline | two rows of four, channels at most 12 um | 656.208 x 340.200 um die (223,241.96 um2), core 654.048 x 339.120 um, channels 11.664 um, spine 59.4 um; fixed at RTL freeze and locked | runs/mwl_top_place.rst, runs/rtl_freeze.rst |
| first-wave latency | at most 10 cycles | 8 cycles (`bench_first_wave_cycles`) | `signoff run signoff/mwl_partition.toml --only lock,design,bench,mutants`, commit d1dca32 |
| throughput | at least 7,990 waves per 1,000 cycles | 8,000 (`bench_waves_per_kcycle`) | `signoff run signoff/mwl_top.toml --only lock,design,bench,mutants`, commit d1dca32 |
| mutants | 26 of 30 and 14 of 20 | partition 30 of 30 and 19 of 20; top 29 of 30 and 19 of 20; the survivors are listed with their reasons in doc/verification.rst | the same two runs, and every CI run |
| SLVT share | at most 25% of cells | 6.35% partition (build of ed18322), 3.51% top (build of a89ec44), final databases | `make check-slvt` |
| idle power | at most 15% of full load | 0.0557 (idle 4.320 mW, full load 77.550 mW) | `make check-power-ratio` on the sign-off netlists of ed18322 and a89ec44 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.39% VDD, 0.38% VSS (build of ed18322); top 0.84% VDD, 0.95% VSS (build of a89ec44, with the partition's drop behind each bump) | runs/mwl_partition_closure.rst, runs/mwl_top_trial.rst |
| RC correlation | M2 to M6 within 10% of OpenRCX on the routed partition | met: worst M4 C +2.0%, every layer's resistance equal | `make check-rc`, routed partition of the build of ed18322, runs/rc_correlation.rst |
| stage WNS | placement, clock tree and global route within 50 ps of signed-off WNS | partition, build of ed18322: +21.4, +36.7 and +30.7 ps against +19.2 ps in its PASS run, worst 17.5 ps off; top, build of a89ec44: +30.8, +3.2 and +31.1 ps against +30.6 ps in its OPEN run, worst 27.4 ps off; `make check-stage-wns` passes on both | runs/mwl_partition_closure.rst, runs/mwl_top_trial.rst |

## Status

**The partition is signed off; the top is not: its sign-off run is OPEN on two slew pins.** The partition's build of commit ed18322 gives SIGNOFF PASS with 28 checks passed (`signoff run signoff/mwl_partition.toml -j 7 --record` at 1b502a3): setup +19.2 ps at SS, hold +1.6 ps, no slew pin over (worst 0.289 ns), clock slew 47.4 ps, DRC 0, LVS, IR 0.39%, equivalence, gate-level simulation, coverage and mutants (runs/mwl_partition_closure.rst). The project's own partition checks pass on that build, each with its bad case failing: scan shift, reset-x, SLVT share, channels, floorplan, RC correlation and stage WNS.

The partition's timing views now carry pin limits (commit 9c75ee2): each input a `max_transition` of the library's 320 ps less the partition's own wire from the pin (145 to 319 ps), each output a `max_capacitance` at the model's table range. Without them, 2,626 of the 5,160 partition input pins of the top read over 320 ps at SS, up to 2.17 ns, and no check judged them (doc/integration.rst, Pin limits of the partition's timing model).

The top of commit a89ec44, on those views of the signed-off partition, was built from synthesis through both ECO rounds and a threshold-voltage swap stage that closes the last round's setup paths without routing (12 threads). Its sign-off run (`signoff run signoff/mwl_top.toml -j 12 --record` at 25b6557) is SIGNOFF OPEN with 29 checks passed: setup +30.6 ps at SS, hold +8.3 ps at FF in both modes, port skew 34.2 ps, clock slew 52.1 ps at TT, IR 0.84% VDD and 0.95% VSS, DRC 0, LVS, levels on the partition's PASS run. Open: 2 pins over the slew limit at SS, `test_mode_port_buffer3628/A` at 0.4095 ns (its net is held constant in the ECO rounds' repair) and `fin_seq_q[34]$_DFFE_PP_/D` at 0.3273 ns (a partition output over the spine, taken over the limit by the last round's new wires); both are in `signoff/pending` (runs/mwl_top_trial.rst). The project's top checks pass on that build: scan shift, reset-x on the final netlists, SLVT share, channels, top floorplan, stage WNS, flat timing (setup +4.7 ps at SS, hold +2.2 ps at FF) and the idle power ratio (0.0557). The top of 02b4ce2, on views without pin limits, was signed off too (recorded, FAIL only on three pending rows that it no longer needed, and one slew pin).

Every open item is in `signoff/pending` with its figure. The hand-off set (`make handoff`) and its read-back (`make check-handoff`) ran on the partition of ed18322 and the top of a89ec44 (12 sessions pass; the top's setup and hold equal its sign-off run's, runs/handoff_readback.rst). Release 1.0 is not cut: it comes from a `make signoff` run that signs both levels off, which has not been run; the partition takes about 3 h 15 min to its views and the top about 2 h 50 min on them, so the whole run does not yet fit in six hours.

**RTL freeze:** the RTL of both levels is frozen at commit cb3d7bb (runs/rtl_freeze.rst). A paced task needs 16G waves for eight waves per cycle, one record cycle more than the 8(2G - 1) of the first plan (see the review table, R4).

## Building

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every level), OpenROAD, Yosys with `read_slang`, Verilator, Tcl and `jq`. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`. `make model` also needs `rumur` (Debian package) and a C compiler.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, benches and mutants at both levels, the partition through global placement with its checks, the top's synthesis, and `signoff run --early` at both levels |
| `make place BLOCK=mwl_partition` | synthesis, floorplan, power grid, global placement and scan chains of one level |
| `make finish views handoff BLOCK=mwl_partition` | clock tree, global and detailed routing, two ECO rounds on the extracted parasitics, GDS, and the hand-off set (GDS, LEF, Liberty at SS, TT and FF each written in its own session, netlists, SPEF, one stand-alone SDC per mode and corner) |
| `make check-handoff` | both levels' hand-off sets timed in fresh sessions from their own files |
| `make layer-rc` | the flow's layer table, measured on the routed partition |
| `make pictures` | the top's layout picture |
| `make signoff` | both levels from their sources to GDS, `signoff run --release --record` at each level and the project's own checks |
| `make model` | the two Murphi models (outside CI, about five minutes) |

`build/` holds every generated file. Stages are redone when the content of their inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file, and the wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | testbenches and reference models of both levels, and the model of the 128x64 macro |
| `model/` | Murphi models of the steering messages and of the granule list |
| `doc/` | the specification (plan, interface, resets, models, integration notes, review table) |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library (`lib/`), the technology set-up generator (`tech/`) and the per-block files (`blocks/`) |
| `signoff/` | sign-off configurations, the specification's limits, and the open items |
| `designs/` | design descriptions read by `signoff` |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the flow's gate and the floorplan check must reject |
