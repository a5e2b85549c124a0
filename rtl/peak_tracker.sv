// Window tracker of the readout. It follows the reads of a pass one power a
// cycle, opens window w at its start delay, keeps the running peak and sum and
// emits the window at its end delay. The entries of windows w and w + 1 are
// held in registers and w + 2 is fetched on every emit, which is enough
// because a window spans at least four reads.
module peak_tracker (
  input  logic        clk,
  input  logic        rst_n,

  // pass start
  input  logic        begin_pass,

  // window table
  input  logic [6:0]  win_count,
  output logic [5:0]  win_index,
  input  logic [9:0]  win_start,
  input  logic [10:0] win_length,

  // powers in read order
  input  logic        power_valid,
  input  logic [31:0] power,
  input  logic [9:0]  delay,

  // window results, valid with emit and held until the next emit
  output logic        emit,
  output logic [5:0]  emit_index,
  output logic        emit_last,
  output logic [31:0] peak,
  output logic [9:0]  peak_delay,
  output logic [41:0] sum
);

  logic [2:0] prime;
  logic [1:0] refill;
  logic [6:0] window;
  logic       open;
  logic [9:0] current_start;
  logic [9:0] current_end;
  logic [9:0] next_start;
  logic [9:0] next_end;
  logic [9:0] table_end;

  logic       opening;
  logic       active;
  logic       closing;

  assign table_end = win_start + win_length[9:0] - 10'd1;

  // table fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prime <= '0;
      refill <= '0;
      win_index <= '0;
    end else begin
      prime <= {prime[1:0], begin_pass};
      refill <= {refill[0], closing};
      if (begin_pass) begin
        win_index <= 6'd0;
      end else if (prime[0]) begin
        win_index <= 6'd1;
      end else if (closing) begin
        win_index <= 6'(window + 7'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prime[1]) begin
      current_start <= win_start;
      current_end <= table_end;
    end else if (closing) begin
      current_start <= next_start;
      current_end <= next_end;
    end
    if (prime[2] | refill[1]) begin
      next_start <= win_start;
      next_end <= table_end;
    end
  end

  // tracking
  assign opening = power_valid & !open & (window < win_count) & (delay == current_start);
  assign active = open | opening;
  assign closing = power_valid & active & (delay == current_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
      open <= 1'b0;
      emit <= 1'b0;
    end else begin
      emit <= closing;
      if (begin_pass) begin
        window <= '0;
        open <= 1'b0;
      end else if (closing) begin
        window <= window + 7'd1;
        open <= 1'b0;
      end else if (power_valid) begin
        open <= active;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid & active) begin
      if (opening | (power > peak)) begin
        peak <= power;
        peak_delay <= delay;
      end
      sum <= (opening ? 42'd0 : sum) + 42'(power);
    end
    if (closing) begin
      emit_index <= window[5:0];
      emit_last <= (window == win_count - 7'd1);
    end
  end

endmodule
