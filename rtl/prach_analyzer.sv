// PRACH and SRS correlation analyzer, top level
module prach_analyzer #(
  parameter int NUM_LANES = 3
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // west stream
  input  logic [31:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // east records
  output logic [63:0] rec_data,
  output logic        rec_valid,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic                        core_rst_n_first;
  logic                        core_rst_n_port;
  logic                        rst_n;
  logic                        presetn_port;
  logic                        presetn_sync;

  // slot counter
  logic [1:0]                  slot_q;

  // ingest
  logic                        tready;
  logic                        active_bank;
  logic                        swap_pending;
  logic [5:0]                  first_seq;
  logic [5:0]                  next_seq;
  logic [15:0]                 dropped;
  logic                        ingest_busy;
  logic                        root_read;
  logic                        root_bank;
  logic [9:0]                  root_index;
  logic                        beat_valid;
  logic [31:0]                 beat_data;
  logic [9:0]                  beat_index;
  logic                        beat_end;
  logic                        beat_first;
  logic                        beat_launch;
  logic [1:0]                  beat_lane;
  logic [7:0]                  occasion_tag;
  logic [5:0]                  occasion_seq;
  logic [15:0]                 occasion_threshold;
  logic [10:0]                 occasion_length;
  logic [31:0]                 root_coefficient;

  // control
  logic                        access;
  logic [13:0]                 access_addr;
  logic                        access_write;
  logic [31:0]                 access_wdata;
  logic [3:0]                  access_strb;
  logic                        done;
  logic [31:0]                 done_rdata;
  logic                        done_error;
  logic                        stream_en;
  logic [1:0][10:0]            srs_length;
  logic [1:0][2:0][15:0]       threshold;
  logic                        swap_request;
  logic                        swap_bank;
  logic                        load_request;
  logic                        load_write;
  logic                        load_bank;
  logic [9:0]                  load_index;
  logic [31:0]                 load_wdata;
  logic                        load_ack;
  logic [31:0]                 load_rdata;

  // lanes
  logic [NUM_LANES-1:0]        fill_valid;
  logic [NUM_LANES-1:0][8:0]   fill_addr;
  logic [NUM_LANES-1:0][63:0]  fill_data;
  logic [NUM_LANES-1:0]        start;
  logic [NUM_LANES-1:0][1:0]   start_shift;
  logic [NUM_LANES-1:0][10:0]  start_length;
  logic [NUM_LANES-1:0][7:0]   start_tag;
  logic [NUM_LANES-1:0][5:0]   start_seq;
  logic [NUM_LANES-1:0][15:0]  start_threshold;
  logic [6:0]                  win_count;
  logic [9:0]                  pass_start;
  logic [NUM_LANES-1:0][5:0]   win_index;
  logic [NUM_LANES-1:0][9:0]   win_start;
  logic [NUM_LANES-1:0][10:0]  win_length;
  logic [NUM_LANES-1:0]        mem_request;
  logic                        mem_write;
  logic                        mem_profile;
  logic [8:0]                  mem_addr;
  logic [31:0]                 mem_wdata;
  logic [NUM_LANES-1:0]        mem_ack;
  logic [NUM_LANES-1:0][31:0]  mem_rdata;
  logic [NUM_LANES-1:0]        profile_hold;
  logic [NUM_LANES-1:0][5:0]   profile_seq;
  logic [NUM_LANES-1:0]        profile_valid;
  logic [NUM_LANES-1:0]        profile_writing;
  logic [NUM_LANES-1:0]        lane_busy;
  logic [NUM_LANES-1:0]        lane_rec_valid;
  logic [NUM_LANES-1:0][63:0]  lane_rec_data;
  logic                        rec_valid_q;

  // inputs without a function in the RTL
  logic                        unused_inputs;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_in    (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_first (core_rst_n_first),
    .rst_n_port  (core_rst_n_port),
    .rst_n       (rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_in    (presetn),
    .test_mode   (test_mode),
    .rst_n_first (),
    .rst_n_port  (presetn_port),
    .rst_n       (presetn_sync)
  );

  // slot counter
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_q <= 2'd0;
    end else if (slot_q == 2'(NUM_LANES - 1)) begin
      slot_q <= 2'd0;
    end else begin
      slot_q <= slot_q + 2'd1;
    end
  end

  axis_ingest #(.NUM_LANES(NUM_LANES)) u_ingest (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot               (slot_q),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .tready             (tready),
    .stream_en          (stream_en),
    .srs_length         (srs_length),
    .threshold          (threshold),
    .swap_request       (swap_request),
    .swap_bank          (swap_bank),
    .active_bank        (active_bank),
    .swap_pending       (swap_pending),
    .first_seq          (first_seq),
    .next_seq           (next_seq),
    .dropped            (dropped),
    .busy               (ingest_busy),
    .root_read          (root_read),
    .root_bank          (root_bank),
    .root_index         (root_index),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_index         (beat_index),
    .beat_end           (beat_end),
    .beat_first         (beat_first),
    .beat_launch        (beat_launch),
    .beat_lane          (beat_lane),
    .occasion_tag       (occasion_tag),
    .occasion_seq       (occasion_seq),
    .occasion_threshold (occasion_threshold),
    .occasion_length    (occasion_length)
  );

  // the ready flop is cut at once by a core reset
  assign s_axis_tready = tready & core_rst_n_port;

  root_store u_root_store (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_valid       (root_read),
    .read_bank        (root_bank),
    .read_index       (root_index),
    .read_coefficient (root_coefficient),
    .load_request     (load_request),
    .load_write       (load_write),
    .load_bank        (load_bank),
    .load_index       (load_index),
    .load_wdata       (load_wdata),
    .load_ack         (load_ack),
    .load_rdata       (load_rdata)
  );

  correlator #(.NUM_LANES(NUM_LANES)) u_correlator (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_index         (beat_index),
    .beat_end           (beat_end),
    .beat_first         (beat_first),
    .beat_launch        (beat_launch),
    .beat_lane          (beat_lane),
    .occasion_tag       (occasion_tag),
    .occasion_seq       (occasion_seq),
    .occasion_threshold (occasion_threshold),
    .occasion_length    (occasion_length),
    .root_coefficient   (root_coefficient),
    .fill_valid         (fill_valid),
    .fill_addr          (fill_addr),
    .fill_data          (fill_data),
    .start              (start),
    .start_shift        (start_shift),
    .start_length       (start_length),
    .start_tag          (start_tag),
    .start_seq          (start_seq),
    .start_threshold    (start_threshold)
  );

  // lanes, west to east
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    lane #(
      .LANE_INDEX (l),
      .NUM_LANES  (NUM_LANES)
    ) u_lane (
      .clk             (clk_core),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .slot            (slot_q),
      .fill_valid      (fill_valid[l]),
      .fill_addr       (fill_addr[l]),
      .fill_data       (fill_data[l]),
      .start           (start[l]),
      .start_shift     (start_shift[l]),
      .start_length    (start_length[l]),
      .start_tag       (start_tag[l]),
      .start_seq       (start_seq[l]),
      .start_threshold (start_threshold[l]),
      .win_count       (win_count),
      .pass_start      (pass_start),
      .win_index       (win_index[l]),
      .win_start       (win_start[l]),
      .win_length      (win_length[l]),
      .mem_req         (mem_request[l]),
      .mem_write       (mem_write),
      .mem_profile     (mem_profile),
      .mem_addr        (mem_addr),
      .mem_wdata       (mem_wdata),
      .mem_ack         (mem_ack[l]),
      .mem_rdata       (mem_rdata[l]),
      .profile_hold    (profile_hold[l]),
      .profile_seq     (profile_seq[l]),
      .profile_valid   (profile_valid[l]),
      .profile_writing (profile_writing[l]),
      .busy            (lane_busy[l]),
      .rec_valid       (lane_rec_valid[l]),
      .rec_data        (lane_rec_data[l])
    );
  end

  record_merge #(.NUM_LANES(NUM_LANES)) u_record_merge (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_rec_valid),
    .lane_data  (lane_rec_data),
    .rec_valid  (rec_valid_q),
    .rec_data   (rec_data)
  );

  // the port register is cut at once by a core reset
  assign rec_valid = rec_valid_q & core_rst_n_port;

  apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .presetn_sync (presetn_sync),
    .presetn_port (presetn_port),
    .apb_psel     (apb_psel),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk_core),
    .rst_n        (rst_n),
    .rst_n_first  (core_rst_n_first),
    .scan_en      (scan_en),
    .access       (access),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_strb  (access_strb),
    .done         (done),
    .done_rdata   (done_rdata),
    .done_error   (done_error)
  );

  ctrl_regs #(.NUM_LANES(NUM_LANES)) u_ctrl_regs (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .access          (access),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_strb     (access_strb),
    .done            (done),
    .done_rdata      (done_rdata),
    .done_error      (done_error),
    .active_bank     (active_bank),
    .swap_pending    (swap_pending),
    .first_seq       (first_seq),
    .next_seq        (next_seq),
    .dropped         (dropped),
    .ingest_busy     (ingest_busy),
    .stream_en       (stream_en),
    .srs_length      (srs_length),
    .threshold       (threshold),
    .swap_request    (swap_request),
    .swap_bank       (swap_bank),
    .load_request    (load_request),
    .load_write      (load_write),
    .load_bank       (load_bank),
    .load_index      (load_index),
    .load_wdata      (load_wdata),
    .load_ack        (load_ack),
    .load_rdata      (load_rdata),
    .profile_hold    (profile_hold),
    .win_count       (win_count),
    .pass_start      (pass_start),
    .win_index       (win_index),
    .win_start       (win_start),
    .win_length      (win_length),
    .mem_request     (mem_request),
    .mem_write       (mem_write),
    .mem_profile     (mem_profile),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata),
    .profile_seq     (profile_seq),
    .profile_valid   (profile_valid),
    .profile_writing (profile_writing),
    .lane_busy       (lane_busy)
  );

  // scan chains are stitched in layout
  assign scan_out = 8'd0;

  // The bridge takes an access on psel alone, because every answer comes at least one cycle after the setup phase.
  assign unused_inputs = ^{scan_in, apb_pprot, apb_penable};

endmodule
