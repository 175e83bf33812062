# Physical flow of neap_tsi: ORFS synthesis, then the project's own OpenROAD stages

# The including Makefile keeps its own default goal.
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)

FLOW_OUT ?= build/flow
FLOW_THREADS ?= 4
FLOW_SDC ?= constraints/neap_tsi_func.sdc
FLOW_SHIFT_SDC ?= constraints/neap_tsi_shift.sdc
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
include flow/views.mk

ORFS_WORK := $(abspath $(FLOW_OUT))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/neap_tsi/base
FLOW_STAMPS := $(FLOW_OUT)/stamps
FLOW_LOGS := $(FLOW_OUT)/logs

# Each stage depends on a stamp that holds the checksums of its inputs. The
# stamp is rewritten only when a checksum changes, so a fresh checkout with
# new file dates rebuilds nothing.
define content_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan macros pdn global_place spares place picture final-picture congestion-map FORCE

# Synthesis
SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_SDC) flow/config.mk flow/views.mk

$(FLOW_STAMPS)/synth.sum: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(FLOW_SDC))

$(FLOW_OUT)/1_synth.v: $(FLOW_STAMPS)/synth.sum
	@test -f $(FLOW_SDC) || { echo "missing $(FLOW_SDC)"; exit 1; }
	@test -n "$(FLOW_RTL)" || { echo "no RTL in rtl/"; exit 1; }
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp \
	  VERILOG_FILES="$(abspath $(FLOW_RTL))" SDC_FILE=$(abspath $(FLOW_SDC)) \
	  clean_synth synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(FLOW_OUT)/1_synth.v

# OpenROAD stages
OPENROAD_ENV = FLOW_SDC=$(abspath $(FLOW_SDC)) SHIFT_SDC=$(abspath $(FLOW_SHIFT_SDC)) IHP_PLATFORM=$(IHP_PLATFORM) \
  TECH_LEF=$(TECH_LEF_FILE) CELL_LEF=$(CELL_LEF_FILE) \
  SRAM_LEFS="$(SRAM_LEFS)" PAD_LEFS="$(PAD_LEFS)" \
  SLOW_LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(PAD_SLOW_LIBS)" \
  FAST_LIBS="$(CELL_FAST_LIB) $(SRAM_FAST_LIBS) $(PAD_FAST_LIBS)" \
  FLOW_NETLIST=$(FLOW_OUT)/1_synth.v FLOW_REPORTS=$(FLOW_OUT)/reports

# $(1) script, $(2) input database, $(3) output database
define openroad_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_OUT)/reports
	$(OPENROAD_ENV) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3).partial \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	  -log $(FLOW_LOGS)/$(basename $(notdir $(3))).log $(1)
	mv $(3).partial $(3)
endef

STAGE_COMMON = flow/scripts/setup.tcl flow/views.mk $(FLOW_SDC)

$(FLOW_STAMPS)/floorplan.sum: $(FLOW_OUT)/1_synth.v FORCE
	$(call content_stamp,$(STAGE_COMMON) flow/scripts/floorplan.tcl $(FLOW_OUT)/1_synth.v)

$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum
	$(call openroad_stage,flow/scripts/floorplan.tcl,,$@)

floorplan: $(FLOW_OUT)/2_1_floorplan.odb

$(FLOW_STAMPS)/macros.sum: $(FLOW_OUT)/2_1_floorplan.odb FORCE
	$(call content_stamp,$(STAGE_COMMON) flow/scripts/macros.tcl $(FLOW_OUT)/2_1_floorplan.odb)

$(FLOW_OUT)/2_2_macros.odb: $(FLOW_STAMPS)/macros.sum
	$(call openroad_stage,flow/scripts/macros.tcl,$(FLOW_OUT)/2_1_floorplan.odb,$@)

macros: $(FLOW_OUT)/2_2_macros.odb

# Scan hooks
# Flop replacement runs between the macros and the power grid, because
# scan_replace fails on this kit once the grid is built, and the chains are
# stitched between global and detailed placement. When flow/scan.mk is
# present it is included at the end and makes 2_3_scan.odb and
# 4_2_scan_stitch.odb, and the stages read those instead. FLOW_SCAN= on the
# command line runs the stages without scan.
FLOW_SCAN ?= $(wildcard flow/scan.mk)
PDN_INPUT := $(if $(FLOW_SCAN),$(FLOW_OUT)/2_3_scan.odb,$(FLOW_OUT)/2_2_macros.odb)
DETAIL_INPUT := $(if $(FLOW_SCAN),$(FLOW_OUT)/4_2_scan_stitch.odb,$(FLOW_OUT)/4_1_spares.odb)

$(FLOW_STAMPS)/pdn.sum: $(PDN_INPUT) FORCE
	$(call content_stamp,$(STAGE_COMMON) flow/scripts/pdn.tcl $(PDN_INPUT))

$(FLOW_OUT)/3_pdn.odb: $(FLOW_STAMPS)/pdn.sum
	$(call openroad_stage,flow/scripts/pdn.tcl,$(PDN_INPUT),$@)

pdn: $(FLOW_OUT)/3_pdn.odb

$(FLOW_STAMPS)/global_place.sum: $(FLOW_OUT)/3_pdn.odb FORCE
	$(call content_stamp,$(STAGE_COMMON) flow/scripts/global_place.tcl $(FLOW_OUT)/3_pdn.odb)

$(FLOW_OUT)/4_1_global_place.odb: $(FLOW_STAMPS)/global_place.sum
	$(call openroad_stage,flow/scripts/global_place.tcl,$(FLOW_OUT)/3_pdn.odb,$@)

# Spare clusters go in after global placement and ahead of the stitch, so
# their flops join the chains.
$(FLOW_STAMPS)/spares.sum: $(FLOW_OUT)/4_1_global_place.odb FORCE
	$(call content_stamp,$(STAGE_COMMON) flow/scripts/scan_clocks.tcl flow/scripts/spares.tcl $(FLOW_OUT)/4_1_global_place.odb)

$(FLOW_OUT)/4_1_spares.odb: $(FLOW_STAMPS)/spares.sum
	$(call openroad_stage,flow/scripts/spares.tcl,$(FLOW_OUT)/4_1_global_place.odb,$@)

spares: $(FLOW_OUT)/4_1_spares.odb

$(FLOW_STAMPS)/place.sum: $(DETAIL_INPUT) FORCE
	$(call content_stamp,$(STAGE_COMMON) flow/scripts/place.tcl $(DETAIL_INPUT))

$(FLOW_OUT)/4_place.odb: $(FLOW_STAMPS)/place.sum
	$(call openroad_stage,flow/scripts/place.tcl,$(DETAIL_INPUT),$@)

global_place: $(FLOW_OUT)/4_1_global_place.odb

place: $(FLOW_OUT)/4_place.odb

# Back end: clock trees, global and detailed routing, finishing
.PHONY: cts global_route route post_route finish gds

$(FLOW_STAMPS)/cts.sum: $(FLOW_OUT)/4_place.odb FORCE
	$(call content_stamp,$(STAGE_COMMON) flow/scripts/cts.tcl $(FLOW_OUT)/4_place.odb)

$(FLOW_OUT)/5_1_cts.odb: $(FLOW_STAMPS)/cts.sum
	$(call openroad_stage,flow/scripts/cts.tcl,$(FLOW_OUT)/4_place.odb,$@)

# Shift-mode hold repair reads the shift SDC in a session of its own.
$(FLOW_STAMPS)/shift_hold.sum: $(FLOW_OUT)/5_1_cts.odb FORCE
	$(call content_stamp,$(STAGE_COMMON) $(FLOW_SHIFT_SDC) flow/scripts/shift_hold.tcl $(FLOW_OUT)/5_1_cts.odb)

$(FLOW_OUT)/5_1_shift_hold.odb: $(FLOW_STAMPS)/shift_hold.sum
	$(call openroad_stage,flow/scripts/shift_hold.tcl,$(FLOW_OUT)/5_1_cts.odb,$@)

cts: $(FLOW_OUT)/5_1_shift_hold.odb

$(FLOW_STAMPS)/grt.sum: $(FLOW_OUT)/5_1_shift_hold.odb FORCE
	$(call content_stamp,$(STAGE_COMMON) flow/scripts/grt.tcl $(FLOW_OUT)/5_1_shift_hold.odb)

$(FLOW_OUT)/5_2_grt.odb: $(FLOW_STAMPS)/grt.sum
	$(call openroad_stage,flow/scripts/grt.tcl,$(FLOW_OUT)/5_1_shift_hold.odb,$@)

global_route: $(FLOW_OUT)/5_2_grt.odb

$(FLOW_STAMPS)/route.sum: $(FLOW_OUT)/5_2_grt.odb FORCE
	$(call content_stamp,$(STAGE_COMMON) flow/scripts/route.tcl flow/scripts/tie_cut.tcl flow/scripts/tie_keepouts.tcl $(FLOW_OUT)/5_2_grt.odb)

$(FLOW_OUT)/5_3_route.odb: $(FLOW_STAMPS)/route.sum
	$(call openroad_stage,flow/scripts/route.tcl,$(FLOW_OUT)/5_2_grt.odb,$@)

route: $(FLOW_OUT)/5_3_route.odb

$(FLOW_STAMPS)/post_route.sum: $(FLOW_OUT)/5_3_route.odb FORCE
	$(call content_stamp,$(STAGE_COMMON) flow/scripts/post_route.tcl flow/scripts/extract.tcl flow/scripts/electrical.tcl flow/scripts/scale_spef.py flow/scripts/clock_balance.tcl flow/scripts/egress_setup.tcl flow/scripts/shift_misses.tcl flow/scripts/tie_cut.tcl flow/scripts/tie_keepouts.tcl $(FLOW_SHIFT_SDC) $(FLOW_OUT)/5_3_route.odb)

$(FLOW_OUT)/5_4_post_route.odb: $(FLOW_STAMPS)/post_route.sum
	$(call openroad_stage,flow/scripts/post_route.tcl,$(FLOW_OUT)/5_3_route.odb,$@)

post_route: $(FLOW_OUT)/5_4_post_route.odb

# The finishing stage also writes 6_final.def and 6_final.v beside its database.
$(FLOW_STAMPS)/finish.sum: $(FLOW_OUT)/5_4_post_route.odb FORCE
	$(call content_stamp,$(STAGE_COMMON) flow/scripts/finish.tcl flow/scripts/tie_cut.tcl $(FLOW_OUT)/5_4_post_route.odb)

$(FLOW_OUT)/6_final.odb: $(FLOW_STAMPS)/finish.sum
	$(call openroad_stage,flow/scripts/finish.tcl,$(FLOW_OUT)/5_4_post_route.odb,$@)

finish: $(FLOW_OUT)/6_final.odb

# GDS
# The routed DEF is streamed from its own folder, because the platform's
# layer table names its LEFs relative to the DEF and vias are lost otherwise.
# The kit's seal ring and metal fill are then added in the top cell. The
# seal ring script takes the die height as its width, since its cell is
# drawn on its side. The kit's Activ and GatPoly fill had not ended after 27
# minutes on this die, so flow/scripts/fill.py adds those, and metal where
# the kit's fill leaves a window under its minimum density.
GDS_WORK := $(FLOW_OUT)/gds
GDS_INPUTS := $(IHP_PLATFORM)/gds/sg13g2_stdcell.gds $(IHP_PLATFORM)/gds/sg13g2_io.gds \
  $(IHP_PLATFORM)/gds/bondpad_70x70.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
# The SRAM views carry empty placeholder cells of the bit kit.
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
DIE_SIZE = $(shell awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $(FLOW_OUT)/6_final.def)

$(FLOW_STAMPS)/gds.sum: $(FLOW_OUT)/6_final.odb FORCE
	$(call content_stamp,flow/scripts/fill.py $(FLOW_OUT)/6_final.odb)

$(FLOW_OUT)/6_final.gds: $(FLOW_STAMPS)/gds.sum
	@mkdir -p $(GDS_WORK) $(FLOW_LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(IHP_PLATFORM)/sg13g2.lyt \
	  --output $(GDS_WORK)/klayout.lyt --reference-dir $(FLOW_OUT) --map-files $(IHP_PLATFORM)/sg13g2.map \
	  --lef-files $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(SRAM_LEFS) $(PAD_LEFS)
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(word 2,$(DIE_SIZE)) -rd height=$(word 1,$(DIE_SIZE)) -rd output=$(abspath $(GDS_WORK))/sealring.gds \
	  > $(FLOW_LOGS)/6_gds_seal.log 2>&1
	cd $(FLOW_OUT) && GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=neap_tsi \
	  -rd in_def=6_final.def -rd in_files="$(GDS_INPUTS)" -rd seal_file=gds/sealring.gds \
	  -rd out_file=gds/6_final_unfilled.gds -rd tech_file=gds/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(abspath $(FLOW_LOGS))/6_gds_stream.log 2>&1
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$(abspath $(GDS_WORK))/6_final_metal_fill.gds -rd no_activ $(GDS_WORK)/6_final_unfilled.gds \
	  > $(FLOW_LOGS)/6_gds_fill.log 2>&1
	$(KIT_ENV) klayout -n sg13g2 -zz -r flow/scripts/fill.py \
	  -rd input=$(GDS_WORK)/6_final_metal_fill.gds -rd output=$(GDS_WORK)/6_final_filled.gds \
	  > $(FLOW_LOGS)/6_gds_own_fill.log 2>&1
	mv $(GDS_WORK)/6_final_filled.gds $@

gds: $(FLOW_OUT)/6_final.gds

# Clock arrival and egress window tables, for any stage from the tree on
REPORT_DB ?= $(FLOW_OUT)/5_1_cts.odb
.PHONY: clock-report egress-window

clock-report: $(REPORT_DB)
	@mkdir -p $(FLOW_OUT)/reports
	$(OPENROAD_ENV) CLOCK_DB=$(REPORT_DB) openroad -no_init -no_splash -exit scripts/clock_report.tcl

egress-window: $(REPORT_DB)
	@mkdir -p $(FLOW_OUT)/reports
	$(OPENROAD_ENV) WINDOW_DB=$(REPORT_DB) openroad -no_init -no_splash -exit scripts/egress_window.tcl

# Picture of the placed chip, written to runs/ with FLOW_PICTURE=runs/NAME.png
FLOW_PICTURE ?= $(FLOW_OUT)/4_place.png
FLOW_PICTURE_HEIGHT ?= 1200

$(FLOW_OUT)/4_place.def: $(FLOW_OUT)/4_place.odb
	echo "read_db $<; write_def $@" | openroad -no_init -no_splash -exit

picture: $(FLOW_OUT)/4_place.def
	PICTURE_LEFS="$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(SRAM_LEFS) $(PAD_LEFS)" \
	  PICTURE_DEF=$< PICTURE_FILE=$(FLOW_PICTURE) PICTURE_HEIGHT=$(FLOW_PICTURE_HEIGHT) \
	  klayout -zz -r flow/scripts/picture.py

# Picture of the final routed chip
FINAL_PICTURE ?= $(FLOW_OUT)/6_final.png

final-picture: $(FLOW_OUT)/6_final.odb
	PICTURE_LEFS="$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(SRAM_LEFS) $(PAD_LEFS)" \
	  PICTURE_DEF=$(FLOW_OUT)/6_final.def PICTURE_FILE=$(FINAL_PICTURE) PICTURE_HEIGHT=$(FLOW_PICTURE_HEIGHT) \
	  klayout -zz -r flow/scripts/picture.py

# Routing demand per global-route cell, as a table and a picture
CONGESTION_PICTURE ?= $(FLOW_OUT)/reports/5_2_grt_demand.png

congestion-map: $(FLOW_OUT)/5_2_grt.odb
	CONGESTION_DB=$< CONGESTION_CSV=$(FLOW_OUT)/reports/5_2_grt_demand.csv \
	  openroad -no_init -no_splash -exit flow/scripts/congestion.tcl
	CONGESTION_CSV=$(FLOW_OUT)/reports/5_2_grt_demand.csv CONGESTION_PNG=$(CONGESTION_PICTURE) \
	  klayout -zz -r flow/scripts/congestion_map.py

ifneq ($(FLOW_SCAN),)
include $(FLOW_SCAN)
endif

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
