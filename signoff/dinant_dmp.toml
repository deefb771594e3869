include = "signoff/dinant_dmp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/dinant_dmp.v"
def = "build/route/final/dinant_dmp.def"
gds = "build/route/final/dinant_dmp.gds"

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
[[goal]]
figure = "power_mw"
max = 200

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

# channel 3, not built with three channels
[[allow]]
what = "unread_input"
names = [
    "rx_data[384]", "rx_data[385]", "rx_data[386]", "rx_data[387]", "rx_data[388]", "rx_data[389]",
    "rx_data[390]", "rx_data[391]", "rx_data[392]", "rx_data[393]", "rx_data[394]", "rx_data[395]",
    "rx_data[396]", "rx_data[397]", "rx_data[398]", "rx_data[399]", "rx_data[400]", "rx_data[401]",
    "rx_data[402]", "rx_data[403]", "rx_data[404]", "rx_data[405]", "rx_data[406]", "rx_data[407]",
    "rx_data[408]", "rx_data[409]", "rx_data[410]", "rx_data[411]", "rx_data[412]", "rx_data[413]",
    "rx_data[414]", "rx_data[415]", "rx_data[416]", "rx_data[417]", "rx_data[418]", "rx_data[419]",
    "rx_data[420]", "rx_data[421]", "rx_data[422]", "rx_data[423]", "rx_data[424]", "rx_data[425]",
    "rx_data[426]", "rx_data[427]", "rx_data[428]", "rx_data[429]", "rx_data[430]", "rx_data[431]",
    "rx_data[432]", "rx_data[433]", "rx_data[434]", "rx_data[435]", "rx_data[436]", "rx_data[437]",
    "rx_data[438]", "rx_data[439]", "rx_data[440]", "rx_data[441]", "rx_data[442]", "rx_data[443]",
    "rx_data[444]", "rx_data[445]", "rx_data[446]", "rx_data[447]", "rx_data[448]", "rx_data[449]",
    "rx_data[450]", "rx_data[451]", "rx_data[452]", "rx_data[453]", "rx_data[454]", "rx_data[455]",
    "rx_data[456]", "rx_data[457]", "rx_data[458]", "rx_data[459]", "rx_data[460]", "rx_data[461]",
    "rx_data[462]", "rx_data[463]", "rx_data[464]", "rx_data[465]", "rx_data[466]", "rx_data[467]",
    "rx_data[468]", "rx_data[469]", "rx_data[470]", "rx_data[471]", "rx_data[472]", "rx_data[473]",
    "rx_data[474]", "rx_data[475]", "rx_data[476]", "rx_data[477]", "rx_data[478]", "rx_data[479]",
    "rx_data[480]", "rx_data[481]", "rx_data[482]", "rx_data[483]", "rx_data[484]", "rx_data[485]",
    "rx_data[486]", "rx_data[487]", "rx_data[488]", "rx_data[489]", "rx_data[490]", "rx_data[491]",
    "rx_data[492]", "rx_data[493]", "rx_data[494]", "rx_data[495]", "rx_data[496]", "rx_data[497]",
    "rx_data[498]", "rx_data[499]", "rx_data[500]", "rx_data[501]", "rx_data[502]", "rx_data[503]",
    "rx_data[504]", "rx_data[505]", "rx_data[506]", "rx_data[507]", "rx_data[508]", "rx_data[509]",
    "rx_data[510]", "rx_data[511]", "rx_valid[3]", "rx_frame_start[3]", "rx_cm[42]", "rx_cm[43]",
    "rx_cm[44]", "rx_cm[45]", "rx_cm[46]", "rx_cm[47]", "rx_cm[48]", "rx_cm[49]",
    "rx_cm[50]", "rx_cm[51]", "rx_cm[52]", "rx_cm[53]", "rx_cm[54]", "rx_cm[55]",
]
reason = "channel 3's framer inputs; with NUM_CHANNELS = 3 its slice is not built and its inputs are not read"

[[allow]]
what = "constant_output"
names = [
    "tx_data[396]", "tx_data[397]", "tx_data[398]", "tx_data[399]", "tx_data[400]", "tx_data[401]",
    "tx_data[402]", "tx_data[403]", "tx_data[404]", "tx_data[405]", "tx_data[406]", "tx_data[407]",
    "tx_data[408]", "tx_data[409]", "tx_data[410]", "tx_data[411]", "tx_data[412]", "tx_data[413]",
    "tx_data[414]", "tx_data[415]", "tx_data[416]", "tx_data[417]", "tx_data[418]", "tx_data[419]",
    "tx_data[420]", "tx_data[421]", "tx_data[422]", "tx_data[423]", "tx_data[424]", "tx_data[425]",
    "tx_data[426]", "tx_data[427]", "tx_data[428]", "tx_data[429]", "tx_data[430]", "tx_data[431]",
    "tx_data[432]", "tx_data[433]", "tx_data[434]", "tx_data[435]", "tx_data[436]", "tx_data[437]",
    "tx_data[438]", "tx_data[439]", "tx_data[440]", "tx_data[441]", "tx_data[442]", "tx_data[443]",
    "tx_data[444]", "tx_data[445]", "tx_data[446]", "tx_data[447]", "tx_data[448]", "tx_data[449]",
    "tx_data[450]", "tx_data[451]", "tx_data[452]", "tx_data[453]", "tx_data[454]", "tx_data[455]",
    "tx_data[456]", "tx_data[457]", "tx_data[458]", "tx_data[459]", "tx_data[460]", "tx_data[461]",
    "tx_data[462]", "tx_data[463]", "tx_data[464]", "tx_data[465]", "tx_data[466]", "tx_data[467]",
    "tx_data[468]", "tx_data[469]", "tx_data[470]", "tx_data[471]", "tx_data[472]", "tx_data[473]",
    "tx_data[474]", "tx_data[475]", "tx_data[476]", "tx_data[477]", "tx_data[478]", "tx_data[479]",
    "tx_data[480]", "tx_data[481]", "tx_data[482]", "tx_data[483]", "tx_data[484]", "tx_data[485]",
    "tx_data[486]", "tx_data[487]", "tx_data[488]", "tx_data[489]", "tx_data[490]", "tx_data[491]",
    "tx_data[492]", "tx_data[493]", "tx_data[494]", "tx_data[495]", "tx_data[496]", "tx_data[497]",
    "tx_data[498]", "tx_data[499]", "tx_data[500]", "tx_data[501]", "tx_data[502]", "tx_data[503]",
    "tx_data[504]", "tx_data[505]", "tx_data[506]", "tx_data[507]", "tx_data[508]", "tx_data[509]",
    "tx_data[510]", "tx_data[511]", "tx_data[512]", "tx_data[513]", "tx_data[514]", "tx_data[515]",
    "tx_data[516]", "tx_data[517]", "tx_data[518]", "tx_data[519]", "tx_data[520]", "tx_data[521]",
    "tx_data[522]", "tx_data[523]", "tx_data[524]", "tx_data[525]", "tx_data[526]", "tx_data[527]",
    "tx_valid[3]", "tx_event[24]", "tx_event[25]", "tx_event[26]", "tx_event[27]", "tx_event[28]",
    "tx_event[29]", "tx_event[30]", "tx_event[31]",
]
reason = "channel 3's analyzer outputs; with NUM_CHANNELS = 3 its slice is not built and its outputs are driven 0"

# committed hand-off views, equal to the ones that make views builds
[[rebuilt]]
committed = "views/dinant_dmp.lef"
built = "build/views/handoff/dinant_dmp.lef"

[[rebuilt]]
committed = "views/dinant_dmp_SS.lib"
built = "build/views/handoff/dinant_dmp_SS.lib"

[[rebuilt]]
committed = "views/dinant_dmp_TT.lib"
built = "build/views/handoff/dinant_dmp_TT.lib"

[[rebuilt]]
committed = "views/dinant_dmp_FF.lib"
built = "build/views/handoff/dinant_dmp_FF.lib"

[[rebuilt]]
committed = "views/dinant_dmp.sdc"
built = "build/views/handoff/dinant_dmp.sdc"

[[rebuilt]]
committed = "views/dinant_dmp_pins.csv"
built = "build/views/handoff/dinant_dmp_pins.csv"

# design faults, planted at a release
[[fault]]
patch = "tests/faults/aligner_data_counts.patch"
fails = "bench:run/test=alldata"
release = true

[[fault]]
patch = "tests/faults/gmp_byte_from_zero.patch"
fails = "bench:run/test=gmp"
release = true

[[fault]]
patch = "tests/faults/store_no_row_bypass.patch"
fails = "bench:run/test=row"
release = true

[[fault]]
patch = "tests/faults/read_data_reset.patch"
fails = "bench:run/test=core_reset"
release = true

[[fault]]
patch = "tests/faults/reset_stretch_short.patch"
fails = "bench:run/test=core_reset"
release = true

[[fault]]
patch = "tests/faults/counter_read_tear.patch"
fails = "bench:run/test=counters"
release = true

[[fault]]
patch = "tests/faults/read_gate_block_only.patch"
fails = "bench:run/test=workload"
release = true

[[fault]]
patch = "tests/faults/sync_header_reversed.patch"
fails = "bench:run/test=workload"
release = true

[[fault]]
patch = "tests/faults/checker_reset_short.patch"
fails = "bench:run/test=disable"
release = true

[[fault]]
patch = "tests/faults/reg_start_after_reset.patch"
fails = "bench:run/test=reg_reset"
release = true
