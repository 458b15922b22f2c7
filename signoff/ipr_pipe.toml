include = "signoff/ipr_pipe.limits.toml"
design = "designs/ipr_pipe.json"
patience = 4

[files]
synth = "build/ipr_pipe/synth.v"
odb = "build/ipr_pipe/final.odb"
gds = "build/ipr_pipe/final.gds"

[[mode]]
name = "func_on"
sdc = ["constraints/ipr_pipe.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ipr_pipe.sdc"]

# The spine keeps 700 ps of every cycle outside the partition, 50 ps of it
# for clock skew between the levels.
[[timing.port]]
name = ["*"]
modes = ["func_on"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in and chains stitched after synthesis"
