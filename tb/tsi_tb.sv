// Top-level testbench of Neap-TSI, one test per +test=NAME
`timescale 1ns/1ps
module tsi_tb;

  import tsi_tb_pkg::*;

  // Register map
  localparam logic [7:0] ID           = 8'h00;
  localparam logic [7:0] CTRL         = 8'h04;
  localparam logic [7:0] STATUS       = 8'h08;
  localparam logic [7:0] ALARM        = 8'h0C;
  localparam logic [7:0] IRQ_MASK     = 8'h10;
  localparam logic [7:0] SWAP         = 8'h14;
  localparam logic [7:0] MAP_ADDR     = 8'h18;
  localparam logic [7:0] MAP_WDATA_LO = 8'h1C;
  localparam logic [7:0] MAP_WDATA_HI = 8'h20;
  localparam logic [7:0] MAP_CMD      = 8'h24;
  localparam logic [7:0] MAP_RDATA_LO = 8'h28;
  localparam logic [7:0] MAP_RDATA_HI = 8'h2C;
  localparam logic [7:0] MBIST        = 8'h30;
  localparam logic [7:0] MBIST_FAIL   = 8'h34;
  localparam logic [7:0] MAP_ERRORS   = 8'h38;
  localparam logic [7:0] REVISION     = 8'h3C;

  localparam logic [31:0] ID_VALUE = 32'h4E545349;
  // Sources under test: 0 frozen chip, 1 force-AIS ECO, 2 metal-only ECO
  localparam int LEVEL = 0;

  localparam logic [31:0] CTRL_ENABLE     = 32'h1;
  localparam logic [31:0] CTRL_LAYOUT     = 32'h2;
  localparam logic [31:0] CTRL_LINE_RESET = 32'h4;
  localparam logic [31:0] CTRL_CORE_RESET = 32'h8;

  localparam logic [31:0] STATUS_IN_FRAME     = 32'h01;
  localparam logic [31:0] STATUS_ACTIVE_MAP   = 32'h02;
  localparam logic [31:0] STATUS_SWAP_PENDING = 32'h04;
  localparam logic [31:0] STATUS_MBIST_BUSY   = 32'h08;
  localparam logic [31:0] STATUS_MBIST_DONE   = 32'h10;
  localparam logic [31:0] STATUS_RUNNING      = 32'h20;

  localparam logic [31:0] ALARM_PARITY     = 32'h001;
  localparam logic [31:0] ALARM_FORMAT     = 32'h002;
  localparam logic [31:0] ALARM_MAP_ERROR  = 32'h004;
  localparam logic [31:0] ALARM_UNDERFLOW  = 32'h008;
  localparam logic [31:0] ALARM_OVERFLOW   = 32'h010;
  localparam logic [31:0] ALARM_COLLISION  = 32'h020;
  localparam logic [31:0] ALARM_REFUSED    = 32'h040;
  localparam logic [31:0] ALARM_SWAP_DONE  = 32'h080;
  localparam logic [31:0] ALARM_MBIST_DONE = 32'h100;

  localparam logic [31:0] SWAP_REQUEST = 32'h1;
  localparam logic [31:0] SWAP_CANCEL  = 32'h2;

  localparam int ROW_WORDS = 1080;
  localparam int PAYLOAD_WORDS = 1008;
  localparam int MAX_ROWS = 64;

  localparam int POLICY_MUST = 0;
  localparam int POLICY_MAY  = 1;
  localparam int POLICY_ZERO = 2;

  localparam int FAULT_PARITY  = 1;
  localparam int FAULT_MARKER  = 2;
  localparam int FAULT_SPE     = 3;
  localparam int FAULT_REFRAME = 4;

  // Pins
  logic        cclk = 1'b0;
  logic        iclk = 1'b0;
  logic        sclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq_n;
  logic [31:0] in_data = '0;
  logic        in_spe = 1'b0;
  logic        in_c1j1v1 = 1'b0;
  logic        in_par = 1'b1;
  wire         oclk;
  wire  [31:0] out_data;
  wire         out_spe;
  wire         out_c1j1v1;
  wire         out_par;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  // Board pull-ups on the three-state lines
  pullup (spi_miso);
  pullup (irq_n);

  neap_tsi dut (
    .iclk       (iclk),
    .in_data    (in_data),
    .in_spe     (in_spe),
    .in_c1j1v1  (in_c1j1v1),
    .in_par     (in_par),
    .oclk       (oclk),
    .out_data   (out_data),
    .out_spe    (out_spe),
    .out_c1j1v1 (out_c1j1v1),
    .out_par    (out_par),
    .sclk       (sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq_n      (irq_n),
    .rst_n      (rst_n),
    .cclk       (cclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // Clocks
  real cclk_period = 10.0;
  real iclk_period = 12.86;
  int  icount = 0;
  bit  clocks_stopped = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", cclk_period))
      cclk_period = 10.0;
    if (!$value$plusargs("iclk_ns=%f", iclk_period))
      iclk_period = 12.86;
    macro_period_ns = cclk_period;
    fork
      forever begin
        #(cclk_period / 2.0);
        if (!clocks_stopped)
          cclk = ~cclk;
      end
      forever begin
        #(iclk_period / 2.0);
        if (!clocks_stopped)
          iclk = ~iclk;
      end
    join_none
  end

  always @(posedge iclk)
    icount <= icount + 1;

  // Check reporting
  int passes = 0;
  int failures = 0;
  int word_failures = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passes++;
      $display("ok: %s", what);
    end else begin
      failures++;
      $display("FAIL: %s", what);
    end
  endfunction

  function automatic void word_fail(string what);
    word_failures++;
    if (word_failures <= 20)
      $display("FAIL: %s at line cycle %0d", what, icount);
  endfunction

  // Case files written by model/tsi_model.py
  logic [31:0] case_params  [0:15];
  logic [15:0] case_rows    [0:63];
  logic [31:0] case_faults  [0:15];
  logic [63:0] case_map0    [0:1023];
  logic [63:0] case_map1    [0:1023];
  logic [31:0] case_ingress [0:12095];
  logic [31:0] case_egress  [0:12095];
  logic [31:0] revision_values [0:2];
  int          case_row_count = 0;
  int          case_fault_count = 0;

  task automatic load_case(string name, bit with_faults);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < 16; i++)
      case_faults[i] = '0;
    $readmemh({base, "_params.hex"}, case_params);
    $readmemh({base, "_rows.hex"}, case_rows);
    $readmemh({base, "_map0.hex"}, case_map0);
    $readmemh({base, "_map1.hex"}, case_map1);
    $readmemh({base, "_ingress.hex"}, case_ingress);
    $readmemh({base, "_egress.hex"}, case_egress);
    case_row_count = case_params[4];
    case_fault_count = 0;
    if (with_faults) begin
      $readmemh({base, "_faults.hex"}, case_faults);
      while (case_fault_count < 16 && case_faults[case_fault_count] != 0)
        case_fault_count++;
    end
  endtask

  // Map contents of macro 0 and macro 1 as the bench expects them
  logic [63:0] map_content [2][1024];
  int          active_map = 0;
  bit          swap_pending = 1'b0;
  int          swap_row = -1;

  task automatic preload_maps();
    for (int word = 0; word < 1024; word++) begin
      map_image[0][word] = case_map0[word];
      map_image[1][word] = case_map1[word];
      map_content[0][word] = case_map0[word];
      map_content[1][word] = case_map1[word];
    end
    preload_count++;
  endtask

  // Ingress source state
  bit          source_on = 1'b0;
  logic [31:0] seed = '0;
  bit          layout_au4 = 1'b0;
  int          frame_rows = 9;
  bit          v1_on = 1'b1;
  int          src_row = 0;
  int          src_word = 0;
  int          src_first_word = 0;
  int          src_frame_row = 0;
  int          src_frame = 0;
  real         in_delay = 3.0;

  typedef struct {
    int kind;
    int row;
    int word;
  } fault_t;

  fault_t faults [$];

  // Row records, indexed by source row
  int row_start    [MAX_ROWS];
  bit row_framed   [MAX_ROWS];
  int row_position [MAX_ROWS];
  bit row_mf_first [MAX_ROWS];
  int row_policy   [MAX_ROWS];
  int row_map      [MAX_ROWS];
  bit row_complete [MAX_ROWS];
  bit row_seen     [MAX_ROWS];
  bit row_sent     [MAX_ROWS];
  int row_latency  [MAX_ROWS];
  int row_ok_words   [MAX_ROWS];
  int row_idle_words [MAX_ROWS];

  initial begin
    for (int g = 0; g < MAX_ROWS; g++) begin
      row_start[g] = 0;
      row_framed[g] = 1'b0;
      row_position[g] = 0;
      row_mf_first[g] = 1'b0;
      row_policy[g] = POLICY_ZERO;
      row_map[g] = 0;
      row_complete[g] = 1'b0;
      row_seen[g] = 1'b0;
      row_sent[g] = 1'b0;
      row_latency[g] = 0;
      row_ok_words[g] = 0;
      row_idle_words[g] = 0;
    end
  end

  // The receiver as the bench expects it
  bit rx_framed = 1'b0;
  bit rx_in_reset = 1'b0;
  int unframed_since = 0;
  int rx_row = 0;
  int rx_frame = 0;

  // Datapath control as the bench expects it
  bit enabled = 1'b0;
  int control_change = -100000;
  int next_policy = -1;
  bit disturb = 1'b0;

  // Egress monitor state, declared here because disturbances mark its row
  bit monitor_on = 1'b0;
  bit eg_sync = 1'b0;
  int eg_row = 0;
  int eg_word = 0;

  // Disturbance bookkeeping
  // A reset or reframe may cut the rows whose egress is under way or still
  // to come, so their words need only be correct or idle. The row being
  // received at that moment is lost.
  function automatic void disturb_rows();
    int first;
    first = eg_sync ? eg_row : src_row - 2;
    for (int g = first; g <= src_row; g++)
      if (g >= 0 && g < MAX_ROWS && row_policy[g] == POLICY_MUST)
        row_policy[g] = POLICY_MAY;
    disturb = 1'b1;
  endfunction

  function automatic void receiver_reset();
    unframed_since = icount;
    disturb_rows();
    if (src_row < MAX_ROWS)
      row_policy[src_row] = POLICY_ZERO;
    rx_framed = 1'b0;
    rx_row = 0;
    rx_frame = 0;
  endfunction

  function automatic void registers_reset();
    enabled = 1'b0;
    control_change = icount;
    active_map = 0;
    swap_pending = 1'b0;
  endfunction

  function automatic void set_enable(bit value);
    if (value != enabled) begin
      if (!value)
        for (int g = (eg_sync ? eg_row : src_row - 2); g <= src_row; g++)
          if (g >= 0 && g < MAX_ROWS && row_policy[g] == POLICY_MUST)
            row_policy[g] = POLICY_MAY;
      control_change = icount;
    end
    enabled = value;
  endfunction

  function automatic void swap_requested();
    if (!enabled) begin
      active_map ^= 1;
      swap_row = -1;
    end else begin
      swap_pending = 1'b1;
    end
  endfunction

  // Expected output word of source row g, payload word index
  function automatic logic [31:0] expected_word(int g, int index);
    logic [63:0] map_word;
    logic [31:0] word;
    logic [31:0] source;
    logic [12:0] entry;
    map_word = map_content[row_map[g]][index];
    word = '0;
    for (int k = 0; k < 4; k++) begin
      entry = map_word[13 * k +: 13];
      if (!entry[12] && entry[11:0] < 12'd4032) begin
        source = ingress_payload(seed, g, int'(entry[11:2]));
        word[8 * (3 - k) +: 8] = source[8 * (3 - int'(entry[1:0])) +: 8];
      end
    end
    return word;
  endfunction

  // Ingress source
  task automatic start_source(int first_frame, int start_word);
    src_row = 0;
    src_word = start_word;
    src_first_word = start_word;
    src_frame_row = frame_rows - 1;
    src_frame = (first_frame + 3) % 4;
    source_on = 1'b1;
  endtask

  function automatic void row_begins();
    int g;
    g = src_row;
    if (g >= MAX_ROWS)
      return;
    row_start[g] = icount + 1 - src_word;
    row_complete[g] = 1'b0;
    row_seen[g] = 1'b0;
    row_sent[g] = 1'b0;
    row_policy[g] = POLICY_ZERO;
    row_framed[g] = 1'b0;
    if (src_word == 0 && rx_framed) begin
      rx_row++;
      if (rx_row == 9) begin
        rx_row = 0;
        rx_frame = (rx_frame + 1) % 4;
      end
    end
  endfunction

  function automatic void first_payload_word();
    int g;
    g = src_row;
    if (g >= MAX_ROWS)
      return;
    row_framed[g] = rx_framed && !rx_in_reset;
    row_position[g] = rx_row;
    row_mf_first[g] = rx_row == 0 && rx_frame == 0;
    row_map[g] = active_map;
    if (!enabled)
      row_policy[g] = POLICY_ZERO;
    else if (icount - control_change < 64)
      row_policy[g] = POLICY_MAY;
    else if (next_policy >= 0)
      row_policy[g] = next_policy;
    else
      row_policy[g] = POLICY_MUST;
    next_policy = -1;
  endfunction

  function automatic void last_payload_word();
    int g;
    g = src_row;
    if (g >= MAX_ROWS)
      return;
    row_complete[g] = 1'b1;
    if (swap_pending && enabled && row_framed[g] && row_mf_first[g]
        && row_policy[g] != POLICY_ZERO) begin
      active_map ^= 1;
      swap_pending = 1'b0;
      swap_row = g;
    end
    row_map[g] = active_map;
  endfunction

  task automatic source_step();
    logic [31:0] data;
    logic        spe;
    logic        marker;
    logic        par;
    int          index;
    bit          cut;
    int          w;

    if (!source_on) begin
      in_data = '0;
      in_spe = 1'b0;
      in_c1j1v1 = 1'b0;
      in_par = 1'b1;
      return;
    end

    w = src_word;
    if (w == src_first_word)
      row_begins();

    // Word, markers and parity
    index = payload_index(layout_au4, w);
    data = index >= 0 ? ingress_payload(seed, src_row, index) : ingress_overhead(seed, src_row, w);
    spe = w >= 36;
    marker = src_frame_row == 0 && (w == 24 || w == 36);
    if (src_frame_row == 0 && v1_on && src_frame == 0 && w == v1_word(layout_au4))
      marker = 1'b1;
    par = odd_parity(data);
    foreach (faults[i])
      if (faults[i].row == src_row && faults[i].word == w)
        case (faults[i].kind)
          FAULT_PARITY: par = ~par;
          FAULT_MARKER: marker = 1'b1;
          FAULT_SPE:    spe = ~spe;
          default: ;
        endcase

    // Receiver position
    if (marker && !spe && !rx_in_reset) begin
      rx_framed = 1'b1;
      rx_row = 0;
    end
    if (marker && spe && rx_framed && rx_row == 0 && w == v1_word(layout_au4))
      rx_frame = 0;
    if (index == 0)
      first_payload_word();
    if (index == PAYLOAD_WORDS - 1)
      last_payload_word();

    in_data = data;
    in_spe = spe;
    in_c1j1v1 = marker;
    in_par = par;

    // Next word
    src_word++;
    cut = 1'b0;
    foreach (faults[i])
      if (faults[i].kind == FAULT_REFRAME && faults[i].row == src_row && faults[i].word == src_word)
        cut = 1'b1;
    if (cut) begin
      if (src_row < MAX_ROWS)
        row_policy[src_row] = POLICY_ZERO;
      disturb_rows();
      next_policy = POLICY_MAY;
      src_row++;
      src_word = 24;
      src_first_word = 24;
      src_frame_row = 0;
      src_frame = (src_frame + 1) % 4;
    end else if (src_word == ROW_WORDS) begin
      src_row++;
      src_word = 0;
      src_first_word = 0;
      src_frame_row++;
      if (src_frame_row == frame_rows) begin
        src_frame_row = 0;
        src_frame = (src_frame + 1) % 4;
      end
    end
  endtask

  // The test-mode run drives the bus on cclk itself
  bit bus_on_iclk = 1'b1;

  always @(posedge iclk) begin
    #(in_delay);
    if (bus_on_iclk)
      source_step();
  end

  task automatic wait_source(int g, int w);
    while (src_row < g || (src_row == g && src_word < w))
      @(posedge iclk);
  endtask

  // Egress monitor
  int eg_row_begin = 0;
  int latency_ref = -1;
  int tally_ok = 0;
  int tally_zero = 0;
  int tally_bad = 0;
  int tally_shifted = 0;
  int rows_checked = 0;
  int rows_with_data = 0;
  int words_min = 1 << 30;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int payload_sent = 0;
  int c1_seen = 0;
  int j1_seen = 0;
  int v1_seen = 0;

  function automatic string policy_name(int policy);
    case (policy)
      POLICY_MUST: return "must carry data";
      POLICY_MAY:  return "may carry data";
      default:     return "must be idle";
    endcase
  endfunction

  function automatic void start_tally();
    tally_ok = 0;
    tally_zero = 0;
    tally_bad = 0;
    tally_shifted = 0;
  endfunction

  function automatic void finish_row(bit whole);
    int g;
    int seen;
    string what;
    string cut;
    g = eg_row;
    cut = whole ? "" : ", cut short";
    seen = tally_ok + tally_zero + tally_bad;
    if (g >= MAX_ROWS || seen == 0)
      return;
    row_seen[g] = 1'b1;
    row_ok_words[g] = tally_ok;
    row_idle_words[g] = tally_zero;
    what = $sformatf("row %0d (%s%s): %0d of %0d payload words correct, %0d idle, %0d wrong",
                     g, policy_name(row_policy[g]), cut,
                     tally_ok, seen, tally_zero, tally_bad);
    if (tally_shifted > 0)
      what = {what, $sformatf(", %0d equal to row %0d", tally_shifted, g - 1)};
    if (whole && seen == PAYLOAD_WORDS && tally_ok == PAYLOAD_WORDS) begin
      row_sent[g] = 1'b1;
      row_latency[g] = eg_row_begin - row_start[g];
      what = {what, $sformatf(", latency %0d", row_latency[g])};
      if (latency_min > row_latency[g])
        latency_min = row_latency[g];
      if (latency_max < row_latency[g])
        latency_max = row_latency[g];
      rows_with_data++;
      payload_sent += PAYLOAD_WORDS;
    end
    if (row_policy[g] == POLICY_MUST) begin
      rows_checked++;
      if (words_min > tally_ok)
        words_min = tally_ok;
      check(whole && tally_ok == PAYLOAD_WORDS, what);
    end else begin
      check(tally_bad == 0, what);
    end
  endfunction

  function automatic void resync(int t);
    int found;
    int latency;
    found = -1;
    for (int g = 0; g < MAX_ROWS && g <= src_row; g++)
      if (row_framed[g] && row_position[g] == 0) begin
        latency = t - 24 - row_start[g];
        if (latency >= 1080 && latency <= 1200)
          found = g;
      end
    if (found < 0) begin
      word_fail("egress C1 with no ingress C1 about one row earlier");
      return;
    end
    latency = t - 24 - row_start[found];
    if (latency_ref < 0) begin
      latency_ref = latency;
      $display("note: egress framed on row %0d, latency %0d line cycles", found, latency);
    end else begin
      check(latency == latency_ref,
            $sformatf("egress framed again on row %0d with latency %0d (before %0d)",
                      found, latency, latency_ref));
    end
    c1_seen++;
    eg_sync = 1'b1;
    eg_row = found;
    eg_word = 24;
    eg_row_begin = t - 24;
    disturb = 1'b0;
    start_tally();
  endfunction

  function automatic void monitor_sample();
    int          t;
    logic [31:0] d;
    logic        s;
    logic        m;
    logic        p;
    logic        spe_expected;
    logic        marker_expected;
    logic [31:0] want;
    logic [31:0] data_mask;
    int          index;
    int          g;

    // In test mode out_data[7:0] carry the scan chain ends, so the monitor
    // leaves them and the parity out.
    data_mask = test_mode ? 32'hFFFF_FF00 : 32'hFFFF_FFFF;
    t = icount + 1;
    d = out_data & data_mask;
    s = out_spe;
    m = out_c1j1v1;
    p = out_par;
    if (!test_mode && p !== odd_parity(d))
      word_fail($sformatf("egress parity wrong on 0x%08x", d));

    // Position
    if (eg_sync) begin
      eg_word++;
      if (eg_word == ROW_WORDS) begin
        finish_row(1'b1);
        g = eg_row + 1;
        eg_word = 0;
        if (g < MAX_ROWS && row_framed[g] && row_start[g] == row_start[eg_row] + ROW_WORDS) begin
          eg_row = g;
          eg_row_begin = t;
          start_tally();
        end else begin
          if (!disturb)
            word_fail("egress row with no ingress row one row earlier");
          eg_sync = 1'b0;
        end
      end
    end

    if (eg_sync) begin
      spe_expected = eg_word >= 36;
      marker_expected = row_position[eg_row] == 0 && (eg_word == 24 || eg_word == 36);
      if (row_mf_first[eg_row] && eg_word == v1_word(layout_au4))
        marker_expected = 1'b1;
      if (m === 1'b1 && marker_expected) begin
        if (eg_word == 24)
          c1_seen++;
        else if (eg_word == 36)
          j1_seen++;
        else
          v1_seen++;
      end
      if (s !== spe_expected || m !== marker_expected) begin
        if (disturb) begin
          finish_row(1'b0);
          eg_sync = 1'b0;
        end else begin
          word_fail($sformatf("egress row %0d word %0d: SPE %b marker %b, expected %b %b",
                              eg_row, eg_word, s, m, spe_expected, marker_expected));
        end
      end
    end

    // Out of frame: all-zero words until a C1, and SPE low too while the
    // receiver has been out of frame for longer than the egress delay
    if (!eg_sync) begin
      if (m && !s)
        resync(t);
      else if (d !== '0 || m !== 1'b0)
        word_fail($sformatf("egress word 0x%08x marker %b while out of frame", d, m));
      else if (!rx_framed && icount - unframed_since > 40 && s !== 1'b0)
        word_fail("egress SPE high while the receiver is out of frame");
      if (!eg_sync)
        return;
    end

    // Overhead and payload
    index = payload_index(layout_au4, eg_word);
    if (index < 0) begin
      if (d !== '0)
        word_fail($sformatf("egress row %0d word %0d: overhead 0x%08x", eg_row, eg_word, d));
      return;
    end
    want = expected_word(eg_row, index) & data_mask;
    if (row_policy[eg_row] != POLICY_ZERO && d === want) begin
      tally_ok++;
    end else if (row_policy[eg_row] != POLICY_MUST && d === '0) begin
      tally_zero++;
    end else begin
      tally_bad++;
      if (eg_row > 0 && d === (expected_word(eg_row - 1, index) & data_mask))
        tally_shifted++;
      word_fail($sformatf("egress row %0d payload word %0d: 0x%08x, expected 0x%08x",
                          eg_row, index, d, row_policy[eg_row] == POLICY_ZERO ? 0 : want));
    end
  endfunction

  always @(negedge oclk)
    if (monitor_on)
      monitor_sample();

  task automatic wait_checked(int g);
    while (g < MAX_ROWS && !row_seen[g])
      @(posedge iclk);
  endtask

  // Every row that had to carry data was checked
  task automatic check_rows_seen();
    int missing;
    missing = 0;
    for (int g = 0; g < MAX_ROWS && g < src_row; g++)
      if (row_policy[g] == POLICY_MUST && row_framed[g] && row_complete[g]
          && row_start[g] + 2 * ROW_WORDS + 40 < icount && !row_seen[g]) begin
        missing++;
        if (missing <= 5)
          $display("FAIL: row %0d never appeared on the egress", g);
      end
    check(missing == 0, $sformatf("every row that had to carry data appeared (%0d missing)", missing));
  endtask

  // SPI master, mode 0, MSB first
  int  spi_bits = 0;
  real spi_gap = 50.0;

  task automatic spi_frame(input int bits, input logic [55:0] tx, output logic [55:0] rx,
                           input real early = -1.0);
    rx = '0;
    spi_bits = 0;
    spi_cs_n = 1'b0;
    spi_mosi = tx[55];
    #24;
    for (int i = 0; i < bits; i++) begin
      rx[55 - i] = spi_miso;
      #1 sclk = 1'b1;
      spi_bits = i + 1;
      if (i == bits - 1 && early >= 0.0) begin
        #(early) spi_cs_n = 1'b1;
        #(25.0 - early) sclk = 1'b0;
        spi_mosi = 1'b0;
        #(spi_gap);
        return;
      end
      #25 sclk = 1'b0;
      #5 spi_mosi = i < 55 ? tx[54 - i] : 1'b0;
      #19;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(spi_gap);
  endtask

  task automatic spi_write(logic [7:0] address, logic [31:0] value, real early = -1.0);
    logic [55:0] rx;
    spi_frame(48, {8'h02, address, value, 8'h00}, rx, early);
  endtask

  task automatic spi_read(input logic [7:0] address, output logic [31:0] value);
    logic [55:0] rx;
    spi_frame(56, {8'h03, address, 40'h0}, rx);
    value = rx[31:0];
    if (rx[39:32] !== 8'h00)
      check(1'b0, $sformatf("MISO is 0x%02x in the dummy byte of a read of 0x%02x", rx[39:32], address));
  endtask

  task automatic read_check(string what, logic [7:0] address, logic [31:0] want,
                            logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] value;
    spi_read(address, value);
    check((value & mask) === want,
          $sformatf("%s: 0x%08x, expected 0x%08x", what, value & mask, want));
  endtask

  task automatic map_write(int word, logic [63:0] value);
    spi_write(MAP_ADDR, word);
    spi_write(MAP_WDATA_LO, value[31:0]);
    spi_write(MAP_WDATA_HI, value[63:32]);
    spi_write(MAP_CMD, 32'h1);
  endtask

  task automatic map_read(input int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    spi_write(MAP_ADDR, word);
    spi_write(MAP_CMD, 32'h2);
    spi_read(MAP_RDATA_LO, low);
    spi_read(MAP_RDATA_HI, high);
    value = {high, low};
  endtask

  task automatic map_check(string what, int word, logic [63:0] want);
    logic [63:0] value;
    map_read(word, value);
    check(value === want, $sformatf("%s: word %0d reads 0x%016x, expected 0x%016x",
                                    what, word, value, want));
  endtask

  // Resets
  // A netlist starts at random, and a reset tree whose synchronizer output
  // starts low sees no edge. We therefore pulse rst_n and spi_cs_n once
  // before the real reset, and judge outputs only after that reset has
  // been low for a dozen line cycles.
  task automatic reset_start();
    #1 rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #60 rst_n = 1'b1;
    #60 rst_n = 1'b0;
    preload_maps();
    #180;
    checks_armed = 1'b1;
    monitor_on = 1'b1;
  endtask

  task automatic power_up();
    reset_start();
    #20 rst_n = 1'b1;
    #50;
  endtask

  task automatic chip_reset(real length);
    rst_n = 1'b0;
    rx_in_reset = 1'b1;
    receiver_reset();
    registers_reset();
    #(length);
    rst_n = 1'b1;
    rx_in_reset = 1'b0;
  endtask

  // Soft reset held for exactly one SPI frame
  task automatic soft_reset(logic [31:0] bits, bit look_during);
    receiver_reset();
    rx_in_reset = 1'b1;
    spi_write(CTRL, CTRL_ENABLE | bits);
    if (look_during)
      read_check("STATUS during the soft reset", STATUS, 32'h0, STATUS_RUNNING);
    spi_write(CTRL, CTRL_ENABLE);
    rx_in_reset = 1'b0;
  endtask

  // Scoreboard against the model's expected words
  task automatic compare_case();
    int rows_bad;
    int words_bad;
    int g;
    int base;
    logic [15:0] tags;
    rows_bad = 0;
    words_bad = 0;
    for (int r = 0; r < case_row_count; r++) begin
      tags = case_rows[r];
      g = int'(tags[15:4]);
      base = r * PAYLOAD_WORDS;
      if (tags[0] != (row_position[g] == 0) || tags[1] != row_mf_first[g] || int'(tags[2]) != row_map[g]) begin
        rows_bad++;
        $display("FAIL: row %0d tags: model %0d%0d%0d, bench %0d%0d%0d", g, tags[2], tags[1], tags[0],
                 row_map[g], row_mf_first[g], row_position[g] == 0);
      end
      for (int p = 0; p < PAYLOAD_WORDS; p++) begin
        if (ingress_payload(seed, g, p) !== case_ingress[base + p])
          words_bad++;
        if (expected_word(g, p) !== case_egress[base + p])
          words_bad++;
      end
    end
    check(rows_bad == 0 && words_bad == 0,
          $sformatf("scoreboard agrees with the model on %0d rows (%0d tag and %0d word differences)",
                    case_row_count, rows_bad, words_bad));
  endtask

  task automatic start_case(string name, bit with_faults);
    load_case(name, with_faults);
    seed = case_params[0];
    layout_au4 = case_params[1][0];
    for (int i = 0; i < case_fault_count; i++)
      faults.push_back('{kind: int'(case_faults[i][31:24]), row: int'(case_faults[i][23:12]),
                         word: int'(case_faults[i][11:0])});
    start_source(case_params[2], case_params[3]);
  endtask

  // Sustained workload with a swap across a multiframe boundary
  task automatic test_workload();
    int last;
    int frame_starts;
    int multiframe_starts;
    start_case("workload", 1'b0);
    power_up();
    spi_write(CTRL, CTRL_ENABLE);
    set_enable(1'b1);
    read_check("CTRL after enable", CTRL, CTRL_ENABLE);

    wait_source(case_params[5], 200);
    read_check("ALARM before the swap", ALARM, 32'h0);
    spi_write(SWAP, SWAP_REQUEST);
    swap_requested();
    read_check("STATUS with the swap pending", STATUS,
               STATUS_IN_FRAME | STATUS_SWAP_PENDING | STATUS_RUNNING);

    last = int'(case_rows[case_row_count - 1][15:4]);
    wait_checked(last);
    read_check("STATUS at the end", STATUS, STATUS_IN_FRAME | STATUS_ACTIVE_MAP | STATUS_RUNNING);
    read_check("ALARM at the end (SWAP_DONE only, no UNDERFLOW or COLLISION)", ALARM, case_params[7]);
    read_check("MAP_ERRORS", MAP_ERRORS, case_params[8]);
    check(swap_row == int'(case_params[6]) && row_mf_first[swap_row] && row_map[swap_row] != row_map[swap_row - 1],
          $sformatf("swap took effect in row %0d, the first row of a multiframe (model: row %0d)",
                    swap_row, case_params[6]));
    for (int g = 1; g <= last; g++)
      check(row_seen[g] && row_sent[g] && row_policy[g] == POLICY_MUST,
            $sformatf("row %0d was checked and carried its data", g));
    frame_starts = 0;
    multiframe_starts = 0;
    for (int r = 0; r < case_row_count; r++) begin
      frame_starts += case_rows[r][0];
      multiframe_starts += case_rows[r][1];
    end
    check(c1_seen == frame_starts && j1_seen == frame_starts && v1_seen == multiframe_starts,
          $sformatf("egress C1 %0d, J1 %0d, V1 %0d, each on the row whose data it carries (model: %0d, %0d, %0d)",
                    c1_seen, j1_seen, v1_seen, frame_starts, frame_starts, multiframe_starts));
    compare_case();
    check(rows_checked == case_row_count && words_min == PAYLOAD_WORDS,
          $sformatf("%0d rows checked, fewest correct words %0d", rows_checked, words_min));
    $display("FIGURE row_words_min %0d", words_min);
    $display("FIGURE row_latency_max %0d", latency_max);
    $display("FIGURE row_latency_spread %0d", latency_max - latency_min);
    $display("throughput: %0d words per row over %0d rows",
             rows_with_data > 0 ? payload_sent / rows_with_data : 0, rows_with_data);
    check(latency_max <= 1104 && latency_max - latency_min == 0,
          $sformatf("latency %0d to %0d line cycles, limit 1104", latency_min, latency_max));
    check(latency_max == int'(case_params[9]),
          $sformatf("latency at the pins equals one row plus LATENCY (%0d)", case_params[9]));
  endtask

  // AU-4 layout with a full permutation
  task automatic test_au4();
    int last;
    start_case("au4", 1'b0);
    $display("note: cclk %0.2f ns, iclk %0.2f ns", cclk_period, iclk_period);
    power_up();
    spi_write(CTRL, CTRL_LAYOUT);
    spi_write(CTRL, CTRL_LAYOUT | CTRL_ENABLE);
    set_enable(1'b1);
    read_check("CTRL with AU-4 and enable", CTRL, CTRL_LAYOUT | CTRL_ENABLE);
    last = int'(case_rows[case_row_count - 1][15:4]);
    wait_checked(last);
    for (int g = 1; g <= last; g++)
      check(row_seen[g] && row_sent[g] && row_policy[g] == POLICY_MUST,
            $sformatf("AU-4 row %0d checked byte by byte", g));
    read_check("STATUS", STATUS, STATUS_IN_FRAME | STATUS_RUNNING);
    read_check("ALARM", ALARM, case_params[7]);
    read_check("MAP_ERRORS", MAP_ERRORS, case_params[8]);
    compare_case();
  endtask

  // Register port
  task automatic test_spi();
    logic [31:0] value;
    logic [55:0] rx;
    logic [63:0] first_word;
    logic [63:0] second_word;
    int          active;
    real         phases [5];

    load_case("workload", 1'b0);
    seed = case_params[0];

    // Frame during reset
    reset_start();
    spi_write(IRQ_MASK, 32'h1FF);
    spi_write(CTRL, CTRL_ENABLE);
    spi_read(ID, value);
    check(value === 32'h0, $sformatf("ID read during reset returns 0x%08x", value));
    #40 rst_n = 1'b1;

    // First frame right after reset
    #50;
    spi_write(MAP_WDATA_LO, 32'hA5A55A5A);
    read_check("first frame after reset wrote MAP_WDATA_LO", MAP_WDATA_LO, 32'hA5A55A5A);
    read_check("IRQ_MASK not written by the frame during reset", IRQ_MASK, 32'h0);
    read_check("CTRL not written by the frame during reset", CTRL, 32'h0);

    // Reset values
    read_check("ID", ID, ID_VALUE);
    read_check("STATUS after reset (datapath running, no line)", STATUS, STATUS_RUNNING);
    read_check("ALARM after reset", ALARM, 32'h0);
    read_check("MAP_ADDR after reset", MAP_ADDR, 32'h0);
    read_check("MAP_WDATA_HI after reset", MAP_WDATA_HI, 32'h0);
    read_check("MAP_RDATA_LO after reset", MAP_RDATA_LO, 32'h0);
    read_check("MAP_RDATA_HI after reset", MAP_RDATA_HI, 32'h0);
    read_check("MBIST_FAIL after reset", MBIST_FAIL, 32'h0);
    read_check("MAP_ERRORS after reset", MAP_ERRORS, 32'h0);
    $readmemh("tests/cases/revision.hex", revision_values);
    read_check("REVISION", REVISION, revision_values[LEVEL]);

    // Write and read back, unlisted bits and addresses
    spi_write(IRQ_MASK, 32'hFFFFFFFF);
    read_check("IRQ_MASK keeps bits 8:0", IRQ_MASK, 32'h1FF);
    spi_write(MAP_ADDR, 32'hFFFFFFFF);
    read_check("MAP_ADDR keeps bits 9:0", MAP_ADDR, 32'h3FF);
    spi_write(MAP_WDATA_HI, 32'h9ABCDEF0);
    read_check("MAP_WDATA_HI", MAP_WDATA_HI, 32'h9ABCDEF0);
    spi_write(CTRL, 32'hFFFFFFFE);
    read_check("CTRL keeps bits 3:0", CTRL, 32'hE);
    read_check("STATUS while both soft resets are held", STATUS, 32'h0, STATUS_RUNNING);
    spi_write(ID, 32'h0);
    read_check("ID still reads during a soft reset, and ignores writes", ID, ID_VALUE);
    spi_write(CTRL, 32'h0);
    read_check("STATUS after the soft resets", STATUS, STATUS_RUNNING);
    spi_write(REVISION, 32'hFFFFFFFF);
    spi_write(8'h40, 32'hFFFFFFFF);
    read_check("REVISION ignores writes", REVISION, revision_values[LEVEL]);
    read_check("unlisted address 0x40", 8'h40, 32'h0);
    read_check("unlisted address 0xFC", 8'hFC, 32'h0);
    read_check("IRQ_MASK unchanged by writes to unlisted addresses", IRQ_MASK, 32'h1FF);
    spi_write(MBIST_FAIL, 32'hFFFFFFFF);
    spi_write(MAP_RDATA_LO, 32'hFFFFFFFF);
    read_check("MBIST_FAIL ignores writes", MBIST_FAIL, 32'h0);
    read_check("MAP_RDATA_LO ignores writes", MAP_RDATA_LO, 32'h0);
    spi_write(IRQ_MASK, 32'h0);

    // Frames of the wrong length or command
    spi_frame(47, {8'h02, IRQ_MASK, 32'h0000_0003, 8'h00}, rx);
    read_check("a write frame of 47 bits writes nothing", IRQ_MASK, 32'h0);
    spi_frame(56, {8'h02, IRQ_MASK, 32'h0000_0005, 8'h00}, rx);
    read_check("a write frame of 56 bits writes once", IRQ_MASK, 32'h5);
    spi_frame(56, {8'h07, IRQ_MASK, 32'h0000_0006, 8'h00}, rx);
    // The first bit is taken before the first falling edge switches the
    // MISO driver on, so it reads the board's pull-up.
    check(rx === 56'h80_0000_0000_0000, $sformatf("MISO undriven for the first bit, then 0, in a frame with command 0x07 (0x%014x)", rx));
    read_check("a frame with command 0x07 writes nothing", IRQ_MASK, 32'h5);
    spi_write(IRQ_MASK, 32'h0);
    check(spi_miso === 1'b1, "MISO released between frames");

    // Standby map access with the datapath disabled
    map_check("standby map 1 holds its preload", 3, map_content[1][3]);
    first_word = 64'h5A00_0000_0000_0000 | case_map1[100];
    map_write(5, first_word);
    map_check("standby map 1 write and readback", 5, first_word);
    spi_write(SWAP, SWAP_REQUEST);
    read_check("swap while disabled takes effect at once", STATUS, STATUS_ACTIVE_MAP | STATUS_RUNNING);
    read_check("ALARM.SWAP_DONE", ALARM, ALARM_SWAP_DONE);
    map_check("standby map 0 holds its preload", 3, map_content[0][3]);
    second_word = 64'hF0F0_0000_0000_0000 | case_map0[200];
    map_write(5, second_word);
    map_check("standby map 0 write and readback", 5, second_word);
    spi_write(SWAP, SWAP_REQUEST);
    read_check("second swap while disabled", STATUS, STATUS_RUNNING);
    map_check("map 1 kept its word", 5, first_word);
    spi_write(MAP_ADDR, 6);
    spi_write(MAP_WDATA_LO, second_word[31:0]);
    spi_write(MAP_WDATA_HI, second_word[63:32]);
    spi_write(MAP_CMD, 32'h3);
    read_check("MAP_CMD with both bits set does not read", MAP_RDATA_HI, first_word[63:32]);
    map_check("MAP_CMD with both bits set writes", 6, second_word);

    // Interrupt
    check(irq_n === 1'b1, "irq_n released with ALARM.SWAP_DONE set and its mask bit clear");
    spi_write(IRQ_MASK, ALARM_PARITY);
    check(irq_n === 1'b1, "irq_n released with another mask bit set");
    spi_write(IRQ_MASK, ALARM_SWAP_DONE | ALARM_PARITY);
    #50;
    check(irq_n === 1'b0, "irq_n low with ALARM.SWAP_DONE and its mask bit set");
    spi_write(ALARM, ALARM_PARITY);
    check(irq_n === 1'b0, "irq_n stays low when another ALARM bit is written");
    spi_write(ALARM, 32'h0);
    read_check("writing 0 to ALARM clears nothing", ALARM, ALARM_SWAP_DONE);
    spi_write(ALARM, ALARM_SWAP_DONE);
    #50;
    check(irq_n === 1'b1, "irq_n released when the alarm is cleared");
    read_check("ALARM after clearing", ALARM, 32'h0);
    spi_write(IRQ_MASK, ALARM_REFUSED);
    spi_write(CTRL, CTRL_ENABLE);
    spi_write(MBIST, 32'h1);
    read_check("MBIST.START refused while ENABLE is 1", ALARM, ALARM_REFUSED);
    read_check("no self-test started", STATUS, 32'h0, STATUS_MBIST_BUSY);
    check(irq_n === 1'b0, "irq_n low for ALARM.REFUSED");
    spi_write(ALARM, 32'h1FF);
    #50;
    check(irq_n === 1'b1, "irq_n released after clearing ALARM.REFUSED");
    spi_write(CTRL, 32'h0);
    spi_write(IRQ_MASK, 32'h0);

    // Chip select raised right after the last bit of a write
    phases[0] = 0.5;
    phases[1] = 2.0;
    phases[2] = 5.0;
    phases[3] = 11.0;
    phases[4] = 20.0;
    active = 0;
    for (int i = 0; i < 5; i++) begin
      spi_write(SWAP, SWAP_REQUEST, phases[i]);
      active ^= 1;
      read_check($sformatf("swap written once with spi_cs_n up %0.1f ns after the last bit", phases[i]),
                 STATUS, active != 0 ? STATUS_ACTIVE_MAP : 32'h0, STATUS_ACTIVE_MAP);
      spi_write(MAP_WDATA_LO, 32'h1000 + i, phases[i]);
      read_check($sformatf("own data written with spi_cs_n up %0.1f ns after the last bit", phases[i]),
                 MAP_WDATA_LO, 32'h1000 + i);
    end
  endtask

  // Swap point, cancel and refusals, with V1 absent
  task automatic test_swap();
    logic [63:0] refused_word;
    logic [63:0] new_word;
    logic [63:0] entries;
    int          last;

    v1_on = 1'b0;
    start_case("workload", 1'b0);
    power_up();
    spi_write(CTRL, CTRL_ENABLE);
    set_enable(1'b1);

    wait_source(2, 100);
    spi_write(SWAP, SWAP_REQUEST);
    swap_requested();
    read_check("swap pending with the datapath enabled", STATUS,
               STATUS_IN_FRAME | STATUS_SWAP_PENDING | STATUS_RUNNING);
    refused_word = 64'h0;
    map_write(7, refused_word);
    read_check("map write while a swap is pending sets ALARM.REFUSED", ALARM, ALARM_REFUSED);
    spi_write(ALARM, ALARM_REFUSED);
    spi_write(MAP_ADDR, 8);
    spi_write(MAP_CMD, 32'h2);
    read_check("map read while a swap is pending sets ALARM.REFUSED", ALARM, ALARM_REFUSED);
    read_check("refused map read leaves MAP_RDATA_LO", MAP_RDATA_LO, 32'h0);
    spi_write(SWAP, SWAP_REQUEST);
    read_check("second request while pending", STATUS,
               STATUS_IN_FRAME | STATUS_SWAP_PENDING | STATUS_RUNNING);
    spi_write(SWAP, SWAP_CANCEL);
    swap_pending = 1'b0;
    read_check("cancel withdraws the request", STATUS, STATUS_IN_FRAME | STATUS_RUNNING);
    spi_write(ALARM, 32'h1FF);

    entries = map_content[1][9];
    new_word = {8'h5A, 4'h0, entries[12:0], entries[25:13], entries[38:26], entries[51:39]};
    map_write(9, new_word);
    map_content[1][9] = new_word;
    map_check("map write accepted after the cancel", 9, new_word);
    map_check("refused write did not reach map 1", 7, map_content[1][7]);
    read_check("no refusal after the cancel", ALARM, 32'h0);
    spi_write(SWAP, SWAP_REQUEST);
    swap_requested();
    spi_write(SWAP, SWAP_REQUEST);
    read_check("request again", STATUS, STATUS_IN_FRAME | STATUS_SWAP_PENDING | STATUS_RUNNING);

    // The next first row of a multiframe is row 37 by the receiver's own count
    wait_source(36, 500);
    read_check("still pending in row 36", STATUS, STATUS_IN_FRAME | STATUS_SWAP_PENDING | STATUS_RUNNING);
    last = 38;
    wait_checked(last);
    check(swap_row == 37, $sformatf("swap with V1 absent took effect in row %0d (expected 37)", swap_row));
    for (int g = 1; g <= last; g++)
      if (!(row_seen[g] && row_sent[g]))
        check(1'b0, $sformatf("row %0d was not sent correctly", g));
    check(row_sent[36] && row_sent[37] && row_map[36] == 0 && row_map[37] == 1,
          "rows 36 and 37 correct on either side of the swap");
    read_check("STATUS after the swap", STATUS, STATUS_IN_FRAME | STATUS_ACTIVE_MAP | STATUS_RUNNING);
    read_check("ALARM after the swap", ALARM, ALARM_SWAP_DONE);

    // Swap while disabled
    spi_write(CTRL, 32'h0);
    set_enable(1'b0);
    spi_write(ALARM, 32'h1FF);
    spi_write(SWAP, SWAP_REQUEST);
    swap_requested();
    read_check("swap while disabled takes effect at once", STATUS, STATUS_IN_FRAME | STATUS_RUNNING);
    read_check("ALARM.SWAP_DONE after the swap while disabled", ALARM, ALARM_SWAP_DONE, ALARM_SWAP_DONE);
    spi_write(SWAP, SWAP_CANCEL);
    read_check("cancel with no swap pending does nothing", STATUS, STATUS_IN_FRAME | STATUS_RUNNING);
  endtask

  // Chip reset a set time after the last bit of an SPI frame
  bit  pulse_armed = 1'b0;
  real pulse_delay = 0.0;

  initial forever begin
    wait (pulse_armed && spi_bits == 48);
    #(pulse_delay);
    chip_reset(40.0);
    pulse_armed = 1'b0;
  end

  // Resets alone, together, at their minimum length and at several phases
  task automatic test_resets();
    int          frame_start;
    int          start_word;
    real         phase;

    frame_rows = 3;
    start_case("workload", 1'b0);
    power_up();

    // Chip reset in each cycle of the SPI to core transfer of a write
    for (int k = 0; k < 4; k++) begin
      wait_source(src_row + 1, 400);
      pulse_delay = 1.0 + 12.0 * k;
      pulse_armed = 1'b1;
      spi_write(IRQ_MASK, 32'h100 + k);
      wait (!pulse_armed);
      #50;
      read_check($sformatf("write lost to a chip reset %0d ns after its last bit", 1 + 12 * k),
                 IRQ_MASK, 32'h0);
      spi_write(IRQ_MASK, 32'h0AA + k);
      read_check("next write after that reset", IRQ_MASK, 32'h0AA + k);
    end

    spi_write(CTRL, CTRL_ENABLE);
    set_enable(1'b1);

    // Each reset in the last row of a three-row frame, then two good rows.
    // The phases step by 3.3 ns, so they fall across a line cycle and
    // across the core cycles that follow the SPI frame.
    for (int i = 0; i < 10; i++) begin
      start_word = i == 4 || i == 5 ? 150 : 450;
      while (src_frame_row != 2 || src_word >= start_word)
        @(posedge iclk);
      if (i == 1) begin
        spi_write(IRQ_MASK, 32'h0F0);
        spi_write(SWAP, SWAP_REQUEST);
        swap_requested();
      end
      wait_source(src_row, start_word);
      frame_start = src_row + 1;
      phase = 3.3 * i;
      while (phase >= iclk_period)
        phase -= iclk_period;
      #(phase);
      case (i)
        0, 3, 7: begin
          chip_reset(40.0);
          #50;
          spi_write(CTRL, CTRL_ENABLE);
          set_enable(1'b1);
          read_check($sformatf("CTRL written right after chip reset %0d", i), CTRL, CTRL_ENABLE);
        end
        1: begin
          soft_reset(CTRL_LINE_RESET, 1'b0);
          read_check("right after line reset 1: running, out of frame, swap still pending", STATUS,
                     STATUS_RUNNING | STATUS_SWAP_PENDING,
                     STATUS_RUNNING | STATUS_IN_FRAME | STATUS_SWAP_PENDING);
          read_check("IRQ_MASK kept through the line reset", IRQ_MASK, 32'h0F0);
        end
        4, 8: begin
          soft_reset(CTRL_LINE_RESET, i == 4);
          read_check($sformatf("right after line reset %0d: running, out of frame", i), STATUS,
                     STATUS_RUNNING, STATUS_RUNNING | STATUS_IN_FRAME);
        end
        2, 5, 9: begin
          soft_reset(CTRL_CORE_RESET, i == 5);
          read_check($sformatf("right after core reset %0d: running, out of frame", i), STATUS,
                     STATUS_RUNNING, STATUS_RUNNING | STATUS_IN_FRAME);
        end
        default: begin
          receiver_reset();
          spi_write(CTRL, CTRL_ENABLE | CTRL_LINE_RESET | CTRL_CORE_RESET);
          chip_reset(40.0);
          #50;
          spi_write(CTRL, CTRL_ENABLE);
          set_enable(1'b1);
          read_check("CTRL written right after all resets together", CTRL, CTRL_ENABLE);
        end
      endcase
      wait_checked(frame_start);
      check(row_sent[frame_start],
            $sformatf("first row after the next C1 (row %0d) correct after reset %0d", frame_start, i));
      if (i == 1)
        check(swap_row == frame_start && row_map[frame_start] == 1,
              $sformatf("swap pending across the line reset took effect in row %0d", swap_row));
      if (i == 2 || i == 6)
        read_check($sformatf("no UNDERFLOW, OVERFLOW or COLLISION up to reset %0d", i), ALARM, 32'h0,
                   ALARM_UNDERFLOW | ALARM_OVERFLOW | ALARM_COLLISION);
    end
    wait_checked(src_row + 1);
    read_check("no UNDERFLOW, OVERFLOW or COLLISION", ALARM, 32'h0,
               ALARM_UNDERFLOW | ALARM_OVERFLOW | ALARM_COLLISION);
  endtask

  // Line side release
  // The core side of a reset ends within about 60 ns of its cause, rst_n
  // rising or the last bit of the CTRL write. With a 200 ns line clock and
  // the cause 1 ns after a line clock edge, the line side therefore leaves
  // reset on the second edge after that one. A C1 taken on that edge falls
  // in the reset, and one taken on the next edge is the first access after it.
  task automatic release_trial(int kind, int edge_count);
    real         lead;
    string       name;
    logic [31:0] value;

    if (kind == 0) begin
      name = "chip reset";
      rst_n = 1'b0;
      #40;
      @(posedge iclk);
      #1 rst_n = 1'b1;
    end else begin
      name = kind == 1 ? "line reset" : "core reset";
      spi_write(CTRL, kind == 1 ? CTRL_LINE_RESET : CTRL_CORE_RESET);
      // from the start of a write frame to its last rising SCLK edge
      lead = 24.0 + 50.0 * 47 + 1.0;
      while (lead >= iclk_period)
        lead -= iclk_period;
      @(posedge iclk);
      #(iclk_period + 1.0 - lead);
      spi_write(CTRL, 32'h0);
    end

    // C1 alone, taken on the chosen edge
    repeat (edge_count - 1) @(posedge iclk);
    #(in_delay);
    in_c1j1v1 = 1'b1;
    @(posedge iclk);
    #(in_delay);
    in_c1j1v1 = 1'b0;
    repeat (2) @(posedge iclk);

    spi_read(STATUS, value);
    if (edge_count == 2)
      check(!value[0], $sformatf("C1 on the line clock edge that ends the line side of a %s is ignored", name));
    else
      check(value[0], $sformatf("C1 in the first line cycle after a %s puts the receiver in frame", name));
  endtask

  task automatic test_release();
    power_up();

    // lone C1s, so the egress is not judged
    monitor_on = 1'b0;
    bus_on_iclk = 1'b0;
    iclk_period = 200.0;
    $display("note: iclk %0.2f ns", iclk_period);
    for (int kind = 0; kind < 3; kind++)
      for (int edge_count = 2; edge_count <= 3; edge_count++)
        release_trial(kind, edge_count);
  endtask

  // Memory self-test
  task automatic wait_mbist(string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    value = '0;
    while (polls < 40 && !value[4]) begin
      #20000;
      spi_read(STATUS, value);
      polls++;
    end
    check(value[4] && !value[3], $sformatf("%s finished after about %0d us", what, polls * 23));
  endtask

  task automatic test_mbist();
    start_case("workload", 1'b0);
    power_up();

    spi_write(MBIST, 32'h1);
    read_check("self-test busy", STATUS, STATUS_MBIST_BUSY, STATUS_MBIST_BUSY | STATUS_MBIST_DONE);
    map_write(20, 64'h0123_4567_89AB_CDEF);
    read_check("map write during self-test refused", ALARM, ALARM_REFUSED);
    spi_write(ALARM, 32'h1FF);
    spi_write(MAP_CMD, 32'h2);
    read_check("map read during self-test refused", ALARM, ALARM_REFUSED);
    spi_write(ALARM, 32'h1FF);
    spi_write(SWAP, SWAP_REQUEST);
    read_check("swap request during self-test refused", ALARM, ALARM_REFUSED);
    read_check("no swap during self-test", STATUS, 32'h0, STATUS_ACTIVE_MAP | STATUS_SWAP_PENDING);
    spi_write(ALARM, 32'h1FF);
    spi_write(CTRL, CTRL_ENABLE);
    read_check("ENABLE during self-test refused", ALARM, ALARM_REFUSED);
    read_check("ENABLE stays 0", CTRL, 32'h0);
    spi_write(ALARM, 32'h1FF);
    spi_write(MBIST, 32'h1);
    read_check("second START refused", ALARM, ALARM_REFUSED);
    spi_write(ALARM, 32'h1FF);

    wait_mbist("self-test");
    read_check("ALARM.MBIST_DONE", ALARM, ALARM_MBIST_DONE);
    read_check("MBIST_FAIL clean", MBIST_FAIL, 32'h0);
    read_check("STATUS after self-test", STATUS, STATUS_MBIST_DONE, STATUS_MBIST_DONE | STATUS_MBIST_BUSY);
    map_check("self-test leaves map 1 at zero and the refused write nowhere", 20, 64'h0);
    read_check("map read after self-test accepted", ALARM, ALARM_MBIST_DONE);

    // Maps loaded again, then traffic
    preload_maps();
    map_check("map 1 loaded again", 20, map_content[1][20]);
    spi_write(ALARM, 32'h1FF);
    spi_write(CTRL, CTRL_ENABLE);
    set_enable(1'b1);
    wait_source(src_row + 1, 0);
    wait_checked(src_row + 1);
    check(row_sent[src_row - 2], $sformatf("row %0d correct after self-test", src_row - 2));
    read_check("no alarm in traffic after self-test", ALARM, 32'h0);
    spi_write(CTRL, 32'h0);
    set_enable(1'b0);

    // Stuck spare bit in map 1
    stuck_path = "u_map1";
    stuck_bit = 60;
    stuck_value = 1'b1;
    stuck_count++;
    spi_write(MBIST, 32'h1);
    wait_mbist("self-test with a stuck bit");
    read_check("MBIST_FAIL names map 1 alone", MBIST_FAIL, 32'h200);
    read_check("ALARM.MBIST_DONE after the failing test", ALARM, ALARM_MBIST_DONE, ALARM_MBIST_DONE);
  endtask

  // Line errors, map errors and a reframe, at another clock ratio
  task automatic test_errors();
    int errors_per_row;
    logic [63:0] map_word;

    start_case("errors", 1'b1);
    $display("note: cclk %0.2f ns, iclk %0.2f ns", cclk_period, iclk_period);
    errors_per_row = 0;
    for (int j = 0; j < PAYLOAD_WORDS; j++) begin
      map_word = case_map0[j];
      for (int k = 0; k < 4; k++)
        if (map_word[13 * k +: 12] >= 12'd4032)
          errors_per_row++;
    end
    check(errors_per_row * case_row_count == int'(case_params[8]),
          $sformatf("%0d out-of-range entries per row, as the model counts", errors_per_row));
    power_up();
    spi_write(CTRL, CTRL_ENABLE);
    set_enable(1'b1);

    wait_source(3, 20);
    spi_write(MAP_ERRORS, 32'h0);
    read_check("parity errors in row 2 set ALARM.PARITY", ALARM, ALARM_PARITY | ALARM_MAP_ERROR);
    spi_write(ALARM, ALARM_PARITY);

    wait_source(4, 10);
    read_check("MAP_ERRORS counts the entries of one row", MAP_ERRORS, errors_per_row);
    read_check("misplaced marker in row 3 sets ALARM.FORMAT", ALARM, ALARM_FORMAT | ALARM_MAP_ERROR);
    spi_write(ALARM, ALARM_FORMAT);

    wait_source(5, 10);
    read_check("wrong SPE level in row 4 sets ALARM.FORMAT", ALARM, ALARM_FORMAT | ALARM_MAP_ERROR);
    spi_write(ALARM, ALARM_FORMAT);

    wait_source(6, 100);
    read_check("reframe in row 5 sets ALARM.FORMAT", ALARM, ALARM_FORMAT | ALARM_MAP_ERROR);
    spi_write(ALARM, ALARM_FORMAT);

    wait_checked(8);
    check(row_sent[2] && row_sent[3], "rows with parity and marker errors still passed");
    check(row_sent[7] && row_sent[8], "egress recovered within two rows of the reframe");
    read_check("STATUS", STATUS, STATUS_IN_FRAME | STATUS_RUNNING);
    read_check("no UNDERFLOW, OVERFLOW or COLLISION", ALARM, 32'h0,
               ALARM_UNDERFLOW | ALARM_OVERFLOW | ALARM_COLLISION);
    compare_case();
  endtask

  // Starved locked slot, then a full ingress store, each with its recovery
  task automatic test_stores();
    int cut_row;
    int resume_row;

    start_case("workload", 1'b0);
    power_up();
    spi_write(CTRL, CTRL_ENABLE);
    set_enable(1'b1);

    // ENABLE cleared in the payload of output row 2 stops its reads
    cut_row = 2;
    wait_source(cut_row + 1, 60);
    read_check("no UNDERFLOW or OVERFLOW in traffic", ALARM, 32'h0, ALARM_UNDERFLOW | ALARM_OVERFLOW);
    spi_write(CTRL, 32'h0);
    set_enable(1'b0);
    wait_checked(cut_row);
    check(row_ok_words[cut_row] > 0 && row_idle_words[cut_row] > 0,
          $sformatf("output row %0d cut by ENABLE: %0d words correct, %0d sent as 0x00",
                    cut_row, row_ok_words[cut_row], row_idle_words[cut_row]));
    read_check("ALARM.UNDERFLOW after a locked slot found no word", ALARM, ALARM_UNDERFLOW,
               ALARM_UNDERFLOW | ALARM_OVERFLOW);
    spi_write(ALARM, 32'h1FF);
    wait_source(src_row + 1, 0);
    read_check("no UNDERFLOW while disabled", ALARM, 32'h0, ALARM_UNDERFLOW | ALARM_OVERFLOW);

    // The distributor drains one word per core cycle, so with cclk at 3.5
    // line periods the ingress store runs full and drops five words in every
    // seven line cycles. The drops keep a fixed phase to cclk, in which no
    // cclk edge finds the overflow event still high, so a level or pulse
    // crossing would miss all of them and only the toggle reports them. cclk
    // returns to 10 ns in the overhead columns, where no word is written.
    cclk_period = 3.5 * iclk_period;
    $display("note: cclk %0.2f ns from line cycle %0d", cclk_period, icount);
    wait_source(src_row + 2, 8);
    cclk_period = 10.0;
    $display("note: cclk %0.2f ns from line cycle %0d", cclk_period, icount);
    repeat (20) @(posedge cclk);
    read_check("ALARM.OVERFLOW after the ingress store ran full", ALARM, ALARM_OVERFLOW,
               ALARM_UNDERFLOW | ALARM_OVERFLOW);
    read_check("STATUS after the slow core clock", STATUS, STATUS_IN_FRAME | STATUS_RUNNING);
    spi_write(ALARM, 32'h1FF);
    wait_source(src_row + 1, 100);
    read_check("no OVERFLOW once cclk is back at 10 ns", ALARM, 32'h0, ALARM_UNDERFLOW | ALARM_OVERFLOW);

    // Traffic again
    spi_write(CTRL, CTRL_ENABLE);
    set_enable(1'b1);
    resume_row = src_row + 1;
    wait_checked(resume_row + 1);
    check(row_sent[resume_row] && row_sent[resume_row + 1],
          $sformatf("rows %0d and %0d correct after ENABLE is set again", resume_row, resume_row + 1));
    read_check("no UNDERFLOW, OVERFLOW or COLLISION after the recovery", ALARM, 32'h0,
               ALARM_UNDERFLOW | ALARM_OVERFLOW | ALARM_COLLISION);
  endtask

  // Test mode with scan_en low
  // Every register runs on cclk and only rst_n resets the SPI bit counter,
  // so each write frame follows its own rst_n pulse. MOSI changes a quarter
  // period after each rising edge and rst_n rises a quarter period before
  // the edge that takes the first bit, so a falling-edge capture would take
  // every bit one place late.
  task automatic cclk_quarter();
    @(posedge cclk);
    #(cclk_period / 4.0);
  endtask

  task automatic test_mode_write(logic [7:0] address, logic [31:0] value, bit stopped = 1'b0);
    logic [47:0] frame;
    frame = {8'h02, address, value};
    if (stopped) begin
      @(negedge cclk);
      #1 clocks_stopped = 1'b1;
    end else begin
      cclk_quarter();
    end
    rst_n = 1'b0;
    rx_in_reset = 1'b1;
    receiver_reset();
    registers_reset();
    spi_mosi = frame[47];
    if (stopped) begin
      #40 rst_n = 1'b1;
      #(cclk_period) clocks_stopped = 1'b0;
    end else begin
      repeat (5) @(posedge cclk);
      #(cclk_period * 0.75);
      rst_n = 1'b1;
    end
    rx_in_reset = 1'b0;
    for (int i = 46; i >= 0; i--) begin
      cclk_quarter();
      spi_mosi = frame[i];
    end
    cclk_quarter();
    spi_mosi = 1'b0;
    repeat (10) @(posedge cclk);
  endtask

  task automatic line_word(logic [31:0] data, logic spe, logic marker, logic par);
    cclk_quarter();
    in_data = data;
    in_spe = spe;
    in_c1j1v1 = marker;
    in_par = par;
  endtask

  task automatic line_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      line_word(32'h0, 1'b0, 1'b0, 1'b1);
  endtask

  task automatic test_testmode();
    bus_on_iclk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    reset_start();
    monitor_on = 1'b0;
    line_idle(4);

    // FORMAT unmasked: a parity error leaves irq_n released, a reframe pulls it
    test_mode_write(IRQ_MASK, ALARM_FORMAT);
    check(irq_n === 1'b1, "test mode: irq_n released after rst_n and the IRQ_MASK frame");

    // even parity
    line_word(32'h0000_0001, 1'b0, 1'b0, 1'b1);
    line_idle(20);
    check(irq_n === 1'b1, "test mode: parity error with only FORMAT unmasked leaves irq_n released");

    // C1 and a second C1 five words later
    line_word(32'h0, 1'b0, 1'b1, 1'b1);
    line_idle(5);
    line_word(32'h0, 1'b0, 1'b1, 1'b1);
    line_idle(20);
    check(irq_n === 1'b0, "test mode: reframe with FORMAT unmasked pulls irq_n low");

    // PARITY unmasked after another rst_n pulse
    test_mode_write(IRQ_MASK, ALARM_PARITY);
    check(irq_n === 1'b1, "test mode: irq_n released after the second rst_n pulse");
    line_idle(20);
    check(irq_n === 1'b1, "test mode: irq_n still released on a clean bus");

    // even parity
    line_word(32'h8000_0000, 1'b0, 1'b0, 1'b1);
    line_idle(20);
    check(irq_n === 1'b0, "test mode: parity error with PARITY unmasked pulls irq_n low");
  endtask

  // Chip reset in test mode, in mid-traffic
  // In test mode rst_n resets every register directly, so the tester may
  // stop the clock for the pulse. The bench's line clock must run in phase
  // with cclk (+iclk_ns=10), because cclk clocks every register in test
  // mode and the source and the monitor count line cycles on iclk.
  task automatic test_testreset();
    int    frame_start;
    string how;

    check(iclk_period == cclk_period, $sformatf("line clock %0.2f ns in phase with cclk", iclk_period));
    frame_rows = 3;
    test_mode = 1'b1;
    scan_en = 1'b0;
    start_case("workload", 1'b0);
    reset_start();
    test_mode_write(CTRL, CTRL_ENABLE);
    set_enable(1'b1);

    // the write's rst_n pulse with the clock running, then twice with it stopped
    // Each pulse falls one frame after the one before, when exactly one row
    // has retired since that reset, so the retire toggle is high across it.
    for (int i = 0; i < 3; i++) begin
      while (src_frame_row != 2 || src_word >= 450)
        @(posedge iclk);
      wait_source(src_row, 450);
      frame_start = src_row + 1;

      // After the last pulse the line reframes at word 100 of seven rows in
      // turn, so the first complete row has sequence number 8. A retire kept
      // from before the reset would hold that row back.
      if (i == 2) begin
        for (int k = 0; k < 7; k++)
          faults.push_back('{kind: FAULT_REFRAME, row: frame_start + k, word: 100});
        frame_start += 7;
      end

      test_mode_write(CTRL, CTRL_ENABLE, i > 0);
      set_enable(1'b1);
      wait_checked(frame_start);
      how = i == 0 ? "the clock running" : i == 1 ? "the clock stopped" : "the clock stopped and seven reframes";
      check(row_sent[frame_start],
            $sformatf("test mode: first complete row after the next C1 (row %0d) correct after a reset with %s",
                      frame_start, how));
    end
  endtask

  // Test selection and verdict
  string test_name = "";
  real   watchdog_us = 1.0;

  task automatic finish_run();
    if (source_on)
      check_rows_seen();
    check(word_failures == 0, $sformatf("%0d wrong egress words", word_failures));
    check(model_errors == 0, $sformatf("%0d macro usage errors", model_errors));
    $display("%0d checks passed, %0d failed", passes, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":  watchdog_us = 400.0;
      "au4":       watchdog_us = 200.0;
      "spi":       watchdog_us = 400.0;
      "swap":      watchdog_us = 800.0;
      "resets":    watchdog_us = 900.0;
      "mbist":     watchdog_us = 900.0;
      "errors":    watchdog_us = 300.0;
      "stores":    watchdog_us = 400.0;
      "testmode":  watchdog_us = 20.0;
      "release":   watchdog_us = 200.0;
      "testreset": watchdog_us = 200.0;
      default:     watchdog_us = 1.0;
    endcase
    $display("note: test %s", test_name);
    case (test_name)
      "workload":  test_workload();
      "au4":       test_au4();
      "spi":       test_spi();
      "swap":      test_swap();
      "resets":    test_resets();
      "mbist":     test_mbist();
      "errors":    test_errors();
      "stores":    test_stores();
      "testmode":  test_testmode();
      "release":   test_release();
      "testreset": test_testreset();
      default:     check(1'b0, {"unknown test ", test_name});
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    check(1'b0, $sformatf("watchdog after %0.0f us", watchdog_us));
    finish_run();
  end

endmodule
