// Readout of a transformed work set. It reads the 1,024 delays in natural
// order from the pass start, one a cycle, forms the power of each, writes
// the profile four floats a row and feeds the tracker. Records leave through
// a lane register that is loaded only at edges of the slot before the lane's
// own, so they reach the port in that slot.
module lane_readout #(
  parameter int LANE_INDEX = 0,
  parameter int NUM_LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       slot,

  // handover from the engine
  input  logic             begin_pass,
  input  logic             begin_set,
  input  logic [4:0]       exponent,
  input  logic [7:0]       tag,
  input  logic [5:0]       seq,
  input  logic [15:0]      threshold,

  // window table
  input  logic [6:0]       win_count,
  input  logic [9:0]       pass_start,
  output logic [5:0]       win_index,
  input  logic [9:0]       win_start,
  input  logic [10:0]      win_length,

  // work set reads
  output logic             busy,
  output logic             set,
  output logic             read_load,
  output logic             read_bank,
  output logic [7:0]       read_row,
  output logic             capture_half,
  input  logic [1:0][31:0] read_data,

  // profile store writes
  output logic             profile_write,
  output logic [7:0]       profile_row,
  output logic [63:0]      profile_data,

  // profile status
  input  logic             profile_hold,
  output logic [5:0]       profile_seq,
  output logic             profile_valid,
  output logic             profile_writing,

  // record
  output logic             rec_valid,
  output logic [63:0]      rec_data
);

  localparam int RECORD_SLOT = (LANE_INDEX + NUM_LANES - 1) % NUM_LANES;
  localparam logic [10:0] FIRST_READ_TICK = 11'd7;
  localparam logic [10:0] FINAL_READ_TICK = 11'd1030;
  localparam logic [10:0] IDLE_TICK = 11'd1048;

  typedef struct packed {
    logic       valid;
    logic       final_read;
    logic       bank;
    logic       half;
    logic [9:0] delay;
  } read_t;

  logic        gclk;
  logic [10:0] tick;
  logic [9:0]  next_delay;
  logic [9:0]  sample;
  logic [8:0]  word;
  logic [5:0]  scale;
  logic        hold;
  logic [1:0]  split;
  logic [7:0]  record_tag;
  logic [5:0]  record_seq;
  logic [15:0] record_threshold;

  read_t       read_address;
  read_t       read_sample;
  read_t       read_capture;
  read_t       read_square;
  read_t       read_power;
  read_t       read_track;
  read_t       read_float;

  logic [31:0] sample_data;
  logic signed [15:0] square_re_high;
  logic signed [16:0] square_re_cross;
  logic [15:0] square_re_low;
  logic signed [15:0] square_im_high;
  logic signed [16:0] square_im_cross;
  logic [15:0] square_im_low;
  logic [31:0] power;
  logic signed [34:0] power_full;

  logic        emit;
  logic [5:0]  emit_index;
  logic        emit_last;
  logic [31:0] peak;
  logic [9:0]  peak_delay;
  logic [41:0] sum;
  logic        pending;
  logic [5:0]  pending_index;
  logic        pending_last;
  logic [9:0]  pending_delay;
  logic [15:0] peak_float;
  logic [15:0] sum_float;

  logic [15:0] delay_float;
  logic        partial;
  logic        keep_partial;
  logic [47:0] partial_fields;
  logic        row_done;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | begin_pass | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // pass sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tick <= '0;
    end else if (begin_pass) begin
      busy <= 1'b1;
      tick <= '0;
    end else if (busy) begin
      tick <= tick + 11'd1;
      if (tick == IDLE_TICK) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (begin_pass) begin
      set <= begin_set;
      scale <= {exponent, 1'b0};
      record_tag <= tag;
      record_seq <= seq;
      record_threshold <= threshold;
      split <= pass_start[1:0];
    end
  end

  // read addresses
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      sample[i] = next_delay[9 - i];
    end
    word = sample[9:1];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_address.valid <= 1'b0;
    end else begin
      read_address.valid <= busy & (tick >= FIRST_READ_TICK) & (tick <= FINAL_READ_TICK);
    end
    read_address.final_read <= (tick == FINAL_READ_TICK);
    read_address.bank <= ^word;
    read_address.half <= sample[0];
    read_address.delay <= next_delay;
    read_row <= word[8:1];
    if (begin_pass) begin
      next_delay <= pass_start;
    end else if (busy & (tick >= FIRST_READ_TICK) & (tick <= FINAL_READ_TICK)) begin
      next_delay <= next_delay + 10'd1;
    end
  end

  assign read_load = read_address.valid;
  assign read_bank = read_address.bank;
  assign capture_half = read_capture.valid & read_capture.half;

  // read pipeline
  always_ff @(posedge gclk) begin
    read_sample <= read_address;
    read_capture <= read_sample;
    read_square <= read_capture;
    read_power <= read_square;
    read_track <= read_power;
    read_float <= read_track;
    if (!rst_n) begin
      read_sample.valid <= 1'b0;
      read_capture.valid <= 1'b0;
      read_square.valid <= 1'b0;
      read_power.valid <= 1'b0;
      read_track.valid <= 1'b0;
      read_float.valid <= 1'b0;
    end
  end

  // squares in byte parts
  assign sample_data = read_data[read_square.bank];

  always_ff @(posedge gclk) begin
    square_re_high <= $signed(sample_data[15:8]) * $signed(sample_data[15:8]);
    square_re_cross <= $signed(sample_data[15:8]) * $signed({1'b0, sample_data[7:0]});
    square_re_low <= sample_data[7:0] * sample_data[7:0];
    square_im_high <= $signed(sample_data[31:24]) * $signed(sample_data[31:24]);
    square_im_cross <= $signed(sample_data[31:24]) * $signed({1'b0, sample_data[23:16]});
    square_im_low <= sample_data[23:16] * sample_data[23:16];
  end

  // power
  assign power_full = ((35'(square_re_high) + 35'(square_im_high)) <<< 16)
                    + ((35'(square_re_cross) + 35'(square_im_cross)) <<< 9)
                    + 35'($signed({1'b0, square_re_low}))
                    + 35'($signed({1'b0, square_im_low}));

  always_ff @(posedge gclk) begin
    power <= power_full[31:0];
  end

  // tracking
  peak_tracker u_peak_tracker (
    .clk         (gclk),
    .rst_n       (rst_n),
    .begin_pass  (begin_pass),
    .win_count   (win_count),
    .win_index   (win_index),
    .win_start   (win_start),
    .win_length  (win_length),
    .power_valid (read_track.valid),
    .power       (power),
    .delay       (read_track.delay),
    .emit        (emit),
    .emit_index  (emit_index),
    .emit_last   (emit_last),
    .peak        (peak),
    .peak_delay  (peak_delay),
    .sum         (sum)
  );

  // record floats
  float_convert #(
    .WIDTH (32)
  ) u_peak_float (
    .clk    (gclk),
    .load   (emit),
    .value  (peak),
    .scale  (scale),
    .result (peak_float)
  );

  float_convert #(
    .WIDTH (42)
  ) u_sum_float (
    .clk    (gclk),
    .load   (emit),
    .value  (sum),
    .scale  (scale),
    .result (sum_float)
  );

  always_ff @(posedge gclk) begin
    if (emit) begin
      pending_index <= emit_index;
      pending_last <= emit_last;
      pending_delay <= peak_delay;
    end
  end

  // record register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= pending & (slot == 2'(RECORD_SLOT));
      if (emit) begin
        pending <= 1'b1;
      end else if (slot == 2'(RECORD_SLOT)) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (pending & (slot == 2'(RECORD_SLOT))) begin
      rec_data <= {record_tag, pending_index, pending_delay, peak_float, sum_float,
                   record_seq, (peak_float >= record_threshold), pending_last};
    end
  end

  // profile floats
  float_convert #(
    .WIDTH (32)
  ) u_profile_float (
    .clk    (gclk),
    .load   (read_track.valid),
    .value  (power),
    .scale  (scale),
    .result (delay_float)
  );

  // The row that the pass start splits is written at the end of the pass, from fields held
  // since its start.
  assign row_done = read_float.valid & !hold
                  & (((read_float.delay[1:0] == 2'd3) & !partial)
                    | (read_float.final_read & (split != 2'd0)));

  always_ff @(posedge gclk) begin
    if (read_float.valid & (read_float.delay[1:0] == 2'd0)) begin
      profile_data[15:0] <= delay_float;
    end
    for (int field = 1; field < 4; field++) begin
      if (read_float.valid & (read_float.delay[1:0] == 2'(field))) begin
        profile_data[16 * field +: 16] <= delay_float;
      end else if (read_float.valid & read_float.final_read & (split != 2'd0) & (2'(field) >= split)) begin
        profile_data[16 * field +: 16] <= partial_fields[16 * (field - 1) +: 16];
      end
    end
    if (keep_partial) begin
      partial_fields <= profile_data[63:16];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      partial <= 1'b0;
      keep_partial <= 1'b0;
    end else begin
      keep_partial <= read_float.valid & partial & (read_float.delay[1:0] == 2'd3);
      if (begin_pass) begin
        partial <= (pass_start[1:0] != 2'd0);
      end else if (read_float.valid & (read_float.delay[1:0] == 2'd3)) begin
        partial <= 1'b0;
      end
    end
  end

  assign profile_write = row_done;
  assign profile_row = read_float.delay[9:2];

  // profile status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      profile_writing <= 1'b0;
      profile_valid <= 1'b0;
      profile_seq <= '0;
    end else if (begin_pass) begin
      hold <= profile_hold;
      profile_writing <= !profile_hold;
    end else if (row_done & read_float.final_read) begin
      profile_writing <= 1'b0;
      profile_valid <= 1'b1;
      profile_seq <= record_seq;
    end
  end

endmodule
