// Simulation model of the 128x64 SRAM macro.
module fakeram7_128x64 (
  input  logic clk,
  output logic [63:0] rd_out,
  input  logic we_in,
  input  logic ce_in,
  input  logic [6:0] addr_in,
  input  logic [63:0] wd_in
);

  logic [63:0] memory [128];

  // The read returns the old word when it meets a write.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
