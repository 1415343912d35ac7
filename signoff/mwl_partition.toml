include = "signoff/mwl_partition.limits.toml"
design = "designs/mwl_partition.json"

[files]
synth = "build/mwl_partition/synth.v"
odb = "build/mwl_partition/final.odb"
gds = "build/mwl_partition/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mwl_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mwl_partition_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan stage swaps every flop for its scan twin, moves the clock gates' SE from the tie-off of synthesis to the OR of scan_en and test_mode, and stitches eight chains whose outputs are ANDed with test_mode"

[power]
workload = "test=stream,seed=1"

[[allow]]
what = "constant_output"
names = ["wave_local_base[0]", "wave_local_base[1]", "wave_local_base[2]", "wave_local_base[3]", "wave_local_base[4]"]
reason = "a wave's local base is 32 times its index in the workgroup, so its five low bits are always 0; the port keeps the full invocation index that the shader array reads"

[[timing.port]]
name = ["pw_*", "tq_*", "cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["cpl_valid", "cpl_slot", "cpl_credit"]
modes = ["func"]
input_ns = [0.0, 0.745]

[[timing.port]]
name = ["fin_*", "launch_done", "busy", "cpl_error"]
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["wave_*"]
modes = ["func"]
output_ns = [0.0, 0.80]
load_ff = 10.0

[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
