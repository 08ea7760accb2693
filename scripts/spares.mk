# Spare cells of both levels and the ECOs that use them
.PHONY: spare-list

ECOS ?= $(RELEASE_ECOS)
SPARE_LIST := doc/spares.csv
SPARE_LEVELS := xtc_part xtc_top

# An ECO may change one level only, so each ECO brings the DEFs it has
spare_eco_defs = $(strip $(foreach level,$(SPARE_LEVELS),$(wildcard $(BUILD)/eco/$(1)/$(level)/final.def)))

spare-list:
	$(foreach eco,$(ECOS),$(if $(call spare_eco_defs,$(eco)),,$(error spare-list: no DEF of ECO $(eco) in $(BUILD)/eco/$(eco))))
	python3 scripts/spare_list.py --lef $(CELL_LEF) --output $(SPARE_LIST) \
		$(foreach level,$(SPARE_LEVELS),$(BUILD)/$(level)/final.def) \
		$(foreach eco,$(ECOS),$(foreach def,$(call spare_eco_defs,$(eco)),$(eco)=$(def)))
