// One lane: two work sets, the FFT engine, the twiddle table, the readout
// with its profile store and tracker, and the lane's side of the APB memory
// port. The fill set toggles at every start, and the engine takes the set
// just filled. Each work set macro has its own port and capture registers,
// which the fill, the engine or the readout load, whichever owns the set.
module lane #(
  parameter int LANE_INDEX = 0,
  parameter int NUM_LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  slot,

  // fill port
  input  logic        fill_valid,
  input  logic [8:0]  fill_addr,
  input  logic [63:0] fill_data,

  // occasion start
  input  logic        start,
  input  logic [1:0]  start_shift,
  input  logic [10:0] start_length,
  input  logic [7:0]  start_tag,
  input  logic [5:0]  start_seq,
  input  logic [15:0] start_threshold,

  // window table
  input  logic [6:0]  win_count,
  input  logic [9:0]  pass_start,
  output logic [5:0]  win_index,
  input  logic [9:0]  win_start,
  input  logic [10:0] win_length,

  // APB memory port
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic        mem_profile,
  input  logic [8:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_ack,
  output logic [31:0] mem_rdata,

  // profile
  input  logic        profile_hold,
  output logic [5:0]  profile_seq,
  output logic        profile_valid,
  output logic        profile_writing,
  output logic        busy,

  // record
  output logic        rec_valid,
  output logic [63:0] rec_data
);

  logic                  set_clk;
  logic                  request_enable;
  logic                  request_clk;
  logic                  fill_set;
  logic                  fill_bank;

  // engine
  logic                  engine_busy;
  logic                  engine_set;
  logic                  engine_load;
  logic                  engine_write;
  logic [1:0][7:0]       engine_row;
  logic [1:0][63:0]      engine_read_data;
  logic [1:0][1:0]       engine_field_load;
  logic [1:0][63:0]      engine_field_data;
  logic [1:0][63:0]      engine_write_back;
  logic                  engine_twiddle_read;
  logic [7:0]            engine_twiddle_row;
  logic                  handover;
  logic [4:0]            handover_exponent;
  logic [7:0]            handover_tag;
  logic [5:0]            handover_seq;
  logic [15:0]           handover_threshold;

  // readout
  logic                  readout_busy;
  logic                  readout_set;
  logic                  readout_load;
  logic                  readout_bank;
  logic [7:0]            readout_row;
  logic                  readout_half;
  logic [1:0][31:0]      readout_data;
  logic                  profile_write;
  logic [7:0]            profile_write_row;
  logic [63:0]           profile_wdata;

  // work set macros, indexed [set][bank]
  logic [1:0][1:0]       set_ce;
  logic [1:0][1:0]       set_we;
  logic [1:0][1:0][7:0]  set_addr;
  logic [1:0][1:0][63:0] set_wdata;
  logic [1:0][1:0][63:0] set_rdata;
  logic [1:0][1:0]       set_sampled;
  logic [1:0][1:0][63:0] set_capture;

  // twiddle table
  logic                  twiddle_ce;
  logic                  twiddle_we;
  logic [7:0]            twiddle_addr;
  logic [31:0]           twiddle_wdata;
  logic [31:0]           twiddle_rdata;
  logic                  twiddle_sampled;
  logic [31:0]           twiddle_capture;

  // profile store
  logic                  profile_ce;
  logic                  profile_we;
  logic [7:0]            profile_addr;
  logic [63:0]           profile_rdata;
  logic                  profile_sampled;
  logic [63:0]           profile_capture;

  // APB requests
  logic                  request;
  logic                  request_write;
  logic                  request_profile;
  logic [8:0]            request_addr;
  logic [31:0]           request_wdata;
  logic                  twiddle_issue;
  logic                  profile_issue;
  logic                  refuse_issue;
  logic [2:0]            read_flight;
  logic                  flight_profile;
  logic                  flight_half;
  logic                  write_done;

  assign busy = engine_busy | readout_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_set <= 1'b0;
    end else if (start) begin
      fill_set <= !fill_set;
    end
  end

  fft_engine u_fft_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .start_set       (fill_set),
    .start_shift     (start_shift),
    .start_length    (start_length),
    .start_tag       (start_tag),
    .start_seq       (start_seq),
    .start_threshold (start_threshold),
    .busy            (engine_busy),
    .set             (engine_set),
    .port_load       (engine_load),
    .port_write      (engine_write),
    .port_row        (engine_row),
    .read_data       (engine_read_data),
    .field_load      (engine_field_load),
    .field_data      (engine_field_data),
    .write_back      (engine_write_back),
    .twiddle_read    (engine_twiddle_read),
    .twiddle_row     (engine_twiddle_row),
    .twiddle_data    (twiddle_capture),
    .handover        (handover),
    .exponent        (handover_exponent),
    .tag             (handover_tag),
    .seq             (handover_seq),
    .threshold       (handover_threshold)
  );

  lane_readout #(
    .LANE_INDEX (LANE_INDEX),
    .NUM_LANES  (NUM_LANES)
  ) u_lane_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot            (slot),
    .begin_pass      (handover),
    .begin_set       (engine_set),
    .exponent        (handover_exponent),
    .tag             (handover_tag),
    .seq             (handover_seq),
    .threshold       (handover_threshold),
    .win_count       (win_count),
    .pass_start      (pass_start),
    .win_index       (win_index),
    .win_start       (win_start),
    .win_length      (win_length),
    .busy            (readout_busy),
    .set             (readout_set),
    .read_load       (readout_load),
    .read_bank       (readout_bank),
    .read_row        (readout_row),
    .capture_half    (readout_half),
    .read_data       (readout_data),
    .profile_write   (profile_write),
    .profile_row     (profile_write_row),
    .profile_data    (profile_wdata),
    .profile_hold    (profile_hold),
    .profile_seq     (profile_seq),
    .profile_valid   (profile_valid),
    .profile_writing (profile_writing),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data)
  );

  // work set enables and read flags
  clock_gate u_set_clock_gate (
    .clk         (clk),
    .enable      (fill_valid | engine_busy | readout_busy | (|set_ce) | (|set_sampled) | !rst_n),
    .test_enable (scan_en),
    .gclk        (set_clk)
  );

  assign fill_bank = ^fill_addr;

  always_ff @(posedge set_clk) begin
    for (int index = 0; index < 2; index++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (!rst_n) begin
          set_ce[index][bank] <= 1'b0;
          set_we[index][bank] <= 1'b0;
        end else if (engine_busy & (engine_set == 1'(index))) begin
          set_ce[index][bank] <= engine_load;
          set_we[index][bank] <= engine_write;
        end else if (readout_load & (readout_set == 1'(index))) begin
          set_ce[index][bank] <= (readout_bank == 1'(bank));
          set_we[index][bank] <= 1'b0;
        end else if (fill_valid & (fill_set == 1'(index)) & (fill_bank == 1'(bank))) begin
          set_ce[index][bank] <= 1'b1;
          set_we[index][bank] <= 1'b1;
        end else begin
          set_ce[index][bank] <= 1'b0;
          set_we[index][bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge set_clk) begin
    for (int index = 0; index < 2; index++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (!rst_n) begin
          set_sampled[index][bank] <= 1'b0;
        end else begin
          set_sampled[index][bank] <= set_ce[index][bank] & !set_we[index][bank];
        end
      end
    end
  end

  // Each set has its own gates for its port registers and its captures. They take the clock from the root
  // as the work set gate does, because a gate behind a gate deepens the whole tree by a gate's delay. At
  // every start the engine takes the
  // fill set and fill_set toggles, so while the engine is busy its set is the other one. The port gate reads
  // that from fill_set, because a load on engine_set, which selects the engine's read data, cost about 500
  // cells of timing repair in synthesis.
  for (genvar index = 0; index < 2; index++) begin : g_set
    logic port_enable;
    logic port_clk;
    logic capture_enable;
    logic capture_clk;

    assign port_enable = (engine_busy & (fill_set != 1'(index)))
                       | (readout_load & (readout_set == 1'(index)))
                       | (fill_valid & (fill_set == 1'(index)))
                       | !rst_n;
    assign capture_enable = (|set_sampled[index]) | !rst_n;

    clock_gate u_port_clock_gate (
      .clk         (clk),
      .enable      (port_enable),
      .test_enable (scan_en),
      .gclk        (port_clk)
    );

    clock_gate u_capture_clock_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    // port registers
    always_ff @(posedge port_clk) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (engine_busy & (engine_set == 1'(index))) begin
          if (engine_load) begin
            set_addr[index][bank] <= engine_row[bank];
          end
          for (int half = 0; half < 2; half++) begin
            if (engine_field_load[bank][half]) begin
              set_wdata[index][bank][32 * half +: 32] <= engine_field_data[bank][32 * half +: 32];
            end
          end
        end else if (readout_load & (readout_set == 1'(index))) begin
          set_addr[index][bank] <= readout_row;
        end else if (fill_valid & (fill_set == 1'(index)) & (fill_bank == 1'(bank))) begin
          set_addr[index][bank] <= fill_addr[8:1];
          set_wdata[index][bank] <= fill_data;
        end
      end
    end

    // captures with half-word select
    always_ff @(posedge capture_clk) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (set_sampled[index][bank]) begin
          set_capture[index][bank][63:32] <= set_rdata[index][bank][63:32];
          if (readout_half & (readout_set == 1'(index))) begin
            set_capture[index][bank][31:0] <= set_rdata[index][bank][63:32];
          end else begin
            set_capture[index][bank][31:0] <= set_rdata[index][bank][31:0];
          end
        end
      end
    end

    // Each macro's clock passes only the edges that access it. The enable is the macro's own enable
    // register, which settles in the cycle before the edge that it enables, so no access loses its edge.
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic sram_clk;

      clock_gate u_sram_clock_gate (
        .clk         (clk),
        .enable      (set_ce[index][bank]),
        .test_enable (scan_en),
        .gclk        (sram_clk)
      );

      sram_256x64 u_sram (
        .clk   (sram_clk),
        .ce    (set_ce[index][bank]),
        .we    (set_we[index][bank]),
        .addr  (set_addr[index][bank]),
        .wdata (set_wdata[index][bank]),
        .rdata (set_rdata[index][bank])
      );
    end
  end

  // set selection after the captures
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      engine_read_data[bank] = set_capture[engine_set][bank];
      engine_write_back[bank] = set_wdata[engine_set][bank];
      readout_data[bank] = set_capture[readout_set][bank][31:0];
    end
  end

  // APB memory requests
  assign twiddle_issue = request & !request_profile & !engine_twiddle_read;
  assign profile_issue = request & request_profile & !request_write & !profile_write;
  assign refuse_issue = request & request_profile & request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (mem_req) begin
      request <= 1'b1;
    end else if (twiddle_issue | profile_issue | refuse_issue) begin
      request <= 1'b0;
    end
  end

  // APB side clock gate
  assign request_enable = mem_req | request | read_flight[2] | write_done | profile_sampled | !rst_n;

  clock_gate u_request_clock_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (mem_req) begin
      request_write <= mem_write;
      request_profile <= mem_profile;
      request_addr <= mem_addr;
      request_wdata <= mem_wdata;
    end
  end

  // twiddle table port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_ce <= 1'b0;
      twiddle_we <= 1'b0;
      twiddle_sampled <= 1'b0;
    end else begin
      twiddle_ce <= engine_twiddle_read | twiddle_issue;
      twiddle_we <= !engine_twiddle_read & twiddle_issue & request_write;
      twiddle_sampled <= twiddle_ce & !twiddle_we;
    end
    twiddle_addr <= engine_twiddle_read ? engine_twiddle_row : request_addr[7:0];
    if (twiddle_sampled) begin
      twiddle_capture <= twiddle_rdata;
    end
  end

  // The request is high in the cycle after every load of request_wdata, so the write data still copies it
  // one edge late, as a register loaded every cycle would.
  always_ff @(posedge request_clk) begin
    if (request) begin
      twiddle_wdata <= request_wdata;
    end
  end

  // the table's clock passes only the edges of its accesses, as the work sets' do
  logic twiddle_clk;

  clock_gate u_twiddle_clock_gate (
    .clk         (clk),
    .enable      (twiddle_ce),
    .test_enable (scan_en),
    .gclk        (twiddle_clk)
  );

  sram_256x32 u_twiddle_sram (
    .clk   (twiddle_clk),
    .ce    (twiddle_ce),
    .we    (twiddle_we),
    .addr  (twiddle_addr),
    .wdata (twiddle_wdata),
    .rdata (twiddle_rdata)
  );

  // Readout writes take the profile port first, so an APB read waits one cycle at most.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      profile_ce <= 1'b0;
      profile_we <= 1'b0;
      profile_sampled <= 1'b0;
    end else begin
      profile_ce <= profile_write | profile_issue;
      profile_we <= profile_write;
      profile_sampled <= profile_ce & !profile_we;
    end
    profile_addr <= profile_write ? profile_write_row : request_addr[8:1];
  end

  always_ff @(posedge request_clk) begin
    if (profile_sampled) begin
      profile_capture <= profile_rdata;
    end
  end

  // the store's clock passes only the edges of its accesses, as the work sets' do
  logic profile_clk;

  clock_gate u_profile_clock_gate (
    .clk         (clk),
    .enable      (profile_ce),
    .test_enable (scan_en),
    .gclk        (profile_clk)
  );

  sram_256x64 u_profile_sram (
    .clk   (profile_clk),
    .ce    (profile_ce),
    .we    (profile_we),
    .addr  (profile_addr),
    .wdata (profile_wdata),
    .rdata (profile_rdata)
  );

  // APB answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flight <= '0;
      write_done <= 1'b0;
      mem_ack <= 1'b0;
    end else begin
      read_flight <= {read_flight[1:0], (twiddle_issue & !request_write) | profile_issue};
      write_done <= (twiddle_issue & request_write) | refuse_issue;
      mem_ack <= read_flight[2] | write_done;
    end
  end

  always_ff @(posedge request_clk) begin
    if (twiddle_issue | profile_issue) begin
      flight_profile <= request_profile;
      flight_half <= request_addr[0];
    end
    if (read_flight[2]) begin
      if (!flight_profile) begin
        mem_rdata <= twiddle_capture;
      end else if (flight_half) begin
        mem_rdata <= profile_capture[63:32];
      end else begin
        mem_rdata <= profile_capture[31:0];
      end
    end else if (write_done) begin
      mem_rdata <= '0;
    end
  end

endmodule
