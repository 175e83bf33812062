# Power by group on the sustained workload, at the corner of the sign-off power figure
# POWER_DB names the final database. Its SPEF and netlist sit beside it.
POWER_DB ?= $(FLOW_OUT)/6_final.odb
POWER_SPEF ?= $(POWER_DB:.odb=.spef)
POWER_NETLIST ?= $(POWER_DB:.odb=.v)
POWER_OUT ?= build/power
POWER_SIM := $(POWER_OUT)/sim
POWER_SAIF := $(POWER_OUT)/workload.saif
POWER_CORNER := typ_1p20V_25C
POWER_LIBS = $(CELL_TYP_LIB) $(SRAM_TYP_LIBS) $(PAD_TYP_LIBS)
POWER_BENCH := tb/tsi_tb_pkg.sv tb/tsi_tb.sv
POWER_MODELS := $(foreach macro,$(SRAM_MACROS),tb/models/$(macro).sv)

.PHONY: power-activity power-report

# Clock gate model
# Yosys takes no model from the kit's Liberty for the integrated clock gate.
define POWER_CLOCK_GATE
`timescale 1ns/1ps
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(*) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
endef

# Bench wrapper that dumps the chip's activity
define POWER_WRAPPER
`timescale 1ns/1ps
module power_top;
  tsi_tb bench ();
  string saif;
  initial begin
    void'($$value$$plusargs("saif=%s", saif));
    $$dumpfile(saif);
    $$dumpvars(0, bench.dut);
  end
endmodule
endef

# The package would be a second top scope in the SAIF, which OpenSTA rejects.
define POWER_TRACE_CONFIG
`verilator_config
tracing_off -file "*/tsi_tb_pkg.sv"
endef
export POWER_CLOCK_GATE POWER_WRAPPER POWER_TRACE_CONFIG

# Workload activity of the final netlist
# Verilator 5.046 stops with an internal error in V3Localize when this bench
# is built with tracing, and -fno-gate avoids it. Underscore names are
# traced too, since most synthesized cells and nets begin with one.
$(POWER_SAIF): $(POWER_NETLIST) $(POWER_BENCH) $(POWER_MODELS) $(wildcard tests/cases/workload_*.hex) scripts/power_report.mk
	@mkdir -p $(POWER_SIM)
	@printf '%s\n' "$$POWER_CLOCK_GATE" > $(POWER_SIM)/clock_gate.v
	@printf '%s\n' "$$POWER_WRAPPER" > $(POWER_SIM)/power_top.sv
	@printf '%s\n' "$$POWER_TRACE_CONFIG" > $(POWER_SIM)/trace.vlt
	yosys -q -l $(POWER_SIM)/cells.log -p "read_liberty -ignore_miss_func $(CELL_TYP_LIB); \
	  read_liberty -ignore_miss_func $(PAD_TYP_LIBS); write_verilog -noattr $(POWER_SIM)/cells.v"
	verilator --binary --trace-saif --trace-underscore --timing --timescale 1ns/1ps -fno-gate \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module power_top -j $(FLOW_THREADS) \
	  --Mdir $(POWER_SIM)/obj -o bench -Itb $(POWER_SIM)/trace.vlt \
	  $(POWER_SIM)/cells.v $(POWER_SIM)/clock_gate.v $(POWER_MODELS) $(POWER_NETLIST) \
	  $(POWER_BENCH) $(POWER_SIM)/power_top.sv > $(POWER_SIM)/build.log 2>&1 \
	  || { tail -20 $(POWER_SIM)/build.log; exit 1; }
	$(POWER_SIM)/obj/bench +test=workload +saif=$(POWER_SAIF).partial > $(POWER_SIM)/workload.log 2>&1 || true
	@tail -3 $(POWER_SIM)/workload.log
	@grep -q '^BENCH PASS' $(POWER_SIM)/workload.log || { echo "the workload failed on $(POWER_NETLIST), see $(POWER_SIM)/workload.log"; exit 1; }
	mv $(POWER_SAIF).partial $@

power-activity: $(POWER_SAIF)

power-report: $(POWER_SAIF)
	@test -f $(POWER_DB) -a -f $(POWER_SPEF) || { echo "missing $(POWER_DB) or $(POWER_SPEF)"; exit 1; }
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(POWER_SAIF) POWER_SCOPE=power_top/bench/dut \
	  POWER_CORNER=$(POWER_CORNER) POWER_LIBS="$(POWER_LIBS)" POWER_OUT=$(POWER_OUT) FLOW_SDC=$(abspath $(FLOW_SDC)) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(POWER_OUT)/power_report.log scripts/power_report.tcl
