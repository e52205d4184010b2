// March C+ engine of the result buffer

module prx_result_bist
  import prx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  output logic busy,
  output logic done,
  output logic finish,

  // BIST port of the four macros, driven in parallel
  input  logic       bist_guard,
  output logic       bist_sel,
  output logic       bist_port_b,
  output logic       bist_men,
  output logic       bist_wen,
  output logic [7:0] bist_addr,
  output logic       bist_background,
  output logic       bist_compare,
  output logic       bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } state_t;

  // w0; up r0 w1 r1; up r1 w0 r0; down r0 w1 r1; down r1 w0 r0; r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic [2:0] element;
  logic [1:0] operation;
  logic [7:0] address;
  logic [1:0] drain_count;
  logic       port_b;

  logic       single_operation;
  logic       operation_write;
  logic       operation_value;
  logic       descending;
  logic       last_operation;
  logic       last_address;

  // decode the current March operation
  assign single_operation = (element == 3'd0) || (element == LAST_ELEMENT);
  assign operation_write = (element == 3'd0) || (!single_operation && operation == 2'd1);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_operation = single_operation || (operation == 2'd2);
  assign last_address = address == 8'hFF;

  always_comb begin
    case (element)
      3'd1, 3'd3: operation_value = operation != 2'd0;
      3'd2, 3'd4: operation_value = operation == 2'd0;
      default: operation_value = 1'b0;
    endcase
  end

  assign busy = state != IDLE;
  assign finish = (state == LEAVE) && !bist_guard;

  // Wait one cycle before selecting the BIST port, so that a functional read
  // issued in the cycle of the start still completes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      element <= '0;
      operation <= '0;
      address <= '0;
      drain_count <= '0;
      port_b <= 1'b0;
      bist_sel <= 1'b0;
      bist_port_b <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_addr <= '0;
      bist_background <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
            done <= 1'b0;
            bist_clear <= 1'b1;
            port_b <= 1'b0;
          end
        end

        PREPARE: begin
          state <= ENTER;
          bist_sel <= 1'b1;
          element <= '0;
          operation <= '0;
          address <= '0;
        end

        ENTER: begin
          if (!bist_guard) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          bist_men <= 1'b1;
          bist_wen <= operation_write;
          bist_background <= operation_value;
          bist_compare <= !operation_write;
          bist_addr <= descending ? ~address : address;
          bist_port_b <= port_b;

          // step operation, then address, then element, then port
          if (!last_operation) begin
            operation <= operation + 2'd1;
          end else begin
            operation <= '0;
            address <= address + 8'd1;
            if (last_address) begin
              if (element != LAST_ELEMENT) begin
                element <= element + 3'd1;
              end else begin
                element <= '0;
                port_b <= 1'b1;
                if (port_b) begin
                  state <= DRAIN;
                  drain_count <= '0;
                end
              end
            end
          end
        end

        DRAIN: begin
          bist_men <= 1'b0;
          bist_compare <= 1'b0;
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= LEAVE;
            bist_sel <= 1'b0;
          end
        end

        LEAVE: begin
          if (!bist_guard) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
