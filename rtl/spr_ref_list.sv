// ============================================================================
// spr_ref_list.sv : reference pixel list, active and next copy
// ============================================================================

module spr_ref_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // rebuild of the next list from the active one
  input  logic        rebuild_valid,
  input  logic [31:0] rebuild_reuse,
  input  logic [5:0]  rebuild_size,

  // new entries, two a descriptor
  input  logic        entry_valid,
  input  logic [4:0]  entry_index,
  input  logic [47:0] entry_pair,

  // active list takes the next one
  input  logic        switch_valid,

  input  logic [4:0]  read_index,
  output logic [23:0] read_value,
  output logic        read_in_range
);

  localparam logic [23:0] DEFINED_VALUE = 24'h808080;

  logic [23:0] active_list [32];
  logic [23:0] next_list [32];
  logic [5:0]  active_size;
  logic [5:0]  next_size;

  logic        compact_valid;
  logic [31:0] compact_reuse;
  logic [4:0]  compact_shift [32];

  // Reused entries are moved down by the number of dropped entries below
  // them. The counts come from a prefix network in the header cycle, so that
  // the rebuild cycle holds only the five shift stages.
  logic [5:0] drop_prefix [6][32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      drop_prefix[0][i] = (i == 0) ? 6'd0 : {5'd0, ~rebuild_reuse[i - 1]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        drop_prefix[level + 1][i] = drop_prefix[level][i];
        if (i >= (1 << level)) begin
          drop_prefix[level + 1][i] = drop_prefix[level][i] + drop_prefix[level][i - (1 << level)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compact_valid <= 1'b0;
    end else begin
      compact_valid <= rebuild_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rebuild_valid) begin
      compact_reuse <= rebuild_reuse;
      for (int i = 0; i < 32; i++) begin
        compact_shift[i] <= drop_prefix[5][i][4:0];
      end
    end
  end

  // Moving the low bits first never makes two entries meet
  logic [23:0] stage_value [6][32];
  logic        stage_keep [6][32];
  logic [4:0]  stage_shift [6][32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      stage_value[0][i] = active_list[i];
      stage_keep[0][i] = compact_reuse[i];
      stage_shift[0][i] = compact_shift[i];
    end
    for (int s = 0; s < 5; s++) begin
      for (int i = 0; i < 32; i++) begin
        if (i + (1 << s) < 32 && stage_keep[s][i + (1 << s)] && stage_shift[s][i + (1 << s)][s]) begin
          stage_value[s + 1][i] = stage_value[s][i + (1 << s)];
          stage_keep[s + 1][i] = 1'b1;
          stage_shift[s + 1][i] = stage_shift[s][i + (1 << s)];
        end else begin
          stage_value[s + 1][i] = stage_value[s][i];
          stage_keep[s + 1][i] = stage_keep[s][i] && !stage_shift[s][i][s];
          stage_shift[s + 1][i] = stage_shift[s][i];
        end
      end
    end
  end

  // Next list
  logic [31:0] next_write;
  logic [23:0] next_data [32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      next_write[i] = compact_valid;
      next_data[i] = stage_keep[5][i] ? stage_value[5][i] : DEFINED_VALUE;
      if (entry_valid && entry_index == 5'(i)) begin
        next_write[i] = 1'b1;
        next_data[i] = entry_pair[47:24];
      end
      if (entry_valid && entry_index != 5'd31 && entry_index + 5'd1 == 5'(i)) begin
        next_write[i] = 1'b1;
        next_data[i] = entry_pair[23:0];
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_next
    logic        entry_clk;
    logic [23:0] entry_data;

    assign next_list[i] = entry_data;

    spr_clock_gate u_gate (
      .clk        (clk),
      .enable     (next_write[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (next_write[i]) begin
        entry_data <= next_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_size <= 6'd0;
    end else if (rebuild_valid) begin
      next_size <= rebuild_size;
    end
  end

  // Active list. A switch in the rebuild cycle takes the rebuilt entries,
  // which reach next_list only at the end of that cycle.
  logic active_clk;

  spr_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (switch_valid),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (switch_valid) begin
      for (int i = 0; i < 32; i++) begin
        active_list[i] <= next_write[i] ? next_data[i] : next_list[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_size <= 6'd0;
    end else if (switch_valid) begin
      active_size <= next_size;
    end
  end

  assign read_value = active_list[read_index];
  assign read_in_range = {1'b0, read_index} < active_size;

endmodule
