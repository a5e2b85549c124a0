// Clock gate enables against the loads of the registers and the accesses of the macros behind them, bound into the RTL

// A gate is open for an edge when its enable or test enable is high before that edge, as the
// ICG latches them while the clock is low. Sampled values at the ungated edge are exactly those.

module root_store_gate_checks (
  input logic       clk,
  input logic [3:0] read_sampled_q,
  input logic [3:0] capture_gate_enable,
  input logic [3:0] capture_gate_test
);

  for (genvar m = 0; m < 4; m++) begin : g_macro
    u_capture_clock_gate_capture_q: assert property (@(posedge clk)
      read_sampled_q[m] |-> capture_gate_enable[m] | capture_gate_test[m])
      else $error("clock gate g_macro[%0d].u_capture_clock_gate closed at a load of capture_q", m);
  end

endmodule

module record_merge_gate_checks (
  input logic       clk,
  input logic [2:0] lane_valid,
  input logic [2:0] entry_valid,
  input logic [2:0] previous_valid,
  input logic       lane2_pad_valid,
  input logic       last_chain_valid,
  input logic [2:0] data_gate_enable,
  input logic [2:0] data_gate_test,
  input logic       port_gate_enable,
  input logic       port_gate_test
);

  logic [2:0] data_open;

  assign data_open = data_gate_enable | data_gate_test;

  for (genvar k = 0; k < 3; k++) begin : g_lane
    u_clock_gate_data_q: assert property (@(posedge clk)
      entry_valid[k] | previous_valid[k] |-> data_open[k])
      else $error("clock gate g_lane[%0d].u_clock_gate closed at a load of data_q", k);

    if (k > 0) begin : g_pad
      u_clock_gate_pad_data_q: assert property (@(posedge clk)
        lane_valid[k] |-> data_open[k])
        else $error("clock gate g_lane[%0d].u_clock_gate closed at a load of pad_data_q[0]", k);
    end
  end

  u_clock_gate_lane2_pad_data_q: assert property (@(posedge clk)
    lane2_pad_valid |-> data_open[2])
    else $error("clock gate g_lane[2].u_clock_gate closed at a load of pad_data_q[1]");

  u_port_clock_gate_port_data_q: assert property (@(posedge clk)
    last_chain_valid |-> port_gate_enable | port_gate_test)
    else $error("clock gate u_port_clock_gate closed at a load of port_data_q");

endmodule

module correlator_gate_checks (
  input logic       clk,
  input logic       word_valid_q,
  input logic       product_launch_q,
  input logic       beat_launch,
  input logic [2:0] fill_hit,
  input logic [2:0] start_hit,
  input logic [2:0] field_hit,
  input logic       bus_gate_enable,
  input logic       bus_gate_test,
  input logic [2:0] lane_gate_enable,
  input logic [2:0] lane_gate_test
);

  logic       bus_open;
  logic [2:0] lane_open;

  assign bus_open = bus_gate_enable | bus_gate_test;
  assign lane_open = lane_gate_enable | lane_gate_test;

  u_bus_clock_gate_fill_bus: assert property (@(posedge clk) word_valid_q |-> bus_open)
    else $error("clock gate u_bus_clock_gate closed at a load of fill_bus_addr_q, fill_bus_data_q, fill_bus_lane_q");

  u_bus_clock_gate_start_bus: assert property (@(posedge clk) product_launch_q |-> bus_open)
    else $error("clock gate u_bus_clock_gate closed at a load of start_bus_lane_q, start_bus_shift_q");

  u_bus_clock_gate_field_bus: assert property (@(posedge clk) beat_launch |-> bus_open)
    else $error("clock gate u_bus_clock_gate closed at a load of the field_bus registers");

  for (genvar l = 0; l < 3; l++) begin : g_lane
    u_clock_gate_fill: assert property (@(posedge clk) fill_hit[l] |-> lane_open[l])
      else $error("clock gate g_lane[%0d].u_clock_gate closed at a load of fill_addr_q, fill_data_q", l);

    u_clock_gate_shift_q: assert property (@(posedge clk) start_hit[l] |-> lane_open[l])
      else $error("clock gate g_lane[%0d].u_clock_gate closed at a load of shift_q", l);

    u_clock_gate_fields: assert property (@(posedge clk) field_hit[l] |-> lane_open[l])
      else $error("clock gate g_lane[%0d].u_clock_gate closed at a load of length_q, tag_q, seq_q, threshold_q", l);
  end

endmodule

module axis_ingest_gate_checks (
  input logic clk,
  input logic accept,
  input logic first_accept,
  input logic beat_good,
  input logic beat_is_end,
  input logic beat_gate_enable,
  input logic beat_gate_test
);

  logic beat_open;

  assign beat_open = beat_gate_enable | beat_gate_test;

  u_beat_clock_gate_beat: assert property (@(posedge clk) accept |-> beat_open)
    else $error("clock gate u_beat_clock_gate closed at a load of count_q or the beat register");

  u_beat_clock_gate_left_q: assert property (@(posedge clk) accept & beat_good & !beat_is_end |-> beat_open)
    else $error("clock gate u_beat_clock_gate closed at a load of left_q");

  u_beat_clock_gate_fields: assert property (@(posedge clk) first_accept |-> beat_open)
    else $error("clock gate u_beat_clock_gate closed at a load of tag_q, seq_q, threshold_q, length_q, bank_q");

endmodule

module lane_gate_checks (
  input logic            clk,

  // work sets
  input logic            engine_busy,
  input logic            engine_set,
  input logic            engine_load,
  input logic [1:0][1:0] engine_field_load,
  input logic            readout_load,
  input logic            readout_set,
  input logic            fill_valid,
  input logic            fill_set,
  input logic            fill_bank,
  input logic [1:0][1:0] set_sampled,
  input logic [1:0]      port_gate_enable,
  input logic [1:0]      port_gate_test,
  input logic [1:0]      capture_gate_enable,
  input logic [1:0]      capture_gate_test,

  // APB requests
  input logic            mem_req,
  input logic            request,
  input logic            twiddle_issue,
  input logic            profile_issue,
  input logic            read_flight_last,
  input logic            write_done,
  input logic            profile_sampled,
  input logic            request_gate_enable,
  input logic            request_gate_test
);

  // The port gate reads the engine's set from fill_set.
  engine_set_not_fill_set: assert property (@(posedge clk) engine_busy |-> engine_set != fill_set)
    else $error("engine_set equals fill_set while the engine is busy, which u_port_clock_gate relies on");

  for (genvar index = 0; index < 2; index++) begin : g_set
    logic            port_open;
    logic            capture_open;
    logic            engine_selected;
    logic            readout_selected;
    logic [1:0]      fill_selected;
    logic [1:0]      addr_load;
    logic [1:0][1:0] wdata_load;

    assign port_open = port_gate_enable[index] | port_gate_test[index];
    assign capture_open = capture_gate_enable[index] | capture_gate_test[index];

    // loads as the port registers take them
    assign engine_selected = engine_busy & (engine_set == 1'(index));
    assign readout_selected = readout_load & (readout_set == 1'(index));

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assign fill_selected[bank] = fill_valid & (fill_set == 1'(index)) & (fill_bank == 1'(bank));
      assign addr_load[bank] = engine_selected ? engine_load : (readout_selected | fill_selected[bank]);
      for (genvar half = 0; half < 2; half++) begin : g_half
        assign wdata_load[bank][half] = engine_selected ? engine_field_load[bank][half]
                                                        : (!readout_selected & fill_selected[bank]);
      end
    end

    u_port_clock_gate_set_addr: assert property (@(posedge clk) |addr_load |-> port_open)
      else $error("clock gate g_set[%0d].u_port_clock_gate closed at a load of set_addr", index);

    u_port_clock_gate_set_wdata: assert property (@(posedge clk) |wdata_load |-> port_open)
      else $error("clock gate g_set[%0d].u_port_clock_gate closed at a load of set_wdata", index);

    u_capture_clock_gate_set_capture: assert property (@(posedge clk) |set_sampled[index] |-> capture_open)
      else $error("clock gate g_set[%0d].u_capture_clock_gate closed at a load of set_capture", index);
  end

  // APB side
  u_request_clock_gate_request: assert property (@(posedge clk)
    mem_req |-> request_gate_enable | request_gate_test)
    else $error("clock gate u_request_clock_gate closed at a load of request_write, request_profile, request_addr, request_wdata");

  u_request_clock_gate_twiddle_wdata: assert property (@(posedge clk)
    request |-> request_gate_enable | request_gate_test)
    else $error("clock gate u_request_clock_gate closed at a load of twiddle_wdata");

  u_request_clock_gate_profile_capture: assert property (@(posedge clk)
    profile_sampled |-> request_gate_enable | request_gate_test)
    else $error("clock gate u_request_clock_gate closed at a load of profile_capture");

  u_request_clock_gate_flight: assert property (@(posedge clk)
    twiddle_issue | profile_issue |-> request_gate_enable | request_gate_test)
    else $error("clock gate u_request_clock_gate closed at a load of flight_profile, flight_half");

  u_request_clock_gate_mem_rdata: assert property (@(posedge clk)
    read_flight_last | write_done |-> request_gate_enable | request_gate_test)
    else $error("clock gate u_request_clock_gate closed at a load of mem_rdata");

endmodule

module fft_engine_gate_checks (
  input logic       clk,
  input logic       start,
  input logic       occasion_gate_enable,
  input logic       occasion_gate_test
);

  u_occasion_clock_gate_fields: assert property (@(posedge clk)
    start |-> occasion_gate_enable | occasion_gate_test)
    else $error("clock gate u_occasion_clock_gate closed at a load of set, length, tag, seq, threshold");

endmodule

module lane_readout_gate_checks (
  input logic clk,
  input logic begin_pass,
  input logic readout_gate_enable,
  input logic readout_gate_test
);

  u_clock_gate_pass_fields: assert property (@(posedge clk)
    begin_pass |-> readout_gate_enable | readout_gate_test)
    else $error("clock gate u_clock_gate closed at a load of set, scale, record_tag, record_seq, record_threshold, split");

endmodule

module ctrl_regs_gate_checks (
  input logic       clk,
  input logic       access,
  input logic       state_idle,
  input logic       state_check,
  input logic       state_root,
  input logic       state_lane,
  input logic       state_finish,
  input logic       read_lane_ack,
  input logic       access_gate_enable,
  input logic       access_gate_test
);

  logic access_open;

  assign access_open = access_gate_enable | access_gate_test;

  u_access_clock_gate_decode: assert property (@(posedge clk) state_idle & access |-> access_open)
    else $error("clock gate u_access_clock_gate closed at a load of the decoded access");

  u_access_clock_gate_lane_rdata_q: assert property (@(posedge clk) state_lane & read_lane_ack |-> access_open)
    else $error("clock gate u_access_clock_gate closed at a load of lane_rdata_q");

  u_access_clock_gate_answer: assert property (@(posedge clk) state_check | state_root | state_finish |-> access_open)
    else $error("clock gate u_access_clock_gate closed at a load of done_error_q or done_rdata_q");

  u_access_clock_gate_request_fields: assert property (@(posedge clk) state_check |-> access_open)
    else $error("clock gate u_access_clock_gate closed at a load of the request fields");

endmodule

module apb_bridge_gate_checks (
  input logic clk,
  input logic take,
  input logic done,
  input logic core_gate_enable,
  input logic core_gate_test
);

  u_core_clock_gate_access: assert property (@(posedge clk) take |-> core_gate_enable | core_gate_test)
    else $error("clock gate u_core_clock_gate closed at a load of core_addr_q, core_write_q, core_wdata_q, core_strb_q");

  u_core_clock_gate_answer: assert property (@(posedge clk) done |-> core_gate_enable | core_gate_test)
    else $error("clock gate u_core_clock_gate closed at a load of answer_rdata_q, answer_error_q");

endmodule

// SRAM gates: the gate is open at every access, and the macro's own clock pin rises at it. The pin must be
// low before the edge and high after it, so that a pin wired to another gate or clock fails as well. Outside
// shift the pin rises at no other edge, so that a gate left open fails too.
module root_store_sram_gate_checks (
  input logic       clk,
  input logic [3:0] ce_in,
  input logic [3:0] macro_clk,
  input logic [3:0] sram_gate_enable,
  input logic [3:0] sram_gate_test
);

  for (genvar m = 0; m < 4; m++) begin : g_macro
    u_sram_clock_gate_ce_in: assert property (@(posedge clk)
      ce_in[m] |-> sram_gate_enable[m] | sram_gate_test[m])
      else $error("clock gate g_macro[%0d].u_sram_clock_gate closed at an access of g_macro[%0d].u_sram", m, m);

    u_sram_clock_gate_clk: assert property (@(posedge clk)
      ce_in[m] |-> !macro_clk[m] ##1 @(negedge clk) macro_clk[m])
      else $error("clock gate g_macro[%0d].u_sram_clock_gate: the clock pin of g_macro[%0d].u_sram did not rise at an access", m, m);

    u_sram_clock_gate_idle: assert property (@(posedge clk)
      !ce_in[m] & !sram_gate_test[m] |-> 1'b1 ##1 @(negedge clk) !macro_clk[m])
      else $error("clock gate g_macro[%0d].u_sram_clock_gate: the clock pin of g_macro[%0d].u_sram rose without an access", m, m);
  end

endmodule

module lane_sram_gate_checks (
  input logic            clk,

  // work sets
  input logic [1:0][1:0] set_ce_in,
  input logic [1:0][1:0] set_macro_clk,
  input logic [1:0][1:0] set_gate_enable,
  input logic [1:0][1:0] set_gate_test,

  // twiddle table
  input logic            twiddle_ce_in,
  input logic            twiddle_macro_clk,
  input logic            twiddle_gate_enable,
  input logic            twiddle_gate_test,

  // profile store
  input logic            profile_ce_in,
  input logic            profile_macro_clk,
  input logic            profile_gate_enable,
  input logic            profile_gate_test
);

  for (genvar index = 0; index < 2; index++) begin : g_set
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      u_sram_clock_gate_ce_in: assert property (@(posedge clk)
        set_ce_in[index][bank] |-> set_gate_enable[index][bank] | set_gate_test[index][bank])
        else $error("clock gate g_set[%0d].g_bank[%0d].u_sram_clock_gate closed at an access of g_set[%0d].g_bank[%0d].u_sram",
                    index, bank, index, bank);

      u_sram_clock_gate_clk: assert property (@(posedge clk)
        set_ce_in[index][bank] |-> !set_macro_clk[index][bank] ##1 @(negedge clk) set_macro_clk[index][bank])
        else $error("clock gate g_set[%0d].g_bank[%0d].u_sram_clock_gate: the clock pin of g_set[%0d].g_bank[%0d].u_sram did not rise at an access",
                    index, bank, index, bank);

      u_sram_clock_gate_idle: assert property (@(posedge clk)
        !set_ce_in[index][bank] & !set_gate_test[index][bank] |-> 1'b1 ##1 @(negedge clk) !set_macro_clk[index][bank])
        else $error("clock gate g_set[%0d].g_bank[%0d].u_sram_clock_gate: the clock pin of g_set[%0d].g_bank[%0d].u_sram rose without an access",
                    index, bank, index, bank);
    end
  end

  u_twiddle_clock_gate_ce_in: assert property (@(posedge clk)
    twiddle_ce_in |-> twiddle_gate_enable | twiddle_gate_test)
    else $error("clock gate u_twiddle_clock_gate closed at an access of u_twiddle_sram");

  u_twiddle_clock_gate_clk: assert property (@(posedge clk)
    twiddle_ce_in |-> !twiddle_macro_clk ##1 @(negedge clk) twiddle_macro_clk)
    else $error("clock gate u_twiddle_clock_gate: the clock pin of u_twiddle_sram did not rise at an access");

  u_twiddle_clock_gate_idle: assert property (@(posedge clk)
    !twiddle_ce_in & !twiddle_gate_test |-> 1'b1 ##1 @(negedge clk) !twiddle_macro_clk)
    else $error("clock gate u_twiddle_clock_gate: the clock pin of u_twiddle_sram rose without an access");

  u_profile_clock_gate_ce_in: assert property (@(posedge clk)
    profile_ce_in |-> profile_gate_enable | profile_gate_test)
    else $error("clock gate u_profile_clock_gate closed at an access of u_profile_sram");

  u_profile_clock_gate_clk: assert property (@(posedge clk)
    profile_ce_in |-> !profile_macro_clk ##1 @(negedge clk) profile_macro_clk)
    else $error("clock gate u_profile_clock_gate: the clock pin of u_profile_sram did not rise at an access");

  u_profile_clock_gate_idle: assert property (@(posedge clk)
    !profile_ce_in & !profile_gate_test |-> 1'b1 ##1 @(negedge clk) !profile_macro_clk)
    else $error("clock gate u_profile_clock_gate: the clock pin of u_profile_sram rose without an access");

endmodule

// binds, three lanes
bind root_store root_store_gate_checks u_gate_checks (
  .clk                 (clk),
  .read_sampled_q      (read_sampled_q),
  .capture_gate_enable ({g_macro[3].u_capture_clock_gate.enable, g_macro[2].u_capture_clock_gate.enable,
                         g_macro[1].u_capture_clock_gate.enable, g_macro[0].u_capture_clock_gate.enable}),
  .capture_gate_test   ({g_macro[3].u_capture_clock_gate.test_enable, g_macro[2].u_capture_clock_gate.test_enable,
                         g_macro[1].u_capture_clock_gate.test_enable, g_macro[0].u_capture_clock_gate.test_enable})
);

bind record_merge record_merge_gate_checks u_gate_checks (
  .clk              (clk),
  .lane_valid       (lane_valid),
  .entry_valid      ({g_lane[2].entry_valid, g_lane[1].entry_valid, g_lane[0].entry_valid}),
  .previous_valid   ({g_lane[2].previous_valid, g_lane[1].previous_valid, g_lane[0].previous_valid}),
  .lane2_pad_valid  (g_lane[2].g_pad.pad_valid_q[0]),
  .last_chain_valid (chain_valid[NUM_LANES-1]),
  .data_gate_enable ({g_lane[2].u_clock_gate.enable, g_lane[1].u_clock_gate.enable, g_lane[0].u_clock_gate.enable}),
  .data_gate_test   ({g_lane[2].u_clock_gate.test_enable, g_lane[1].u_clock_gate.test_enable,
                      g_lane[0].u_clock_gate.test_enable}),
  .port_gate_enable (u_port_clock_gate.enable),
  .port_gate_test   (u_port_clock_gate.test_enable)
);

bind correlator correlator_gate_checks u_gate_checks (
  .clk              (clk),
  .word_valid_q     (word_valid_q),
  .product_launch_q (product_launch_q),
  .beat_launch      (beat_launch),
  .fill_hit         ({g_lane[2].fill_hit, g_lane[1].fill_hit, g_lane[0].fill_hit}),
  .start_hit        ({g_lane[2].start_hit, g_lane[1].start_hit, g_lane[0].start_hit}),
  .field_hit        ({g_lane[2].field_hit, g_lane[1].field_hit, g_lane[0].field_hit}),
  .bus_gate_enable  (u_bus_clock_gate.enable),
  .bus_gate_test    (u_bus_clock_gate.test_enable),
  .lane_gate_enable ({g_lane[2].u_clock_gate.enable, g_lane[1].u_clock_gate.enable, g_lane[0].u_clock_gate.enable}),
  .lane_gate_test   ({g_lane[2].u_clock_gate.test_enable, g_lane[1].u_clock_gate.test_enable,
                      g_lane[0].u_clock_gate.test_enable})
);

bind axis_ingest axis_ingest_gate_checks u_gate_checks (
  .clk              (clk),
  .accept           (accept),
  .first_accept     (first_accept),
  .beat_good        (beat_good),
  .beat_is_end      (beat_is_end),
  .beat_gate_enable (u_beat_clock_gate.enable),
  .beat_gate_test   (u_beat_clock_gate.test_enable)
);

bind lane lane_gate_checks u_gate_checks (
  .clk                 (clk),
  .engine_busy         (engine_busy),
  .engine_set          (engine_set),
  .engine_load         (engine_load),
  .engine_field_load   (engine_field_load),
  .readout_load        (readout_load),
  .readout_set         (readout_set),
  .fill_valid          (fill_valid),
  .fill_set            (fill_set),
  .fill_bank           (fill_bank),
  .set_sampled         (set_sampled),
  .port_gate_enable    ({g_set[1].u_port_clock_gate.enable, g_set[0].u_port_clock_gate.enable}),
  .port_gate_test      ({g_set[1].u_port_clock_gate.test_enable, g_set[0].u_port_clock_gate.test_enable}),
  .capture_gate_enable ({g_set[1].u_capture_clock_gate.enable, g_set[0].u_capture_clock_gate.enable}),
  .capture_gate_test   ({g_set[1].u_capture_clock_gate.test_enable, g_set[0].u_capture_clock_gate.test_enable}),
  .mem_req             (mem_req),
  .request             (request),
  .twiddle_issue       (twiddle_issue),
  .profile_issue       (profile_issue),
  .read_flight_last    (read_flight[2]),
  .write_done          (write_done),
  .profile_sampled     (profile_sampled),
  .request_gate_enable (u_request_clock_gate.enable),
  .request_gate_test   (u_request_clock_gate.test_enable)
);

bind fft_engine fft_engine_gate_checks u_gate_checks (
  .clk                  (clk),
  .start                (start),
  .occasion_gate_enable (u_occasion_clock_gate.enable),
  .occasion_gate_test   (u_occasion_clock_gate.test_enable)
);

bind lane_readout lane_readout_gate_checks u_gate_checks (
  .clk                 (clk),
  .begin_pass          (begin_pass),
  .readout_gate_enable (u_clock_gate.enable),
  .readout_gate_test   (u_clock_gate.test_enable)
);

bind ctrl_regs ctrl_regs_gate_checks u_gate_checks (
  .clk                (clk),
  .access             (access),
  .state_idle         (state_q == IDLE),
  .state_check        (state_q == CHECK),
  .state_root         (state_q == ROOT),
  .state_lane         (state_q == LANE),
  .state_finish       (state_q == FINISH),
  .read_lane_ack      (mem_ack[read_lane_q]),
  .access_gate_enable (u_access_clock_gate.enable),
  .access_gate_test   (u_access_clock_gate.test_enable)
);

bind apb_bridge apb_bridge_gate_checks u_gate_checks (
  .clk              (clk),
  .take             (take),
  .done             (done),
  .core_gate_enable (u_core_clock_gate.enable),
  .core_gate_test   (u_core_clock_gate.test_enable)
);

bind root_store root_store_sram_gate_checks u_sram_gate_checks (
  .clk              (clk),
  .ce_in            ({g_macro[3].u_sram.u_macro.ce_in, g_macro[2].u_sram.u_macro.ce_in,
                      g_macro[1].u_sram.u_macro.ce_in, g_macro[0].u_sram.u_macro.ce_in}),
  .macro_clk        ({g_macro[3].u_sram.u_macro.clk, g_macro[2].u_sram.u_macro.clk,
                      g_macro[1].u_sram.u_macro.clk, g_macro[0].u_sram.u_macro.clk}),
  .sram_gate_enable ({g_macro[3].u_sram_clock_gate.enable, g_macro[2].u_sram_clock_gate.enable,
                      g_macro[1].u_sram_clock_gate.enable, g_macro[0].u_sram_clock_gate.enable}),
  .sram_gate_test   ({g_macro[3].u_sram_clock_gate.test_enable, g_macro[2].u_sram_clock_gate.test_enable,
                      g_macro[1].u_sram_clock_gate.test_enable, g_macro[0].u_sram_clock_gate.test_enable})
);

bind lane lane_sram_gate_checks u_sram_gate_checks (
  .clk                 (clk),
  .set_ce_in           ({g_set[1].g_bank[1].u_sram.u_macro.ce_in, g_set[1].g_bank[0].u_sram.u_macro.ce_in,
                         g_set[0].g_bank[1].u_sram.u_macro.ce_in, g_set[0].g_bank[0].u_sram.u_macro.ce_in}),
  .set_macro_clk       ({g_set[1].g_bank[1].u_sram.u_macro.clk, g_set[1].g_bank[0].u_sram.u_macro.clk,
                         g_set[0].g_bank[1].u_sram.u_macro.clk, g_set[0].g_bank[0].u_sram.u_macro.clk}),
  .set_gate_enable     ({g_set[1].g_bank[1].u_sram_clock_gate.enable, g_set[1].g_bank[0].u_sram_clock_gate.enable,
                         g_set[0].g_bank[1].u_sram_clock_gate.enable, g_set[0].g_bank[0].u_sram_clock_gate.enable}),
  .set_gate_test       ({g_set[1].g_bank[1].u_sram_clock_gate.test_enable, g_set[1].g_bank[0].u_sram_clock_gate.test_enable,
                         g_set[0].g_bank[1].u_sram_clock_gate.test_enable, g_set[0].g_bank[0].u_sram_clock_gate.test_enable}),
  .twiddle_ce_in       (u_twiddle_sram.u_macro.ce_in),
  .twiddle_macro_clk   (u_twiddle_sram.u_macro.clk),
  .twiddle_gate_enable (u_twiddle_clock_gate.enable),
  .twiddle_gate_test   (u_twiddle_clock_gate.test_enable),
  .profile_ce_in       (u_profile_sram.u_macro.ce_in),
  .profile_macro_clk   (u_profile_sram.u_macro.clk),
  .profile_gate_enable (u_profile_clock_gate.enable),
  .profile_gate_test   (u_profile_clock_gate.test_enable)
);
