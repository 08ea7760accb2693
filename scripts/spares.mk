# Spare cells of both levels and the revisions that use and release them
.PHONY: spare-list

ECOS ?= $(RELEASE_ECOS)
SPARE_LIST := doc/spares.csv
SPARE_LEVELS := xtc_part xtc_top

# A revision brings the DEF of each level that it changes
spare_eco_defs = $(strip $(foreach level,$(SPARE_LEVELS),$(wildcard $(BUILD)/eco/$(1)/$(level)/final.def)))

spare-list:
	$(foreach eco,$(ECOS),$(if $(call spare_eco_defs,$(eco)),,$(error spare-list: no DEF of ECO $(eco) in $(BUILD)/eco/$(eco))))
	python3 scripts/spare_list.py --lef $(CELL_LEF) --output $(SPARE_LIST) \
		$(foreach level,$(SPARE_LEVELS),$(BUILD)/$(level)/final.def) \
		$(foreach eco,$(ECOS),$(foreach def,$(call spare_eco_defs,$(eco)),$(eco)=$(def)))
