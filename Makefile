# Hillside-XTC build

THREADS ?= 8
BUILD := build
LIB := $(BUILD)/lib

.PHONY: all lib check-withdrawn FORCE

all: lib

# Library set
lib: $(LIB)/manifest.txt

$(LIB)/manifest.txt: scripts/libset.tcl scripts/withdrawn_macros.txt
	tclsh scripts/libset.tcl $(LIB)

check-withdrawn:
	tclsh scripts/check_withdrawn.tcl $(BUILD)

FORCE:

-include tb/tb.mk
-include signoff/signoff.mk
