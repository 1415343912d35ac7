include = ["signoff/mwl_top.limits.toml", "signoff/mwl_top.sources.toml"]
design = "designs/mwl_top.json"

[files]
synth = "build/mwl_top/synth.v"
odb = "build/mwl_top/final.odb"
gds = "build/mwl_top/final.gds"

[[macro]]
name = "mwl_partition"
lef = "build/mwl_partition/views/mwl_partition.lef"
gds = "build/mwl_partition/final.gds"
lib = { slow = "build/mwl_partition/views/mwl_partition_ss.lib", typical = "build/mwl_partition/views/mwl_partition_tt.lib", fast = "build/mwl_partition/views/mwl_partition_ff.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mwl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mwl_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

# HRESETn is an AHB-Lite input, released synchronously to hclk, and takes the AHB-Lite budget of the
# specification's port delays
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]

[power]
workload = "test=workload,seed=1"

[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "bursts are taken as single transfers and protection is not checked, as the interface's AHB-Lite section states"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken on htrans[1] alone: NONSEQ and SEQ are handled alike, IDLE and BUSY both have bit 1 clear"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register has a bit above 23"

[[rebuilt]]
committed = "signoff/mwl_top.sources.toml"
built = "build/mwl_top/mwl_top.sources.toml"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.held"]
reason = "the AHB address-phase flag samples hresetn on hclk, so that an address phase at the first two edges after the fabric reset is held rather than lost (the specification's release timing); hresetn is released synchronously to hclk, as AMBA AHB-Lite requires, and both SDCs time this path as an hclk input with setup and hold; with the flag clear and no address phase its next state is 0 whatever hresetn reads. The bench's fabric_reset run writes CTRL at each of the first four edges after a release and fails on an ERROR response to any of them. Not a synchronizer: taken on this reason, and shown by sign-off as not verified"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "asynchronous resets, asserted at mwl_reset_sync and released through its two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.bundle_req", "u_cdc.size_clear_req", "u_cdc.completion_clear_req", "u_cdc.snapshot_req"]
reason = "four-phase requests from hclk into clk, each through mwl_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.bundle_ack", "u_cdc.size_clear_ack", "u_cdc.completion_clear_ack", "u_cdc.snapshot_ack", "u_cdc.core_idle", "u_cdc.size_error", "u_cdc.completion_error", "core_rst_n"]
reason = "acknowledges, idle, sticky error levels and the synchronized core reset from clk into hclk, each through mwl_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.bundle"]
reason = "configuration bundle held in hclk while its request is up; clk loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.tasks_in_held", "u_cdc.tasks_out_held"]
reason = "counter snapshots held in clk from their take until acknowledged, through a core reset too, since the acknowledge is held at 1 in that reset and no take happens in it; hclk loads them only on the synchronized acknowledge"
