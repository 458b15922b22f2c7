include = "signoff/ipr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ipr_top/synth.v"
odb = "build/ipr_top/final.odb"
gds = "build/ipr_top/final.gds"

[[mode]]
name = "func_on"
sdc = ["constraints/ipr_top.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/ipr_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ipr_top.sdc"]

# Scan data ports carry nothing in the functional modes. They keep half the
# period outside, so that their flops stay timed like any other input.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
optional = true

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "ipr_pipe"
lef = "build/ipr_pipe/abstract/ipr_pipe.lef"
gds = "build/ipr_pipe/final.gds"
lib = { slow = "build/ipr_pipe/abstract/ipr_pipe_SS.lib", typical = "build/ipr_pipe/abstract/ipr_pipe_TT.lib", fast = "build/ipr_pipe/abstract/ipr_pipe_FF.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside reset pins, each through a two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[fault]]
patch = "tests/faults/dispatch_mask_not_cleared.patch"
fails = "bench"

# The testbench holds scan_en and test_mode at 0 in every run, as the
# constraints take them to be static.
[[fault]]
patch = "tests/faults/scan_en_toggled.patch"
fails = "bench:run/test=workload"
