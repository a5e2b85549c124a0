// SRAM access duty over the bench's power window, bound into the RTL

// The window holds the clk_core edges before which the bench's phase is not 0, so it opens and closes
// with its traffic_start_ns and traffic_end_ns lines. Every macro enable is a register, so an access at
// one edge is credited to the condition that loaded the enable at the edge before. Pin toggles are the
// bits that differ between the samples of two edges, as every macro input comes from a register.

package sram_duty_report;

  function automatic string parent_scope(input string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  function automatic string field(input string name, input int value);
    return $sformatf(" %s=%0d", name, value);
  endfunction

endpackage

module sram_duty_root_store (
  input logic             clk,
  input logic             traffic,
  input logic             read_bank,
  input logic [3:0]       correlator_hit,
  input logic [3:0]       loader_read_hit,
  input logic [3:0]       loader_write_hit,
  input logic [3:0]       ce,
  input logic [3:0]       we,
  input logic [3:0][7:0]  addr,
  input logic [3:0][63:0] wdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import sram_duty_report::*;

  typedef enum int {NONE, CORRELATOR, LOADER_READ, LOADER_WRITE} source_e;

  clocking edge_sample @(posedge clk);
    input traffic, read_bank, correlator_hit, loader_read_hit, loader_write_hit, ce, we, addr, wdata;
  endclocking

  // loads of the edge before
  source_e          source_q [4];
  bit               active_q [4];

  // pins at the edge before
  logic [3:0]       ce_q;
  logic [3:0]       we_q;
  logic [3:0][7:0]  addr_q;
  logic [3:0][63:0] wdata_q;

  // counts, [m][active]
  int    edges;
  real   first_edge_ns;
  real   last_edge_ns;
  int    cycles [4][2];
  int    accesses [4][4][2];
  int    ce_toggles [4];
  int    we_toggles [4];
  int    addr_toggles [4];
  int    wdata_toggles [4];
  bit    in_window;
  string scope;

  initial begin
    scope = parent_scope($sformatf("%m"));
    for (int m = 0; m < 4; m++) begin
      source_q[m] = NONE;
      active_q[m] = 1'b0;
    end
  end

  always @(edge_sample) begin
    if (edge_sample.traffic) begin
      if (!in_window) first_edge_ns = $realtime;
      last_edge_ns = $realtime;
      in_window = 1'b1;
      edges++;
      for (int m = 0; m < 4; m++) begin
        cycles[m][active_q[m]]++;
        if (edge_sample.ce[m]) accesses[m][source_q[m]][active_q[m]]++;
        ce_toggles[m] += int'(edge_sample.ce[m] !== ce_q[m]);
        we_toggles[m] += int'(edge_sample.we[m] !== we_q[m]);
        addr_toggles[m] += $countones(edge_sample.addr[m] ^ addr_q[m]);
        wdata_toggles[m] += $countones(edge_sample.wdata[m] ^ wdata_q[m]);
      end
    end else if (in_window) begin
      report();
      in_window = 1'b0;
    end

    // loads of this edge, in the priority of the enable register
    for (int m = 0; m < 4; m++) begin
      if (edge_sample.correlator_hit[m]) source_q[m] = CORRELATOR;
      else if (edge_sample.loader_read_hit[m]) source_q[m] = LOADER_READ;
      else if (edge_sample.loader_write_hit[m]) source_q[m] = LOADER_WRITE;
      else source_q[m] = NONE;
      active_q[m] = edge_sample.read_bank == 1'(m / 2);
    end
    ce_q = edge_sample.ce;
    we_q = edge_sample.we;
    addr_q = edge_sample.addr;
    wdata_q = edge_sample.wdata;
  end

  task automatic report();
    $display("SRAM_DUTY_WINDOW first_edge_ns=%0.3f last_edge_ns=%0.3f edges=%0d", first_edge_ns, last_edge_ns,
             edges);
    for (int m = 0; m < 4; m++) begin
      $display({"SRAM_DUTY ", scope, $sformatf(".g_macro[%0d].u_sram.u_macro", m),
                field("cycles", edges), field("active_cycles", cycles[m][1]), field("idle_cycles", cycles[m][0]),
                field("correlator_active", accesses[m][CORRELATOR][1]),
                field("correlator_idle", accesses[m][CORRELATOR][0]),
                field("loader_read_active", accesses[m][LOADER_READ][1]),
                field("loader_read_idle", accesses[m][LOADER_READ][0]),
                field("loader_write_active", accesses[m][LOADER_WRITE][1]),
                field("loader_write_idle", accesses[m][LOADER_WRITE][0]),
                field("unattributed", accesses[m][NONE][1] + accesses[m][NONE][0]),
                field("ce_toggles", ce_toggles[m]), field("we_toggles", we_toggles[m]),
                field("addr_toggles", addr_toggles[m]), field("wdata_toggles", wdata_toggles[m])});
    end
  endtask

endmodule

module sram_duty_lane (
  input logic                   clk,
  input logic                   traffic,

  // work sets, [set][bank]
  input logic                   engine_busy,
  input logic                   engine_set,
  input logic                   readout_busy,
  input logic                   readout_set,
  input logic                   readout_load,
  input logic                   fill_valid,
  input logic                   fill_set,
  input logic                   fill_bank,
  input logic [1:0][1:0]        set_ce,
  input logic [1:0][1:0]        set_we,
  input logic [1:0][1:0][7:0]   set_addr,
  input logic [1:0][1:0][63:0]  set_wdata,

  // twiddle table
  input logic                   engine_twiddle_read,
  input logic                   twiddle_issue,
  input logic                   twiddle_ce,
  input logic                   twiddle_we,
  input logic [7:0]             twiddle_addr,
  input logic [31:0]            twiddle_wdata,

  // profile store
  input logic                   profile_write,
  input logic                   profile_issue,
  input logic                   profile_ce,
  input logic                   profile_we,
  input logic [7:0]             profile_addr,
  input logic [63:0]            profile_wdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import sram_duty_report::*;

  typedef enum int {NONE, FILL, ENGINE, READOUT, APB} source_e;
  typedef enum int {FILLING, TRANSFORMING, READING, WAITING} state_e;

  clocking edge_sample @(posedge clk);
    input traffic, engine_busy, engine_set, readout_busy, readout_set, readout_load, fill_valid, fill_set, fill_bank;
    input set_ce, set_we, set_addr, set_wdata;
    input engine_twiddle_read, twiddle_issue, twiddle_ce, twiddle_we, twiddle_addr, twiddle_wdata;
    input profile_write, profile_issue, profile_ce, profile_we, profile_addr, profile_wdata;
  endclocking

  // loads of the edge before
  source_e set_source_q [2][2];
  state_e  set_state_q [2][2];
  source_e twiddle_source_q;
  source_e profile_source_q;

  // pins at the edge before
  logic [1:0][1:0]       set_ce_q;
  logic [1:0][1:0]       set_we_q;
  logic [1:0][1:0][7:0]  set_addr_q;
  logic [1:0][1:0][63:0] set_wdata_q;
  logic                  twiddle_ce_q;
  logic                  twiddle_we_q;
  logic [7:0]            twiddle_addr_q;
  logic [31:0]           twiddle_wdata_q;
  logic                  profile_ce_q;
  logic                  profile_we_q;
  logic [7:0]            profile_addr_q;
  logic [63:0]           profile_wdata_q;

  // counts, toggles by ce, we, addr and wdata
  int    edges;
  int    set_cycles [2][2][4];
  int    set_accesses [2][2][5];
  int    set_out_of_state [2][2];
  int    set_toggles [2][2][4];
  int    twiddle_accesses [5];
  int    twiddle_toggles [4];
  int    profile_accesses [5];
  int    profile_toggles [4];
  bit    in_window;
  string scope;

  initial begin
    scope = parent_scope($sformatf("%m"));
    for (int index = 0; index < 2; index++) begin
      for (int bank = 0; bank < 2; bank++) begin
        set_source_q[index][bank] = NONE;
        set_state_q[index][bank] = WAITING;
      end
    end
    twiddle_source_q = NONE;
    profile_source_q = NONE;
  end

  function automatic bit in_state(input source_e source, input state_e state);
    case (source)
      FILL:    return state == FILLING;
      ENGINE:  return state == TRANSFORMING;
      READOUT: return state == READING;
      default: return 1'b0;
    endcase
  endfunction

  always @(edge_sample) begin
    if (edge_sample.traffic) begin
      in_window = 1'b1;
      edges++;

      // work sets
      for (int index = 0; index < 2; index++) begin
        for (int bank = 0; bank < 2; bank++) begin
          set_cycles[index][bank][set_state_q[index][bank]]++;
          if (edge_sample.set_ce[index][bank]) begin
            set_accesses[index][bank][set_source_q[index][bank]]++;
            if (!in_state(set_source_q[index][bank], set_state_q[index][bank])) set_out_of_state[index][bank]++;
          end
          set_toggles[index][bank][0] += int'(edge_sample.set_ce[index][bank] !== set_ce_q[index][bank]);
          set_toggles[index][bank][1] += int'(edge_sample.set_we[index][bank] !== set_we_q[index][bank]);
          set_toggles[index][bank][2] += $countones(edge_sample.set_addr[index][bank] ^ set_addr_q[index][bank]);
          set_toggles[index][bank][3] += $countones(edge_sample.set_wdata[index][bank] ^ set_wdata_q[index][bank]);
        end
      end

      // twiddle table
      if (edge_sample.twiddle_ce) twiddle_accesses[twiddle_source_q]++;
      twiddle_toggles[0] += int'(edge_sample.twiddle_ce !== twiddle_ce_q);
      twiddle_toggles[1] += int'(edge_sample.twiddle_we !== twiddle_we_q);
      twiddle_toggles[2] += $countones(edge_sample.twiddle_addr ^ twiddle_addr_q);
      twiddle_toggles[3] += $countones(edge_sample.twiddle_wdata ^ twiddle_wdata_q);

      // profile store
      if (edge_sample.profile_ce) profile_accesses[profile_source_q]++;
      profile_toggles[0] += int'(edge_sample.profile_ce !== profile_ce_q);
      profile_toggles[1] += int'(edge_sample.profile_we !== profile_we_q);
      profile_toggles[2] += $countones(edge_sample.profile_addr ^ profile_addr_q);
      profile_toggles[3] += $countones(edge_sample.profile_wdata ^ profile_wdata_q);
    end else if (in_window) begin
      report();
      in_window = 1'b0;
    end

    // loads of this edge, in the priority of each enable register
    for (int index = 0; index < 2; index++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (edge_sample.engine_busy & (edge_sample.engine_set == 1'(index))) begin
          set_source_q[index][bank] = ENGINE;
        end else if (edge_sample.readout_load & (edge_sample.readout_set == 1'(index))) begin
          set_source_q[index][bank] = READOUT;
        end else if (edge_sample.fill_valid & (edge_sample.fill_set == 1'(index))
                     & (edge_sample.fill_bank == 1'(bank))) begin
          set_source_q[index][bank] = FILL;
        end else begin
          set_source_q[index][bank] = NONE;
        end

        if (edge_sample.engine_busy & (edge_sample.engine_set == 1'(index))) begin
          set_state_q[index][bank] = TRANSFORMING;
        end else if (edge_sample.readout_busy & (edge_sample.readout_set == 1'(index))) begin
          set_state_q[index][bank] = READING;
        end else if (edge_sample.fill_set == 1'(index)) begin
          set_state_q[index][bank] = FILLING;
        end else begin
          set_state_q[index][bank] = WAITING;
        end
      end
    end
    twiddle_source_q = edge_sample.engine_twiddle_read ? ENGINE : edge_sample.twiddle_issue ? APB : NONE;
    profile_source_q = edge_sample.profile_write ? READOUT : edge_sample.profile_issue ? APB : NONE;

    set_ce_q = edge_sample.set_ce;
    set_we_q = edge_sample.set_we;
    set_addr_q = edge_sample.set_addr;
    set_wdata_q = edge_sample.set_wdata;
    twiddle_ce_q = edge_sample.twiddle_ce;
    twiddle_we_q = edge_sample.twiddle_we;
    twiddle_addr_q = edge_sample.twiddle_addr;
    twiddle_wdata_q = edge_sample.twiddle_wdata;
    profile_ce_q = edge_sample.profile_ce;
    profile_we_q = edge_sample.profile_we;
    profile_addr_q = edge_sample.profile_addr;
    profile_wdata_q = edge_sample.profile_wdata;
  end

  task automatic report();
    for (int index = 0; index < 2; index++) begin
      for (int bank = 0; bank < 2; bank++) begin
        $display({"SRAM_DUTY ", scope, $sformatf(".g_set[%0d].g_bank[%0d].u_sram.u_macro", index, bank),
                  field("cycles", edges), field("filling_cycles", set_cycles[index][bank][FILLING]),
                  field("transforming_cycles", set_cycles[index][bank][TRANSFORMING]),
                  field("reading_cycles", set_cycles[index][bank][READING]),
                  field("waiting_cycles", set_cycles[index][bank][WAITING]),
                  field("fill", set_accesses[index][bank][FILL]), field("engine", set_accesses[index][bank][ENGINE]),
                  field("readout", set_accesses[index][bank][READOUT]),
                  field("unattributed", set_accesses[index][bank][NONE]),
                  field("out_of_state", set_out_of_state[index][bank]),
                  field("ce_toggles", set_toggles[index][bank][0]), field("we_toggles", set_toggles[index][bank][1]),
                  field("addr_toggles", set_toggles[index][bank][2]),
                  field("wdata_toggles", set_toggles[index][bank][3])});
      end
    end
    $display({"SRAM_DUTY ", scope, ".u_twiddle_sram.u_macro", field("cycles", edges),
              field("engine", twiddle_accesses[ENGINE]), field("apb", twiddle_accesses[APB]),
              field("unattributed", twiddle_accesses[NONE]), field("ce_toggles", twiddle_toggles[0]),
              field("we_toggles", twiddle_toggles[1]), field("addr_toggles", twiddle_toggles[2]),
              field("wdata_toggles", twiddle_toggles[3])});
    $display({"SRAM_DUTY ", scope, ".u_profile_sram.u_macro", field("cycles", edges),
              field("readout_write", profile_accesses[READOUT]), field("apb_read", profile_accesses[APB]),
              field("unattributed", profile_accesses[NONE]), field("ce_toggles", profile_toggles[0]),
              field("we_toggles", profile_toggles[1]), field("addr_toggles", profile_toggles[2]),
              field("wdata_toggles", profile_toggles[3])});
  endtask

endmodule

// binds
bind root_store sram_duty_root_store u_sram_duty (
  .clk              (clk),
  .traffic          (prach_analyzer_tb.phase != 0),
  .read_bank        (read_bank),
  .correlator_hit   ({g_macro[3].correlator_hit, g_macro[2].correlator_hit,
                      g_macro[1].correlator_hit, g_macro[0].correlator_hit}),
  .loader_read_hit  ({g_macro[3].loader_read_hit, g_macro[2].loader_read_hit,
                      g_macro[1].loader_read_hit, g_macro[0].loader_read_hit}),
  .loader_write_hit ({g_macro[3].loader_write_hit, g_macro[2].loader_write_hit,
                      g_macro[1].loader_write_hit, g_macro[0].loader_write_hit}),
  .ce               ({g_macro[3].u_sram.u_macro.ce_in, g_macro[2].u_sram.u_macro.ce_in,
                      g_macro[1].u_sram.u_macro.ce_in, g_macro[0].u_sram.u_macro.ce_in}),
  .we               ({g_macro[3].u_sram.u_macro.we_in, g_macro[2].u_sram.u_macro.we_in,
                      g_macro[1].u_sram.u_macro.we_in, g_macro[0].u_sram.u_macro.we_in}),
  .addr             ({g_macro[3].u_sram.u_macro.addr_in, g_macro[2].u_sram.u_macro.addr_in,
                      g_macro[1].u_sram.u_macro.addr_in, g_macro[0].u_sram.u_macro.addr_in}),
  .wdata            ({g_macro[3].u_sram.u_macro.wd_in, g_macro[2].u_sram.u_macro.wd_in,
                      g_macro[1].u_sram.u_macro.wd_in, g_macro[0].u_sram.u_macro.wd_in})
);

bind lane sram_duty_lane u_sram_duty (
  .clk                 (clk),
  .traffic             (prach_analyzer_tb.phase != 0),
  .engine_busy         (engine_busy),
  .engine_set          (engine_set),
  .readout_busy        (readout_busy),
  .readout_set         (readout_set),
  .readout_load        (readout_load),
  .fill_valid          (fill_valid),
  .fill_set            (fill_set),
  .fill_bank           (fill_bank),
  .set_ce              ({g_set[1].g_bank[1].u_sram.u_macro.ce_in, g_set[1].g_bank[0].u_sram.u_macro.ce_in,
                         g_set[0].g_bank[1].u_sram.u_macro.ce_in, g_set[0].g_bank[0].u_sram.u_macro.ce_in}),
  .set_we              ({g_set[1].g_bank[1].u_sram.u_macro.we_in, g_set[1].g_bank[0].u_sram.u_macro.we_in,
                         g_set[0].g_bank[1].u_sram.u_macro.we_in, g_set[0].g_bank[0].u_sram.u_macro.we_in}),
  .set_addr            ({g_set[1].g_bank[1].u_sram.u_macro.addr_in, g_set[1].g_bank[0].u_sram.u_macro.addr_in,
                         g_set[0].g_bank[1].u_sram.u_macro.addr_in, g_set[0].g_bank[0].u_sram.u_macro.addr_in}),
  .set_wdata           ({g_set[1].g_bank[1].u_sram.u_macro.wd_in, g_set[1].g_bank[0].u_sram.u_macro.wd_in,
                         g_set[0].g_bank[1].u_sram.u_macro.wd_in, g_set[0].g_bank[0].u_sram.u_macro.wd_in}),
  .engine_twiddle_read (engine_twiddle_read),
  .twiddle_issue       (twiddle_issue),
  .twiddle_ce          (u_twiddle_sram.u_macro.ce_in),
  .twiddle_we          (u_twiddle_sram.u_macro.we_in),
  .twiddle_addr        (u_twiddle_sram.u_macro.addr_in),
  .twiddle_wdata       (u_twiddle_sram.u_macro.wd_in),
  .profile_write       (profile_write),
  .profile_issue       (profile_issue),
  .profile_ce          (u_profile_sram.u_macro.ce_in),
  .profile_we          (u_profile_sram.u_macro.we_in),
  .profile_addr        (u_profile_sram.u_macro.addr_in),
  .profile_wdata       (u_profile_sram.u_macro.wd_in)
);
