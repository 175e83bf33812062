// Abstract cells for the exclusivity proof

// Latch-based clock gate, modelled by its function
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic latched;

  always_latch begin
    if (!CLK) begin
      latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & latched;

endmodule

// Tie cells of the REVISION register
module sg13g2_tiehi (
  output logic L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule

// Data macro: read data is left free, and the pins are checked every step
module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  (* anyseq *) logic [31:0] free_dout;

  assign A_DOUT = free_dout;

  always_comb begin
    assert (!(A_MEN && A_WEN && A_REN));
    assert (!(A_BIST_MEN && A_BIST_WEN && A_BIST_REN));
  end

endmodule

// Map macro, the same abstraction
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  (* anyseq *) logic [63:0] free_dout;

  assign A_DOUT = free_dout;

  always_comb begin
    assert (!(A_MEN && A_WEN && A_REN));
    assert (!(A_BIST_MEN && A_BIST_WEN && A_BIST_REN));
  end

endmodule
