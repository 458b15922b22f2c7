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
reason = "each side's synchronized reset state crosses to the other side as a level through a two-stage ipr_sync, and is used there as status and, while both sides are in reset, to clear the request toggle and reload the last-seen toggle"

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
  ["M9", 8.540, 165.603],
  ["M9", 8.540, 169.603],
  ["M9", 8.540, 173.603],
  ["M9", 8.540, 177.603],
  ["M9", 110.940, 165.603],
  ["M9", 110.940, 169.603],
  ["M9", 110.940, 173.603],
  ["M9", 110.940, 177.603],
  ["M9", 213.340, 165.603],
  ["M9", 213.340, 169.603],
  ["M9", 213.340, 173.603],
  ["M9", 213.340, 177.603],
  ["M9", 201.286, 165.603],
  ["M9", 201.286, 169.603],
  ["M9", 201.286, 173.603],
  ["M9", 201.286, 177.603],
  ["M9", 315.686, 165.603],
  ["M9", 315.686, 169.603],
  ["M9", 315.686, 173.603],
  ["M9", 315.686, 177.603],
  ["M9", 302.940, 165.603],
  ["M9", 302.940, 169.603],
  ["M9", 302.940, 173.603],
  ["M9", 302.940, 177.603],
  ["M9", 405.340, 165.603],
  ["M9", 405.340, 169.603],
  ["M9", 405.340, 173.603],
  ["M9", 405.340, 177.603],
  ["M9", 507.740, 165.603],
  ["M9", 507.740, 169.603],
  ["M9", 507.740, 173.603],
  ["M9", 507.740, 177.603],
]
sources.VDD_PIPE = [
  ["M9", 14.940, 15.603],
  ["M9", 14.940, 19.603],
  ["M9", 14.940, 23.603],
  ["M9", 14.940, 27.603],
  ["M9", 2.140, 15.603],
  ["M9", 2.140, 19.603],
  ["M9", 2.140, 23.603],
  ["M9", 2.140, 27.603],
  ["M9", 14.940, 115.603],
  ["M9", 14.940, 119.603],
  ["M9", 14.940, 123.603],
  ["M9", 14.940, 127.603],
  ["M9", 2.140, 115.603],
  ["M9", 2.140, 119.603],
  ["M9", 2.140, 123.603],
  ["M9", 2.140, 127.603],
  ["M9", 14.940, 215.603],
  ["M9", 14.940, 219.603],
  ["M9", 14.940, 223.603],
  ["M9", 14.940, 227.603],
  ["M9", 2.140, 215.603],
  ["M9", 2.140, 219.603],
  ["M9", 2.140, 223.603],
  ["M9", 2.140, 227.603],
  ["M9", 14.940, 315.603],
  ["M9", 14.940, 319.603],
  ["M9", 14.940, 323.603],
  ["M9", 14.940, 327.603],
  ["M9", 2.140, 315.603],
  ["M9", 2.140, 319.603],
  ["M9", 2.140, 323.603],
  ["M9", 2.140, 327.603],
  ["M9", 65.886, 65.603],
  ["M9", 65.886, 69.603],
  ["M9", 65.886, 73.603],
  ["M9", 65.886, 77.603],
  ["M9", 53.340, 65.603],
  ["M9", 53.340, 69.603],
  ["M9", 53.340, 73.603],
  ["M9", 53.340, 77.603],
  ["M9", 65.886, 265.603],
  ["M9", 65.886, 269.603],
  ["M9", 65.886, 273.603],
  ["M9", 65.886, 277.603],
  ["M9", 53.340, 265.603],
  ["M9", 53.340, 269.603],
  ["M9", 53.340, 273.603],
  ["M9", 53.340, 277.603],
  ["M9", 116.486, 15.603],
  ["M9", 116.486, 19.603],
  ["M9", 116.486, 23.603],
  ["M9", 116.486, 27.603],
  ["M9", 104.540, 15.603],
  ["M9", 104.540, 19.603],
  ["M9", 104.540, 23.603],
  ["M9", 104.540, 27.603],
  ["M9", 116.486, 115.603],
  ["M9", 116.486, 119.603],
  ["M9", 116.486, 123.603],
  ["M9", 116.486, 127.603],
  ["M9", 104.540, 115.603],
  ["M9", 104.540, 119.603],
  ["M9", 104.540, 123.603],
  ["M9", 104.540, 127.603],
  ["M9", 116.486, 215.603],
  ["M9", 116.486, 219.603],
  ["M9", 116.486, 223.603],
  ["M9", 116.486, 227.603],
  ["M9", 104.540, 215.603],
  ["M9", 104.540, 219.603],
  ["M9", 104.540, 223.603],
  ["M9", 104.540, 227.603],
  ["M9", 116.486, 315.603],
  ["M9", 116.486, 319.603],
  ["M9", 116.486, 323.603],
  ["M9", 116.486, 327.603],
  ["M9", 104.540, 315.603],
  ["M9", 104.540, 319.603],
  ["M9", 104.540, 323.603],
  ["M9", 104.540, 327.603],
  ["M9", 155.740, 65.603],
  ["M9", 155.740, 69.603],
  ["M9", 155.740, 73.603],
  ["M9", 155.740, 77.603],
  ["M9", 155.740, 265.603],
  ["M9", 155.740, 269.603],
  ["M9", 155.740, 273.603],
  ["M9", 155.740, 277.603],
  ["M9", 206.940, 15.603],
  ["M9", 206.940, 19.603],
  ["M9", 206.940, 23.603],
  ["M9", 206.940, 27.603],
  ["M9", 206.940, 115.603],
  ["M9", 206.940, 119.603],
  ["M9", 206.940, 123.603],
  ["M9", 206.940, 127.603],
  ["M9", 206.940, 215.603],
  ["M9", 206.940, 219.603],
  ["M9", 206.940, 223.603],
  ["M9", 206.940, 227.603],
  ["M9", 206.940, 315.603],
  ["M9", 206.940, 319.603],
  ["M9", 206.940, 323.603],
  ["M9", 206.940, 327.603],
  ["M9", 258.140, 65.603],
  ["M9", 258.140, 69.603],
  ["M9", 258.140, 73.603],
  ["M9", 258.140, 77.603],
  ["M9", 258.140, 265.603],
  ["M9", 258.140, 269.603],
  ["M9", 258.140, 273.603],
  ["M9", 258.140, 277.603],
  ["M9", 309.340, 15.603],
  ["M9", 309.340, 19.603],
  ["M9", 309.340, 23.603],
  ["M9", 309.340, 27.603],
  ["M9", 309.340, 115.603],
  ["M9", 309.340, 119.603],
  ["M9", 309.340, 123.603],
  ["M9", 309.340, 127.603],
  ["M9", 309.340, 215.603],
  ["M9", 309.340, 219.603],
  ["M9", 309.340, 223.603],
  ["M9", 309.340, 227.603],
  ["M9", 309.340, 315.603],
  ["M9", 309.340, 319.603],
  ["M9", 309.340, 323.603],
  ["M9", 309.340, 327.603],
  ["M9", 360.540, 65.603],
  ["M9", 360.540, 69.603],
  ["M9", 360.540, 73.603],
  ["M9", 360.540, 77.603],
  ["M9", 360.540, 265.603],
  ["M9", 360.540, 269.603],
  ["M9", 360.540, 273.603],
  ["M9", 360.540, 277.603],
  ["M9", 411.740, 15.603],
  ["M9", 411.740, 19.603],
  ["M9", 411.740, 23.603],
  ["M9", 411.740, 27.603],
  ["M9", 411.740, 115.603],
  ["M9", 411.740, 119.603],
  ["M9", 411.740, 123.603],
  ["M9", 411.740, 127.603],
  ["M9", 411.740, 215.603],
  ["M9", 411.740, 219.603],
  ["M9", 411.740, 223.603],
  ["M9", 411.740, 227.603],
  ["M9", 411.740, 315.603],
  ["M9", 411.740, 319.603],
  ["M9", 411.740, 323.603],
  ["M9", 411.740, 327.603],
  ["M9", 462.940, 65.603],
  ["M9", 462.940, 69.603],
  ["M9", 462.940, 73.603],
  ["M9", 462.940, 77.603],
  ["M9", 451.086, 65.603],
  ["M9", 451.086, 69.603],
  ["M9", 451.086, 73.603],
  ["M9", 451.086, 77.603],
  ["M9", 462.940, 265.603],
  ["M9", 462.940, 269.603],
  ["M9", 462.940, 273.603],
  ["M9", 462.940, 277.603],
  ["M9", 451.086, 265.603],
  ["M9", 451.086, 269.603],
  ["M9", 451.086, 273.603],
  ["M9", 451.086, 277.603],
  ["M9", 514.140, 15.603],
  ["M9", 514.140, 19.603],
  ["M9", 514.140, 23.603],
  ["M9", 514.140, 27.603],
  ["M9", 501.686, 15.603],
  ["M9", 501.686, 19.603],
  ["M9", 501.686, 23.603],
  ["M9", 501.686, 27.603],
  ["M9", 514.140, 115.603],
  ["M9", 514.140, 119.603],
  ["M9", 514.140, 123.603],
  ["M9", 514.140, 127.603],
  ["M9", 501.686, 115.603],
  ["M9", 501.686, 119.603],
  ["M9", 501.686, 123.603],
  ["M9", 501.686, 127.603],
  ["M9", 514.140, 215.603],
  ["M9", 514.140, 219.603],
  ["M9", 514.140, 223.603],
  ["M9", 514.140, 227.603],
  ["M9", 501.686, 215.603],
  ["M9", 501.686, 219.603],
  ["M9", 501.686, 223.603],
  ["M9", 501.686, 227.603],
  ["M9", 514.140, 315.603],
  ["M9", 514.140, 319.603],
  ["M9", 514.140, 323.603],
  ["M9", 514.140, 327.603],
  ["M9", 501.686, 315.603],
  ["M9", 501.686, 319.603],
  ["M9", 501.686, 323.603],
  ["M9", 501.686, 327.603],
]
sources.VSS = [
  ["M9", 11.740, 65.603],
  ["M9", 11.740, 69.603],
  ["M9", 11.740, 73.603],
  ["M9", 11.740, 77.603],
  ["M9", 5.340, 65.603],
  ["M9", 5.340, 69.603],
  ["M9", 5.340, 73.603],
  ["M9", 5.340, 77.603],
  ["M9", 11.740, 265.603],
  ["M9", 11.740, 269.603],
  ["M9", 11.740, 273.603],
  ["M9", 11.740, 277.603],
  ["M9", 5.340, 265.603],
  ["M9", 5.340, 269.603],
  ["M9", 5.340, 273.603],
  ["M9", 5.340, 277.603],
  ["M9", 62.940, 15.603],
  ["M9", 62.940, 19.603],
  ["M9", 62.940, 23.603],
  ["M9", 62.940, 27.603],
  ["M9", 56.540, 15.603],
  ["M9", 56.540, 19.603],
  ["M9", 56.540, 23.603],
  ["M9", 56.540, 27.603],
  ["M9", 51.086, 15.603],
  ["M9", 51.086, 19.603],
  ["M9", 51.086, 23.603],
  ["M9", 51.086, 27.603],
  ["M9", 62.940, 115.603],
  ["M9", 62.940, 119.603],
  ["M9", 62.940, 123.603],
  ["M9", 62.940, 127.603],
  ["M9", 56.540, 115.603],
  ["M9", 56.540, 119.603],
  ["M9", 56.540, 123.603],
  ["M9", 56.540, 127.603],
  ["M9", 51.086, 115.603],
  ["M9", 51.086, 119.603],
  ["M9", 51.086, 123.603],
  ["M9", 51.086, 127.603],
  ["M9", 62.940, 165.603],
  ["M9", 62.940, 169.603],
  ["M9", 62.940, 173.603],
  ["M9", 62.940, 177.603],
  ["M9", 56.540, 165.603],
  ["M9", 56.540, 169.603],
  ["M9", 56.540, 173.603],
  ["M9", 56.540, 177.603],
  ["M9", 51.086, 165.603],
  ["M9", 51.086, 169.603],
  ["M9", 51.086, 173.603],
  ["M9", 51.086, 177.603],
  ["M9", 62.940, 215.603],
  ["M9", 62.940, 219.603],
  ["M9", 62.940, 223.603],
  ["M9", 62.940, 227.603],
  ["M9", 56.540, 215.603],
  ["M9", 56.540, 219.603],
  ["M9", 56.540, 223.603],
  ["M9", 56.540, 227.603],
  ["M9", 51.086, 215.603],
  ["M9", 51.086, 219.603],
  ["M9", 51.086, 223.603],
  ["M9", 51.086, 227.603],
  ["M9", 62.940, 315.603],
  ["M9", 62.940, 319.603],
  ["M9", 62.940, 323.603],
  ["M9", 62.940, 327.603],
  ["M9", 56.540, 315.603],
  ["M9", 56.540, 319.603],
  ["M9", 56.540, 323.603],
  ["M9", 56.540, 327.603],
  ["M9", 51.086, 315.603],
  ["M9", 51.086, 319.603],
  ["M9", 51.086, 323.603],
  ["M9", 51.086, 327.603],
  ["M9", 114.140, 65.603],
  ["M9", 114.140, 69.603],
  ["M9", 114.140, 73.603],
  ["M9", 114.140, 77.603],
  ["M9", 107.740, 65.603],
  ["M9", 107.740, 69.603],
  ["M9", 107.740, 73.603],
  ["M9", 107.740, 77.603],
  ["M9", 101.686, 65.603],
  ["M9", 101.686, 69.603],
  ["M9", 101.686, 73.603],
  ["M9", 101.686, 77.603],
  ["M9", 114.140, 265.603],
  ["M9", 114.140, 269.603],
  ["M9", 114.140, 273.603],
  ["M9", 114.140, 277.603],
  ["M9", 107.740, 265.603],
  ["M9", 107.740, 269.603],
  ["M9", 107.740, 273.603],
  ["M9", 107.740, 277.603],
  ["M9", 101.686, 265.603],
  ["M9", 101.686, 269.603],
  ["M9", 101.686, 273.603],
  ["M9", 101.686, 277.603],
  ["M9", 165.340, 15.603],
  ["M9", 165.340, 19.603],
  ["M9", 165.340, 23.603],
  ["M9", 165.340, 27.603],
  ["M9", 158.940, 15.603],
  ["M9", 158.940, 19.603],
  ["M9", 158.940, 23.603],
  ["M9", 158.940, 27.603],
  ["M9", 152.540, 15.603],
  ["M9", 152.540, 19.603],
  ["M9", 152.540, 23.603],
  ["M9", 152.540, 27.603],
  ["M9", 165.340, 115.603],
  ["M9", 165.340, 119.603],
  ["M9", 165.340, 123.603],
  ["M9", 165.340, 127.603],
  ["M9", 158.940, 115.603],
  ["M9", 158.940, 119.603],
  ["M9", 158.940, 123.603],
  ["M9", 158.940, 127.603],
  ["M9", 152.540, 115.603],
  ["M9", 152.540, 119.603],
  ["M9", 152.540, 123.603],
  ["M9", 152.540, 127.603],
  ["M9", 165.340, 165.603],
  ["M9", 165.340, 169.603],
  ["M9", 165.340, 173.603],
  ["M9", 165.340, 177.603],
  ["M9", 158.940, 165.603],
  ["M9", 158.940, 169.603],
  ["M9", 158.940, 173.603],
  ["M9", 158.940, 177.603],
  ["M9", 152.540, 165.603],
  ["M9", 152.540, 169.603],
  ["M9", 152.540, 173.603],
  ["M9", 152.540, 177.603],
  ["M9", 165.340, 215.603],
  ["M9", 165.340, 219.603],
  ["M9", 165.340, 223.603],
  ["M9", 165.340, 227.603],
  ["M9", 158.940, 215.603],
  ["M9", 158.940, 219.603],
  ["M9", 158.940, 223.603],
  ["M9", 158.940, 227.603],
  ["M9", 152.540, 215.603],
  ["M9", 152.540, 219.603],
  ["M9", 152.540, 223.603],
  ["M9", 152.540, 227.603],
  ["M9", 165.340, 315.603],
  ["M9", 165.340, 319.603],
  ["M9", 165.340, 323.603],
  ["M9", 165.340, 327.603],
  ["M9", 158.940, 315.603],
  ["M9", 158.940, 319.603],
  ["M9", 158.940, 323.603],
  ["M9", 158.940, 327.603],
  ["M9", 152.540, 315.603],
  ["M9", 152.540, 319.603],
  ["M9", 152.540, 323.603],
  ["M9", 152.540, 327.603],
  ["M9", 216.086, 65.603],
  ["M9", 216.086, 69.603],
  ["M9", 216.086, 73.603],
  ["M9", 216.086, 77.603],
  ["M9", 210.140, 65.603],
  ["M9", 210.140, 69.603],
  ["M9", 210.140, 73.603],
  ["M9", 210.140, 77.603],
  ["M9", 203.740, 65.603],
  ["M9", 203.740, 69.603],
  ["M9", 203.740, 73.603],
  ["M9", 203.740, 77.603],
  ["M9", 216.086, 265.603],
  ["M9", 216.086, 269.603],
  ["M9", 216.086, 273.603],
  ["M9", 216.086, 277.603],
  ["M9", 210.140, 265.603],
  ["M9", 210.140, 269.603],
  ["M9", 210.140, 273.603],
  ["M9", 210.140, 277.603],
  ["M9", 203.740, 265.603],
  ["M9", 203.740, 269.603],
  ["M9", 203.740, 273.603],
  ["M9", 203.740, 277.603],
  ["M9", 266.686, 15.603],
  ["M9", 266.686, 19.603],
  ["M9", 266.686, 23.603],
  ["M9", 266.686, 27.603],
  ["M9", 261.340, 15.603],
  ["M9", 261.340, 19.603],
  ["M9", 261.340, 23.603],
  ["M9", 261.340, 27.603],
  ["M9", 254.940, 15.603],
  ["M9", 254.940, 19.603],
  ["M9", 254.940, 23.603],
  ["M9", 254.940, 27.603],
  ["M9", 266.686, 115.603],
  ["M9", 266.686, 119.603],
  ["M9", 266.686, 123.603],
  ["M9", 266.686, 127.603],
  ["M9", 261.340, 115.603],
  ["M9", 261.340, 119.603],
  ["M9", 261.340, 123.603],
  ["M9", 261.340, 127.603],
  ["M9", 254.940, 115.603],
  ["M9", 254.940, 119.603],
  ["M9", 254.940, 123.603],
  ["M9", 254.940, 127.603],
  ["M9", 266.686, 165.603],
  ["M9", 266.686, 169.603],
  ["M9", 266.686, 173.603],
  ["M9", 266.686, 177.603],
  ["M9", 261.340, 165.603],
  ["M9", 261.340, 169.603],
  ["M9", 261.340, 173.603],
  ["M9", 261.340, 177.603],
  ["M9", 254.940, 165.603],
  ["M9", 254.940, 169.603],
  ["M9", 254.940, 173.603],
  ["M9", 254.940, 177.603],
  ["M9", 266.686, 215.603],
  ["M9", 266.686, 219.603],
  ["M9", 266.686, 223.603],
  ["M9", 266.686, 227.603],
  ["M9", 261.340, 215.603],
  ["M9", 261.340, 219.603],
  ["M9", 261.340, 223.603],
  ["M9", 261.340, 227.603],
  ["M9", 254.940, 215.603],
  ["M9", 254.940, 219.603],
  ["M9", 254.940, 223.603],
  ["M9", 254.940, 227.603],
  ["M9", 266.686, 315.603],
  ["M9", 266.686, 319.603],
  ["M9", 266.686, 323.603],
  ["M9", 266.686, 327.603],
  ["M9", 261.340, 315.603],
  ["M9", 261.340, 319.603],
  ["M9", 261.340, 323.603],
  ["M9", 261.340, 327.603],
  ["M9", 254.940, 315.603],
  ["M9", 254.940, 319.603],
  ["M9", 254.940, 323.603],
  ["M9", 254.940, 327.603],
  ["M9", 312.540, 65.603],
  ["M9", 312.540, 69.603],
  ["M9", 312.540, 73.603],
  ["M9", 312.540, 77.603],
  ["M9", 306.140, 65.603],
  ["M9", 306.140, 69.603],
  ["M9", 306.140, 73.603],
  ["M9", 306.140, 77.603],
  ["M9", 300.886, 65.603],
  ["M9", 300.886, 69.603],
  ["M9", 300.886, 73.603],
  ["M9", 300.886, 77.603],
  ["M9", 312.540, 265.603],
  ["M9", 312.540, 269.603],
  ["M9", 312.540, 273.603],
  ["M9", 312.540, 277.603],
  ["M9", 306.140, 265.603],
  ["M9", 306.140, 269.603],
  ["M9", 306.140, 273.603],
  ["M9", 306.140, 277.603],
  ["M9", 300.886, 265.603],
  ["M9", 300.886, 269.603],
  ["M9", 300.886, 273.603],
  ["M9", 300.886, 277.603],
  ["M9", 363.740, 15.603],
  ["M9", 363.740, 19.603],
  ["M9", 363.740, 23.603],
  ["M9", 363.740, 27.603],
  ["M9", 357.340, 15.603],
  ["M9", 357.340, 19.603],
  ["M9", 357.340, 23.603],
  ["M9", 357.340, 27.603],
  ["M9", 351.486, 15.603],
  ["M9", 351.486, 19.603],
  ["M9", 351.486, 23.603],
  ["M9", 351.486, 27.603],
  ["M9", 363.740, 115.603],
  ["M9", 363.740, 119.603],
  ["M9", 363.740, 123.603],
  ["M9", 363.740, 127.603],
  ["M9", 357.340, 115.603],
  ["M9", 357.340, 119.603],
  ["M9", 357.340, 123.603],
  ["M9", 357.340, 127.603],
  ["M9", 351.486, 115.603],
  ["M9", 351.486, 119.603],
  ["M9", 351.486, 123.603],
  ["M9", 351.486, 127.603],
  ["M9", 363.740, 165.603],
  ["M9", 363.740, 169.603],
  ["M9", 363.740, 173.603],
  ["M9", 363.740, 177.603],
  ["M9", 357.340, 165.603],
  ["M9", 357.340, 169.603],
  ["M9", 357.340, 173.603],
  ["M9", 357.340, 177.603],
  ["M9", 351.486, 165.603],
  ["M9", 351.486, 169.603],
  ["M9", 351.486, 173.603],
  ["M9", 351.486, 177.603],
  ["M9", 363.740, 215.603],
  ["M9", 363.740, 219.603],
  ["M9", 363.740, 223.603],
  ["M9", 363.740, 227.603],
  ["M9", 357.340, 215.603],
  ["M9", 357.340, 219.603],
  ["M9", 357.340, 223.603],
  ["M9", 357.340, 227.603],
  ["M9", 351.486, 215.603],
  ["M9", 351.486, 219.603],
  ["M9", 351.486, 223.603],
  ["M9", 351.486, 227.603],
  ["M9", 363.740, 315.603],
  ["M9", 363.740, 319.603],
  ["M9", 363.740, 323.603],
  ["M9", 363.740, 327.603],
  ["M9", 357.340, 315.603],
  ["M9", 357.340, 319.603],
  ["M9", 357.340, 323.603],
  ["M9", 357.340, 327.603],
  ["M9", 351.486, 315.603],
  ["M9", 351.486, 319.603],
  ["M9", 351.486, 323.603],
  ["M9", 351.486, 327.603],
  ["M9", 414.940, 65.603],
  ["M9", 414.940, 69.603],
  ["M9", 414.940, 73.603],
  ["M9", 414.940, 77.603],
  ["M9", 408.540, 65.603],
  ["M9", 408.540, 69.603],
  ["M9", 408.540, 73.603],
  ["M9", 408.540, 77.603],
  ["M9", 402.140, 65.603],
  ["M9", 402.140, 69.603],
  ["M9", 402.140, 73.603],
  ["M9", 402.140, 77.603],
  ["M9", 414.940, 265.603],
  ["M9", 414.940, 269.603],
  ["M9", 414.940, 273.603],
  ["M9", 414.940, 277.603],
  ["M9", 408.540, 265.603],
  ["M9", 408.540, 269.603],
  ["M9", 408.540, 273.603],
  ["M9", 408.540, 277.603],
  ["M9", 402.140, 265.603],
  ["M9", 402.140, 269.603],
  ["M9", 402.140, 273.603],
  ["M9", 402.140, 277.603],
  ["M9", 465.886, 15.603],
  ["M9", 465.886, 19.603],
  ["M9", 465.886, 23.603],
  ["M9", 465.886, 27.603],
  ["M9", 459.740, 15.603],
  ["M9", 459.740, 19.603],
  ["M9", 459.740, 23.603],
  ["M9", 459.740, 27.603],
  ["M9", 453.340, 15.603],
  ["M9", 453.340, 19.603],
  ["M9", 453.340, 23.603],
  ["M9", 453.340, 27.603],
  ["M9", 465.886, 115.603],
  ["M9", 465.886, 119.603],
  ["M9", 465.886, 123.603],
  ["M9", 465.886, 127.603],
  ["M9", 459.740, 115.603],
  ["M9", 459.740, 119.603],
  ["M9", 459.740, 123.603],
  ["M9", 459.740, 127.603],
  ["M9", 453.340, 115.603],
  ["M9", 453.340, 119.603],
  ["M9", 453.340, 123.603],
  ["M9", 453.340, 127.603],
  ["M9", 465.886, 165.603],
  ["M9", 465.886, 169.603],
  ["M9", 465.886, 173.603],
  ["M9", 465.886, 177.603],
  ["M9", 459.740, 165.603],
  ["M9", 459.740, 169.603],
  ["M9", 459.740, 173.603],
  ["M9", 459.740, 177.603],
  ["M9", 453.340, 165.603],
  ["M9", 453.340, 169.603],
  ["M9", 453.340, 173.603],
  ["M9", 453.340, 177.603],
  ["M9", 465.886, 215.603],
  ["M9", 465.886, 219.603],
  ["M9", 465.886, 223.603],
  ["M9", 465.886, 227.603],
  ["M9", 459.740, 215.603],
  ["M9", 459.740, 219.603],
  ["M9", 459.740, 223.603],
  ["M9", 459.740, 227.603],
  ["M9", 453.340, 215.603],
  ["M9", 453.340, 219.603],
  ["M9", 453.340, 223.603],
  ["M9", 453.340, 227.603],
  ["M9", 465.886, 315.603],
  ["M9", 465.886, 319.603],
  ["M9", 465.886, 323.603],
  ["M9", 465.886, 327.603],
  ["M9", 459.740, 315.603],
  ["M9", 459.740, 319.603],
  ["M9", 459.740, 323.603],
  ["M9", 459.740, 327.603],
  ["M9", 453.340, 315.603],
  ["M9", 453.340, 319.603],
  ["M9", 453.340, 323.603],
  ["M9", 453.340, 327.603],
  ["M9", 510.940, 65.603],
  ["M9", 510.940, 69.603],
  ["M9", 510.940, 73.603],
  ["M9", 510.940, 77.603],
  ["M9", 504.540, 65.603],
  ["M9", 504.540, 69.603],
  ["M9", 504.540, 73.603],
  ["M9", 504.540, 77.603],
  ["M9", 510.940, 265.603],
  ["M9", 510.940, 269.603],
  ["M9", 510.940, 273.603],
  ["M9", 510.940, 277.603],
  ["M9", 504.540, 265.603],
  ["M9", 504.540, 269.603],
  ["M9", 504.540, 273.603],
  ["M9", 504.540, 277.603],
]
