// ============================================================================
// spr_sample_buffer.sv : twelve sample macros and their bank arbitration
// ============================================================================

module spr_sample_buffer #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // staging commits, highest priority
  input  logic        luma_commit_valid,
  input  logic        luma_commit_slot,
  input  logic [1:0]  luma_commit_bank,
  input  logic [7:0]  luma_commit_address,
  input  logic [31:0] luma_commit_data,
  input  logic        chroma_commit_valid,
  input  logic [1:0]  chroma_commit_bank,
  input  logic [7:0]  chroma_commit_address,
  input  logic [31:0] chroma_commit_data,

  // one luma commit port a bank, eight lanes only
  input  logic [3:0]   bank_commit_valid,
  input  logic [3:0]   bank_commit_slot,
  input  logic [31:0]  bank_commit_address,
  input  logic [127:0] bank_commit_data,

  // first-row fetch
  input  logic        luma_fetch_valid,
  input  logic        luma_fetch_slot,
  input  logic [1:0]  luma_fetch_bank,
  input  logic [7:0]  luma_fetch_address,
  output logic [31:0] luma_fetch_data,
  input  logic        chroma_fetch_valid,
  input  logic [1:0]  chroma_fetch_bank,
  input  logic [7:0]  chroma_fetch_address,
  output logic [31:0] chroma_fetch_data,

  // drain, two rows in two banks, lowest priority
  input  logic        drain_luma_valid,
  input  logic        drain_slot,
  input  logic        drain_bank_high,
  input  logic [7:0]  drain_luma_address,
  input  logic        drain_chroma_valid,
  input  logic [7:0]  drain_chroma_address,
  output logic        drain_chroma_grant,
  output logic [31:0] drain_upper_data,
  output logic [31:0] drain_lower_data
);

  // ==========================================================================
  // Requests per macro
  // ==========================================================================

  logic        luma_ce [2][4];
  logic        luma_we [2][4];
  logic [7:0]  luma_address [2][4];
  logic [31:0] luma_wdata [2][4];
  logic [31:0] luma_rdata [2][4];
  logic        chroma_ce [4];
  logic        chroma_we [4];
  logic [7:0]  chroma_address [4];
  logic [31:0] chroma_wdata [4];
  logic [31:0] chroma_rdata [4];

  logic [3:0]  chroma_taken;
  logic [3:0]  drain_banks;

  assign drain_banks = drain_bank_high ? 4'b1100 : 4'b0011;

  // Chroma macro and word of each request
  logic [1:0]  commit_macro;
  logic [7:0]  commit_word;
  logic [1:0]  fetch_macro;
  logic [7:0]  fetch_word;
  logic [3:0]  drain_macros;
  logic [7:0]  drain_word;

  if (LANES > 4) begin : g_slot_chroma
    // Each slot keeps its chroma in a macro pair of its own, chroma row
    // parity selecting the macro, so the writer and the drain never meet
    // on a chroma port.
    assign commit_macro = {chroma_commit_address[7], chroma_commit_bank[0]};
    assign commit_word = {chroma_commit_address[6:4], chroma_commit_bank[1], chroma_commit_address[3:0]};
    assign fetch_macro = {chroma_fetch_address[7], chroma_fetch_bank[0]};
    assign fetch_word = {chroma_fetch_address[6:4], chroma_fetch_bank[1], chroma_fetch_address[3:0]};
    assign drain_macros = drain_slot ? 4'b1100 : 4'b0011;
    assign drain_word = {drain_chroma_address[6:4], drain_bank_high, drain_chroma_address[3:0]};
  end else begin : g_row_chroma
    assign commit_macro = chroma_commit_bank;
    assign commit_word = chroma_commit_address;
    assign fetch_macro = chroma_fetch_bank;
    assign fetch_word = chroma_fetch_address;
    assign drain_macros = drain_banks;
    assign drain_word = drain_chroma_address;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      chroma_taken[bank] = (chroma_commit_valid && commit_macro == 2'(bank))
                           || (chroma_fetch_valid && fetch_macro == 2'(bank));
    end
  end

  assign drain_chroma_grant = drain_chroma_valid && !(|(chroma_taken & drain_macros));

  // Luma commit of each bank. Two and four lanes share one commit.
  logic [3:0]   commit_valid;
  logic [3:0]   commit_slot;
  logic [31:0]  commit_address;
  logic [127:0] commit_data;

  if (LANES > 4) begin : g_bank_commits
    assign commit_valid = bank_commit_valid;
    assign commit_slot = bank_commit_slot;
    assign commit_address = bank_commit_address;
    assign commit_data = bank_commit_data;
  end else begin : g_shared_commit
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign commit_valid[bank] = luma_commit_valid && luma_commit_bank == 2'(bank);
      assign commit_slot[bank] = luma_commit_slot;
      assign commit_address[bank * 8 +: 8] = luma_commit_address;
      assign commit_data[bank * 32 +: 32] = luma_commit_data;
    end
  end

  logic        next_luma_ce [2][4];
  logic        next_luma_we [2][4];
  logic [7:0]  next_luma_address [2][4];
  logic        next_chroma_ce [4];
  logic        next_chroma_we [4];
  logic [7:0]  next_chroma_address [4];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int bank = 0; bank < 4; bank++) begin
        next_luma_ce[slot][bank] = 1'b0;
        next_luma_we[slot][bank] = 1'b0;
        next_luma_address[slot][bank] = drain_luma_address;
        if (commit_valid[bank] && commit_slot[bank] == 1'(slot)) begin
          next_luma_ce[slot][bank] = 1'b1;
          next_luma_we[slot][bank] = 1'b1;
          next_luma_address[slot][bank] = commit_address[bank * 8 +: 8];
        end else if (luma_fetch_valid && luma_fetch_slot == 1'(slot) && luma_fetch_bank == 2'(bank)) begin
          next_luma_ce[slot][bank] = 1'b1;
          next_luma_address[slot][bank] = luma_fetch_address;
        end else if (drain_luma_valid && drain_slot == 1'(slot) && drain_banks[bank]) begin
          next_luma_ce[slot][bank] = 1'b1;
        end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      next_chroma_ce[bank] = 1'b0;
      next_chroma_we[bank] = 1'b0;
      next_chroma_address[bank] = drain_word;
      if (chroma_commit_valid && commit_macro == 2'(bank)) begin
        next_chroma_ce[bank] = 1'b1;
        next_chroma_we[bank] = 1'b1;
        next_chroma_address[bank] = commit_word;
      end else if (chroma_fetch_valid && fetch_macro == 2'(bank)) begin
        next_chroma_ce[bank] = 1'b1;
        next_chroma_address[bank] = fetch_word;
      end else if (drain_chroma_grant && drain_macros[bank]) begin
        next_chroma_ce[bank] = 1'b1;
      end
    end
  end

  // Macro inputs come from flops, so that every macro pin sees a short path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int bank = 0; bank < 4; bank++) begin
          luma_ce[slot][bank] <= 1'b0;
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        chroma_ce[bank] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int bank = 0; bank < 4; bank++) begin
          luma_ce[slot][bank] <= next_luma_ce[slot][bank];
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        chroma_ce[bank] <= next_chroma_ce[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int bank = 0; bank < 4; bank++) begin
        luma_we[slot][bank] <= next_luma_we[slot][bank];
        luma_address[slot][bank] <= next_luma_address[slot][bank];
        luma_wdata[slot][bank] <= commit_data[bank * 32 +: 32];
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      chroma_we[bank] <= next_chroma_we[bank];
      chroma_address[bank] <= next_chroma_address[bank];
      chroma_wdata[bank] <= chroma_commit_data;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  spr_sram_256x32 u_luma_slot0_bank0 (
    .clk  (clk),
    .ce   (luma_ce[0][0]),
    .we   (luma_we[0][0]),
    .addr (luma_address[0][0]),
    .wdata(luma_wdata[0][0]),
    .rdata(luma_rdata[0][0])
  );
  spr_sram_256x32 u_luma_slot0_bank1 (
    .clk  (clk),
    .ce   (luma_ce[0][1]),
    .we   (luma_we[0][1]),
    .addr (luma_address[0][1]),
    .wdata(luma_wdata[0][1]),
    .rdata(luma_rdata[0][1])
  );
  spr_sram_256x32 u_luma_slot0_bank2 (
    .clk  (clk),
    .ce   (luma_ce[0][2]),
    .we   (luma_we[0][2]),
    .addr (luma_address[0][2]),
    .wdata(luma_wdata[0][2]),
    .rdata(luma_rdata[0][2])
  );
  spr_sram_256x32 u_luma_slot0_bank3 (
    .clk  (clk),
    .ce   (luma_ce[0][3]),
    .we   (luma_we[0][3]),
    .addr (luma_address[0][3]),
    .wdata(luma_wdata[0][3]),
    .rdata(luma_rdata[0][3])
  );
  spr_sram_256x32 u_luma_slot1_bank0 (
    .clk  (clk),
    .ce   (luma_ce[1][0]),
    .we   (luma_we[1][0]),
    .addr (luma_address[1][0]),
    .wdata(luma_wdata[1][0]),
    .rdata(luma_rdata[1][0])
  );
  spr_sram_256x32 u_luma_slot1_bank1 (
    .clk  (clk),
    .ce   (luma_ce[1][1]),
    .we   (luma_we[1][1]),
    .addr (luma_address[1][1]),
    .wdata(luma_wdata[1][1]),
    .rdata(luma_rdata[1][1])
  );
  spr_sram_256x32 u_luma_slot1_bank2 (
    .clk  (clk),
    .ce   (luma_ce[1][2]),
    .we   (luma_we[1][2]),
    .addr (luma_address[1][2]),
    .wdata(luma_wdata[1][2]),
    .rdata(luma_rdata[1][2])
  );
  spr_sram_256x32 u_luma_slot1_bank3 (
    .clk  (clk),
    .ce   (luma_ce[1][3]),
    .we   (luma_we[1][3]),
    .addr (luma_address[1][3]),
    .wdata(luma_wdata[1][3]),
    .rdata(luma_rdata[1][3])
  );
  spr_sram_256x32 u_chroma_bank0 (
    .clk  (clk),
    .ce   (chroma_ce[0]),
    .we   (chroma_we[0]),
    .addr (chroma_address[0]),
    .wdata(chroma_wdata[0]),
    .rdata(chroma_rdata[0])
  );
  spr_sram_256x32 u_chroma_bank1 (
    .clk  (clk),
    .ce   (chroma_ce[1]),
    .we   (chroma_we[1]),
    .addr (chroma_address[1]),
    .wdata(chroma_wdata[1]),
    .rdata(chroma_rdata[1])
  );
  spr_sram_256x32 u_chroma_bank2 (
    .clk  (clk),
    .ce   (chroma_ce[2]),
    .we   (chroma_we[2]),
    .addr (chroma_address[2]),
    .wdata(chroma_wdata[2]),
    .rdata(chroma_rdata[2])
  );
  spr_sram_256x32 u_chroma_bank3 (
    .clk  (clk),
    .ce   (chroma_ce[3]),
    .we   (chroma_we[3]),
    .addr (chroma_address[3]),
    .wdata(chroma_wdata[3]),
    .rdata(chroma_rdata[3])
  );

  // ==========================================================================
  // Read return
  // ==========================================================================

  // Read data follows the request by two cycles: the input flops, then the
  // macro itself. At 8 lanes chroma_fetch_bank_delay holds the macro number,
  // and it keeps its name so that the four-lane netlist keeps its flops.
  logic       luma_fetch_slot_delay [2];
  logic [1:0] luma_fetch_bank_delay [2];
  logic [1:0] chroma_fetch_bank_delay [2];
  logic       drain_slot_delay [2];
  logic       drain_high_delay [2];
  logic       drain_chroma_delay [2];

  always_ff @(posedge clk) begin
    luma_fetch_slot_delay[0] <= luma_fetch_slot;
    luma_fetch_slot_delay[1] <= luma_fetch_slot_delay[0];
    luma_fetch_bank_delay[0] <= luma_fetch_bank;
    luma_fetch_bank_delay[1] <= luma_fetch_bank_delay[0];
    chroma_fetch_bank_delay[0] <= fetch_macro;
    chroma_fetch_bank_delay[1] <= chroma_fetch_bank_delay[0];
    drain_slot_delay[0] <= drain_slot;
    drain_slot_delay[1] <= drain_slot_delay[0];
    drain_high_delay[0] <= drain_bank_high;
    drain_high_delay[1] <= drain_high_delay[0];
    drain_chroma_delay[0] <= drain_chroma_grant;
    drain_chroma_delay[1] <= drain_chroma_delay[0];
  end

  assign luma_fetch_data = luma_rdata[luma_fetch_slot_delay[1]][luma_fetch_bank_delay[1]];
  assign chroma_fetch_data = chroma_rdata[chroma_fetch_bank_delay[1]];

  logic drain_macro_high;

  if (LANES > 4) begin : g_slot_return
    assign drain_macro_high = drain_slot_delay[1];
  end else begin : g_row_return
    assign drain_macro_high = drain_high_delay[1];
  end

  always_comb begin
    if (drain_chroma_delay[1]) begin
      drain_upper_data = chroma_rdata[{drain_macro_high, 1'b0}];
      drain_lower_data = chroma_rdata[{drain_macro_high, 1'b1}];
    end else begin
      drain_upper_data = luma_rdata[drain_slot_delay[1]][{drain_high_delay[1], 1'b0}];
      drain_lower_data = luma_rdata[drain_slot_delay[1]][{drain_high_delay[1], 1'b1}];
    end
  end

endmodule
