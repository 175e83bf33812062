// Mutant 16 miter: copy 1's capture gate with its test enable inverted
module mutant16_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        soft_reset,
  input  logic        scan_en,
  input  logic        run,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [37:0] in_word,
  input  logic        retire_valid,
  input  logic [3:0]  retire_seq,
  input  logic [6:0]  store_free,
  input  logic [63:0] map_word0,
  input  logic [63:0] map_word1,
  input  logic        map_sel,
  input  logic [23:0] other_lanes,
  input  logic [31:0] bank0_data,
  input  logic [31:0] bank1_data,
  input  logic        bist_en,
  input  logic        bist_men_bank0,
  input  logic        bist_men_bank1,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear
);

  logic        in_pop;
  logic        wr_valid;
  logic        wr_bank;
  logic [9:0]  wr_addr;
  logic [31:0] wr_data;
  logic [1:0]  bank_complete;
  logic [7:0]  bank_seq;
  logic [1:0]  bank_mf_first;
  logic        map_valid;
  logic [9:0]  map_addr;
  logic        map_row_start;
  logic        map_mf_first;
  logic        copy_valid;
  logic        copy_bank;
  logic [39:0] copy_addr;
  logic [7:0]  copy_byte;
  logic        lane_valid;
  logic        lane_row_start;
  logic [3:0]  lane_seq;
  logic [3:0]  lane_idle;
  logic        map_error;
  logic        collision;
  logic [7:0]  reference_byte;
  logic [7:0]  mutant_byte;
  logic [1:0]  reference_fail;
  logic [1:0]  mutant_fail;
  logic        reference_valid;
  logic        mutant_valid;
  logic [36:0] reference_word;
  logic [36:0] mutant_word;

  // rst_n low until the first clock edge
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle)
      assume (!rst_n);
  end

  // core resets
  logic cclk_rst_n;
  logic dp_reset_n;
  logic core_rst_n;

  tsi_reset_sync u_cclk_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (cclk_rst_n)
  );

  always_ff @(posedge clk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      dp_reset_n <= 1'b0;
    end else begin
      dp_reset_n <= !soft_reset;
    end
  end

  assign core_rst_n = test_mode ? rst_n : (cclk_rst_n & dp_reset_n);

  // self-test and traffic apart
  // The register file refuses START while ENABLE is 1 and ENABLE while a
  // test runs, and each change takes an SPI frame of over 200 core cycles.
  // Sixteen quiet cycles are assumed here.
  logic [3:0] enable_quiet;
  logic [3:0] bist_quiet;

  always_ff @(posedge clk) begin
    enable_quiet <= enable ? 4'd0 : (enable_quiet == 4'd15 ? 4'd15 : enable_quiet + 4'd1);
    bist_quiet <= bist_en ? 4'd0 : (bist_quiet == 4'd15 ? 4'd15 : bist_quiet + 4'd1);
    if (first_cycle) begin
      enable_quiet <= 4'd0;
      bist_quiet <= 4'd0;
    end
  end

  always_comb begin
    if (bist_en)
      assume (!enable && enable_quiet == 4'd15);
    if (enable)
      assume (!bist_en && bist_quiet == 4'd15);
  end

  // datapath around the copy
  tsi_write_dist u_write_dist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .enable        (enable),
    .in_valid      (in_valid),
    .in_word       (in_word),
    .in_pop        (in_pop),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .bank_complete (bank_complete),
    .bank_seq      (bank_seq),
    .bank_mf_first (bank_mf_first)
  );

  tsi_read_sched u_read_sched (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .run            (run),
    .enable         (enable),
    .bank_complete  (bank_complete),
    .bank_seq       (bank_seq),
    .bank_mf_first  (bank_mf_first),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .retire_valid   (retire_valid),
    .retire_seq     (retire_seq),
    .store_free     (store_free),
    .map_valid      (map_valid),
    .map_addr       (map_addr),
    .map_row_start  (map_row_start),
    .map_mf_first   (map_mf_first),
    .map_word0      (map_word0),
    .map_word1      (map_word1),
    .map_sel        (map_sel),
    .copy_valid     (copy_valid),
    .copy_bank      (copy_bank),
    .copy_addr      (copy_addr),
    .copy_byte      (copy_byte),
    .lane_valid     (lane_valid),
    .lane_row_start (lane_row_start),
    .lane_seq       (lane_seq),
    .lane_idle      (lane_idle),
    .map_error      (map_error),
    .collision      (collision)
  );

  // Both copies see the same pins, and mutant16.sby drives the read data of
  // both copies' macros from bank0_data and bank1_data. It also inverts the
  // test enable of u_mutant.u_capture_gate.
  tsi_copy u_reference (
    .clk          (clk),
    .rst_n        (cclk_rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_valid     (copy_valid),
    .rd_bank      (copy_bank),
    .rd_addr      (copy_addr[19:10]),
    .rd_byte      (copy_byte[3:2]),
    .lane_byte    (reference_byte),
    .bist_en      (bist_en),
    .bist_men0    (bist_men_bank0),
    .bist_men1    (bist_men_bank1),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (reference_fail)
  );

  tsi_copy u_mutant (
    .clk          (clk),
    .rst_n        (cclk_rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_valid     (copy_valid),
    .rd_bank      (copy_bank),
    .rd_addr      (copy_addr[19:10]),
    .rd_byte      (copy_byte[3:2]),
    .lane_byte    (mutant_byte),
    .bist_en      (bist_en),
    .bist_men0    (bist_men_bank0),
    .bist_men1    (bist_men_bank1),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (mutant_fail)
  );

  tsi_lane_merge u_reference_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_bytes     ({other_lanes[23:16], reference_byte, other_lanes[15:0]}),
    .lane_valid     (lane_valid),
    .lane_row_start (lane_row_start),
    .lane_seq       (lane_seq),
    .lane_idle      (lane_idle),
    .out_valid      (reference_valid),
    .out_word       (reference_word)
  );

  tsi_lane_merge u_mutant_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_bytes     ({other_lanes[23:16], mutant_byte, other_lanes[15:0]}),
    .lane_valid     (lane_valid),
    .lane_row_start (lane_row_start),
    .lane_seq       (lane_seq),
    .lane_idle      (lane_idle),
    .out_valid      (mutant_valid),
    .out_word       (mutant_word)
  );

`ifdef EVERY_CYCLE
  // the lane byte itself, which differs in cycles whose word is not taken
  always_comb begin
    assert (reference_byte == mutant_byte);
  end
`else
  // self-test result, and every word that the egress store takes
  always_comb begin
    assert (reference_fail == mutant_fail);
    assert (reference_valid == mutant_valid);
    assert (!reference_valid || reference_word == mutant_word);
  end
`endif

endmodule

// Clock gate cell with its test enable inverted, swapped in by chtype
module sg13g2_slgcp_1_sce_inverted (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (GCLK),
    .GATE (GATE),
    .CLK  (CLK),
    .SCE  (!SCE)
  );

endmodule
