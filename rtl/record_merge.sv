// Record bus from the lanes to the east port. Lane k waits k pad registers and then joins the chain at register
// k, which passes the previous chain register on unless lane k has a record, so every record crosses NUM_LANES
// registers before the port register. Records leave their lanes only in their own slots, so none meet on the chain.
module record_merge #(
  parameter int NUM_LANES = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [NUM_LANES-1:0]        lane_valid,
  input  logic [NUM_LANES-1:0][63:0]  lane_data,

  output logic                        rec_valid,
  output logic [63:0]                 rec_data
);

  logic [NUM_LANES-1:0]        chain_valid;
  logic [NUM_LANES-1:0][63:0]  chain_data;
  logic                        port_valid_q;
  logic [63:0]                 port_data_q;
  logic                        port_enable;
  logic                        port_clk;

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    logic        entry_valid;
    logic [63:0] entry_data;
    logic        previous_valid;
    logic [63:0] previous_data;
    logic        valid_q;
    logic [63:0] data_q;
    logic        pad_open;
    logic        data_enable;
    logic        data_clk;

    // pad registers
    if (k == 0) begin : g_direct
      assign entry_valid = lane_valid[k];
      assign entry_data = lane_data[k];
      assign pad_open = 1'b0;
    end else begin : g_pad
      logic [k-1:0]       pad_valid_q;
      logic [k-1:0][63:0] pad_data_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pad_valid_q <= '0;
        end else begin
          pad_valid_q[0] <= lane_valid[k];
          for (int p = 1; p < k; p++) begin
            pad_valid_q[p] <= pad_valid_q[p-1];
          end
        end
      end

      always_ff @(posedge data_clk) begin
        if (lane_valid[k]) begin
          pad_data_q[0] <= lane_data[k];
        end
        for (int p = 1; p < k; p++) begin
          if (pad_valid_q[p-1]) begin
            pad_data_q[p] <= pad_data_q[p-1];
          end
        end
      end

      assign entry_valid = pad_valid_q[k-1];
      assign entry_data = pad_data_q[k-1];
      assign pad_open = |pad_valid_q;
    end

    // chain register
    if (k == 0) begin : g_head
      assign previous_valid = 1'b0;
      assign previous_data = '0;
    end else begin : g_link
      assign previous_valid = chain_valid[k-1];
      assign previous_data = chain_data[k-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= entry_valid | previous_valid;
      end
    end

    // data clock gate of the lane's pad and chain registers
    assign data_enable = lane_valid[k] | pad_open | previous_valid | !rst_n;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (entry_valid) begin
        data_q <= entry_data;
      end else if (previous_valid) begin
        data_q <= previous_data;
      end
    end

    assign chain_valid[k] = valid_q;
    assign chain_data[k] = data_q;
  end

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= chain_valid[NUM_LANES-1];
    end
  end

  assign port_enable = chain_valid[NUM_LANES-1] | !rst_n;

  clock_gate u_port_clock_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (chain_valid[NUM_LANES-1]) begin
      port_data_q <= chain_data[NUM_LANES-1];
    end
  end

  assign rec_valid = port_valid_q;
  assign rec_data = port_data_q;

endmodule
