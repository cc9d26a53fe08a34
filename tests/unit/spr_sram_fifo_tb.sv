// ============================================================================
// spr_sram_fifo_tb.sv : unit testbench for the macro FIFO
// ============================================================================

`timescale 1ns / 1ps

module spr_sram_fifo_tb;

  // Two macros of 128 entries and the two-entry head
  localparam int CAPACITY = 258;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        push_valid;
  logic        push_ready;
  logic [63:0] push_data;
  logic        pop_valid;
  logic        pop_ready;
  logic [63:0] pop_data;
  logic        empty;

  always #5 clk = !clk;

  spr_sram_fifo dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en      (1'b0),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .push_data  (push_data),
    .pop_valid  (pop_valid),
    .pop_ready  (pop_ready),
    .pop_data   (pop_data),
    .empty      (empty)
  );

  // --------------------------------------------------------------------------
  // Reference queue and checks
  // --------------------------------------------------------------------------

  logic [63:0] expected [$];
  int          errors;
  int          sequence_number;
  int          full_cycles;
  int          empty_cycles;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // Every stored entry is visible at the output, so pop_valid tracks the
  // reference exactly and a bubble shows up as a mismatch.
  always @(posedge clk) begin
    if (rst_n) begin
      if (pop_valid != (expected.size() != 0))
        fail($sformatf("pop_valid %0b with %0d entries stored", pop_valid, expected.size()));
      if (empty != (expected.size() == 0))
        fail($sformatf("empty %0b with %0d entries stored", empty, expected.size()));
      if (!push_ready && expected.size() != CAPACITY)
        fail($sformatf("push_ready low with %0d entries stored", expected.size()));
      if (expected.size() == CAPACITY) full_cycles++;
      if (expected.size() == 0) empty_cycles++;

      if (pop_valid && pop_ready) begin
        if (expected.size() == 0) begin
          fail("pop from an empty reference");
        end else begin
          logic [63:0] want;
          want = expected.pop_front();
          if (pop_data !== want)
            fail($sformatf("pop_data %h, expected %h", pop_data, want));
        end
      end

      if (push_valid && push_ready) expected.push_back(push_data);
    end
  end

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------

  task automatic drive(input logic push, input logic pop);
    @(negedge clk);
    push_valid = push;
    pop_ready  = pop;
    push_data  = {32'(sequence_number), $urandom()};
    sequence_number++;
  endtask

  // Resume after the monitor has updated the reference
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic fill(input int count);
    while (expected.size() < count) begin
      drive(1'b1, 1'b0);
      tick();
    end
    drive(1'b0, 1'b0);
    tick();
  endtask

  task automatic drain();
    while (expected.size() != 0) begin
      drive(1'b0, 1'b1);
      tick();
    end
    drive(1'b0, 1'b0);
    tick();
  endtask

  // Simultaneous push and pop; both must be taken in every cycle
  task automatic stream(input int cycles, input string label);
    int start_size;
    start_size = expected.size();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      drive(1'b1, 1'b1);
      #4;
      if (!push_ready) fail($sformatf("%s: push refused in cycle %0d", label, cycle));
      if (start_size != 0 && !pop_valid) fail($sformatf("%s: no pop in cycle %0d", label, cycle));
      tick();
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    errors          = 0;
    sequence_number = 0;
    full_cycles     = 0;
    empty_cycles    = 0;
    push_valid      = 1'b0;
    pop_ready       = 1'b0;
    push_data       = '0;
    rst_n           = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Stream straight through the empty bypass
    stream(50, "bypass");

    // Handover out of the bypass, occupancy raised by one each time
    for (int step = 0; step < 6; step++) begin
      drive(1'b1, 1'b0);
      tick();
      stream(12, $sformatf("handover at %0d", expected.size()));
    end
    drain();

    // Every occupancy from one to full
    for (int occupancy = 1; occupancy <= CAPACITY; occupancy++) begin
      fill(occupancy);
      stream(5, $sformatf("occupancy %0d", occupancy));
      if (expected.size() != occupancy)
        fail($sformatf("occupancy %0d drifted to %0d", occupancy, expected.size()));
      drain();
    end

    // Long runs at two and at full, across the pointer wrap
    fill(2);
    stream(600, "occupancy 2");
    drain();
    fill(CAPACITY);
    stream(600, "full");
    drain();

    // Random traffic with phases that reach both full and empty
    for (int phase = 0; phase < 64; phase++) begin
      int push_percent;
      int pop_percent;
      push_percent = (phase % 4 == 0) ? 100 : 10 + 30 * (phase % 4);
      pop_percent  = (phase % 8 < 4) ? 10 + 25 * (phase % 5) : 100 - 30 * (phase % 3);
      for (int cycle = 0; cycle < 1500; cycle++) begin
        drive(1'($urandom_range(99) < push_percent), 1'($urandom_range(99) < pop_percent));
        tick();
      end
    end
    drain();

    if (full_cycles == 0) fail("full never reached");
    if (empty_cycles == 0) fail("empty never reached");
    $display("spr_sram_fifo_tb: %0d entries pushed, %0d cycles full, %0d errors",
             sequence_number, full_cycles, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
