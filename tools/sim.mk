# Simulator targets for the testbench

SIM_BUILD ?= build/tb
SIM_RTL ?= $(sort $(wildcard rtl/*.v))
SIM_MODELS ?= $(sort $(wildcard tb/models/*.v))
SIM_BENCH := $(shell cat tb/bench.f)
SIM_PERIOD ?= 0.678
SIM_TEST ?= workload
SIM_PLUSARGS ?=
SIM_SEED ?= 1
CHANNELS ?= 2

.PHONY: sim-bench sim-bench-verilator sim-channels

# Run one bench entry in Poppy, four-state
sim-bench:
	poppy sim --timescale 1ns/1ps --seed $(SIM_SEED) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) --top dinant_dmp_tb \
		+test=$(SIM_TEST) $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD)

# Build the bench in Verilator as the sign-off bench check does, then run one entry
$(SIM_BUILD)/verilator/bench: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	rm -rf $(SIM_BUILD)/verilator
	mkdir -p $(SIM_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY --x-initial unique --x-assign unique --top-module dinant_dmp_tb \
		--Mdir $(SIM_BUILD)/verilator -o bench -Irtl $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) --build-jobs 8 -CFLAGS -O1 \
		> $(SIM_BUILD)/verilator.log 2>&1 || { grep %Error $(SIM_BUILD)/verilator.log; false; }

sim-bench-verilator: $(SIM_BUILD)/verilator/bench
	$(SIM_BUILD)/verilator/bench +verilator+seed+$(SIM_SEED) +test=$(SIM_TEST) $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD)

# Run the channel-count bench at NUM_CHANNELS = $(CHANNELS) in Poppy
sim-channels:
	poppy sim --timescale 1ns/1ps --seed $(SIM_SEED) $(SIM_RTL) $(SIM_MODELS) tb/bench_pkg.sv tb/register_driver.sv \
		tb/channel_monitor.sv tb/channel_count_tb.sv --top channel_count_tb -G CHANNELS=$(CHANNELS) \
		$(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD)
