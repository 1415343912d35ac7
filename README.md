# Nyssa-MWL mesh-shading workgroup launcher

The launcher takes task records and their payload from the task shader, steers each task to one of eight launch partitions by free payload space, expands each task's mesh grid into 32-lane waves for the partition's shader array, and releases finished tasks to the rasterizer in API order. It is built on ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C). The partition `mwl_partition` is hardened once and placed eight times, in two rows of four, and the top `mwl_top` holds the intake, steering, spine buses, root clock gates, sequence tracker and AHB-Lite registers on a spine between the rows.

![the routed top](runs/mwl_top_layout.png)

The picture shows the top of release 1.0.1 (the `make signoff` run at commit 919ca1d) with its partition (`make pictures`): each partition's four payload banks and its task-queue macro at the inner edge, the spine's logic between the rows, and the pins by interface.

## Targets and results

Figures at SS rest on the SRAMs' typical-only Liberty, so they are estimates. Each figure names the run and the build (commit) that gave it.

| target | specification | measured | run |
|---|---|---|---|
| partition setup | 1.25 ns at SS, 5% OCV | WNS +16.6 ps after both ECO rounds, sign-off's figure; SIGNOFF PASS, and the release bars pass | `make signoff` at 919ca1d, runs/port_defects_run.rst (`signoff run signoff/mwl_partition.toml -j 6 --record`, and `make release-bars`) |
| top setup | 1.25 ns at SS, 5% OCV | WNS +21.6 ps after both ECO rounds and the threshold swap, sign-off's figure; SIGNOFF PASS, and the release bars pass | `make signoff` at 919ca1d, runs/port_defects_run.rst (`signoff run signoff/mwl_top.toml -j 12 --record`, and `make release-bars`) |
| hold in every mode at SS and FF | met after routing | partition +9.2 ps at FF, +25.9 ps at SS; top +8.6 ps at FF in both modes, +17.1 ps at SS | `make signoff` at 919ca1d, runs/port_defects_run.rst |
| partition size | about 24,000 cells, TASKS 32 to 64 | 23,922 cells synthesized at TASKS = 32, 24,518 placed, 29,191 final | `make signoff` at 919ca1d, runs/port_defects_run.rst |
| top size | about 16,000 cells | 18,975 synthesized, 31,100 placed, 35,845 final | `make signoff` at 919ca1d, runs/port_defects_run.rst, runs/signoff.csv |
| whole block | about 208,000 placed cells | eight partitions and the top: 227,244 placed, 269,373 final. Most of the cells added after synthesis come from each partition's clock tree stage (the tree and its hold buffers) and from the top's placement repair (buffers on the long nets to the partitions' input pins) | the partition and top rows (8 x 24,518 + 31,100 placed; 8 x 29,191 + 35,845 final) |
| partition outline | 53% starting utilization | 149.472 x 135.000 um die (20,178.72 um2), core 149.472 x 132.840 um, 52.9% at the floorplan; fixed at RTL freeze and locked | runs/rtl_freeze.rst |
| top outline | two rows of four, channels at most 12 um | 656.208 x 340.200 um die (223,241.96 um2), core 654.048 x 339.120 um, channels 11.664 um, spine 59.4 um; fixed at RTL freeze and locked | runs/mwl_top_place.rst, runs/rtl_freeze.rst |
| first-wave latency | at most 10 cycles | 8 cycles (`bench_first_wave_cycles`) | the partition's sign-off in `make signoff` at 919ca1d, runs/signoff.csv |
| throughput | at least 7,990 waves per 1,000 cycles | 8,000 (`bench_waves_per_kcycle`) | the top's sign-off in `make signoff` at 919ca1d, runs/signoff.csv |
| mutants | 26 of 30 and 14 of 20 | partition 30 of 30 and 19 of 20; top 29 of 30 and 19 of 20; the survivors are listed with their reasons in doc/verification.rst | the two sign-off runs in `make signoff` at 919ca1d, and every CI run |
| SLVT share | at most 25% of cells | partition 6.46%; top 3.45%; final databases | `make check-slvt` in `make signoff` at 919ca1d, runs/port_defects_run.rst |
| idle power | at most 15% of full load | 0.0558 (idle 4.264 mW, full load 76.364 mW) | `make check-power-ratio` in `make signoff` at 919ca1d, runs/port_defects_run.rst |
| static IR drop | 1.0% partition, 2.0% top | partition 0.43% VDD, 0.38% VSS; top 0.83% VDD, 0.94% VSS (with the partition's drop behind each bump) | sign-off at both levels in `make signoff` at 919ca1d, runs/port_defects_run.rst |
| RC correlation | M2 to M6 within 10% of OpenRCX on the routed partition | met: worst M4 C +3.5%, every layer's resistance equal | `make check-rc` in `make signoff` at 919ca1d, runs/port_defects_run.rst, runs/rc_correlation.rst |
| stage WNS | placement, clock tree and global route within 50 ps of signed-off WNS | partition +54.6, +52.2 and +26.0 ps against +16.6 ps, worst 38.0 ps off (placement); top +34.6, -26.8 and -12.2 ps against +21.6 ps, worst 48.4 ps off (clock tree) | `make check-stage-wns` in `make signoff` at 919ca1d, runs/port_defects_run.rst |

## Status

**Release 1.0.1, commit 919ca1d, is signed off at both levels.** `make signoff` at that commit (9,235 s, `signoff: 34 passed, 0 failed`) gave SIGNOFF PASS for the partition (28 checks passed) and for the top (30 checks passed), every own check passing and each bad case failing; `make release-bars` on the same build gave SIGNOFF PASS at both levels (partition 29 passed, top 31 passed, each record's 16 figures within bounds). runs/port_defects_run.rst (Run at 919ca1d, Release bars) records the run. It ran on a build folder whose stages it found up to date by content: the partition's layout was made at a77f7bb and the top's up to its first ECO round at b02f99e, with no stage input differing from 919ca1d; the top's second ECO round onwards and both levels' sign-off ran in this run.

Every target in the table above is met. Its size rows are the specification's estimates rather than targets, and the top exceeds them: 18,975 cells synthesized against about 16,000, and 227,244 cells placed for the whole block against about 208,000.

- Partition: setup +16.6 ps at SS, hold +9.2 ps at FF, no slew or capacitance pin over, port skew 58.3 ps (limit 62.5), IR 0.43% VDD and 0.38% VSS, 29,191 cells.
- Top: setup +21.6 ps at SS, hold +8.6 ps at FF in both modes, worst slew 293.0 ps (limit 320), clock slew 49.9 ps, port skew 54.8 ps (hclk, limit 125) and 32.3 ps (clk, limit 62.5), IR 0.83% VDD and 0.94% VSS, 301.9 mW at TT, 35,845 cells. Flat timing across both levels: setup +16.7 ps at SS, hold +8.6 ps at FF.
- doc/integration.rst gives the hand-off set, clocks, pins, budgets and IR drop of this layout.

Weaknesses known and not yet fixed:
- Release 1.0.1 has not been built from an empty build folder in one invocation. From its stage times (the partition's layout 150 min in the a77f7bb run, the top's stages to its first ECO round 2 h 30 min at b02f99e, the rest 63 min at 919ca1d), such a build takes about 6 h 10 min of layout and then about 1 h 10 min for the top's sign-off and the checks after it, at 12 threads. Each of the top's two ECO rounds routes all of its 39,090 nets again (about 50 min), and its sign-off takes 55 min, DRC most of it.
- The top's stage WNS at the clock tree is 48.4 ps off its signed-off figure, against a target of 50 ps. The partition's placement estimate adds a fixed 20 ps each way for the tree, however much of it two registers share.
- The partition's port skew is 58.3 ps against a limit of 62.5 ps (`reset_n` register 58 ps ahead of the mean at SS), and the top's hold at FF is +8.6 ps; a margin for a variation that the views do not carry is thin.
- The partition's 919 port buffers stand a median 109.6 um from their pins (186.2 um at most), and `pw_data[245]`'s 139.7 um, which sets its input limit to 135 ps at SS (`scripts/handoff/pin_map.tcl` on the final database, and the partition's Liberty). Moving the buffers to the pins cost 47 ps at global route in a trial (runs/partition_port_buffers.rst).
- The swap stage checks hold in func mode only (shift-mode hold passed at sign-off). Its slew pass only changes threshold voltage: a pin that an SLVT driver does not bring under the limit, or whose driver is a partition, is printed and left to sign-off. The ECO rounds repair their new nets on wire-load models (EST-0027).

**RTL:** the RTL of both levels was frozen at commit cb3d7bb (runs/rtl_freeze.rst) and changed since only at 899dbaf (the wave credit count) and 1d85bd1 (the counter snapshot and its copies). A paced task needs 16G waves for eight waves per cycle, one record cycle more than the 8(2G - 1) of the first plan (see the review table, R4).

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
