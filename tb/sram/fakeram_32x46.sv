// Simulation model of the 32x46 SRAM macro.
module fakeram_32x46 (
  input  logic clk,
  output logic [45:0] rd_out,
  input  logic we_in,
  input  logic ce_in,
  input  logic [4:0] addr_in,
  input  logic [45:0] wd_in
);

  logic [45:0] memory [32];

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
