// Top-level testbench of the correlation analyzer
`timescale 1ns / 1ps

module prach_analyzer_tb;

  // Timing from the specification
  localparam int NUM_LANES      = 3;
  localparam int READOUT_START  = 5296;
  localparam int RECORD_MIN     = 10;
  localparam int RECORD_MAX     = 12;
  localparam int LANE_PERIOD    = 6321;
  localparam int SPEC_LATENCY   = 6330;
  localparam int SPEC_INTERVAL  = 2107;
  localparam real PCLK_PERIOD   = 10.0;
  localparam real RESET_LENGTH  = 80.0;
  localparam real CORE_ABORT_NS = 40.0;
  localparam int APB_TIMEOUT    = 200;

  // Case files
  localparam int OCCASIONS = 64;
  localparam int TABLES    = 8;
  localparam int ROOTS     = 8;
  localparam string CASES  = "tests/cases/";

  // Register map
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CONFIG       = 16'h0004;
  localparam logic [15:0] REG_CTRL         = 16'h0008;
  localparam logic [15:0] REG_STATUS       = 16'h000C;
  localparam logic [15:0] REG_SWAP         = 16'h0010;
  localparam logic [15:0] REG_DROPPED      = 16'h0014;
  localparam logic [15:0] REG_WIN_COUNT    = 16'h0018;
  localparam logic [15:0] REG_PROFILE_INFO = 16'h0020;
  localparam logic [15:0] REG_SRS_LEN      = 16'h0040;
  localparam logic [15:0] REG_THR          = 16'h0044;
  localparam logic [15:0] REG_WIN          = 16'h0100;
  localparam logic [15:0] REG_TWIDDLE      = 16'h0400;
  localparam logic [15:0] REG_ROOT0        = 16'h1000;
  localparam logic [15:0] REG_ROOT1        = 16'h2000;
  localparam logic [15:0] REG_PROFILE      = 16'h4000;
  localparam logic [31:0] ID_VALUE         = 32'h5052_4143;
  localparam logic [31:0] CONFIG_VALUE     = 32'h0000_0013;
  localparam int          DROPPED_LIMIT    = 65535;

  // Ports
  logic        clk_core      = 1'b0;
  logic        pclk          = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic        presetn       = 1'b1;
  logic [31:0] s_axis_tdata  = '0;
  logic [7:0]  s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] rec_data;
  wire         rec_valid;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [15:0] apb_paddr     = '0;
  logic [31:0] apb_pwdata    = '0;
  logic [3:0]  apb_pstrb     = '0;
  logic [2:0]  apb_pprot     = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

  prach_analyzer dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .rec_data      (rec_data),
    .rec_valid     (rec_valid),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run selection
  string       test_name   = "workload";
  int          seed        = 1;
  real         core_period = 1.0;
  real         pclk_phase  = 3.37;
  int unsigned rng_state   = 32'h1234_5678;
  int          errors      = 0;
  bit          checks_armed = 1'b0;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_below(input int limit);
    return (limit <= 1) ? 0 : int'(rand32() % limit);
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
  endtask

  // Case data
  logic [63:0] catalogue      [OCCASIONS];
  logic [31:0] twiddle_words  [256];
  logic [31:0] table_words    [TABLES][65];
  bit          table_present  [TABLES];
  logic [31:0] root_words     [ROOTS][1024];
  bit          root_loaded    [ROOTS];
  logic [31:0] occasion_words [OCCASIONS][1024];
  bit          occasion_loaded[OCCASIONS];
  logic [15:0] profile_words  [OCCASIONS][1024];
  bit          profile_loaded [OCCASIONS];
  logic [63:0] expected_words [OCCASIONS][TABLES][65];
  logic [9:0]  final_reads    [OCCASIONS][TABLES][65];
  int          expected_count [OCCASIONS][TABLES];
  int          case_latency   = SPEC_LATENCY;

  logic [63:0] buffer64 [65];
  logic [31:0] buffer32 [1024];
  logic [15:0] buffer16 [1024];
  logic [11:0] buffer12 [65];

  function automatic bit file_exists(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit catalogue_valid(input int n);
    return (n >= 0) && (n < OCCASIONS) && (catalogue[n] !== '1) && !$isunknown(catalogue[n]);
  endfunction

  function automatic int catalogue_root(input int n);
    return int'(catalogue[n][63:56]);
  endfunction

  function automatic logic [7:0] catalogue_tag(input int n);
    return catalogue[n][55:48];
  endfunction

  function automatic int catalogue_length(input int n);
    return int'(catalogue[n][42:32]);
  endfunction

  function automatic int catalogue_srs(input int n);
    return int'(catalogue[n][31:16]);
  endfunction

  task automatic read_cases();
    string name;
    name = {CASES, "catalogue.hex"};
    if (!file_exists(name)) fail({"missing case file ", name});
    for (int n = 0; n < OCCASIONS; n++) catalogue[n] = '1;
    $readmemh(name, catalogue);

    name = {CASES, "twiddle.hex"};
    if (!file_exists(name)) fail({"missing case file ", name});
    for (int r = 0; r < 256; r++) buffer32[r] = 'x;
    $readmemh(name, buffer32);
    for (int r = 0; r < 256; r++) begin
      twiddle_words[r] = buffer32[r];
      if ($isunknown(buffer32[r])) fail($sformatf("twiddle.hex short at line %0d", r));
    end

    name = {CASES, "latency.hex"};
    if (!file_exists(name)) fail({"missing case file ", name});
    buffer32[0] = 'x;
    $readmemh(name, buffer32, 0, 0);
    case_latency = int'(buffer32[0]);
    if (case_latency != SPEC_LATENCY)
      fail($sformatf("latency.hex gives %0d, the specification %0d", case_latency, SPEC_LATENCY));

    for (int w = 0; w < TABLES; w++) begin
      name = $sformatf("%stable_%0d.hex", CASES, w);
      table_present[w] = file_exists(name);
      if (table_present[w]) begin
        for (int i = 0; i < 65; i++) buffer32[i] = '0;
        $readmemh(name, buffer32, 0, 64);
        for (int i = 0; i < 65; i++) table_words[w][i] = buffer32[i];
      end
    end

    for (int r = 0; r < ROOTS; r++) root_loaded[r] = 1'b0;
    for (int n = 0; n < OCCASIONS; n++) begin
      occasion_loaded[n] = 1'b0;
      profile_loaded[n] = 1'b0;
      for (int w = 0; w < TABLES; w++) expected_count[n][w] = -1;
    end
  endtask

  task automatic need_root(input int root);
    string name;
    if (root < 0 || root >= ROOTS) begin
      fail($sformatf("root %0d out of range", root));
      return;
    end
    if (root_loaded[root]) return;
    name = $sformatf("%sroot_%0d.hex", CASES, root);
    if (!file_exists(name)) fail({"missing case file ", name});
    for (int k = 0; k < 1024; k++) buffer32[k] = 'x;
    $readmemh(name, buffer32);
    for (int k = 0; k < 1024; k++) root_words[root][k] = buffer32[k];
    root_loaded[root] = 1'b1;
  endtask

  task automatic need_occasion(input int n);
    string name;
    if (occasion_loaded[n]) return;
    name = $sformatf("%socc_%0d.hex", CASES, n);
    if (!file_exists(name)) fail({"missing case file ", name});
    for (int k = 0; k < 1024; k++) buffer32[k] = 'x;
    $readmemh(name, buffer32);
    for (int k = 0; k < 1024; k++) occasion_words[n][k] = buffer32[k];
    occasion_loaded[n] = 1'b1;
  endtask

  task automatic need_profile(input int n);
    string name;
    if (profile_loaded[n]) return;
    name = $sformatf("%sprof_%0d.hex", CASES, n);
    if (!file_exists(name)) fail({"missing case file ", name});
    for (int d = 0; d < 1024; d++) buffer16[d] = 'x;
    $readmemh(name, buffer16);
    for (int d = 0; d < 1024; d++) profile_words[n][d] = buffer16[d];
    profile_loaded[n] = 1'b1;
  endtask

  task automatic need_expected(input int n, input int w);
    string name;
    string final_name;
    int count;
    if (expected_count[n][w] >= 0) return;
    name = $sformatf("%sexp_%0d_%0d.hex", CASES, n, w);
    final_name = $sformatf("%sfin_%0d_%0d.hex", CASES, n, w);
    if (!file_exists(name) || !file_exists(final_name)) begin
      fail({"missing case file ", name, " or ", final_name});
      expected_count[n][w] = 0;
      return;
    end
    for (int i = 0; i < 65; i++) begin
      buffer64[i] = '1;
      buffer12[i] = '1;
    end
    $readmemh(name, buffer64);
    $readmemh(final_name, buffer12);
    count = 0;
    while (count < 65 && buffer64[count] !== '1) count++;
    for (int i = 0; i < count; i++) begin
      expected_words[n][w][i] = buffer64[i];
      final_reads[n][w][i] = buffer12[i][9:0];
      if (buffer12[i] === '1 || $isunknown(buffer12[i]))
        fail($sformatf("%s has fewer lines than %s", final_name, name));
    end
    if (buffer12[count] !== '1) fail($sformatf("%s has more lines than %s", final_name, name));
    expected_count[n][w] = count;
  endtask

  // Clocks

  bit      clocks_go      = 1'b0;

  initial begin : core_clock
    wait (clocks_go);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin : apb_clock
    wait (clocks_go);
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Register models
  int          active_bank;
  bit          swap_pending;
  int          swap_target;
  int          first_seq_model;
  bit          first_seq_known;
  int          next_seq_model;
  int          good_model;
  int          dropped_model;
  int          table_model;
  logic [31:0] ctrl_model;
  logic [15:0] threshold_model [2][3];
  int          srs_model       [2];

  task automatic reset_models();
    active_bank = 0;
    swap_pending = 1'b0;
    swap_target = 0;
    first_seq_known = 1'b0;
    first_seq_model = 0;
    next_seq_model = 0;
    good_model = 0;
    dropped_model = 0;
    table_model = -1;
    ctrl_model = '0;
    for (int b = 0; b < 2; b++) begin
      srs_model[b] = 1024;
      for (int f = 0; f < 3; f++) threshold_model[b][f] = 16'hFFFF;
    end
  endtask

  // Stream driver
  typedef enum int {GOOD, EARLY, LATE, RESERVED} ending_t;

  typedef struct packed {
    logic [7:0]  number;
    logic [7:0]  tag;
    logic [15:0] beats;
    logic [15:0] last_at;
    logic [7:0]  gap;
  } occasion_t;

  occasion_t stream_queue[$];
  occasion_t drive_item;
  bit        stream_busy  = 1'b0;
  bit        stream_flush = 1'b0;
  int        drive_next   = 0;
  int        drive_number = 0;
  int        drive_beat   = 0;
  int        pushed       = 0;

  // Inputs change only through nonblocking assignments at core edges, so the
  // design and the monitor both see the values from before the edge.
  always @(posedge clk_core) begin : stream_driver
    if (stream_flush) begin
      stream_queue.delete();
      stream_flush = 1'b0;
      stream_busy = 1'b0;
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end else begin
      // beat taken at this edge
      if (stream_busy && s_axis_tvalid && s_axis_tready === 1'b1) begin
        drive_next++;
        if (drive_next >= int'(drive_item.beats)) stream_busy = 1'b0;
      end

      if (!(stream_busy && s_axis_tvalid && s_axis_tready !== 1'b1)) begin
        if (!stream_busy && stream_queue.size() != 0) begin
          drive_item = stream_queue.pop_front();
          drive_next = 0;
          stream_busy = 1'b1;
        end
        if (!stream_busy || (drive_item.gap != 0 && rand_below(100) < int'(drive_item.gap))) begin
          s_axis_tvalid <= 1'b0;
          s_axis_tlast <= 1'b0;
          s_axis_tdata <= rand32();
        end else begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= (drive_next < 1024) ? occasion_words[drive_item.number][drive_next] : rand32();
          s_axis_tuser <= drive_item.tag;
          s_axis_tlast <= (drive_next == int'(drive_item.last_at));
          drive_number <= int'(drive_item.number);
          drive_beat <= drive_next;
        end
      end
    end
  end

  // Scoreboard
  longint cycle        = 0;
  bit     fill_open    = 1'b0;
  int     fill_seq;
  int     fill_count;
  int     fill_length;
  int     fill_number;
  int     fill_first_beat;
  int     fill_table;
  int     fill_format;
  bit     fill_drop;
  logic [15:0] fill_threshold;
  int     first_beats  = 0;
  int     records_seen = 0;
  int     completed    = 0;

  bit          flight_on     [64];
  int          flight_number [64];
  int          flight_table  [64];
  int          flight_lane   [64];
  longint      flight_t      [64];
  logic [15:0] flight_threshold [64];
  int          flight_next   [64];
  int          flight_total  [64];
  bit          flight_hold   [64];
  int          flight_list   [$];

  int     lane_residue     [NUM_LANES];
  longint lane_last_t      [NUM_LANES];
  bit     lane_profile_valid [NUM_LANES];
  int     lane_profile_number [NUM_LANES];
  int     lane_profile_seq [NUM_LANES];

  // Accepted last beats, for the throughput figures
  longint accept_cycle [$];
  int     accept_lane  [$];
  int     accept_phase [$];
  int     phase        = 0;
  int     latency_min  = 1 << 30;
  int     latency_max  = 0;

  task automatic clear_scoreboard();
    fill_open = 1'b0;
    for (int s = 0; s < 64; s++) flight_on[s] = 1'b0;
    flight_list.delete();
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_residue[l] = -1;
      lane_last_t[l] = -1;
      lane_profile_valid[l] = 1'b0;
      lane_profile_number[l] = -1;
      lane_profile_seq[l] = 0;
    end
  endtask

  function automatic int owing();
    int count = 0;
    foreach (flight_list[k]) if (flight_next[flight_list[k]] < flight_total[flight_list[k]]) count++;
    return count;
  endfunction

  function automatic logic [63:0] expected_record(input int s, input int i);
    logic [63:0] word;
    word = expected_words[flight_number[s]][flight_table[s]][i];
    word[7:2] = s[5:0];
    word[1] = (word[39:24] >= flight_threshold[s]);
    return word;
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("%016h (port %0d symbol %0d format %0d window %0d delay %0d peak %04h sum %04h seq %0d thr %0d last %0d)",
                     word, word[63:62], word[61:58], word[57:56], word[55:50], word[49:40],
                     word[39:24], word[23:8], word[7:2], word[1], word[0]);
  endfunction

  task automatic first_beat();
    fill_open = 1'b1;
    fill_seq = next_seq_model;
    next_seq_model = (next_seq_model + 1) % 64;
    first_beats++;
    fill_count = 0;
    fill_number = drive_number;
    fill_first_beat = drive_beat;
    fill_table = table_model;
    if (swap_pending) begin
      active_bank = swap_target;
      swap_pending = 1'b0;
      first_seq_model = fill_seq;
      first_seq_known = 1'b1;
    end
    fill_format = int'(s_axis_tuser[1:0]);
    fill_drop = (fill_format == 3);
    case (fill_format)
      0: fill_length = 839;
      1: fill_length = 139;
      2: fill_length = srs_model[active_bank];
      default: fill_length = 0;
    endcase
    fill_threshold = fill_drop ? 16'hFFFF : threshold_model[active_bank][fill_format];
  endtask

  task automatic start_flight();
    int s;
    int lane;
    s = fill_seq;
    lane = good_model % NUM_LANES;
    good_model++;
    if (fill_first_beat != 0 || !catalogue_valid(fill_number) || catalogue_length(fill_number) != fill_length
        || fill_table < 0) begin
      fail($sformatf("bench cannot predict the occasion with sequence %0d (occasion %0d from beat %0d, length %0d, table %0d)",
                     s, fill_number, fill_first_beat, fill_length, fill_table));
      return;
    end
    if (flight_on[s]) fail($sformatf("sequence %0d reused while its occasion is in flight", s));
    if (lane_last_t[lane] >= 0 && cycle - lane_last_t[lane] < LANE_PERIOD)
      fail($sformatf("lane %0d took beat L - 1 %0d cycles after its previous one, fewer than %0d",
                     lane, cycle - lane_last_t[lane], LANE_PERIOD));
    lane_last_t[lane] = cycle;
    need_expected(fill_number, fill_table);
    flight_on[s] = 1'b1;
    flight_number[s] = fill_number;
    flight_table[s] = fill_table;
    flight_lane[s] = lane;
    flight_t[s] = cycle;
    flight_threshold[s] = fill_threshold;
    flight_next[s] = 0;
    flight_total[s] = expected_count[fill_number][fill_table];
    flight_hold[s] = 1'b0;
    flight_list.push_back(s);
    accept_cycle.push_back(cycle);
    accept_lane.push_back(lane);
    accept_phase.push_back(phase);
  endtask

  task automatic stream_beat();
    if (!fill_open) first_beat();
    if (!fill_drop) begin
      if (s_axis_tlast && fill_count < fill_length - 1) fill_drop = 1'b1;
      else if (!s_axis_tlast && fill_count == fill_length - 1) fill_drop = 1'b1;
      else if (s_axis_tlast && fill_count == fill_length - 1) start_flight();
    end
    fill_count++;
    if (s_axis_tlast) begin
      fill_open = 1'b0;
      if (fill_drop) dropped_model++;
    end
  endtask

  task automatic take_record(input int s, input longint arrival);
    int lane;
    int i;
    int residue;
    lane = flight_lane[s];
    i = flight_next[s];
    residue = int'(arrival % NUM_LANES);
    if (lane_residue[lane] < 0) begin
      for (int other = 0; other < NUM_LANES; other++)
        if (other != lane && lane_residue[other] == residue)
          fail($sformatf("lanes %0d and %0d send records in the same residue %0d", lane, other, residue));
      lane_residue[lane] = residue;
    end else if (lane_residue[lane] != residue) begin
      fail($sformatf("lane %0d record at residue %0d, earlier ones at %0d", lane, residue, lane_residue[lane]));
    end
    if (rec_data[0] && i == flight_total[s] - 1) begin
      if (arrival - flight_t[s] != case_latency)
        fail($sformatf("sequence %0d: last record %0d cycles after its beat L - 1, expected %0d",
                       s, arrival - flight_t[s], case_latency));
      if (int'(arrival - flight_t[s]) < latency_min) latency_min = int'(arrival - flight_t[s]);
      if (int'(arrival - flight_t[s]) > latency_max) latency_max = int'(arrival - flight_t[s]);
    end
    flight_next[s]++;
    records_seen++;
  endtask

  realtime core_fall_time = -1.0;
  realtime core_rise_time = -1000.0;

  // Sampling at every core edge
  always @(posedge clk_core) begin : monitor
    logic [63:0] want;
    longint arrival;
    longint due;
    int match;
    int candidate;
    int s;
    cycle++;

    // a reset that falls in this very time step is not yet seen at the pins
    if (checks_armed && !core_rst_n && core_fall_time < $realtime) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready not low while core_rst_n is low");
      if (rec_valid !== 1'b0) fail("rec_valid not low while core_rst_n is low");
    end

    if (checks_armed && core_rst_n) begin
      if ($isunknown(s_axis_tready)) fail("s_axis_tready unknown");
      if ($isunknown(rec_valid)) fail("rec_valid unknown");
    end

    if (core_rst_n && s_axis_tvalid && s_axis_tready === 1'b1) stream_beat();

    if (core_rst_n && rec_valid === 1'b1) begin
      arrival = cycle - 1;
      match = -1;
      candidate = -1;
      if ($isunknown(rec_data)) fail($sformatf("rec_data unknown with rec_valid: %016h", rec_data));
      foreach (flight_list[k]) begin
        s = flight_list[k];
        if (flight_next[s] >= flight_total[s]) continue;
        due = flight_t[s] + READOUT_START + final_reads[flight_number[s]][flight_table[s]][flight_next[s]];
        if (arrival < due + RECORD_MIN || arrival > due + RECORD_MAX) continue;
        if (rec_data === expected_record(s, flight_next[s]) && match < 0) match = s;
        else if (candidate < 0) candidate = s;
      end
      if (match >= 0) begin
        take_record(match, arrival);
      end else if (candidate >= 0) begin
        want = expected_record(candidate, flight_next[candidate]);
        fail($sformatf("record %0d of occasion %0d (sequence %0d, table %0d) wrong\n  got      %s\n  expected %s",
                       flight_next[candidate], flight_number[candidate], candidate, flight_table[candidate],
                       describe(rec_data), describe(want)));
        take_record(candidate, arrival);
      end else begin
        fail($sformatf("unexpected record at cycle %0d: %s", arrival, describe(rec_data)));
      end
    end

    // Overdue records and finished occasions
    for (int k = 0; k < flight_list.size(); k++) begin
      s = flight_list[k];
      while (flight_next[s] < flight_total[s]) begin
        due = flight_t[s] + READOUT_START + final_reads[flight_number[s]][flight_table[s]][flight_next[s]];
        if (due + RECORD_MAX > cycle - 1) break;
        fail($sformatf("record %0d of occasion %0d (sequence %0d) missing, due %0d to %0d cycles after cycle %0d",
                       flight_next[s], flight_number[s], s, RECORD_MIN, RECORD_MAX, due));
        flight_next[s]++;
      end
      if (cycle == flight_t[s] + READOUT_START) flight_hold[s] = ctrl_model[8 + flight_lane[s]];
      if (flight_next[s] >= flight_total[s] && cycle > flight_t[s] + case_latency + 30) begin
        if (!flight_hold[s]) begin
          lane_profile_valid[flight_lane[s]] = 1'b1;
          lane_profile_number[flight_lane[s]] = flight_number[s];
          lane_profile_seq[flight_lane[s]] = s;
        end
        flight_on[s] = 1'b0;
        completed++;
        flight_list.delete(k);
        k--;
      end
    end
  end

  // Core reset loses every occasion

  always @(posedge core_rst_n) begin
    core_rise_time = $realtime;
  end

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    clear_scoreboard();
    reset_models();
    #(0.001);
    if (checks_armed && !core_rst_n) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready did not fall with core_rst_n");
      if (rec_valid !== 1'b0) fail("rec_valid did not fall with core_rst_n");
    end
  end

  always @(negedge clk_core) begin
    if (checks_armed && !core_rst_n && (s_axis_tready !== 1'b0 || rec_valid !== 1'b0))
      fail("s_axis_tready or rec_valid high while core_rst_n is low");
  end

  // APB master, driven at pclk edges like the stream
  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;

  apb_state_t  apb_state      = APB_IDLE;
  bit          apb_request    = 1'b0;
  bit          apb_lock       = 1'b0;
  bit          apb_write_req  = 1'b0;
  logic [15:0] apb_address    = '0;
  logic [31:0] apb_wdata_req  = '0;
  logic [3:0]  apb_strobe_req = '0;
  realtime     apb_start_time = 0.0;
  int          apb_cycles     = 0;
  int          apb_finished   = 0;
  int          apb_answer     = 0;
  logic [31:0] apb_rdata_out  = '0;
  bit          apb_slverr_out = 1'b0;
  bit          apb_aborted    = 1'b0;
  bit          apb_cut        = 1'b0;

  task automatic apb_setup();
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_write_req;
    apb_paddr <= apb_address;
    apb_pwdata <= apb_write_req ? apb_wdata_req : rand32();
    apb_pstrb <= apb_write_req ? apb_strobe_req : 4'h0;
    apb_pprot <= 3'(rand_below(8));
    apb_start_time = $realtime;
    apb_cut = !core_rst_n;
    apb_aborted = 1'b0;
    apb_cycles = 0;
    apb_state = APB_SETUP;
  endtask

  task automatic apb_end();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_state = APB_IDLE;
    apb_request = 1'b0;
    apb_finished++;
  endtask

  always @(posedge pclk) begin : apb_master
    if (checks_armed && !presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail("apb_pready or apb_pslverr high while presetn is low");
    case (apb_state)
      APB_IDLE: begin
        if (apb_request && presetn) apb_setup();
      end
      APB_SETUP: begin
        apb_penable <= 1'b1;
        apb_state = APB_ACCESS;
      end
      default: begin
        apb_cycles++;
        if (core_fall_time >= apb_start_time) apb_cut = 1'b1;
        if (apb_pready === 1'b1) begin
          apb_rdata_out = apb_prdata;
          apb_slverr_out = apb_pslverr;
          apb_answer = apb_cycles;
          if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
            fail($sformatf("apb_pslverr unknown, address %04h", apb_address));
          if (!apb_write_req && $isunknown(apb_prdata)) fail($sformatf("apb_prdata unknown, address %04h", apb_address));
          if (apb_slverr_out && apb_rdata_out !== '0)
            fail($sformatf("failed access to %04h returned %08h, not 0", apb_address, apb_rdata_out));
          if (core_fall_time >= apb_start_time && $realtime - core_fall_time > CORE_ABORT_NS + 0.01)
            fail($sformatf("access to %04h answered %0.1f ns after core_rst_n fell", apb_address,
                           $realtime - core_fall_time));
          apb_end();
        end else begin
          if (apb_pready !== 1'b0) fail($sformatf("apb_pready unknown, address %04h", apb_address));
          if (core_fall_time >= apb_start_time && $realtime - core_fall_time > CORE_ABORT_NS + 0.01) begin
            fail($sformatf("access to %04h still open %0.1f ns after core_rst_n fell", apb_address,
                           $realtime - core_fall_time));
            apb_rdata_out = 'x;
            apb_slverr_out = 1'b1;
            apb_end();
          end else if (apb_cycles > APB_TIMEOUT) begin
            fail($sformatf("no answer to the access to %04h", apb_address));
            apb_rdata_out = 'x;
            apb_slverr_out = 1'b1;
            apb_end();
          end
        end
      end
    endcase
  end

  // APB reset answers at once and ends the master's access
  always @(negedge presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_state != APB_IDLE) begin
      apb_aborted = 1'b1;
      apb_rdata_out = '0;
      apb_slverr_out = 1'b0;
      apb_state = APB_IDLE;
      apb_request = 1'b0;
      apb_finished++;
    end
    #(0.001);
    if (checks_armed && !presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail("apb_pready or apb_pslverr did not fall with presetn");
  end

  class bench;

    // Occasion selection
    function automatic int find_occasion(input int format, input int root, input int length, input int skip);
      int found = 0;
      logic [7:0] tag;
      for (int n = 0; n < OCCASIONS; n++) begin
        if (!catalogue_valid(n)) continue;
        tag = catalogue_tag(n);
        if (int'(tag[1:0]) != format) continue;
        if (root >= 0 && catalogue_root(n) != root) continue;
        if (length >= 0 && catalogue_length(n) != length) continue;
        if (found == skip) return n;
        found++;
      end
      return -1;
    endfunction

    function automatic int count_occasions(input int format, input int root, input int length);
      int found = 0;
      while (find_occasion(format, root, length, found) >= 0) found++;
      return found;
    endfunction

    // EARLY puts tlast on beat cut, LATE on beat L - 1 + cut
    task automatic push_occasion(input int n, input int gap, input ending_t ending, input int cut);
      occasion_t item;
      int length;
      if (!catalogue_valid(n)) begin
        fail($sformatf("occasion %0d is not in the catalogue", n));
        return;
      end
      need_occasion(n);
      length = catalogue_length(n);
      item.number = n[7:0];
      item.tag = catalogue_tag(n);
      item.gap = gap[7:0];
      item.beats = length[15:0];
      item.last_at = 16'(length - 1);
      case (ending)
        EARLY: begin
          item.beats = 16'(cut + 1);
          item.last_at = 16'(cut);
        end
        LATE: begin
          item.beats = 16'(length + cut);
          item.last_at = 16'(length - 1 + cut);
        end
        RESERVED: item.tag[1:0] = 2'd3;
        default: ;
      endcase
      stream_queue.push_back(item);
      pushed++;
    endtask

    task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, input bit start_now,
                              output logic [31:0] rdata, output bit slverr, output bit aborted, output bit cut);
      int ticket;
      while (apb_lock) @(posedge pclk);
      apb_lock = 1'b1;
      apb_write_req = write;
      apb_address = address;
      apb_wdata_req = wdata;
      apb_strobe_req = strobe;
      ticket = apb_finished + 1;
      if (start_now) apb_setup();
      else apb_request = 1'b1;
      wait (apb_finished >= ticket);
      rdata = apb_rdata_out;
      slverr = apb_slverr_out;
      aborted = apb_aborted;
      cut = apb_cut;
      apb_lock = 1'b0;
    endtask

    task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error);
      logic [31:0] rdata;
      bit slverr, aborted, cut;
      apb_access(1'b1, address, data, 4'hF, 1'b0, rdata, slverr, aborted, cut);
      if (aborted || cut) fail($sformatf("write to %04h cut by a reset", address));
      else if (slverr != expect_error)
        fail($sformatf("write of %08h to %04h ended with PSLVERR %0d, expected %0d", data, address, slverr, expect_error));
    endtask

    task automatic apb_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error);
      bit slverr, aborted, cut;
      apb_access(1'b0, address, '0, 4'h0, 1'b0, data, slverr, aborted, cut);
      if (aborted || cut) fail($sformatf("read of %04h cut by a reset", address));
      else if (slverr != expect_error)
        fail($sformatf("read of %04h ended with PSLVERR %0d, expected %0d", address, slverr, expect_error));
    endtask

    task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
      logic [31:0] data;
      apb_read(address, data, 1'b0);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("read of %04h gave %08h, expected %08h (mask %08h)", address, data, expected, mask));
    endtask

    // Register helpers
    function automatic logic [15:0] srs_register(input int bank);
      return REG_SRS_LEN + 16'(16 * bank);
    endfunction

    function automatic logic [15:0] threshold_register(input int bank, input int format);
      return REG_THR + 16'(16 * bank + 4 * format);
    endfunction

    function automatic logic [15:0] root_register(input int bank, input int k);
      return (bank == 0 ? REG_ROOT0 : REG_ROOT1) + 16'(4 * k);
    endfunction

    task automatic write_ctrl(input logic [31:0] value);
      apb_write(REG_CTRL, value, 1'b0);
      ctrl_model = value & 32'h0000_0701;
    endtask

    task automatic set_stream(input bit enable);
      write_ctrl({ctrl_model[31:1], enable});
    endtask

    task automatic set_hold(input int lane, input bit hold);
      logic [31:0] value;
      value = ctrl_model;
      value[8 + lane] = hold;
      write_ctrl(value);
    endtask

    task automatic write_threshold(input int bank, input int format, input logic [15:0] value);
      apb_write(threshold_register(bank, format), {16'h0, value}, 1'b0);
      threshold_model[bank][format] = value;
    endtask

    task automatic write_srs(input int bank, input int length);
      apb_write(srs_register(bank), length, 1'b0);
      srs_model[bank] = length;
    endtask

    task automatic request_swap(input int bank);
      apb_write(REG_SWAP, bank, 1'b0);
      if (bank != active_bank && !(swap_pending && swap_target == bank)) begin
        swap_pending = 1'b1;
        swap_target = bank;
      end
    endtask

    task automatic load_twiddles();
      for (int r = 0; r < 256; r++) apb_write(REG_TWIDDLE + 16'(4 * r), twiddle_words[r], 1'b0);
    endtask

    task automatic load_root(input int bank, input int root, input int words);
      need_root(root);
      for (int k = 0; k < words; k++) apb_write(root_register(bank, k), root_words[root][k], 1'b0);
    endtask

    task automatic load_table(input int w);
      int count;
      if (w < 0 || !table_present[w]) begin
        fail($sformatf("window table %0d missing", w));
        return;
      end
      count = int'(table_words[w][0]);
      apb_write(REG_WIN_COUNT, count, 1'b0);
      for (int i = 0; i < count; i++) apb_write(REG_WIN + 16'(4 * i), table_words[w][1 + i], 1'b0);
      table_model = w;
    endtask

    task automatic median_peak(input int n, input int w, output logic [15:0] value);
      logic [15:0] peaks[$];
      need_expected(n, w);
      for (int i = 0; i < expected_count[n][w]; i++) peaks.push_back(expected_words[n][w][i][39:24]);
      peaks.sort();
      value = (peaks.size() == 0) ? 16'h8000 : peaks[peaks.size() / 2];
    endtask

    // Waits
    task automatic wait_cycles(input int count);
      repeat (count) @(posedge clk_core);
    endtask

    task automatic wait_first_beats(input int count);
      longint limit;
      limit = cycle + 40000;
      while (first_beats < count && cycle < limit) @(posedge clk_core);
      if (first_beats < count) fail($sformatf("first beat %0d never accepted", count));
    endtask

    task automatic wait_stream_idle();
      longint limit;
      limit = cycle + 200000;
      while ((stream_queue.size() != 0 || stream_busy) && cycle < limit) @(posedge clk_core);
      if (stream_queue.size() != 0 || stream_busy) fail("stream never drained");
    endtask

    task automatic wait_quiet();
      longint limit;
      wait_stream_idle();
      limit = cycle + 20000;
      while ((flight_list.size() != 0 || fill_open) && cycle < limit) @(posedge clk_core);
      if (flight_list.size() != 0) fail($sformatf("%0d occasions never finished", flight_list.size()));
    endtask

    task automatic wait_not_in_flight();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        apb_read(REG_STATUS, status, 1'b0);
        polls++;
        if (status[2]) #(200.0);
      end while (status[2] && polls < 200);
      if (status[2]) fail("STATUS in flight never fell");
    endtask

    task automatic drain();
      set_stream(1'b0);
      wait_stream_idle();
      wait_not_in_flight();
      if (owing() != 0) fail($sformatf("STATUS in flight low with %0d occasions still owing records", owing()));
    endtask

    // Checks of whole registers
    task automatic check_status(input int in_flight);
      logic [31:0] status;
      apb_read(REG_STATUS, status, 1'b0);
      if (status[0] !== active_bank[0]) fail($sformatf("STATUS active bank %0d, expected %0d", status[0], active_bank));
      if (status[1] !== swap_pending) fail($sformatf("STATUS swap pending %0d, expected %0d", status[1], swap_pending));
      if (in_flight >= 0 && status[2] !== in_flight[0])
        fail($sformatf("STATUS in flight %0d, expected %0d", status[2], in_flight));
      if (first_seq_known && int'(status[13:8]) != first_seq_model)
        fail($sformatf("STATUS first_seq %0d, expected %0d", status[13:8], first_seq_model));
      if (!stream_busy && !fill_open && int'(status[21:16]) != next_seq_model)
        fail($sformatf("STATUS next_seq %0d, expected %0d", status[21:16], next_seq_model));
      if (in_flight == 0 && status[26:24] !== 3'b000) fail($sformatf("STATUS lane busy %b with nothing in flight", status[26:24]));
      if ((status & 32'hF8C0_C0F8) !== '0) fail($sformatf("STATUS reserved bits set: %08h", status));
    endtask

    // DROPPED holds at its limit
    task automatic check_dropped();
      logic [31:0] value;
      int expected;
      expected = (dropped_model > DROPPED_LIMIT) ? DROPPED_LIMIT : dropped_model;
      apb_read(REG_DROPPED, value, 1'b0);
      if (value !== 32'(expected))
        fail($sformatf("DROPPED %0d (%08h), expected %0d after %0d drops", value[15:0], value, expected, dropped_model));
    endtask

    task automatic check_reset_values();
      apb_expect(REG_ID, ID_VALUE, '1);
      apb_expect(REG_CONFIG, CONFIG_VALUE, '1);
      apb_expect(REG_CTRL, 0, '1);
      apb_expect(REG_DROPPED, 0, '1);
      apb_expect(REG_WIN_COUNT, 1, '1);
      apb_expect(REG_WIN + 16'(4 * rand_below(64)), 32'h0400_0000, '1);
      for (int l = 0; l < NUM_LANES; l++) apb_expect(REG_PROFILE_INFO + 16'(4 * l), 0, '1);
      for (int b = 0; b < 2; b++) begin
        apb_expect(srs_register(b), 1024, '1);
        for (int f = 0; f < 3; f++) apb_expect(threshold_register(b, f), 32'h0000_FFFF, '1);
      end
      check_status(0);
    endtask

    task automatic check_banks();
      for (int b = 0; b < 2; b++) begin
        apb_expect(srs_register(b), srs_model[b], '1);
        for (int f = 0; f < 3; f++) apb_expect(threshold_register(b, f), {16'h0, threshold_model[b][f]}, '1);
      end
    endtask

    // Profile of a lane's last pass
    task automatic check_profile_word(input int lane, input int j);
      logic [31:0] data;
      int n;
      if (!lane_profile_valid[lane]) begin
        fail($sformatf("lane %0d has no profile to read", lane));
        return;
      end
      n = lane_profile_number[lane];
      need_profile(n);
      apb_read(REG_PROFILE + 16'(2048 * lane + 4 * j), data, 1'b0);
      if (data !== {profile_words[n][2 * j + 1], profile_words[n][2 * j]})
        fail($sformatf("PROFILE[%0d][%0d] %08h, expected %04h%04h from occasion %0d", lane, j, data,
                       profile_words[n][2 * j + 1], profile_words[n][2 * j], n));
    endtask

    task automatic check_profile(input int lane, input int words);
      logic [31:0] info;
      int j;
      apb_read(REG_PROFILE_INFO + 16'(4 * lane), info, 1'b0);
      if (info[8] !== lane_profile_valid[lane] || info[9] !== 1'b0
          || (lane_profile_valid[lane] && int'(info[5:0]) != lane_profile_seq[lane]))
        fail($sformatf("PROFILE_INFO[%0d] %08h, expected valid %0d sequence %0d, not writing", lane, info,
                       lane_profile_valid[lane], lane_profile_seq[lane]));
      if (!lane_profile_valid[lane]) return;
      for (int count = 0; count < words; count++) begin
        j = (words >= 512) ? count : rand_below(512);
        if (words < 512 && count < 2) j = (count == 0) ? 0 : 511;
        check_profile_word(lane, j);
      end
    endtask

    // Twiddles and the roots of bank 1 survive a core reset
    task automatic check_memories(input int root, input int words, input int samples);
      int r;
      int k;
      for (int i = 0; i < samples; i++) begin
        r = (i == 0) ? 0 : (i == 1) ? 255 : rand_below(256);
        apb_expect(REG_TWIDDLE + 16'(4 * r), twiddle_words[r], '1);
        k = (i == 0) ? 0 : (i == 1) ? words - 1 : rand_below(words);
        apb_expect(root_register(1, k), root_words[root][k], '1);
      end
    endtask

    // Resets
    task automatic pulse_core_reset(input real length);
      core_rst_n = 1'b0;
      #(length);
      core_rst_n = 1'b1;
    endtask

    task automatic pulse_apb_reset(input real length);
      presetn = 1'b0;
      #(length);
      presetn = 1'b1;
    endtask

    task automatic pulse_both_resets(input real length);
      core_rst_n = 1'b0;
      presetn = 1'b0;
      #(length);
      core_rst_n = 1'b1;
      presetn = 1'b1;
    endtask

    // Start-up common to every run
    task automatic start_up(input bit first_access_at_once);
      logic [31:0] data;
      bit slverr, aborted, cut;
      read_cases();
      reset_models();
      clear_scoreboard();
      clocks_go = 1'b1;
      #(0.1);
      core_rst_n = 1'b0;
      presetn = 1'b0;
      #(0.1);
      checks_armed = 1'b1;
      #(RESET_LENGTH + 17.3 + 0.001 * rand_below(10000));
      core_rst_n = 1'b1;
      #(0.001 * rand_below(3000));
      presetn = 1'b1;
      if (first_access_at_once) begin
        access_at_once(REG_ID, ID_VALUE);
      end else begin
        repeat (3) @(posedge pclk);
      end
      check_reset_values();
    endtask

    // Configuration of one bank for a set of occasions
    task automatic prepare_bank(input int bank, input int root, input int words, input int srs,
                                input int sample, input int w);
      logic [15:0] threshold;
      load_root(bank, root, words);
      write_srs(bank, srs);
      median_peak(sample, w, threshold);
      for (int f = 0; f < 3; f++) write_threshold(bank, f, threshold);
    endtask

    task automatic push_copies(input int format, input int root, input int length, input int count, input int gap,
                               input int offset);
      int available;
      available = count_occasions(format, root, length);
      if (available == 0) begin
        fail($sformatf("no occasion of format %0d, root %0d, length %0d in the catalogue", format, root, length));
        return;
      end
      for (int i = 0; i < count; i++)
        push_occasion(find_occasion(format, root, length, (i + offset) % available), gap, GOOD, 0);
    endtask

    // Throughput figures
    task automatic report_workload();
      longint span;
      int intervals;
      longint lane_gap;
      longint previous [NUM_LANES];
      span = 0;
      intervals = 0;
      lane_gap = 0;
      for (int p = 1; p <= 2; p++) begin
        longint first;
        longint last;
        int count;
        first = -1;
        count = 0;
        for (int l = 0; l < NUM_LANES; l++) previous[l] = -1;
        foreach (accept_cycle[i]) begin
          if (accept_phase[i] != p) continue;
          if (first < 0) first = accept_cycle[i];
          last = accept_cycle[i];
          count++;
          if (previous[accept_lane[i]] >= 0) begin
            if (accept_cycle[i] - previous[accept_lane[i]] > lane_gap) lane_gap = accept_cycle[i] - previous[accept_lane[i]];
            if (accept_cycle[i] - previous[accept_lane[i]] > LANE_PERIOD)
              fail($sformatf("sustained stream: lane %0d waited %0d cycles between beats L - 1, more than %0d",
                             accept_lane[i], accept_cycle[i] - previous[accept_lane[i]], LANE_PERIOD));
          end
          previous[accept_lane[i]] = accept_cycle[i];
        end
        if (count > 1) begin
          span += last - first;
          intervals += count - 1;
        end
      end
      if (intervals == 0) begin
        fail("no sustained occasions measured");
        return;
      end
      if ((span + intervals / 2) / intervals > SPEC_INTERVAL)
        fail($sformatf("sustained stream took one occasion every %0d cycles, more than %0d", span / intervals, SPEC_INTERVAL));
      $display("FIGURE interval_cycles %0d", (span + intervals / 2) / intervals);
      $display("FIGURE lane_cycles %0d", lane_gap);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    endtask

    // Runs
    task automatic run_workload();
      int root;
      int sample;
      int short_sample;
      logic [15:0] threshold;
      start_up(1'b0);
      load_twiddles();

      // Root with both lengths, short prefix first
      root = -1;
      for (int i = 0; i < count_occasions(1, -1, 139) && root < 0; i++) begin
        short_sample = find_occasion(1, -1, 139, i);
        if (count_occasions(0, catalogue_root(short_sample), 839) > 0) root = catalogue_root(short_sample);
      end
      if (root < 0) begin
        fail("no root with occasions of length 839 and 139");
        return;
      end
      sample = find_occasion(0, root, 839, 0);
      prepare_bank(1, root, 139, 1024, short_sample, 0);
      load_table(0);
      request_swap(1);

      // Sustained L = 139 while bank 0 loads
      phase = 1;
      $display("FIGURE traffic_start_ns %0d", int'($realtime));
      push_copies(1, root, 139, 37, 0, 0);
      set_stream(1'b1);
      wait_first_beats(1);
      prepare_bank(0, root, 839, 1024, sample, 0);
      median_peak(find_occasion(0, root, 839, 1), 1, threshold);
      write_threshold(0, 0, threshold);
      request_swap(0);
      if (stream_queue.size() < 3) fail("sustained part ended before the root was loaded");
      wait_stream_idle();
      drain();

      // Sustained L = 839 with the second table
      phase = 2;
      load_table(1);
      push_copies(0, root, 839, 16, 0, 5);
      set_stream(1'b1);
      wait_quiet();
      $display("FIGURE traffic_end_ns %0d", int'($realtime));
      phase = 0;

      check_status(0);
      for (int l = 0; l < NUM_LANES; l++) check_profile(l, 24);
      report_workload();
    endtask

    task automatic run_formats();
      int root_srs;
      int root_prach;
      int n;
      int gap_limit;
      logic [15:0] threshold;
      start_up(1'b0);
      load_twiddles();
      gap_limit = 20 + rand_below(40);

      // SRS of 624 on bank 1
      n = find_occasion(2, -1, 624, 0);
      root_srs = catalogue_root(n);
      prepare_bank(1, root_srs, 1024, 624, n, 4);
      load_table(4);
      request_swap(1);
      set_stream(1'b1);
      for (int i = 0; i < count_occasions(2, root_srs, 624); i++)
        push_occasion(find_occasion(2, root_srs, 624, i), rand_below(gap_limit), GOOD, 0);
      wait_first_beats(1);

      // PRACH on bank 0, loaded while bank 1 streams
      n = find_occasion(0, -1, 839, 0);
      root_prach = catalogue_root(n);
      prepare_bank(0, root_prach, 839, 1024, n, 4);
      median_peak(find_occasion(1, root_prach, 139, 0), 4, threshold);
      write_threshold(0, 1, threshold);
      request_swap(0);
      for (int i = 0; i < 6; i++) begin
        n = (i % 2 == 0) ? find_occasion(0, root_prach, 839, rand_below(count_occasions(0, root_prach, 839)))
                         : find_occasion(1, root_prach, 139, rand_below(count_occasions(1, root_prach, 139)));
        push_occasion(n, rand_below(gap_limit), GOOD, 0);
      end
      wait_first_beats(count_occasions(2, root_srs, 624) + 1);

      // SRS of 1,024 on bank 1 once its length is rewritten
      write_srs(1, 1024);
      n = find_occasion(2, root_srs, 1024, 0);
      median_peak(n, 1, threshold);
      write_threshold(1, 2, threshold);
      wait_stream_idle();
      drain();
      load_table(1);
      request_swap(1);
      set_stream(1'b1);
      for (int i = 0; i < count_occasions(2, root_srs, 1024); i++)
        push_occasion(find_occasion(2, root_srs, 1024, i), rand_below(gap_limit), GOOD, 0);
      wait_quiet();
      check_status(0);
      check_dropped();
      for (int l = 0; l < NUM_LANES; l++) check_profile(l, 16);
    endtask

    task automatic run_apb();
      logic [31:0] data;
      logic [15:0] saved_threshold;
      logic [15:0] unmapped [12];
      logic [15:0] read_only [7];
      logic [3:0]  strobes [10];
      bit slverr, aborted, cut;
      int root;
      int n;
      int w;
      longint t;
      start_up(1'b0);

      // Byte address bits and write-only SWAP
      for (int b = 1; b < 4; b++) apb_expect(REG_ID + 16'(b), ID_VALUE, '1);
      apb_expect(REG_SWAP, 0, '1);

      // Unmapped addresses
      unmapped = '{16'h001C, 16'h002C, 16'h0030, 16'h003C, 16'h0060, 16'h00FC,
                   16'h0200, 16'h0800, 16'h0FFC, 16'h3000, 16'h5800, 16'hFFFC};
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], data, 1'b1);
        apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      end

      // Read-only registers
      read_only = '{REG_ID, REG_CONFIG, REG_STATUS, REG_DROPPED, REG_PROFILE_INFO, REG_PROFILE_INFO + 16'd8,
                    REG_PROFILE + 16'h0804};
      foreach (read_only[i]) apb_write(read_only[i], 32'h0000_0001, 1'b1);
      check_reset_values();

      // Strobes other than all four
      strobes = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h7, 4'hE, 4'hB, 4'hD};
      foreach (strobes[i]) begin
        apb_access(1'b1, (i % 2 == 0) ? REG_WIN_COUNT : threshold_register(1, 0), 32'h0000_0005, strobes[i], 1'b0,
                   data, slverr, aborted, cut);
        if (!slverr) fail($sformatf("write with strobe %h accepted", strobes[i]));
      end
      apb_expect(REG_WIN_COUNT, 1, '1);
      apb_expect(threshold_register(1, 0), 32'h0000_FFFF, '1);

      // Value checks and reserved bits
      apb_write(REG_WIN_COUNT, 0, 1'b1);
      apb_write(REG_WIN_COUNT, 65, 1'b1);
      apb_expect(REG_WIN_COUNT, 1, '1);
      apb_write(REG_WIN_COUNT, 32'hFFFF_FF80 | 64, 1'b0);
      apb_expect(REG_WIN_COUNT, 64, '1);
      apb_write(REG_WIN_COUNT, 1, 1'b0);
      apb_write(REG_WIN + 16'd20, (3 << 16) | 7, 1'b1);
      apb_write(REG_WIN + 16'd20, (1025 << 16) | 7, 1'b1);
      apb_write(REG_WIN + 16'd20, 7, 1'b1);
      apb_expect(REG_WIN + 16'd20, 32'h0400_0000, '1);
      apb_write(REG_WIN + 16'd20, (4 << 16) | 1023, 1'b0);
      apb_expect(REG_WIN + 16'd20, (4 << 16) | 1023, '1);
      apb_write(REG_WIN + 16'd24, 32'hF800_FC00 | (100 << 16) | 1023, 1'b0);
      apb_expect(REG_WIN + 16'd24, (100 << 16) | 1023, '1);
      apb_write(REG_WIN + 16'd28, (32'd700 << 16) | 32'd3, 1'b0);
      apb_expect(REG_WIN + 16'd28, (32'd700 << 16) | 32'd3, '1);
      apb_write(REG_WIN + 16'd28, (32'd323 << 16) | 32'd1020, 1'b0);
      apb_expect(REG_WIN + 16'd28, (32'd323 << 16) | 32'd1020, '1);
      apb_write(srs_register(1), 0, 1'b1);
      apb_write(srs_register(1), 1025, 1'b1);
      apb_expect(srs_register(1), 1024, '1);
      apb_write(srs_register(1), 32'hFFFF_F800 | 2, 1'b0);
      apb_expect(srs_register(1), 2, '1);
      write_srs(1, 1024);
      apb_write(threshold_register(1, 1), 32'hABCD_1234, 1'b0);
      apb_expect(threshold_register(1, 1), 32'h0000_1234, '1);
      write_ctrl(32'h0000_0700);
      apb_write(REG_CTRL, 32'hFFFF_FFFE, 1'b0);
      apb_expect(REG_CTRL, 32'h0000_0700, '1);
      write_ctrl(32'h0);

      // Active bank and its roots
      apb_write(threshold_register(0, 0), 32'h0000_1111, 1'b1);
      apb_write(srs_register(0), 500, 1'b1);
      apb_write(root_register(0, 3), 32'h1234_5678, 1'b1);
      apb_read(root_register(0, 3), data, 1'b1);
      apb_expect(threshold_register(0, 2), 32'h0000_FFFF, '1);

      // Twiddles and roots, loaded and read back
      load_twiddles();
      for (int i = 0; i < 10; i++) begin
        int r;
        r = (i == 0) ? 0 : (i == 1) ? 255 : rand_below(256);
        apb_expect(REG_TWIDDLE + 16'(4 * r), twiddle_words[r], '1);
      end
      n = find_occasion(1, -1, 139, 0);
      root = catalogue_root(n);
      prepare_bank(1, root, 139, 1024, n, 2);
      for (int i = 0; i < 10; i++) begin
        int k;
        k = (i == 0) ? 0 : (i == 1) ? 138 : rand_below(139);
        apb_expect(root_register(1, k), root_words[root][k], '1);
      end
      request_swap(1);

      // 64 windows of four, wrapping past 1,023
      w = -1;
      for (int v = 0; v < TABLES; v++)
        if (table_present[v] && table_words[v][0] == 64 && table_words[v][64][26:16] == 4) w = v;
      if (w < 0) fail("no case table of 64 windows of length 4");
      load_table(w);
      set_stream(1'b1);
      push_occasion(n, 0, GOOD, 0);
      wait_first_beats(1);
      check_status(1);

      // Table writes refused in flight
      apb_write(REG_WIN, (16 << 16) | 5, 1'b1);
      apb_write(REG_WIN_COUNT, 3, 1'b1);
      apb_write(REG_TWIDDLE + 16'd8, 32'h0, 1'b1);
      apb_read(REG_TWIDDLE + 16'd8, data, 1'b1);
      apb_expect(REG_WIN, table_words[w][1], '1);
      apb_expect(REG_WIN_COUNT, table_words[w][0], '1);
      wait_stream_idle();
      t = lane_last_t[0];
      while (cycle < t + 3000) @(posedge clk_core);
      apb_read(REG_STATUS, data, 1'b0);
      if (data[2] !== 1'b1 || data[24] !== 1'b1) fail($sformatf("STATUS %08h mid-correlation, in flight and lane 0 busy expected", data));
      while (cycle < t + READOUT_START + 200) @(posedge clk_core);
      apb_read(REG_PROFILE_INFO, data, 1'b0);
      if (data[9] !== 1'b1) fail($sformatf("PROFILE_INFO[0] %08h during the readout, writing expected", data));
      wait_quiet();
      wait_not_in_flight();

      // Every bit of the now inactive bank's SRS_LEN
      write_srs(0, 341);
      apb_expect(srs_register(0), 341, '1);
      write_srs(0, 682);
      apb_expect(srs_register(0), 682, '1);

      // a threshold write leaves the bank's SRS_LEN alone
      saved_threshold = threshold_model[0][0];
      write_threshold(0, 0, 16'h5A5A);
      apb_expect(srs_register(0), 682, '1);
      write_srs(0, 341);
      write_threshold(0, 1, threshold_model[0][1]);
      apb_expect(srs_register(0), 341, '1);
      write_threshold(0, 0, saved_threshold);
      write_srs(0, 1024);

      // CTRL and window writes leave both banks alone
      write_ctrl(ctrl_model);
      check_banks();
      apb_write(REG_WIN, table_words[w][1], 1'b0);
      check_banks();

      // One window of 1,024 after the flight
      w = -1;
      for (int v = 0; v < TABLES; v++)
        if (table_present[v] && table_words[v][0] == 1 && table_words[v][1][26:16] == 1024) w = v;
      if (w < 0) fail("no case table of one window of 1,024");
      apb_write(REG_TWIDDLE + 16'd8, twiddle_words[2], 1'b0);
      apb_expect(REG_TWIDDLE + 16'd8, twiddle_words[2], '1);
      load_table(w);
      push_occasion(find_occasion(1, root, 139, 1), 0, GOOD, 0);
      push_occasion(find_occasion(1, root, 139, 2), 0, GOOD, 0);
      push_occasion(find_occasion(1, root, 139, 0), 0, GOOD, 0);

      // lane busy bits in STATUS while the three occasions transform
      wait_stream_idle();
      wait_cycles(100);
      t = cycle;
      apb_read(REG_STATUS, data, 1'b0);
      for (int l = 0; l < NUM_LANES; l++)
        if (lane_last_t[l] > 0 && t > lane_last_t[l] + 20 && cycle < lane_last_t[l] + 6300 && data[24 + l] !== 1'b1)
          fail($sformatf("STATUS %08h while lane %0d transforms, its busy bit expected", data, l));
      wait_quiet();
      check_status(0);

      // Whole profile of one lane
      check_profile(1, 512);
      check_profile(0, 16);
      check_profile(2, 16);

      // Profile hold keeps the last pass
      set_hold(0, 1'b1);
      push_occasion(find_occasion(1, root, 139, 3), 0, GOOD, 0);
      wait_stream_idle();
      t = lane_last_t[0];
      while (cycle < t + READOUT_START + 200) @(posedge clk_core);
      apb_read(REG_PROFILE_INFO, data, 1'b0);
      if (data[9] !== 1'b0) fail($sformatf("PROFILE_INFO[0] %08h during a held readout, not writing expected", data));
      wait_quiet();
      check_profile(0, 32);
      set_hold(0, 1'b0);
      push_occasion(find_occasion(1, root, 139, 4), 0, GOOD, 0);
      push_occasion(find_occasion(1, root, 139, 5), 0, GOOD, 0);
      push_occasion(find_occasion(1, root, 139, 6), 0, GOOD, 0);
      wait_quiet();
      for (int l = 0; l < NUM_LANES; l++) check_profile(l, 16);
      check_status(0);
      check_dropped();
    endtask

    task automatic run_swap();
      logic [31:0] data;
      logic [15:0] threshold;
      logic [15:0] other;
      int root_a;
      int root_b;
      int n_a;
      int n_b;
      int seq;
      start_up(1'b0);
      load_twiddles();
      load_table(4);

      // Two roots of format 1, one a bank
      n_a = find_occasion(1, -1, 139, 0);
      root_a = catalogue_root(n_a);
      n_b = -1;
      for (int i = 0; i < count_occasions(1, -1, 139) && n_b < 0; i++)
        if (catalogue_root(find_occasion(1, -1, 139, i)) != root_a) n_b = find_occasion(1, -1, 139, i);
      if (n_b < 0) begin
        fail("no two roots of format 1 in the catalogue");
        return;
      end
      root_b = catalogue_root(n_b);
      prepare_bank(1, root_a, 139, 1024, n_a, 4);

      // Pending swap refuses every bank write
      request_swap(1);
      check_status(0);
      apb_write(root_register(1, 5), 32'h0, 1'b1);
      apb_write(root_register(0, 5), 32'h0, 1'b1);
      apb_write(threshold_register(1, 1), 32'h0, 1'b1);
      apb_write(srs_register(0), 32'd200, 1'b1);
      apb_expect(threshold_register(1, 1), threshold_model[1][1], '1);
      request_swap(1);
      request_swap(0);
      check_status(0);

      // First occasion on bank 1
      set_stream(1'b1);
      push_occasion(n_a, 0, GOOD, 0);
      wait_first_beats(1);
      check_status(1);
      if (active_bank != 1) fail("bench model: bank 1 not active");

      // Active bank refuses writes and root reads
      apb_write(root_register(1, 5), 32'h0, 1'b1);
      apb_write(threshold_register(1, 1), 32'h0, 1'b1);
      apb_write(srs_register(1), 32'd300, 1'b1);
      apb_read(root_register(1, 5), data, 1'b1);
      apb_expect(threshold_register(1, 1), threshold_model[1][1], '1);
      apb_expect(srs_register(1), 1024, '1);
      request_swap(1);
      check_status(-1);

      // Other root into bank 0 while bank 1 works
      prepare_bank(0, root_b, 139, 1024, n_b, 4);
      for (int i = 0; i < 6; i++) begin
        int k;
        k = (i == 0) ? 138 : rand_below(139);
        apb_expect(root_register(0, k), root_words[root_b][k], '1);
      end
      wait_quiet();

      // Old bank's threshold rewritten in flight
      push_occasion(find_occasion(1, root_a, 139, 1), 0, GOOD, 0);
      wait_first_beats(2);
      request_swap(0);
      request_swap(0);
      check_status(1);
      if (!swap_pending || active_bank != 1) fail("bench model: swap to bank 0 not pending");
      push_occasion(n_b, 0, GOOD, 0);
      wait_first_beats(3);
      seq = (next_seq_model + 63) % 64;
      check_status(1);
      if (first_seq_model != seq) fail("bench model: first_seq not updated");
      threshold = threshold_model[1][1];
      other = (threshold == 16'hFFFF) ? 16'h0000 : ~threshold;
      if (!flight_on[(seq + 63) % 64]) fail("occasion before the swap no longer in flight for the threshold rewrite");
      write_threshold(1, 1, other);
      apb_write(root_register(1, 7), root_words[root_a][7], 1'b0);
      apb_write(root_register(0, 7), 32'h0, 1'b1);
      wait_quiet();

      // Back to bank 1 with its new threshold
      request_swap(1);
      push_occasion(find_occasion(1, root_a, 139, 2), 17, GOOD, 0);
      push_occasion(find_occasion(1, root_a, 139, 3), 0, GOOD, 0);
      wait_quiet();
      check_status(0);
      write_threshold(0, 1, 16'h0000);
      request_swap(0);
      push_occasion(find_occasion(1, root_b, 139, 1), 0, GOOD, 0);
      wait_quiet();
      check_status(0);
      check_dropped();
    endtask

    // Configuration after a core reset, root kept in bank 1
    task automatic configure_after_core_reset(input int n, input int w);
      logic [15:0] threshold;
      load_table(w);
      median_peak(n, w, threshold);
      write_threshold(1, 1, threshold);
      request_swap(1);
      set_stream(1'b1);
    endtask

    // Access in the first pclk cycle after a reset rises
    task automatic access_at_once(input logic [15:0] address, input logic [31:0] expected);
      logic [31:0] data;
      bit slverr, aborted, cut;
      realtime started;
      started = $realtime;
      apb_access(1'b0, address, '0, 4'h0, 1'b1, data, slverr, aborted, cut);

      // within four pclk cycles of a core reset's end the access may still be refused
      if (slverr && !aborted && !cut && data === '0 && started - core_rise_time < 4.0 * PCLK_PERIOD) begin
        repeat (4) @(posedge pclk);
        apb_access(1'b0, address, '0, 4'h0, 1'b1, data, slverr, aborted, cut);
      end
      if (aborted || cut || slverr || data !== expected)
        fail($sformatf("read of %04h in the first pclk cycle after a reset: %08h, PSLVERR %0d, expected %08h",
                       address, data, slverr, expected));
    endtask

    // Core reset at one phase of a fill
    task automatic core_reset_in_fill(input int kind, input int root, input int n);
      longint limit;
      int beats;
      int seen;
      case (kind)
        0: begin
          // first beat refused while the stream is off
          set_stream(1'b0);
          push_occasion(n, 0, GOOD, 0);
          wait_cycles(20 + rand_below(30));
        end
        1, 2: begin
          // first beat just taken, or a random later beat
          beats = (kind == 1) ? 1 : 2 + rand_below(136);
          push_occasion(n, (kind == 1) ? 0 : 10, GOOD, 0);
          limit = cycle + 5000;
          while (!(fill_open && fill_count >= beats) && cycle < limit) @(posedge clk_core);
        end
        3: begin
          // correlation just started
          push_occasion(n, 0, GOOD, 0);
          limit = cycle + 5000;
          while (flight_list.size() == 0 && cycle < limit) @(posedge clk_core);
          wait_cycles(rand_below(20));
        end
        4: begin
          // beat L - 1 held for a busy lane
          for (int i = 0; i < 4; i++) push_occasion(find_occasion(1, root, 139, i), 0, GOOD, 0);
          wait_first_beats(first_beats + 4);
          limit = cycle + 20000;
          while (!(fill_open && fill_count == 138 && s_axis_tready === 1'b0) && cycle < limit) @(posedge clk_core);
          if (cycle >= limit) fail("beat L - 1 never held");
          wait_cycles(rand_below(2000));
        end
        default: begin
          // records flowing
          seen = records_seen;
          push_occasion(n, 0, GOOD, 0);
          limit = cycle + 20000;
          while (records_seen == seen && cycle < limit) @(posedge clk_core);
          wait_cycles(rand_below(400));
        end
      endcase
      #(0.001 * (1 + rand_below(998)));
      stream_flush = 1'b1;
      pulse_core_reset(RESET_LENGTH);
      access_at_once(REG_CTRL, 32'h0);
    endtask

    task automatic run_resets();
      logic [31:0] data;
      logic [31:0] value;
      bit slverr, aborted, cut;
      int root;
      int n;
      int w;
      int length;
      start_up(1'b1);
      load_twiddles();
      n = find_occasion(1, -1, 139, 0);
      root = catalogue_root(n);
      w = 4;
      prepare_bank(1, root, 139, 1024, n, w);
      configure_after_core_reset(n, w);
      push_occasion(n, 0, GOOD, 0);
      wait_quiet();

      // Core reset at each phase of a fill
      for (int kind = 0; kind < 6; kind++) begin
        core_reset_in_fill(kind, root, find_occasion(1, root, 139, kind % count_occasions(1, root, 139)));
        check_reset_values();
        check_memories(root, 139, 8);
        configure_after_core_reset(n, w);
        push_occasion(find_occasion(1, root, 139, (kind + 1) % count_occasions(1, root, 139)), rand_below(20), GOOD, 0);
        wait_quiet();
        check_dropped();
      end

      // Length of one plain access in pclk cycles
      apb_read(REG_ID, data, 1'b0);
      length = apb_answer + 2;

      // Core reset falling in each cycle of an access
      for (int c = 0; c < length; c++) begin
        bit write;
        write = c[0];
        fork
          begin
            apb_access(write, write ? REG_WIN_COUNT : REG_ID, 32'd7, 4'hF, 1'b0, data, slverr, aborted, cut);
            if (aborted) fail("access aborted without presetn");
            else if (!slverr && !write && data !== ID_VALUE) fail($sformatf("ID read across a core reset gave %08h", data));
            else if (slverr && !cut) fail("access ended with PSLVERR before core_rst_n fell");
          end
          begin
            @(posedge pclk);
            repeat (c) @(posedge pclk);
            #(0.5 + 0.001 * rand_below(9000));
            pulse_core_reset(RESET_LENGTH);
          end
        join
        access_at_once(REG_ID, ID_VALUE);
      end
      check_reset_values();

      // Access started while the core is in reset
      fork
        pulse_core_reset(RESET_LENGTH);
        begin
          #(25.0);
          apb_access(1'b0, REG_ID, '0, 4'h0, 1'b0, data, slverr, aborted, cut);
          if (!slverr) fail($sformatf("read while core_rst_n is low ended without PSLVERR, %08h", data));
        end
      join
      access_at_once(REG_ID, ID_VALUE);
      check_reset_values();

      // APB reset in each cycle of a write
      for (int c = 0; c < length; c++) begin
        value = 32'(16'h1000 + c);
        fork
          begin
            apb_access(1'b1, threshold_register(1, 1), value, 4'hF, 1'b0, data, slverr, aborted, cut);
            if (!aborted && slverr) fail("THR write ended with PSLVERR before presetn fell");
          end
          begin
            @(posedge pclk);
            repeat (c) @(posedge pclk);
            #(0.5 + 0.001 * rand_below(9000));
            pulse_apb_reset(RESET_LENGTH);
          end
        join
        apb_access(1'b0, threshold_register(1, 1), '0, 4'h0, 1'b1, data, slverr, aborted, cut);
        if (aborted || cut || slverr) fail("access in the first pclk cycle after presetn not served");
        else if (data !== value && data !== {16'h0, threshold_model[1][1]})
          fail($sformatf("THR_139[1] %08h after a write cut by presetn, expected %08h or %04h", data, value,
                         threshold_model[1][1]));
        write_threshold(1, 1, value[15:0]);
        apb_expect(threshold_register(1, 1), value, '1);
      end

      // APB reset in mid-traffic and mid-access
      configure_after_core_reset(n, w);
      for (int i = 0; i < 4; i++) push_occasion(find_occasion(1, root, 139, i + 2), rand_below(30), GOOD, 0);
      wait_first_beats(first_beats + 2);
      fork
        begin
          apb_access(1'b0, REG_STATUS, '0, 4'h0, 1'b0, data, slverr, aborted, cut);
          if (!aborted) fail("STATUS read not cut by presetn");
        end
        begin
          @(posedge pclk);
          repeat (1 + rand_below(2)) @(posedge pclk);
          #(1.0 + 0.001 * rand_below(8000));
          pulse_apb_reset(RESET_LENGTH);
        end
      join
      access_at_once(REG_ID, ID_VALUE);
      wait_cycles(3000 + rand_below(2000));
      pulse_apb_reset(RESET_LENGTH);
      access_at_once(REG_CTRL, 32'h1);
      wait_quiet();
      check_dropped();

      // Both resets together in mid-traffic
      for (int i = 0; i < 3; i++) push_occasion(find_occasion(1, root, 139, i + 4), rand_below(30), GOOD, 0);
      wait_first_beats(first_beats + 2);
      wait_cycles(rand_below(3000));
      #(0.001 * (1 + rand_below(998)));
      stream_flush = 1'b1;
      pulse_both_resets(RESET_LENGTH);
      access_at_once(REG_CTRL, 32'h0);
      check_reset_values();
      configure_after_core_reset(n, w);
      for (int i = 0; i < 3; i++) push_occasion(find_occasion(1, root, 139, i), rand_below(10), GOOD, 0);
      wait_quiet();
      check_status(0);
      check_dropped();
    endtask

    task automatic run_drops();
      int root;
      int n;
      int srs;
      int short_count;
      int reserved;
      start_up(1'b0);
      load_twiddles();
      n = find_occasion(1, -1, 139, 0);
      root = catalogue_root(n);
      short_count = count_occasions(1, root, 139);
      prepare_bank(1, root, 139, 1024, n, 4);
      load_table(4);
      request_swap(1);
      set_stream(1'b1);
      srs = find_occasion(2, -1, 624, 0);

      // Reserved formats between good occasions
      push_occasion(find_occasion(1, root, 139, 0), rand_below(20), GOOD, 0);
      for (int i = 0; i < 3; i++) begin
        reserved = find_occasion(3, -1, -1, i);
        if (reserved >= 0) push_occasion(reserved, rand_below(10), GOOD, 0);
      end
      push_occasion(find_occasion(1, root, 139, 1), 0, RESERVED, 0);

      // Early tlast, down to a single beat
      push_occasion(find_occasion(1, root, 139, 2), rand_below(20), EARLY, 0);
      push_occasion(find_occasion(1, root, 139, 3), rand_below(20), EARLY, 1 + rand_below(136));
      push_occasion(find_occasion(1, root, 139, 4), 0, EARLY, 137);
      if (srs >= 0) push_occasion(srs, 0, GOOD, 0);
      push_occasion(find_occasion(1, root, 139, 5 % short_count), 0, GOOD, 0);

      // Late tlast
      push_occasion(find_occasion(1, root, 139, 6 % short_count), 0, LATE, 1);
      push_occasion(find_occasion(1, root, 139, 7 % short_count), rand_below(20), LATE, 2 + rand_below(40));
      push_occasion(find_occasion(1, root, 139, 1), 0, GOOD, 0);
      push_occasion(find_occasion(1, root, 139, 2), rand_below(20), GOOD, 0);
      push_occasion(find_occasion(1, root, 139, 0), 0, LATE, 1 + rand_below(900));
      push_occasion(find_occasion(1, root, 139, 3), 0, GOOD, 0);
      wait_quiet();
      check_status(0);
      check_dropped();
      if (dropped_model < 10) fail($sformatf("only %0d occasions dropped", dropped_model));
      for (int l = 0; l < NUM_LANES; l++) check_profile(l, 8);
    endtask

    task automatic run_review();
      int root_unit;
      int root_short;
      int short_count;
      int n;
      int baseline;
      int expected;
      start_up(1'b0);
      load_twiddles();

      // Overflow vectors on the last SRS root
      n = find_occasion(2, -1, 1024, count_occasions(2, -1, 1024) - 1);
      root_unit = catalogue_root(n);
      if (count_occasions(2, root_unit, 1024) < 3) fail("fewer than three overflow vectors in the catalogue");
      prepare_bank(1, root_unit, 1024, 1024, n, 0);
      load_table(0);
      request_swap(1);
      set_stream(1'b1);
      for (int i = 0; i < count_occasions(2, root_unit, 1024); i++)
        push_occasion(find_occasion(2, root_unit, 1024, i), 0, GOOD, 0);
      wait_first_beats(1);

      // Short root into bank 0 meanwhile
      n = find_occasion(1, -1, 139, 0);
      root_short = catalogue_root(n);
      short_count = count_occasions(1, root_short, 139);
      prepare_bank(0, root_short, 139, 1024, n, 0);
      wait_quiet();
      request_swap(0);

      // Back-to-back L = 139 from idle, readouts overlapping
      baseline = records_seen;
      expected = 0;
      for (int i = 0; i < 7; i++) begin
        push_occasion(find_occasion(1, root_short, 139, i % short_count), 0, GOOD, 0);
        need_expected(find_occasion(1, root_short, 139, i % short_count), 0);
        expected += expected_count[find_occasion(1, root_short, 139, i % short_count)][0];
      end
      wait_quiet();
      if (records_seen - baseline != expected)
        fail($sformatf("%0d records from seven back-to-back occasions, expected %0d", records_seen - baseline, expected));

      // Core reset while the front end keeps sending
      for (int i = 0; i < 14; i++) push_occasion(find_occasion(1, root_short, 139, i % short_count), 0, GOOD, 0);
      wait_first_beats(first_beats + 2);
      wait_cycles(rand_below(100));
      #(0.001 * (1 + rand_below(998)));
      pulse_core_reset(RESET_LENGTH);
      access_at_once(REG_CTRL, 32'h0);
      load_table(5);
      set_stream(1'b1);
      baseline = first_beats;
      wait_first_beats(baseline + 4);

      // Stream stopped under traffic for a new table
      set_stream(1'b0);
      wait_not_in_flight();
      if (owing() != 0) fail("in flight fell before every record arrived");
      if (stream_queue.size() == 0) fail("traffic ran out before the stream was stopped");
      load_table(1);
      set_stream(1'b1);
      wait_quiet();
      check_status(0);
      check_dropped();
      for (int l = 0; l < NUM_LANES; l++) check_profile(l, 8);
    endtask

    task automatic run_edges();
      logic [31:0] last;
      logic [15:0] peak;
      int n;
      int root;
      int w;
      int row;
      start_up(1'b0);
      load_twiddles();

      // Table whose pass starts on the last delay of a profile row
      w = -1;
      for (int v = 0; v < TABLES; v++) begin
        if (!table_present[v] || table_words[v][0] == 0 || table_words[v][0] > 64) continue;
        last = table_words[v][table_words[v][0]];
        if ((last[9:0] + last[26:16]) % 4 == 3) begin
          w = v;
          row = ((last[9:0] + last[26:16]) % 1024) / 4;
        end
      end
      if (w < 0) begin
        fail("no case table whose pass starts on the last delay of a profile row");
        return;
      end

      // An even peak, so that each threshold bit decides the flag of its record under one of the two thresholds
      n = find_occasion(1, -1, 139, 0);
      root = catalogue_root(n);
      need_expected(n, w);
      peak = 16'h0000;
      for (int i = expected_count[n][w] - 1; i >= 0; i--)
        if (expected_words[n][w][i][24] == 1'b0 && expected_words[n][w][i][39:24] != 16'h0000)
          peak = expected_words[n][w][i][39:24];
      if (peak == 16'h0000) begin
        fail($sformatf("occasion %0d has no record with an even peak under table %0d", n, w));
        return;
      end

      // Threshold at the peak on bank 1, one lane after another
      load_root(1, root, 139);
      write_threshold(1, 1, peak);
      load_table(w);
      request_swap(1);
      set_stream(1'b1);
      for (int l = 0; l < NUM_LANES; l++) push_occasion(n, 0, GOOD, 0);
      wait_first_beats(1);

      // One above the peak on bank 0
      load_root(0, root, 139);
      write_threshold(0, 1, peak + 16'd1);
      wait_first_beats(NUM_LANES);
      request_swap(0);
      for (int l = 0; l < NUM_LANES; l++) push_occasion(n, rand_below(20), GOOD, 0);
      wait_quiet();
      check_status(0);

      // Every lane's profile, the row split by the pass start included
      for (int l = 0; l < NUM_LANES; l++) begin
        check_profile(l, 8);
        check_profile_word(l, 2 * row);
        check_profile_word(l, 2 * row + 1);
      end
    endtask

    // Single-beat drops, back to back
    task automatic push_drops(input int n, input int count);
      for (int i = 0; i < count; i++) push_occasion(n, 0, EARLY, 0);
      wait_stream_idle();
      wait_cycles(4);
    endtask

    task automatic run_saturate();
      int n;
      start_up(1'b0);
      n = find_occasion(1, -1, 139, 0);
      set_stream(1'b1);

      // Just below the limit, then at it
      push_drops(n, DROPPED_LIMIT - 1);
      check_dropped();
      push_drops(n, 1);
      check_dropped();

      // Further drops of every kind leave it there
      push_drops(n, 1);
      check_dropped();
      push_occasion(n, 0, EARLY, 1 + rand_below(137));
      push_occasion(n, 0, RESERVED, 0);
      push_occasion(n, 0, LATE, 1);
      push_drops(n, 8);
      check_dropped();
      check_status(0);
      if (dropped_model <= DROPPED_LIMIT + 1) fail($sformatf("only %0d occasions dropped", dropped_model));

      // Only a core reset clears it
      pulse_core_reset(RESET_LENGTH);
      access_at_once(REG_CTRL, 32'h0);
      check_reset_values();
    endtask

  endclass

  // Watchdog
  initial begin : watchdog
    #(500_000.0);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  bench sequencer;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (rng_state == 0) rng_state = 1;
    if (test_name == "resets") pclk_phase = 0.5 + 0.001 * rand_below(9000);

    sequencer = new;
    case (test_name)
      "workload": sequencer.run_workload();
      "formats":  sequencer.run_formats();
      "apb":      sequencer.run_apb();
      "swap":     sequencer.run_swap();
      "resets":   sequencer.run_resets();
      "drops":    sequencer.run_drops();
      "review":   sequencer.run_review();
      "edges":    sequencer.run_edges();
      "saturate": sequencer.run_saturate();
      default:    fail({"unknown test ", test_name});
    endcase

    sequencer.wait_quiet();
    if (stream_queue.size() != 0 || flight_list.size() != 0)
      fail("run ended with occasions still owing records");
    $display("run %s seed %0d: %0d occasions pushed, %0d good, %0d records, %0d dropped, %0.0f ns",
             test_name, seed, pushed, completed, records_seen, dropped_model, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
