// Survivor bank write select

module rdc_survivor_write
  import rdc_detector_pkg::*;
(
  input  logic                        decision_valid,
  input  logic [DECISION_WIDTH-1:0]   decision,
  input  logic [9:0]                  decision_step,
  output logic [3:0]                  write_enable,
  output logic [7:0]                  write_address,
  output logic [31:0]                 write_data
);

  // step n to bank n mod 4 at address (n div 4) mod 256
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign write_enable[bank] = decision_valid && decision_step[1:0] == 2'(bank);
  end

  assign write_address = decision_step[9:2];
  assign write_data = 32'(decision);

endmodule
