// Correlator. Each accepted beat meets its root coefficient three edges later, is multiplied by the conjugate
// in two stages (byte partial products, then their sum), rounded in a third and saturated into the fill word in
// a fourth. A word of two products crosses one bus register to the fill register beside its lane, and the start
// follows the same path, so for beat L - 1 accepted at edge t the lane samples its last word and start at t + 10.
// The shift of the first FFT stage comes from the largest product component of the occasion.
module correlator #(
  parameter int NUM_LANES = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // accepted beat
  input  logic                        beat_valid,
  input  logic [31:0]                 beat_data,
  input  logic [9:0]                  beat_index,
  input  logic                        beat_end,
  input  logic                        beat_first,
  input  logic                        beat_launch,
  input  logic [1:0]                  beat_lane,

  // occasion fields, stable for one edge after a launch
  input  logic [7:0]                  occasion_tag,
  input  logic [5:0]                  occasion_seq,
  input  logic [15:0]                 occasion_threshold,
  input  logic [10:0]                 occasion_length,

  // root coefficient of the beat, three edges after it
  input  logic [31:0]                 root_coefficient,

  // lane fill ports
  output logic [NUM_LANES-1:0]        fill_valid,
  output logic [NUM_LANES-1:0][8:0]   fill_addr,
  output logic [NUM_LANES-1:0][63:0]  fill_data,

  // lane starts
  output logic [NUM_LANES-1:0]        start,
  output logic [NUM_LANES-1:0][1:0]   start_shift,
  output logic [NUM_LANES-1:0][10:0]  start_length,
  output logic [NUM_LANES-1:0][7:0]   start_tag,
  output logic [NUM_LANES-1:0][5:0]   start_seq,
  output logic [NUM_LANES-1:0][15:0]  start_threshold
);

  localparam int DEPTH = 6;
  localparam logic signed [32:0] ROUND = 33'sd16384;

  // saturated product component
  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (!value[17] && (value[16:15] != 2'b00)) begin
      return 16'h7FFF;
    end
    if (value[17] && ((value[16:15] != 2'b11) || (value[14:0] == 15'd0))) begin
      return 16'h8001;
    end
    return value[15:0];
  endfunction

  // magnitude at or above 2^14 and 2^13
  function automatic logic [1:0] magnitude(input logic [17:0] value);
    if (!value[17]) begin
      return {|value[16:14], |value[16:13]};
    end
    return {!(&value[16:14] && |value[13:0]), !(&value[16:13] && |value[12:0])};
  endfunction

  logic                        gclk;
  logic                        bus_enable;
  logic                        bus_clk;

  // control along the pipeline
  logic [DEPTH:1]              valid_q;
  logic [DEPTH:1]              launch_q;

  // metadata along the pipeline, clocked only while beats are in it
  logic [9:0]                  index_q [1:DEPTH];
  logic                        end_q [1:DEPTH];
  logic                        first_q [1:DEPTH];
  logic [1:0]                  lane_q [1:DEPTH];
  logic [31:0]                 sample_q [1:3];

  // arithmetic stages
  logic signed [15:0]          sample_re;
  logic signed [15:0]          sample_im;
  logic signed [15:0]          root_re;
  logic signed [15:0]          root_im;
  logic signed [8:0]           root_re_low;
  logic signed [8:0]           root_im_low;
  logic signed [7:0]           root_re_high;
  logic signed [7:0]           root_im_high;
  logic signed [24:0]          low_q [4];
  logic signed [23:0]          high_q [4];
  logic signed [31:0]          product_q [4];
  logic [17:0]                 sum_re_q;
  logic [17:0]                 sum_im_q;
  logic [15:0]                 result_re;
  logic [15:0]                 result_im;

  // word register
  logic [31:0]                 low_word_q;
  logic                        word_valid_q;
  logic [63:0]                 word_data_q;
  logic [8:0]                  word_addr_q;
  logic [1:0]                  word_lane_q;
  logic                        product_valid_q;
  logic                        product_first_q;
  logic                        product_launch_q;
  logic [1:0]                  product_flags_q;
  logic [1:0]                  occasion_flags_q;
  logic [1:0]                  flags_merged;

  // bus registers
  logic                        fill_bus_valid_q;
  logic [8:0]                  fill_bus_addr_q;
  logic [63:0]                 fill_bus_data_q;
  logic [1:0]                  fill_bus_lane_q;
  logic                        start_bus_valid_q;
  logic [1:0]                  start_bus_shift_q;
  logic [1:0]                  start_bus_lane_q;
  logic                        field_bus_valid_q;
  logic [1:0]                  field_bus_lane_q;
  logic [7:0]                  field_bus_tag_q;
  logic [5:0]                  field_bus_seq_q;
  logic [15:0]                 field_bus_threshold_q;
  logic [10:0]                 field_bus_length_q;

  // pipeline clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (beat_valid | (|valid_q) | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // valid and launch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      launch_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-1:1], beat_valid};
      launch_q <= {launch_q[DEPTH-1:1], beat_launch};
    end
  end

  // metadata
  always_ff @(posedge gclk) begin
    index_q[1] <= beat_index;
    end_q[1] <= beat_end;
    first_q[1] <= beat_first;
    lane_q[1] <= beat_lane;
    for (int s = 2; s <= DEPTH; s++) begin
      index_q[s] <= index_q[s-1];
      end_q[s] <= end_q[s-1];
      first_q[s] <= first_q[s-1];
      lane_q[s] <= lane_q[s-1];
    end
  end

  // sample waits for the root read
  always_ff @(posedge gclk) begin
    sample_q[1] <= beat_data;
    sample_q[2] <= sample_q[1];
    sample_q[3] <= sample_q[2];
  end

  // operands
  assign sample_re = sample_q[3][15:0];
  assign sample_im = sample_q[3][31:16];
  assign root_re = root_coefficient[15:0];
  assign root_im = root_coefficient[31:16];
  assign root_re_low = {1'b0, root_re[7:0]};
  assign root_im_low = {1'b0, root_im[7:0]};
  assign root_re_high = root_re[15:8];
  assign root_im_high = root_im[15:8];

  // partial products, one byte of the root each
  always_ff @(posedge gclk) begin
    low_q[0] <= 25'(sample_re) * 25'(root_re_low);
    low_q[1] <= 25'(sample_im) * 25'(root_im_low);
    low_q[2] <= 25'(sample_im) * 25'(root_re_low);
    low_q[3] <= 25'(sample_re) * 25'(root_im_low);
    high_q[0] <= 24'(sample_re) * 24'(root_re_high);
    high_q[1] <= 24'(sample_im) * 24'(root_im_high);
    high_q[2] <= 24'(sample_im) * 24'(root_re_high);
    high_q[3] <= 24'(sample_re) * 24'(root_im_high);
  end

  // products re re, im im, im re, re im
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      product_q[i] <= (32'(high_q[i]) <<< 8) + 32'(low_q[i]);
    end
  end

  // conjugate sums with rounding
  always_ff @(posedge gclk) begin
    sum_re_q <= 18'((33'(product_q[0]) + 33'(product_q[1]) + ROUND) >>> 15);
    sum_im_q <= 18'((33'(product_q[2]) - 33'(product_q[3]) + ROUND) >>> 15);
  end

  assign result_re = saturate(sum_re_q);
  assign result_im = saturate(sum_im_q);

  // word assembly
  always_ff @(posedge gclk) begin
    if (valid_q[DEPTH] & !index_q[DEPTH][0]) begin
      low_word_q <= {result_im, result_re};
    end
    if (index_q[DEPTH][0]) begin
      word_data_q <= {result_im, result_re, low_word_q};
    end else begin
      word_data_q <= {32'd0, result_im, result_re};
    end
    word_addr_q <= index_q[DEPTH][9:1];
    word_lane_q <= lane_q[DEPTH];
    product_first_q <= first_q[DEPTH];
    product_flags_q <= magnitude(sum_re_q) | magnitude(sum_im_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      product_launch_q <= 1'b0;
    end else begin
      word_valid_q <= valid_q[DEPTH] & (index_q[DEPTH][0] | end_q[DEPTH]);
      product_valid_q <= valid_q[DEPTH];
      product_launch_q <= launch_q[DEPTH];
    end
  end

  // largest component of the occasion
  assign flags_merged = (product_first_q ? 2'b00 : occasion_flags_q) | product_flags_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occasion_flags_q <= 2'b00;
    end else if (product_valid_q) begin
      occasion_flags_q <= flags_merged;
    end
  end

  // bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bus_valid_q <= 1'b0;
      start_bus_valid_q <= 1'b0;
      field_bus_valid_q <= 1'b0;
    end else begin
      fill_bus_valid_q <= word_valid_q;
      start_bus_valid_q <= product_launch_q;
      field_bus_valid_q <= beat_launch;
    end
  end

  assign bus_enable = word_valid_q | product_launch_q | beat_launch | !rst_n;

  clock_gate u_bus_clock_gate (
    .clk         (clk),
    .enable      (bus_enable),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (word_valid_q) begin
      fill_bus_addr_q <= word_addr_q;
      fill_bus_data_q <= word_data_q;
      fill_bus_lane_q <= word_lane_q;
    end

    if (product_launch_q) begin
      start_bus_lane_q <= word_lane_q;
      if (flags_merged[1]) begin
        start_bus_shift_q <= 2'd2;
      end else if (flags_merged[0]) begin
        start_bus_shift_q <= 2'd1;
      end else begin
        start_bus_shift_q <= 2'd0;
      end
    end

    // The occasion fields are taken one edge after the launch, before the next first beat can change them.
    if (beat_launch) begin
      field_bus_lane_q <= beat_lane;
      field_bus_tag_q <= occasion_tag;
      field_bus_seq_q <= occasion_seq;
      field_bus_threshold_q <= occasion_threshold;
      field_bus_length_q <= occasion_length;
    end
  end

  // lane registers
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic        fill_valid_q;
    logic [8:0]  fill_addr_q;
    logic [63:0] fill_data_q;
    logic        start_q;
    logic [1:0]  shift_q;
    logic [10:0] length_q;
    logic [7:0]  tag_q;
    logic [5:0]  seq_q;
    logic [15:0] threshold_q;
    logic        fill_hit;
    logic        start_hit;
    logic        field_hit;
    logic        lane_enable;
    logic        lane_clk;

    assign fill_hit = fill_bus_valid_q & (fill_bus_lane_q == 2'(l));
    assign start_hit = start_bus_valid_q & (start_bus_lane_q == 2'(l));
    assign field_hit = field_bus_valid_q & (field_bus_lane_q == 2'(l));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid_q <= 1'b0;
        start_q <= 1'b0;
      end else begin
        fill_valid_q <= fill_hit;
        start_q <= start_hit;
      end
    end

    assign lane_enable = fill_hit | start_hit | field_hit | !rst_n;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (fill_hit) begin
        fill_addr_q <= fill_bus_addr_q;
        fill_data_q <= fill_bus_data_q;
      end

      if (start_hit) begin
        shift_q <= start_bus_shift_q;
      end

      if (field_hit) begin
        length_q <= field_bus_length_q;
        tag_q <= field_bus_tag_q;
        seq_q <= field_bus_seq_q;
        threshold_q <= field_bus_threshold_q;
      end
    end

    assign fill_valid[l] = fill_valid_q;
    assign fill_addr[l] = fill_addr_q;
    assign fill_data[l] = fill_data_q;
    assign start[l] = start_q;
    assign start_shift[l] = shift_q;
    assign start_length[l] = length_q;
    assign start_tag[l] = tag_q;
    assign start_seq[l] = seq_q;
    assign start_threshold[l] = threshold_q;
  end

endmodule
