# Scan stages of neap_tsi: flop replacement, chain stitching and the shift simulation
# Included after flow/flow.mk, whose OPENROAD_ENV and STAGE_COMMON it uses.

SCAN_OUT ?= $(FLOW_OUT)
# The scan stages and the simulation build use at most four threads.
SCAN_THREADS := $(if $(filter 1 2 3,$(FLOW_THREADS)),$(FLOW_THREADS),4)
SCAN_REPLACE_INPUT ?= $(FLOW_OUT)/2_2_macros.odb
SCAN_REPLACE_DB ?= $(SCAN_OUT)/2_3_scan.odb
# The stitch reads the globally placed database with its spare clusters,
# ahead of legalization.
SCAN_STITCH_INPUT ?= $(FLOW_OUT)/4_1_spares.odb
SCAN_STITCH_DB ?= $(SCAN_OUT)/4_2_scan_stitch.odb
SCAN_NETLIST ?= $(SCAN_OUT)/4_2_scan_stitch.v
SCAN_REPORTS ?= $(SCAN_OUT)/reports
SCAN_CHAINS ?= $(SCAN_REPORTS)/scan_chains.txt
SCAN_STAMPS := $(SCAN_OUT)/stamps
SCAN_SCRIPTS := flow/scripts/scan_clocks.tcl

.PHONY: scan-replace scan-stitch scan-sim

# Content stamps, as in flow.mk, kept in the scan output folder
define scan_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) script, $(2) input database, $(3) output database
define scan_stage
	@mkdir -p $(SCAN_OUT)/logs $(SCAN_REPORTS)
	$(OPENROAD_ENV) FLOW_REPORTS=$(SCAN_REPORTS) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) \
	  FLOW_INPUT=$(2) FLOW_OUTPUT=$(3).partial \
	  openroad -no_init -no_splash -threads $(SCAN_THREADS) -exit \
	  -log $(SCAN_OUT)/logs/$(basename $(notdir $(3))).log $(1)
	mv $(3).partial $(3)
endef

# Flop replacement, between the macros and the power grid
$(SCAN_STAMPS)/scan_replace.sum: $(SCAN_REPLACE_INPUT) FORCE
	$(call scan_stamp,$(STAGE_COMMON) $(SCAN_SCRIPTS) flow/scripts/scan_replace.tcl $(SCAN_REPLACE_INPUT))

$(SCAN_REPLACE_DB): $(SCAN_STAMPS)/scan_replace.sum
	$(call scan_stage,flow/scripts/scan_replace.tcl,$(SCAN_REPLACE_INPUT),$@)

scan-replace: $(SCAN_REPLACE_DB)

# Chain stitching, between global and detailed placement
$(SCAN_STAMPS)/scan_stitch.sum: $(SCAN_STITCH_INPUT) FORCE
	$(call scan_stamp,$(STAGE_COMMON) $(SCAN_SCRIPTS) flow/scripts/scan_stitch.tcl $(SCAN_STITCH_INPUT))

$(SCAN_STITCH_DB) $(SCAN_NETLIST) $(SCAN_CHAINS) &: $(SCAN_STAMPS)/scan_stitch.sum
	$(call scan_stage,flow/scripts/scan_stitch.tcl,$(SCAN_STITCH_INPUT),$(SCAN_STITCH_DB))

scan-stitch: $(SCAN_STITCH_DB)

# Shift simulation of every chain on the stitched netlist, which fails on
# any chain that does not return its pattern after exactly its length
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	scripts/scan_shift_sim --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(SCAN_OUT)/scan_sim --threads $(SCAN_THREADS)
