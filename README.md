# Nyssa-MWL mesh-shading workgroup launcher

The launcher takes task records and their payload from the task shader, steers each task to one of eight launch partitions by free payload space, expands each task's mesh grid into 32-lane waves for the partition's shader array, and releases finished tasks to the rasterizer in API order. It is built on ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C). The partition `mwl_partition` is hardened once and placed eight times, in two rows of four, and the top `mwl_top` holds the intake, steering, spine buses, root clock gates, sequence tracker and AHB-Lite registers on a spine between the rows.

![the routed top](runs/mwl_top_layout.png)

The picture shows the routed top of the build of commit db89301 with the partition of commit 1a7bde1 (`make pictures`): each partition's four payload banks and its task-queue macro at the inner edge, the spine's logic between the rows, and the pins by interface.

## Targets and results

Figures at SS rest on the SRAMs' typical-only Liberty, so they are estimates. Each figure names the run and the build (commit) that gave it.

| target | specification | measured | run |
|---|---|---|---|
| partition setup | 1.25 ns at SS, 5% OCV | WNS +19.2 ps after both ECO rounds, sign-off's figure; SIGNOFF PASS | `signoff run signoff/mwl_partition.toml -j 7 --record`, build of ed18322, runs/mwl_partition_closure.rst |
| top setup | 1.25 ns at SS, 5% OCV | WNS +9.2 ps after both ECO rounds, sign-off's timing report (run OPEN, not recorded; on the partition views of 3798f6a) | `signoff run signoff/mwl_top.toml -j 7`, build of 4331431, runs/mwl_top_trial.rst |
| hold in every mode at SS and FF | met after routing | partition +1.6 ps, every mode and corner (build of ed18322); top +3.0 ps at FF in func mode, -5.8 ps at FF in shift mode from `scan_in[5]` into partition 0 (build of 4331431) | runs/mwl_partition_closure.rst, runs/mwl_top_trial.rst |
| partition size | about 24,000 cells, TASKS 32 to 64 | 23,425 cells synthesized at TASKS = 32, 24,557 placed | runs/tasks_sizing.rst; build of 8e75867, runs/mwl_partition_rebuild.rst |
| partition outline | 53% starting utilization | 149.472 x 135.000 um die (20,178.72 um2), core 149.472 x 132.840 um, 52.9% at the floorplan; fixed at RTL freeze and locked | runs/rtl_freeze.rst |
| top outline | two rows of four, channels at most 12 um | 656.208 x 340.200 um die (223,241.96 um2), core 654.048 x 339.120 um, channels 11.664 um, spine 59.4 um; fixed at RTL freeze and locked | runs/mwl_top_place.rst, runs/rtl_freeze.rst |
| first-wave latency | at most 10 cycles | 8 cycles (`bench_first_wave_cycles`) | `signoff run signoff/mwl_partition.toml --only lock,design,bench,mutants`, commit d1dca32 |
| throughput | at least 7,990 waves per 1,000 cycles | 8,000 (`bench_waves_per_kcycle`) | `signoff run signoff/mwl_top.toml --only lock,design,bench,mutants`, commit d1dca32 |
| mutants | 26 of 30 and 14 of 20 | partition 30 of 30 and 19 of 20; top 29 of 30 and 19 of 20; the survivors are listed with their reasons in doc/verification.rst | the same two runs, and every CI run |
| SLVT share | at most 25% of cells | 6.35% partition (build of ed18322), 5.24% top (build of db89301), final databases | `make check-slvt` |
| idle power | at most 15% of full load | 0.0560 (idle 4.274 mW, full load 76.311 mW) | `make check-power-ratio` on the sign-off netlists of 1a7bde1 and db89301 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.39% VDD, 0.38% VSS (build of ed18322); top 0.245% VDD, 0.281% VSS (build of db89301) | runs/mwl_partition_closure.rst, runs/mwl_top_signoff.rst |
| RC correlation | M2 to M6 within 10% of OpenRCX on the routed partition | met: worst M4 C +2.0%, every layer's resistance equal | `make check-rc`, routed partition of the build of ed18322, runs/rc_correlation.rst |
| stage WNS | placement, clock tree and global route within 50 ps of signed-off WNS | partition, build of ed18322: +21.4, +36.7 and +30.7 ps against +19.2 ps in its PASS run, worst 17.5 ps off; `make check-stage-wns` passes; the top is not yet checked | runs/mwl_partition_closure.rst |

## Status

**The partition is signed off; the top is not.** The partition's build of commit ed18322 (synthesis to routing from the build of 3798f6a, both ECO rounds rerun with the drivers that the repair leaves over the slew limit sized up) gives SIGNOFF PASS with 28 checks passed (`signoff run signoff/mwl_partition.toml -j 7 --record` at 1b502a3): setup +19.2 ps at SS, hold +1.6 ps, no slew pin over (worst 0.289 ns), clock slew 47.4 ps, DRC 0, LVS, IR 0.39%, equivalence, gate-level simulation, coverage and mutants (runs/mwl_partition_closure.rst). The project's own partition checks pass on that build, each with its bad case failing: scan shift, reset-x, SLVT share, channels, floorplan, RC correlation and stage WNS.

The top was built through both of its ECO rounds on the present flow (commit 4331431, about 2 h 31 min from placement at 12 threads), but on the partition views of 3798f6a, not on the signed-off partition's. Its sign-off run (not recorded) is OPEN: setup +9.2 ps, clock slew passes and the slew misses fell from 184 pins to 5, but hold misses in shift mode by 5.8 ps at FF on the scan inputs that pass straight into the partitions, 5 slew pins remain on scan and test port buffers, and port skew reads 75.5 ps against 62.5 at SS (runs/mwl_top_trial.rst). A probe on that build found the intake's two entry banks clocked about 80 ps before the other top registers once extracted. The top's ECO rounds now time its scan ports as shift mode does and balance the clock on extracted parasitics (flow/blocks/mwl_top/eco.tcl; in a probe every register group then lay within 698 to 760 ps).

The top is being rebuilt on the signed-off partition's views (build of 02b4ce2): placement +30.8 ps, clock tree +17.3 ps, global route +30.0 ps, detailed route clean in 7 iterations; its first ECO round was running when this was written, and it has no sign-off run yet. Until it has, the top's last recorded run is the one of db89301. That build also showed that the partition's timing views give its input pins no slew limit, so that nets into the partitions reach 1.5 ns of slew at the top without any check judging them (runs/mwl_top_trial.rst); the views do not yet carry the limit.

Every open item is in `signoff/pending` with its figure. The hand-off set (`make handoff`) and its read-back (`make check-handoff`) have run on both levels of the earlier sign-off runs (partition of 1a7bde1, top of db89301), where every read-back figure equals sign-off's (runs/handoff_readback.rst), and on the partition of ed18322. Release 1.0 is not cut: it comes from a `make signoff` run that signs both levels off, which has not been run; the partition alone takes about 3 h 15 min to its views and the top about 2 h 40 min on them, so the whole run does not yet fit in six hours.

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
