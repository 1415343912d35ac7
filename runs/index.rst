Runs
====

One row per flow run that decided something. Slack is at the SS corner (0.63 V, 100 C) in func mode, with 5% OCV derates on cells and nets, 10% on the SRAMs and 40 ps of setup uncertainty. Before the clock tree the registers are timed at an estimated 200 ps latency, the SRAM clock pins 40 ps earlier. Hold, overflow and DRC are not reached before routing and are marked "not run". The top is timed at an estimated 400 ps at its own registers and 200 ps at the partitions' clock pins.

=======  =============  =====  =====================  ======  =======  =============  ========  =======  ======  ====================================================
commit   level          TASKS  stage reached          WNS ps  TNS ps   hold           overflow  DRC      cells   area
=======  =============  =====  =====================  ======  =======  =============  ========  =======  ======  ====================================================
c9e341c  mwl_partition  64     global placement       +23.8   0        not run        not run   not run  32,011  171.5 x 135.0 um, 6,303 um2 cells, 54.3%
fe9f415  mwl_partition  32     global placement       +53.1   0        not run        not run   not run  24,297  149.5 x 135.0 um, 4,665 um2 cells, 54.0%
trial    mwl_top        64     repair (stopped)       -712    -54,852  not run        not run   not run  n/a     744.3 x 340.2 um
trial    mwl_top        32     legalization (failed)  -25.4   -81.0    not run        not run   not run  27,327  656.2 x 340.2 um
6f6d251  mwl_top        32     global placement       -10.0   -12.4    not run        not run   not run  27,322  656.2 x 340.2 um, 5,709 um2 cells, 75.0% with macros
2aae33d  mwl_partition  32     clock tree             +79.4   0        +10 (FF)       not run   not run  28,663  149.5 x 135.0 um, 1,885 hold buffers
2aae33d  mwl_partition  32     global route           +1.2    0        +9.6           0         not run  29,122  M2 derated 0.25, fourteen overflow passes
2aae33d  mwl_partition  32     routed, extracted      -58.5   -109.7   not run        0         0        29,122  GDS written, detailed route 76 min
trial    mwl_top        32     clock tree             -147.3  -992.7   +10            not run   not run  31,522  partition views from its global route
1a7bde1  mwl_partition  32     ECO, sign-off run      +1.9    0        +6.3 (FF)      0         0        29,406  sign-off FAIL: clocks, electrical (26 passed)
trial    mwl_top        32     clock tree             +2.3    0        +10            not run   not run  33,641  leaf balance, pre-ECO partition views
trial    mwl_top        32     global route           -88.4   -170.8   +10            0         not run  34,634  incremental router replaced by a second route
8a9d163  mwl_top        32     clock tree             +2.9    0        +10            not run   not run  33,699  334 leaf delay buffers, 64 completion port buffers
8a9d163  mwl_top        32     global route           -8.7    -8.7     -22.6 (SS)     0         not run  34,819  second full route after repair, 2,019 s stage
be973cf  mwl_top        32     routed, sign-off run   +5.7    0        -74.7 (shift)  0         186      34,819  sign-off FAIL, 17 passed, 13 failed
db89301  mwl_top        32     clock tree             +17.7   0        +10            not run   not run  30,344  register balance, 523 buffers, ICGx4 root gates
db89301  mwl_top        32     global route           -8.8    -17.3    -5.5           0         not run  30,907  scan ports buffered, setup margin +40 ps
db89301  mwl_top        32     routed, sign-off run   +24.6   0        -7.0 (FF)      0         0        30,907  sign-off FAIL, 21 passed; core inset from the edges
b588dca  mwl_partition  32     ECO round (stopped)    n/a     n/a      not run        0         4,818    29,406  1,361 nets routed again, router stalled (runs/eco_rounds.rst)
da90013  mwl_top        32     ECO round (stopped)    n/a     n/a      not run        0         1,626    31,208  trial outside make on the db89301 routed top, router stalled
8e75867  mwl_partition  32     global placement       +21.4   0        not run        not run   not run  24,557  flow layer table from extraction, outer band fence
8e75867  mwl_partition  32     clock tree             +44.6   0        +10 (FF)       not run   not run  30,142  3,287 hold buffers, one leaf split
8e75867  mwl_partition  32     global route           +12.6   0        +10            0         not run  30,857  547 hold and 167 slew buffers
8e75867  mwl_partition  32     routed, extracted      -17.0   n/a      -21.3 (FF)     0         0        30,857  35 router iterations, 113 min at 8 threads
8e75867  mwl_partition  32     ECO round (stopped)    n/a     n/a      not run        0         3        30,857  10,386 nets, 3 violations from iteration 27 to 43
8e75867  mwl_partition  32     routed, sign-off run   -17.0   -140.9   -21.3 (FF)     0         0        30,857  no ECO; FAIL: slack, electrical; clock slew met
84b8b38  mwl_top        32     clock tree             +19.8   0        +10            not run   not run  31,207  trial, 6 threads, views of 1a7bde1, fabric fence
84b8b38  mwl_top        32     global route           +18.9   0        +10            0         not run  32,080  trial; 267 slew and 450 hold buffers
d9d1979  mwl_partition  32     ECO round (stopped)    +15.5   n/a      -56.3          0         3,625    30,010  scan port buffers unannotated (brackets); rerun
3798f6a  mwl_partition  32     global placement       +21.4   0        not run        not run   not run  24,557  12 threads, the same placement as d9d1979
3798f6a  mwl_partition  32     clock tree             +36.7   0        +10 (FF)       not run   not run  29,388  2,533 hold buffers, SRAM sources by Elmore delay
3798f6a  mwl_partition  32     global route           +30.7   0        -7.2           0         not run  30,010  slew repaired again on final routes: 7 nets
3798f6a  mwl_partition  32     first ECO, sign-off    +5.9    0        +1.3 (FF)      0         0        30,159  sign-off: clocks (stale row), 23 slew pins SS
3798f6a  mwl_partition  32     second ECO, sign-off   +14.0   0        +2.3 (FF)      0         0        30,199  sign-off OPEN, 27 passed: 5 slew pins at SS, one net
f34707f  mwl_top        32     clock tree             -41.0   -84.0    +30            not run   not run  40,484  hold margin 30 ps: 10,425 hold buffers; taken back
ed18322  mwl_partition  32     second ECO, sign-off   +19.2   0        +1.6 (FF)      0         0        30,190  SIGNOFF PASS, 28 passed; drivers sized up in both rounds
4331431  mwl_top        32     global placement       +30.8   0        not run        not run   not run  27,708  clock estimate 820/290 ps; old views of 3798f6a
4331431  mwl_top        32     clock tree             +17.3   0        +5.0           not run   not run  31,324  1,306 hold buffers
4331431  mwl_top        32     global route           -12.1   -25.9    -8.0 (FF)      0         not run  32,146  cpl7_credit input; 6 slew pins left
4331431  mwl_top        32     routed, extracted      -11.1   n/a      -49.6          0         0        32,146  7 router iterations, 1,563 s
4331431  mwl_top        32     second ECO, sign-off   +11.6   0        -5.8 (FF)      0         0        33,057  OPEN: shift hold at scan_in[5], 5 slew pins
02b4ce2  mwl_top        32     global placement       +30.8   0        not run        not run   not run  27,713  views of the signed-off partition ed18322
02b4ce2  mwl_top        32     clock tree             +17.3   0        +4.8           not run   not run  31,329  1,300 hold buffers
02b4ce2  mwl_top        32     global route           +30.0   0        -5.5           0         not run  32,064  261 hold buffers; 5 slew pins left
02b4ce2  mwl_top        32     first ECO round        +20.0   n/a      -19.2          0         0        n/a     figures from the second round's extraction
02b4ce2  mwl_top        32     second ECO, sign-off   +7.5    0        +9.3 (FF)      0         0        32,802  FAIL on 3 stale pending rows; 1 slew pin open
9c75ee2  mwl_top        32     global placement       +30.8   0        not run        not run   not run  31,145  views with pin limits: 9,476 repair buffers
9c75ee2  mwl_top        32     clock tree             +3.2    0        +7.1 (FF)      not run   not run  34,494  1,063 hold buffers
9c75ee2  mwl_top        32     global route           +31.1   0        -3.7 (FF)      0         not run  35,260  278 hold buffers; 3 slew pins left
cbf840e  mwl_top        32     second ECO round       -10.6   -10.6    +8.3 (FF)      0         0        35,681  finish report; reset chain into u_steer
a89ec44  mwl_top        32     swap, sign-off         +30.6   0        +8.3 (FF)      0         0        35,681  sign-off OPEN, 29 passed: 2 slew pins
ab5ce78  mwl_top        32     second ECO round       -19.2   n/a      +2.9 (FF)      0         0        35,690  routed, extracted; partition outputs buffered
ab5ce78  mwl_top        32     swap, sign-off         +25.2   0        +2.9 (FF)      0         0        35,690  SIGNOFF PASS, 30 passed
8ea750c  mwl_top        32     swap, sign-off         +28.2   0        +1.1 (FF)      0         0        35,669  SIGNOFF PASS (release bars), 31 passed
0235ec0  mwl_partition  32     global route           -16.5   -18.2    not run        0         not run  31,005  trial: port buffers at pins, adjustment 0.22
5b0fd00  mwl_partition  32     first ECO round        +15.5   0        -3.9 (FF)      0         0        n/a     release run; extracted before repair; 5,546 s
5b0fd00  mwl_partition  32     second ECO, sign-off   +19.2   0        +1.6 (FF)      0         0        30,190  release 1.0: SIGNOFF PASS, 28; release bars 29
5b0fd00  mwl_top        32     swap, sign-off         +28.2   0        +1.1 (FF)      0         0        35,669  release 1.0: SIGNOFF PASS, 30; release bars 31
899dbaf  mwl_partition  32     global placement       +94.6   0        not run        not run   not run  24,518  wave credit mend; worst path u_payload.read_addr[6]
899dbaf  mwl_partition  32     clock tree             +52.2   0        +10.0          not run   not run  28,313  1,521 hold buffers, one leaf split
899dbaf  mwl_partition  32     global route           +26.0   0        +10.0          0         not run  28,858  397 hold buffers; no RSZ-0064 left
899dbaf  mwl_partition  32     first ECO round        +11.2   0        +7.6           0         0        n/a     extracted after the round; 7,384 nets, one attempt
a77f7bb  mwl_partition  32     second ECO, sign-off   +16.6   0        +9.2 (FF)      0         0        29,191  SIGNOFF PASS, 28; stage WNS missed (78.0 ps)
a77f7bb  mwl_top        32     global placement       +34.6   0        not run        not run   not run  31,100  views of the partition above
a77f7bb  mwl_top        32     clock tree             -26.8   -48.1    not read       not run   not run  34,345  read_ptr to clock gate _28875_/ENA
a77f7bb  mwl_top        32     global route           -12.2   -12.2    not read       0         not run  35,442  cpl7_valid into u_gates.cpl_valid_q[7]
a77f7bb  mwl_top        32     first ECO round        -8.9    n/a      -4.1           0         0        n/a     extracted after the round; 39,031 nets, one attempt
57479d3  mwl_top        32     swap, finish           +21.6   0        +8.6 (FF)      0         0        35,845  second round 39,090 nets, one attempt; 11 swaps
0c36d0b  mwl_partition  32     global placement       +54.6   0        not run        not run   not run  24,518  clock spread 20 ps; placed.odb as a77f7bb's
0c36d0b  mwl_partition  32     second ECO, sign-off   +16.6   0        +9.2 (FF)      0         0        29,191  SIGNOFF PASS, 28; stage WNS met (38.0 ps)
0c36d0b  mwl_top        32     swap, sign-off         +21.6   0        +8.6 (FF)      0         0        35,845  FAIL: shift recovery -162.8 ps, 2 slew pins
919ca1d  mwl_partition  32     second ECO, sign-off   +16.6   0        +9.2 (FF)      0         0        29,191  SIGNOFF PASS, 28; release bars PASS, 29
919ca1d  mwl_top        32     swap, sign-off         +21.6   0        +8.6 (FF)      0         0        35,845  SIGNOFF PASS, 30; release bars PASS, 31
=======  =============  =====  =====================  ======  =======  =============  ========  =======  ======  ====================================================

The two ECO rows of this pass stopped before a routed result, so their WNS (the repair's estimate on partly new wires) is given as n/a, and DRC is the router's count of violations when it was stopped (runs/eco_rounds.rst). Rows marked trial ran on scripts that were changed before they were committed, and are kept for their diagnosis. The top's trial global route of this pass ran on the partition's views from before its ECO round, without the completion port buffers; its worst path, ``cpl2_valid`` into partition 2 (-88.4 ps), hung the partition pin on a chain down to the spine and back, which the port buffers in the edge strip now avoid. Its trial detailed route stalled at about 180 violations on M5 and M6 from the fifth iteration and was stopped. The top's trial clock tree ran on partition views written from the partition's global route. Its worst path, ``rr_ready`` through a 32-bit carry chain into the release count (-147.3 ps), led to the RTL change of the tracker that counts the registered handshake.

Records:

- Sizing of TASKS (``tasks_sizing.rst``)
- Partition placement run (``mwl_partition_place.rst``)
- Top placement run (``mwl_top_place.rst``)
- Partition clock tree and routing run (``mwl_partition_route.rst``)
- Partition ECO and sign-off run (``mwl_partition_eco.rst``)
- RC correlation of the routed partition (``rc_correlation.rst``, written by ``make check-rc``)
- Partition rebuild on measured wire estimates (``mwl_partition_rebuild.rst``)
- Partition closure build (``mwl_partition_closure.rst``)
- Hand-off read-back (``handoff_readback.rst``)
- Top trial on the present flow (``mwl_top_trial.rst``)
- Top routing and first sign-off run (``mwl_top_route.rst``)
- Top second pass and sign-off run (``mwl_top_signoff.rst``)
- Release run (``release_run.rst``)
- Partition port buffers and ECO margins trial (``partition_port_buffers.rst``)
- Port defects run (``port_defects_run.rst``)
