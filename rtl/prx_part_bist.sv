// Partition memory BIST engine

module prx_part_bist
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bist_start,
  input  logic accum_idle,
  input  logic guard,
  input  logic [PART_MACROS-1:0] macro_fail,

  // wrapper BIST ports
  output logic bist_sel,
  output logic bist_men,
  output logic bist_wen,
  output logic [INDEX_W-1:0] bist_addr,
  output logic bist_background,
  output logic bist_compare,
  output logic bist_clear,

  // status
  output logic restart,
  output logic bist_busy,
  output logic bist_done,
  output logic [PART_MACROS-1:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    LEAVE,
    FINISH
  } state_t;

  // March C+ elements: w0; up r0 w1 r1; up r1 w0 r0; down r0 w1 r1; down r1 w0 r0; r0
  localparam logic [2:0] FIRST_ELEMENT = 3'd0;
  localparam logic [2:0] FINAL_ELEMENT = 3'd5;
  localparam logic [INDEX_W-1:0] TOP_ADDR = INDEX_W'(ELECTRODES - 1);

  state_t state;
  logic [2:0] element;
  logic [1:0] operation;
  logic single;
  logic descending;
  logic next_descending;
  logic last_operation;
  logic last_address;
  logic first_value;

  // decode the current operation
  assign single = (element == FIRST_ELEMENT) | (element == FINAL_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign last_operation = single | (operation == 2'd2);
  assign last_address = descending ? (bist_addr == '0) : (bist_addr == TOP_ADDR);
  assign first_value = ~element[0];

  assign bist_men = (state == MARCH);
  assign bist_wen = (element == FIRST_ELEMENT) | (~single & (operation == 2'd1));
  assign bist_background = ~single & (first_value ^ (operation != 2'd0));
  assign bist_compare = ~bist_wen;
  assign bist_clear = (state == ENTER);
  assign restart = (state == FINISH);

  // sequence the run
  // Every macro's enables are held low by its wrapper while the port select
  // settles, so the engine waits for the guard on the way in and out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_sel <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
      element <= FIRST_ELEMENT;
      operation <= '0;
      bist_addr <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_start) begin
            state <= DRAIN;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
          end
        end
        DRAIN: begin
          if (accum_idle) begin
            state <= ENTER;
            bist_sel <= 1'b1;
          end
        end
        ENTER: begin
          if (!guard) begin
            state <= MARCH;
            element <= FIRST_ELEMENT;
            operation <= '0;
            bist_addr <= '0;
          end
        end
        MARCH: begin
          if (!last_operation) begin
            operation <= operation + 1'b1;
          end else begin
            operation <= '0;
            if (!last_address) begin
              bist_addr <= descending ? bist_addr - 1'b1 : bist_addr + 1'b1;
            end else begin
              element <= element + 1'b1;
              bist_addr <= next_descending ? TOP_ADDR : '0;
              if (element == FINAL_ELEMENT) begin
                state <= LEAVE;
                bist_sel <= 1'b0;
              end
            end
          end
        end
        LEAVE: begin
          if (!guard) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
          bist_fail <= macro_fail;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
