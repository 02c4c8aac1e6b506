// ============================================================================
// igu_mbist_collar.sv : BIST collar around one 128x64 macro
// ============================================================================
module igu_mbist_collar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        mbist_en,
  input  logic        mbist_we,
  input  logic        mbist_re,
  input  logic [6:0]  mbist_addr,
  input  logic        mbist_checker,
  input  logic        mbist_value,
  input  logic        mbist_compare,
  input  logic        mbist_clear,
  output logic        mbist_fail
);

  // --------------------------------------------------------------------------
  // Background pattern
  // --------------------------------------------------------------------------
  function automatic logic [63:0] background(input logic word_odd,
                                             input logic checkerboard,
                                             input logic value);
    if (checkerboard) begin
      return {32{2'b01}} ^ {64{word_odd ^ value}};
    end
    return {64{value}};
  endfunction

  // --------------------------------------------------------------------------
  // Input muxes
  // --------------------------------------------------------------------------
  logic        macro_wr_en;
  logic [6:0]  macro_wr_addr;
  logic [63:0] macro_wr_data;
  logic        macro_rd_en;
  logic [6:0]  macro_rd_addr;

  assign macro_wr_en   = mbist_en ? mbist_we : wr_en;
  assign macro_wr_addr = mbist_en ? mbist_addr : wr_addr;
  assign macro_wr_data = mbist_en ? background(mbist_addr[0], mbist_checker, mbist_value) : wr_data;
  assign macro_rd_en   = mbist_en ? mbist_re : rd_en;
  assign macro_rd_addr = mbist_en ? mbist_addr : rd_addr;

  igu_sram_128x64 u_sram (
    .clk     (clk),
    .wr_en   (macro_wr_en),
    .wr_addr (macro_wr_addr),
    .wr_data (macro_wr_data),
    .rd_en   (macro_rd_en),
    .rd_addr (macro_rd_addr),
    .rd_data (rd_data)
  );

  // --------------------------------------------------------------------------
  // Read compare
  // --------------------------------------------------------------------------
  logic        compare_pending;
  logic        expect_word_odd;
  logic        expect_checker;
  logic        expect_value;
  logic        mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
    end else begin
      compare_pending <= mbist_en & mbist_re & mbist_compare;
    end
  end

  always_ff @(posedge clk) begin
    expect_word_odd <= mbist_addr[0];
    expect_checker  <= mbist_checker;
    expect_value    <= mbist_value;
  end

  assign mismatch = |(rd_data ^ background(expect_word_odd, expect_checker, expect_value));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_fail <= 1'b0;
    end else if (mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (compare_pending && mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
