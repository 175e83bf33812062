// Register file on CCLK. SPI requests arrive as toggles from the SCLK domain,
// pass through synchronizers, and their held address and data are copied into
// this domain before they are decoded. Writes update control, alarms and the
// map access registers, or pass checked strobes to the map and the self-test,
// and requests that the current state does not allow are refused and flagged
// in ALARM.REFUSED. Reads load the response register and then toggle the
// acknowledge back to the SPI slave.
module tsi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        spi_wr_toggle,
  input  logic [7:0]  spi_wr_addr,
  input  logic [31:0] spi_wr_data,
  input  logic        spi_rd_toggle,
  input  logic [7:0]  spi_rd_addr,
  output logic        spi_rd_ack_toggle,
  output logic [31:0] spi_rd_data,

  output logic        enable,
  output logic        layout,
  output logic        dp_reset_n,
  input  logic        in_frame,
  input  logic        running,

  output logic        map_write,
  output logic        map_read,
  output logic [9:0]  map_addr,
  output logic [63:0] map_wdata,
  input  logic [63:0] map_rdata,
  input  logic        map_rdata_valid,

  output logic        swap_request,
  output logic        swap_cancel,
  input  logic        swap_pending,
  input  logic        active_map,
  input  logic        swap_done,

  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_lock,
  input  logic [9:0]  mbist_fail,

  input  logic        ev_parity,
  input  logic        ev_format,
  input  logic        ev_map_error,
  input  logic        ev_underflow,
  input  logic        ev_overflow,
  input  logic        ev_collision,
  output logic        irq
);

  localparam logic [31:0] DEVICE_ID = 32'h4E545349;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_ALARM = 8'h0C;
  localparam logic [7:0] ADDRESS_IRQ_MASK = 8'h10;
  localparam logic [7:0] ADDRESS_SWAP = 8'h14;
  localparam logic [7:0] ADDRESS_MAP_ADDR = 8'h18;
  localparam logic [7:0] ADDRESS_MAP_WDATA_LO = 8'h1C;
  localparam logic [7:0] ADDRESS_MAP_WDATA_HI = 8'h20;
  localparam logic [7:0] ADDRESS_MAP_CMD = 8'h24;
  localparam logic [7:0] ADDRESS_MAP_RDATA_LO = 8'h28;
  localparam logic [7:0] ADDRESS_MAP_RDATA_HI = 8'h2C;
  localparam logic [7:0] ADDRESS_MBIST = 8'h30;
  localparam logic [7:0] ADDRESS_MBIST_FAIL = 8'h34;
  localparam logic [7:0] ADDRESS_MAP_ERRORS = 8'h38;
  localparam logic [7:0] ADDRESS_REVISION = 8'h3C;

  logic        write_toggle_synced;
  logic        read_toggle_synced;
  logic        write_toggle_seen;
  logic        read_toggle_seen;
  logic [1:0]  settle_count;
  logic        settled;
  logic        write_arrived;
  logic        read_arrived;
  logic        write_capture_clk;
  logic        read_capture_clk;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  read_address;
  logic        write_valid;
  logic        read_valid;
  logic        read_done;

  logic        write_ctrl;
  logic        write_alarm;
  logic        write_irq_mask;
  logic        write_swap;
  logic        write_map_addr;
  logic        write_map_wdata_lo;
  logic        write_map_wdata_hi;
  logic        write_map_cmd;
  logic        write_mbist;
  logic        write_map_errors;

  logic        test_running;
  logic        map_locked;
  logic        map_blocked;
  logic        map_command_write;
  logic        map_command_read;
  logic        enable_refused;
  logic        swap_refused;
  logic        map_refused;
  logic        start_refused;
  logic        refused;
  logic        start_accepted;

  logic        ctrl_clk;
  logic        line_reset;
  logic        core_reset;
  logic        irq_mask_clk;
  logic [8:0]  irq_mask;
  logic        map_addr_clk;
  logic        map_wdata_lo_clk;
  logic        map_wdata_hi_clk;
  logic [31:0] map_wdata_lo;
  logic [31:0] map_wdata_hi;
  logic        map_rdata_clk;
  logic [31:0] map_rdata_lo;
  logic [31:0] map_rdata_hi;
  logic        status_mbist_done;
  logic [8:0]  alarm_events;
  logic [8:0]  alarm_clear;
  logic        alarm_clk;
  logic [8:0]  alarm;
  logic        map_errors_clk;
  logic [15:0] map_errors;
  logic        map_errors_saturated;
  logic [7:0]  revision_high;
  logic [7:0]  revision_low;
  logic [7:0]  revision;
  logic [31:0] read_word;
  logic        response_clk;

  // Request synchronizers
  tsi_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({spi_wr_toggle, spi_rd_toggle}),
    .q({write_toggle_synced, read_toggle_synced})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen <= 1'b0;
    end else begin
      write_toggle_seen <= write_toggle_synced;
      read_toggle_seen <= read_toggle_synced;
    end
  end

  // A write toggle that flipped while this side was in reset is dropped
  // during the first three cycles after the reset, so that a frame sent
  // while the register side was held in reset changes nothing. Reads are
  // still answered to keep the acknowledge toggle in step with the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = settle_count == 2'd3;
  assign write_arrived = settled && write_toggle_synced != write_toggle_seen;
  assign read_arrived = read_toggle_synced != read_toggle_seen;

  // Request capture
  tsi_clock_gate u_write_capture_gate (
    .clk(clk),
    .enable(write_arrived),
    .test_enable(scan_en),
    .gated_clk(write_capture_clk)
  );

  always_ff @(posedge write_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_address <= spi_wr_addr;
      write_data <= spi_wr_data;
    end
  end

  tsi_clock_gate u_read_capture_gate (
    .clk(clk),
    .enable(read_arrived),
    .test_enable(scan_en),
    .gated_clk(read_capture_clk)
  );

  always_ff @(posedge read_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
    end else begin
      read_address <= spi_rd_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      read_done <= 1'b0;
    end else begin
      write_valid <= write_arrived;
      read_valid <= read_arrived;
      read_done <= read_valid;
    end
  end

  // Write decode
  assign write_ctrl = write_valid && write_address == ADDRESS_CTRL;
  assign write_alarm = write_valid && write_address == ADDRESS_ALARM;
  assign write_irq_mask = write_valid && write_address == ADDRESS_IRQ_MASK;
  assign write_swap = write_valid && write_address == ADDRESS_SWAP;
  assign write_map_addr = write_valid && write_address == ADDRESS_MAP_ADDR;
  assign write_map_wdata_lo = write_valid && write_address == ADDRESS_MAP_WDATA_LO;
  assign write_map_wdata_hi = write_valid && write_address == ADDRESS_MAP_WDATA_HI;
  assign write_map_cmd = write_valid && write_address == ADDRESS_MAP_CMD;
  assign write_mbist = write_valid && write_address == ADDRESS_MBIST;
  assign write_map_errors = write_valid && write_address == ADDRESS_MAP_ERRORS;

  // Refusals
  // Our own start and swap strobes count as well, because the self-test and
  // the map raise lock and pending only one cycle after they see them.
  assign test_running = mbist_busy || mbist_lock || mbist_start;
  assign map_locked = mbist_lock || mbist_start;
  assign map_blocked = swap_pending || swap_request || map_locked;
  assign map_command_write = write_map_cmd && write_data[0];
  assign map_command_read = write_map_cmd && write_data[1] && !write_data[0];

  assign enable_refused = write_ctrl && write_data[0] && test_running;
  assign swap_refused = write_swap && write_data[0] && map_locked;
  assign map_refused = (map_command_write || map_command_read) && map_blocked;
  assign start_refused = write_mbist && write_data[0] && (enable || test_running);
  assign refused = enable_refused || swap_refused || map_refused || start_refused;
  assign start_accepted = write_mbist && write_data[0] && !enable && !test_running;

  // Strobes to the map and the self-test
  // A second request while one is pending is dropped without a flag. A
  // cancel takes effect only while a swap is pending, so with both bits set
  // a pending swap is withdrawn and otherwise a new one is requested.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_write <= 1'b0;
      map_read <= 1'b0;
      swap_request <= 1'b0;
      swap_cancel <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      map_write <= map_command_write && !map_blocked;
      map_read <= map_command_read && !map_blocked;
      swap_request <= write_swap && write_data[0] && !swap_pending && !map_locked;
      swap_cancel <= write_swap && write_data[1] && swap_pending;
      mbist_start <= start_accepted;
    end
  end

  // CTRL
  tsi_clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(write_ctrl),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      layout <= 1'b0;
      line_reset <= 1'b0;
      core_reset <= 1'b0;
    end else begin
      enable <= write_data[0] && !test_running;
      layout <= write_data[1];
      line_reset <= write_data[2];
      core_reset <= write_data[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_reset_n <= 1'b0;
    end else begin
      dp_reset_n <= !(line_reset || core_reset);
    end
  end

  // IRQ_MASK
  tsi_clock_gate u_irq_mask_gate (
    .clk(clk),
    .enable(write_irq_mask),
    .test_enable(scan_en),
    .gated_clk(irq_mask_clk)
  );

  always_ff @(posedge irq_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask <= '0;
    end else begin
      irq_mask <= write_data[8:0];
    end
  end

  // Map access registers
  tsi_clock_gate u_map_addr_gate (
    .clk(clk),
    .enable(write_map_addr),
    .test_enable(scan_en),
    .gated_clk(map_addr_clk)
  );

  always_ff @(posedge map_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_addr <= '0;
    end else begin
      map_addr <= write_data[9:0];
    end
  end

  tsi_clock_gate u_map_wdata_lo_gate (
    .clk(clk),
    .enable(write_map_wdata_lo),
    .test_enable(scan_en),
    .gated_clk(map_wdata_lo_clk)
  );

  always_ff @(posedge map_wdata_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_wdata_lo <= '0;
    end else begin
      map_wdata_lo <= write_data;
    end
  end

  tsi_clock_gate u_map_wdata_hi_gate (
    .clk(clk),
    .enable(write_map_wdata_hi),
    .test_enable(scan_en),
    .gated_clk(map_wdata_hi_clk)
  );

  always_ff @(posedge map_wdata_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_wdata_hi <= '0;
    end else begin
      map_wdata_hi <= write_data;
    end
  end

  assign map_wdata = {map_wdata_hi, map_wdata_lo};

  tsi_clock_gate u_map_rdata_gate (
    .clk(clk),
    .enable(map_rdata_valid),
    .test_enable(scan_en),
    .gated_clk(map_rdata_clk)
  );

  always_ff @(posedge map_rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_rdata_lo <= '0;
      map_rdata_hi <= '0;
    end else begin
      map_rdata_lo <= map_rdata[31:0];
      map_rdata_hi <= map_rdata[63:32];
    end
  end

  // Self-test status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_mbist_done <= 1'b0;
    end else if (mbist_done) begin
      status_mbist_done <= 1'b1;
    end else if (start_accepted) begin
      status_mbist_done <= 1'b0;
    end
  end

  // ALARM, an event wins over its clearing write
  assign alarm_events = {
    mbist_done,
    swap_done,
    refused,
    ev_collision,
    ev_overflow,
    ev_underflow,
    ev_map_error,
    ev_format,
    ev_parity
  };
  assign alarm_clear = write_alarm ? write_data[8:0] : '0;

  tsi_clock_gate u_alarm_gate (
    .clk(clk),
    .enable(write_alarm || alarm_events != '0),
    .test_enable(scan_en),
    .gated_clk(alarm_clk)
  );

  always_ff @(posedge alarm_clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm <= '0;
    end else begin
      alarm <= (alarm & ~alarm_clear) | alarm_events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (alarm & irq_mask) != '0;
    end
  end

  // MAP_ERRORS, saturating
  assign map_errors_saturated = map_errors == '1;

  tsi_clock_gate u_map_errors_gate (
    .clk(clk),
    .enable(write_map_errors || ev_map_error),
    .test_enable(scan_en),
    .gated_clk(map_errors_clk)
  );

  always_ff @(posedge map_errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_errors <= '0;
    end else if (write_map_errors) begin
      map_errors <= {15'd0, ev_map_error};
    end else begin
      map_errors <= map_errors + {15'd0, ev_map_error && !map_errors_saturated};
    end
  end

  // REVISION ties
  // Every bit has a tie-high and a tie-low, and a metal change moves the bit
  // from one to the other. The cells are kept because synthesis would drop
  // the one whose output is unused.
  for (genvar i = 0; i < 8; i++) begin : g_revision
    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI(revision_high[i])
    );

    (* keep *)
    sg13g2_tielo u_low (
      .L_LO(revision_low[i])
    );
  end

  assign revision[0] = revision_low[0];
  assign revision[1] = revision_low[1];
  assign revision[2] = revision_low[2];
  assign revision[3] = revision_low[3];
  assign revision[4] = revision_low[4];
  assign revision[5] = revision_low[5];
  assign revision[6] = revision_low[6];
  assign revision[7] = revision_low[7];

  // Read mux
  always_comb begin
    case (read_address)
      ADDRESS_ID: read_word = DEVICE_ID;
      ADDRESS_CTRL: read_word = {28'd0, core_reset, line_reset, layout, enable};
      ADDRESS_STATUS: read_word = {26'd0, running, status_mbist_done, mbist_busy,
                                   swap_pending, active_map, in_frame};
      ADDRESS_ALARM: read_word = {23'd0, alarm};
      ADDRESS_IRQ_MASK: read_word = {23'd0, irq_mask};
      ADDRESS_MAP_ADDR: read_word = {22'd0, map_addr};
      ADDRESS_MAP_WDATA_LO: read_word = map_wdata_lo;
      ADDRESS_MAP_WDATA_HI: read_word = map_wdata_hi;
      ADDRESS_MAP_RDATA_LO: read_word = map_rdata_lo;
      ADDRESS_MAP_RDATA_HI: read_word = map_rdata_hi;
      ADDRESS_MBIST_FAIL: read_word = {22'd0, mbist_fail};
      ADDRESS_MAP_ERRORS: read_word = {16'd0, map_errors};
      ADDRESS_REVISION: read_word = {24'd0, revision};
      default: read_word = '0;
    endcase
  end

  // Read response, loaded a cycle before the acknowledge toggles
  tsi_clock_gate u_response_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_rd_data <= '0;
    end else begin
      spi_rd_data <= read_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_rd_ack_toggle <= 1'b0;
    end else if (read_done) begin
      spi_rd_ack_toggle <= !spi_rd_ack_toggle;
    end
  end

endmodule
