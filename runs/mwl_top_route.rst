Top routing and first sign-off run
==================================

The top was built from synthesis to GDS with ``make finish BLOCK=mwl_top THREADS=8`` on the flow of commit ``be973cf`` and the partition views of commit ``1a7bde1``, and judged by ``signoff run signoff/mwl_top.toml -j 14 --record``. Its detailed route was capped at eight iterations and left 186 violations, and the finish stage took the routed database, since the top has no ECO round yet.

.. image:: mwl_top_final.png
   :width: 600

==================  ===========  ===========  ===========  ==============================================
stage               WNS ps (SS)  TNS ps (SS)  cells        note
==================  ===========  ===========  ===========  ==============================================
placement           -172.3       -417.2       27,648       estimated clock, completion ports not yet moved
clock tree          +2.9         0            33,699       334 leaf delay buffers, 64 completion ports
global route        -8.7         -8.7         34,819       hold -22.6 ps at SS on three ``ti_task_data`` bits
routed, extracted   +5.7         0            34,819       flow's own report, 186 router violations
==================  ===========  ===========  ===========  ==============================================

The router's 186 violations (76 shorts, 72 spacing, 38 end-of-line and cut rules) all lie at the die edges: the west pins on M6 and the south wave pins on M5 are placed over the top's VDD and VSS straps, and the wires that leave them cross the straps. The pins are placed before the power grid is built. Placing them after it, or keeping them off the straps, is the fix, and needs a new floorplan of the top.

The first stream of the top put the four mirrored partitions one block height too low. The partition's LEF, named relative to the project, was looked up beside the top's DEF, so KLayout made a block without a size. The stream now reads every LEF by its full path (commit ``8ece7ac``), which places them correctly. The sign-off run below read the earlier GDS.

The completion-port step of the clock-tree stage adds a spine buffer to every completion port, but only ``cplK_valid`` and ``cplK_credit`` also feed the spine. The 48 spine buffers of the ``cplK_slot`` ports drive nothing and are to be left out when the top is built again.

Sign-off, SIGNOFF FAIL:

=============  ==========================================================================================
check          result
=============  ==========================================================================================
passed (17)    lock, size, design, placement, bench (15 runs), equiv, rtl, coverage, gatesim (22), mutants,
               parasitics, corners, grid, macros, exceptions, sdc, goals
slack          setup -35.4 ps at SS (``rr_ready`` to the tracker's head entry, 32 endpoints); hold -1.2 ps at
               FF in func mode, and -74.7 ps at SS in shift mode on ``scan_in`` ports
clocks         port registers 129 ps from the mean at SS (604 of 972 over 62.5 ps), clock slew 85.6 ps at TT
electrical     196 pins over the slew limit at SS, worst 2.38 ns on a scan input in the tracker, scan_in ports up to
               129 fF
constrained    64 scan outputs unconstrained in shift mode
structure      16 unread AHB inputs not listed; the 40 constant-output entries match nothing
crossings      ``u_regs.held`` (the AHB address capture outside the fabric reset) read as a reset stage
routing        the 186 edge violations above
lvs            mirrored partitions misplaced in the GDS (fixed since)
drc            36 of 38 items fail on 30,135 markers, 30,105 of them within 5.5 um of the south or north edge
levels         the partition is not signed off
power, ir      not run: the workload was not named in full (fixed since)
rebuilt        the bump sources were not built before the run (built since, equal to the committed file)
=============  ==========================================================================================

Not run in this record: flat timing, the power ratio on signed-off netlists, and the top's own scan, reset and SLVT checks on the routed netlist.

Re-check on the fixed GDS
-------------------------

After the stream fix the top was streamed again (``make finish BLOCK=mwl_top THREADS=8``, commit ``8ece7ac``), which left its database, netlist and SPEF as they were, and ``signoff run signoff/mwl_top.toml -j 14 --only lvs,structure,power,ir,rebuilt --out build/signoff/mwl_top.recheck`` judged it with the corrected configuration. Structure, power and rebuilt now pass. LVS matches the GDS to the database cell by cell and fails only on two shorts at the west pins (``scan_in[55]`` to ``[57]`` with VSS, ``scan_in[58]`` to ``[60]`` with VDD), from the pins placed over the supply straps. Power is 7.20 mW at TT on ``test=workload,seed=1``, which leaves out the partitions' own power (37.84 mW for one partition in its own run on another workload), and the static drop 0.25% on VDD and 0.28% on VSS against 2%. DRC was not run again on the new GDS.
