# Nyssa-MWL mesh-shading workgroup launcher

The launcher takes task records and their payload from the task shader, steers each task to one of eight launch partitions by free payload space, expands each task's mesh grid into 32-lane waves for the partition's shader array, and releases finished tasks to the rasterizer in API order. It is built on ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C). The partition `mwl_partition` is hardened once and placed eight times, in two rows of four, and the top `mwl_top` holds the intake, steering, spine buses, root clock gates, sequence tracker and AHB-Lite registers on a spine between the rows.

![the routed top](runs/mwl_top_layout.png)

The picture shows the top of release 1.0 (the `make signoff` run at commit 5b0fd00) with its partition (`make pictures`): each partition's four payload banks and its task-queue macro at the inner edge, the spine's logic between the rows, and the pins by interface.

## Targets and results

Figures at SS rest on the SRAMs' typical-only Liberty, so they are estimates. Each figure names the run and the build (commit) that gave it.

| target | specification | measured | run |
|---|---|---|---|
| partition setup | 1.25 ns at SS, 5% OCV | WNS +16.6 ps after both ECO rounds, sign-off's figure; SIGNOFF PASS (release 1.0: +19.2 ps) | `make signoff` at 0c36d0b, runs/port_defects_run.rst (`signoff run signoff/mwl_partition.toml -j 6 --record`); release 1.0: `make signoff` at 5b0fd00, runs/release_run.rst |
| top setup | 1.25 ns at SS, 5% OCV | release 1.0: WNS +28.2 ps after both ECO rounds and the threshold swap, sign-off's figure; SIGNOFF PASS. Mended design: +21.6 ps in func mode, but sign-off FAIL on recovery in shift mode (-162.8 ps at SS, an SDC bound since mended) and two slew pins; laid out again at b02f99e | release 1.0: `make signoff` at 5b0fd00 (`signoff run signoff/mwl_top.toml -j 11 --record`), runs/release_run.rst; mended design: `make signoff` at 0c36d0b, runs/port_defects_run.rst |
| hold in every mode at SS and FF | met after routing | partition +9.2 ps at FF, +25.9 ps at SS; top (release 1.0) +1.1 ps at FF in both modes, +18.7 ps at SS; top of the mended design +8.6 ps at FF, +17.1 ps at SS, not signed off | partition and mended top: `make signoff` at 0c36d0b, runs/port_defects_run.rst; top: release 1.0, runs/release_run.rst |
| partition size | about 24,000 cells, TASKS 32 to 64 | 23,922 cells synthesized at TASKS = 32, 24,518 placed, 29,191 final | `make signoff` at 0c36d0b, runs/port_defects_run.rst |
| top size | about 16,000 cells | release 1.0 (5b0fd00): 19,075 synthesized, 31,145 placed, 35,669 final | release 1.0: `make signoff` at 5b0fd00, runs/signoff.csv and runs/release_run.rst; placed count from the build of 9c75ee2, whose global route release 1.0 repeats byte for byte (runs/mwl_top_trial.rst) |
| whole block | about 208,000 placed cells | release 1.0 (5b0fd00), eight partitions and the top: 227,601 placed, 277,189 final. Most of the cells added after synthesis come from each partition's clock tree stage (the tree and 2,533 hold buffers) and from the top's placement repair (9,476 buffers on the long nets to the partitions' input pins) | the partition and top rows; the partition's 30,190 final cells in runs/index.rst; runs/mwl_partition_closure.rst |
| partition outline | 53% starting utilization | 149.472 x 135.000 um die (20,178.72 um2), core 149.472 x 132.840 um, 52.9% at the floorplan; fixed at RTL freeze and locked | runs/rtl_freeze.rst |
| top outline | two rows of four, channels at most 12 um | 656.208 x 340.200 um die (223,241.96 um2), core 654.048 x 339.120 um, channels 11.664 um, spine 59.4 um; fixed at RTL freeze and locked | runs/mwl_top_place.rst, runs/rtl_freeze.rst |
| first-wave latency | at most 10 cycles | 8 cycles (`bench_first_wave_cycles`) | `signoff run signoff/mwl_partition.toml --only lock,design,bench,mutants`, commit d1dca32 |
| throughput | at least 7,990 waves per 1,000 cycles | 8,000 (`bench_waves_per_kcycle`) | `signoff run signoff/mwl_top.toml --only lock,design,bench,mutants`, commit d1dca32 |
| mutants | 26 of 30 and 14 of 20 | partition 30 of 30 and 19 of 20; top 29 of 30 and 19 of 20; the survivors are listed with their reasons in doc/verification.rst | the same two runs, and every CI run |
| SLVT share | at most 25% of cells | partition 6.46%; top 3.47% (release 1.0), 3.43% (mended design, not signed off); final databases | `make check-slvt` in `make signoff` at 0c36d0b, runs/port_defects_run.rst; top: release 1.0's `make signoff` run |
| idle power | at most 15% of full load | 0.0557 (idle 4.317 mW, full load 77.546 mW) | `make check-power-ratio` in release 1.0's `make signoff` run |
| static IR drop | 1.0% partition, 2.0% top | partition 0.43% VDD, 0.38% VSS; top (release 1.0) 0.84% VDD, 0.95% VSS (with the partition's drop behind each bump) | partition: `make signoff` at 0c36d0b, runs/port_defects_run.rst; top: release 1.0's sign-off run, runs/release_run.rst |
| RC correlation | M2 to M6 within 10% of OpenRCX on the routed partition | met: worst M4 C +3.5%, every layer's resistance equal | `make check-rc` in `make signoff` at 0c36d0b, runs/port_defects_run.rst, runs/rc_correlation.rst |
| stage WNS | placement, clock tree and global route within 50 ps of signed-off WNS | partition +54.6, +52.2 and +26.0 ps against +16.6 ps, worst 38.0 ps off (placement); top of the mended design +34.6, -26.8 and -12.2 ps against +21.6 ps, worst 48.4 ps off (clock tree); top of release 1.0 worst 25.0 ps off | `make check-stage-wns` in `make signoff` at 0c36d0b, runs/port_defects_run.rst; release 1.0: runs/release_run.rst |

## Status

**The design as it stands is not signed off at both levels yet.** Release 1.0 (commit 5b0fd00) was signed off at both levels (SIGNOFF PASS in its `make signoff` run and with the release bars, runs/release_run.rst), but it has five faults that are mended since: a stray wave credit in the cycle before a wave was taken, so a partition could hold more waves than WAVE_CREDITS; TASKS_IN and TASKS_OUT returned the count from before a fabric reset; the counter snapshot could reload under a core reset while hclk was loading it; `hresetn` was not timed as the synchronous hclk input that the address-phase capture samples; and the technology set-up gave TT and FF each other's temperature. runs/port_defects_run.rst records the mends, the tests that fail on release 1.0's RTL and pass on the mended one, and the new layout.

The partition's new layout comes from `make signoff` at a77f7bb, and `make signoff` at 0c36d0b ran sign-off at both levels on it after the stage-WNS mend, which changed only the partition's placement estimate and left its databases byte for byte as they were:

- Partition: **SIGNOFF PASS** (28 passed, `signoff run signoff/mwl_partition.toml -j 6 --record` at 0c36d0b): setup +16.6 ps at SS, hold +9.2 ps at FF, no slew or capacitance pin over, clock slew 44.9 ps at TT, port skew 58.3 ps (limit 62.5), IR 0.43% VDD and 0.38% VSS, 29,191 cells, DRC, LVS, equivalence, gate-level simulation, coverage and mutants. Every own check passes, stage WNS among them: placement now reads the clock 20 ps late at launch and early at capture, so it reads +54.6 ps against +16.6 ps signed off (38.0 ps off, target 50).
- Top: **SIGNOFF FAIL** at 0c36d0b (28 passed; failed: slack, electrical). Recovery in shift mode failed on `hresetn` into the fabric reset synchronizer (-162.8 ps at SS), because the shift SDC bounded that path by 2500 ps counting its own 2500 ps input delay; the bound is now one shift-mode hclk period. Two pins read over the 320 ps slew limit (330.5 and 324.0 ps) after the second ECO round's routes; the threshold swap now sends their drivers to SLVT. Func setup was +21.6 ps at SS and hold +8.6 ps at FF. Its own checks that read only the build pass, and its stage WNS is 48.4 ps off at the clock tree (target 50). Flat timing and the power ratio did not run, because `make signoff` ran them before the top's sign-off had written their inputs (mended in scripts/signoff.sh).
- The top was laid out again at b02f99e from placement through its first ECO round, with the same figures as before (setup -8.9 ps and hold -4.1 ps on the flow's extraction after that round); the run was stopped as its second round began (runs/port_defects_run.rst). Its second round, the swap with its new slew pass, finish, sign-off, flat timing, the power ratio and the release bars at both levels are still to run, with `make signoff` and then `make release-bars` at this commit, which go on from the stages that the build folder holds. No release has been cut from the mended design.

Weaknesses known and not yet fixed:
- The top's stage WNS at the clock tree is 48.4 ps off its signed-off figure, against a target of 50 ps. The partition's placement estimate adds a fixed 20 ps each way for the tree, however much of it two registers share.
- Machine time: release 1.0's rebuild with both sign-off runs took about 9 h 15 min of wall time (about 7 h from the stage times measured alone), over the six-hour aim. In the run of a77f7bb the partition's layout took 150 min (detailed route 30 min, ECO rounds 40 and 51 min), against about 3 h 45 min in release 1.0's. The top's two ECO rounds each route all of its nets again (50 and 56 min at a77f7bb), and its sign-off took 57 min at 0c36d0b.
- The partition's port skew is 58.3 ps against a limit of 62.5 ps (`reset_n` register 58 ps ahead of the mean at SS), and the top's hold at FF was +1.1 ps in release 1.0; a margin of a few picoseconds for a variation that the views do not carry is not there.
- In release 1.0 the partition's port buffers stood a median 111 um from their pins (`pw_data[253]` about 143 um, so its input limit is 145 ps), and the top's reset net ran through a chain of 15 repeaters to the partitions' `rst_n` pins. Moving the buffers to the pins cost 47 ps at global route in a trial (runs/partition_port_buffers.rst).
- The swap stage checks hold in func mode only (shift-mode hold passed at sign-off). Its slew pass only changes threshold voltage: a pin that an SLVT driver does not bring under the limit, or whose driver is a partition, is printed and left to sign-off. The ECO rounds repair their new nets on wire-load models (EST-0027).

**RTL:** the RTL of both levels was frozen at commit cb3d7bb (runs/rtl_freeze.rst); its only changes since are the mends of 899dbaf (the wave credit count) and 1d85bd1 (the counter snapshot and its copies). A paced task needs 16G waves for eight waves per cycle, one record cycle more than the 8(2G - 1) of the first plan (see the review table, R4).

## Building

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges every level), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Tcl and `jq`, and `PYTHON_EXE` naming a Python interpreter with the `klayout` module (GDS streaming, the layout pictures and the hand-off GDS outline check). The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`. `make model` also needs `rumur` (Debian package) and a C compiler.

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
