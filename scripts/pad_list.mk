# Pad list with board timing margins, for the pad list of doc/interface.rst
# PAD_RUN names the run in the table's heading.
PAD_DB ?= $(FLOW_OUT)/6_final.odb
PAD_OUT ?= build/own/pad_list
PAD_RUN ?=
.PHONY: pad-list

pad-list: $(PAD_DB)
	@mkdir -p $(PAD_OUT)
	$(OPENROAD_ENV) PAD_DB=$(PAD_DB) PAD_OUT=$(PAD_OUT) PAD_RUN=$(PAD_RUN) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) scripts/pad_list.tcl
