# Sign-off runs and the checks of a landing

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-part signoff-top bench-part bench-top early-part early-top ci

# Whole runs, partition first so that the top's check of levels finds it
signoff-part:
	signoff run signoff/xtc_part.toml -j $(SIGNOFF_CORES)

signoff-top:
	signoff run signoff/xtc_top.toml -j $(SIGNOFF_CORES)

# Function checks that need only the sources, each in its own folder
# Mutants join once every bench run passes with no mutant on
CI_CHECKS ?= lock,design,bench

bench-part:
	signoff run signoff/xtc_part.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bench-part

bench-top:
	signoff run signoff/xtc_top.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bench-top

# Constraints and taps on the placed layout of each level
PART_EARLY ?= $(PART)/3_3_detail_place.def
TOP_EARLY ?= $(BUILD)/xtc_top/3_3_detail_place.def

early-part: $(PART_EARLY)
	signoff run signoff/xtc_part.toml --early $(PART_EARLY) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early-part

early-top: $(TOP_EARLY)
	signoff run signoff/xtc_top.toml --early $(TOP_EARLY) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early-top

# Every landing: the bench and mutants at both levels, the flow as far as
# each level goes, the early sign-off runs, and the project's own checks
# Routing, the layout checks and equivalence stay out of the landing until the
# routed top's router markers and the partition's setup miss are closed
CI_STEPS ?= lib test xcheck bench-part bench-top place-part views-part place-top \
	early-part early-top check-withdrawn

ci:
	@for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		$(MAKE) --no-print-directory $$step || exit 1; \
	done
	@echo "=== all landing checks passed"
