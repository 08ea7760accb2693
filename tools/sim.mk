# Simulator command lines, included by tb/tb.mk

# Two-state build of a bench into a binary: $(call SIM_BUILD,dir,top,sources and options)
SIM_BUILD = verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--output-split 20000 --output-split-cfuncs 2000 --top-module $(2) -Mdir $(1) $(3)

# The same build whose flops and memories start from random values at run time
SIM_BUILD_RANDOM = $(SIM_BUILD) --x-initial unique --x-assign unique

# Start state of such a run: $(call SIM_START,ones) or $(call SIM_START,seed)
SIM_START = $(if $(filter ones,$(1)),+verilator+rand+reset+1,+verilator+rand+reset+2 +verilator+seed+$(1))

# The binary that SIM_BUILD leaves: $(call SIM_BINARY,dir,top)
SIM_BINARY = $(1)/V$(2)

# Four-state compile and run at once: $(call SIM_FOUR_STATE,top,sources and options)
SIM_FOUR_STATE = poppy sim --threads $(SIM_THREADS) --top $(1) $(2)
