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
stage = "layout"
reason = "scan flops are swapped in after synthesis and their chains are stitched after placement, so the synthesised netlist has no chains"

[[allow]]
what = "constant_output"
names = ["rec_data[109]", "rec_data[110]", "rec_data[111]", "rec_data[112]", "rec_data[113]", "rec_data[114]", "rec_data[115]", "rec_data[116]", "rec_data[117]", "rec_data[118]", "rec_data[119]", "rec_data[120]", "rec_data[121]", "rec_data[122]", "rec_data[123]", "rec_data[124]", "rec_data[125]", "rec_data[126]", "rec_data[127]"]
reason = "bits 127:109 of a reconstructed beat are zero in the beat format"

[[allow]]
what = "unread_input"
names = ["cfg_pic_height"]
reason = "the line buffer is addressed by CTU column and row and never reads the picture height, so synthesis removes the register behind this port"
