// Directed testbench of the correlation analyzer
`timescale 1ns / 100fs

module prach_directed_tb;

  localparam real PCLK_PERIOD    = 10.0;
  localparam real PCLK_PHASE     = 3.37;
  localparam real RESET_LENGTH   = 100.0;
  localparam real DRIVE_SKEW     = 0.1;
  localparam int  APB_TIMEOUT    = 100;
  localparam int  SWEEP_DELAYS   = 25;
  localparam int  LATE_DELAYS[2] = '{80, 120};
  localparam int  CUT_BEAT       = 400;
  localparam int  SPEC_INTERVAL  = 2107;
  localparam int  RATE_OCCASIONS = 10;
  localparam int  RATE_SETTLE    = 3;
  localparam int  NUM_LANES      = 3;

  // Register map
  localparam logic [15:0] REG_CTRL    = 16'h0008;
  localparam logic [15:0] REG_STATUS  = 16'h000C;
  localparam logic [15:0] REG_SWAP    = 16'h0010;
  localparam logic [15:0] REG_DROPPED = 16'h0014;
  localparam logic [15:0] REG_SRS_LEN = 16'h0040;
  localparam logic [15:0] REG_ROOT0   = 16'h1000;
  localparam logic [15:0] REG_ROOT1   = 16'h2000;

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
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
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
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  string       test_name   = "";
  real         core_period = 1.0;
  int          errors      = 0;
  bit          clocks_go   = 1'b0;
  bit          armed       = 1'b0;
  int unsigned rng_state   = 32'h2545_F491;

  function automatic int rand_below(input int limit);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return int'(rng_state % limit);
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
  endtask

  // Clocks
  initial begin : core_clock
    wait (clocks_go);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin : apb_clock
    wait (clocks_go);
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Stream driver and monitor
  typedef struct packed {
    logic [7:0]  tag;
    logic [15:0] last_at;
  } occasion_t;

  occasion_t stream_queue[$];
  occasion_t current      = '0;
  bit        stream_busy  = 1'b0;
  int        beat         = 0;
  longint    cycle        = 0;
  longint    start_cycle  = 0;
  longint    first_cycles[$];
  longint    last_cycles[$];
  int        records      = 0;

  // Inputs change a skew after the edge and outputs are sampled at the falling edge before it, so that no
  // simulator's order of events within an edge can change what the design or the bench sees.
  bit accept_seen = 1'b0;
  bit record_seen = 1'b0;

  always @(negedge clk_core) begin : stream_sample
    if (armed && core_rst_n && ($isunknown(s_axis_tready) || $isunknown(rec_valid)))
      fail("s_axis_tready or rec_valid unknown");
    accept_seen = s_axis_tvalid && s_axis_tready === 1'b1;
    record_seen = rec_valid === 1'b1;
  end

  always @(posedge clk_core) begin : stream
    cycle++;
    if (!core_rst_n) begin
      stream_busy = 1'b0;
    end else begin
      if (record_seen) records++;

      if (stream_busy && accept_seen) begin
        if (beat == 0) first_cycles.push_back(cycle);
        if (beat == int'(current.last_at)) begin
          last_cycles.push_back(cycle);
          stream_busy = 1'b0;
        end
        beat++;
      end

      if (!stream_busy && stream_queue.size() != 0 && cycle >= start_cycle) begin
        current = stream_queue.pop_front();
        beat = 0;
        stream_busy = 1'b1;
      end
    end
    record_seen = 1'b0;
    accept_seen = 1'b0;
    #(DRIVE_SKEW);
    s_axis_tvalid = stream_busy;
    s_axis_tlast = stream_busy && beat == int'(current.last_at);
    s_axis_tuser = current.tag;
    s_axis_tdata = {16'(beat), 16'(3 * beat)};
  end

  task automatic send(input logic [7:0] tag, input int last_at);
    stream_queue.push_back({tag, 16'(last_at)});
  endtask

  task automatic wait_first_beats(input int count);
    longint limit;
    limit = cycle + 60000;
    while ((first_cycles.size() < count || stream_busy || stream_queue.size() != 0) && cycle < limit)
      @(posedge clk_core);
    if (first_cycles.size() < count) fail($sformatf("first beat %0d never accepted", count));
  endtask

  task automatic wait_records(input int count);
    longint limit;
    limit = cycle + 20000;
    while (records < count && cycle < limit) @(posedge clk_core);
    if (records != count) fail($sformatf("%0d records, expected %0d", records, count));
  endtask

  // APB master, driven at pclk edges
  longint apb_setup_cycle  = 0;
  longint apb_answer_cycle = 0;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waited;
    bit answered;
    bit unknown;
    @(posedge pclk);
    apb_setup_cycle = cycle;
    #(DRIVE_SKEW);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'd0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    answered = (apb_pready === 1'b1);
    unknown = $isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata));
    rdata = apb_prdata;
    slverr = (apb_pslverr === 1'b1);
    @(posedge pclk);
    apb_answer_cycle = cycle;
    #(DRIVE_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!answered) begin
      fail($sformatf("no answer to the access to %04h", address));
      rdata = 'x;
      slverr = 1'b1;
    end else if (unknown) begin
      fail($sformatf("unknown answer %08h from %04h", rdata, address));
    end else if (slverr && rdata !== '0) begin
      fail($sformatf("failed access to %04h read %08h, not 0", address, rdata));
    end
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, address, data, rdata, slverr);
    if (slverr != expect_error)
      fail($sformatf("write of %08h to %04h ended with PSLVERR %0d, expected %0d", data, address, slverr,
                     expect_error));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error);
    bit slverr;
    apb_access(1'b0, address, 32'd0, data, slverr);
    if (slverr != expect_error)
      fail($sformatf("read of %04h ended with PSLVERR %0d, expected %0d", address, slverr, expect_error));
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    if (data !== expected) fail($sformatf("read of %04h gave %08h, expected %08h", address, data, expected));
  endtask

  // Resets
  task automatic start_up();
    clocks_go = 1'b1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    armed = 1'b1;
    repeat (6) @(posedge pclk);
  endtask

  // The APB half may refuse accesses for four pclk cycles after the core leaves reset.
  task automatic core_reset();
    stream_queue.delete();
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    first_cycles.delete();
    last_cycles.delete();
    records = 0;
    repeat (6) @(posedge pclk);
  endtask

  // Swap taken by a one-beat occasion of the reserved format
  task automatic take_swap(input int bank);
    logic [31:0] status;
    apb_write(REG_SWAP, 32'(bank), 1'b0);
    start_cycle = 0;
    send(8'h03, 0);
    wait_first_beats(first_cycles.size() + 1);
    apb_read(REG_STATUS, status, 1'b0);
    if (status[1:0] !== 2'(bank)) fail($sformatf("STATUS %08h after the swap to bank %0d", status, bank));
  endtask

  function automatic logic [15:0] root_address(input int bank, input int k);
    return (bank == 0 ? REG_ROOT0 : REG_ROOT1) + 16'(4 * k);
  endfunction

  function automatic logic [31:0] root_word(input int bank, input int k);
    return (bank == 0 ? 32'h0000_3000 : 32'h0000_1000) + 32'(k);
  endfunction

  // Root read against the first beat that swaps its bank in
  int root_indices[$];

  task automatic root_try(input int bank, input int k, input int delay, inout int read_first, inout int swap_first);
    logic [31:0] data;
    bit          slverr;
    int          other;
    int          taken;
    longint      setup;
    longint      first;
    longint      limit;
    string       outcome;

    other = 1 - bank;
    core_reset();
    apb_write(REG_CTRL, 32'h1, 1'b0);
    if (bank == 0) take_swap(1);
    apb_write(REG_SWAP, 32'(bank), 1'b0);

    // active bank refuses reads
    apb_access(1'b0, root_address(other, k), 32'd0, data, slverr);
    if (!slverr) fail($sformatf("ROOT%0d[%0d] read OKAY %08h while bank %0d is active", other, k, data, other));

    repeat (4) @(posedge pclk);
    taken = first_cycles.size();
    fork
      apb_access(1'b0, root_address(bank, k), 32'd0, data, slverr);
      begin
        @(posedge pclk);
        start_cycle = cycle + longint'(delay) + 1;
        send(8'h00, 838);
      end
    join
    setup = apb_setup_cycle;

    limit = cycle + longint'(delay) + 40;
    while (first_cycles.size() <= taken && cycle < limit) @(posedge clk_core);
    if (first_cycles.size() <= taken) begin
      fail($sformatf("first beat not taken, delay %0d", delay));
      return;
    end
    first = first_cycles[taken];

    outcome = slverr ? "PSLVERR" : $sformatf("OKAY %08h", data);
    $display("root_race ROOT%0d[%0d] delay %2d: first beat at edge +%0d, answer at +%0d, %s", bank, k, delay,
             first - setup, apb_answer_cycle - setup, outcome);
    if (!slverr && data !== root_word(bank, k))
      fail($sformatf("ROOT%0d[%0d] read %s, expected PSLVERR or %08h (first beat at edge +%0d, delay %0d)", bank, k,
                     outcome, root_word(bank, k), first - setup, delay));

    // A first beat before the bridge's first sample of psel has made the bank active before the read.
    if (first - setup <= 9) begin
      swap_first++;
      if (!slverr) fail($sformatf("ROOT%0d[%0d] read %s after its bank became active", bank, k, outcome));
    end else if (first > apb_answer_cycle) begin
      read_first++;
    end

    // swap done
    apb_access(1'b0, root_address(bank, k), 32'd0, data, slverr);
    if (!slverr)
      fail($sformatf("ROOT%0d[%0d] read OKAY %08h after the swap made bank %0d active", bank, k, data, bank));
    apb_access(1'b0, root_address(other, k), 32'd0, data, slverr);
    if (slverr || data !== root_word(other, k))
      fail($sformatf("ROOT%0d[%0d] of the inactive bank read %s, expected %08h", other, k,
                     slverr ? "PSLVERR" : $sformatf("OKAY %08h", data), root_word(other, k)));
  endtask

  task automatic run_root_race();
    int pairs_bank[$];
    int pairs_index[$];
    int k;
    int read_first;
    int swap_first;

    // swept indices, lower macro only
    pairs_bank = '{1, 1, 1, 1, 0, 0, 0};
    pairs_index = '{10, 0, 0, 0, 413, 83, 0};
    foreach (pairs_index[p]) begin
      if (pairs_index[p] == 0) pairs_index[p] = 16 + rand_below(496);
    end
    for (int j = 0; j < 16; j++) root_indices.push_back(j);
    foreach (pairs_index[p]) root_indices.push_back(pairs_index[p]);

    start_up();
    apb_write(REG_CTRL, 32'h1, 1'b0);

    // roots of bank 1 while bank 0 is active, then of bank 0 behind bank 1
    foreach (root_indices[j]) apb_write(root_address(1, root_indices[j]), root_word(1, root_indices[j]), 1'b0);
    take_swap(1);
    foreach (root_indices[j]) apb_write(root_address(0, root_indices[j]), root_word(0, root_indices[j]), 1'b0);
    foreach (root_indices[j]) apb_expect(root_address(0, root_indices[j]), root_word(0, root_indices[j]));

    foreach (pairs_index[p]) begin
      k = pairs_index[p];
      read_first = 0;
      swap_first = 0;
      for (int delay = 0; delay < SWEEP_DELAYS; delay++) root_try(pairs_bank[p], k, delay, read_first, swap_first);
      foreach (LATE_DELAYS[d]) root_try(pairs_bank[p], k, LATE_DELAYS[d], read_first, swap_first);
      $display("root_race ROOT%0d[%0d]: %0d reads answered before the first beat, %0d after the swap", pairs_bank[p],
               k, read_first, swap_first);
      if (read_first == 0 || swap_first == 0)
        fail($sformatf("sweep of ROOT%0d[%0d] did not cross the swap (%0d reads answered first, %0d after the swap)",
                       pairs_bank[p], k, read_first, swap_first));
    end
  endtask

  // STATUS read against a first beat
  task automatic status_try(input int prelude, input int delay, inout int counted, inout int uncounted);
    logic [31:0] status;
    logic [31:0] second;
    bit          slverr;
    int          taken;
    int          ended;
    int          want;
    int          seq;
    longint      setup;
    longint      answer;
    longint      first;
    longint      limit;
    string       name;

    name = (prelude == 0) ? "idle" : (prelude == 1) ? "after reserved" : "after early tlast";
    taken = first_cycles.size();
    ended = last_cycles.size();
    want = (taken + 1 + (prelude != 0)) % 64;

    // nothing in flight
    apb_read(REG_STATUS, status, 1'b0);
    if (status[2] !== 1'b0 || int'(status[21:16]) != taken % 64)
      fail($sformatf("STATUS %08h before the occasion, expected bit 2 at 0 and next_seq %0d", status, taken % 64));

    repeat (4) @(posedge pclk);
    fork
      apb_access(1'b0, REG_STATUS, 32'd0, status, slverr);
      begin
        @(posedge pclk);
        start_cycle = cycle + longint'(delay) + 1;
        if (prelude == 1) send(8'h03, 0);
        if (prelude == 2) send(8'h01, 2);
        send(8'h00, CUT_BEAT);
      end
    join
    setup = apb_setup_cycle;
    answer = apb_answer_cycle;
    apb_read(REG_STATUS, second, 1'b0);

    limit = cycle + 2000;
    while (last_cycles.size() < ended + 1 + (prelude != 0) && cycle < limit) @(posedge clk_core);
    if (last_cycles.size() < ended + 1 + (prelude != 0)) begin
      fail($sformatf("occasion not taken (%s, delay %0d)", name, delay));
      return;
    end
    first = first_cycles[$];
    if (prelude != 0 && first != last_cycles[ended] + 1)
      fail($sformatf("first beat at edge %0d, not right after the drop at %0d", first, last_cycles[ended]));
    if (apb_answer_cycle >= last_cycles[$])
      fail($sformatf("occasion ended before the reads (%s, delay %0d)", name, delay));

    seq = int'(status[21:16]);
    $display("status_edge %s delay %2d: first beat at edge +%0d, answer at +%0d, STATUS %08h", name, delay,
             first - setup, answer - setup, status);
    if (seq == want) begin
      counted++;
      if (status[2] !== 1'b1)
        fail($sformatf("STATUS %08h: next_seq %0d counts the first beat at edge +%0d but bit 2 is 0 (%s, delay %0d)",
                       status, seq, first - setup, name, delay));
    end else if (seq == taken % 64 || (prelude != 0 && seq == (taken + 1) % 64)) begin
      uncounted++;
    end else begin
      fail($sformatf("STATUS %08h: next_seq %0d, expected %0d or less", status, seq, want));
    end
    if (status[1] !== 1'b0 || (status & 32'hF8C0_C0F8) !== '0)
      fail($sformatf("STATUS %08h: swap pending or reserved bits", status));

    if (second[2] !== 1'b1 || int'(second[21:16]) != want)
      fail($sformatf("STATUS %08h inside the occasion, expected bit 2 and next_seq %0d", second, want));

    repeat (20) @(posedge clk_core);
  endtask

  task automatic run_status_edge();
    logic [31:0] status;
    int counted;
    int uncounted;

    start_up();
    apb_write(REG_CTRL, 32'h1, 1'b0);
    take_swap(1);

    // next_seq 22 and three records
    repeat (18) send(8'h03, 0);
    repeat (3) send(8'h01, 138);
    wait_first_beats(22);
    apb_read(REG_STATUS, status, 1'b0);
    if (status[2] !== 1'b1 || status[21:16] !== 6'd22)
      fail($sformatf("STATUS %08h while three occasions are in the lanes, expected bit 2 and next_seq 22", status));
    wait_records(3);
    repeat (200) @(posedge clk_core);
    apb_expect(REG_STATUS, 32'h0016_0001);

    for (int prelude = 0; prelude < 3; prelude++) begin
      counted = 0;
      uncounted = 0;
      for (int delay = 0; delay < SWEEP_DELAYS; delay++) status_try(prelude, delay, counted, uncounted);
      if (counted == 0 || uncounted == 0)
        fail($sformatf("STATUS sweep %0d did not cross the first beat (%0d counted, %0d not)", prelude, counted,
                       uncounted));
    end

    repeat (200) @(posedge clk_core);
    apb_read(REG_STATUS, status, 1'b0);
    if (status[2] !== 1'b0 || status[26:24] !== 3'b000) fail($sformatf("STATUS %08h with nothing in flight", status));
    if (records != 3) fail($sformatf("%0d records, expected 3", records));
  endtask

  // Occasions back to back with s_axis_tvalid high
  task automatic measure_rate(input int format, input int last_at);
    int     taken;
    int     counted;
    longint span;
    longint worst;
    string  list;

    taken = first_cycles.size();
    counted = records;
    repeat (RATE_OCCASIONS) send(8'(format), last_at);
    start_cycle = 0;
    wait_first_beats(taken + RATE_OCCASIONS);

    // Successive first beats come in bunches of one a lane, so the rate is judged over each run of three
    // intervals once the lanes are full.
    worst = 0;
    list = "";
    for (int i = taken + RATE_SETTLE; i + NUM_LANES < first_cycles.size(); i++) begin
      span = first_cycles[i + NUM_LANES] - first_cycles[i];
      list = {list, $sformatf(" %0d", span)};
      if (span > worst) worst = span;
    end
    $display("srs_length format %0d, L = %0d: three occasions in%s cycles", format, last_at + 1, list);
    if (worst > NUM_LANES * SPEC_INTERVAL)
      fail($sformatf("format %0d, L = %0d: three occasions took %0d cycles in steady state (%0.1f each), limit %0d",
                     format, last_at + 1, worst, real'(worst) / NUM_LANES, NUM_LANES * SPEC_INTERVAL));
    wait_records(counted + RATE_OCCASIONS);
  endtask

  task automatic run_srs_length();
    logic [31:0] data;
    bit          slverr;
    int          drops;

    start_up();

    // range on the inactive bank
    apb_access(1'b1, REG_SRS_LEN + 16'd16, 32'd1, data, slverr);
    if (!slverr) fail("write of 1 to SRS_LEN[1] ended OKAY, expected PSLVERR");
    apb_expect(REG_SRS_LEN + 16'd16, 32'd1024);
    apb_write(REG_SRS_LEN + 16'd16, 32'd0, 1'b1);
    apb_write(REG_SRS_LEN + 16'd16, 32'd1025, 1'b1);
    apb_expect(REG_SRS_LEN + 16'd16, 32'd1024);
    apb_write(REG_SRS_LEN + 16'd16, 32'd2, 1'b0);
    apb_expect(REG_SRS_LEN + 16'd16, 32'd2);

    // rate with the active bank at the smallest length
    apb_write(REG_CTRL, 32'h1, 1'b0);
    take_swap(1);
    drops = 1;
    measure_rate(0, 838);
    measure_rate(1, 138);
    measure_rate(2, 1);

    // rate at a length of 1 where the design takes it
    apb_access(1'b1, REG_SRS_LEN, 32'd1, data, slverr);
    if (slverr) begin
      apb_expect(REG_SRS_LEN, 32'd1024);
      $display("srs_length SRS_LEN[0] = 1 refused, no rate run at that length");
    end else begin
      fail("write of 1 to SRS_LEN[0] ended OKAY, expected PSLVERR; the rate is run with it");
      apb_expect(REG_SRS_LEN, 32'd1);
      take_swap(0);
      drops++;
      measure_rate(0, 838);
      measure_rate(1, 138);
      measure_rate(2, 0);
    end
    apb_expect(REG_DROPPED, 32'(drops));
  endtask

  // Watchdog
  initial begin : watchdog
    #(3_000_000.0);
    fail("watchdog: run did not finish");
    $display("DIRECTED FAIL");
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    case (test_name)
      "root_race":   run_root_race();
      "status_edge": run_status_edge();
      "srs_length":  run_srs_length();
      default:       fail({"unknown test ", test_name});
    endcase
    $display("%s at %0.3f ns: %0d errors, %0.0f ns", test_name, core_period, errors, $realtime);
    if (errors == 0) $display("DIRECTED PASS");
    else $display("DIRECTED FAIL");
    $finish;
  end

endmodule
