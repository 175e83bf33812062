# Metal-only ECO on the frozen chip (MAP_ERRORS read-and-clear), included
# after flow/flow.mk and eco/eco.mk

MECO_OUT := build/meco
MECO_SRC := $(MECO_OUT)/src
MECO_STAMPS := $(MECO_OUT)/stamps
MECO_LOGS := $(MECO_OUT)/logs
MECO_REPORTS := $(MECO_OUT)/reports
MECO_THREADS ?= $(FLOW_THREADS)
MECO_CONFIG ?= signoff/neap_tsi_meco.toml
MECO_PATCHES := eco/meco/read_clear_rtl.patch eco/meco/read_clear_bench.patch
MECO_START ?= $(FLOW_OUT)/6_final.odb
MECO_RTL := $(addprefix $(MECO_SRC)/,$(sort $(wildcard rtl/*.sv)))
MECO_ORFS_WORK := $(abspath $(MECO_OUT))/orfs
MECO_ORFS_RESULTS := $(MECO_ORFS_WORK)/results/ihp-sg13g2/neap_tsi/base

# The force-AIS GDS pass reads only the frozen flow's rules.
ifeq ($(ECO_GDS_PASS),)

.PHONY: meco-src meco-synth meco meco-gds meco-bench meco-signoff meco-own-checks

# Patched copy of the frozen sources, apart from the force-AIS one
MECO_SRC_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/cases/*.hex)) \
  design.json $(MECO_PATCHES) eco/meco/meco.mk

$(MECO_STAMPS)/src.sum: FORCE
	$(call eco_stamp,$(MECO_SRC_INPUTS))

$(MECO_SRC)/design.json: $(MECO_STAMPS)/src.sum
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r rtl tb model tests $(MECO_SRC)/
	for patch in $(MECO_PATCHES); do \
	  patch -p1 -s -d $(MECO_SRC) < $$patch || exit 1; \
	done
	jq --arg src $(MECO_SRC) \
	  '.files |= map($$src + "/" + .) | .bench.files |= map($$src + "/" + .) | .bench.data |= map($$src + "/" + .) | .model = $$src + "/" + .model | .bench.plusargs |= (. + ["+test=read_clear"] | map(. + " +cases=" + $$src + "/tests/cases"))' \
	  design.json > $@.partial
	mv $@.partial $@

meco-src: $(MECO_SRC)/design.json

# Synthesis of the patched RTL, the reference of the equivalence check
$(MECO_STAMPS)/synth.sum: $(MECO_SRC)/design.json FORCE
	$(call eco_stamp,$(MECO_RTL) $(FLOW_SDC) flow/config.mk flow/views.mk,$(FLOW_SDC))

$(MECO_OUT)/1_synth.v: $(MECO_STAMPS)/synth.sum
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(MECO_ORFS_WORK) NUM_CORES=$(MECO_THREADS) TMPDIR=/tmp \
	  VERILOG_FILES="$(abspath $(MECO_RTL))" SDC_FILE=$(abspath $(FLOW_SDC)) \
	  clean_synth synth
	cp $(MECO_ORFS_RESULTS)/1_2_yosys.v $@

meco-synth: $(MECO_OUT)/1_synth.v

# Metal-only change on the frozen database, with spare cells and wires only
$(MECO_STAMPS)/meco.sum: $(MECO_START) FORCE
	$(call eco_stamp,$(STAGE_COMMON) $(FLOW_SHIFT_SDC) eco/meco/read_clear.tcl eco/meco/route_changed.tcl \
	  eco/meco/timing.tcl eco/meco/def_wires.py flow/scripts/extract.tcl flow/scripts/scale_spef.py $(MECO_START))

$(MECO_OUT)/6_final.odb: $(MECO_STAMPS)/meco.sum
	@mkdir -p $(MECO_LOGS) $(MECO_REPORTS)
	$(OPENROAD_ENV) FLOW_REPORTS=$(abspath $(MECO_REPORTS)) \
	  FLOW_INPUT=$(MECO_START) FLOW_OUTPUT=$@.partial ECO_OUT=$(MECO_OUT) ECO_THREADS=$(MECO_THREADS) \
	  openroad -no_init -no_splash -threads $(MECO_THREADS) -exit \
	  -log $(MECO_LOGS)/6_final.log eco/meco/read_clear.tcl
	mv $@.partial $@

meco: $(MECO_OUT)/6_final.odb

# GDS
# The masks that the change may touch. Metal1 is among them because every
# new connection lands a Via1 on a cell pin, and a via cell carries its
# Metal1 enclosure.
MECO_LAYERS ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
MECO_GDS_WORK := $(MECO_OUT)/gds
MECO_FROZEN_GDS := $(FLOW_OUT)/6_final.gds
MECO_GDS_SCRIPTS := eco/meco/gds.py eco/meco/check.py eco/meco/masks.py flow/scripts/fill.py

$(MECO_STAMPS)/gds.sum: $(MECO_OUT)/6_final.odb $(MECO_FROZEN_GDS) FORCE
	$(call eco_stamp,$(MECO_GDS_SCRIPTS) $(MECO_OUT)/6_final.odb $(MECO_FROZEN_GDS),$(MECO_LAYERS))

# The change's 6_final.def is streamed as the frozen rule streams its own,
# from its own folder and with the frozen seal ring. gds.py then takes
# every other layer from the frozen GDS and refills only the listed metals,
# and check.py holds the result to both inputs before it replaces the
# target.
$(MECO_OUT)/6_final.gds: $(MECO_STAMPS)/gds.sum
	@mkdir -p $(MECO_GDS_WORK) $(MECO_LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(IHP_PLATFORM)/sg13g2.lyt \
	  --output $(MECO_GDS_WORK)/klayout.lyt --reference-dir $(MECO_OUT) --map-files $(IHP_PLATFORM)/sg13g2.map \
	  --lef-files $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(SRAM_LEFS) $(PAD_LEFS)
	cd $(MECO_OUT) && GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=neap_tsi \
	  -rd in_def=6_final.def -rd in_files="$(GDS_INPUTS)" -rd seal_file=$(abspath $(GDS_WORK))/sealring.gds \
	  -rd out_file=gds/6_final_unfilled.gds -rd tech_file=gds/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(abspath $(MECO_LOGS))/6_gds_stream.log 2>&1
	python3 eco/meco/gds.py --frozen $(MECO_FROZEN_GDS) --stream $(MECO_GDS_WORK)/6_final_unfilled.gds \
	  --layers "$(MECO_LAYERS)" --work $(MECO_GDS_WORK) --output $(MECO_GDS_WORK)/6_final_merged.gds \
	  > $(MECO_LOGS)/6_gds_merge.log 2>&1
	python3 eco/meco/check.py --frozen $(MECO_FROZEN_GDS) --stream $(MECO_GDS_WORK)/6_final_unfilled.gds \
	  --result $(MECO_GDS_WORK)/6_final_merged.gds --layers "$(MECO_LAYERS)" --threads $(MECO_THREADS) \
	  > $(MECO_LOGS)/6_gds_check.log 2>&1 || { grep -E 'DIFFERS|meco check' $(MECO_LOGS)/6_gds_check.log; exit 1; }
	mv $(MECO_GDS_WORK)/6_final_merged.gds $@

meco-gds: $(MECO_OUT)/6_final.gds

# Bench of the patched copy
meco-bench: $(MECO_SRC)/design.json
	signoff run $(MECO_CONFIG) --only lock,design,bench --out build/signoff/meco-bench

# Sign-off of the level, then the project's own checks: scan shift on the
# unchanged chains, four-state reset on the patched RTL, the egress window.
# The change itself reads neither the patched copy nor its synthesis, but
# the sign-off reads both.
meco-signoff: $(MECO_OUT)/6_final.odb $(MECO_OUT)/6_final.gds $(MECO_OUT)/1_synth.v
	@status=0; \
	signoff run $(MECO_CONFIG) -j $(MECO_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/neap_tsi_meco || status=1; \
	$(MAKE) --no-print-directory meco-own-checks || status=1; \
	exit $$status

meco-own-checks:
	scripts/scan_shift_sim --netlist $(MECO_OUT)/6_final.v --chains $(FLOW_OUT)/reports/scan_chains.txt \
	  --work build/own/meco_scan_sim --threads $(MECO_THREADS)
	scripts/xcheck --rtl $(MECO_SRC)/rtl --work build/own/meco_xcheck
	@mkdir -p $(MECO_REPORTS)
	$(OPENROAD_ENV) FLOW_REPORTS=$(abspath $(MECO_REPORTS)) WINDOW_DB=$(MECO_OUT)/6_final.odb \
	  openroad -no_init -no_splash -exit scripts/egress_window.tcl

endif
