// TAP access on tck

  // one tck cycle: drive at the falling edge, sample tap_tdo before the rising one
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic ignored;
    repeat (cycles) tap_step(1'b0, 1'b0, ignored);
  endtask

  // Test-Logic-Reset by five cycles with TMS high, then Run-Test/Idle
  task automatic tap_reset_by_tms();
    logic ignored;
    repeat (5) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // from Run-Test/Idle through Shift-IR and back
  task automatic tap_instruction(input logic [3:0] code);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], ignored);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // from Run-Test/Idle through Shift-DR and back, least significant bit first
  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask
