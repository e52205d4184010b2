// MCU link access on clk_sys

  localparam int LINK_WAIT_LIMIT = 400;

  logic [31:0] link_replies [$];
  int link_frames = 0;
  int link_strays = 0;

  // One word on mcu_rx, driven at a falling edge and held until mcu_rx_ready
  // is high a quarter period before a rising edge. Sampling ahead of the edge
  // keeps the handshake clear of the netlist's own updates at that edge.
  task automatic link_send(input logic [31:0] word, output bit taken);
    int wait_cycles;
    wait_cycles = 0;
    taken = 1'b0;
    @(negedge clk_sys);
    mcu_rx_valid = 1'b1;
    mcu_rx_data = word;
    while (!taken && wait_cycles < LINK_WAIT_LIMIT) begin
      #(SYS_PERIOD_NS / 4);
      taken = (mcu_rx_ready === 1'b1);
      @(negedge clk_sys);
      wait_cycles++;
    end
    mcu_rx_valid = 1'b0;
    mcu_rx_data = '0;
  endtask

  // Split mcu_tx into packets. mcu_tx_ready stays high, so every cycle with
  // mcu_tx_valid high gives one word, sampled in the middle of the cycle.
  typedef enum int {TX_HEADER, TX_REPLY, TX_FRAME} link_tx_state_t;
  link_tx_state_t link_tx_state = TX_HEADER;
  logic [31:0] link_tx_header;
  int link_tx_left;

  always @(negedge clk_sys) begin
    if (sys_rst_n !== 1'b1) begin
      link_tx_state = TX_HEADER;
    end else if (mcu_tx_valid === 1'b1) begin
      case (link_tx_state)
        TX_HEADER: begin
          link_tx_header = mcu_tx_data;
          if (mcu_tx_data[31:28] == OP_READ) begin
            link_tx_state = TX_REPLY;
          end else if (mcu_tx_data[31:28] == OP_FRAME) begin
            link_tx_left = int'(mcu_tx_data[15:0]) + 1;
            link_tx_state = TX_FRAME;
          end else begin
            link_strays++;
            $display("link: %0.1f ns: stray word %h on mcu_tx", $realtime, mcu_tx_data);
          end
        end
        TX_REPLY: begin
          link_replies.push_back(link_tx_header);
          link_replies.push_back(mcu_tx_data);
          link_tx_state = TX_HEADER;
        end
        TX_FRAME: begin
          link_tx_left--;
          if (link_tx_left == 0) begin
            link_frames++;
            $display("link: %0.1f ns: frame %0d, trailer %h", $realtime, link_tx_header[23:16], mcu_tx_data);
            link_tx_state = TX_HEADER;
          end
        end
      endcase
    end
  end

  // Read one register through a read packet and its reply. ok is clear when
  // the request was not taken, no reply came or the reply names another address.
  task automatic link_read(input logic [15:0] address, output logic [31:0] data, output bit ok);
    bit taken;
    int wait_cycles;
    logic [31:0] header;
    data = 'x;
    ok = 1'b0;
    link_replies.delete();
    link_send({OP_READ, 12'h000, address}, taken);
    if (!taken) begin
      $display("link: %0.1f ns: read of %h not taken", $realtime, address);
      return;
    end

    // wait for the reply
    wait_cycles = 0;
    while (link_replies.size() < 2 && wait_cycles < LINK_WAIT_LIMIT) begin
      @(negedge clk_sys);
      wait_cycles++;
    end
    if (link_replies.size() < 2) begin
      $display("link: %0.1f ns: no reply to the read of %h", $realtime, address);
      return;
    end
    header = link_replies.pop_front();
    data = link_replies.pop_front();
    if (header !== {OP_READ, 12'h000, address}) begin
      $display("link: %0.1f ns: reply header %h to the read of %h", $realtime, header, address);
      return;
    end
    ok = 1'b1;
  endtask
