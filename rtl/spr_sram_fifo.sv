// ============================================================================
// spr_sram_fifo.sv : 256-entry FIFO on two 128x64 macros
// ============================================================================

module spr_sram_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [63:0] push_data,
  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [63:0] pop_data,
  output logic        empty
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Macro pointers with wrap bit, bit 0 selects the macro
  logic [8:0]  read_ptr;
  logic [8:0]  tail_ptr;

  logic        head0_valid;
  logic        head1_valid;
  logic [63:0] head0_data;
  logic [63:0] head1_data;

  logic        read_pending;
  logic        read_odd;

  logic        hold_valid;
  logic [6:0]  hold_addr;
  logic [63:0] hold_data;

  logic        even_read;
  logic        even_hold;
  logic        even_push;
  logic        even_ce;
  logic [6:0]  even_addr;
  logic [63:0] even_wdata;
  logic [63:0] even_rdata;

  logic        odd_read;
  logic        odd_hold;
  logic        odd_push;
  logic        odd_ce;
  logic [6:0]  odd_addr;
  logic [63:0] odd_wdata;
  logic [63:0] odd_rdata;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic        pop;
  logic        push;
  logic        full;
  logic        macros_empty;
  logic        head_busy;
  logic        room;
  logic        read_en;
  logic        bypass;
  logic        conflict;
  logic        hold_load;
  logic        direct_write;
  logic        shift;
  logic        keep_two;
  logic        keep_one;
  logic        keep_none;
  logic        arrival;
  logic        head0_en;
  logic        head1_en;
  logic [63:0] read_data;
  logic [63:0] incoming;

  assign pop          = head0_valid & pop_ready;

  // The hold entry is counted in tail_ptr, so full means 256 entries behind
  // the head and the head itself is full.
  assign full         = (tail_ptr[7:0] == read_ptr[7:0]) & (tail_ptr[8] != read_ptr[8]);
  assign macros_empty = (tail_ptr == read_ptr);
  assign push_ready   = !full | pop_ready;
  assign push         = push_valid & push_ready;

  // Room for one more entry in the head, counting the read in flight
  assign head_busy    = head1_valid | (head0_valid & read_pending);
  assign room         = !head_busy | pop_ready;

  assign read_en      = room & !macros_empty;
  assign bypass       = push_valid & room & macros_empty;

  // A push into the macro being read waits one cycle in the hold register.
  // The read pointer has then moved to the other macro, so the hold write
  // can never collide with the next read.
  assign conflict     = read_en & (read_ptr[0] == tail_ptr[0]);
  assign hold_load    = push & !bypass & conflict;
  assign direct_write = push & !bypass & !conflict;

  // --------------------------------------------------------------------------
  // Head update
  // --------------------------------------------------------------------------

  assign read_data = read_odd ? odd_rdata : even_rdata;
  assign incoming  = read_pending ? read_data : push_data;

  assign shift     = pop & head1_valid;
  assign keep_two  = head1_valid & !pop;
  assign keep_one  = pop ? head1_valid : (head0_valid & !head1_valid);
  assign keep_none = pop ? !head1_valid : !head0_valid;
  assign arrival   = read_pending | bypass;

  assign head0_en  = (!head0_valid | pop_ready) & (head1_valid | read_pending | push_valid);
  assign head1_en  = (!head1_valid | pop_ready) & (read_pending | push_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head0_valid  <= 1'b0;
      head1_valid  <= 1'b0;
      read_pending <= 1'b0;
      hold_valid   <= 1'b0;
      read_ptr     <= '0;
      tail_ptr     <= '0;
    end else begin
      head0_valid  <= (pop ? head1_valid : head0_valid) | arrival;
      head1_valid  <= keep_two | (keep_one & arrival) | (read_pending & bypass);
      read_pending <= read_en;
      hold_valid   <= hold_load;
      read_ptr     <= read_ptr + 9'(read_en);
      tail_ptr     <= tail_ptr + 9'(hold_load | direct_write);
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= read_ptr[0];
  end

  // --------------------------------------------------------------------------
  // Gated data registers
  // --------------------------------------------------------------------------

  logic head0_clk;
  logic head1_clk;
  logic hold_clk;

  // No scan enable reaches this unit, so the test enables are tied low.
  spr_clock_gate u_head0_gate (
    .clk         (clk),
    .enable      (head0_en),
    .test_enable (scan_en),
    .gated_clk   (head0_clk)
  );

  spr_clock_gate u_head1_gate (
    .clk         (clk),
    .enable      (head1_en),
    .test_enable (scan_en),
    .gated_clk   (head1_clk)
  );

  spr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge head0_clk) begin
    head0_data <= shift ? head1_data : incoming;
  end

  always_ff @(posedge head1_clk) begin
    head1_data <= keep_none ? push_data : incoming;
  end

  always_ff @(posedge hold_clk) begin
    hold_addr <= tail_ptr[7:1];
    hold_data <= push_data;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Hold entry sits at tail_ptr - 1, in the macro opposite to tail_ptr[0]
  assign even_read  = read_en & !read_ptr[0];
  assign even_hold  = hold_valid & tail_ptr[0];
  assign even_push  = direct_write & !tail_ptr[0];
  assign even_ce    = even_read | even_hold | even_push;
  assign even_addr  = even_read ? read_ptr[7:1] : (even_hold ? hold_addr : tail_ptr[7:1]);
  assign even_wdata = even_hold ? hold_data : push_data;

  assign odd_read   = read_en & read_ptr[0];
  assign odd_hold   = hold_valid & !tail_ptr[0];
  assign odd_push   = direct_write & tail_ptr[0];
  assign odd_ce     = odd_read | odd_hold | odd_push;
  assign odd_addr   = odd_read ? read_ptr[7:1] : (odd_hold ? hold_addr : tail_ptr[7:1]);
  assign odd_wdata  = odd_hold ? hold_data : push_data;

  spr_sram_128x64 u_ram_even (
    .clk   (clk),
    .ce    (even_ce),
    .we    (!even_read),
    .addr  (even_addr),
    .wdata (even_wdata),
    .rdata (even_rdata)
  );

  spr_sram_128x64 u_ram_odd (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (!odd_read),
    .addr  (odd_addr),
    .wdata (odd_wdata),
    .rdata (odd_rdata)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign pop_valid = head0_valid;
  assign pop_data  = head0_data;
  assign empty     = !head0_valid;

endmodule
