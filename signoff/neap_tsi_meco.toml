include = "signoff/neap_tsi_meco.limits.toml"
design = "build/meco/src/design.json"
patience = 4

[vars]
start_db = "build/flow/6_final.odb"

[files]
synth = "build/meco/1_synth.v"
odb = "build/meco/6_final.odb"
gds = "build/meco/6_final.gds"

# The metal-only change keeps every cell of the frozen chip where it is,
# fill cells too, and the layers listed here, which the command holds
# unchanged, wires, vias and fill. The change itself lands vias on cell
# pins and routes on Metal2 to Metal4, so Metal1 to Metal4 and Via1 to
# Via3 are the masks that change.
[frozen]
start = "$start_db"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the masks above Metal4, which the read-and-clear change leaves alone"

# No cell added, removed, moved or resized against the frozen chip
[[goal]]
figure = "meco_cell_change"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0

# Pad libraries beside the kit's cell libraries
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/neap_tsi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/neap_tsi_shift.sdc"]

# Output pads into the board load
[[timing.macro_pin]]
name = ["u_pad_oclk.u_cell/pad", "g_out_data[*].u_pad.u_cell/pad", "u_pad_out_spe.u_cell/pad", "u_pad_out_c1j1v1.u_cell/pad",
        "u_pad_out_par.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_irq_n.u_cell/pad"]
reason = "the output pads' Liberty sets a 2.1 pF limit on the pad pin, below the board's 8 pF, while their delay tables reach 15 pF"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_store.wr_code", "u_core.u_in_store.rd_code",
        "u_core.u_out_store.wr_code", "u_core.u_out_store.wr_count[6]", "u_core.u_out_store.rd_code"]
reason = "elastic store Gray pointers, each step and the wrap change one bit; bit 6 of the count equals bit 6 of its Gray code and is shared by synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.wr_toggle", "u_core.u_spi.rd_toggle", "u_core.u_regs.spi_rd_ack_toggle"]
reason = "SPI request and response toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_egress.retire_toggle", "u_core.u_egress.retire_seq"]
reason = "retired row: a toggle with its sequence number, which is held from the toggle until the next row retires, about 1,080 line cycles later"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_parity_event.toggle", "u_core.u_format_event.toggle", "u_core.u_underflow_event.toggle", "u_core.u_overflow_event.toggle"]
reason = "alarm events of the line clock as toggles into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ingress.pos_framed", "u_core.u_regs.layout"]
reason = "frame status to the register file, and the line layout, which only changes while the datapath is disabled"

[[crossing]]
scheme = "reset"
from = ["u_core.u_line_reset.stages[1]", "u_core.u_regs.dp_reset_n"]
reason = "datapath reset of the line clock, made from the core-clock soft reset and released through its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_cclk_reset.*", "u_core.u_iclk_reset.*", "u_core.u_line_reset.*"]
reason = "chip reset into the core-clock and line-clock reset synchronizers"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "the SPI hold registers take rst_n directly, since SCLK runs only inside a frame and rst_n rises at least 50 ns before spi_cs_n falls, so the release never meets an SCLK edge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_store.g_entry[*].value", "u_core.u_out_store.g_entry[*].value"]
to = ["u_core.u_in_store.rd_data", "u_core.u_out_store.rd_data"]
reason = "store words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.wr_data", "u_core.u_spi.wr_addr", "u_core.u_spi.rd_addr"]
reason = "SPI request address and data, held from before the request toggle until the next request and taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.spi_rd_data"]
reason = "read response, held from before the response toggle and loaded into the MISO shift register only once the synchronized toggle matches"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["in_data"]
to = ["scan_lockup_head_*"]
reason = "scan-in head latches of the chains that start on the CCLK and SCLK trees: each drives only the scan input of its chain's first register, which scan_en deselects in normal operation, so no line-clock value is taken into another clock; in shift mode every register runs on CCLK, and the scan shift simulation covers the path"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees or edges"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chain wiring, lockup latches and the chain output muxes are added in the physical flow and are tested by the scan shift simulation"
