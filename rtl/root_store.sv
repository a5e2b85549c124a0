// Root store. Two banks of two macros, where bank b macro j holds root words 256 j to 256 j + 255 and a word
// holds coefficients 2w (31:0) and 2w + 1 (63:32). The correlator reads its bank on every beat, and the loader
// reads the other bank for APB, or merges a 32-bit half into the word it read and writes the word back. Every
// macro input comes from a register, and every output is captured at the macro before the bank and half are chosen.
module root_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // correlator read, the coefficient follows three edges later
  input  logic        read_valid,
  input  logic        read_bank,
  input  logic [9:0]  read_index,
  output logic [31:0] read_coefficient,

  // loader, one request at a time
  input  logic        load_request,
  input  logic        load_write,
  input  logic        load_bank,
  input  logic [9:0]  load_index,
  input  logic [31:0] load_wdata,
  output logic        load_ack,
  output logic [31:0] load_rdata
);

  logic              gclk;

  // loader phases: read issued, read sampled, word captured, write issued
  logic [3:0]        phase_q;
  logic              ack_q;
  logic              write_q;
  logic              bank_q;
  logic [9:0]        index_q;
  logic [31:0]       wdata_q;
  logic [63:0]       merged_q;
  logic [31:0]       rdata_q;

  // correlator selection, from the edge that loads the read to the capture
  logic [2:0]        select_q [1:3];
  logic [31:0]       coefficient_q;

  // macro ports and captures, bank-major
  logic [3:0]        ce_q;
  logic [3:0]        we_q;
  logic [3:0][7:0]   addr_q;
  logic [3:0]        read_sampled_q;
  logic [3:0][63:0]  rdata;
  logic [3:0][63:0]  capture_q;

  logic [63:0]       loaded_word;

  // loader clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load_request | (|phase_q) | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // loader sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 4'd0;
      ack_q <= 1'b0;
    end else begin
      phase_q <= {phase_q[2:0] & {write_q, 2'b11}, load_request};
      ack_q <= (phase_q[2] & !write_q) | phase_q[3];
    end
  end

  // loader request and word
  always_ff @(posedge gclk) begin
    if (load_request) begin
      write_q <= load_write;
      bank_q <= load_bank;
      index_q <= load_index;
      wdata_q <= load_wdata;
    end

    if (phase_q[2]) begin
      if (index_q[0]) begin
        merged_q <= {wdata_q, loaded_word[31:0]};
      end else begin
        merged_q <= {loaded_word[63:32], wdata_q};
      end
      rdata_q <= index_q[0] ? loaded_word[63:32] : loaded_word[31:0];
    end
  end

  assign loaded_word = capture_q[{bank_q, index_q[9]}];

  // macro ports
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic correlator_hit;
    logic loader_read_hit;
    logic loader_write_hit;
    logic capture_enable;
    logic capture_clk;

    assign correlator_hit = read_valid & ({read_bank, read_index[9]} == 2'(m));
    assign loader_read_hit = load_request & ({load_bank, load_index[9]} == 2'(m));
    assign loader_write_hit = phase_q[2] & write_q & ({bank_q, index_q[9]} == 2'(m));

    // The control registers refuse every root access while a swap is pending, so the loader only reaches a
    // bank that no beat reads and the correlator never has to wait for it.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q[m] <= 1'b0;
        we_q[m] <= 1'b0;
        read_sampled_q[m] <= 1'b0;
      end else begin
        ce_q[m] <= correlator_hit | loader_read_hit | loader_write_hit;
        we_q[m] <= !correlator_hit & !loader_read_hit & loader_write_hit;
        read_sampled_q[m] <= ce_q[m] & !we_q[m];
      end
    end

    always_ff @(posedge clk) begin
      if (correlator_hit) begin
        addr_q[m] <= read_index[8:1];
      end else if (loader_read_hit) begin
        addr_q[m] <= load_index[8:1];
      end else if (loader_write_hit) begin
        addr_q[m] <= index_q[8:1];
      end
    end

    // The macro's clock passes only the edges that access it. The enable is ce_q itself, which settles
    // in the cycle before the edge that it enables, so no access loses its edge.
    logic sram_clk;

    clock_gate u_sram_clock_gate (
      .clk         (clk),
      .enable      (ce_q[m]),
      .test_enable (scan_en),
      .gclk        (sram_clk)
    );

    sram_256x64 u_sram (
      .clk   (sram_clk),
      .ce    (ce_q[m]),
      .we    (we_q[m]),
      .addr  (addr_q[m]),
      .wdata (merged_q),
      .rdata (rdata[m])
    );

    // capture clock gate
    assign capture_enable = read_sampled_q[m] | !rst_n;

    clock_gate u_capture_clock_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (read_sampled_q[m]) begin
        capture_q[m] <= rdata[m];
      end
    end
  end

  // correlator coefficient
  always_ff @(posedge clk) begin
    select_q[1] <= {read_bank, read_index[9], read_index[0]};
    select_q[2] <= select_q[1];
    select_q[3] <= select_q[2];
    if (select_q[3][0]) begin
      coefficient_q <= capture_q[select_q[3][2:1]][63:32];
    end else begin
      coefficient_q <= capture_q[select_q[3][2:1]][31:0];
    end
  end

  assign read_coefficient = coefficient_q;
  assign load_ack = ack_q;
  assign load_rdata = rdata_q;

endmodule
