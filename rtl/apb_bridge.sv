// APB4 slave on pclk with a four-phase request and acknowledge into clk_core. The APB half holds the access in
// registers, raises the request and keeps pready low until the acknowledge comes back with the answer. The core
// half copies the access, hands it to the registers and holds the answer until the request falls. While the core
// is in reset the APB half ends every access with PSLVERR, and it raises a new request only after the previous
// acknowledge has fallen, so a reset of either side leaves the handshake clean.
module apb_bridge (
  // APB half
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        presetn_port,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core half
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_first,
  input  logic        scan_en,
  output logic        access,
  output logic [13:0] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic        done,
  input  logic [31:0] done_rdata,
  input  logic        done_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ANSWER
  } apb_state_t;

  apb_state_t  state_q;
  logic        request_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] prdata_q;
  logic [13:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [3:0]  strb_q;
  logic        ack_seen;
  logic        core_running;

  logic        request_seen;
  logic        ack_q;
  logic        busy_q;
  logic        access_q;
  logic [13:0] core_addr_q;
  logic        core_write_q;
  logic [31:0] core_wdata_q;
  logic [3:0]  core_strb_q;
  logic [31:0] answer_rdata_q;
  logic        answer_error_q;
  logic        unused_byte_address;
  logic        take;
  logic        core_enable;
  logic        core_clk;

  // crossings
  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (ack_q),
    .q   (ack_seen)
  );

  // The APB half watches the core reset's first pair, which falls with the pin. Behind the second pair the
  // reset came up to two core cycles later, and a cut access could end a pclk cycle after the fourth.
  sync_2ff #(.WIDTH(1)) u_reset_sync (
    .clk (pclk),
    .d   (rst_n_first),
    .q   (core_running)
  );

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_seen)
  );

  // APB half
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      state_q <= IDLE;
      request_q <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (apb_psel & !core_running) begin
            ready_q <= 1'b1;
            error_q <= 1'b1;
            state_q <= ANSWER;
          end else if (apb_psel & !ack_seen) begin
            request_q <= 1'b1;
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (ack_seen) begin
            ready_q <= 1'b1;
            error_q <= answer_error_q;
            request_q <= 1'b0;
            state_q <= ANSWER;
          end else if (!core_running) begin
            ready_q <= 1'b1;
            error_q <= 1'b1;
            request_q <= 1'b0;
            state_q <= ANSWER;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Access and answer data have no reset, so that a reset of one side cannot change them under the other.
  always_ff @(posedge pclk) begin
    if ((state_q == IDLE) & apb_psel) begin
      addr_q <= apb_paddr[15:2];
      write_q <= apb_pwrite;
      wdata_q <= apb_pwdata;
      strb_q <= apb_pstrb;
    end

    if ((state_q == IDLE) & apb_psel & !core_running) begin
      prdata_q <= 32'd0;
    end else if ((state_q == WAIT) & ack_seen) begin
      prdata_q <= answer_rdata_q;
    end else if ((state_q == WAIT) & !core_running) begin
      prdata_q <= 32'd0;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = ready_q & presetn_port;
  assign apb_pslverr = error_q & presetn_port;

  // core half
  assign take = request_seen & !ack_q & !busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      busy_q <= 1'b0;
      access_q <= 1'b0;
    end else begin
      access_q <= take;
      if (take) begin
        busy_q <= 1'b1;
      end else if (done) begin
        busy_q <= 1'b0;
      end
      if (!request_seen) begin
        ack_q <= 1'b0;
      end else if (done) begin
        ack_q <= 1'b1;
      end
    end
  end

  assign core_enable = take | done | !rst_n;

  clock_gate u_core_clock_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gclk        (core_clk)
  );

  always_ff @(posedge core_clk) begin
    if (take) begin
      core_addr_q <= addr_q;
      core_write_q <= write_q;
      core_wdata_q <= wdata_q;
      core_strb_q <= strb_q;
    end

    if (done) begin
      answer_rdata_q <= done_rdata;
      answer_error_q <= done_error;
    end
  end

  // byte address bits are ignored
  assign unused_byte_address = ^apb_paddr[1:0];

  assign access = access_q;
  assign access_addr = core_addr_q;
  assign access_write = core_write_q;
  assign access_wdata = core_wdata_q;
  assign access_strb = core_strb_q;

endmodule
