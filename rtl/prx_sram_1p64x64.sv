// 64x64 single-port SRAM wrapper

module prx_sram_1p64x64 (
  input  logic        clk,
  input  logic        rst_n,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST port
  input  logic        bist_sel,
  output logic        bist_guard,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [5:0]  bist_addr,
  input  logic        bist_background,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_en;
  logic        bist_en_d1;
  logic        bist_en_d2;
  logic        guard;
  logic        men_gated;
  logic        bist_men_gated;
  logic [63:0] dout;
  logic        compare_d1;
  logic        background_d1;
  logic        compare_d2;
  logic        background_d2;
  logic        mismatch;

  // switch the port select one cycle after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_en_d1 <= 1'b0;
      bist_en_d2 <= 1'b0;
    end else begin
      bist_en <= bist_sel;
      bist_en_d1 <= bist_en;
      bist_en_d2 <= bist_en_d1;
    end
  end

  // The datasheet forbids any access one cycle either side of a BIST_EN change.
  assign guard = (bist_sel != bist_en) | (bist_en != bist_en_d1) | (bist_en_d1 != bist_en_d2);
  assign bist_guard = guard;
  assign men_gated = men & ~guard & ~bist_en;
  assign bist_men_gated = bist_men & ~guard & bist_en;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men_gated),
    .A_WEN(wen),
    .A_REN(~wen),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men_gated),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(~bist_wen),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({64{bist_background}}),
    .A_BIST_BM({64{1'b1}})
  );

  // capture read data beside the macro
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // compare BIST reads against the background
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_d1 <= 1'b0;
      background_d1 <= 1'b0;
      compare_d2 <= 1'b0;
      background_d2 <= 1'b0;
    end else begin
      compare_d1 <= bist_compare & bist_men_gated & ~bist_wen;
      background_d1 <= bist_background;
      compare_d2 <= compare_d1;
      background_d2 <= background_d1;
    end
  end

  assign mismatch = rdata != {64{background_d2}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_d2 && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // check the enables around every BIST_EN change
  always_ff @(posedge clk) begin
    if (rst_n && (bist_en != bist_en_d1)) begin
      assert (!(men_gated | bist_men_gated))
        else $error("SRAM access in the cycle after a BIST_EN change");
    end
    if (rst_n && (bist_en_d1 != bist_en_d2)) begin
      assert (!(men_gated | bist_men_gated))
        else $error("SRAM access in the second cycle after a BIST_EN change");
    end
    if (rst_n && (bist_sel != bist_en)) begin
      assert (!(men_gated | bist_men_gated))
        else $error("SRAM access in the cycle before a BIST_EN change");
    end
  end

endmodule
