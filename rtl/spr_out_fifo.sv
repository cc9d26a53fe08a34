// ============================================================================
// spr_out_fifo.sv : sample beat FIFO with CTU tag queue
// ============================================================================

module spr_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        tag_valid,
  input  logic [4:0]  tag_ctu,
  output logic        tag_ready,
  output logic        smp_valid,
  input  logic        smp_ready,
  output logic [63:0] smp_data,
  output logic [15:0] smp_tag,
  output logic        empty
);

  localparam logic [8:0] CAPACITY = 9'd258;

  logic beat_push;
  logic beat_pop;

  assign beat_push = in_valid & in_ready;
  assign beat_pop  = smp_valid & smp_ready;

  // --------------------------------------------------------------------------
  // Beat FIFO
  // --------------------------------------------------------------------------

  logic [8:0] count;
  logic [8:0] count_pushed;

  assign count_pushed = count + 9'(beat_push);

  // in_ready is registered so that smp_ready never reaches the drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      count    <= '0;
    end else begin
      in_ready <= beat_pop | (count_pushed != CAPACITY);
      count    <= count_pushed - 9'(beat_pop);
    end
  end

  spr_sram_fifo u_fifo (
    .clk        (clk),
    .scan_en     (scan_en),
    .rst_n      (rst_n),
    .push_valid (beat_push),
    .push_ready (),
    .push_data  (in_data),
    .pop_valid  (smp_valid),
    .pop_ready  (smp_ready),
    .pop_data   (smp_data),
    .empty      (empty)
  );

  // --------------------------------------------------------------------------
  // Beat position
  // --------------------------------------------------------------------------

  logic [1:0] component;
  logic [5:0] row;
  logic [2:0] beat;

  logic       luma;
  logic [8:0] order;
  logic [8:0] order_next;
  logic       luma_done;
  logic       ctu_done;
  logic [1:0] component_next;
  logic [5:0] row_next;
  logic [2:0] beat_next;

  // Luma order is {row pair, beat, row parity}, chroma order is
  // {row pair, component, beat, row parity}
  always_comb begin
    luma       = (component == 2'd0);
    order      = luma ? {row[5:1], beat, row[0]} : {1'b0, row[4:1], component[1], beat[1:0], row[0]};
    order_next = order + 9'd1;
    luma_done  = luma & (order == 9'd511);
    ctu_done   = !luma & (order[7:0] == 8'd255);

    if (luma_done) begin
      component_next = 2'd1;
      row_next       = '0;
      beat_next      = '0;
    end else if (ctu_done) begin
      component_next = 2'd0;
      row_next       = '0;
      beat_next      = '0;
    end else if (luma) begin
      component_next = 2'd0;
      row_next       = {order_next[8:4], order_next[0]};
      beat_next      = order_next[3:1];
    end else begin
      component_next = order_next[3] ? 2'd2 : 2'd1;
      row_next       = {1'b0, order_next[7:4], order_next[0]};
      beat_next      = {1'b0, order_next[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      component <= 2'd0;
      row       <= '0;
      beat      <= '0;
    end else if (beat_pop) begin
      component <= component_next;
      row       <= row_next;
      beat      <= beat_next;
    end
  end

  // --------------------------------------------------------------------------
  // CTU tag queue
  // --------------------------------------------------------------------------

  logic [4:0] tag_entry  [4];
  logic [3:0] tag_filled;
  logic [3:0] tag_filled_next;
  logic [3:0] tag_write;
  logic       tag_push;
  logic       tag_pop;

  assign tag_push = tag_valid & tag_ready;
  assign tag_pop  = beat_pop & ctu_done;

  always_comb begin
    case ({tag_push, tag_pop})
      2'b10:   tag_filled_next = {tag_filled[2:0], 1'b1};
      2'b01:   tag_filled_next = {1'b0, tag_filled[3:1]};
      default: tag_filled_next = tag_filled;
    endcase

    for (int slot = 0; slot < 4; slot++) begin
      if (tag_pop)
        tag_write[slot] = tag_push & tag_filled[slot] & ((slot == 3) || !tag_filled[(slot + 1) % 4]);
      else
        tag_write[slot] = tag_push & !tag_filled[slot] & ((slot == 0) || tag_filled[(slot + 3) % 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_filled <= '0;
      tag_ready  <= 1'b0;
    end else begin
      tag_filled <= tag_filled_next;
      tag_ready  <= !tag_filled_next[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (tag_write[slot])
        tag_entry[slot] <= tag_ctu;
      else if (tag_pop && slot < 3)
        tag_entry[slot] <= tag_entry[(slot + 1) % 4];
    end
  end

  assign smp_tag = {tag_entry[0], component, row, beat};

endmodule
