// ============================================================================
// spr_pix_buffer.sv : four-entry skid buffer for unmatched pixels
// ============================================================================

module spr_pix_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [23:0] out_data,
  output logic        empty
);

  logic [3:0]  filled;
  logic [3:0]  filled_next;
  logic [3:0]  write;
  logic [3:0]  load;
  logic        push;
  logic        pop;

  assign push = pix_valid & pix_ready;
  assign pop  = filled[0] & out_ready;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // filled is a thermometer code with entry 0 at the output
  always_comb begin
    case ({push, pop})
      2'b10:   filled_next = {filled[2:0], 1'b1};
      2'b01:   filled_next = {1'b0, filled[3:1]};
      default: filled_next = filled;
    endcase

    for (int slot = 0; slot < 4; slot++) begin
      if (pop)
        write[slot] = push & filled[slot] & ((slot == 3) || !filled[(slot + 1) % 4]);
      else
        write[slot] = push & !filled[slot] & ((slot == 0) || filled[(slot + 3) % 4]);
      load[slot] = write[slot] | (pop & (slot < 3) & filled[(slot + 1) % 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled    <= '0;
      pix_ready <= 1'b0;
    end else begin
      filled    <= filled_next;
      pix_ready <= !filled_next[3];
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic        entry0_clk;
  logic        entry1_clk;
  logic        entry2_clk;
  logic        entry3_clk;
  logic [23:0] entry0;
  logic [23:0] entry1;
  logic [23:0] entry2;
  logic [23:0] entry3;

  // No scan enable reaches this unit, so the test enables are tied low
  spr_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (load[0]),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  spr_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (load[1]),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  spr_clock_gate u_entry2_gate (
    .clk         (clk),
    .enable      (load[2]),
    .test_enable (scan_en),
    .gated_clk   (entry2_clk)
  );

  spr_clock_gate u_entry3_gate (
    .clk         (clk),
    .enable      (load[3]),
    .test_enable (scan_en),
    .gated_clk   (entry3_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= write[0] ? pix_data[23:0] : entry1;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= write[1] ? pix_data[23:0] : entry2;
  end

  always_ff @(posedge entry2_clk) begin
    entry2 <= write[2] ? pix_data[23:0] : entry3;
  end

  always_ff @(posedge entry3_clk) begin
    entry3 <= pix_data[23:0];
  end

  assign out_valid = filled[0];
  assign out_data  = entry0;
  assign empty     = !filled[0];

endmodule
