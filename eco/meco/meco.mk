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

# Bench of the patched copy
meco-bench: $(MECO_SRC)/design.json
	signoff run $(MECO_CONFIG) --only lock,design,bench --out build/signoff/meco-bench
