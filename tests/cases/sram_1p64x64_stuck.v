// 64x64 SRAM model with one stuck cell

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] core_dout;
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [5:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  reg  [5:0]  read_address;
  reg         faulty;
  integer     stuck_address;
  integer     stuck_bit;
  integer     stuck_value;

  // the kit's own array model
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(6)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(core_dout),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  // pick the faulty instance by a part of its path
  initial begin
    string path;
    string wanted;
    path = $sformatf("%m");
    faulty = 1'b0;
    stuck_address = 13;
    stuck_bit = 37;
    stuck_value = 0;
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

  // A read of the stuck cell returns the stuck value in that bit.
  always @(posedge clock) begin
    if (enable && read && !write) begin
      read_address <= address;
    end
  end

  assign A_DOUT = (faulty && read_address == stuck_address[5:0])
                ? ((core_dout & ~(64'd1 << stuck_bit)) | (64'(stuck_value != 0) << stuck_bit))
                : core_dout;

endmodule
