// 256x32 two-port SRAM model with one stuck cell

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire [31:0] core_a_dout;
  wire [31:0] core_b_dout;
  wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  reg  [7:0]  a_read_address;
  reg  [7:0]  b_read_address;
  reg         faulty;
  integer     stuck_address;
  integer     stuck_bit;
  integer     stuck_value;

  // the kit's own array model
  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) u_core (
    .A_CLK(A_CLK),
    .A_DLY(A_DLY),
    .A_MEN(A_MEN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_BM(A_BM),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_DOUT(core_a_dout),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_CLK(A_BIST_CLK),
    .B_CLK(B_CLK),
    .B_DLY(B_DLY),
    .B_MEN(B_MEN),
    .B_ADDR(B_ADDR),
    .B_DIN(B_DIN),
    .B_BM(B_BM),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_DOUT(core_b_dout),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_CLK(B_BIST_CLK)
  );

  // pick the faulty instance by a part of its path
  initial begin
    string path;
    string wanted;
    path = $sformatf("%m");
    faulty = 1'b0;
    stuck_address = 77;
    stuck_bit = 9;
    stuck_value = 1;
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    if ($value$plusargs("stuck_macro=%s", wanted)) begin
      for (int start = 0; start + wanted.len() <= path.len(); start++) begin
        if (path.substr(start, start + wanted.len() - 1) == wanted) begin
          faulty = 1'b1;
        end
      end
    end
    if (faulty) begin
      $display("sram model: %s has bit %0d of address %0d stuck at %0d", path, stuck_bit, stuck_address,
               stuck_value);
    end
  end

  // A read of the stuck cell on either port returns the stuck value in that bit.
  always @(posedge a_clock) begin
    if (a_enable && a_read && !a_write) begin
      a_read_address <= a_address;
    end
  end

  always @(posedge b_clock) begin
    if (b_enable && b_read && !b_write) begin
      b_read_address <= b_address;
    end
  end

  assign A_DOUT = (faulty && a_read_address == stuck_address[7:0])
                ? ((core_a_dout & ~(32'd1 << stuck_bit)) | (32'(stuck_value != 0) << stuck_bit))
                : core_a_dout;
  assign B_DOUT = (faulty && b_read_address == stuck_address[7:0])
                ? ((core_b_dout & ~(32'd1 << stuck_bit)) | (32'(stuck_value != 0) << stuck_bit))
                : core_b_dout;

endmodule
