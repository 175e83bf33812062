// Mutant 18 miter: two cores, one of them with retire_previous never reset
module mutant18_harness (
  input  logic       cclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       line_reset,
  input  logic       core_reset,
  input  logic       retire_toggle,
  input  logic [3:0] retire_seq_line,
  input  logic       iclk,
  input  logic [31:0] in_data,
  input  logic       in_spe,
  input  logic       in_c1j1v1,
  input  logic       in_par,
  input  logic       sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi
);

  // rst_n low until the first clock edge
  logic first_cycle = 1'b1;

  always_ff @(posedge cclk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle)
      assume (!rst_n);
  end

  // one mode for the whole run
  always_comb begin
`ifdef FUNCTIONAL
    assume (!test_mode);
`else
    assume (test_mode);
`endif
  end

`ifdef RESET_EDGE
  // A chip reset lasts at least 40 ns (Neap-TSI specification, section
  // Resets), one period of the 25 MHz test clock. With CCLK running we
  // therefore assume a rising edge while rst_n is low. The toggles match
  // once an edge has been seen.
  logic reset_toggle = 1'b0;
  logic edge_toggle = 1'b1;
  logic short_reset = 1'b0;

  always_ff @(negedge rst_n) begin
    reset_toggle <= !reset_toggle;
  end

  always_ff @(posedge cclk) begin
    if (!rst_n)
      edge_toggle <= reset_toggle;
  end

  always_ff @(posedge rst_n) begin
    short_reset <= edge_toggle != reset_toggle;
  end

  always_comb begin
    assume (!short_reset);
  end
`endif

  // Both cores see the same pins. mutant18.sby cuts the egress toggle and
  // sequence number and the CTRL reset bits of both cores to the inputs of
  // the same names, and removes the reset of u_mutant.retire_previous.
  tsi_core u_reference (
    .iclk            (iclk),
    .in_data         (in_data),
    .in_spe          (in_spe),
    .in_c1j1v1       (in_c1j1v1),
    .in_par          (in_par),
    .oclk            (),
    .out_data        (),
    .out_spe         (),
    .out_c1j1v1      (),
    .out_par         (),
    .sclk            (sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (),
    .spi_miso_enable (),
    .irq_n_enable    (),
    .rst_n           (rst_n),
    .cclk            (cclk),
    .test_mode       (test_mode),
    .scan_en         (scan_en)
  );

  tsi_core u_mutant (
    .iclk            (iclk),
    .in_data         (in_data),
    .in_spe          (in_spe),
    .in_c1j1v1       (in_c1j1v1),
    .in_par          (in_par),
    .oclk            (),
    .out_data        (),
    .out_spe         (),
    .out_c1j1v1      (),
    .out_par         (),
    .sclk            (sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (),
    .spi_miso_enable (),
    .irq_n_enable    (),
    .rst_n           (rst_n),
    .cclk            (cclk),
    .test_mode       (test_mode),
    .scan_en         (scan_en)
  );

  // retire hand-off to the read scheduler
  always_comb begin
    assert (u_reference.retire_valid == u_mutant.retire_valid);
    assert (u_reference.retire_seq == u_mutant.retire_seq);
  end

endmodule

// Clock mux cell of the clock roots, by its function
module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule
