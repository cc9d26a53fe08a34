// ============================================================================
// spr_passthru.sv : two-stage fabric bus pass-through
// ============================================================================

module spr_passthru (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [31:0]  in_tag,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [31:0]  out_tag,
  output logic [255:0] out_data
);

  logic         stage1_valid;
  logic [31:0]  stage1_tag;
  logic [255:0] stage1_data;
  logic         stage2_valid;
  logic [31:0]  stage2_tag;
  logic [255:0] stage2_data;

  logic         stage1_clk;
  logic         stage2_clk;

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Tag and data
  // --------------------------------------------------------------------------

  spr_clock_gate u_stage1_gate (
    .clk         (fab_clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_tag  <= in_tag;
    stage1_data <= in_data;
  end

  spr_clock_gate u_stage2_gate (
    .clk         (fab_clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_tag  <= stage1_tag;
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_tag   = stage2_tag;
  assign out_data  = stage2_data;

endmodule
