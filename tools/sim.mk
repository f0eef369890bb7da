# ---------------------------------------------------------------------------
# sim.mk: simulator commands of the scan and reset checks
# ---------------------------------------------------------------------------
SIM_TOOL     ?= poppy
SIM_THREADS  ?= 4

# Both commands end with the option that names the testbench top, and the
# scripts under tests/scan and tests/xprop append the top and the sources.
# Netlists carry no timescale. The kit's cell models run without their
# specify blocks, from X, as zero-delay models.
SIM_RTL      := $(SIM_TOOL) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top
SIM_GATE     := $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top
