// Reset synchronizer. The first pair asserts asynchronously and gates ports
// only, or tells another clock domain at once; the second pair is plain flops
// and drives every synchronous reset and clock-gate enable, so a reset edge
// reaches all of them in the same cycle.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_first,
  output logic rst_n_port,
  output logic rst_n
);

  logic [1:0] sync_q;
  logic [1:0] pipe_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  assign rst_n_first = sync_q[1];

  // test mode takes the pin straight through
  assign rst_n_port = test_mode ? rst_n_in : sync_q[1];

  always_ff @(posedge clk) begin
    pipe_q <= {pipe_q[0], rst_n_port};
  end

  assign rst_n = pipe_q[1];

endmodule
