# Nyssa-MWL mesh-shading workgroup launcher

The launcher takes task records and their payload from the task shader, steers each task to one of eight launch partitions by free payload space, expands each task's mesh grid into 32-lane waves for the partition's shader array, and releases finished tasks to the rasterizer in API order. It is built on ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C). The partition `mwl_partition` is hardened once and placed eight times, in two rows of four, and the top `mwl_top` holds the intake, steering, spine buses, root clock gates, sequence tracker and AHB-Lite registers on a spine between the rows.

![the routed top](runs/mwl_top_layout.png)

The picture shows the routed top of the build of commit db89301 with the partition of commit 1a7bde1 (`make pictures`): each partition's four payload banks and its task-queue macro at the inner edge, the spine's logic between the rows, and the pins by interface.

## Targets and results

Figures at SS rest on the SRAMs' typical-only Liberty, so they are estimates. Each figure names the run and the build (commit) that gave it.

| target | specification | measured | run |
|---|---|---|---|
| partition setup | 1.25 ns at SS, 5% OCV | WNS +14.0 ps after both ECO rounds, sign-off's figure (run OPEN on slew) | `signoff run signoff/mwl_partition.toml`, build of 3798f6a, runs/mwl_partition_closure.rst |
| top setup | 1.25 ns at SS, 5% OCV | WNS +24.6 ps after routing, sign-off's figure | `signoff run signoff/mwl_top.toml`, build of db89301, runs/mwl_top_signoff.rst |
| hold in every mode at SS and FF | met after routing | partition +2.3 ps at FF, both modes (build of 3798f6a, both ECO rounds); top -7.0 ps at FF on one tracker scan path, both modes (build of db89301) | runs/mwl_partition_closure.rst, runs/mwl_top_signoff.rst |
| partition size | about 24,000 cells, TASKS 32 to 64 | 23,425 cells synthesized at TASKS = 32, 24,557 placed | runs/tasks_sizing.rst; build of 8e75867, runs/mwl_partition_rebuild.rst |
| partition outline | 53% starting utilization | 149.472 x 135.000 um die (20,178.72 um2), core 149.472 x 132.840 um, 52.9% at the floorplan; fixed at RTL freeze and locked | runs/rtl_freeze.rst |
| top outline | two rows of four, channels at most 12 um | 656.208 x 340.200 um die (223,241.96 um2), core 654.048 x 339.120 um, channels 11.664 um, spine 59.4 um; fixed at RTL freeze and locked | runs/mwl_top_place.rst, runs/rtl_freeze.rst |
| first-wave latency | at most 10 cycles | 8 cycles (`bench_first_wave_cycles`) | `signoff run signoff/mwl_partition.toml --only lock,design,bench,mutants`, commit d1dca32 |
| throughput | at least 7,990 waves per 1,000 cycles | 8,000 (`bench_waves_per_kcycle`) | `signoff run signoff/mwl_top.toml --only lock,design,bench,mutants`, commit d1dca32 |
| mutants | 26 of 30 and 14 of 20 | partition 30 of 30 and 19 of 20; top 29 of 30 and 19 of 20; the survivors are listed with their reasons in doc/verification.rst | the same two runs, and every CI run |
| SLVT share | at most 25% of cells | 6.42% partition, 5.24% top, final databases | `make check-slvt`, builds of 1a7bde1 and db89301 |
| idle power | at most 15% of full load | 0.0560 (idle 4.274 mW, full load 76.311 mW) | `make check-power-ratio` on the sign-off netlists of 1a7bde1 and db89301 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.54% VDD, 0.44% VSS; top 0.245% VDD, 0.281% VSS | runs/mwl_partition_eco.rst, runs/mwl_top_signoff.rst |
| RC correlation | M2 to M6 within 10% of OpenRCX on the routed partition | met: worst M4 C +1.8%, every layer's resistance equal | `make check-rc`, routed partition of 8e75867, runs/rc_correlation.rst |
| stage WNS | placement, clock tree and global route within 50 ps of signed-off WNS | build of 3798f6a: +21.4, +36.7 and +30.7 ps against +14.0 ps in its sign-off run, worst 22.7 ps off; `make check-stage-wns` passes on it | runs/mwl_partition_closure.rst |

## Status

**Neither level is signed off.** The partition was rebuilt from synthesis on the present flow (commit 3798f6a, runs/mwl_partition_closure.rst, about 3 h 15 min to its views at 12 threads). Its sign-off run after both ECO rounds (`signoff run signoff/mwl_partition.toml -j 14 --record`) is OPEN: 27 checks pass, among them setup (+14.0 ps at SS), hold (+2.3 ps at FF), clock slew (48.1 ps), DRC, LVS, IR (0.39%), equivalence, gate-level simulation, coverage and mutants; slew misses on 5 pins at SS, the loads of one OR4x1 net that the ECO rounds routed again. The last full sign-off run of the top is that of the build of db89301: it passes 21 checks and misses hold at FF by 7.0 ps on one tracker scan path, clock slew on three pins (63.5 ps at TT), 184 slew pins and the levels check.

The top has not been rebuilt on the present flow. A trial on the partition views of the first pass, taken to detailed route and extraction outside make, read setup +340.1 ps, hold -18.7 ps at SS and -15.7 ps at FF after routing where global route had read +10.4 ps, and 21 slew pins (runs/mwl_top_trial.rst); global route now repairs slew again on its final routes; a hold margin of 30 ps at every stage of the top cost 10,425 hold buffers and 41 ps of setup at its clock tree and was taken back. Its ECO round, with every net routed again, has not been run.

Every open item is in `signoff/pending` with its figure. The hand-off set (`make handoff`) and its read-back (`make check-handoff`) have run on the databases of the earlier sign-off runs (partition of 1a7bde1, top of db89301), and every read-back figure equals sign-off's (runs/handoff_readback.rst); they have not run on the build of 3798f6a. Release 1.0 is not cut: it comes from a `make signoff` run that signs both levels off.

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
