# BPC rasterizer channel sign-off configuration
include = "signoff/bpc_channel.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/bpc_channel.v"
def = "build/flow/final/bpc_channel.def"
gds = "build/flow/final/bpc_channel.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macro simulation model: the kit's ORs each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["rtl/fakeram_256x64_model.v"]

# scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
