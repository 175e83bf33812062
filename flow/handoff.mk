# Hand-off views of the frozen chip and of both ECO levels, included after eco/meco/meco.mk

VIEWS_OUT ?= build/views
VIEW_CORNERS := slow typ fast
VIEW_LIBS_slow = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(PAD_SLOW_LIBS)
VIEW_LIBS_typ = $(CELL_TYP_LIB) $(SRAM_TYP_LIBS) $(PAD_TYP_LIBS)
VIEW_LIBS_fast = $(CELL_FAST_LIB) $(SRAM_FAST_LIBS) $(PAD_FAST_LIBS)
VIEW_SDCS := $(FLOW_SDC) $(FLOW_SHIFT_SDC)

.PHONY: views views-top views-eco views-meco

# $(1) level, $(2) its build folder, $(3) corner
define corner_views
	IHP_PLATFORM=$(IHP_PLATFORM) VIEW_NAME=$(1) VIEW_CORNER=$(3) VIEW_DB=$(2)/6_final.odb \
	  VIEW_LIBS="$(VIEW_LIBS_$(3))" VIEW_SDC=$(FLOW_SDC) VIEW_OUT=$(VIEWS_OUT)/$(1).partial \
	  $(if $(filter typ,$(3)),VIEW_LEF=$(VIEWS_OUT)/$(1).partial/$(1).lef) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(VIEWS_OUT)/$(1).partial/logs/$(1)_$(3).log flow/scripts/views.tcl

endef

# Every view of a level is made anew in a folder of its own, which is
# renamed to the level only once every view is there, so that a failed run
# leaves neither a partial set nor the views of an older database.
# $(1) level, $(2) its build folder
define level_views
	rm -rf $(VIEWS_OUT)/$(1) $(VIEWS_OUT)/$(1).partial
	mkdir -p $(VIEWS_OUT)/$(1).partial/logs
	$(foreach corner,$(VIEW_CORNERS),$(call corner_views,$(1),$(2),$(corner)))
	cp $(2)/6_final.gds $(VIEWS_OUT)/$(1).partial/$(1).gds
	cp $(2)/6_final.v $(VIEWS_OUT)/$(1).partial/$(1).v
	cp $(VIEW_SDCS) $(VIEWS_OUT)/$(1).partial/
	@for view in $(1).gds $(1).lef $(1).v $(notdir $(VIEW_SDCS)) \
	  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef); do \
	  test -s $(VIEWS_OUT)/$(1).partial/$$view || { echo "views: $(1): $$view missing or empty"; exit 1; }; \
	done
	mv $(VIEWS_OUT)/$(1).partial $(VIEWS_OUT)/$(1)
	@echo "views: $(1) complete in $(VIEWS_OUT)/$(1)"
endef

views-top: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds
	$(call level_views,neap_tsi,$(FLOW_OUT))

views-eco: $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.gds
	$(call level_views,neap_tsi_eco,$(ECO_OUT))

views-meco: $(MECO_OUT)/6_final.odb $(MECO_OUT)/6_final.gds
	$(call level_views,neap_tsi_meco,$(MECO_OUT))

views: views-top views-eco views-meco
