// Control registers on clk_core. An access from the bridge is decoded at the edge that takes it, checked against
// the map, the strobe, the value ranges and the bank and table rules at the next edge, and then either done at
// once or passed to the root loader or the lanes' memory ports, whose acknowledge ends it. The configuration
// registers and the window table sit behind a clock gate that opens only for the edge that may write them.
module ctrl_regs #(
  parameter int NUM_LANES = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // access from the bridge, held until the next access
  input  logic                        access,
  input  logic [13:0]                 access_addr,
  input  logic                        access_write,
  input  logic [31:0]                 access_wdata,
  input  logic [3:0]                  access_strb,
  output logic                        done,
  output logic [31:0]                 done_rdata,
  output logic                        done_error,

  // ingest
  input  logic                        active_bank,
  input  logic                        swap_pending,
  input  logic [5:0]                  first_seq,
  input  logic [5:0]                  next_seq,
  input  logic [15:0]                 dropped,
  input  logic                        ingest_busy,
  output logic                        stream_en,
  output logic [1:0][10:0]            srs_length,
  output logic [1:0][2:0][15:0]       threshold,
  output logic                        swap_request,
  output logic                        swap_bank,

  // root loader
  output logic                        load_request,
  output logic                        load_write,
  output logic                        load_bank,
  output logic [9:0]                  load_index,
  output logic [31:0]                 load_wdata,
  input  logic                        load_ack,
  input  logic [31:0]                 load_rdata,

  // lanes
  output logic [NUM_LANES-1:0]        profile_hold,
  output logic [6:0]                  win_count,
  output logic [9:0]                  pass_start,
  input  logic [NUM_LANES-1:0][5:0]   win_index,
  output logic [NUM_LANES-1:0][9:0]   win_start,
  output logic [NUM_LANES-1:0][10:0]  win_length,
  output logic [NUM_LANES-1:0]        mem_request,
  output logic                        mem_write,
  output logic                        mem_profile,
  output logic [8:0]                  mem_addr,
  output logic [31:0]                 mem_wdata,
  input  logic [NUM_LANES-1:0]        mem_ack,
  input  logic [NUM_LANES-1:0][31:0]  mem_rdata,
  input  logic [NUM_LANES-1:0][5:0]   profile_seq,
  input  logic [NUM_LANES-1:0]        profile_valid,
  input  logic [NUM_LANES-1:0]        profile_writing,
  input  logic [NUM_LANES-1:0]        lane_busy
);

  localparam logic [31:0] IDENTIFIER = 32'h5052_4143;
  // CONFIG 7:4: revision of the design; 1 is the first whose DROPPED holds at 0xFFFF (0 before)
  localparam logic [3:0] REVISION = 4'd1;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    ROOT,
    LANE,
    FINISH
  } state_t;

  logic                        config_clk;
  logic                        access_enable;
  logic                        access_clk;

  state_t                      state_q;
  logic                        config_open_q;

  // decoded access
  logic                        plain_read_q;
  logic                        ctrl_write_q;
  logic                        swap_write_q;
  logic                        win_count_write_q;
  logic                        bank_write_q;
  logic                        win_write_q;
  logic                        twiddle_q;
  logic                        root_q;
  logic                        profile_q;
  logic                        target_bank_q;
  logic                        decode_error_q;
  logic [31:0]                 read_value_q;

  // answer
  logic                        done_q;
  logic [31:0]                 done_rdata_q;
  logic                        done_error_q;
  logic [NUM_LANES-1:0]        waiting_q;
  logic [1:0]                  read_lane_q;
  logic [31:0]                 lane_rdata_q;

  // requests
  logic                        swap_request_q;
  logic                        swap_bank_q;
  logic                        load_request_q;
  logic                        load_write_q;
  logic                        load_bank_q;
  logic [9:0]                  load_index_q;
  logic [31:0]                 load_wdata_q;
  logic [NUM_LANES-1:0]        mem_request_q;
  logic                        mem_write_q;
  logic                        mem_profile_q;
  logic [8:0]                  mem_addr_q;
  logic [31:0]                 mem_wdata_q;

  // status
  logic                        in_flight;
  logic [NUM_LANES-1:0]        lane_busy_q;
  logic [NUM_LANES-1:0][5:0]   profile_seq_q;
  logic [NUM_LANES-1:0]        profile_valid_q;
  logic [NUM_LANES-1:0]        profile_writing_q;

  // configuration, behind the clock gate
  logic                        stream_en_q;
  logic [NUM_LANES-1:0]        profile_hold_q;
  logic [6:0]                  win_count_q;
  logic [1:0][10:0]            srs_length_q;
  logic [1:0][2:0][15:0]       threshold_q;
  logic [63:0][9:0]            table_start_q;
  logic [63:0][10:0]           table_length_q;

  // window read ports
  logic [NUM_LANES-1:0][9:0]   win_start_q;
  logic [NUM_LANES-1:0][10:0]  win_length_q;
  logic [9:0]                  last_start_q;
  logic [9:0]                  last_length_q;
  logic [9:0]                  pass_start_q;

  // decode
  logic [13:0]                 word;
  logic                        hit_low;
  logic                        hit_info;
  logic                        hit_bank;
  logic                        hit_win;
  logic                        hit_twiddle;
  logic                        hit_root;
  logic                        hit_profile;
  logic                        read_only;
  logic                        value_error;
  logic [31:0]                 read_value;
  logic [31:0]                 status;
  logic [10:0]                 wdata_srs_length;
  logic [6:0]                  wdata_win_count;
  logic [10:0]                 wdata_win_length;
  logic                        check_error;
  logic [NUM_LANES-1:0]        waiting_next;

  assign word = access_addr;
  assign hit_low = (word[13:3] == 11'd0) & (word[2:0] != 3'd7);
  assign hit_info = (word[13:2] == 12'd2) & (32'(word[1:0]) < NUM_LANES);
  assign hit_bank = (word[13:3] == 11'd2);
  assign hit_win = (word[13:6] == 8'd1);
  assign hit_twiddle = (word[13:8] == 6'd1);
  assign hit_root = (word[13:12] == 2'd0) & (word[11] ^ word[10]);
  assign hit_profile = (word[13:12] == 2'd1) & (32'(word[11:9]) < NUM_LANES);

  // read-only registers
  assign read_only = (hit_low & ((word[2:0] == 3'd0) | (word[2:0] == 3'd1) | (word[2:0] == 3'd3) | (word[2:0] == 3'd5)))
                   | hit_info | hit_profile;

  assign wdata_srs_length = access_wdata[10:0];
  assign wdata_win_count = access_wdata[6:0];
  assign wdata_win_length = access_wdata[26:16];

  assign value_error = (hit_low & (word[2:0] == 3'd6) & ((wdata_win_count == 7'd0) | (wdata_win_count > 7'd64)))
                     | (hit_bank & (word[1:0] == 2'd0) & ((wdata_srs_length < 11'd2) | (wdata_srs_length > 11'd1024)))
                     | (hit_win & ((wdata_win_length < 11'd4) | (wdata_win_length > 11'd1024)));

  always_comb begin
    status = 32'd0;
    status[0] = active_bank;
    status[1] = swap_pending;
    status[2] = in_flight;
    status[13:8] = first_seq;
    status[21:16] = next_seq;
    status[24 +: NUM_LANES] = lane_busy_q;
  end

  // plain register reads
  always_comb begin
    read_value = 32'd0;
    if (hit_low) begin
      case (word[2:0])
        3'd0: read_value = IDENTIFIER;
        3'd1: read_value = 32'(NUM_LANES) | (32'(REVISION) << 4);
        3'd2: read_value = 32'(stream_en_q) | (32'(profile_hold_q) << 8);
        3'd3: read_value = status;
        3'd5: read_value = 32'(dropped);
        3'd6: read_value = 32'(win_count_q);
        default: read_value = 32'd0;
      endcase
    end else if (hit_info) begin
      read_value = 32'(profile_seq_q[word[1:0]]) | (32'(profile_valid_q[word[1:0]]) << 8)
                 | (32'(profile_writing_q[word[1:0]]) << 9);
    end else if (hit_bank) begin
      if (word[1:0] == 2'd0) begin
        read_value = 32'(srs_length_q[word[2]]);
      end else begin
        read_value = 32'(threshold_q[word[2]][word[1:0] - 2'd1]);
      end
    end else if (hit_win) begin
      read_value = 32'(table_start_q[word[5:0]]) | (32'(table_length_q[word[5:0]]) << 16);
    end
  end

  // An occasion is in flight from the edge of its first beat, the edge at which next_seq counts it, to its drop
  // or its lane's end of flight, so bit 2 takes the ingest's busy flag at that edge and the lanes' bits of the
  // same STATUS value. The lane flags rise within the ingest's hold after beat L - 1, leaving no gap.
  assign in_flight = ingest_busy | (|lane_busy_q);

  // Every root access is refused while a swap is pending. The first beat that takes the swap reads root 0 of
  // the new bank in its own cycle, and a loader read of that macro in the same cycle would get its word.
  assign check_error = decode_error_q
                     | ((bank_write_q | root_q) & ((target_bank_q == active_bank) | swap_pending))
                     | ((win_write_q | win_count_write_q | twiddle_q) & in_flight);

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      config_open_q <= 1'b0;
      done_q <= 1'b0;
      swap_request_q <= 1'b0;
      load_request_q <= 1'b0;
      mem_request_q <= '0;
      waiting_q <= '0;
    end else begin
      config_open_q <= 1'b0;
      done_q <= 1'b0;
      swap_request_q <= 1'b0;
      load_request_q <= 1'b0;
      mem_request_q <= '0;

      case (state_q)
        IDLE: begin
          if (access) begin
            config_open_q <= access_write & (hit_bank | hit_win | (hit_low & ((word[2:0] == 3'd2) | (word[2:0] == 3'd6))));
            state_q <= CHECK;
          end
        end
        CHECK: begin
          if (check_error | plain_read_q | ctrl_write_q | swap_write_q | win_count_write_q | bank_write_q | win_write_q) begin
            done_q <= 1'b1;
            swap_request_q <= !check_error & swap_write_q;
            state_q <= IDLE;
          end else if (root_q) begin
            load_request_q <= 1'b1;
            state_q <= ROOT;
          end else if (twiddle_q & access_write) begin
            mem_request_q <= '1;
            waiting_q <= '1;
            state_q <= LANE;
          end else begin
            mem_request_q <= NUM_LANES'(1) << read_lane_q;
            waiting_q <= NUM_LANES'(1) << read_lane_q;
            state_q <= LANE;
          end
        end
        ROOT: begin
          if (load_ack) begin
            done_q <= 1'b1;
            state_q <= IDLE;
          end
        end
        LANE: begin
          waiting_q <= waiting_next;
          if (waiting_next == '0) begin
            state_q <= FINISH;
          end
        end
        default: begin
          done_q <= 1'b1;
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign waiting_next = waiting_q & ~mem_ack;

  // access clock gate
  assign access_enable = access | (state_q != IDLE) | !rst_n;

  clock_gate u_access_clock_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  // decoded access and answer data
  always_ff @(posedge access_clk) begin
    if ((state_q == IDLE) & access) begin
      plain_read_q <= !access_write & (hit_low | hit_info | hit_bank | hit_win);
      ctrl_write_q <= access_write & hit_low & (word[2:0] == 3'd2);
      swap_write_q <= access_write & hit_low & (word[2:0] == 3'd4);
      win_count_write_q <= access_write & hit_low & (word[2:0] == 3'd6);
      bank_write_q <= access_write & hit_bank;
      win_write_q <= access_write & hit_win;
      twiddle_q <= hit_twiddle;
      root_q <= hit_root;
      profile_q <= hit_profile;
      target_bank_q <= hit_bank ? word[2] : word[11];
      read_lane_q <= hit_profile ? word[10:9] : 2'd0;
      decode_error_q <= !(hit_low | hit_info | hit_bank | hit_win | hit_twiddle | hit_root | hit_profile)
                      | (access_write & (read_only | (access_strb != 4'hF) | value_error));
      read_value_q <= read_value;
    end

    if (state_q == LANE) begin
      if (mem_ack[read_lane_q]) begin
        lane_rdata_q <= mem_rdata[read_lane_q];
      end
    end

    if (state_q == CHECK) begin
      done_error_q <= check_error;
      done_rdata_q <= (check_error | access_write) ? 32'd0 : read_value_q;
    end else if (state_q == ROOT) begin
      done_rdata_q <= access_write ? 32'd0 : load_rdata;
    end else if (state_q == FINISH) begin
      done_rdata_q <= access_write ? 32'd0 : lane_rdata_q;
    end
  end

  // request fields
  always_ff @(posedge access_clk) begin
    if (state_q == CHECK) begin
      swap_bank_q <= access_wdata[0];
      load_write_q <= access_write;
      load_bank_q <= target_bank_q;
      load_index_q <= access_addr[9:0];
      load_wdata_q <= access_wdata;
      mem_write_q <= access_write;
      mem_profile_q <= profile_q;
      mem_addr_q <= profile_q ? access_addr[8:0] : {1'b0, access_addr[7:0]};
      mem_wdata_q <= access_wdata;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_busy_q <= '0;
    end else begin
      lane_busy_q <= lane_busy;
    end
  end

  always_ff @(posedge clk) begin
    profile_seq_q <= profile_seq;
    profile_valid_q <= profile_valid;
    profile_writing_q <= profile_writing;
  end

  // configuration clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (config_open_q | !rst_n),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      stream_en_q <= 1'b0;
      profile_hold_q <= '0;
      win_count_q <= 7'd1;
      srs_length_q <= {2{11'd1024}};
      threshold_q <= {6{16'hFFFF}};
      table_start_q <= '0;
      table_length_q <= {64{11'd1024}};
    end else if ((state_q == CHECK) & !check_error) begin
      if (ctrl_write_q) begin
        stream_en_q <= access_wdata[0];
        profile_hold_q <= access_wdata[8 +: NUM_LANES];
      end
      if (win_count_write_q) begin
        win_count_q <= wdata_win_count;
      end
      if (bank_write_q) begin
        if (word[1:0] == 2'd0) begin
          srs_length_q[word[2]] <= wdata_srs_length;
        end else begin
          threshold_q[word[2]][word[1:0] - 2'd1] <= access_wdata[15:0];
        end
      end
      if (win_write_q) begin
        table_start_q[word[5:0]] <= access_wdata[9:0];
        table_length_q[word[5:0]] <= wdata_win_length;
      end
    end
  end

  // window read ports, one edge after the index
  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      win_start_q[l] <= table_start_q[win_index[l]];
      win_length_q[l] <= table_length_q[win_index[l]];
    end
  end

  // pass start, the delay after the last window's end
  always_ff @(posedge clk) begin
    last_start_q <= table_start_q[6'(win_count_q - 7'd1)];
    last_length_q <= table_length_q[6'(win_count_q - 7'd1)][9:0];
    pass_start_q <= last_start_q + last_length_q;
  end

  assign done = done_q;
  assign done_rdata = done_rdata_q;
  assign done_error = done_error_q;

  assign stream_en = stream_en_q;
  assign srs_length = srs_length_q;
  assign threshold = threshold_q;
  assign swap_request = swap_request_q;
  assign swap_bank = swap_bank_q;

  assign load_request = load_request_q;
  assign load_write = load_write_q;
  assign load_bank = load_bank_q;
  assign load_index = load_index_q;
  assign load_wdata = load_wdata_q;

  assign profile_hold = profile_hold_q;
  assign win_count = win_count_q;
  assign pass_start = pass_start_q;
  assign win_start = win_start_q;
  assign win_length = win_length_q;
  assign mem_request = mem_request_q;
  assign mem_write = mem_write_q;
  assign mem_profile = mem_profile_q;
  assign mem_addr = mem_addr_q;
  assign mem_wdata = mem_wdata_q;

endmodule
