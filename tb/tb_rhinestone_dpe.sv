// Self-checking top-level testbench of rhinestone_dpe
`timescale 1ns/1ps

module tb_rhinestone_dpe;

  localparam int TILE_BEATS = 1088;
  localparam int DEPTH_BEATS = 392;
  localparam int PARAM_WORDS = 73;
  localparam int MAX_TILES = 4;
  localparam int MAX_ERRORS = 100;
  localparam int SHOWN_MISMATCHES = 12;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CONFIG = 12'h00C;
  localparam logic [11:0] ADDR_PLANES = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h44504501;
  localparam int LANES_EXPECTED = 8;

  localparam int STATUS_PENDING = 0;
  localparam int STATUS_ACTIVE = 1;
  localparam int STATUS_FRAME_ERROR = 2;

  localparam int SEND_WHOLE = 0;
  localparam int SEND_EARLY_LAST = 1;
  localparam int SEND_NO_LAST = 2;
  localparam int SEND_FILLER = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // Ports
  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axil_aresetn = 1'b1;

  logic [127:0] s_axis_pix_tdata = '0;
  logic s_axis_pix_tvalid = 1'b0;
  logic s_axis_pix_tlast = 1'b0;
  logic s_axis_pix_tready;

  logic [63:0] m_axis_depth_tdata;
  logic m_axis_depth_tvalid;
  logic m_axis_depth_tlast;
  logic m_axis_depth_tready = 1'b0;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  logic [255:0] feat_in_data = '0;
  logic feat_in_valid = 1'b0;
  logic [7:0] feat_in_sideband = '0;
  logic [255:0] feat_out_data;
  logic feat_out_valid;
  logic [7:0] feat_out_sideband;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rhinestone_dpe dut (
    .clk(clk),
    .s_axil_aclk(s_axil_aclk),
    .rst_n(rst_n),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axis_pix_tdata(s_axis_pix_tdata),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tlast(s_axis_pix_tlast),
    .s_axis_pix_tready(s_axis_pix_tready),
    .m_axis_depth_tdata(m_axis_depth_tdata),
    .m_axis_depth_tvalid(m_axis_depth_tvalid),
    .m_axis_depth_tlast(m_axis_depth_tlast),
    .m_axis_depth_tready(m_axis_depth_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .feat_in_data(feat_in_data),
    .feat_in_valid(feat_in_valid),
    .feat_in_sideband(feat_in_sideband),
    .feat_out_data(feat_out_data),
    .feat_out_valid(feat_out_valid),
    .feat_out_sideband(feat_out_sideband),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  real period_ns = 1.0;
  string test_name = "";
  string case_name = "";
  string cases_dir = "tests/cases";
  int seed = 1;
  int unsigned random_state = 32'h1234_5678;

  // Counters and verdict
  longint cycle = 0;
  longint axil_edges = 0;
  longint watchdog_cycles = 0;
  int errors = 0;
  bit finished = 1'b0;
  bit streams_on = 1'b0;

  // Case data
  logic [127:0] tile_data [0:MAX_TILES*TILE_BEATS-1];
  logic [31:0] param_data [0:MAX_TILES*PARAM_WORDS-1];
  logic [63:0] expect_data [0:MAX_TILES*DEPTH_BEATS-1];
  int case_tiles = 0;

  // s_axil_aclk rises on every second rising edge of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Verdict

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    $display("%s: %0d errors, %0d depth mismatches, %0d cycles", test_name, errors, sink_mismatches, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("ERROR cycle %0d: stopping after %0d errors", cycle, errors);
      finish_bench();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [127:0] random_128();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (watchdog_cycles > 0 && cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: %s did not finish within %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
  end

  // Case files

  function automatic int count_data_lines(string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && (line.getc(0) inside {["0":"9"], ["a":"f"], ["A":"F"]})) count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    int tiles_lines;
    int params_lines;
    int expect_lines;
    folder = {cases_dir, "/", name};
    for (int index = 0; index < MAX_TILES * TILE_BEATS; index++) tile_data[index] = '0;
    for (int index = 0; index < MAX_TILES * PARAM_WORDS; index++) param_data[index] = '0;
    for (int index = 0; index < MAX_TILES * DEPTH_BEATS; index++) expect_data[index] = '0;
    tiles_lines = count_data_lines({folder, "/tiles.hex"});
    params_lines = count_data_lines({folder, "/params.hex"});
    expect_lines = count_data_lines({folder, "/expect.hex"});
    if (tiles_lines < 0 || params_lines < 0 || expect_lines < 0) begin
      fail($sformatf("case %s: cannot open tiles.hex, params.hex or expect.hex in %s", name, folder));
      return 1'b0;
    end
    case_tiles = expect_lines / DEPTH_BEATS;
    if (case_tiles < 1 || case_tiles > MAX_TILES || expect_lines != case_tiles * DEPTH_BEATS
        || tiles_lines != case_tiles * TILE_BEATS || params_lines != case_tiles * PARAM_WORDS) begin
      fail($sformatf("case %s: %0d tile, %0d parameter and %0d expect lines do not make 1 to %0d whole tiles",
                     name, tiles_lines, params_lines, expect_lines, MAX_TILES));
      return 1'b0;
    end
    $readmemh({folder, "/tiles.hex"}, tile_data, 0, case_tiles * TILE_BEATS - 1);
    $readmemh({folder, "/params.hex"}, param_data, 0, case_tiles * PARAM_WORDS - 1);
    $readmemh({folder, "/expect.hex"}, expect_data, 0, case_tiles * DEPTH_BEATS - 1);
    for (int tile = 0; tile < case_tiles; tile++) begin
      if (param_data[tile * PARAM_WORDS] > 32'd255) begin
        fail($sformatf("case %s: tile %0d has PLANES = 0x%08h", name, tile, param_data[tile * PARAM_WORDS]));
        return 1'b0;
      end
    end
    note($sformatf("case %s: %0d tiles", name, case_tiles));
    return 1'b1;
  endfunction

  function automatic int planes_of(int tile);
    return int'(param_data[tile * PARAM_WORDS][7:0]) + 1;
  endfunction

  // Watchdog budget of one tile, 640 cycles a plane times the slot factor plus its input and a margin
  function automatic longint tile_budget(int tile, int slot_factor);
    return longint'(planes_of(tile)) * 640 * slot_factor + 128 + TILE_BEATS + 3000;
  endfunction

  function automatic logic [11:0] param_address(int word);
    int view;
    int entry;
    if (word == 0) return ADDR_PLANES;
    if (word <= 36) begin
      view = (word - 1) / 9;
      entry = (word - 1) % 9;
      return 12'(12'h100 + 12'h80 * view + 4 * entry);
    end
    view = (word - 37) / 9;
    entry = (word - 37) % 9;
    return 12'(12'h140 + 12'h80 * view + 4 * entry);
  endfunction

  function automatic logic [31:0] param_mask(int word);
    return (word == 0) ? 32'h0000_00FF : 32'hFFFF_FFFF;
  endfunction

  // Distinct in every byte of every bank word
  function automatic logic [31:0] bank_pattern(int word, int pass);
    logic [7:0] base;
    base = 8'(word * 3 + pass * 85 + 1);
    return {base ^ 8'hA5, base ^ 8'h3C, base ^ 8'h96, base};
  endfunction

  // Pixel source

  int source_tiles [$];
  int source_modes [$];
  int source_args [$];
  int source_beat = 0;
  int source_gap_pct = 0;
  bit source_noise = 1'b1;
  bit source_fire = 1'b0;
  int source_items_done = 0;
  int source_hold_at = -1;
  longint source_last_cycle = -1;

  function automatic int send_length(int mode, int argument);
    case (mode)
      SEND_EARLY_LAST: return argument + 1;
      SEND_FILLER: return argument;
      default: return TILE_BEATS;
    endcase
  endfunction

  function automatic void source_send(int tile, int mode, int argument);
    source_tiles.push_back(tile);
    source_modes.push_back(mode);
    source_args.push_back(argument);
  endfunction

  function automatic int source_left();
    return source_tiles.size();
  endfunction

  function automatic void source_flush();
    source_tiles.delete();
    source_modes.delete();
    source_args.delete();
    source_beat = 0;
    source_fire = 1'b0;
    s_axis_pix_tvalid = 1'b0;
  endfunction

  function automatic void source_step();
    int mode;
    int argument;
    if (!streams_on || !rst_n) begin
      s_axis_pix_tvalid = 1'b0;
      source_fire = 1'b0;
      return;
    end
    if (source_fire) begin
      source_fire = 1'b0;
      s_axis_pix_tvalid = 1'b0;
      source_beat++;
      if (source_beat == send_length(source_modes[0], source_args[0])) begin
        void'(source_tiles.pop_front());
        void'(source_modes.pop_front());
        void'(source_args.pop_front());
        source_beat = 0;
        source_items_done++;
      end
    end
    if (!s_axis_pix_tvalid) begin
      if (source_noise) begin
        s_axis_pix_tdata = random_128();
        s_axis_pix_tlast = next_random() % 2 == 0;
      end
      if (source_tiles.size() > 0 && source_beat != source_hold_at
          && (source_gap_pct == 0 || random_below(100) >= source_gap_pct)) begin
        mode = source_modes[0];
        argument = source_args[0];
        s_axis_pix_tdata = tile_data[source_tiles[0] * TILE_BEATS + source_beat];
        case (mode)
          SEND_EARLY_LAST: s_axis_pix_tlast = source_beat == argument;
          SEND_NO_LAST: s_axis_pix_tlast = 1'b0;
          SEND_FILLER: s_axis_pix_tlast = source_beat == argument - 1;
          default: s_axis_pix_tlast = source_beat == TILE_BEATS - 1;
        endcase
        s_axis_pix_tvalid = 1'b1;
      end
    end
    source_fire = s_axis_pix_tvalid && s_axis_pix_tready;
    if (source_fire && s_axis_pix_tlast) source_last_cycle = cycle + 1;
  endfunction

  // Depth receiver

  int sink_tiles [$];
  int sink_beat = 0;
  int sink_ready_mode = READY_ALWAYS;
  int sink_ready_pct = 100;
  int sink_phase = 0;
  int sink_phase_left = 0;
  int sink_mismatches = 0;
  int sink_beats_taken = 0;
  int sink_tiles_done = 0;
  longint sink_done_cycle [$];
  bit sink_hold = 1'b0;
  logic [64:0] sink_hold_beat = '0;

  function automatic void sink_expect(int tile);
    sink_tiles.push_back(tile);
  endfunction

  function automatic void sink_flush();
    sink_tiles.delete();
    sink_beat = 0;
    sink_hold = 1'b0;
  endfunction

  function automatic string depth_pixels(logic [63:0] beat);
    return $sformatf("{cost %0d, index %0d+%0d/16} {cost %0d, index %0d+%0d/16}",
                     beat[31:16], beat[15:4], beat[3:0], beat[63:48], beat[47:36], beat[35:32]);
  endfunction

  function automatic void sink_take(logic [63:0] data, logic last);
    int tile;
    logic [63:0] expected;
    bit expected_last;
    sink_beats_taken++;
    if (sink_tiles.size() == 0) begin
      fail($sformatf("extra depth beat %0d with no tile expected: 0x%016h", sink_beat, data));
      return;
    end
    tile = sink_tiles[0];
    expected = expect_data[tile * DEPTH_BEATS + sink_beat];
    expected_last = sink_beat == DEPTH_BEATS - 1;
    if (data !== expected || last !== expected_last) begin
      sink_mismatches++;
      if (sink_mismatches <= SHOWN_MISMATCHES) begin
        $display("ERROR cycle %0d: depth mismatch, tile %0d beat %0d (output row %0d, columns %0d and %0d)",
                 cycle, tile, sink_beat, sink_beat / 14, 2 * (sink_beat % 14), 2 * (sink_beat % 14) + 1);
        $display("    got      0x%016h tlast %0d %s", data, last, depth_pixels(data));
        $display("    expected 0x%016h tlast %0d %s", expected, expected_last, depth_pixels(expected));
      end
      errors++;
      if (errors >= MAX_ERRORS) fail("too many depth mismatches");
    end
    sink_beat++;
    if (sink_beat == DEPTH_BEATS) begin
      void'(sink_tiles.pop_front());
      sink_beat = 0;
      sink_tiles_done++;
      sink_done_cycle.push_back(cycle + 1);
      note($sformatf("tile %0d out, last beat at cycle %0d, %0d mismatches so far", tile, cycle + 1, sink_mismatches));
    end
  endfunction

  function automatic bit sink_ready();
    if (sink_ready_mode == READY_ALWAYS) return 1'b1;
    if (sink_ready_mode == READY_RANDOM) return random_below(100) < sink_ready_pct;
    if (sink_phase_left == 0) begin
      sink_phase = random_below(3);
      sink_phase_left = (sink_phase == 0) ? 400 + random_below(2600) : 100 + random_below(900);
    end
    sink_phase_left--;
    if (sink_phase == 0) return 1'b0;
    if (sink_phase == 1) return random_below(100) < 40;
    return 1'b1;
  endfunction

  function automatic void sink_step();
    bit ready;
    if (!streams_on || !rst_n) begin
      m_axis_depth_tready = 1'b0;
      sink_hold = 1'b0;
      return;
    end
    if (sink_hold) begin
      if (!m_axis_depth_tvalid)
        fail("m_axis_depth_tvalid fell before its beat was taken");
      else if ({m_axis_depth_tlast, m_axis_depth_tdata} !== sink_hold_beat)
        fail("m_axis_depth_tdata or tlast changed while the beat waited for tready");
    end
    ready = sink_ready();
    m_axis_depth_tready = ready;
    if (m_axis_depth_tvalid && ready) sink_take(m_axis_depth_tdata, m_axis_depth_tlast);
    sink_hold = m_axis_depth_tvalid && !ready;
    sink_hold_beat = {m_axis_depth_tlast, m_axis_depth_tdata};
  endfunction

  // Feature bus

  bit feature_on = 1'b0;
  longint feature_count = 0;
  logic [264:0] feature_sent [0:7];
  logic [263:0] feature_last_out = '0;
  bit feature_have_last = 1'b0;
  int feature_lag_words [0:7];
  int feature_valid_pct = 70;
  longint feature_checked = 0;

  initial begin
    for (int index = 0; index < 8; index++) begin
      feature_sent[index] = '0;
      feature_lag_words[index] = 0;
    end
  end

  function automatic void feature_step();
    logic [264:0] past;
    logic [264:0] driven;
    int lag;
    if (!feature_on) return;
    if (feature_count >= 2) begin
      past = feature_sent[(feature_count - 2) % 8];
      feature_checked++;
      if (feat_out_valid !== past[264])
        fail($sformatf("feat_out_valid is %0d, feat_in_valid two cycles earlier was %0d", feat_out_valid, past[264]));
      if (feat_out_valid) begin
        if ({feat_out_sideband, feat_out_data} !== past[263:0])
          fail($sformatf("feat_out differs from feat_in two cycles earlier (sideband 0x%02h, expected 0x%02h)",
                         feat_out_sideband, past[263:256]));
        lag = 0;
        for (int back = 1; back <= 6 && back <= feature_count; back++) begin
          if (lag == 0 && feature_sent[(feature_count - back) % 8] === {1'b1, feat_out_sideband, feat_out_data}) lag = back;
        end
        feature_lag_words[lag]++;
        feature_last_out = {feat_out_sideband, feat_out_data};
        feature_have_last = 1'b1;
      end else if (feature_have_last && {feat_out_sideband, feat_out_data} !== feature_last_out) begin
        fail("feat_out_data or feat_out_sideband changed while feat_out_valid was low");
      end
    end
    driven = {random_below(100) < feature_valid_pct, 8'(next_random()), random_128(), random_128()};
    {feat_in_valid, feat_in_sideband, feat_in_data} = driven;
    feature_sent[feature_count % 8] = driven;
    feature_count++;
  endfunction

  // Reset windows: a pin change reaches the ports two edges after it falls and four after it rises,
  // or one edge after it falls in scan mode, where the synchronizers are bypassed

  logic core_level = 1'b1;
  int core_edges = 1000;
  logic axil_level = 1'b1;
  int axil_reset_edges = 1000;
  bit axil_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== core_level) begin
      core_level = rst_n;
      core_edges = 1;
    end else if (core_edges < 1000) begin
      core_edges++;
    end
  end

  always @(posedge s_axil_aclk) begin
    axil_edges++;
    if (s_axil_aresetn !== axil_level) begin
      axil_level = s_axil_aresetn;
      axil_reset_seen = 1'b1;
      axil_reset_edges = 1;
    end else if (axil_reset_edges < 1000) begin
      axil_reset_edges++;
    end
  end

  function automatic void reset_port_checks();
    bit core_held;
    bit axil_held;
    core_held = (core_level == 1'b0 && core_edges >= (scan_mode ? 1 : 2)) || (!scan_mode && core_level == 1'b1 && core_edges <= 3);
    axil_held = (axil_level == 1'b0 && axil_reset_edges >= (scan_mode ? 1 : 2))
                || (!scan_mode && axil_level == 1'b1 && axil_reset_edges <= 3);
    if (core_held && (s_axis_pix_tready !== 1'b0 || m_axis_depth_tvalid !== 1'b0))
      fail($sformatf("core reset: s_axis_pix_tready %0d, m_axis_depth_tvalid %0d, expected both low",
                     s_axis_pix_tready, m_axis_depth_tvalid));
    if (axil_held && {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
      fail($sformatf("AXI4-Lite reset: awready %0d wready %0d bvalid %0d arready %0d rvalid %0d, expected all low",
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
  endfunction

  // AXI4-Lite master, shares s_axil_aresetn

  int axil_generation = 0;
  bit write_lock = 1'b0;
  bit read_lock = 1'b0;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  bit write_aborted = 1'b0;
  bit read_aborted = 1'b0;
  longint write_accept_edge = 0;
  longint write_response_edge = 0;
  longint read_accept_edge = 0;
  longint bvalid_rise_cycle = -1;
  logic bvalid_before = 1'b0;

  // clk edge that raised BVALID
  always @(negedge clk) begin
    if (s_axil_bvalid === 1'b1 && bvalid_before !== 1'b1) bvalid_rise_cycle = cycle;
    bvalid_before = s_axil_bvalid;
  end

  function automatic void axil_response_checks();
    if (!axil_reset_seen || !axil_level || axil_reset_edges < 4) return;
    if (s_axil_bvalid && !write_outstanding) fail("s_axil_bvalid with no write outstanding");
    if (s_axil_rvalid && !read_outstanding) fail("s_axil_rvalid with no read outstanding");
  endfunction

  // To the point half a core cycle before the next rising edge of s_axil_aclk
  task automatic axil_wait();
    do @(negedge clk); while (s_axil_aclk !== 1'b0);
  endtask

  task automatic axil_align();
    if (!(clk === 1'b0 && s_axil_aclk === 1'b0)) axil_wait();
  endtask

  task automatic axil_steps(int count);
    repeat (count) axil_wait();
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    int generation;
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    axil_align();
    while (write_lock) axil_wait();
    write_lock = 1'b1;
    write_aborted = 1'b0;
    generation = axil_generation;
    if (!s_axil_aresetn) begin
      write_aborted = 1'b1;
      write_lock = 1'b0;
      return;
    end
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    write_outstanding = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      axil_wait();
      if (generation != axil_generation || !s_axil_aresetn) begin
        write_aborted = 1'b1;
        break;
      end
      if (address_fire) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'(next_random());
      end
      if (data_fire) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = next_random();
      end
      if (address_done && data_done) write_accept_edge = axil_edges;
      if (address_done != data_done)
        fail($sformatf("write to 0x%03h: AW and W were accepted on different edges", address));
    end
    while (!write_aborted) begin
      if (s_axil_bvalid) begin
        if (s_axil_bresp !== 2'b00) fail($sformatf("write to 0x%03h answered with BRESP %0d", address, s_axil_bresp));
        axil_wait();
        write_response_edge = axil_edges;
        break;
      end
      axil_wait();
      if (generation != axil_generation || !s_axil_aresetn) write_aborted = 1'b1;
    end
    if (write_aborted) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
    end
    write_outstanding = 1'b0;
    write_lock = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int generation;
    bit address_fire;
    data = '0;
    axil_align();
    while (read_lock) axil_wait();
    read_lock = 1'b1;
    read_aborted = 1'b0;
    generation = axil_generation;
    if (!s_axil_aresetn) begin
      read_aborted = 1'b1;
      read_lock = 1'b0;
      return;
    end
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    read_outstanding = 1'b1;
    forever begin
      address_fire = s_axil_arready;
      axil_wait();
      if (generation != axil_generation || !s_axil_aresetn) begin
        read_aborted = 1'b1;
        break;
      end
      if (address_fire) begin
        read_accept_edge = axil_edges;
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'(next_random());
    while (!read_aborted) begin
      if (s_axil_rvalid) begin
        data = s_axil_rdata;
        if (s_axil_rresp !== 2'b00) fail($sformatf("read of 0x%03h answered with RRESP %0d", address, s_axil_rresp));
        axil_wait();
        break;
      end
      axil_wait();
      if (generation != axil_generation || !s_axil_aresetn) read_aborted = 1'b1;
    end
    read_outstanding = 1'b0;
    read_lock = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    axil_read(address, data);
    if (read_aborted) fail($sformatf("%s: read of 0x%03h was cut by a reset", what, address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    axil_read(ADDR_STATUS, status);
  endtask

  // Software

  task automatic write_bank(int tile);
    for (int word = 0; word < PARAM_WORDS; word++)
      axil_write(param_address(word), param_data[tile * PARAM_WORDS + word], 4'hF);
  endtask

  task automatic commit();
    axil_write(ADDR_CONTROL, 32'h0000_0001, 4'hF);
  endtask

  task automatic program_tile(int tile);
    write_bank(tile);
    commit();
  endtask

  // Polls STATUS until the start of a tile has taken the committed bank
  task automatic wait_commit_taken();
    logic [31:0] status;
    forever begin
      read_status(status);
      if (!status[STATUS_PENDING]) break;
      repeat (8) @(negedge clk);
    end
  endtask

  task automatic software_tiles(int first, int count);
    for (int tile = first; tile < first + count; tile++) begin
      wait_commit_taken();
      program_tile(tile);
    end
  endtask

  task automatic check_bank(int tile, string what);
    for (int word = 0; word < PARAM_WORDS; word++)
      check_read(param_address(word), (tile < 0) ? 32'h0 : param_data[tile * PARAM_WORDS + word], param_mask(word), what);
  endtask

  // Per-cycle work at the falling edge of clk, where every output of the block is settled
  always @(negedge clk) begin
    reset_port_checks();
    if (!s_axil_aclk) axil_response_checks();
    feature_step();
    source_step();
    sink_step();
  end

  // Common steps

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_tiles_out();
    while (sink_tiles.size() > 0) @(negedge clk);
  endtask

  task automatic wait_source_idle();
    while (source_left() > 0) @(negedge clk);
  endtask

  // Both pins fall after time zero, so the synchronizers see an edge from any start state
  task automatic power_up();
    axil_wait();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    streams_on = 1'b1;
    axil_steps(6);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    axil_steps(4);
  endtask

  task automatic core_reset_pulse(int length);
    @(negedge clk);
    rst_n = 1'b0;
    source_flush();
    sink_flush();
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axil_reset_pulse(int length);
    axil_align();
    s_axil_aresetn = 1'b0;
    axil_generation++;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    axil_steps(length);
    s_axil_aresetn = 1'b1;
  endtask

  task automatic check_idle_status(string what);
    wait_cycles(40);
    check_read(ADDR_STATUS, 32'h0, 32'h7, what);
  endtask

  task automatic finish_checks();
    if (sink_tiles.size() > 0 || sink_beat > 0)
      fail($sformatf("missing depth beats: %0d tiles still expected, %0d beats of the current one taken",
                     sink_tiles.size(), sink_beat));
    if (source_left() > 0) fail($sformatf("the pixel source still holds %0d sends", source_left()));
  endtask

  // Watches that no depth beat and no tile start come while the bank is not committed
  task automatic expect_no_start(int length, string what);
    logic [31:0] status;
    longint end_cycle;
    int beats_before;
    beats_before = sink_beats_taken;
    end_cycle = cycle + length;
    while (cycle < end_cycle) begin
      read_status(status);
      if (status[STATUS_ACTIVE] || status[STATUS_PENDING])
        fail($sformatf("%s: STATUS 0x%08h while no commit is pending, expected no tile active", what, status));
      wait_cycles(200);
    end
    if (sink_beats_taken != beats_before)
      fail($sformatf("%s: %0d depth beats came out with no tile committed", what, sink_beats_taken - beats_before));
  endtask

  function automatic void print_tile_times();
    for (int index = 1; index < sink_done_cycle.size(); index++)
      note($sformatf("tile cycles %0d to %0d: %0d", index - 1, index, sink_done_cycle[index] - sink_done_cycle[index - 1]));
  endfunction

  // Runs

  task automatic run_tiles(int gap_pct, int ready_mode, int slot_factor);
    longint budget;
    budget = 5000;
    for (int tile = 0; tile < case_tiles; tile++) budget += tile_budget(tile, slot_factor);
    if (ready_mode != READY_ALWAYS) budget = budget * 3;
    watchdog_cycles = cycle + budget;
    source_gap_pct = gap_pct;
    sink_ready_mode = ready_mode;
    power_up();
    for (int tile = 0; tile < case_tiles; tile++) begin
      sink_expect(tile);
      source_send(tile, SEND_WHOLE, 0);
    end
    software_tiles(0, case_tiles);
    wait_tiles_out();
    check_idle_status("after the last tile");
    print_tile_times();
  endtask

  task automatic run_workload();
    logic [31:0] config_word;
    longint tile_cycles;

    // An idle pixel bus holds its last beat here, so this run's activity stands for power
    source_noise = 1'b0;
    run_tiles(0, READY_ALWAYS, 1);
    axil_read(ADDR_CONFIG, config_word);
    if (case_tiles < 2 || sink_done_cycle.size() != case_tiles) begin
      fail("workload needs two or more tiles, all out, to measure tile cycles");
      return;
    end

    // The largest gap is kept, because the last tile has no successor whose fill slots it carries
    tile_cycles = 0;
    for (int tile = 1; tile < case_tiles; tile++) begin
      if (planes_of(tile) != planes_of(tile - 1)) fail("workload tiles differ in plane count");
      if (sink_done_cycle[tile] - sink_done_cycle[tile - 1] > tile_cycles)
        tile_cycles = sink_done_cycle[tile] - sink_done_cycle[tile - 1];
    end
    $display("FIGURE tile_cycles %0d", tile_cycles);
    $display("FIGURE lanes %0d", config_word[4:0]);
    $display("FIGURE planes %0d", planes_of(case_tiles - 1));
  endtask

  task automatic run_feature();
    int length;
    int latency;
    int latency_words;
    int other_words;
    length = 4000;
    watchdog_cycles = length + 2000;
    feature_on = 1'b1;
    power_up();
    wait_cycles(600);
    core_reset_pulse(9);
    wait_cycles(500);
    axil_reset_pulse(6);
    wait_cycles(500);
    fork
      core_reset_pulse(13);
      axil_reset_pulse(5);
    join
    feature_valid_pct = 100;
    wait_cycles(300);
    feature_valid_pct = 15;
    wait_cycles(300);
    feature_valid_pct = 70;
    rst_n = 1'b0;
    wait_cycles(7);
    rst_n = 1'b1;

    // Both resets in scan mode reach the ports one edge after the pins
    wait_cycles(200);
    axil_wait();
    scan_mode = 1'b1;
    axil_steps(4);
    if (!s_axis_pix_tready || !s_axil_arready)
      fail("s_axis_pix_tready or s_axil_arready is low in an idle block, so the scan-mode reset cannot be seen");
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    @(negedge clk);
    if (s_axis_pix_tready || s_axil_arready)
      fail($sformatf("scan mode: one edge after both reset pins fell, s_axis_pix_tready is %0d and s_axil_arready %0d",
                     s_axis_pix_tready, s_axil_arready));
    axil_steps(5);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    axil_steps(6);
    scan_mode = 1'b0;
    while (cycle < length) @(negedge clk);
    latency = 0;
    latency_words = 0;
    other_words = 0;
    for (int lag = 0; lag < 8; lag++) begin
      if (feature_lag_words[lag] > latency_words) begin
        latency = lag;
        latency_words = feature_lag_words[lag];
      end
    end
    for (int lag = 0; lag < 8; lag++) if (lag != latency) other_words += feature_lag_words[lag];
    note($sformatf("feature bus: %0d cycles checked, %0d valid words at latency %0d, %0d at another or none",
                   feature_checked, latency_words, latency, other_words));
    if (latency_words < 1000 || other_words != 0) fail("feature bus latency is not the same for every word");
    $display("FIGURE feature_latency %0d", latency);
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    longint budget;
    int tile1_beats;
    int tile2_sent;
    bit held_done;
    longint held_cycle;
    longint reset_cycle;
    budget = 6000;
    for (int tile = 0; tile < case_tiles; tile++) budget += 2 * tile_budget(tile, 1);
    watchdog_cycles = budget;
    if (case_tiles != 3) begin
      fail("core_reset needs a case of three tiles");
      return;
    end
    power_up();

    // Tile 0 whole, tile 1 committed early and started
    sink_expect(0);
    sink_expect(1);
    source_send(0, SEND_WHOLE, 0);
    source_send(1, SEND_WHOLE, 0);
    program_tile(0);
    wait_commit_taken();
    program_tile(1);
    wait_commit_taken();
    program_tile(2);

    // A bank write held by tile 2's commit, which only the core reset can release
    held_done = 1'b0;
    fork
      begin
        axil_write(param_address(36), ~param_data[2 * PARAM_WORDS + 36], 4'hF);
        held_done = 1'b1;
        held_cycle = cycle;
      end
    join_none
    while (sink_tiles_done < 1) @(negedge clk);

    // Tile 2 trickles in while tile 1 drains, then the reset cuts both streams
    sink_ready_mode = READY_RANDOM;
    sink_ready_pct = 60;
    while (sink_beat == 0) @(negedge clk);
    source_gap_pct = 50;
    source_send(2, SEND_WHOLE, 0);
    while (sink_beat < 100) @(negedge clk);
    for (int wait_count = 0; wait_count < 64; wait_count++) begin
      if (s_axis_pix_tvalid && m_axis_depth_tvalid) break;
      @(negedge clk);
    end
    tile1_beats = sink_beat;
    tile2_sent = source_beat;
    note($sformatf("core reset with tile 1 at output beat %0d, tile 2 at input beat %0d, pixel tvalid %0d, depth tvalid %0d",
                   tile1_beats, tile2_sent, s_axis_pix_tvalid, m_axis_depth_tvalid));
    if (sink_tiles.size() != 1 || tile1_beats == 0 || source_left() != 1 || tile2_sent == 0)
      fail("core_reset could not place the reset with both streams in mid-tile");
    sink_ready_mode = READY_ALWAYS;
    source_gap_pct = 0;
    if (held_done) fail("a bank write while tile 2's commit was pending was answered before any tile start");
    @(negedge clk);
    reset_cycle = cycle;
    rst_n = 1'b0;
    source_flush();
    sink_flush();
    wait_cycles(8);

    // A beat and an AXI4-Lite read in the first cycle after the reset
    source_send(1, SEND_WHOLE, 0);
    source_send(2, SEND_WHOLE, 0);
    axil_wait();
    rst_n = 1'b1;
    axil_read(ADDR_STATUS, status);
    if (status[STATUS_PENDING] || status[STATUS_ACTIVE])
      fail($sformatf("STATUS reads 0x%08h right after the core reset, expected the commit flag and TILE_ACTIVE clear", status));
    check_read(ADDR_PLANES, param_data[2 * PARAM_WORDS], 32'hFF, "pending PLANES after a core reset");
    check_read(param_address(1), param_data[2 * PARAM_WORDS + 1], 32'hFFFF_FFFF, "pending H0 after a core reset");
    while (!held_done) @(negedge clk);
    if (held_cycle < reset_cycle) fail("the held bank write was answered before the core reset");
    check_read(param_address(36), ~param_data[2 * PARAM_WORDS + 36], 32'hFFFF_FFFF, "bank write released by the core reset");

    // Both windows stored, and nothing may start without a commit
    wait_source_idle();
    expect_no_start(3800, "after the core reset");

    sink_expect(1);
    sink_expect(2);
    program_tile(1);
    wait_commit_taken();
    program_tile(2);
    wait_tiles_out();
    check_idle_status("after tile 2");
  endtask

  task automatic run_axil_reset();
    logic [31:0] status;
    logic [31:0] data;
    longint budget;
    budget = 20000;
    for (int tile = 0; tile < case_tiles; tile++) budget += tile_budget(tile, 1);
    watchdog_cycles = budget;
    if (case_tiles != 4) begin
      fail("axil_reset needs a case of four tiles");
      return;
    end
    power_up();
    for (int tile = 0; tile < 4; tile++) sink_expect(tile);
    source_send(0, SEND_WHOLE, 0);
    source_send(1, SEND_WHOLE, 0);
    program_tile(0);
    wait_commit_taken();

    // Reset in the middle of a write of tile 1's bank, tile 0 running
    for (int word = 0; word < 10; word++)
      axil_write(param_address(word), param_data[PARAM_WORDS + word], 4'hF);
    fork
      axil_write(param_address(10), param_data[PARAM_WORDS + 10], 4'hF);
      begin
        axil_wait();
        axil_reset_pulse(6);
      end
    join
    if (write_aborted) note("AXI4-Lite reset one cycle into a write, which it cut");
    else note("AXI4-Lite reset one cycle into a write, which was answered first");
    if (sink_tiles_done != 0) fail("tile 0 finished before the AXI4-Lite reset, so the reset missed it");
    check_read(ADDR_PLANES, 32'h0, 32'hFF, "PLANES right after the AXI4-Lite reset");
    read_status(status);
    if (status[STATUS_PENDING]) fail($sformatf("STATUS 0x%08h after the AXI4-Lite reset, expected no commit pending", status));
    check_bank(-1, "pending bank after the AXI4-Lite reset");

    // Tile 0 finishes, tile 1 waits for its own commit
    while (sink_tiles_done < 1) @(negedge clk);
    wait_source_idle();
    expect_no_start(1800, "after the AXI4-Lite reset");
    program_tile(1);
    wait_commit_taken();

    // Reset between tile 2's commit and its start, tile 1 running
    program_tile(2);
    read_status(status);
    if (!status[STATUS_PENDING]) fail($sformatf("STATUS 0x%08h after tile 2's commit, expected the commit flag", status));
    if (sink_tiles_done != 1) fail("tile 1 finished before the second AXI4-Lite reset, so the reset missed it");
    axil_reset_pulse(5);
    axil_read(ADDR_STATUS, data);
    if (read_aborted || data[STATUS_PENDING])
      fail($sformatf("STATUS 0x%08h in the first cycle after the AXI4-Lite reset, expected no commit pending", data));
    check_bank(-1, "pending bank after the second AXI4-Lite reset");
    source_send(2, SEND_WHOLE, 0);
    source_send(3, SEND_WHOLE, 0);
    while (sink_tiles_done < 2) @(negedge clk);
    wait_source_idle();
    expect_no_start(1800, "after the second AXI4-Lite reset");
    program_tile(2);
    wait_commit_taken();
    program_tile(3);
    wait_tiles_out();
    check_idle_status("after tile 3");
  endtask

  task automatic run_axil();
    logic [11:0] unmapped [$];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] merged;
    logic [3:0] strobe_list [8];
    int same_cycle_words [3];
    bit met;
    longint response_edge;
    bit held_done;
    longint budget;
    budget = 40000;
    for (int tile = 0; tile < case_tiles; tile++) budget += 2 * tile_budget(tile, 1);
    watchdog_cycles = budget;
    if (case_tiles != 4) begin
      fail("axil needs a case of four tiles");
      return;
    end
    power_up();

    same_cycle_words = '{0, 36, 72};
    strobe_list = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h5, 4'hA, 4'h0, 4'hF};

    // Register map after reset
    check_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_read(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL");
    check_read(ADDR_STATUS, 32'h0, 32'h7, "STATUS after reset");
    check_read(ADDR_CONFIG, LANES_EXPECTED, 32'h1F, "CONFIG.LANES");
    check_bank(-1, "pending bank after reset");

    // Every bank word written and read back, in both orders
    for (int word = 0; word < PARAM_WORDS; word++)
      axil_write(param_address(word), bank_pattern(word, 0), 4'hF);
    for (int word = 0; word < PARAM_WORDS; word++)
      check_read(param_address(word), bank_pattern(word, 0), param_mask(word), "bank written upwards");
    for (int word = PARAM_WORDS - 1; word >= 0; word--)
      axil_write(param_address(word), bank_pattern(word, 1), 4'hF);
    for (int word = 0; word < PARAM_WORDS; word++)
      check_read(param_address(word), bank_pattern(word, 1), param_mask(word), "bank written downwards");

    // Read-only registers ignore writes, CONTROL without COMMIT sets nothing
    axil_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF);
    axil_write(ADDR_CONFIG, 32'hFFFF_FFFF, 4'hF);
    axil_write(ADDR_STATUS, 32'h0000_0003, 4'hF);
    axil_write(ADDR_CONTROL, 32'hFFFF_FFFE, 4'hF);
    axil_write(ADDR_CONTROL, 32'h0000_0001, 4'hE);
    check_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    check_read(ADDR_CONFIG, LANES_EXPECTED, 32'h1F, "CONFIG after a write");
    check_read(ADDR_STATUS, 32'h0, 32'h7, "STATUS after writes without COMMIT");
    check_read(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after writes");

    // Unmapped addresses read zero and ignore writes. Every 0x80 block outside the views is
    // touched where an alias of H0 or DELTA would fall, so a partial address decode shows.
    unmapped = '{12'h014, 12'h020, 12'h0FC, 12'h124, 12'h13C, 12'h164, 12'h17C, 12'h1A4, 12'h224, 12'h2E4, 12'h2FC};
    for (int block = 1; block < 32; block++) begin
      if (block < 2 || block > 5) begin
        unmapped.push_back(12'(block * 12'h80));
        unmapped.push_back(12'(block * 12'h80 + 12'h40 + 4 * (block % 9)));
      end
    end
    foreach (unmapped[index]) axil_write(unmapped[index], 32'hFFFF_F000 | 32'(unmapped[index]), 4'hF);
    for (int word = 0; word < PARAM_WORDS; word++)
      check_read(param_address(word), bank_pattern(word, 1), param_mask(word), "bank after unmapped writes");
    foreach (unmapped[index]) check_read(unmapped[index], 32'h0, 32'hFFFF_FFFF, "unmapped address");

    // Byte strobes on every bank word, each byte lane once enabled and once not
    for (int word = 0; word < PARAM_WORDS; word++) begin
      merged = bank_pattern(word, 1);
      value = ~merged;
      axil_write(param_address(word), value, 4'b0101);
      merged = {merged[31:24], value[23:16], merged[15:8], value[7:0]};
      check_read(param_address(word), merged, param_mask(word), "bank word after strobes 0101");
      value = bank_pattern(word, 2);
      axil_write(param_address(word), value, 4'b1010);
      merged = {value[31:24], merged[23:16], value[15:8], merged[7:0]};
      check_read(param_address(word), merged, param_mask(word), "bank word after strobes 1010");
    end
    merged = 32'h1234_5678;
    axil_write(param_address(50), merged, 4'hF);
    foreach (strobe_list[index]) begin
      value = next_random();
      axil_write(param_address(50), value, strobe_list[index]);
      for (int byte_index = 0; byte_index < 4; byte_index++)
        if (strobe_list[index][byte_index]) merged[8 * byte_index +: 8] = value[8 * byte_index +: 8];
      check_read(param_address(50), merged, 32'hFFFF_FFFF, $sformatf("DELTA word after strobes %b", strobe_list[index]));
    end
    axil_write(ADDR_PLANES, 32'h0000_0033, 4'hF);
    axil_write(ADDR_PLANES, 32'h0000_00CC, 4'hE);
    check_read(ADDR_PLANES, 32'h33, 32'hFF, "PLANES after a write without its byte strobe");
    axil_write(ADDR_PLANES, 32'hFFFF_FF44, 4'h1);
    check_read(ADDR_PLANES, 32'h44, 32'hFF, "PLANES after a write of byte 0");

    // A read and a write of one register in the same cycle return the old value. The read goes out
    // up to three cycles after the write, because the block may raise its write readies only after
    // it sees the valids, and the delay that lines up both handshakes is kept.
    foreach (same_cycle_words[index]) begin
      met = 1'b0;
      for (int delay = 0; delay < 4 && !met; delay++) begin
        axil_read(param_address(same_cycle_words[index]), value);
        fork
          axil_write(param_address(same_cycle_words[index]), ~value, 4'hF);
          begin
            axil_steps(delay);
            axil_read(param_address(same_cycle_words[index]), data);
          end
        join
        met = read_accept_edge == write_accept_edge;
        if (met) note($sformatf("read and write of 0x%03h met with the read %0d cycles later",
                                param_address(same_cycle_words[index]), delay));
      end
      if (!met) begin
        fail($sformatf("could not meet a read and a write of 0x%03h in one cycle", param_address(same_cycle_words[index])));
      end else begin
        if ((data & param_mask(same_cycle_words[index])) !== (value & param_mask(same_cycle_words[index])))
          fail($sformatf("read of 0x%03h beside a write returned 0x%08h, expected the old 0x%08h",
                         param_address(same_cycle_words[index]), data, value));
        check_read(param_address(same_cycle_words[index]), ~value, param_mask(same_cycle_words[index]),
                   "register after a same-cycle read and write");
      end
    end

    // Late commit: tile 0 stored, it waits for its commit
    write_bank(0);
    source_send(0, SEND_WHOLE, 0);
    wait_source_idle();
    expect_no_start(1800, "tile 0 stored without a commit");
    sink_expect(0);
    commit();
    wait_commit_taken();
    check_read(ADDR_STATUS, 32'h2, 32'h3, "STATUS while tile 0 runs");

    // Early commit of tile 1, then a bank write held while the flag is set
    program_tile(1);
    check_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS after an early commit");
    check_read(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a commit");
    response_edge = axil_edges;
    axil_write(ADDR_STATUS, 32'h0000_0000, 4'hF);
    axil_write(ADDR_ID, 32'h0000_0000, 4'hF);
    if (write_response_edge - response_edge > 16)
      fail("writes outside the pending bank waited while the commit flag was set");
    held_done = 1'b0;
    fork
      begin
        axil_write(param_address(1), param_data[2 * PARAM_WORDS + 1], 4'hF);
        held_done = 1'b1;
      end
      begin
        wait_cycles(20);
        check_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS beside a held write");
        check_read(param_address(1), param_data[PARAM_WORDS + 1], 32'hFFFF_FFFF, "bank word beside a held write");
        wait_cycles(1800);
        if (held_done) fail("a bank write while the commit flag was set was answered before the tile start");
        if (sink_tiles_done != 1) fail("tile 0 did not finish while tile 1 waited for its windows");
        sink_expect(1);
        source_send(1, SEND_WHOLE, 0);
      end
    join
    if (sink_tiles.size() == 0 || sink_beat != 0) fail("the held write was answered after tile 1 had finished");
    check_read(param_address(1), param_data[2 * PARAM_WORDS + 1], 32'hFFFF_FFFF, "held write after the tile start");

    // Tile 2 committed while tile 1 runs, a second commit is held and then commits the same bank again
    program_tile(2);
    held_done = 1'b0;
    fork
      begin
        commit();
        held_done = 1'b1;
      end
      begin
        wait_cycles(1800);
        if (held_done) fail("a second commit was answered before the tile start");
        check_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS beside a held commit");
        sink_expect(2);
        sink_expect(2);
        source_send(2, SEND_WHOLE, 0);
        source_send(2, SEND_WHOLE, 0);
      end
    join
    check_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS after the held commit took effect");
    wait_commit_taken();
    program_tile(3);
    sink_expect(3);
    source_send(3, SEND_WHOLE, 0);
    wait_tiles_out();
    check_idle_status("after tile 3");
  endtask

  task automatic frame_error_check(string what);
    logic [31:0] status;
    wait_source_idle();
    wait_cycles(30);
    read_status(status);
    if (status[2:0] !== 3'b101)
      fail($sformatf("STATUS 0x%08h after %s, expected FRAME_ERROR and the commit flag set, no tile active", status, what));
    axil_write(ADDR_STATUS, 32'h0000_0004, 4'hE);
    check_read(ADDR_STATUS, 32'h4, 32'h4, "FRAME_ERROR after a write without its byte strobe");
    axil_write(ADDR_STATUS, 32'hFFFF_FFFB, 4'hF);
    check_read(ADDR_STATUS, 32'h4, 32'h4, "FRAME_ERROR after writing 0 to it");
    axil_write(ADDR_STATUS, 32'h0000_0004, 4'h1);
    check_read(ADDR_STATUS, 32'h1, 32'h7, "STATUS after FRAME_ERROR was cleared");
    note($sformatf("FRAME_ERROR set by %s and cleared", what));
  endtask

  task automatic run_framing();
    longint budget;
    budget = 30000;
    for (int tile = 0; tile < case_tiles; tile++) budget += tile_budget(tile, 1);
    watchdog_cycles = budget;
    power_up();
    program_tile(0);

    // A tile cut short by tlast
    source_send(0, SEND_EARLY_LAST, 1086);
    frame_error_check("a tile with tlast on beat 1086");
    source_send(1, SEND_EARLY_LAST, 0);
    frame_error_check("a tile of one beat");

    // A tile without tlast, then beats discarded through the next tlast
    source_send(1, SEND_NO_LAST, 0);
    source_send(2, SEND_FILLER, 40);
    frame_error_check("a tile without tlast");

    // Good tiles, the first with the bank committed before the bad ones
    for (int tile = 0; tile < case_tiles; tile++) begin
      sink_expect(tile);
      source_send(tile, SEND_WHOLE, 0);
    end
    software_tiles(1, case_tiles - 1);
    wait_tiles_out();
    check_idle_status("after the good tiles");
  endtask

  // A W1C of FRAME_ERROR takes effect on the edge that raises BVALID. An early tlast is taken on each clk edge
  // from four before that edge to four after it, and the error must stay set whenever the beat was taken on the
  // edge before it or later, since the ingest handles such a beat on the W1C's edge at the earliest.
  task automatic run_frame_clear();
    logic [31:0] status;
    longint start_cycle;
    longint latency;
    longint target;
    longint offset;
    bit covered [9];
    watchdog_cycles = 40000;
    power_up();

    // W1C latency from the write's start to BVALID, with nothing to clear
    axil_align();
    start_cycle = cycle;
    axil_write(ADDR_STATUS, 32'h0000_0004, 4'hF);
    latency = bvalid_rise_cycle - start_cycle;
    check_read(ADDR_STATUS, 32'h0, 32'h7, "STATUS before the early tlast tiles");

    for (int step = -4; step <= 4; step++) begin
      // The beats ahead of the tlast beat go in first, and the ingest drains them.
      source_hold_at = 300;
      source_send(0, SEND_EARLY_LAST, 300);
      while (source_beat != 300) @(negedge clk);
      wait_cycles(40);

      // The tlast beat is released a quarter cycle after the edge ahead of its target, before the source presents it.
      axil_align();
      start_cycle = cycle;
      target = start_cycle + 8 + latency + step;
      fork
        begin
          axil_steps(4);
          axil_write(ADDR_STATUS, 32'h0000_0004, 4'hF);
        end
        begin
          do begin
            @(posedge clk);
            #(period_ns / 4.0);
          end while (cycle < target - 1);
          source_hold_at = -1;
        end
      join
      wait_source_idle();
      wait_cycles(30);
      read_status(status);

      offset = source_last_cycle - bvalid_rise_cycle;
      if (offset >= -4 && offset <= 4) covered[offset + 4] = 1'b1;
      note($sformatf("early tlast taken %0d edges from the W1C's BVALID edge, STATUS 0x%08h", offset, status));
      if (offset >= -1 && !status[STATUS_FRAME_ERROR])
        fail($sformatf("early tlast taken %0d edges from the W1C's BVALID edge: STATUS 0x%08h, expected FRAME_ERROR set",
                       offset, status));
      if (status[STATUS_FRAME_ERROR]) begin
        axil_write(ADDR_STATUS, 32'h0000_0004, 4'hF);
        check_read(ADDR_STATUS, 32'h0, 32'h7, "STATUS after the next W1C");
      end
    end

    for (int index = 0; index < 9; index++)
      if (!covered[index]) fail($sformatf("no early tlast was taken %0d edges from the W1C's BVALID edge", index - 4));
  endtask

  // Test selection
  initial begin
    bit loaded;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    if (case_name == "") begin
      case (test_name)
        "core_reset": case_name = "resets";
        "axil_reset", "backpressure", "axil", "framing", "frame_clear": case_name = "short";
        "feature": case_name = "";
        default: case_name = test_name;
      endcase
    end
    loaded = (case_name == "") ? 1'b1 : load_case(case_name);
    note($sformatf("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns));
    if (loaded) begin
      case (test_name)
        "workload": run_workload();
        "feature": run_feature();
        "core_reset": run_core_reset();
        "axil_reset": run_axil_reset();
        "backpressure": run_tiles(45, READY_STALLS, 1);
        "steep": run_tiles(0, READY_ALWAYS, 6);
        "deadview", "flat", "planes256": run_tiles(0, READY_ALWAYS, 1);
        "axil": run_axil();
        "framing": run_framing();
        "frame_clear": run_frame_clear();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
    end
    finish_checks();
    finish_bench();
  end

endmodule
