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

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.request_toggle_q", "u_ring_bridge.request_seen_q"]
reason = "write request toggle into the core and its acknowledge toggle back to the ring node, each through a two-stage ipr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n", "ring_reset_n"]
reason = "each side's synchronized reset state crosses to the other side as a level through a two-stage ipr_sync, and is used there as status and to reload the last-seen toggle"

[[crossing]]
scheme = "synchroniser"
from = ["power_state"]
reason = "power state is Gray coded (ON, DRAIN, OFF, RESTORE), so one bit changes a step, and crosses to the ring node as a level through a two-stage ipr_sync"

[[crossing]]
scheme = "qualified"
from = ["core_write_data", "core_write_select"]
to = ["power_on", "ctu_size", "pic_width", "pic_height"]
reason = "held write select and data, loaded with the request toggle and held until the acknowledge returns, because the ring node issues no write while one is pending; the core registers load only on core_write, which comes from the synchronized request toggle"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and their chains are stitched after placement, so the synthesised netlist has no chains"

[[fault]]
patch = "tests/faults/dispatch_mask_not_cleared.patch"
fails = "bench"

# The testbench holds scan_en and test_mode at 0 in every run, as the
# constraints take them to be static.
[[fault]]
patch = "tests/faults/scan_en_toggled.patch"
fails = "bench:run/test=workload"

# Bumps on the 50 um map, each a 16 um pad fed at points 4 um apart along
# the M9 straps of its net under it. VDD_PIPE and VSS alternate over the
# pipes, VDD and VSS along the spine's centerline. The points are written
# by flow/top_finish.tcl into power_sources.toml beside the final database.
[power]
sources.VDD = [
  ["M9", 14.940, 172.465],
  ["M9", 14.940, 176.465],
  ["M9", 14.940, 180.465],
  ["M9", 14.940, 184.465],
  ["M9", 111.670, 172.465],
  ["M9", 111.670, 176.465],
  ["M9", 111.670, 180.465],
  ["M9", 111.670, 184.465],
  ["M9", 226.070, 172.465],
  ["M9", 226.070, 176.465],
  ["M9", 226.070, 180.465],
  ["M9", 226.070, 184.465],
  ["M9", 322.140, 172.465],
  ["M9", 322.140, 176.465],
  ["M9", 322.140, 180.465],
  ["M9", 322.140, 184.465],
  ["M9", 418.140, 172.465],
  ["M9", 418.140, 176.465],
  ["M9", 418.140, 180.465],
  ["M9", 418.140, 184.465],
  ["M9", 514.140, 172.465],
  ["M9", 514.140, 176.465],
  ["M9", 514.140, 180.465],
  ["M9", 514.140, 184.465],
]
sources.VDD_PIPE = [
  ["M9", 26.870, 22.465],
  ["M9", 26.870, 26.465],
  ["M9", 26.870, 30.465],
  ["M9", 26.870, 34.465],
  ["M9", 21.340, 22.465],
  ["M9", 21.340, 26.465],
  ["M9", 21.340, 30.465],
  ["M9", 21.340, 34.465],
  ["M9", 26.870, 122.465],
  ["M9", 26.870, 126.465],
  ["M9", 26.870, 130.465],
  ["M9", 26.870, 134.465],
  ["M9", 21.340, 122.465],
  ["M9", 21.340, 126.465],
  ["M9", 21.340, 130.465],
  ["M9", 21.340, 134.465],
  ["M9", 26.870, 222.465],
  ["M9", 26.870, 226.465],
  ["M9", 26.870, 230.465],
  ["M9", 26.870, 234.465],
  ["M9", 21.340, 222.465],
  ["M9", 21.340, 226.465],
  ["M9", 21.340, 230.465],
  ["M9", 21.340, 234.465],
  ["M9", 26.870, 322.465],
  ["M9", 26.870, 326.465],
  ["M9", 26.870, 330.465],
  ["M9", 26.870, 334.465],
  ["M9", 21.340, 322.465],
  ["M9", 21.340, 326.465],
  ["M9", 21.340, 330.465],
  ["M9", 21.340, 334.465],
  ["M9", 66.140, 72.465],
  ["M9", 66.140, 76.465],
  ["M9", 66.140, 80.465],
  ["M9", 66.140, 84.465],
  ["M9", 66.140, 272.465],
  ["M9", 66.140, 276.465],
  ["M9", 66.140, 280.465],
  ["M9", 66.140, 284.465],
  ["M9", 123.740, 22.465],
  ["M9", 123.740, 26.465],
  ["M9", 123.740, 30.465],
  ["M9", 123.740, 34.465],
  ["M9", 117.340, 22.465],
  ["M9", 117.340, 26.465],
  ["M9", 117.340, 30.465],
  ["M9", 117.340, 34.465],
  ["M9", 123.740, 122.465],
  ["M9", 123.740, 126.465],
  ["M9", 123.740, 130.465],
  ["M9", 123.740, 134.465],
  ["M9", 117.340, 122.465],
  ["M9", 117.340, 126.465],
  ["M9", 117.340, 130.465],
  ["M9", 117.340, 134.465],
  ["M9", 123.740, 222.465],
  ["M9", 123.740, 226.465],
  ["M9", 123.740, 230.465],
  ["M9", 123.740, 234.465],
  ["M9", 117.340, 222.465],
  ["M9", 117.340, 226.465],
  ["M9", 117.340, 230.465],
  ["M9", 117.340, 234.465],
  ["M9", 123.740, 322.465],
  ["M9", 123.740, 326.465],
  ["M9", 123.740, 330.465],
  ["M9", 123.740, 334.465],
  ["M9", 117.340, 322.465],
  ["M9", 117.340, 326.465],
  ["M9", 117.340, 330.465],
  ["M9", 117.340, 334.465],
  ["M9", 174.940, 72.465],
  ["M9", 174.940, 76.465],
  ["M9", 174.940, 80.465],
  ["M9", 174.940, 84.465],
  ["M9", 162.270, 72.465],
  ["M9", 162.270, 76.465],
  ["M9", 162.270, 80.465],
  ["M9", 162.270, 84.465],
  ["M9", 174.940, 272.465],
  ["M9", 174.940, 276.465],
  ["M9", 174.940, 280.465],
  ["M9", 174.940, 284.465],
  ["M9", 162.270, 272.465],
  ["M9", 162.270, 276.465],
  ["M9", 162.270, 280.465],
  ["M9", 162.270, 284.465],
  ["M9", 219.740, 22.465],
  ["M9", 219.740, 26.465],
  ["M9", 219.740, 30.465],
  ["M9", 219.740, 34.465],
  ["M9", 213.340, 22.465],
  ["M9", 213.340, 26.465],
  ["M9", 213.340, 30.465],
  ["M9", 213.340, 34.465],
  ["M9", 219.740, 122.465],
  ["M9", 219.740, 126.465],
  ["M9", 219.740, 130.465],
  ["M9", 219.740, 134.465],
  ["M9", 213.340, 122.465],
  ["M9", 213.340, 126.465],
  ["M9", 213.340, 130.465],
  ["M9", 213.340, 134.465],
  ["M9", 219.740, 222.465],
  ["M9", 219.740, 226.465],
  ["M9", 219.740, 230.465],
  ["M9", 219.740, 234.465],
  ["M9", 213.340, 222.465],
  ["M9", 213.340, 226.465],
  ["M9", 213.340, 230.465],
  ["M9", 213.340, 234.465],
  ["M9", 219.740, 322.465],
  ["M9", 219.740, 326.465],
  ["M9", 219.740, 330.465],
  ["M9", 219.740, 334.465],
  ["M9", 213.340, 322.465],
  ["M9", 213.340, 326.465],
  ["M9", 213.340, 330.465],
  ["M9", 213.340, 334.465],
  ["M9", 276.670, 72.465],
  ["M9", 276.670, 76.465],
  ["M9", 276.670, 80.465],
  ["M9", 276.670, 84.465],
  ["M9", 270.940, 72.465],
  ["M9", 270.940, 76.465],
  ["M9", 270.940, 80.465],
  ["M9", 270.940, 84.465],
  ["M9", 276.670, 272.465],
  ["M9", 276.670, 276.465],
  ["M9", 276.670, 280.465],
  ["M9", 276.670, 284.465],
  ["M9", 270.940, 272.465],
  ["M9", 270.940, 276.465],
  ["M9", 270.940, 280.465],
  ["M9", 270.940, 284.465],
  ["M9", 315.740, 22.465],
  ["M9", 315.740, 26.465],
  ["M9", 315.740, 30.465],
  ["M9", 315.740, 34.465],
  ["M9", 315.740, 122.465],
  ["M9", 315.740, 126.465],
  ["M9", 315.740, 130.465],
  ["M9", 315.740, 134.465],
  ["M9", 315.740, 222.465],
  ["M9", 315.740, 226.465],
  ["M9", 315.740, 230.465],
  ["M9", 315.740, 234.465],
  ["M9", 315.740, 322.465],
  ["M9", 315.740, 326.465],
  ["M9", 315.740, 330.465],
  ["M9", 315.740, 334.465],
  ["M9", 373.340, 72.465],
  ["M9", 373.340, 76.465],
  ["M9", 373.340, 80.465],
  ["M9", 373.340, 84.465],
  ["M9", 366.940, 72.465],
  ["M9", 366.940, 76.465],
  ["M9", 366.940, 80.465],
  ["M9", 366.940, 84.465],
  ["M9", 373.340, 272.465],
  ["M9", 373.340, 276.465],
  ["M9", 373.340, 280.465],
  ["M9", 373.340, 284.465],
  ["M9", 366.940, 272.465],
  ["M9", 366.940, 276.465],
  ["M9", 366.940, 280.465],
  ["M9", 366.940, 284.465],
  ["M9", 424.540, 22.465],
  ["M9", 424.540, 26.465],
  ["M9", 424.540, 30.465],
  ["M9", 424.540, 34.465],
  ["M9", 412.070, 22.465],
  ["M9", 412.070, 26.465],
  ["M9", 412.070, 30.465],
  ["M9", 412.070, 34.465],
  ["M9", 424.540, 122.465],
  ["M9", 424.540, 126.465],
  ["M9", 424.540, 130.465],
  ["M9", 424.540, 134.465],
  ["M9", 412.070, 122.465],
  ["M9", 412.070, 126.465],
  ["M9", 412.070, 130.465],
  ["M9", 412.070, 134.465],
  ["M9", 424.540, 222.465],
  ["M9", 424.540, 226.465],
  ["M9", 424.540, 230.465],
  ["M9", 424.540, 234.465],
  ["M9", 412.070, 222.465],
  ["M9", 412.070, 226.465],
  ["M9", 412.070, 230.465],
  ["M9", 412.070, 234.465],
  ["M9", 424.540, 322.465],
  ["M9", 424.540, 326.465],
  ["M9", 424.540, 330.465],
  ["M9", 424.540, 334.465],
  ["M9", 412.070, 322.465],
  ["M9", 412.070, 326.465],
  ["M9", 412.070, 330.465],
  ["M9", 412.070, 334.465],
  ["M9", 469.340, 72.465],
  ["M9", 469.340, 76.465],
  ["M9", 469.340, 80.465],
  ["M9", 469.340, 84.465],
  ["M9", 462.940, 72.465],
  ["M9", 462.940, 76.465],
  ["M9", 462.940, 80.465],
  ["M9", 462.940, 84.465],
  ["M9", 469.340, 272.465],
  ["M9", 469.340, 276.465],
  ["M9", 469.340, 280.465],
  ["M9", 469.340, 284.465],
  ["M9", 462.940, 272.465],
  ["M9", 462.940, 276.465],
  ["M9", 462.940, 280.465],
  ["M9", 462.940, 284.465],
  ["M9", 526.470, 22.465],
  ["M9", 526.470, 26.465],
  ["M9", 526.470, 30.465],
  ["M9", 526.470, 34.465],
  ["M9", 520.540, 22.465],
  ["M9", 520.540, 26.465],
  ["M9", 520.540, 30.465],
  ["M9", 520.540, 34.465],
  ["M9", 526.470, 122.465],
  ["M9", 526.470, 126.465],
  ["M9", 526.470, 130.465],
  ["M9", 526.470, 134.465],
  ["M9", 520.540, 122.465],
  ["M9", 520.540, 126.465],
  ["M9", 520.540, 130.465],
  ["M9", 520.540, 134.465],
  ["M9", 526.470, 222.465],
  ["M9", 526.470, 226.465],
  ["M9", 526.470, 230.465],
  ["M9", 526.470, 234.465],
  ["M9", 520.540, 222.465],
  ["M9", 520.540, 226.465],
  ["M9", 520.540, 230.465],
  ["M9", 520.540, 234.465],
  ["M9", 526.470, 322.465],
  ["M9", 526.470, 326.465],
  ["M9", 526.470, 330.465],
  ["M9", 526.470, 334.465],
  ["M9", 520.540, 322.465],
  ["M9", 520.540, 326.465],
  ["M9", 520.540, 330.465],
  ["M9", 520.540, 334.465],
]
sources.VSS = [
  ["M9", 24.540, 72.465],
  ["M9", 24.540, 76.465],
  ["M9", 24.540, 80.465],
  ["M9", 24.540, 84.465],
  ["M9", 18.140, 72.465],
  ["M9", 18.140, 76.465],
  ["M9", 18.140, 80.465],
  ["M9", 18.140, 84.465],
  ["M9", 12.070, 72.465],
  ["M9", 12.070, 76.465],
  ["M9", 12.070, 80.465],
  ["M9", 12.070, 84.465],
  ["M9", 24.540, 272.465],
  ["M9", 24.540, 276.465],
  ["M9", 24.540, 280.465],
  ["M9", 24.540, 284.465],
  ["M9", 18.140, 272.465],
  ["M9", 18.140, 276.465],
  ["M9", 18.140, 280.465],
  ["M9", 18.140, 284.465],
  ["M9", 12.070, 272.465],
  ["M9", 12.070, 276.465],
  ["M9", 12.070, 280.465],
  ["M9", 12.070, 284.465],
  ["M9", 75.740, 22.465],
  ["M9", 75.740, 26.465],
  ["M9", 75.740, 30.465],
  ["M9", 75.740, 34.465],
  ["M9", 69.340, 22.465],
  ["M9", 69.340, 26.465],
  ["M9", 69.340, 30.465],
  ["M9", 69.340, 34.465],
  ["M9", 62.940, 22.465],
  ["M9", 62.940, 26.465],
  ["M9", 62.940, 30.465],
  ["M9", 62.940, 34.465],
  ["M9", 75.740, 122.465],
  ["M9", 75.740, 126.465],
  ["M9", 75.740, 130.465],
  ["M9", 75.740, 134.465],
  ["M9", 69.340, 122.465],
  ["M9", 69.340, 126.465],
  ["M9", 69.340, 130.465],
  ["M9", 69.340, 134.465],
  ["M9", 62.940, 122.465],
  ["M9", 62.940, 126.465],
  ["M9", 62.940, 130.465],
  ["M9", 62.940, 134.465],
  ["M9", 75.740, 172.465],
  ["M9", 75.740, 176.465],
  ["M9", 75.740, 180.465],
  ["M9", 75.740, 184.465],
  ["M9", 69.340, 172.465],
  ["M9", 69.340, 176.465],
  ["M9", 69.340, 180.465],
  ["M9", 69.340, 184.465],
  ["M9", 62.940, 172.465],
  ["M9", 62.940, 176.465],
  ["M9", 62.940, 180.465],
  ["M9", 62.940, 184.465],
  ["M9", 75.740, 222.465],
  ["M9", 75.740, 226.465],
  ["M9", 75.740, 230.465],
  ["M9", 75.740, 234.465],
  ["M9", 69.340, 222.465],
  ["M9", 69.340, 226.465],
  ["M9", 69.340, 230.465],
  ["M9", 69.340, 234.465],
  ["M9", 62.940, 222.465],
  ["M9", 62.940, 226.465],
  ["M9", 62.940, 230.465],
  ["M9", 62.940, 234.465],
  ["M9", 75.740, 322.465],
  ["M9", 75.740, 326.465],
  ["M9", 75.740, 330.465],
  ["M9", 75.740, 334.465],
  ["M9", 69.340, 322.465],
  ["M9", 69.340, 326.465],
  ["M9", 69.340, 330.465],
  ["M9", 69.340, 334.465],
  ["M9", 62.940, 322.465],
  ["M9", 62.940, 326.465],
  ["M9", 62.940, 330.465],
  ["M9", 62.940, 334.465],
  ["M9", 126.470, 72.465],
  ["M9", 126.470, 76.465],
  ["M9", 126.470, 80.465],
  ["M9", 126.470, 84.465],
  ["M9", 120.540, 72.465],
  ["M9", 120.540, 76.465],
  ["M9", 120.540, 80.465],
  ["M9", 120.540, 84.465],
  ["M9", 114.140, 72.465],
  ["M9", 114.140, 76.465],
  ["M9", 114.140, 80.465],
  ["M9", 114.140, 84.465],
  ["M9", 126.470, 272.465],
  ["M9", 126.470, 276.465],
  ["M9", 126.470, 280.465],
  ["M9", 126.470, 284.465],
  ["M9", 120.540, 272.465],
  ["M9", 120.540, 276.465],
  ["M9", 120.540, 280.465],
  ["M9", 120.540, 284.465],
  ["M9", 114.140, 272.465],
  ["M9", 114.140, 276.465],
  ["M9", 114.140, 280.465],
  ["M9", 114.140, 284.465],
  ["M9", 177.070, 22.465],
  ["M9", 177.070, 26.465],
  ["M9", 177.070, 30.465],
  ["M9", 177.070, 34.465],
  ["M9", 171.740, 22.465],
  ["M9", 171.740, 26.465],
  ["M9", 171.740, 30.465],
  ["M9", 171.740, 34.465],
  ["M9", 165.340, 22.465],
  ["M9", 165.340, 26.465],
  ["M9", 165.340, 30.465],
  ["M9", 165.340, 34.465],
  ["M9", 177.070, 122.465],
  ["M9", 177.070, 126.465],
  ["M9", 177.070, 130.465],
  ["M9", 177.070, 134.465],
  ["M9", 171.740, 122.465],
  ["M9", 171.740, 126.465],
  ["M9", 171.740, 130.465],
  ["M9", 171.740, 134.465],
  ["M9", 165.340, 122.465],
  ["M9", 165.340, 126.465],
  ["M9", 165.340, 130.465],
  ["M9", 165.340, 134.465],
  ["M9", 177.070, 172.465],
  ["M9", 177.070, 176.465],
  ["M9", 177.070, 180.465],
  ["M9", 177.070, 184.465],
  ["M9", 171.740, 172.465],
  ["M9", 171.740, 176.465],
  ["M9", 171.740, 180.465],
  ["M9", 171.740, 184.465],
  ["M9", 165.340, 172.465],
  ["M9", 165.340, 176.465],
  ["M9", 165.340, 180.465],
  ["M9", 165.340, 184.465],
  ["M9", 177.070, 222.465],
  ["M9", 177.070, 226.465],
  ["M9", 177.070, 230.465],
  ["M9", 177.070, 234.465],
  ["M9", 171.740, 222.465],
  ["M9", 171.740, 226.465],
  ["M9", 171.740, 230.465],
  ["M9", 171.740, 234.465],
  ["M9", 165.340, 222.465],
  ["M9", 165.340, 226.465],
  ["M9", 165.340, 230.465],
  ["M9", 165.340, 234.465],
  ["M9", 177.070, 322.465],
  ["M9", 177.070, 326.465],
  ["M9", 177.070, 330.465],
  ["M9", 177.070, 334.465],
  ["M9", 171.740, 322.465],
  ["M9", 171.740, 326.465],
  ["M9", 171.740, 330.465],
  ["M9", 171.740, 334.465],
  ["M9", 165.340, 322.465],
  ["M9", 165.340, 326.465],
  ["M9", 165.340, 330.465],
  ["M9", 165.340, 334.465],
  ["M9", 222.940, 72.465],
  ["M9", 222.940, 76.465],
  ["M9", 222.940, 80.465],
  ["M9", 222.940, 84.465],
  ["M9", 216.540, 72.465],
  ["M9", 216.540, 76.465],
  ["M9", 216.540, 80.465],
  ["M9", 216.540, 84.465],
  ["M9", 211.270, 72.465],
  ["M9", 211.270, 76.465],
  ["M9", 211.270, 80.465],
  ["M9", 211.270, 84.465],
  ["M9", 222.940, 272.465],
  ["M9", 222.940, 276.465],
  ["M9", 222.940, 280.465],
  ["M9", 222.940, 284.465],
  ["M9", 216.540, 272.465],
  ["M9", 216.540, 276.465],
  ["M9", 216.540, 280.465],
  ["M9", 216.540, 284.465],
  ["M9", 211.270, 272.465],
  ["M9", 211.270, 276.465],
  ["M9", 211.270, 280.465],
  ["M9", 211.270, 284.465],
  ["M9", 274.140, 22.465],
  ["M9", 274.140, 26.465],
  ["M9", 274.140, 30.465],
  ["M9", 274.140, 34.465],
  ["M9", 267.740, 22.465],
  ["M9", 267.740, 26.465],
  ["M9", 267.740, 30.465],
  ["M9", 267.740, 34.465],
  ["M9", 261.870, 22.465],
  ["M9", 261.870, 26.465],
  ["M9", 261.870, 30.465],
  ["M9", 261.870, 34.465],
  ["M9", 274.140, 122.465],
  ["M9", 274.140, 126.465],
  ["M9", 274.140, 130.465],
  ["M9", 274.140, 134.465],
  ["M9", 267.740, 122.465],
  ["M9", 267.740, 126.465],
  ["M9", 267.740, 130.465],
  ["M9", 267.740, 134.465],
  ["M9", 261.870, 122.465],
  ["M9", 261.870, 126.465],
  ["M9", 261.870, 130.465],
  ["M9", 261.870, 134.465],
  ["M9", 274.140, 172.465],
  ["M9", 274.140, 176.465],
  ["M9", 274.140, 180.465],
  ["M9", 274.140, 184.465],
  ["M9", 267.740, 172.465],
  ["M9", 267.740, 176.465],
  ["M9", 267.740, 180.465],
  ["M9", 267.740, 184.465],
  ["M9", 261.870, 172.465],
  ["M9", 261.870, 176.465],
  ["M9", 261.870, 180.465],
  ["M9", 261.870, 184.465],
  ["M9", 274.140, 222.465],
  ["M9", 274.140, 226.465],
  ["M9", 274.140, 230.465],
  ["M9", 274.140, 234.465],
  ["M9", 267.740, 222.465],
  ["M9", 267.740, 226.465],
  ["M9", 267.740, 230.465],
  ["M9", 267.740, 234.465],
  ["M9", 261.870, 222.465],
  ["M9", 261.870, 226.465],
  ["M9", 261.870, 230.465],
  ["M9", 261.870, 234.465],
  ["M9", 274.140, 322.465],
  ["M9", 274.140, 326.465],
  ["M9", 274.140, 330.465],
  ["M9", 274.140, 334.465],
  ["M9", 267.740, 322.465],
  ["M9", 267.740, 326.465],
  ["M9", 267.740, 330.465],
  ["M9", 267.740, 334.465],
  ["M9", 261.870, 322.465],
  ["M9", 261.870, 326.465],
  ["M9", 261.870, 330.465],
  ["M9", 261.870, 334.465],
  ["M9", 325.340, 72.465],
  ["M9", 325.340, 76.465],
  ["M9", 325.340, 80.465],
  ["M9", 325.340, 84.465],
  ["M9", 318.940, 72.465],
  ["M9", 318.940, 76.465],
  ["M9", 318.940, 80.465],
  ["M9", 318.940, 84.465],
  ["M9", 312.540, 72.465],
  ["M9", 312.540, 76.465],
  ["M9", 312.540, 80.465],
  ["M9", 312.540, 84.465],
  ["M9", 325.340, 272.465],
  ["M9", 325.340, 276.465],
  ["M9", 325.340, 280.465],
  ["M9", 325.340, 284.465],
  ["M9", 318.940, 272.465],
  ["M9", 318.940, 276.465],
  ["M9", 318.940, 280.465],
  ["M9", 318.940, 284.465],
  ["M9", 312.540, 272.465],
  ["M9", 312.540, 276.465],
  ["M9", 312.540, 280.465],
  ["M9", 312.540, 284.465],
  ["M9", 376.270, 22.465],
  ["M9", 376.270, 26.465],
  ["M9", 376.270, 30.465],
  ["M9", 376.270, 34.465],
  ["M9", 370.140, 22.465],
  ["M9", 370.140, 26.465],
  ["M9", 370.140, 30.465],
  ["M9", 370.140, 34.465],
  ["M9", 363.740, 22.465],
  ["M9", 363.740, 26.465],
  ["M9", 363.740, 30.465],
  ["M9", 363.740, 34.465],
  ["M9", 376.270, 122.465],
  ["M9", 376.270, 126.465],
  ["M9", 376.270, 130.465],
  ["M9", 376.270, 134.465],
  ["M9", 370.140, 122.465],
  ["M9", 370.140, 126.465],
  ["M9", 370.140, 130.465],
  ["M9", 370.140, 134.465],
  ["M9", 363.740, 122.465],
  ["M9", 363.740, 126.465],
  ["M9", 363.740, 130.465],
  ["M9", 363.740, 134.465],
  ["M9", 376.270, 172.465],
  ["M9", 376.270, 176.465],
  ["M9", 376.270, 180.465],
  ["M9", 376.270, 184.465],
  ["M9", 370.140, 172.465],
  ["M9", 370.140, 176.465],
  ["M9", 370.140, 180.465],
  ["M9", 370.140, 184.465],
  ["M9", 363.740, 172.465],
  ["M9", 363.740, 176.465],
  ["M9", 363.740, 180.465],
  ["M9", 363.740, 184.465],
  ["M9", 376.270, 222.465],
  ["M9", 376.270, 226.465],
  ["M9", 376.270, 230.465],
  ["M9", 376.270, 234.465],
  ["M9", 370.140, 222.465],
  ["M9", 370.140, 226.465],
  ["M9", 370.140, 230.465],
  ["M9", 370.140, 234.465],
  ["M9", 363.740, 222.465],
  ["M9", 363.740, 226.465],
  ["M9", 363.740, 230.465],
  ["M9", 363.740, 234.465],
  ["M9", 376.270, 322.465],
  ["M9", 376.270, 326.465],
  ["M9", 376.270, 330.465],
  ["M9", 376.270, 334.465],
  ["M9", 370.140, 322.465],
  ["M9", 370.140, 326.465],
  ["M9", 370.140, 330.465],
  ["M9", 370.140, 334.465],
  ["M9", 363.740, 322.465],
  ["M9", 363.740, 326.465],
  ["M9", 363.740, 330.465],
  ["M9", 363.740, 334.465],
  ["M9", 426.870, 72.465],
  ["M9", 426.870, 76.465],
  ["M9", 426.870, 80.465],
  ["M9", 426.870, 84.465],
  ["M9", 421.340, 72.465],
  ["M9", 421.340, 76.465],
  ["M9", 421.340, 80.465],
  ["M9", 421.340, 84.465],
  ["M9", 414.940, 72.465],
  ["M9", 414.940, 76.465],
  ["M9", 414.940, 80.465],
  ["M9", 414.940, 84.465],
  ["M9", 426.870, 272.465],
  ["M9", 426.870, 276.465],
  ["M9", 426.870, 280.465],
  ["M9", 426.870, 284.465],
  ["M9", 421.340, 272.465],
  ["M9", 421.340, 276.465],
  ["M9", 421.340, 280.465],
  ["M9", 421.340, 284.465],
  ["M9", 414.940, 272.465],
  ["M9", 414.940, 276.465],
  ["M9", 414.940, 280.465],
  ["M9", 414.940, 284.465],
  ["M9", 472.540, 22.465],
  ["M9", 472.540, 26.465],
  ["M9", 472.540, 30.465],
  ["M9", 472.540, 34.465],
  ["M9", 466.140, 22.465],
  ["M9", 466.140, 26.465],
  ["M9", 466.140, 30.465],
  ["M9", 466.140, 34.465],
  ["M9", 472.540, 122.465],
  ["M9", 472.540, 126.465],
  ["M9", 472.540, 130.465],
  ["M9", 472.540, 134.465],
  ["M9", 466.140, 122.465],
  ["M9", 466.140, 126.465],
  ["M9", 466.140, 130.465],
  ["M9", 466.140, 134.465],
  ["M9", 472.540, 172.465],
  ["M9", 472.540, 176.465],
  ["M9", 472.540, 180.465],
  ["M9", 472.540, 184.465],
  ["M9", 466.140, 172.465],
  ["M9", 466.140, 176.465],
  ["M9", 466.140, 180.465],
  ["M9", 466.140, 184.465],
  ["M9", 472.540, 222.465],
  ["M9", 472.540, 226.465],
  ["M9", 472.540, 230.465],
  ["M9", 472.540, 234.465],
  ["M9", 466.140, 222.465],
  ["M9", 466.140, 226.465],
  ["M9", 466.140, 230.465],
  ["M9", 466.140, 234.465],
  ["M9", 472.540, 322.465],
  ["M9", 472.540, 326.465],
  ["M9", 472.540, 330.465],
  ["M9", 472.540, 334.465],
  ["M9", 466.140, 322.465],
  ["M9", 466.140, 326.465],
  ["M9", 466.140, 330.465],
  ["M9", 466.140, 334.465],
  ["M9", 523.740, 72.465],
  ["M9", 523.740, 76.465],
  ["M9", 523.740, 80.465],
  ["M9", 523.740, 84.465],
  ["M9", 517.340, 72.465],
  ["M9", 517.340, 76.465],
  ["M9", 517.340, 80.465],
  ["M9", 517.340, 84.465],
  ["M9", 511.670, 72.465],
  ["M9", 511.670, 76.465],
  ["M9", 511.670, 80.465],
  ["M9", 511.670, 84.465],
  ["M9", 523.740, 272.465],
  ["M9", 523.740, 276.465],
  ["M9", 523.740, 280.465],
  ["M9", 523.740, 284.465],
  ["M9", 517.340, 272.465],
  ["M9", 517.340, 276.465],
  ["M9", 517.340, 280.465],
  ["M9", 517.340, 284.465],
  ["M9", 511.670, 272.465],
  ["M9", 511.670, 276.465],
  ["M9", 511.670, 280.465],
  ["M9", 511.670, 284.465],
]
