# Nyssa-MWL mesh-shading workgroup launcher

The launcher takes task records and their payload from the task shader, steers each task to one of eight launch partitions by free payload space, expands each task's mesh grid into 32-lane waves for the partition's shader array, and releases finished tasks to the rasterizer in API order. It is built on ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C). The partition `mwl_partition` is hardened once and placed eight times, in two rows of four, and the top `mwl_top` holds the intake, steering, spine buses, root clock gates, sequence tracker and AHB-Lite registers on a spine between the rows.

![the routed top](runs/mwl_top_layout.png)

The picture shows the top of release 1.0 (the `make signoff` run at commit 5b0fd00) with its partition (`make pictures`): each partition's four payload banks and its task-queue macro at the inner edge, the spine's logic between the rows, and the pins by interface.

## Targets and results

Figures at SS rest on the SRAMs' typical-only Liberty, so they are estimates. Each figure names the run and the build (commit) that gave it.

| target | specification | measured | run |
|---|---|---|---|
| partition setup | 1.25 ns at SS, 5% OCV | WNS +19.2 ps after both ECO rounds, sign-off's figure; SIGNOFF PASS | release 1.0: `make signoff` at 5b0fd00 (`signoff run signoff/mwl_partition.toml -j 3 --record`), runs/release_run.rst; the same figures in the build of ed18322, runs/mwl_partition_closure.rst |
| top setup | 1.25 ns at SS, 5% OCV | WNS +28.2 ps after both ECO rounds and the threshold swap, sign-off's figure; SIGNOFF PASS | release 1.0: `make signoff` at 5b0fd00 (`signoff run signoff/mwl_top.toml -j 11 --record`), runs/release_run.rst |
| hold in every mode at SS and FF | met after routing | partition +1.6 ps at FF, +9.5 ps at SS; top +1.1 ps at FF in both modes, +18.7 ps at SS | release 1.0, runs/release_run.rst |
| partition size | about 24,000 cells, TASKS 32 to 64 | 23,425 cells synthesized at TASKS = 32, 24,557 placed | runs/tasks_sizing.rst; build of 8e75867, runs/mwl_partition_rebuild.rst |
| top size | about 16,000 cells | release 1.0 (5b0fd00): 19,075 synthesized, 31,145 placed, 35,669 final | release 1.0: `make signoff` at 5b0fd00, runs/signoff.csv and runs/release_run.rst; placed count from the build of 9c75ee2, whose global route release 1.0 repeats byte for byte (runs/mwl_top_trial.rst) |
| whole block | about 208,000 placed cells | release 1.0 (5b0fd00), eight partitions and the top: 227,601 placed, 277,189 final. Most of the cells added after synthesis come from each partition's clock tree stage (the tree and 2,533 hold buffers) and from the top's placement repair (9,476 buffers on the long nets to the partitions' input pins) | the partition and top rows; the partition's 30,190 final cells in runs/index.rst; runs/mwl_partition_closure.rst |
| partition outline | 53% starting utilization | 149.472 x 135.000 um die (20,178.72 um2), core 149.472 x 132.840 um, 52.9% at the floorplan; fixed at RTL freeze and locked | runs/rtl_freeze.rst |
| top outline | two rows of four, channels at most 12 um | 656.208 x 340.200 um die (223,241.96 um2), core 654.048 x 339.120 um, channels 11.664 um, spine 59.4 um; fixed at RTL freeze and locked | runs/mwl_top_place.rst, runs/rtl_freeze.rst |
| first-wave latency | at most 10 cycles | 8 cycles (`bench_first_wave_cycles`) | `signoff run signoff/mwl_partition.toml --only lock,design,bench,mutants`, commit d1dca32 |
| throughput | at least 7,990 waves per 1,000 cycles | 8,000 (`bench_waves_per_kcycle`) | `signoff run signoff/mwl_top.toml --only lock,design,bench,mutants`, commit d1dca32 |
| mutants | 26 of 30 and 14 of 20 | partition 30 of 30 and 19 of 20; top 29 of 30 and 19 of 20; the survivors are listed with their reasons in doc/verification.rst | the same two runs, and every CI run |
| SLVT share | at most 25% of cells | 6.35% partition, 3.47% top, final databases | `make check-slvt` in release 1.0's `make signoff` run |
| idle power | at most 15% of full load | 0.0557 (idle 4.317 mW, full load 77.546 mW) | `make check-power-ratio` in release 1.0's `make signoff` run |
| static IR drop | 1.0% partition, 2.0% top | partition 0.39% VDD, 0.38% VSS; top 0.84% VDD, 0.95% VSS (with the partition's drop behind each bump) | release 1.0's sign-off runs, runs/release_run.rst |
| RC correlation | M2 to M6 within 10% of OpenRCX on the routed partition | met: worst M4 C +2.0%, every layer's resistance equal | `make check-rc` in release 1.0's `make signoff` run, runs/rc_correlation.rst |
| stage WNS | placement, clock tree and global route within 50 ps of signed-off WNS | partition +21.4, +36.7 and +30.7 ps against +19.2 ps, worst 17.5 ps off; top +30.8, +3.2 and +31.1 ps against +28.2 ps, worst 25.0 ps off | `make check-stage-wns` in release 1.0's `make signoff` run (partition) and by hand on its top, runs/release_run.rst |

## Status

**Release 1.0 is commit 5b0fd00, and both levels are signed off in it (SIGNOFF PASS at each level in its `make signoff` run).** One `make signoff` run at that commit, from an empty build folder, built both levels from their sources to GDS and judged them: SIGNOFF PASS for the partition (28 passed) and for the top (30 passed), every own check of both levels passing and each check's bad input failing it (runs/release_run.rst). The release bars, `signoff run signoff/NAME.toml --release` on that build, give SIGNOFF PASS for the partition (29 passed, the record check equal) and for the top (31 passed, the record check equal; 56 min at `-j 14` on 2026-12-27, after a first attempt on that build had been stopped at 26 checks passed and none failed; runs/release_run.rst).

- Partition: setup +19.2 ps at SS, hold +1.6 ps at FF, no slew pin over (worst 0.2891 ns), clock slew 47.4 ps at TT, port skew 40.4 ps, IR 0.39% VDD and 0.38% VSS, DRC, LVS, equivalence, gate-level simulation, coverage and mutants. Its final database is byte for byte that of the signed-off build of ed18322.
- Top, on the partition's views: setup +28.2 ps at SS, hold +1.1 ps at FF in both modes, no slew or capacitance pin over (worst 0.2923 ns), clock slew 48.0 ps at TT, port skew 32.4 ps (`clk`) and 57.2 ps (`hclk`), IR 0.84% VDD and 0.95% VSS, DRC, LVS, levels on the partition's run, power 303.2 mW at TT. Its final database is byte for byte that of the top of 8ea750c, which had passed the release bars before (runs/mwl_top_trial.rst).
- Own checks: scan shift (8 partition chains; 72 top chains, 69,166 scan flops), reset-x on the final netlists, SLVT share, channels, both floorplans, RC correlation, stage WNS (the partition's in the run; the top's by hand on the same build, since the script at 5b0fd00 left it out: it now runs it and its bad case after the top's sign-off), flat timing (both netlists and every partition copy's SPEF: setup +3.4 ps at SS, hold +1.1 ps at FF), idle power ratio 0.0557 and the hand-off read-back of both levels (12 sessions, every figure equal to sign-off's).

The run's wall time was 3 h 48 min in a first invocation (20:11:32 to about 23:59 on 2026-12-26, ended with the session that ran it while the partition's hand-off set was written) and 5 h 25 min (19,533 s) in a second one in the same folder at the same commit, started at 00:18:41 on 2026-12-27, which went on from the finished stages through their content stamps and wrote the partition's hand-off set again: about 9 h 15 min in all at 12 threads, far over the six-hour aim, so the release build did not fit in one session. The second invocation also ran the partition's release bars and a probe beside the top's layout. The top's layout alone took 3 h 53 min, slowed in its first two hours by the partition's sign-off and a probe beside it (global route 2,455 s against 1,804 s alone).

The partition's timing views carry pin limits (commit 9c75ee2): each input a `max_transition` of the library's 320 ps less the partition's own wire from the pin (145 to 319 ps), each output a `max_capacitance` at the model's table range. Without them, 2,626 of the 5,160 partition input pins of the top read over 320 ps at SS, up to 2.17 ns, and no check judged them (doc/integration.rst, Pin limits of the partition's timing model). Each view is written in a session with its one corner loaded, from constraints without a driving cell.

Before the release run, the partition of ed18322 and the top of ab5ce78 were signed off in runs of their own (runs/mwl_partition_closure.rst, runs/mwl_top_trial.rst); `runs/signoff.csv` now holds release 1.0's figures.

Weaknesses known and not yet fixed:
- Machine time: the rebuild with both sign-off runs took about 9 h 15 min of wall time in release 1.0's run (about 7 h from the stage times measured alone), over the six-hour aim. The partition's detailed route and two ECO rounds are most of it (50, 92 and 56 minutes). A probe of the last round at 3 ps / 3% routed 370 nets in place of 1,995, clean in one attempt, and gave setup +22.7 ps and hold +1.2 ps in sign-off's timing checks, but saved only about a third of the router's CPU time, since its passes over the whole partition cost most of it (runs/partition_port_buffers.rst); it is not taken.
- Hold at FF is thin: +1.1 ps at the top and +1.6 ps in the partition; flat timing of this build reads +1.1 ps as well, so no copy of the partition loses hold at the top, but a margin of a few picoseconds for a variation that the views do not carry is not there.
- The partition's port buffers stand a median 111 um from their pins (`pw_data[253]` about 143 um, so its input limit is 145 ps; `rst_n` 137 um, limit 234 ps), and the top's reset net runs through a chain of 15 repeaters to the partitions' `rst_n` pins. Moving the buffers to the pins cost 47 ps at global route in a trial (runs/partition_port_buffers.rst).
- The swap stage checks hold in func mode only (shift-mode hold passed at sign-off). The first ECO round repairs its new nets on wire-load models (EST-0027). The partition's global-route hold repair leaves one endpoint (RSZ-0064, `u_granule_list.next_granule[300]/SI`, -7.2 ps), which the first ECO round mends.

**RTL freeze:** the RTL of both levels is frozen at commit cb3d7bb (runs/rtl_freeze.rst). A paced task needs 16G waves for eight waves per cycle, one record cycle more than the 8(2G - 1) of the first plan (see the review table, R4).

## Building

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every level), OpenROAD, Yosys with `read_slang`, Verilator, Tcl and `jq`, and `PYTHON_EXE` naming a Python interpreter with the `klayout` module (GDS streaming, the layout pictures and the hand-off GDS outline check). The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`. `make model` also needs `rumur` (Debian package) and a C compiler.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, benches and mutants at both levels, the partition through global placement with its checks, the top's synthesis, and `signoff run --early` at both levels |
| `make place BLOCK=mwl_partition` | synthesis, floorplan, power grid, global placement and scan chains of one level |
| `make finish views handoff BLOCK=mwl_partition` | clock tree, global and detailed routing, two ECO rounds on the extracted parasitics, GDS, and the hand-off set (GDS, LEF, Liberty at SS, TT and FF each written in its own session, netlists, SPEF, one stand-alone SDC per mode and corner) |
| `make check-handoff` | both levels' hand-off sets timed in fresh sessions from their own files |
| `make layer-rc` | the flow's layer table, measured on the routed partition |
| `make pictures` | the top's layout picture |
| `make signoff` | both levels from their sources to GDS, `signoff run --record` at each level and the project's own checks; the partition's sign-off and checks run beside the top's layout, the top's checks beside its sign-off |
| `make release-bars` | `signoff run --release` at both levels on the build that `make signoff` left, each figure compared with the record that its run wrote (sign-off refuses `--release` with `--record`) |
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
