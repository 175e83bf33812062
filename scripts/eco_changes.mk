# ECO cell and net table, included after eco/eco.mk

ECO_CHANGES_FROZEN ?= $(FLOW_OUT)/6_final.odb
ECO_CHANGES_DB ?= $(ECO_OUT)/6_final.odb

.PHONY: eco-changes

# No prerequisites, so the databases are read as they stand and never rebuilt
eco-changes:
	FROZEN_DB=$(ECO_CHANGES_FROZEN) ECO_DB=$(ECO_CHANGES_DB) \
	  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit scripts/eco_changes.tcl
