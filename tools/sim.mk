# Simulator command lines, included by tb/tb.mk

# Two-state build of a bench into a binary: $(call SIM_BUILD,dir,top,sources and options)
SIM_BUILD = verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--output-split 20000 --output-split-cfuncs 2000 --top-module $(2) -Mdir $(1) $(3)

# The binary that SIM_BUILD leaves: $(call SIM_BINARY,dir,top)
SIM_BINARY = $(1)/V$(2)

# Four-state compile and run at once: $(call SIM_FOUR_STATE,top,sources and options)
SIM_FOUR_STATE = poppy sim --threads $(SIM_THREADS) --top $(1) $(2)
