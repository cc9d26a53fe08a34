// ============================================================================
// spr_ctu_period.sv : CTU period at the sample stream output
// ============================================================================

`timescale 1ns/1ps

module spr_ctu_period (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic        smp_ready,
  input logic [15:0] smp_tag,
  input int          lanes
);

  localparam logic [10:0] FIRST_BEAT  = 11'd0;
  localparam logic [10:0] LAST_BEAT   = {2'd2, 6'd31, 3'd3};
  localparam int          LANE_CYCLES = 6400;

  bit     enabled = 1'b0;
  int     bound = 0;
  longint cycle = 0;
  longint first_seen = -1;
  longint last_seen = -1;
  int     first_period = 0;
  int     ctus = 0;
  int     pairs = 0;
  int     worst_first = 0;
  int     worst_last = 0;
  int     misses = 0;

  initial begin
    enabled = $test$plusargs("ctu_period");
    void'($value$plusargs("ctu_period_bound=%d", bound));
  end

  always @(posedge clk) cycle++;

  // Throughput bound, cycles a CTU
  function automatic int period_bound();
    if (bound == 0 && (lanes == 2 || lanes == 4 || lanes == 8)) bound = LANE_CYCLES / lanes;
    return bound;
  endfunction

  function automatic void check(string edge_name, int period);
    if (period_bound() == 0) begin
      $display("BENCH FAIL [ctu_period] cycle=%0d no CTU period bound at %0d lanes", cycle, lanes);
      misses++;
    end else if (period > bound) begin
      $display("BENCH FAIL [ctu_period] cycle=%0d CTU %0d: %0d cycles between the %s beats of back-to-back CTUs at %0d lanes exceed %0d",
               cycle, ctus, period, edge_name, lanes, bound);
      misses++;
    end
  endfunction

  // Beats are sampled at the falling edge, where the outputs and the bench's
  // ready have settled, because Verilator may commit a flop before a process
  // woken by the same rising edge runs. Every core reset starts a new case.
  always @(negedge clk) begin
    if (enabled && !rst_n) begin
      first_seen = -1;
      last_seen = -1;
      ctus = 0;
    end else if (enabled && smp_valid && smp_ready) begin
      if (smp_tag[10:0] == FIRST_BEAT) begin
        first_period = 0;
        if (first_seen >= 0) begin
          first_period = int'(cycle - first_seen);
          check("first", first_period);
          if (first_period > worst_first) worst_first = first_period;
        end
        first_seen = cycle;
      end

      if (smp_tag[10:0] == LAST_BEAT) begin
        if (last_seen >= 0) begin
          int last_period;
          last_period = int'(cycle - last_seen);
          check("last", last_period);
          if (last_period > worst_last) worst_last = last_period;
          pairs++;
          $display("ctu period: CTU %0d (tag %0d), %0d cycles after the first beat of the CTU before, %0d after its last beat",
                   ctus, smp_tag[15:11], first_period, last_period);
        end
        last_seen = cycle;
        ctus++;
      end
    end
  end

  // Summary after the bench's verdict
  final begin
    if (enabled && pairs == 0) begin
      $display("BENCH FAIL [ctu_period] no two CTUs left back to back, so no period was measured");
    end else if (enabled) begin
      $display("ctu period at %0d lanes: %0d pairs of CTUs, at most %0d cycles between first beats and %0d between last beats, bound %0d, %0d misses",
               lanes, pairs, worst_first, worst_last, period_bound(), misses);
      $display("FIGURE ctu_period %0d", (worst_first > worst_last) ? worst_first : worst_last);
      if (misses > 0) $display("BENCH FAIL [ctu_period] %0d periods exceed the bound", misses);
    end
  end

endmodule

bind spr_tb spr_ctu_period u_ctu_period (
  .clk       (clk),
  .rst_n     (rst_n),
  .smp_valid (smp_valid),
  .smp_ready (smp_ready),
  .smp_tag   (smp_tag),
  .lanes     (lanes)
);
