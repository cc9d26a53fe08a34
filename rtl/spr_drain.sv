// ============================================================================
// spr_drain.sv : reads a closed CTU and packs its sample beats
// ============================================================================

module spr_drain (
  input  logic        clk,
  input  logic        rst_n,

  // closed CTU
  input  logic        close_valid,
  input  logic        close_slot,
  input  logic [63:0] close_map,
  input  logic [4:0]  close_tag,
  output logic        ready,

  // sample buffer reads
  output logic        luma_valid,
  output logic        slot,
  output logic        bank_high,
  output logic [7:0]  luma_address,
  output logic        chroma_valid,
  output logic [7:0]  chroma_address,
  input  logic        chroma_grant,
  input  logic [31:0] upper_data,
  input  logic [31:0] lower_data,

  // output FIFO
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic        tag_valid,
  output logic [4:0]  tag_ctu,
  input  logic        tag_ready,

  output logic        busy
);

  localparam logic [31:0] DEFINED_WORD = 32'h8080_8080;

  // Read position: luma row pairs, then chroma row pairs with Cb then Cr.
  // Each read cycle takes one word of two rows; two cycles form two beats.
  logic        active;
  logic [63:0] map;
  logic        map_slot;
  logic        chroma_phase;
  logic [4:0]  pair;
  logic        component;
  logic [2:0]  beat;
  logic        half;
  logic        last_read;

  assign last_read = chroma_phase && pair == 5'd15 && component && beat == 3'd3 && half;

  // Output beat buffer and its credit
  localparam int BUFFER_DEPTH = 6;

  logic [63:0] buffer_entry [BUFFER_DEPTH];
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [2:0]  buffer_count;
  logic [1:0]  pairs_in_flight;
  logic        room;

  assign room = 4'(buffer_count) + {pairs_in_flight, 1'b0} + 4'd2 <= 4'(BUFFER_DEPTH);

  // Issue
  logic read_request;
  logic read_done;

  assign read_request = active && (half || room);
  assign luma_valid = read_request && !chroma_phase;
  assign chroma_valid = read_request && chroma_phase;
  assign read_done = luma_valid || (chroma_valid && chroma_grant);
  assign slot = map_slot;
  assign bank_high = pair[0];
  assign luma_address = {pair[4:1], beat, half};
  assign chroma_address = {map_slot, pair[3:1], component, beat[1:0], half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      chroma_phase <= 1'b0;
      pair <= 5'd0;
      component <= 1'b0;
      beat <= 3'd0;
      half <= 1'b0;
    end else if (close_valid) begin
      active <= 1'b1;
      chroma_phase <= 1'b0;
      pair <= 5'd0;
      component <= 1'b0;
      beat <= 3'd0;
      half <= 1'b0;
    end else if (read_done) begin
      half <= !half;
      if (half) begin
        if (last_read) begin
          active <= 1'b0;
        end else if (!chroma_phase) begin
          beat <= beat + 3'd1;
          if (beat == 3'd7) begin
            pair <= pair + 5'd1;
            if (pair == 5'd31) begin
              chroma_phase <= 1'b1;
              pair <= 5'd0;
            end
          end
        end else begin
          beat <= {1'b0, beat[1:0] + 2'd1};
          if (beat[1:0] == 2'd3) begin
            component <= !component;
            if (component) begin
              pair <= pair + 5'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      map <= close_map;
      map_slot <= close_slot;
    end
  end

  // Read return, two cycles after the request
  logic       return_valid [2];
  logic       return_half [2];
  logic       return_upper_claimed [2];
  logic       return_lower_claimed [2];
  logic       upper_claimed;
  logic       lower_claimed;
  logic [5:0] upper_block;
  logic [5:0] lower_block;

  // Blocks of the two words: a luma word lies in block (row / 8, x / 8), a
  // chroma word in block (row / 4, x / 8) of its component.
  always_comb begin
    if (chroma_phase) begin
      upper_block = {pair[3:1], beat[1:0], half};
      lower_block = upper_block;
    end else begin
      upper_block = {pair[4:2], beat};
      lower_block = upper_block;
    end
  end

  assign upper_claimed = map[upper_block];
  assign lower_claimed = map[lower_block];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid[0] <= 1'b0;
      return_valid[1] <= 1'b0;
    end else begin
      return_valid[0] <= read_done;
      return_valid[1] <= return_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    return_half[0] <= half;
    return_half[1] <= return_half[0];
    return_upper_claimed[0] <= upper_claimed;
    return_upper_claimed[1] <= return_upper_claimed[0];
    return_lower_claimed[0] <= lower_claimed;
    return_lower_claimed[1] <= return_lower_claimed[0];
  end

  logic [31:0] upper_word;
  logic [31:0] lower_word;
  logic [31:0] upper_low;
  logic [31:0] lower_low;

  assign upper_word = return_upper_claimed[1] ? upper_data : DEFINED_WORD;
  assign lower_word = return_lower_claimed[1] ? lower_data : DEFINED_WORD;

  always_ff @(posedge clk) begin
    if (return_valid[1] && !return_half[1]) begin
      upper_low <= upper_word;
      lower_low <= lower_word;
    end
  end

  // Both beats of a pair enter the buffer together
  logic pair_arrives;

  assign pair_arrives = return_valid[1] && return_half[1];

  always_ff @(posedge clk) begin
    if (pair_arrives) begin
      buffer_entry[buffer_write] <= {upper_word, upper_low};
      buffer_entry[buffer_write == 3'(BUFFER_DEPTH - 1) ? 3'd0 : buffer_write + 3'd1] <= {lower_word, lower_low};
    end
  end

  assign beat_valid = buffer_count != 3'd0;
  assign beat_data = buffer_entry[buffer_read];

  logic beat_pop;

  assign beat_pop = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 3'd0;
      buffer_read <= 3'd0;
      buffer_count <= 3'd0;
      pairs_in_flight <= 2'd0;
    end else begin
      if (pair_arrives) begin
        buffer_write <= buffer_write >= 3'(BUFFER_DEPTH - 2) ? buffer_write - 3'(BUFFER_DEPTH - 2) : buffer_write + 3'd2;
      end
      if (beat_pop) begin
        buffer_read <= buffer_read == 3'(BUFFER_DEPTH - 1) ? 3'd0 : buffer_read + 3'd1;
      end
      buffer_count <= buffer_count + (pair_arrives ? 3'd2 : 3'd0) - {2'd0, beat_pop};
      pairs_in_flight <= pairs_in_flight + {1'b0, read_done && !half} - {1'b0, pair_arrives};
    end
  end

  // CTU tag goes ahead of the CTU's beats
  assign tag_valid = close_valid;
  assign tag_ctu = close_tag;
  assign ready = !active && tag_ready;
  assign busy = active || buffer_count != 3'd0 || pairs_in_flight != 2'd0;

endmodule
