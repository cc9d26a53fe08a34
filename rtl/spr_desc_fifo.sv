// ============================================================================
// spr_desc_fifo.sv : descriptor input register and FIFO
// ============================================================================

module spr_desc_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        empty
);

  // The count includes the input register, so the input stage adds no
  // capacity of its own.
  localparam logic [8:0] CAPACITY = 9'd258;

  logic        accept;
  logic        pop;
  logic        input_valid;
  logic [63:0] input_data;
  logic [8:0]  count;
  logic [8:0]  count_accepted;

  assign accept         = desc_valid & desc_ready;
  assign pop            = out_valid & out_ready;
  assign count_accepted = count + 9'(accept);

  // --------------------------------------------------------------------------
  // Credit count and input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready  <= 1'b0;
      input_valid <= 1'b0;
      count       <= '0;
    end else begin
      desc_ready  <= pop | (count_accepted != CAPACITY);
      input_valid <= accept;
      count       <= count_accepted - 9'(pop);
    end
  end

  logic input_clk;

  // No scan enable reaches this unit, so the test enable is tied low
  spr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= desc_data;
  end

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  logic fifo_empty;

  // The credit count keeps a free entry for every accepted descriptor, so
  // push_ready is always high when the input register pushes.
  spr_sram_fifo u_fifo (
    .clk        (clk),
    .scan_en     (scan_en),
    .rst_n      (rst_n),
    .push_valid (input_valid),
    .push_ready (),
    .push_data  (input_data),
    .pop_valid  (out_valid),
    .pop_ready  (out_ready),
    .pop_data   (out_data),
    .empty      (fifo_empty)
  );

  assign empty = fifo_empty & !input_valid;

endmodule
