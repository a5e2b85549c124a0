// Stream ingest. The first beat of an occasion takes the tag, a sequence number, any pending bank swap and the
// length and threshold of its format, and later beats are counted against that length. The ready flop holds a
// first beat while the stream is disabled, and holds beat L - 1 of a good occasion until its lane is idle and the
// edge is in the lane's slot. Occasions with a reserved format or a misplaced tlast are taken to their tlast and
// dropped without advancing the lane turn.
module axis_ingest #(
  parameter int NUM_LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            slot,

  // stream
  input  logic [31:0]           s_axis_tdata,
  input  logic [7:0]            s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  tready,

  // configuration
  input  logic                  stream_en,
  input  logic [1:0][10:0]      srs_length,
  input  logic [1:0][2:0][15:0] threshold,
  input  logic                  swap_request,
  input  logic                  swap_bank,

  // status
  output logic                  active_bank,
  output logic                  swap_pending,
  output logic [5:0]            first_seq,
  output logic [5:0]            next_seq,
  output logic [15:0]           dropped,
  output logic                  busy,

  // root read, sampled by the root store at the edge that accepts the beat
  output logic                  root_read,
  output logic                  root_bank,
  output logic [9:0]            root_index,

  // accepted beat
  output logic                  beat_valid,
  output logic [31:0]           beat_data,
  output logic [9:0]            beat_index,
  output logic                  beat_end,
  output logic                  beat_first,
  output logic                  beat_launch,
  output logic [1:0]            beat_lane,

  // occasion, taken at its first beat
  output logic [7:0]            occasion_tag,
  output logic [5:0]            occasion_seq,
  output logic [15:0]           occasion_threshold,
  output logic [10:0]           occasion_length
);

  // The set that a lane releases is free after t + 6,319, so its next beat L - 1 may come at t + 6,320 or later.
  localparam logic [12:0] LANE_WAIT = 13'd6319;
  localparam logic [3:0]  LAUNCH_HOLD = 4'd15;
  localparam logic [1:0]  LAST_LANE = 2'(NUM_LANES - 1);

  logic                        beat_enable;
  logic                        beat_clk;
  logic                        tready_q;
  logic                        in_occasion_q;
  logic                        ignore_q;
  logic                        end_q;
  logic [10:0]                 count_q;
  logic [10:0]                 left_q;
  logic [1:0]                  turn_q;
  logic                        bank_q;
  logic                        active_q;
  logic                        pending_q;
  logic [5:0]                  first_seq_q;
  logic [5:0]                  next_seq_q;
  logic [15:0]                 dropped_q;
  logic [3:0]                  hold_q;
  logic [NUM_LANES-1:0][12:0]  lane_wait_q;
  logic [10:0]                 effective_length_q;
  logic                        effective_two_q;

  logic                        beat_valid_q;
  logic [31:0]                 beat_data_q;
  logic [9:0]                  beat_index_q;
  logic                        beat_end_q;
  logic                        beat_first_q;
  logic                        beat_launch_q;
  logic [1:0]                  beat_lane_q;
  logic [7:0]                  tag_q;
  logic [5:0]                  seq_q;
  logic [15:0]                 threshold_q;
  logic [10:0]                 length_q;

  logic [1:0]                  format;
  logic                        effective_bank;
  logic                        swap_start;
  logic                        effective_bank_next;
  logic [10:0]                 effective_length_next;
  logic [10:0]                 first_length;
  logic [15:0]                 first_threshold;
  logic                        accept;
  logic                        first_accept;
  logic                        beat_good;
  logic                        beat_is_end;
  logic                        launch;
  logic                        drop;
  logic                        in_occasion_next;
  logic                        ignore_next;
  logic                        end_next;
  logic [1:0]                  turn_next;
  logic [1:0]                  slot_next;
  logic [NUM_LANES-1:0]        lane_ready;
  logic                        tready_next;

  // bank in effect for the next first beat
  assign effective_bank = active_q ^ pending_q;
  assign swap_start = swap_request & !pending_q & (swap_bank != active_q);
  assign effective_bank_next = effective_bank ^ swap_start;
  assign effective_length_next = srs_length[effective_bank_next];

  // length and threshold of a first beat
  assign format = s_axis_tuser[1:0];

  always_comb begin
    case (format)
      2'd0:    first_length = 11'd839;
      2'd1:    first_length = 11'd139;
      default: first_length = effective_length_q;
    endcase
  end

  always_comb begin
    case (format)
      2'd0:    first_threshold = threshold[effective_bank][0];
      2'd1:    first_threshold = threshold[effective_bank][1];
      default: first_threshold = threshold[effective_bank][2];
    endcase
  end

  // beat classification
  assign accept = s_axis_tvalid & tready_q;
  assign first_accept = accept & !in_occasion_q;
  assign beat_good = in_occasion_q ? !ignore_q : (format != 2'd3);
  assign beat_is_end = in_occasion_q & end_q;
  assign launch = accept & beat_good & beat_is_end & s_axis_tlast;
  assign drop = accept & (beat_good ? (beat_is_end ^ s_axis_tlast) : !in_occasion_q);

  // occasion state after this edge
  assign in_occasion_next = accept ? !s_axis_tlast : in_occasion_q;
  assign ignore_next = accept ? (!beat_good | beat_is_end) : ignore_q;

  always_comb begin
    end_next = end_q;
    if (accept & beat_good & !beat_is_end) begin
      end_next = in_occasion_q ? (left_q == 11'd1) : (format == 2'd2) & effective_two_q;
    end
  end

  assign turn_next = (launch & (turn_q == LAST_LANE)) ? 2'd0 : turn_q + 2'(launch);
  assign slot_next = (slot == LAST_LANE) ? 2'd0 : slot + 2'd1;

  // lanes that may take beat L - 1 at the next edge
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_ready
    assign lane_ready[l] = (lane_wait_q[l] <= 13'd1) & !(launch & (turn_q == 2'(l))) & (slot_next == 2'(l));
  end

  // ready for the next edge
  always_comb begin
    if (!in_occasion_next) begin
      tready_next = stream_en;
    end else if (!ignore_next & end_next) begin
      tready_next = lane_ready[turn_next];
    end else begin
      tready_next = 1'b1;
    end
  end

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      in_occasion_q <= 1'b0;
      ignore_q <= 1'b0;
      end_q <= 1'b0;
      turn_q <= 2'd0;
      active_q <= 1'b0;
      pending_q <= 1'b0;
      first_seq_q <= 6'd0;
      next_seq_q <= 6'd0;
      dropped_q <= 16'd0;
      hold_q <= 4'd0;
      effective_length_q <= 11'd1024;
      effective_two_q <= 1'b0;
      beat_valid_q <= 1'b0;
      beat_launch_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
      in_occasion_q <= in_occasion_next;
      ignore_q <= ignore_next;
      end_q <= end_next;
      turn_q <= turn_next;

      effective_length_q <= effective_length_next;
      effective_two_q <= (effective_length_next == 11'd2);

      // the first beat takes a swap that was pending before its edge
      if (first_accept & pending_q) begin
        active_q <= !active_q;
        pending_q <= 1'b0;
        first_seq_q <= next_seq_q;
      end else if (swap_start) begin
        pending_q <= 1'b1;
      end

      if (first_accept) begin
        next_seq_q <= next_seq_q + 6'd1;
      end

      // revision 1: the count holds at its largest value, so that an overflow reads as such
      if (drop && (dropped_q != 16'hFFFF)) begin
        dropped_q <= dropped_q + 16'd1;
      end

      if (launch) begin
        hold_q <= LAUNCH_HOLD;
      end else if (hold_q != 4'd0) begin
        hold_q <= hold_q - 4'd1;
      end

      beat_valid_q <= accept & beat_good;
      beat_launch_q <= launch;
    end
  end

  // wait of each lane after its beat L - 1
  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (!rst_n) begin
        lane_wait_q[l] <= 13'd0;
      end else if (launch & (turn_q == 2'(l))) begin
        lane_wait_q[l] <= LANE_WAIT;
      end else if (lane_wait_q[l] != 13'd0) begin
        lane_wait_q[l] <= lane_wait_q[l] - 13'd1;
      end
    end
  end

  // Every load below needs an accepted beat, so the gate opens on the ready flop alone. This keeps
  // s_axis_tvalid and its 400 ps of input delay out of the gate's enable.
  assign beat_enable = tready_q | !rst_n;

  clock_gate u_beat_clock_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  // beat counters
  always_ff @(posedge beat_clk) begin
    if (accept) begin
      count_q <= in_occasion_q ? count_q + 11'd1 : 11'd1;
    end

    if (accept & beat_good & !beat_is_end) begin
      left_q <= in_occasion_q ? left_q - 11'd1 : first_length - 11'd2;
    end
  end

  // occasion fields
  always_ff @(posedge beat_clk) begin
    if (first_accept) begin
      tag_q <= s_axis_tuser;
      seq_q <= next_seq_q;
      threshold_q <= first_threshold;
      length_q <= first_length;
      bank_q <= effective_bank;
    end
  end

  // beat register
  always_ff @(posedge beat_clk) begin
    if (accept) begin
      beat_data_q <= s_axis_tdata;
      beat_index_q <= in_occasion_q ? count_q[9:0] : 10'd0;
      beat_end_q <= beat_is_end;
      beat_first_q <= !in_occasion_q;
      beat_lane_q <= turn_q;
    end
  end

  // root read of the beat being accepted
  assign root_read = accept & !(in_occasion_q & ignore_q);
  assign root_bank = in_occasion_q ? bank_q : effective_bank;
  assign root_index = in_occasion_q ? count_q[9:0] : 10'd0;

  assign tready = tready_q;
  assign active_bank = active_q;
  assign swap_pending = pending_q;
  assign first_seq = first_seq_q;
  assign next_seq = next_seq_q;
  assign dropped = dropped_q;
  assign busy = (in_occasion_q & !ignore_q) | (hold_q != 4'd0);

  assign beat_valid = beat_valid_q;
  assign beat_data = beat_data_q;
  assign beat_index = beat_index_q;
  assign beat_end = beat_end_q;
  assign beat_first = beat_first_q;
  assign beat_launch = beat_launch_q;
  assign beat_lane = beat_lane_q;

  assign occasion_tag = tag_q;
  assign occasion_seq = seq_q;
  assign occasion_threshold = threshold_q;
  assign occasion_length = length_q;

endmodule
