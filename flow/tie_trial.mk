# Tie routing trials for design review E5, outside make signoff
# make -f flow/tie_trial.mk TIE_TRIAL=via2|track|jog|oneway|redeal routes the
# global-routed database (made by make, build/flow/5_2_grt.odb) again with
# the trial's keep-outs (flow/scripts/tie_trial.tcl) and writes the
# database, the router markers and the tie cut counts to build/trials/.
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
