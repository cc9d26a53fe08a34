// ============================================================================
// spr_reset_tb.sv : four-state check of control outputs after each reset
// ============================================================================

`timescale 1ns/1ps

module spr_reset_tb;

  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = 64'd0;
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic [31:0]  pix_data = 32'd0;
  logic         smp_valid;
  logic         smp_ready = 1'b1;
  logic [63:0]  smp_data;
  logic [15:0]  smp_tag;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = 8'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         fab_in_valid = 1'b0;
  logic [31:0]  fab_in_tag = 32'd0;
  logic [255:0] fab_in_data = 256'd0;
  logic         fab_out_valid;
  logic [31:0]  fab_out_tag;
  logic [255:0] fab_out_data;
  logic [16:0]  scan_out;

  always #0.5555 clk = !clk;
  always #0.5 fab_clk = !fab_clk;
  always #5 reg_clk = !reg_clk;

  spr dut (
    .clk(clk), .rst_n(rst_n),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
    .pix_valid(pix_valid), .pix_ready(pix_ready), .pix_data(pix_data),
    .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_data(smp_data), .smp_tag(smp_tag),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_we(reg_we),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .fab_clk(fab_clk), .fab_rst_n(fab_rst_n), .fab_in_valid(fab_in_valid),
    .fab_in_tag(fab_in_tag), .fab_in_data(fab_in_data),
    .fab_out_valid(fab_out_valid), .fab_out_tag(fab_out_tag), .fab_out_data(fab_out_data),
    .scan_en(1'b0), .scan_in(17'd0), .scan_out(scan_out)
  );

  int passed = 0;
  int failed = 0;

  task automatic expect_known(string label, int core_cycles);
    bit ok;
    logic [21:0] probe;
    ok = 1'b1;
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      @(negedge clk);
      probe = {desc_ready, pix_ready, smp_valid, scan_out, fab_out_valid, reg_ack};
      if ($isunknown(probe)) begin
        ok = 1'b0;
        $display("FAIL %s: cycle %0d desc_ready=%b pix_ready=%b smp_valid=%b scan_out=%h reg_ack=%b fab_out_valid=%b",
                 label, cycle, desc_ready, pix_ready, smp_valid, scan_out, reg_ack, fab_out_valid);
        break;
      end
    end
    if (ok) begin
      passed++;
      $display("PASS %s", label);
    end else begin
      failed++;
    end
  endtask

  // Each reset holds its domain's outputs low by its last cycle
  task automatic held_low(string label, logic [2:0] outputs);
    if (outputs === 3'b000) begin
      passed++;
      $display("PASS %s", label);
    end else begin
      failed++;
      $display("FAIL %s: %b", label, outputs);
    end
  endtask

  task automatic core_reset();
    @(posedge clk) rst_n <= 1'b0;
    repeat (40) @(posedge clk);
    @(negedge clk);
    held_low("outputs low during rst_n", {desc_ready, pix_ready, smp_valid});
    @(posedge clk) rst_n <= 1'b1;
  endtask

  // Valid traffic enters the pass-through up to the reset, so its valid
  // flops must be cleared by the reset itself
  task automatic fabric_reset();
    @(posedge fab_clk) fab_in_valid <= 1'b1;
    repeat (4) @(posedge fab_clk);
    fab_rst_n <= 1'b0;
    fab_in_valid <= 1'b0;
    repeat (40) @(posedge fab_clk);
    @(negedge fab_clk);
    held_low("outputs low during fab_rst_n", {2'b00, fab_out_valid});
    @(posedge fab_clk) fab_rst_n <= 1'b1;
  endtask

  task automatic register_reset();
    @(posedge reg_clk) reg_rst_n <= 1'b0;
    reg_req <= 1'b1;
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    held_low("outputs low during reg_rst_n", {2'b00, reg_ack});
    reg_req <= 1'b0;
    @(posedge reg_clk) reg_rst_n <= 1'b1;
  endtask

  // One register read, to show the port answers with a known value
  task automatic read_register(logic [7:0] address, string label);
    int waited = 0;
    @(posedge reg_clk);
    reg_addr <= address;
    reg_we <= 1'b0;
    reg_req <= 1'b1;
    while (reg_ack !== 1'b1 && waited < 10) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack === 1'b1 && !$isunknown(reg_rdata)) begin
      passed++;
      $display("PASS %s: %h", label, reg_rdata);
    end else begin
      failed++;
      $display("FAIL %s: ack=%b data=%h", label, reg_ack, reg_rdata);
    end
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0 && waited < 20) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    // All three resets at their minimum lengths, from an unknown start
    fork
      core_reset();
      fabric_reset();
      register_reset();
    join
    expect_known("after all resets", 200);
    read_register(8'h08, "STATUS after all resets");
    read_register(8'h00, "ID after all resets");

    // Each reset alone, the other domains running
    core_reset();
    expect_known("after rst_n alone", 200);
    read_register(8'h14, "CTU_COUNT after rst_n alone");
    fabric_reset();
    expect_known("after fab_rst_n alone", 200);
    register_reset();
    expect_known("after reg_rst_n alone", 200);
    read_register(8'h0C, "CAUSE after reg_rst_n alone");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
