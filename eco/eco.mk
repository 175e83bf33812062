# Force-AIS ECO on the frozen chip, included after flow/flow.mk

ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_STAMPS := $(ECO_OUT)/stamps
ECO_LOGS := $(ECO_OUT)/logs
ECO_REPORTS := $(ECO_OUT)/reports
ECO_THREADS ?= $(FLOW_THREADS)
ECO_CONFIG ?= signoff/neap_tsi_eco.toml
ECO_PATCHES := eco/force_ais_rtl.patch eco/force_ais_bench.patch
ECO_START ?= $(FLOW_OUT)/6_final.odb
ECO_CHAINS ?= $(FLOW_OUT)/reports/scan_chains.txt
ECO_RTL := $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv)))
ECO_ORFS_WORK := $(abspath $(ECO_OUT))/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS_WORK)/results/ihp-sg13g2/neap_tsi/base

.PHONY: eco-src eco-synth eco eco-gds eco-bench eco-signoff eco-own-checks

# The GDS pass reads only the frozen flow's rules.
ifeq ($(ECO_GDS_PASS),)

# Content stamps, as in flow/flow.mk, kept in the ECO's own folder
define eco_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Patched copy
ECO_SRC_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/cases/*.hex)) \
  design.json $(ECO_PATCHES) eco/eco.mk

$(ECO_STAMPS)/src.sum: FORCE
	$(call eco_stamp,$(ECO_SRC_INPUTS))

# The copy's design.json keeps every key and points the sources, the bench,
# its case files and the model into the copy. Every run reads its cases
# from the copy, and the force-AIS run is added.
$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	jq --arg src $(ECO_SRC) \
	  '.files |= map($$src + "/" + .) | .bench.files |= map($$src + "/" + .) | .bench.data |= map($$src + "/" + .) | .model = $$src + "/" + .model | .bench.plusargs |= (. + ["+test=force_ais"] | map(. + " +cases=" + $$src + "/tests/cases"))' \
	  design.json > $@.partial
	mv $@.partial $@

eco-src: $(ECO_SRC)/design.json

# Synthesis of the patched RTL, with the frozen synthesis settings
$(ECO_STAMPS)/synth.sum: $(ECO_SRC)/design.json FORCE
	$(call eco_stamp,$(ECO_RTL) $(FLOW_SDC) flow/config.mk flow/views.mk,$(FLOW_SDC))

$(ECO_OUT)/1_synth.v: $(ECO_STAMPS)/synth.sum
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(ECO_ORFS_WORK) NUM_CORES=$(ECO_THREADS) TMPDIR=/tmp \
	  VERILOG_FILES="$(abspath $(ECO_RTL))" SDC_FILE=$(abspath $(FLOW_SDC)) \
	  clean_synth synth
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@

eco-synth: $(ECO_OUT)/1_synth.v

# Physical ECO on the frozen database
$(ECO_STAMPS)/eco.sum: $(ECO_OUT)/1_synth.v $(ECO_START) FORCE
	$(call eco_stamp,$(STAGE_COMMON) $(FLOW_SHIFT_SDC) eco/force_ais.tcl flow/scripts/shift_misses.tcl flow/scripts/extract.tcl \
	  $(ECO_OUT)/1_synth.v $(ECO_START) $(ECO_CHAINS))

$(ECO_OUT)/6_final.odb: $(ECO_STAMPS)/eco.sum
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(OPENROAD_ENV) FLOW_REPORTS=$(abspath $(ECO_REPORTS)) \
	  FLOW_INPUT=$(ECO_START) FLOW_OUTPUT=$@.partial \
	  ECO_OUT=$(ECO_OUT) ECO_CHAINS=$(ECO_CHAINS) ECO_CHAINS_OUT=$(ECO_REPORTS)/scan_chains.txt \
	  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit \
	  -log $(ECO_LOGS)/6_final.log eco/force_ais.tcl
	mv $@.partial $@

eco: $(ECO_OUT)/6_final.odb

# GDS, seal ring and fill by the frozen flow's own rule, run on the ECO's
# folder. The ECO database is taken as made (-o), so the frozen stages are
# never rebuilt there.
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.odb
	rm -f $@
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ECO_GDS_PASS=1 FLOW_OUT=$(ECO_OUT) \
	  -o $(ECO_OUT)/6_final.odb $@

eco-gds: $(ECO_OUT)/6_final.gds

# Bench of the patched copy, and the ECO's sign-off
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-bench

eco-signoff: $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.gds
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(ECO_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/neap_tsi_eco || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# The project's own checks on the ECO: scan shift through the spliced
# chains, four-state reset on the patched RTL, and the egress window
eco-own-checks:
	scripts/scan_shift_sim --netlist $(ECO_OUT)/6_final.v --chains $(ECO_REPORTS)/scan_chains.txt \
	  --work build/own/eco_scan_sim --threads $(ECO_THREADS)
	scripts/xcheck --rtl $(ECO_SRC)/rtl --work build/own/eco_xcheck
	$(OPENROAD_ENV) FLOW_REPORTS=$(abspath $(ECO_REPORTS)) WINDOW_DB=$(ECO_OUT)/6_final.odb \
	  openroad -no_init -no_splash -exit scripts/egress_window.tcl

endif
