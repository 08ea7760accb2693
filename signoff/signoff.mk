# Sign-off runs and the checks of a landing

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-part signoff-top signoff-eco-top bench-part bench-top early-part early-top ci

# Whole runs, partition first so that the top's check of levels finds it.
# After a change that moves the main figures, run with SIGNOFF_RECORD=--record
# and commit runs/signoff.csv, which the record check compares against.
SIGNOFF_RECORD ?=

signoff-part:
	signoff run signoff/xtc_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-top:
	signoff run signoff/xtc_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

# A metal revision's top, under its own configuration
signoff-eco-top:
	@test -n "$(ECO)" || { echo "signoff-eco-top: ECO=NAME is missing"; exit 1; }
	signoff run signoff/xtc_top_$(ECO).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

# The release's metal revisions, each built, signed off and timed flat
# after the base
RELEASE_ECO_STEPS := $(foreach eco,$(RELEASE_ECOS),eco-top-$(eco) signoff-eco-top-$(eco) flat-timing-eco-$(eco))

eco-top-%:
	$(MAKE) --no-print-directory eco-top ECO=$*

signoff-eco-top-%:
	$(MAKE) --no-print-directory signoff-eco-top ECO=$*

flat-timing-eco-%:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_DIR=$(BUILD)/eco/$*/xtc_top FLAT_TOP_SIGNOFF=$(SIGNOFF_OUT)/xtc_top_$*

# Function checks that need only the sources, each in its own folder
CI_CHECKS ?= lock,design,bench,mutants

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

# Every landing: the bench and mutants at both levels, both levels built
# through detailed routing and GDS, the project's layout, scan, equivalence and
# flat-timing checks, and the early sign-off runs. The function steps read only
# the sources and the layout steps only the build, so the two lanes run side by
# side, each with its own share of the cores and its own log.
CI_FUNCTION_STEPS ?= test test-lanes test-store test-reset xcheck bench-part bench-top
CI_LAYOUT_STEPS ?= final-part check-layout-part scan-sim-part equivalence-part views-part gds-top check-eco-refusal \
	$(foreach eco,$(RELEASE_ECOS),eco-top-$(eco)) check-layout-top \
	tm2-spacing-top gds-rules-top scan-sim-top equivalence-top bench-netlist flat-timing early-part early-top check-withdrawn
CI_FUNCTION_CORES ?= 7
CI_LAYOUT_THREADS ?= 8
CI_LOGS := $(BUILD)/ci

.PHONY: ci-lane

ci-lane:
	@for step in $(CI_LANE_STEPS); do \
		echo "=== $$step (started $$(date -u +%H:%M:%S))"; \
		$(MAKE) --no-print-directory $$step || { echo "=== failed: $$step"; exit 1; }; \
	done

ci: lib
	@mkdir -p $(CI_LOGS)
	@echo "=== function lane ($(CI_FUNCTION_CORES) cores) and layout lane ($(CI_LAYOUT_THREADS) threads) side by side, started $$(date -u +%H:%M:%S)"
	@$(MAKE) --no-print-directory ci-lane CI_LANE_STEPS="$(CI_FUNCTION_STEPS)" \
		THREADS=$(CI_FUNCTION_CORES) SIGNOFF_CORES=$(CI_FUNCTION_CORES) > $(CI_LOGS)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-lane CI_LANE_STEPS="$(CI_LAYOUT_STEPS)" \
		THREADS=$(CI_LAYOUT_THREADS) SIGNOFF_CORES=$(CI_LAYOUT_THREADS) > $(CI_LOGS)/layout.log 2>&1 & layout=$$!; \
	wait $$function; function_status=$$?; \
	wait $$layout; layout_status=$$?; \
	echo "=== function lane: exit $$function_status"; cat $(CI_LOGS)/function.log; \
	echo "=== layout lane: exit $$layout_status"; cat $(CI_LOGS)/layout.log; \
	echo "=== both lanes ended $$(date -u +%H:%M:%S)"; \
	test $$function_status -eq 0 && test $$layout_status -eq 0
	@echo "=== all landing checks passed"

# Release: every level rebuilt to GDS, the project's checks, then the whole
# sign-off runs, partition first so that the top's check of levels finds it
SIGNOFF_STEPS ?= lib test test-lanes test-store test-reset xcheck final-part check-layout-part scan-sim-part equivalence-part signoff-part \
	views-part gds-top check-layout-top tm2-spacing-top gds-rules-top ir-top scan-sim-top equivalence-top flat-timing bench-netlist check-withdrawn signoff-top \
	check-eco-refusal $(RELEASE_ECO_STEPS) spare-list handoff check-handoff picture-top-routed

# Every step runs even after one fails, so that one release run shows every
# miss; a step that needs a failed one fails in turn, and the run fails at
# the end if any step did
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "=== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "=== failed:$$failed"; exit 1; fi; \
	echo "=== every step passed; each sign-off verdict stands above (an OPEN verdict also passes this step)"
