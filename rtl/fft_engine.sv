// In-place radix-2 decimation-in-frequency IFFT over one work set, with block
// floating point. A stage reads one word pair every other cycle, runs its two
// butterflies one after the other and writes both words back on an odd cycle,
// 528 cycles a stage. The shift of the next stage comes from flags of the
// largest component written, taken from the write data registers of the set.
module fft_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // occasion start
  input  logic             start,
  input  logic             start_set,
  input  logic [1:0]       start_shift,
  input  logic [10:0]      start_length,
  input  logic [7:0]       start_tag,
  input  logic [5:0]       start_seq,
  input  logic [15:0]      start_threshold,

  // work set port
  output logic             busy,
  output logic             set,
  output logic             port_load,
  output logic             port_write,
  output logic [1:0][7:0]  port_row,
  input  logic [1:0][63:0] read_data,
  output logic [1:0][1:0]  field_load,
  output logic [1:0][63:0] field_data,
  input  logic [1:0][63:0] write_back,

  // twiddle table
  output logic             twiddle_read,
  output logic [7:0]       twiddle_row,
  input  logic [31:0]      twiddle_data,

  // readout handover
  output logic             handover,
  output logic [4:0]       exponent,
  output logic [7:0]       tag,
  output logic [5:0]       seq,
  output logic [15:0]      threshold
);

  localparam logic [9:0] LAST_STEP = 10'd527;
  localparam logic [9:0] PRELUDE_STEP = 10'd525;
  localparam logic [9:0] HANDOVER_STEP = 10'd519;
  localparam logic [3:0] PRELUDE_STAGE = 4'd15;
  localparam logic [3:0] FINAL_STAGE = 4'd9;

  typedef struct packed {
    logic       valid;
    logic [7:0] row_low;
    logic [7:0] row_high;
    logic       swap;
    logic       zero_low;
    logic       zero_high;
    logic [8:0] twiddle_even;
    logic [8:0] twiddle_odd;
    logic       final_stage;
  } pair_t;

  typedef struct packed {
    logic       valid;
    logic       phase;
    logic       swap;
    logic       final_stage;
    logic [7:0] row_low;
    logic [7:0] row_high;
  } control_t;

  logic        gclk;
  logic        occasion_enable;
  logic        occasion_clk;
  logic [3:0]  stage;
  logic [9:0]  step;
  logic [10:0] length;
  logic [1:0]  shift;
  logic [1:0]  next_shift;
  logic        over_13;
  logic        over_14;
  logic [7:0]  large_13;
  logic [7:0]  large_14;
  logic        write_issued;

  logic        issue;
  logic [8:0]  span_bit;
  logic [8:0]  below_mask;
  logic [8:0]  word_low;
  logic [8:0]  word_high;
  logic [8:0]  twiddle_even;
  logic        phase;

  pair_t       pair_a;
  pair_t       pair_b;
  pair_t       pair_d;
  control_t    control_select;
  control_t    control_shift;
  control_t    control_butterfly;
  control_t    control_multiply;
  control_t    control_result;
  logic        rotate_select;
  logic        rotate_shift;

  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [31:0] select_a;
  logic [31:0] select_b;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [13:0] shifted_a_re;
  logic [13:0] shifted_a_im;
  logic [13:0] shifted_b_re;
  logic [13:0] shifted_b_im;
  logic [31:0] result_sum;
  logic [31:0] result_product;
  logic        low_bank;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stage <= PRELUDE_STAGE;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      stage <= PRELUDE_STAGE;
      step <= PRELUDE_STEP;
    end else if (busy) begin
      if (step == LAST_STEP) begin
        step <= '0;
        stage <= stage + 4'd1;
        if (stage == FINAL_STAGE) begin
          busy <= 1'b0;
        end
      end else begin
        step <= step + 10'd1;
      end
    end
  end

  // occasion values
  assign occasion_enable = start | !rst_n;

  clock_gate u_occasion_clock_gate (
    .clk         (clk),
    .enable      (occasion_enable),
    .test_enable (scan_en),
    .gclk        (occasion_clk)
  );

  always_ff @(posedge occasion_clk) begin
    if (start) begin
      set <= start_set;
      length <= start_length;
      tag <= start_tag;
      seq <= start_seq;
      threshold <= start_threshold;
    end
  end

  // largest component written
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int part = 0; part < 4; part++) begin
        large_13[4 * bank + part] = ($signed(write_back[bank][16 * part +: 16]) >= 16'sd8192)
                                 | ($signed(write_back[bank][16 * part +: 16]) <= -16'sd8192);
        large_14[4 * bank + part] = ($signed(write_back[bank][16 * part +: 16]) >= 16'sd16384)
                                 | ($signed(write_back[bank][16 * part +: 16]) <= -16'sd16384);
      end
    end
  end

  always_comb begin
    if (over_14) begin
      next_shift = 2'd2;
    end else if (over_13) begin
      next_shift = 2'd1;
    end else begin
      next_shift = 2'd0;
    end
  end

  // block exponent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= '0;
      exponent <= '0;
      over_13 <= 1'b0;
      over_14 <= 1'b0;
      write_issued <= 1'b0;
      handover <= 1'b0;
    end else begin
      write_issued <= busy & port_load & port_write;
      handover <= busy & (stage == FINAL_STAGE) & (step == HANDOVER_STEP);
      if (start) begin
        shift <= start_shift;
        exponent <= 5'(start_shift);
        over_13 <= 1'b0;
        over_14 <= 1'b0;
      end else if (busy & (step == LAST_STEP) & (stage < FINAL_STAGE)) begin
        shift <= next_shift;
        exponent <= exponent + 5'(next_shift);
        over_13 <= 1'b0;
        over_14 <= 1'b0;
      end else if (write_issued) begin
        over_13 <= over_13 | (|large_13);
        over_14 <= over_14 | (|large_14);
      end
    end
  end

  // pair addresses
  assign issue = busy & (stage <= FINAL_STAGE) & !step[0] & (step < 10'd512);

  always_comb begin
    if (stage >= 4'd8) begin
      span_bit = 9'd1;
    end else begin
      span_bit = 9'd256 >> stage;
    end
    below_mask = span_bit - 9'd1;
    word_low = ({1'b0, step[8:1]} & below_mask) | ({step[8:1], 1'b0} & ~below_mask & ~span_bit);
    word_high = word_low | span_bit;
    twiddle_even = 9'(word_low << (stage + 4'd1));
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pair_a.valid <= 1'b0;
    end else begin
      pair_a.valid <= issue;
    end
    pair_a.row_low <= word_low[8:1];
    pair_a.row_high <= word_high[8:1];
    pair_a.swap <= ^word_low;
    pair_a.zero_low <= (stage == 4'd0) & ({1'b0, word_low, 1'b0} >= length);
    pair_a.zero_high <= (stage == 4'd0) & ({1'b0, word_high, 1'b0} >= length);
    pair_a.twiddle_even <= twiddle_even;
    pair_a.twiddle_odd <= twiddle_even | 9'(10'd1 << stage);
    pair_a.final_stage <= (stage == FINAL_STAGE);
  end

  // The pair context moves on odd steps only, so it stays for both butterflies of the pair.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pair_b.valid <= 1'b0;
      pair_d.valid <= 1'b0;
    end else if (step[0]) begin
      pair_b <= pair_a;
      pair_d <= pair_b;
    end
  end

  // port commands
  always_comb begin
    port_load = pair_a.valid | (control_result.valid & control_result.phase);
    port_write = !pair_a.valid;
    if (pair_a.valid) begin
      port_row[0] = pair_a.swap ? pair_a.row_high : pair_a.row_low;
      port_row[1] = pair_a.swap ? pair_a.row_low : pair_a.row_high;
    end else begin
      port_row[0] = control_result.swap ? control_result.row_high : control_result.row_low;
      port_row[1] = control_result.swap ? control_result.row_low : control_result.row_high;
    end
  end

  // twiddle reads
  assign phase = step[0];
  assign twiddle_read = pair_d.valid;
  assign twiddle_row = phase ? pair_d.twiddle_odd[7:0] : pair_d.twiddle_even[7:0];

  // operand selection
  always_comb begin
    low_word = pair_d.swap ? read_data[1] : read_data[0];
    high_word = pair_d.swap ? read_data[0] : read_data[1];
    if (pair_d.zero_low) begin
      low_word = '0;
    end
    if (pair_d.zero_high) begin
      high_word = '0;
    end
    if (pair_d.final_stage) begin
      select_a = phase ? high_word[31:0] : low_word[31:0];
      select_b = phase ? high_word[63:32] : low_word[63:32];
    end else begin
      select_a = phase ? low_word[63:32] : low_word[31:0];
      select_b = phase ? high_word[63:32] : high_word[31:0];
    end
  end

  always_ff @(posedge gclk) begin
    operand_a <= select_a;
    operand_b <= select_b;
    rotate_select <= phase ? pair_d.twiddle_odd[8] : pair_d.twiddle_even[8];
  end

  // block shift
  always_ff @(posedge gclk) begin
    shifted_a_re <= 14'($signed(operand_a[15:0]) >>> shift);
    shifted_a_im <= 14'($signed(operand_a[31:16]) >>> shift);
    shifted_b_re <= 14'($signed(operand_b[15:0]) >>> shift);
    shifted_b_im <= 14'($signed(operand_b[31:16]) >>> shift);
    rotate_shift <= rotate_select;
  end

  // butterfly control
  always_ff @(posedge gclk) begin
    control_select.valid <= pair_d.valid;
    control_select.phase <= phase;
    control_select.swap <= pair_d.swap;
    control_select.final_stage <= pair_d.final_stage;
    control_select.row_low <= pair_d.row_low;
    control_select.row_high <= pair_d.row_high;
    control_shift <= control_select;
    control_butterfly <= control_shift;
    control_multiply <= control_butterfly;
    control_result <= control_multiply;
    if (!rst_n) begin
      control_select.valid <= 1'b0;
      control_shift.valid <= 1'b0;
      control_butterfly.valid <= 1'b0;
      control_multiply.valid <= 1'b0;
      control_result.valid <= 1'b0;
    end
  end

  butterfly u_butterfly (
    .clk     (gclk),
    .a_re    (shifted_a_re),
    .a_im    (shifted_a_im),
    .b_re    (shifted_b_re),
    .b_im    (shifted_b_im),
    .rotate  (rotate_shift),
    .cosine  (twiddle_data[15:0]),
    .sine    (twiddle_data[31:16]),
    .sum     (result_sum),
    .product (result_product)
  );

  // write data fields
  assign low_bank = control_result.swap;

  always_comb begin
    field_load = '0;
    field_data = '0;
    for (int bank = 0; bank < 2; bank++) begin
      field_data[bank] = {result_product, result_sum};
    end
    if (control_result.valid) begin
      if (control_result.final_stage) begin
        field_load[control_result.phase ^ low_bank] = 2'b11;
      end else begin
        field_load[low_bank][control_result.phase] = 1'b1;
        field_load[!low_bank][control_result.phase] = 1'b1;
        field_data[low_bank] = {result_sum, result_sum};
        field_data[!low_bank] = {result_product, result_product};
      end
    end
  end

endmodule
