# Nyssa-MWL mesh-shading workgroup launcher

The launcher takes task records and their payload from the task shader, steers each task to one of eight launch partitions by free payload space, expands each task's mesh grid into 32-lane waves for the partition's shader array, and releases finished tasks to the rasterizer in API order. It is built on ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C). The partition `mwl_partition` is hardened once and placed eight times, in two rows of four, and the top `mwl_top` holds the intake, steering, spine buses, root clock gates, sequence tracker and AHB-Lite registers on a spine between the rows.

![the routed top](runs/mwl_top_layout.png)

The picture shows the top of release 1.0.1 (the `make signoff` run at commit 919ca1d) with its partition (`make pictures`): each partition's four payload banks and its task-queue macro at the inner edge, the spine's logic between the rows, and the pins by interface.

## Targets and results

Figures at SS rest on the SRAMs' typical-only Liberty, so they are estimates. Each figure names the run and the build (commit) that gave it.

| target | specification | measured | run |
|---|---|---|---|
| partition setup | 1.25 ns at SS, 5% OCV | WNS +16.6 ps after both ECO rounds, sign-off's figure; SIGNOFF PASS, and the release bars pass (release 1.0: +19.2 ps) | release 1.0.1: `make signoff` at 919ca1d, runs/port_defects_run.rst (`signoff run signoff/mwl_partition.toml -j 6 --record`, and `make release-bars`); release 1.0: `make signoff` at 5b0fd00, runs/release_run.rst |
| top setup | 1.25 ns at SS, 5% OCV | WNS +21.6 ps after both ECO rounds and the threshold swap, sign-off's figure; SIGNOFF PASS, and the release bars pass (release 1.0: +28.2 ps) | release 1.0.1: `make signoff` at 919ca1d, runs/port_defects_run.rst (`signoff run signoff/mwl_top.toml -j 12 --record`, and `make release-bars`); release 1.0: runs/release_run.rst |
| hold in every mode at SS and FF | met after routing | partition +9.2 ps at FF, +25.9 ps at SS; top +8.6 ps at FF in both modes, +17.1 ps at SS (release 1.0: +1.1 ps at FF) | release 1.0.1: `make signoff` at 919ca1d, runs/port_defects_run.rst; release 1.0: runs/release_run.rst |
| partition size | about 24,000 cells, TASKS 32 to 64 | 23,922 cells synthesized at TASKS = 32, 24,518 placed, 29,191 final | `make signoff` at 919ca1d, runs/port_defects_run.rst |
| top size | about 16,000 cells | 18,975 synthesized, 31,100 placed, 35,845 final (release 1.0: 19,075, 31,145 and 35,669) | release 1.0.1: `make signoff` at 919ca1d, runs/port_defects_run.rst, runs/signoff.csv; release 1.0: runs/release_run.rst |
| whole block | about 208,000 placed cells | release 1.0.1, eight partitions and the top: 227,244 placed, 269,373 final. Most of the cells added after synthesis come from each partition's clock tree stage (the tree and its hold buffers) and from the top's placement repair (buffers on the long nets to the partitions' input pins) | the partition and top rows (8 x 24,518 + 31,100 placed; 8 x 29,191 + 35,845 final) |
| partition outline | 53% starting utilization | 149.472 x 135.000 um die (20,178.72 um2), core 149.472 x 132.840 um, 52.9% at the floorplan; fixed at RTL freeze and locked | runs/rtl_freeze.rst |
| top outline | two rows of four, channels at most 12 um | 656.208 x 340.200 um die (223,241.96 um2), core 654.048 x 339.120 um, channels 11.664 um, spine 59.4 um; fixed at RTL freeze and locked | runs/mwl_top_place.rst, runs/rtl_freeze.rst |
| first-wave latency | at most 10 cycles | 8 cycles (`bench_first_wave_cycles`) | `signoff run signoff/mwl_partition.toml --only lock,design,bench,mutants`, commit d1dca32 |
| throughput | at least 7,990 waves per 1,000 cycles | 8,000 (`bench_waves_per_kcycle`) | `signoff run signoff/mwl_top.toml --only lock,design,bench,mutants`, commit d1dca32 |
| mutants | 26 of 30 and 14 of 20 | partition 30 of 30 and 19 of 20; top 29 of 30 and 19 of 20; the survivors are listed with their reasons in doc/verification.rst | the same two runs, and every CI run |
| SLVT share | at most 25% of cells | partition 6.46%; top 3.45% (release 1.0: 3.47%); final databases | `make check-slvt` in `make signoff` at 919ca1d, runs/port_defects_run.rst |
| idle power | at most 15% of full load | 0.0558 (idle 4.264 mW, full load 76.364 mW; release 1.0: 0.0557) | `make check-power-ratio` in `make signoff` at 919ca1d, runs/port_defects_run.rst |
| static IR drop | 1.0% partition, 2.0% top | partition 0.43% VDD, 0.38% VSS; top 0.83% VDD, 0.94% VSS (with the partition's drop behind each bump) | sign-off at both levels in `make signoff` at 919ca1d, runs/port_defects_run.rst |
| RC correlation | M2 to M6 within 10% of OpenRCX on the routed partition | met: worst M4 C +3.5%, every layer's resistance equal | `make check-rc` in `make signoff` at 919ca1d, runs/port_defects_run.rst, runs/rc_correlation.rst |
| stage WNS | placement, clock tree and global route within 50 ps of signed-off WNS | partition +54.6, +52.2 and +26.0 ps against +16.6 ps, worst 38.0 ps off (placement); top +34.6, -26.8 and -12.2 ps against +21.6 ps, worst 48.4 ps off (clock tree); release 1.0's top worst 25.0 ps off | `make check-stage-wns` in `make signoff` at 919ca1d, runs/port_defects_run.rst; release 1.0: runs/release_run.rst |

## Status

**Release 1.0.1 (commit 919ca1d) is signed off at both levels**: one `make signoff` run at that commit gave SIGNOFF PASS for the partition (28 checks passed) and for the top (30 checks passed), with every own check passing and each bad case failing (`signoff: 34 passed, 0 failed`), and `make release-bars` on the same build passed at both levels (partition 29 passed, top 31 passed, each record's 16 figures within bounds). runs/port_defects_run.rst records the run, its figures and its stage times.

Release 1.0.1 mends five faults of release 1.0 (commit 5b0fd00): a stray wave credit in the cycle before a wave was taken, so a partition could hold more waves than WAVE_CREDITS; TASKS_IN and TASKS_OUT returned the count from before a fabric reset; the counter snapshot could reload under a core reset while hclk was loading it; `hresetn` was not timed as the synchronous hclk input that the address-phase capture samples; and the technology set-up gave TT and FF each other's temperature. Each of the first three has a test that fails on release 1.0's RTL and passes on the mended one (runs/port_defects_run.rst, Tests). Release 1.0's run and figures stay in runs/release_run.rst.

- Partition: setup +16.6 ps at SS, hold +9.2 ps at FF, no slew or capacitance pin over, port skew 58.3 ps (limit 62.5), IR 0.43% VDD and 0.38% VSS, 29,191 cells. Its databases are byte for byte those of the layout of a77f7bb, which this run found up to date by content.
- Top: setup +21.6 ps at SS, hold +8.6 ps at FF in both modes, worst slew 293.0 ps (limit 320), clock slew 49.9 ps, port skew 54.8 ps, IR 0.83% VDD and 0.94% VSS, 301.9 mW at TT, 35,845 cells. Flat timing across both levels: setup +16.7 ps at SS, hold +8.6 ps at FF. The top's layout ran from placement at b02f99e and from its second ECO round at 919ca1d, in one build folder; no input of its stages differs between those commits.
- The layout took 242 s for the partition's hand-off set and 3,764 s for the top's second ECO round onwards in this run; the whole `make signoff` invocation took 9,235 s. The partition's layout (a77f7bb run) took 150 min and the top's stages up to the first ECO round 2 h 30 min (b02f99e run), so a rebuild from an empty build folder takes about 6 h 10 min of layout and then about 1 h 10 min for the top's sign-off and the checks after it, at 12 threads, from these stage times alone; it has not been run in one invocation at 919ca1d.

Weaknesses known and not yet fixed:
- The top's stage WNS at the clock tree is 48.4 ps off its signed-off figure, against a target of 50 ps. The partition's placement estimate adds a fixed 20 ps each way for the tree, however much of it two registers share.
- Machine time: release 1.0's rebuild with both sign-off runs took about 9 h 15 min of wall time (about 7 h from the stage times measured alone), over the six-hour aim. In the run of a77f7bb the partition's layout took 150 min (detailed route 30 min, ECO rounds 40 and 51 min), against about 3 h 45 min in release 1.0's. The top's two ECO rounds each route all of its nets again (50 min at b02f99e, 50 min at 919ca1d), and its sign-off took 55 min at 919ca1d, DRC most of it.
- The partition's port skew is 58.3 ps against a limit of 62.5 ps (`reset_n` register 58 ps ahead of the mean at SS), and the top's hold at FF is +8.6 ps (+1.1 ps in release 1.0); a margin for a variation that the views do not carry is thin.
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
