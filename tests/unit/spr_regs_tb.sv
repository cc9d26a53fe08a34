// ============================================================================
// spr_regs_tb.sv : unit testbench for the register file
// ============================================================================

`timescale 1ps / 1ps

module spr_regs_tb;

  parameter int LANES = 4;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h04;
  localparam logic [7:0] ADDR_STATUS      = 8'h08;
  localparam logic [7:0] ADDR_CAUSE       = 8'h0C;
  localparam logic [7:0] ADDR_ERROR_COUNT = 8'h10;
  localparam logic [7:0] ADDR_CTU_COUNT   = 8'h14;
  localparam logic [7:0] ADDR_CTU_CYCLES  = 8'h18;

  localparam logic [7:0] UNMAPPED [6] = '{8'h01, 8'h05, 8'h1C, 8'h20, 8'h80, 8'hFC};

  // Shadows lag the core by two transfers at most
  localparam int SETTLE_PS = 500_000;

  logic        clk     = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;
  logic        fab_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  cause_set;
  logic [3:0]  error_add;
  logic        ctu_closed;
  logic [15:0] ctu_cycles;
  logic        core_idle;
  logic        enable;

  always #556  clk     = !clk;
  always #5000 reg_clk = !reg_clk;

  spr_regs #(
    .LANES (LANES)
  ) dut (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst_n       (rst_n),
    .fab_rst_n   (fab_rst_n),
    .scan_en     (1'b0),
    .cause_set   (cause_set),
    .error_add   (error_add),
    .ctu_closed  (ctu_closed),
    .ctu_cycles  (ctu_cycles),
    .core_idle   (core_idle),
    .enable      (enable)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) fail($sformatf("%s read %h, expected %h", what, got, want));
  endtask

  // --------------------------------------------------------------------------
  // Core-side stimulus and reference counts
  // --------------------------------------------------------------------------

  logic        events_on   = 1'b0;
  logic [7:0]  cause_mask  = 8'h00;
  int          error_total = 0;
  int          ctu_total   = 0;
  logic [7:0]  causes_raised = 8'h00;
  logic [7:0]  forced_causes = 8'h00;

  always @(negedge clk) begin
    if (events_on && rst_n) begin
      error_add   = ($urandom_range(99) < 20) ? 4'($urandom_range(1, 14)) : 4'd0;
      ctu_closed  = ($urandom_range(99) < 10);
      cause_set   = ($urandom_range(99) < 15) ? (8'($urandom) & cause_mask) : 8'h00;
    end else begin
      error_add   = 4'd0;
      ctu_closed  = 1'b0;
      cause_set   = 8'h00;
    end
    cause_set |= forced_causes;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      error_total = 0;
      ctu_total   = 0;
    end else begin
      error_total += int'(error_add);
      ctu_total   += int'(ctu_closed);
      causes_raised |= cause_set;
    end
  end

  // reg_ack must stay low while reg_rst_n is applied
  always @(posedge reg_clk) begin
    #1;
    if (!reg_rst_n && reg_ack) fail("reg_ack high during reg_rst_n");
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  // With aligned set, the request is raised in the current reg_clk low phase
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] read_data, input logic aligned = 1'b0);
    int cycles;
    if (!aligned) @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = data;
    cycles    = 0;
    do begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end while (!reg_ack && cycles < 4);
    if (!reg_ack || cycles > 2) fail($sformatf("no reg_ack within two cycles at %h", addr));
    read_data = reg_rdata;
    if (!write && $isunknown(read_data)) fail($sformatf("unknown read data at %h", addr));
    @(negedge reg_clk);
    reg_req = 1'b0;
    cycles  = 0;
    do begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end while (reg_ack && cycles < 4);
    if (reg_ack) fail("reg_ack stuck high");
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] value);
    access(1'b0, addr, 32'h0, value);
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    access(1'b1, addr, value, unused);
  endtask

  task automatic check_reg(input string name, input logic [7:0] addr, input logic [31:0] want);
    logic [31:0] value;
    read_reg(addr, value);
    expect_equal(name, value, want);
  endtask

  task automatic settle();
    #(SETTLE_PS);
  endtask

  task automatic run_events(input logic [7:0] mask, input int cycles);
    cause_mask = mask;
    core_idle  = 1'b0;
    events_on  = 1'b1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    events_on  = 1'b0;
    core_idle  = 1'b1;
  endtask

  // One-cycle cause pulse outside the random traffic
  task automatic raise_cause(input logic [7:0] bits);
    @(posedge clk);
    forced_causes = bits;
    @(posedge clk);
    forced_causes = 8'h00;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n      = 1'b0;
    ctu_cycles = 16'd0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic check_counts(input string label);
    check_reg({label, " ERROR_COUNT"}, ADDR_ERROR_COUNT, 32'(error_total));
    check_reg({label, " CTU_COUNT"}, ADDR_CTU_COUNT, 32'(ctu_total));
    check_reg({label, " CTU_CYCLES"}, ADDR_CTU_CYCLES, {16'h0, ctu_cycles});
    check_reg({label, " STATUS"}, ADDR_STATUS, 32'h1);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] value;
  logic [7:0]  before_reset;
  int          reset_seen;

  initial begin
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    fab_rst_n   = 1'b0;
    reg_req     = 1'b0;
    reg_we      = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    error_add   = 4'd0;
    ctu_closed  = 1'b0;
    cause_set   = '0;
    ctu_cycles  = 16'd0;
    core_idle   = 1'b1;
    repeat (50) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    fab_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    if (reg_ack) fail("reg_ack high during reg_rst_n");
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    settle();

    // Reset values and unmapped addresses
    check_reg("ID", ADDR_ID, {16'h5350, 8'h01, 8'(LANES)});
    check_reg("CTRL", ADDR_CTRL, 32'h1);
    check_reg("STATUS", ADDR_STATUS, 32'h1);
    check_reg("CAUSE", ADDR_CAUSE, 32'h0);
    check_reg("ERROR_COUNT", ADDR_ERROR_COUNT, 32'h0);
    check_reg("CTU_COUNT", ADDR_CTU_COUNT, 32'h0);
    check_reg("CTU_CYCLES", ADDR_CTU_CYCLES, 32'h0);
    foreach (UNMAPPED[index]) begin
      write_reg(UNMAPPED[index], 32'hFFFF_FFFF);
      check_reg($sformatf("unmapped %h", UNMAPPED[index]), UNMAPPED[index], 32'h0);
    end
    if (enable !== 1'b1) fail("enable not set after reset");

    // CTRL and the enable crossing
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
    check_reg("CTRL cleared", ADDR_CTRL, 32'h0);
    repeat (3) @(posedge clk);
    if (enable !== 1'b0) fail("enable did not clear");
    write_reg(ADDR_CTRL, 32'h1);
    check_reg("CTRL set", ADDR_CTRL, 32'h1);
    repeat (3) @(posedge clk);
    if (enable !== 1'b1) fail("enable did not set");

    // Read-only registers ignore writes
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_ERROR_COUNT, 32'h1234);
    write_reg(ADDR_CTU_COUNT, 32'h1234);
    write_reg(ADDR_CTU_CYCLES, 32'h1234);
    check_reg("ID after write", ADDR_ID, {16'h5350, 8'h01, 8'(LANES)});
    check_reg("STATUS after write", ADDR_STATUS, 32'h1);
    check_reg("ERROR_COUNT after write", ADDR_ERROR_COUNT, 32'h0);

    // Shadows follow the core
    ctu_cycles = 16'd1234;
    run_events(8'hFF, 600);
    settle();
    check_counts("after traffic");
    check_reg("CAUSE after traffic", ADDR_CAUSE, {24'h0, causes_raised});

    // Idle bit seen as zero while the core is busy
    core_idle = 1'b0;
    settle();
    check_reg("STATUS busy", ADDR_STATUS, 32'h0);
    core_idle = 1'b1;
    settle();

    // W1C, then no cause comes back on later transfers
    write_reg(ADDR_CAUSE, 32'h0000_0005);
    check_reg("CAUSE partial clear", ADDR_CAUSE, {24'h0, causes_raised & 8'hFA});
    write_reg(ADDR_CAUSE, 32'hFFFF_FFFF);
    settle();
    check_reg("CAUSE cleared", ADDR_CAUSE, 32'h0);

    // Set and clear of the same bit in one cycle: the set wins
    causes_raised = 8'h00;
    raise_cause(8'h08);
    @(negedge reg_clk);
    while (!(dut.capture && dut.held_causes[3])) @(negedge reg_clk);
    access(1'b1, ADDR_CAUSE, 32'h0000_0008, value, 1'b1);
    check_reg("CAUSE set wins", ADDR_CAUSE, 32'h0000_0008);
    write_reg(ADDR_CAUSE, 32'h0000_0008);
    check_reg("CAUSE clear after set", ADDR_CAUSE, 32'h0);

    // Clear of one bit while another is set in the same cycle
    raise_cause(8'h01);
    settle();
    check_reg("CAUSE bit 0 set", ADDR_CAUSE, 32'h0000_0001);
    raise_cause(8'h20);
    @(negedge reg_clk);
    while (!(dut.capture && dut.held_causes[5])) @(negedge reg_clk);
    access(1'b1, ADDR_CAUSE, 32'h0000_0001, value, 1'b1);
    check_reg("CAUSE clear with set", ADDR_CAUSE, 32'h0000_0020);
    settle();
    check_reg("CAUSE sent once", ADDR_CAUSE, 32'h0000_0020);
    write_reg(ADDR_CAUSE, 32'hFF);

    // A cause raised in the cycle that starts a transfer goes to the next one
    @(posedge clk);
    #1;
    while (!dut.transfer_start) begin
      @(posedge clk);
      #1;
    end
    forced_causes = 8'h40;
    @(posedge clk);
    forced_causes = 8'h00;
    settle();
    check_reg("CAUSE raised at transfer start", ADDR_CAUSE, 32'h0000_0040);
    write_reg(ADDR_CAUSE, 32'hFF);

    // Fabric reset status
    @(negedge clk);
    fab_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    check_reg("STATUS fabric reset", ADDR_STATUS, 32'h5);
    fab_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    check_reg("STATUS fabric out of reset", ADDR_STATUS, 32'h1);

    // Shadows read reset values as soon as the core is seen in reset
    ctu_cycles = 16'd777;
    run_events(8'h00, 400);
    settle();
    check_counts("before core reset");

    // Read in the first cycle that shows the core in reset
    fork
      core_reset(60);
      begin
        @(negedge reg_clk);
        while (!dut.core_in_reset) @(negedge reg_clk);
        access(1'b0, ADDR_ERROR_COUNT, 32'h0, value, 1'b1);
        expect_equal("ERROR_COUNT in first cycle of core reset", value, 32'h0);
      end
    join
    ctu_cycles = 16'd555;
    run_events(8'h00, 400);
    settle();
    check_counts("before second core reset");

    // Poll through a whole core reset
    fork
      core_reset(60);
      begin
        reset_seen = 0;
        repeat (12) begin
          read_reg(ADDR_STATUS, value);
          if (value[1]) reset_seen++;
          if (reset_seen != 0) begin
            read_reg(ADDR_ERROR_COUNT, value);
            expect_equal("ERROR_COUNT in core reset", value, 32'h0);
            read_reg(ADDR_CTU_COUNT, value);
            expect_equal("CTU_COUNT in core reset", value, 32'h0);
            read_reg(ADDR_CTU_CYCLES, value);
            expect_equal("CTU_CYCLES in core reset", value, 32'h0);
          end
        end
      end
    join
    if (reset_seen == 0) fail("core reset never seen in STATUS");
    settle();
    check_counts("after core reset");

    // Core reset in every cycle of a transfer
    for (int offset = 0; offset < 90; offset++) begin
      ctu_cycles = 16'(offset * 97);
      write_reg(ADDR_CAUSE, 32'hFF);
      causes_raised = 8'h00;
      run_events(8'h0F, 100);
      before_reset = causes_raised;
      @(negedge clk);
      while (!dut.transfer_start) @(negedge clk);
      repeat (offset) @(negedge clk);
      core_reset(40);
      causes_raised = 8'h00;
      ctu_cycles = 16'(offset * 31 + 5);
      run_events(8'hF0, 120);
      settle();
      check_counts($sformatf("reset at offset %0d", offset));
      read_reg(ADDR_CAUSE, value);
      checks++;
      if ((value[7:0] & causes_raised) != causes_raised || (value[7:0] & ~(causes_raised | before_reset)) != 0)
        fail($sformatf("offset %0d: CAUSE %h, raised %h before reset %h", offset, value, causes_raised, before_reset));
    end

    // Register-side reset while the core keeps running
    write_reg(ADDR_CTRL, 32'h0);
    fork
      run_events(8'hFF, 300);
      begin
        repeat (5) @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    check_reg("CTRL after reg reset", ADDR_CTRL, 32'h1);
    settle();
    check_counts("after reg reset");

    $display("spr_regs_tb LANES=%0d: %0d checks, %0d errors", LANES, checks, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
