# BPC rasterizer channel, compact derivative, metal-only ECO: sign-off configuration
include = "signoff/bpc_channel_compact.limits.toml"
name = "bpc_channel_compact-eco"
# written from design.json by make, with the error row's define, master and wrapper added
design = "build/compact/design.json"
patience = 3

# The ECO's build folder is given with -D eco=FOLDER, and its synthesized
# netlist with -D synth=FILE after a change of the RTL.
[vars]
base = "build/compact/flow"
eco = "build/compact/eco/rehearsal"
synth = "build/compact/flow/synth/bpc_channel.v"

[files]
synth = "$synth"
def = "$eco/bpc_channel.def"
gds = "$eco/bpc_channel.gds"

# the routed base, held to its committed hash before the ECO
[frozen]
start = "$base/final/bpc_channel.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change on the spare cells of the routed block"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# macro simulation models: the kit's 256-word model ORs each write into the
# old word, and the kit has none for the 128-word macro
[[macro]]
name = "fakeram_256x64"
model = ["rtl/fakeram_256x64_model.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/fakeram7_128x64_model.v"]

# scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# register port handshake: request and acknowledge levels
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q", "u_regs.ack_q"]
reason = "four-phase handshake; each level crosses through a two-flop synchronizer"

# register port address, data and direction
[[crossing]]
scheme = "qualified"
from = ["u_regs.front_write_q", "u_regs.front_addr_q", "u_regs.front_wdata_q"]
reason = "held stable from the request until the acknowledge; the core copies them when it takes the synchronized request"

# register read data
[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
reason = "held stable while the acknowledge is high; the front end copies it when the synchronized acknowledge rises"

# resets in shift mode
[[crossing]]
scheme = "other"
from = ["rst_n", "rrst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the raw resets reach the registers and are held inactive by the tester"

# resets in function
[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each clock domain"

# review finding R1: a macro model that ORs writes must fail the bench
[[fault]]
patch = "tests/faults/or_write_model.patch"
fails = "bench"

# the same fault in the error row's 128-word model
[[fault]]
patch = "tests/faults/or_write_model_128.patch"
fails = "bench"
