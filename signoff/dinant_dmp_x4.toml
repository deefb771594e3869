include = "signoff/dinant_dmp_x4.limits.toml"
design = "design_x4.json"
patience = 3

[files]
synth = "build/x4/flow/synth/dinant_dmp.v"
def = "build/x4/route/final/dinant_dmp.def"
gds = "build/x4/route/final/dinant_dmp.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drivers, loads and shift-mode budgets
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.34]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# power on the workload, with the macro clocks gated
# Release 1.1's 163.6 mW scaled to four channels is about 218 mW.
[[goal]]
figure = "power_mw"
max = 230

# outline of the four-channel derivative, 181.17 x 289.98 um (1.6:1 at 58% of the routed layout)
# The trial layout's cells and macros took 29,289.3 um2, so the core is 29,289.3 / 0.58 = 50,499 um2, snapped to
# 3,275 sites by 1,058 rows (176.85 x 285.66 um), and the die is 2.16 um larger on each side: 52,535.7 um2.
[[goal]]
figure = "die_area_um2"
min = 52535
max = 52536

# register-file macro
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 32 chains stitched after placement"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level*"]
reason = "the register side's request level, seen by the core through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.ack_level*"]
reason = "the core's acknowledge level, seen by the register side through its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write*", "u_reg_port.held_addr*", "u_reg_port.held_wdata*"]
reason = "the access is held from before the request rises until the acknowledge, and the core samples it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data*"]
reason = "the answer is loaded a cycle ahead of the acknowledge and held, and the register side takes it only once the synchronized acknowledge is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled only by its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "the same pins in shift mode, where scan_en is timed and not a constant, so each reaches its synchronizer's first stage through the scan multiplexer's data input"

# committed hand-off views, equal to the ones that make views builds
[[rebuilt]]
committed = "views/x4/dinant_dmp.lef"
built = "build/x4/views/handoff/dinant_dmp.lef"

[[rebuilt]]
committed = "views/x4/dinant_dmp_SS.lib"
built = "build/x4/views/handoff/dinant_dmp_SS.lib"

[[rebuilt]]
committed = "views/x4/dinant_dmp_TT.lib"
built = "build/x4/views/handoff/dinant_dmp_TT.lib"

[[rebuilt]]
committed = "views/x4/dinant_dmp_FF.lib"
built = "build/x4/views/handoff/dinant_dmp_FF.lib"

[[rebuilt]]
committed = "views/x4/dinant_dmp.sdc"
built = "build/x4/views/handoff/dinant_dmp.sdc"

[[rebuilt]]
committed = "views/x4/dinant_dmp_pins.csv"
built = "build/x4/views/handoff/dinant_dmp_pins.csv"

# design faults, planted at a release
[[fault]]
patch = "tests/faults/aligner_data_counts.patch"
fails = "bench:run/test=alldata"
build = "make VARIANT=x4 sources"
release = true

[[fault]]
patch = "tests/faults/gmp_byte_from_zero.patch"
fails = "bench:run/test=gmp"
build = "make VARIANT=x4 sources"
release = true

[[fault]]
patch = "tests/faults/store_no_row_bypass.patch"
fails = "bench:run/test=row"
build = "make VARIANT=x4 sources"
release = true

[[fault]]
patch = "tests/faults/read_data_reset.patch"
fails = "bench:run/test=core_reset"
build = "make VARIANT=x4 sources"
release = true

[[fault]]
patch = "tests/faults/reset_stretch_short.patch"
fails = "bench:run/test=core_reset"
build = "make VARIANT=x4 sources"
release = true

[[fault]]
patch = "tests/faults/counter_read_tear.patch"
fails = "bench:run/test=counters"
build = "make VARIANT=x4 sources"
release = true

[[fault]]
patch = "tests/faults/read_gate_block_only.patch"
fails = "bench:run/test=workload"
build = "make VARIANT=x4 sources"
release = true

[[fault]]
patch = "tests/faults/events_clear_wins_x4.patch"
fails = "bench:run/test=disable"
release = true

[[fault]]
patch = "tests/faults/events_clear_bit_x4.patch"
fails = "bench:run/test=errors"
release = true

[[fault]]
patch = "tests/faults/sync_header_reversed.patch"
fails = "bench:run/test=workload"
build = "make VARIANT=x4 sources"
release = true

[[fault]]
patch = "tests/faults/checker_reset_short.patch"
fails = "bench:run/test=disable"
build = "make VARIANT=x4 sources"
release = true

[[fault]]
patch = "tests/faults/reg_start_after_reset.patch"
fails = "bench:run/test=reg_reset"
build = "make VARIANT=x4 sources"
release = true
