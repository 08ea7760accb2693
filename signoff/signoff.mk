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

# A metal revision's levels, each under its own configuration
signoff-eco-part:
	@test -n "$(ECO)" || { echo "signoff-eco-part: ECO=NAME is missing"; exit 1; }
	signoff run signoff/xtc_part_$(ECO).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-eco-top:
	@test -n "$(ECO)" || { echo "signoff-eco-top: ECO=NAME is missing"; exit 1; }
	signoff run signoff/xtc_top_$(ECO).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

eco-part-%:
	$(MAKE) --no-print-directory eco-part ECO=$*

eco-top-%:
	$(MAKE) --no-print-directory eco-top ECO=$*

signoff-eco-part-%:
	$(MAKE) --no-print-directory signoff-eco-part ECO=$*

signoff-eco-top-%:
	$(MAKE) --no-print-directory signoff-eco-top ECO=$*

# A revision is timed flat and simulated with the partition that its top
# holds, from that partition's own sign-off run
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_DIR=$(ECO_TOP) FLAT_TOP_SIGNOFF=$(SIGNOFF_OUT)/xtc_top_$(ECO) \
		FLAT_PART_DIR=$(ECO_PART_DIR) FLAT_PART_SIGNOFF=$(SIGNOFF_OUT)/xtc_part$(if $(ECO_PART_CHANGE),_$(ECO_PART_CHANGE))

flat-timing-eco-%:
	$(MAKE) --no-print-directory flat-timing-eco ECO=$*

bench-netlist-eco-%:
	$(MAKE) --no-print-directory bench-netlist-eco ECO=$*

scan-sim-eco-part-%:
	$(MAKE) --no-print-directory scan-sim-eco-part ECO=$*

scan-sim-eco-top-%:
	$(MAKE) --no-print-directory scan-sim-eco-top ECO=$*

equivalence-eco-part-%:
	$(MAKE) --no-print-directory equivalence-eco-part ECO=$*

equivalence-eco-top-%:
	$(MAKE) --no-print-directory equivalence-eco-top ECO=$*

# Function checks that need only the sources, each in its own folder
CI_CHECKS ?= lock,design,bench,mutants

bench-part:
	signoff run signoff/xtc_part.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bench-part

bench-top:
	signoff run signoff/xtc_top.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bench-top

# The last revision's patched bench on its patched RTL
bench-eco-%:
	$(MAKE) --no-print-directory eco-sources ECO=$*
	signoff run signoff/xtc_top_$*.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bench-eco-$*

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
# side, each with its own share of the cores and its own log. A release's
# last metal revision has its bench run first, so that the patched copies it
# makes are in place long before the layout lane's ECO steps read them.
CI_FUNCTION_STEPS ?= $(if $(RELEASE_ECOS),bench-eco-$(lastword $(RELEASE_ECOS))) test test-lanes test-store test-reset \
	test-symbols test-counters test-sync-symbols test-mu-change test-write-wait test-reset-handshake test-replace-read test-mutants xcheck \
	bench-part bench-top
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
	$(MAKE) --no-print-directory ci-lane CI_LANE_STEPS="$(CI_LAYOUT_STEPS)" FLAT_PARASITICS=flow \
		THREADS=$(CI_LAYOUT_THREADS) SIGNOFF_CORES=$(CI_LAYOUT_THREADS) > $(CI_LOGS)/layout.log 2>&1 & layout=$$!; \
	wait $$function; function_status=$$?; \
	wait $$layout; layout_status=$$?; \
	echo "=== function lane: exit $$function_status"; cat $(CI_LOGS)/function.log; \
	echo "=== layout lane: exit $$layout_status"; cat $(CI_LOGS)/layout.log; \
	echo "=== both lanes ended $$(date -u +%H:%M:%S)"; \
	test $$function_status -eq 0 && test $$layout_status -eq 0
	@echo "=== all landing checks passed"

# Release: every level rebuilt to GDS, the project's checks, and the whole
# sign-off runs of the base layers and of each metal revision. Each step
# runs as soon as the steps it needs have passed, within RELEASE_JOBS steps
# at once; layout steps go one at a time, and sign-off runs and the function
# checks beside them. Each step writes its own log, and a step whose
# prerequisite failed is not run and counts as failed.
RELEASE_LOGS := $(BUILD)/release
RELEASE_JOBS ?= 6
RELEASE_FUNCTION_STEPS := test test-lanes test-store test-reset test-symbols test-counters test-sync-symbols \
	test-mu-change test-write-wait test-reset-handshake test-replace-read test-mutants xcheck
RELEASE_LAYOUT_STEPS := final-part check-layout-part views-part \
	$(foreach eco,$(RELEASE_ECOS),$(if $(wildcard eco/$(eco)/part.tcl),eco-part-$(eco))) \
	gds-top $(foreach eco,$(RELEASE_ECOS),eco-top-$(eco)) \
	scan-sim-part equivalence-part check-layout-top tm2-spacing-top gds-rules-top ir-top scan-sim-top equivalence-top \
	bench-netlist check-withdrawn check-eco-refusal \
	$(foreach eco,$(RELEASE_ECOS),$(if $(wildcard eco/$(eco)/part.tcl),scan-sim-eco-part-$(eco) equivalence-eco-part-$(eco)) \
		scan-sim-eco-top-$(eco) equivalence-eco-top-$(eco) bench-netlist-eco-$(eco)) \
	spare-list handoff check-handoff picture-top-routed

# Sign-off runs and what reads them: the partition's run before every top
# that holds it, and flat timing and the hold gaps after both levels' runs
release_part_signoff = signoff-$(if $(call eco_last_with,part,$(call eco_chain,$(1))),eco-part-$(call eco_last_with,part,$(call eco_chain,$(1))),part)
RELEASE_SIGNOFF_STEPS := signoff-part signoff-top flat-timing \
	$(foreach eco,$(RELEASE_ECOS),$(if $(wildcard eco/$(eco)/part.tcl),signoff-eco-part-$(eco)) signoff-eco-top-$(eco) flat-timing-eco-$(eco)) \
	hold-gaps power-units-release

release-needs-signoff-part := final-part
release-needs-signoff-top := gds-top signoff-part
release-needs-flat-timing := signoff-part signoff-top
$(foreach eco,$(RELEASE_ECOS),\
	$(eval release-needs-signoff-eco-part-$(eco) := eco-part-$(eco))\
	$(eval release-needs-signoff-eco-top-$(eco) := eco-top-$(eco) $(call release_part_signoff,$(eco)))\
	$(eval release-needs-flat-timing-eco-$(eco) := signoff-eco-top-$(eco) $(call release_part_signoff,$(eco))))
release-needs-hold-gaps := $(filter-out hold-gaps power-units-release,$(RELEASE_SIGNOFF_STEPS))
release-needs-power-units-release := signoff-part signoff-top
release-needs-spare-list := $(foreach eco,$(RELEASE_ECOS),eco-top-$(eco))

SIGNOFF_STEPS := lib $(RELEASE_FUNCTION_STEPS) $(RELEASE_LAYOUT_STEPS) $(RELEASE_SIGNOFF_STEPS)

# The steps of a lane before a given one
release_before = $(if $(filter $(1),$(firstword $(2))),,$(firstword $(2)) $(call release_before,$(1),$(wordlist 2,$(words $(2)),$(2))))

# step, the step before it in its lane
define release_step
$(RELEASE_LOGS)/$(1).passed: $(RELEASE_LOGS)/lib.passed $(foreach step,$(2) $(release-needs-$(1)),$(RELEASE_LOGS)/$(step).passed)
	@echo "=== $(1) started $$$$(date -u +%H:%M:%S)"
	@$(MAKE) --no-print-directory $(1) > $(RELEASE_LOGS)/$(1).log 2>&1; status=$$$$?; \
		echo "=== $(1) ended $$$$(date -u +%H:%M:%S), exit $$$$status"; exit $$$$status
	@touch $$@
endef

$(RELEASE_LOGS)/lib.passed:
	@mkdir -p $(RELEASE_LOGS)
	@echo "=== lib started $$(date -u +%H:%M:%S)"
	@$(MAKE) --no-print-directory lib > $(RELEASE_LOGS)/lib.log 2>&1
	@touch $@

$(foreach lane,RELEASE_FUNCTION_STEPS RELEASE_LAYOUT_STEPS,\
	$(foreach step,$($(lane)),$(eval $(call release_step,$(step),$(lastword $(call release_before,$(step),$($(lane))))))))
$(foreach step,$(RELEASE_SIGNOFF_STEPS),$(eval $(call release_step,$(step),)))


signoff:
	@rm -rf $(RELEASE_LOGS) && mkdir -p $(RELEASE_LOGS)
	@echo "=== release steps started $$(date -u +%H:%M:%S), $(RELEASE_JOBS) at once, layout at $(THREADS) threads, sign-off at $(SIGNOFF_CORES) jobs"
	@$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) $(foreach step,$(SIGNOFF_STEPS),$(RELEASE_LOGS)/$(step).passed); \
		status=$$?; \
		for step in $(SIGNOFF_STEPS); do \
			echo "=== $$step"; \
			if [ -f $(RELEASE_LOGS)/$$step.log ]; then cat $(RELEASE_LOGS)/$$step.log; else echo "not run: a step that it needs failed"; fi; \
		done; \
		failed=""; for step in $(SIGNOFF_STEPS); do test -f $(RELEASE_LOGS)/$$step.passed || failed="$$failed $$step"; done; \
		if [ -n "$$failed" ]; then echo "=== failed:$$failed"; exit 1; fi; \
		echo "=== every step passed; each sign-off verdict stands above (an OPEN verdict also passes this step)"
