# Route of the changed nets alone, on a DEF whose other nets are special wiring

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [concat $::env(SRAM_LEFS) $::env(PAD_LEFS)] {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)

# Metal2 and Metal3 carry the new wires. Vias onto the cell pins are kept
# inside the pin shapes, so Metal1 keeps its outline.
set_routing_layers -signal Metal2-Metal3
global_route
detailed_route \
  -via_in_pin_bottom_layer Metal1 \
  -via_in_pin_top_layer Metal1 \
  -output_drc $::env(SCRATCH_DRC) \
  -verbose 1
write_def $::env(SCRATCH_OUT)
