// 256x32 two-port SRAM wrapper

module prx_sram_2p256x32 (
  input  logic        clk,
  input  logic        rst_n,

  // functional write port (A)
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  // functional read port (B)
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  // BIST port, on A or on B
  input  logic        bist_sel,
  input  logic        bist_port_b,
  output logic        bist_guard,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [7:0]  bist_addr,
  input  logic        bist_background,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_en;
  logic        bist_en_d1;
  logic        bist_en_d2;
  logic        guard;
  logic        a_men;
  logic        b_men;
  logic        a_bist_men;
  logic        b_bist_men;
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic [31:0] a_data;
  logic [31:0] b_data;
  logic        compare_d1;
  logic        port_b_d1;
  logic        background_d1;
  logic        compare_d2;
  logic        port_b_d2;
  logic        background_d2;
  logic [31:0] checked;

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
  assign a_men = write_en & ~guard & ~bist_en;
  assign b_men = read_en & ~guard & ~bist_en;
  assign a_bist_men = bist_men & ~bist_port_b & ~guard & bist_en;
  assign b_bist_men = bist_men & bist_port_b & ~guard & bist_en;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(1'b1),
    .A_REN(1'b0),
    .A_ADDR(write_addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(~bist_wen),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({32{bist_background}}),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_men),
    .B_WEN(1'b0),
    .B_REN(1'b1),
    .B_ADDR(read_addr),
    .B_DIN(32'h0),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(bist_wen),
    .B_BIST_REN(~bist_wen),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN({32{bist_background}}),
    .B_BIST_BM({32{1'b1}})
  );

  // capture read data beside the macro
  always_ff @(posedge clk) begin
    a_data <= a_dout;
    b_data <= b_dout;
  end

  assign read_data = b_data;

  // compare BIST reads against the background
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_d1 <= 1'b0;
      port_b_d1 <= 1'b0;
      background_d1 <= 1'b0;
      compare_d2 <= 1'b0;
      port_b_d2 <= 1'b0;
      background_d2 <= 1'b0;
    end else begin
      compare_d1 <= bist_compare & (a_bist_men | b_bist_men) & ~bist_wen;
      port_b_d1 <= bist_port_b;
      background_d1 <= bist_background;
      compare_d2 <= compare_d1;
      port_b_d2 <= port_b_d1;
      background_d2 <= background_d1;
    end
  end

  assign checked = port_b_d2 ? b_data : a_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_d2 && (checked != {32{background_d2}})) begin
      bist_fail <= 1'b1;
    end
  end

  // check the enables around every BIST_EN change
  always_ff @(posedge clk) begin
    if (rst_n && ((bist_sel != bist_en) || (bist_en != bist_en_d1) || (bist_en_d1 != bist_en_d2))) begin
      assert (!(a_men | b_men | a_bist_men | b_bist_men))
        else $error("SRAM access within one cycle of a BIST_EN change");
    end
  end

endmodule
