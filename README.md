# Nyssa-MWL mesh-shading workgroup launcher

The launcher takes task records and their payload from the task shader, steers each task to one of eight launch partitions by free payload space, expands each task's mesh grid into 32-lane waves for the partition's shader array, and releases finished tasks to the rasterizer in API order. It is built on ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C). The partition `mwl_partition` is hardened once and placed eight times, in two rows of four, and the top `mwl_top` holds the intake, steering, spine buses, root clock gates, sequence tracker and AHB-Lite registers on a spine between the rows.

![the routed top](runs/mwl_top_layout.png)

The picture shows the signed-off top of the build of commit ab5ce78 with the signed-off partition of commit ed18322 (`make pictures`): each partition's four payload banks and its task-queue macro at the inner edge, the spine's logic between the rows, and the pins by interface.

## Targets and results

Figures at SS rest on the SRAMs' typical-only Liberty, so they are estimates. Each figure names the run and the build (commit) that gave it.

| target | specification | measured | run |
|---|---|---|---|
| partition setup | 1.25 ns at SS, 5% OCV | WNS +19.2 ps after both ECO rounds, sign-off's figure; SIGNOFF PASS | `signoff run signoff/mwl_partition.toml -j 7 --record`, build of ed18322, runs/mwl_partition_closure.rst |
| top setup | 1.25 ns at SS, 5% OCV | WNS +25.2 ps after both ECO rounds and the threshold swap, sign-off's figure; SIGNOFF PASS | `signoff run signoff/mwl_top.toml -j 12 --record` at 0c79a2b, build of ab5ce78, runs/mwl_top_trial.rst |
| hold in every mode at SS and FF | met after routing | partition +1.6 ps, every mode and corner (build of ed18322); top +2.9 ps at FF in both modes, +20.3 ps at SS (build of ab5ce78) | runs/mwl_partition_closure.rst, runs/mwl_top_trial.rst |
| partition size | about 24,000 cells, TASKS 32 to 64 | 23,425 cells synthesized at TASKS = 32, 24,557 placed | runs/tasks_sizing.rst; build of 8e75867, runs/mwl_partition_rebuild.rst |
| partition outline | 53% starting utilization | 149.472 x 135.000 um die (20,178.72 um2), core 149.472 x 132.840 um, 52.9% at the floorplan; fixed at RTL freeze and locked | runs/rtl_freeze.rst |
| top outline | two rows of four, channels at most 12 um | 656.208 x 340.200 um die (223,241.96 um2), core 654.048 x 339.120 um, channels 11.664 um, spine 59.4 um; fixed at RTL freeze and locked | runs/mwl_top_place.rst, runs/rtl_freeze.rst |
| first-wave latency | at most 10 cycles | 8 cycles (`bench_first_wave_cycles`) | `signoff run signoff/mwl_partition.toml --only lock,design,bench,mutants`, commit d1dca32 |
| throughput | at least 7,990 waves per 1,000 cycles | 8,000 (`bench_waves_per_kcycle`) | `signoff run signoff/mwl_top.toml --only lock,design,bench,mutants`, commit d1dca32 |
| mutants | 26 of 30 and 14 of 20 | partition 30 of 30 and 19 of 20; top 29 of 30 and 19 of 20; the survivors are listed with their reasons in doc/verification.rst | the same two runs, and every CI run |
| SLVT share | at most 25% of cells | 6.35% partition (build of ed18322), 3.47% top (build of ab5ce78), final databases | `make check-slvt` |
| idle power | at most 15% of full load | 0.0557 (idle 4.317 mW, full load 77.545 mW) | `make check-power-ratio` on the sign-off netlists of ed18322 and ab5ce78 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.39% VDD, 0.38% VSS (build of ed18322); top 0.84% VDD, 0.95% VSS (build of ab5ce78, with the partition's drop behind each bump) | runs/mwl_partition_closure.rst, runs/mwl_top_trial.rst |
| RC correlation | M2 to M6 within 10% of OpenRCX on the routed partition | met: worst M4 C +2.0%, every layer's resistance equal | `make check-rc`, routed partition of the build of ed18322, runs/rc_correlation.rst |
| stage WNS | placement, clock tree and global route within 50 ps of signed-off WNS | partition, build of ed18322: +21.4, +36.7 and +30.7 ps against +19.2 ps in its PASS run, worst 17.5 ps off; top, build of ab5ce78: +30.8, +3.2 and +31.1 ps against +25.2 ps in its PASS run, worst 22.0 ps off; `make check-stage-wns` passes on both | runs/mwl_partition_closure.rst, runs/mwl_top_trial.rst |

## Status

**Both levels are signed off, each in its own sign-off run; release 1.0 is not cut.** The partition's build of commit ed18322 gives SIGNOFF PASS with 28 checks passed (`signoff run signoff/mwl_partition.toml -j 7 --record` at 1b502a3): setup +19.2 ps at SS, hold +1.6 ps, no slew pin over (worst 0.289 ns), clock slew 47.4 ps, DRC 0, LVS, IR 0.39%, equivalence, gate-level simulation, coverage and mutants (runs/mwl_partition_closure.rst). A run with the release bars on the same build (`signoff run signoff/mwl_partition.toml -j 4 --release` at 74feeb3) passes too, its figures equal to the record's (runs/mwl_partition_closure.rst). The project's own partition checks pass on that build, each with its bad case failing: scan shift, reset-x, SLVT share, channels, floorplan, RC correlation and stage WNS.

The partition's timing views carry pin limits (commit 9c75ee2): each input a `max_transition` of the library's 320 ps less the partition's own wire from the pin (145 to 319 ps), each output a `max_capacitance` at the model's table range. Without them, 2,626 of the 5,160 partition input pins of the top read over 320 ps at SS, up to 2.17 ns, and no check judged them (doc/integration.rst, Pin limits of the partition's timing model).

The top of commit ab5ce78, on those views of the signed-off partition, gives SIGNOFF PASS with 30 checks passed (`signoff run signoff/mwl_top.toml -j 12 --record` at 0c79a2b, 48 minutes): setup +25.2 ps at SS, hold +2.9 ps at FF in both modes and +20.3 ps at SS, no slew or capacitance pin over (worst `wire14520/A` 0.3181 ns against 0.32), port skew 32.6 ps, clock slew 49.2 ps at TT, IR 0.84% VDD and 0.95% VSS, DRC 0, LVS, levels on the partition's PASS run, power 303.2 mW at TT. It was built from the routed top of a89ec44 with both ECO rounds again: the top's ECO hook now buffers each partition output whose load is over the slew limit less its margin, and repairs once with the test enables' case analysis lifted, the two nets that the previous run left over the limit (runs/mwl_top_trial.rst). The project's top checks pass on that build: scan shift (72 chains), reset-x on the final netlists, SLVT share, channels, top floorplan, stage WNS, flat timing (setup +2.2 ps at SS, hold +2.9 ps at FF, both netlists and every partition copy's SPEF) and the idle power ratio (0.0557). `signoff/pending` is empty.

The hand-off set (`make handoff`) and its read-back (`make check-handoff`) ran on the partition of ed18322 and the top of ab5ce78: 12 sessions pass, and every setup and hold figure of both levels equals its sign-off run's (runs/handoff_readback.rst). Release 1.0 is not cut: it comes from one `make signoff` run that builds and signs both levels off from a clean build folder. That run was started at commit 5b0fd00, whose flow files are those of the two signed-off builds, in a checkout of its own with an empty build folder (runs/release_run.rst). It repeats the partition of ed18322 so far: the synthesized netlist and the placed DEF are byte for byte the same, and so are the stage figures and the first ECO round's decisions. Synthesis to detailed routing took 69 min and the first ECO round 92 min; when this was written the partition's second ECO round was running, and the top, both sign-off runs and the own checks were still to come. The measured parts of such a run add up to about 7 h at 12 threads with the partition's sign-off and checks beside the top's layout and the top's checks beside its sign-off, over the six-hour aim, so the run goes on from its last finished stage in a later session (the build folder's content stamps allow that). A trial of faster ECO rounds and of port buffers at the partition's pins is recorded in runs/partition_port_buffers.rst: with the last round repairing to 3 ps and 3% it would have routed 370 nets again in place of 1,995, but the port buffers at the pins cost the partition 47 ps at global route, so neither change is on the main line yet.

The flow at this commit adds one step to the top's ECO hook (8ea750c): a net that the rounds' repair leaves over its slew target behind the largest buffer gets a buffer halfway along (`wire14520/A` had stood 1.9 ps inside the limit in the run above). The top rebuilt with it from the same routed database passes sign-off with the release bars (`signoff run signoff/mwl_top.toml -j 12 --release`, 31 passed, record check against the run above within bounds): setup +28.2 ps, hold +1.1 ps at FF, worst slew 0.2923 ns (runs/mwl_top_trial.rst). Its scan, reset-x, SLVT, channel, floorplan, flat-timing (setup +3.4 ps, hold +1.1 ps) and power-ratio checks and its hand-off read-back pass; the figures of record stay those of ab5ce78, whose run was recorded.

Weaknesses known and not yet fixed: the partition's port buffers stand a median 111 um from their pins (`pw_data[253]` about 143 um, so its input limit is 145 ps; `rst_n` 137 um, limit 234 ps), and the top's reset net runs through a chain of 15 repeaters to the partitions' `rst_n` pins, with the reset path into `u_steer.launch_done_q[3]` at the head of the setup list; the swap stage checks hold in func mode only (shift-mode hold passed at sign-off, +2.9 ps at FF); hold at FF is +2.9 ps at the top (+1.1 ps in the build with the split step) and +1.6 ps in the partition.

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
