// ============================================================================
// fakeram7_256x32.sv : behavioural model of the 256x32 SRAM
// ============================================================================

`timescale 1ns/1ps

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        sram_mirror_pkg::record($sformatf("%m"), int'(addr_in), wd_in);
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
