# Tie routing trials for design review E5, outside make signoff
# make -f flow/tie_trial.mk TIE_TRIAL=via2|track|jog|oneway|redeal routes the
# global-routed database (made by make, build/flow/5_2_grt.odb) again with
# the trial's keep-outs (flow/scripts/tie_trial.tcl) and writes the
# database, the router markers and the tie cut counts to build/trials/.
# make -f flow/tie_trial.mk tie-picture TIE_CLUSTER=spare_04 draws one
# cluster's tie wiring from the final DEF, with the cells whose tie a fix
# cannot cut on Metal2 alone outlined in red.
SHELL := /bin/bash
FLOW_OUT ?= build/flow
THREADS ?= 8
TIE_TRIAL ?= track
TIE_OUT ?= build/trials

.PHONY: tie-trial
.DEFAULT_GOAL := tie-trial

tie-trial:
	test -f $(FLOW_OUT)/5_2_grt.odb || { echo "tie-trial: no $(FLOW_OUT)/5_2_grt.odb; run make global_route first"; exit 1; }
	mkdir -p $(TIE_OUT)
	TIE_TRIAL=$(TIE_TRIAL) TIE_INPUT=$(FLOW_OUT)/5_2_grt.odb TIE_OUT=$(TIE_OUT) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/scripts/tie_trial.tcl \
	  > $(TIE_OUT)/tie_$(TIE_TRIAL).log 2>&1
	cat $(TIE_OUT)/tie_$(TIE_TRIAL).txt

# Picture of one cluster's tie wiring on the final DEF (flow/scripts/tie_picture.py)
TIE_CLUSTER ?= spare_04
include flow/views.mk
.PHONY: tie-picture
tie-picture:
	test -f $(FLOW_OUT)/6_final.def || { echo "tie-picture: no $(FLOW_OUT)/6_final.def; run make first"; exit 1; }
	mkdir -p $(TIE_OUT)
	PICTURE_LEFS="$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(SRAM_LEFS) $(PAD_LEFS)" \
	  PICTURE_DEF=$(FLOW_OUT)/6_final.def TIE_CLUSTER=$(TIE_CLUSTER) \
	  TIE_MISSES=$(FLOW_OUT)/reports/6_final_ties.misses PICTURE_FILE=$(TIE_OUT)/ties_$(TIE_CLUSTER).png \
	  $(PYTHON_EXE) flow/scripts/tie_picture.py
