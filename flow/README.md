# Flow library

Tcl scripts for OpenROAD and Yosys that take one block from RTL to GDS and hand-off views on the ASAP7 platform installed under `$FLOW_HOME/platforms/asap7`, read in place. `flow.mk` chains the stages; each block adds its own settings and hooks under `blocks/NAME/`. Both levels of the launcher, the partition and the top, are built by the same scripts.

## Stages

`make STAGE BLOCK=NAME` runs a stage and every stage before it whose inputs changed. Each stage writes a database (or netlist) into `build/NAME/` and a log `build/NAME/STAGE.log`. A stage's inputs are hashed by content into `build/NAME/stamps/STAGE.sha`, so a stage reruns when a script, a block file, a constraint or the database before it changes, and not when only a date does.

| target | script | reads | writes | what it does |
|---|---|---|---|---|
| `tech` | `tech/asap7.tcl` | the platform's `config.mk` | `build/tech/asap7.tcl` | the technology set-up: libraries per corner, cells, layer limits, extraction rules, clock and hold buffers |
| `synth` | `lib/synth.tcl` (Yosys) | RTL, `designs/NAME.json` | `synth.v` | synthesis at the slow corner with clock gates inferred (ICG), register names kept, hard blocks from their Liberty |
| `floorplan` | `lib/floorplan.tcl` | `synth.v` | `floorplan.odb` | scan flops swapped in, die and core, macros, pins and power grid (block hook `floorplan.tcl`) |
| `place` | `lib/place.tcl` | `floorplan.odb` | `placed.odb` | port buffers, the block's fences (hook `place.tcl`), ties, timing-driven global placement, scan chains stitched by place, repair at the estimated clock latency |
| `cts` | `lib/cts.tcl` | `placed.odb` | `cts.odb` | clock tree, SRAM clock buffers, the block's own clock structure (hook `tree.tcl`), chains restitched along the leaves, slow leaves split, setup and hold repair |
| `groute` | `lib/groute.tcl` | `cts.odb` | `groute.odb` | global route, repair on routed estimates (slew with a margin, setup, hold at SS and FF), up to two more slew repairs on the final routes while any pin reads over its limit, fill |
| `route` | `lib/route.tcl` | `groute.odb` | `routed.odb` | detailed route, antenna check |
| `eco` | `lib/extract.tcl`, `lib/eco.tcl` | `routed.odb` | `eco1.odb`, `eco.odb` | two ECO rounds, each a stage of its own on the extraction of the database before it (see below) |
| `swap` | `lib/extract.tcl`, `lib/vt_swap.tcl` | `eco.odb` | `swap.odb` | on the routed database and its extraction, cells of setup paths under 20 ps and drivers of pins over the slew limit less its margin swapped to SLVT, every wire kept, a swap taken back where it costs hold at FF; the top finishes from it |
| `finish` | `lib/finish.tcl`, `lib/stream.py` | `eco.odb` (or `FINISH_STAGE`) | `final.odb`, `.v`, `.def`, `.gds`, `.spef`, `.png` | SPEF-safe names, netlist, DEF, GDS of every wire segment, picture, extraction and a report at SS |
| `views` | `lib/views.tcl` | `final.odb` (or `VIEW_STAGE`) | `views/NAME.lef`, `views/NAME_{ss,tt,ff}.lib` | abstract LEF and one timing view per corner, each in a session of its own; each input of a view gets a `max_transition` (the library's limit less the block's own wire from the pin, measured at that corner) and each output a `max_capacitance` at its tables' largest load |
| `handoff` | | the final set and the views | `handoff/` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC |

Placement, clock tree, global route and finish end with a report at SS in the functional mode (`lib/report.tcl`: `STAGE.rpt`, `STAGE_paths.rpt`); the ECO rounds print their slack before repair in their logs. The stage margins for setup and hold are in `lib/margins.tcl`.

## ECO rounds

The ECO stage repairs the routed block on its extracted parasitics. Extraction runs in a session of its own, since OpenRCX rewrites the wires that it reads. A round then:

1. reads the database with the extracted SPEF at SS and FF, and notes every net's pins and every cell's place;
2. buffers ports that meet anything but one buffer (a port joined only to a hard block's pin is left to that block);
3. splits clock leaves whose worst register pin reads over the ECO's leaf slew target, runs the block's own edits (hook `eco.tcl`), then `repair_design` with the slew margin, a size-up of every driver that still has a pin over the limit less that margin (`lib/slew_drivers.tcl`: next larger cell of the same function and threshold voltage, until none is over), setup repair and hold repair (the test enables free for hold);
4. locks every cell that the round left alone and legalizes only the new and resized ones;
5. lists every net whose pins changed, and every net of a cell within a micron of a changed cell (every net, where the block sets `eco_route_all`), and writes the database;
6. routes in attempts, each in a session of its own (`lib/eco_route.tcl`): an attempt takes up the listed nets and runs the detailed router for at most 24 iterations. Where the router stops on a pin without an access point (DRT-1231), the nets of every cell on that pin's net are listed for the next attempt; where it ends with violations, the nets that they name are. A second router call in the same session would keep the router's own copy of the design and never see wires taken up between the calls.

The second round repairs what the first round's new wires left, since their parasitics could only be estimated in that round. A round with nothing to change writes its database unchanged.

`repair_design` passes over two kinds of net that sign-off still judges: a net held constant by case analysis (the test enables in the mission mode's constraints) and a net driven by a hard block's output. The top's hook handles both ahead of the round's repair: it buffers each partition output whose worst load is over the limit less the slew margin at the partition's pin, and runs `repair_design` once with the test enables' case analysis lifted (`blocks/mwl_top/eco.tcl`; on the top of ab5ce78 these closed the last two slew pins, runs/mwl_top_trial.rst). After that repair and a size-up, it splits each net still over the target whose driver is not a partition with a buffer halfway between the driver and its loads: `repair_design` also leaves a long net behind the largest buffer (on the top of ab5ce78, `wire14520/A` at 318.1 ps at sign-off; with the split, 8ea750c, the worst slew pin read 292.3 ps). The partition's rounds do not run these steps; its SRAM outputs and test enables read under the limit at its sign-off (worst slew 0.289 ns).

## A block's files

| file | read by | holds |
|---|---|---|
| `setup.tcl` | every stage | the `block(...)` settings: name, level, macros and hard blocks with their views, clock port, modes and their SDC, scan ports and chains, utilization or floorplan settings, placement density, thread count, route adjustment, allowed route violations |
| `clock.tcl` | placement on | the `clock(...)` settings: estimated latency, SRAM and clock-gate leads, tree arguments, hold buffer share |
| `floorplan.tcl` | floorplan | die, macros, pins and the power grid of the level |
| `tree.tcl` | clock tree (optional) | the block's own clock structure on top of the stock tree |
| `ports.tcl` | clock tree (optional, sourced by `tree.tcl`) | port buffering that depends on the tree |
| `place.tcl` | placement (optional) | fences and other set-up ahead of global placement |
| `route.tcl` | detailed route (optional) | iteration cap and allowed violations |
| `eco.tcl` | ECO rounds (optional) | edits ahead of the repair, with the round's variables (`chip`, the SPEF loaded) |
| `block.mk` | make | further stage inputs (a hard block's views), the stage that the finish starts from, and extra targets |

A new block needs `designs/NAME.json` (its RTL files and top module), `constraints/NAME.sdc` (and `NAME_shift.sdc` for shift mode), and `blocks/NAME/setup.tcl`, `clock.tcl` and `floorplan.tcl`. The thread count in `setup.tcl` is part of a stage's inputs, since runs repeat exactly only at a fixed count.

## Wire estimates

Every stage before extraction estimates wire resistance and capacitance from the flow's layer table, `lib/layer_rc.tcl`, which `set_layer_limits` in `lib/common.tcl` sources. The table is generated by `scripts/rc_correlation/layer_table.py` (`make layer-rc`) from an OpenRCX extraction of the routed partition with the platform's extraction rules, in the same way as the RC correlation check measures it. Each wire shape is kept as its own resistor, and a layer's value is its total resistance, or its total capacitance to ground and to neighbouring nets, divided by the length of its segments. The single values for signal wires before layer assignment and for the clock tree are the same sums over all the layers of signal and of clock nets. A layer or cut with fewer than 50 segments in the partition (M1, M7 and the cuts above V5) keeps the value that it held before, which was the platform's.

The platform's own table, a correlation over other designs, read M2 resistance 55.6% above this extraction and M3 to M6 capacitance 8 to 14% below it, and the clock's M5 setting 21% below the tree's resistance (runs/rc_correlation.rst, routed partition of the build of commit be5bd4e). The table is measured on the partition because the specification judges the estimate there. It is generated again whenever the partition's wiring changes markedly, and the RC correlation check on each routed partition shows whether it still holds.

## Stage margins

Each stage before extraction repairs setup to a margin above zero (`lib/margins.tcl`), chosen from the slack that the next stage took away on the partition. The specification asks placement, the clock tree and global routing each to end within 50 ps of the signed-off WNS, so a margin is also the most that a stage may keep above the final figure.

| stage | margin | measured on the partition, build of 8e75867 | reason |
|---|---|---|---|
| placement | 30 ps | WNS +21.4 ps; the clock tree then gained 23 ps | the estimated latency is pessimistic against the built tree |
| clock tree | 35 ps | WNS +44.6 ps; global routing then lost 32 ps | routed estimates add detours and the hold buffers' load |
| global route | 30 ps | WNS +12.6 ps; detailed routing then lost 30 ps (-17.0 ps extracted) | the extracted wires against the routed estimates |
| ECO rounds | 10 ps | on extracted parasitics | the signed-off figure itself |

Hold is repaired to 10 ps above zero at SS and FF at every stage after the tree, and slew and capacitance 10% inside their limits from global route on. Global route repairs slew again on its own final routes, since the routes of its new buffers differ from those that it repaired on: on the partition of 8e75867, 60 pins read over the limit on the stage's final routes and the same pins were over once routed in detail; on the build of d9d1979 the extra pass found 36 pins over, buffered 7 nets, and the next pass found none. Clock leaves are split over 50 ps at SS after the tree and over 55 ps in an ECO round, against sign-off's 60 ps at TT, which is about 65 ps at SS on these leaves.

## Technology set-up

`tech/asap7.tcl` writes `build/tech/asap7.tcl` from the platform's `config.mk` and files, read in place. Against the installed platform it only tightens or removes:

| item | set-up | against the platform |
|---|---|---|
| threshold voltages | LVT and SLVT libraries, cell LEFs and fillers | RVT left out |
| don't-use | the kit's `*x1p*` and `*xp*` rules, plus flops and latches without a scan twin (`DFFHQx4`, `DFFLQx4`, `DHLx*`, `DLLx*`) | the kit's `SDF*` and `ICG*` entries dropped, since scan flops are swapped in and clock gates inferred |
| clock cells | `BUFx4`, `BUFx8`, `BUFx12` LVT, root `BUFx12`, gate `ICGx1` | a subset of the kit's buffers |
| hold, tie, tap, fill | `BUFx2`, `TIEHIx1`, `TIELOx1`, `TAPCELL`, the kit's fillers in LVT and SLVT | as the kit |
| layer limits | partition signals M2 to M6, clock M4 to M6, supply to M6; top signals M2 to M7, clock M4 to M7, supply to M9 | below the kit's M9 |
| SLVT cap | 25% of cells | none in the kit |

Nothing block-specific is in the set-up or in `lib/`: macros, hard blocks, pins, fences, clock structure and every block setting live in `blocks/NAME/`.

## Conventions

- Times are in ps and capacitances in fF, as the ASAP7 Liberty has them.
- A stage that finds its result unusable prints `FLOW-FAIL NAME: reason` and exits 1; make then shows the log's tail.
- An object finder in an SDC that matches nothing stops the flow, rather than dropping the constraint with a warning (`read_constraints` in `lib/common.tcl`).
- Nothing of the platform is copied: the technology set-up names its files in place.
