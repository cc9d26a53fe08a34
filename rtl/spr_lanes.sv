// ============================================================================
// spr_lanes.sv : lane source select and byte placement
// ============================================================================

module spr_lanes #(
  parameter  int LANES      = 4,
  localparam int COUNT_BITS = (LANES > 4) ? 4 : 3,
  localparam int LUMA_BYTES = (LANES > 4) ? 8 : 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // window command
  input  logic        window_valid,
  input  logic        window_slot,
  input  logic [2:0]  window_x0,
  input  logic [2:0]  window_width,
  input  logic [5:0]  window_row,
  input  logic        window_first_row,
  input  logic        window_top_row,
  input  logic [7:0]  window_above_ok,
  input  logic [5:0]  window_column,
  input  logic [COUNT_BITS-1:0] window_a_count,
  input  logic [COUNT_BITS-1:0] window_b_count,
  input  logic [1:0]  window_a_kind,
  input  logic [1:0]  window_b_kind,
  input  logic [23:0] window_a_value,
  input  logic [23:0] window_b_value,
  input  logic [23:0] window_pixel,
  input  logic        window_a_start,
  input  logic [2:0]  window_a_causes,
  input  logic [2:0]  window_b_causes,
  input  logic        window_early,

  // luma write
  output logic        luma_valid,
  output logic        luma_slot,
  output logic [5:0]  luma_row,
  output logic [15:0] luma_word,
  output logic [LUMA_BYTES-1:0]   luma_enable,
  output logic [LUMA_BYTES-1:0]   luma_above,
  output logic [LUMA_BYTES*8-1:0] luma_value,

  // chroma write, even rows only
  output logic        chroma_valid,
  output logic [7:0]  chroma_word,
  output logic [3:0]  chroma_enable,
  output logic [3:0]  chroma_above,
  output logic [31:0] chroma_cb_value,
  output logic [31:0] chroma_cr_value,

  // string causes
  output logic [7:0]  cause_set,
  output logic [2:0]  error_add
);

  localparam logic [1:0] STRING_EQUAL = 2'd0;
  localparam logic [1:0] STRING_COPY  = 2'd1;
  localparam logic [1:0] STRING_RUN   = 2'd2;
  localparam logic [1:0] STRING_FILL  = 2'd3;
  localparam logic [7:0] DEFINED_VALUE = 8'h80;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int BYTE_BITS = $clog2(LUMA_BYTES);

  // Plain truncation, because Yosys's Verilog reader read ~6'(LANES - 1) as 3
  localparam logic [5:0] LANE_MASK = LANES - 1;

  // Window geometry
  logic [6:0] cu_left_x;
  logic [6:0] cu_width;
  logic [5:0] column_aligned;
  logic [6:0] word_x;
  logic       odd_row;
  logic [2:0] block_column;
  logic       reference_missing;

  assign odd_row = window_row[0];
  assign cu_left_x = {1'b0, window_x0, 3'd0};
  assign cu_width = 7'(({4'd0, window_width} + 7'd1) << 3);
  assign column_aligned = window_column & ~LANE_MASK;
  assign word_x = odd_row ? cu_left_x + cu_width - 7'd1 - 7'(column_aligned) : cu_left_x + 7'(column_aligned);
  assign block_column = 3'((7'(column_aligned) >> 3));
  assign reference_missing = window_first_row && (window_top_row || !window_above_ok[block_column]);

  // Lane membership and sources
  logic [LANE_BITS-1:0] first_lane;
  logic [LUMA_BYTES-1:0] lane_a;
  logic [LUMA_BYTES-1:0] lane_b;
  logic [BYTE_BITS-1:0]  lane_byte [LANES];

  assign first_lane = window_column[LANE_BITS-1:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_a[lane] = lane >= first_lane && lane < first_lane + window_a_count;
      lane_b[lane] = lane >= first_lane + window_a_count && lane < first_lane + window_a_count + window_b_count;
      lane_byte[lane] = odd_row ? BYTE_BITS'(word_x[BYTE_BITS-1:0] - BYTE_BITS'(lane))
                                : BYTE_BITS'(word_x[BYTE_BITS-1:0] + BYTE_BITS'(lane));
    end
    for (int lane = LANES; lane < LUMA_BYTES; lane++) begin
      lane_a[lane] = 1'b0;
      lane_b[lane] = 1'b0;
    end
  end

  // Value of one component for one segment
  function automatic logic [7:0] segment_value(input logic [1:0] kind, input logic [23:0] value,
                                               input logic [23:0] pixel, input int shift);
    case (kind)
      STRING_EQUAL: segment_value = value[shift +: 8];
      STRING_RUN:   segment_value = pixel[shift +: 8];
      default:      segment_value = DEFINED_VALUE;
    endcase
  endfunction

  logic a_copy;
  logic b_copy;

  assign a_copy = window_a_kind == STRING_COPY && !reference_missing;
  assign b_copy = window_b_kind == STRING_COPY && !reference_missing;

  // Luma bytes
  logic [LUMA_BYTES-1:0]   next_luma_enable;
  logic [LUMA_BYTES-1:0]   next_luma_above;
  logic [LUMA_BYTES*8-1:0] next_luma_value;

  always_comb begin
    next_luma_enable = '0;
    next_luma_above = '0;
    next_luma_value = {LUMA_BYTES{DEFINED_VALUE}};
    for (int byte_index = 0; byte_index < LUMA_BYTES; byte_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_byte[lane] == BYTE_BITS'(byte_index) && lane_a[lane]) begin
          next_luma_enable[byte_index] = 1'b1;
          next_luma_above[byte_index] = a_copy;
          next_luma_value[byte_index * 8 +: 8] = segment_value(window_a_kind, window_a_value, window_pixel, 16);
        end
        if (lane_byte[lane] == BYTE_BITS'(byte_index) && lane_b[lane]) begin
          next_luma_enable[byte_index] = 1'b1;
          next_luma_above[byte_index] = b_copy;
          next_luma_value[byte_index * 8 +: 8] = segment_value(window_b_kind, window_b_value, window_pixel, 16);
        end
      end
    end
  end

  // Chroma bytes: lanes at even x of even rows carry the chroma pair
  logic [3:0]  next_chroma_enable;
  logic [3:0]  next_chroma_above;
  logic [31:0] next_cb_value;
  logic [31:0] next_cr_value;
  logic [1:0]  chroma_byte [LANES];

  always_comb begin
    next_chroma_enable = 4'd0;
    next_chroma_above = 4'd0;
    next_cb_value = {4{DEFINED_VALUE}};
    next_cr_value = {4{DEFINED_VALUE}};
    for (int lane = 0; lane < LANES; lane++) begin
      chroma_byte[lane] = 2'((word_x[2:0] + 3'(lane)) >> 1);
    end
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      for (int lane = 0; lane < LANES; lane += 2) begin
        if (!odd_row && chroma_byte[lane] == 2'(byte_index) && lane_a[lane]) begin
          next_chroma_enable[byte_index] = 1'b1;
          next_chroma_above[byte_index] = a_copy;
          next_cb_value[byte_index * 8 +: 8] = segment_value(window_a_kind, window_a_value, window_pixel, 8);
          next_cr_value[byte_index * 8 +: 8] = segment_value(window_a_kind, window_a_value, window_pixel, 0);
        end
        if (!odd_row && chroma_byte[lane] == 2'(byte_index) && lane_b[lane]) begin
          next_chroma_enable[byte_index] = 1'b1;
          next_chroma_above[byte_index] = b_copy;
          next_cb_value[byte_index * 8 +: 8] = segment_value(window_b_kind, window_b_value, window_pixel, 8);
          next_cr_value[byte_index * 8 +: 8] = segment_value(window_b_kind, window_b_value, window_pixel, 0);
        end
      end
    end
  end

  // A window of eight lanes covers the two luma words of one 8-pixel column
  logic [15:0] next_luma_word;

  if (LANES > 4) begin : g_word_pair
    assign next_luma_word = 16'd3 << {word_x[5:3], 1'b0};
  end else begin : g_word_single
    assign next_luma_word = 16'd1 << word_x[5:2];
  end

  // Staging command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_valid <= 1'b0;
      chroma_valid <= 1'b0;
    end else begin
      luma_valid <= window_valid;
      chroma_valid <= window_valid && |next_chroma_enable;
    end
  end

  always_ff @(posedge clk) begin
    luma_slot <= window_slot;
    luma_row <= window_row;
    luma_word <= next_luma_word;
    luma_enable <= next_luma_enable;
    luma_above <= next_luma_above;
    luma_value <= next_luma_value;
    chroma_word <= 8'd1 << word_x[5:3];
    chroma_enable <= next_chroma_enable;
    chroma_above <= next_chroma_above;
    chroma_cb_value <= next_cb_value;
    chroma_cr_value <= next_cr_value;
  end

  // ==========================================================================
  // String causes, counted once a string
  // ==========================================================================

  localparam int CAUSE_OVERRUN = 1;
  localparam int CAUSE_INDEX   = 2;
  localparam int CAUSE_NOREF   = 4;
  localparam int CAUSE_EARLY   = 6;

  logic [2:0] string_causes;
  logic [2:0] causes_a;
  logic [2:0] causes_b;
  logic [2:0] seen_a;
  logic [2:0] new_a;
  logic       b_present;

  assign b_present = window_b_count != 3'd0;
  assign causes_a = {window_a_kind == STRING_COPY && reference_missing && window_a_count != 3'd0,
                     window_a_causes[1:0]};
  assign causes_b = {window_b_kind == STRING_COPY && reference_missing && b_present, window_b_causes[1:0]};
  assign seen_a = window_a_start ? 3'd0 : string_causes;
  assign new_a = causes_a & ~seen_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      string_causes <= 3'd0;
      cause_set <= 8'd0;
      error_add <= 3'd0;
    end else if (window_valid) begin
      string_causes <= b_present ? causes_b : (seen_a | causes_a);
      cause_set <= {1'b0, window_early, 1'b0, new_a[2] | causes_b[2], 1'b0, new_a[1] | causes_b[1],
                    new_a[0] | causes_b[0], 1'b0};
      error_add <= 3'(new_a[0]) + 3'(new_a[1]) + 3'(new_a[2]) + 3'(causes_b[0]) + 3'(causes_b[1])
                 + 3'(causes_b[2]) + 3'(window_early);
    end else begin
      cause_set <= 8'd0;
      error_add <= 3'd0;
    end
  end

endmodule
