// Power to record float in two steps. The first step finds the leading one and
// the biased exponent and holds them while load is low. The second step
// normalizes the mantissa and is left combinational for the register that
// follows.
module float_convert #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] value,
  input  logic [5:0]       scale,
  output logic [15:0]      result
);

  localparam int POSITION_BITS = $clog2(WIDTH);

  logic [POSITION_BITS-1:0] lead;
  logic [6:0]               biased;
  logic [WIDTH-1:0]         value_q;
  logic [POSITION_BITS-1:0] zeros_q;
  logic [5:0]               exponent_q;
  logic                     zero_q;
  logic                     saturate_q;
  logic [WIDTH-1:0]         normalized;

  // leading one
  always_comb begin
    lead = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        lead = POSITION_BITS'(i);
      end
    end
  end

  assign biased = 7'(lead) + 7'(scale) + 7'd1;

  always_ff @(posedge clk) begin
    if (load) begin
      value_q <= value;
      zeros_q <= POSITION_BITS'(WIDTH - 1) - lead;
      exponent_q <= biased[5:0];
      zero_q <= (value == '0);
      saturate_q <= (biased > 7'd63);
    end
  end

  // mantissa below the leading one
  assign normalized = value_q << zeros_q;

  always_comb begin
    if (zero_q) begin
      result = 16'h0000;
    end else if (saturate_q) begin
      result = 16'hFFFF;
    end else begin
      result = {exponent_q, normalized[WIDTH-2 -: 10]};
    end
  end

endmodule
