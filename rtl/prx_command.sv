// Command executor and partition configuration master

module prx_command
  import prx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // receive FIFO, read side
  input  logic         command_valid,
  input  logic [147:0] command_data,
  output logic         command_ready,

  // registers
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        unknown_opcode,
  output logic        bist_request,

  // read replies
  output logic        reply_valid,
  output logic [15:0] reply_address,
  output logic [31:0] reply_data,
  input  logic        reply_done,
  input  logic [1:0]  window_tag,

  // partition configuration bus
  output logic [PARTS-1:0]       cfg_valid,
  output logic                   cfg_write,
  output logic [7:0]             cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [PARTS-1:0]       cfg_ready,
  input  logic [PARTS-1:0]       cfg_rvalid,
  input  logic [PARTS-1:0][31:0] cfg_rdata
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_REPLY
  } state_t;

  typedef enum logic [1:0] {
    SEQUENCE_WINDOW,
    SEQUENCE_BASELINE,
    SEQUENCE_DROP,
    SEQUENCE_DISCARD
  } sequence_t;

  state_t      state;
  sequence_t   sequence_kind;
  logic [2:0]  step;
  logic [2:0]  last_step;
  logic [3:0]  opcode;
  logic [15:0] field;
  logic [31:0] data_word [4];
  logic [1:0]  target;

  logic        window_valid;
  logic        is_drop;
  logic        is_discard;
  logic        issue_write;
  logic [7:0]  issue_address;
  logic [31:0] issue_data;
  logic [1:0]  issue_target;
  logic [PARTS-1:0] issue_mask;
  logic        step_done;

  logic [PARTS-1:0]       rvalid_in;
  logic [PARTS-1:0][31:0] rdata_in;
  logic [31:0] read_word;
  logic [16:0] discard_sum;

  // take a command when idle
  assign command_ready = state == STATE_IDLE;

  always_ff @(posedge clk) begin
    if (command_valid && command_ready) begin
      opcode <= command_data[3:0];
      field <= command_data[19:4];
      data_word[0] <= command_data[51:20];
      data_word[1] <= command_data[83:52];
      data_word[2] <= command_data[115:84];
      data_word[3] <= command_data[147:116];
    end
  end

  // decode the command
  assign window_valid = (data_word[0][2:0] != 3'd0) & (data_word[0][2:0] <= 3'd4);
  assign is_drop = (field[15:4] == REG_DROP0[15:4]) & (field[1:0] == 2'd0);
  assign is_discard = field == REG_BIST_DISCARD;

  assign reg_address = field;
  assign reg_wdata = data_word[0];
  assign reg_write = (state == STATE_DECODE) & (opcode == OP_WRITE) & ((field != REG_WINDOW) | window_valid);
  assign unknown_opcode = (state == STATE_DECODE) & ~(opcode inside {OP_WRITE, OP_READ, OP_BASELINE, OP_BIST});
  assign bist_request = (state == STATE_DECODE) & (opcode == OP_BIST);
  assign reply_address = field;
  assign reply_valid = state == STATE_REPLY;

  // form the next partition request
  always_comb begin
    issue_write = 1'b1;
    issue_address = CFG_WINDOW;
    issue_data = {22'd0, window_tag, 5'd0, data_word[0][2:0]};
    issue_target = target;
    issue_mask = '1;
    last_step = 3'd0;
    case (sequence_kind)
      SEQUENCE_WINDOW: ;
      SEQUENCE_BASELINE: begin
        issue_mask = PARTS'(1) << target;
        last_step = 3'd4;
        if (step == 3'd4) begin
          issue_address = CFG_BASE_COMMIT;
          issue_data = {26'd0, field[5:0]};
        end else begin
          issue_address = CFG_BASE_DATA0 + 8'(step);
          issue_data = data_word[step[1:0]];
        end
      end
      SEQUENCE_DROP: begin
        issue_write = 1'b0;
        issue_mask = PARTS'(1) << target;
        issue_address = CFG_DROP_LANE0 + 8'(step[0]);
        last_step = 3'd1;
      end
      SEQUENCE_DISCARD: begin
        issue_write = 1'b0;
        issue_target = step[2:1];
        issue_mask = PARTS'(1) << step[2:1];
        issue_address = CFG_DROP_LANE0 + 8'(step[0]);
        last_step = 3'd7;
      end
      default: ;
    endcase
  end

  // register read data at the top's boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid_in <= '0;
    end else begin
      rvalid_in <= cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    rdata_in <= cfg_rdata;
  end

  assign read_word = rdata_in[target];
  assign step_done = (cfg_valid == '0) & (cfg_write | rvalid_in[target]);
  assign discard_sum = {1'b0, reply_data[15:0]} + {1'b0, read_word[31:16]};

  // sequence the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      sequence_kind <= SEQUENCE_WINDOW;
      step <= 3'd0;
      target <= 2'd0;
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= 8'd0;
      cfg_wdata <= 32'd0;
      reply_data <= 32'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (command_valid) begin
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          step <= 3'd0;
          reply_data <= reg_rdata;
          state <= STATE_IDLE;
          if (opcode == OP_WRITE && field == REG_WINDOW && window_valid) begin
            sequence_kind <= SEQUENCE_WINDOW;
            state <= STATE_ISSUE;
          end else if (opcode == OP_BASELINE) begin
            sequence_kind <= SEQUENCE_BASELINE;
            target <= field[9:8];
            state <= STATE_ISSUE;
          end else if (opcode == OP_READ && is_drop) begin
            sequence_kind <= SEQUENCE_DROP;
            target <= field[3:2];
            reply_data <= 32'd0;
            state <= STATE_ISSUE;
          end else if (opcode == OP_READ && is_discard) begin
            sequence_kind <= SEQUENCE_DISCARD;
            reply_data <= 32'd0;
            state <= STATE_ISSUE;
          end else if (opcode == OP_READ) begin
            state <= STATE_REPLY;
          end
        end

        STATE_ISSUE: begin
          cfg_valid <= issue_mask;
          cfg_write <= issue_write;
          cfg_addr <= issue_address;
          cfg_wdata <= issue_data;
          target <= issue_target;
          state <= STATE_WAIT;
        end

        // Each partition takes the request when its own ready is high, so a broadcast
        // waits for the slowest one.
        STATE_WAIT: begin
          cfg_valid <= cfg_valid & ~cfg_ready;
          if (step_done) begin
            if (sequence_kind == SEQUENCE_DROP && step[0]) begin
              reply_data[31:16] <= read_word[15:0];
            end else if (sequence_kind == SEQUENCE_DROP) begin
              reply_data[15:0] <= read_word[15:0];
            end else if (sequence_kind == SEQUENCE_DISCARD) begin
              reply_data[15:0] <= discard_sum[16] ? 16'hFFFF : discard_sum[15:0];
            end

            if (step == last_step && (sequence_kind == SEQUENCE_DROP || sequence_kind == SEQUENCE_DISCARD)) begin
              state <= STATE_REPLY;
            end else if (step == last_step) begin
              state <= STATE_IDLE;
            end else begin
              step <= step + 3'd1;
              state <= STATE_ISSUE;
            end
          end
        end

        STATE_REPLY: begin
          if (reply_done) begin
            state <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

endmodule
