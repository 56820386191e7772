# BPC rasterizer channel, compact derivative: sign-off configuration
include = "signoff/bpc_channel_compact.limits.toml"
# written from design.json by make, with the error row's define, master and wrapper added
design = "build/compact/design.json"
patience = 3

# the flow's build folder; a trial layout elsewhere is judged with -D layout=FOLDER
[vars]
layout = "build/compact/flow"

[files]
synth = "$layout/synth/bpc_channel.v"
def = "$layout/final/bpc_channel.def"
gds = "$layout/final/bpc_channel.gds"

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

# review finding B2: faults planted in the blanking logic and INFO must fail the bench
# dose output registers without the blanking gate
[[fault]]
patch = "tests/faults/blank_no_gate.patch"
fails = "bench"

# BLANK kept through a core reset
[[fault]]
patch = "tests/faults/blank_no_reset.patch"
fails = "bench"

# INFO.REV left at 0
[[fault]]
patch = "tests/faults/blank_rev_zero.patch"
fails = "bench"

# review finding P3: a macro clock gate that opens with ce_in low must fail the bench
[[fault]]
patch = "tests/faults/macro_gate_open.patch"
fails = "bench"

# review finding M6: a register block that refuses calibration accesses on
# RUNNING alone, and so accepts one that the held store drops in the two
# cycles after DONE, must fail the bench
[[fault]]
patch = "tests/faults/cal_hold_running_only.patch"
fails = "bench"

# a calibration store whose swap-read flag keeps its power-up value through
# the core reset must fail the bench. The flag is 1 only in the cycle after
# a transfer, and a core reset or a memory test stops transfers one cycle
# before it resets the store, so only a power-up state other than zeros shows
# the fault: the core reset run starts from all ones (+verilator+rand+reset+1).
[[fault]]
patch = "tests/faults/cal_swap_read_no_reset.patch"
fails = "bench"

# memory test: every planted SRAM fault must fail the bench, because only a
# fault-free block reads MBIST as 0x0000_0006 (DONE and PASS) after the test.
# make check-mbist-faults holds the report that each fault gives.
# stuck-at-0 cell in u_bank0
[[fault]]
patch = "tests/faults/mbist_stuck_zero.patch"
fails = "bench"

# stuck-at-1 cell in u_cal1
[[fault]]
patch = "tests/faults/mbist_stuck_one.patch"
fails = "bench"

# cell in u_bank3 that cannot rise
[[fault]]
patch = "tests/faults/mbist_transition.patch"
fails = "bench"

# two addresses of u_cal0 that reach one word
[[fault]]
patch = "tests/faults/mbist_address_alias.patch"
fails = "bench"

# u_bank2 cell whose rise inverts a cell of the word below
[[fault]]
patch = "tests/faults/mbist_coupling.patch"
fails = "bench"

# The report check must fail on a copy whose model already holds a fault,
# because its unpatched run then misses PASS.
[[fault]]
name = "mbist_coupling_own_check"
patch = "tests/faults/mbist_coupling.patch"
command = "make check-mbist-faults GRADE=compact"
says = "FAIL: none"

# release 3.0's targets: power in the window at most release 2.3's
# 43.876 mW plus 1%, setup at SS at least release 2.3's +25.3 ps less
# 5 ps, and the memory test's time from RUNNING to DONE within 5,400 clk
# cycles
[[goal]]
figure = "power_mw"
max = 44.315

[[goal]]
figure = "setup_slack_ns"
min = 0.0203

[[goal]]
figure = "bench_mbist_cycles"
max = 5400.0

# beats that the blank part saw blanked
[[goal]]
figure = "bench_blanked_beats"
min = 1.0

# hand-off views of the layout, named bpc_channel_compact, refreshed from the build by make GRADE=compact views-commit
[[rebuilt]]
committed = "views/compact/bpc_channel_compact.lef"
built = "build/compact/checks/views/bpc_channel_compact.lef"

[[rebuilt]]
committed = "views/compact/bpc_channel_compact_*.lib"
built = "build/compact/checks/views/bpc_channel_compact_*.lib"

[[rebuilt]]
committed = "views/compact/bpc_channel_compact_scan.txt"
built = "build/compact/checks/views/bpc_channel_compact_scan.txt"

[[rebuilt]]
committed = "views/compact/bpc_channel_compact_*.sdc"
built = "build/compact/checks/views/bpc_channel_compact_*.sdc"
