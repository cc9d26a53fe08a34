// ============================================================================
// spr_sequencer.sv : descriptor decode, CTU and CU state, lane windows
// ============================================================================

module spr_sequencer #(
  parameter  int LANES      = 4,
  localparam int COUNT_BITS = (LANES > 4) ? 4 : 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // descriptor FIFO head
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  // pixel buffer head
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [23:0] pix_data,

  // reference list
  output logic        list_rebuild_valid,
  output logic [31:0] list_rebuild_reuse,
  output logic [5:0]  list_rebuild_size,
  output logic        list_entry_valid,
  output logic [4:0]  list_entry_index,
  output logic [47:0] list_entry_pair,
  output logic        list_switch,
  output logic [4:0]  list_read_index,
  input  logic [23:0] list_read_value,
  input  logic        list_read_in_range,

  // window command to the lanes
  output logic        window_valid,
  output logic        window_slot,
  output logic [2:0]  window_x0,
  output logic [2:0]  window_width,
  output logic [5:0]  window_row,
  output logic        window_first_row,
  output logic        window_top_row,
  output logic [7:0]  window_above_ok,
  output logic [5:0]  window_column,
  output logic [COUNT_BITS-1:0] window_a_count,
  output logic [COUNT_BITS-1:0] window_b_count,
  output logic [1:0]  window_a_kind,
  output logic [1:0]  window_b_kind,
  output logic [23:0] window_a_value,
  output logic [23:0] window_b_value,
  output logic [23:0] window_pixel,
  output logic        window_a_start,
  output logic [2:0]  window_a_causes,
  output logic [2:0]  window_b_causes,
  output logic        window_early,

  // staging and fetch
  input  logic        pipeline_busy,
  input  logic        commit_backlog,
  output logic        fetch_start,
  output logic [5:0]  fetch_read_row,
  output logic [7:0]  fetch_read_blocks,
  output logic [5:0]  fetch_row,
  output logic [2:0]  fetch_x0,
  output logic [2:0]  fetch_width,
  output logic [7:0]  fetch_above_ok,
  input  logic        probe_held,
  input  logic        lanes_busy,
  output logic        ctu_open,
  output logic        writer_slot,

  // drain hand-off
  output logic        close_valid,
  output logic        close_slot,
  output logic [63:0] close_map,
  output logic [4:0]  close_tag,
  input  logic        drain_ready,

  // status
  output logic [7:0]  cause_set,
  output logic [2:0]  error_add,
  output logic        ctu_closed,
  output logic [15:0] ctu_cycles,
  output logic        idle
);

  localparam int LANE_BITS = $clog2(LANES);

  // Descriptor kinds
  localparam logic [3:0] KIND_CTU_START = 4'd1;
  localparam logic [3:0] KIND_CU_HEADER = 4'd2;
  localparam logic [3:0] KIND_LIST      = 4'd3;
  localparam logic [3:0] KIND_STRINGS   = 4'd4;
  localparam logic [3:0] KIND_UNMATCHED = 4'd5;
  localparam logic [3:0] KIND_CTU_END   = 4'd6;

  // Cause bits
  localparam int CAUSE_KIND       = 0;
  localparam int CAUSE_OVERRUN    = 1;
  localparam int CAUSE_INDEX      = 2;
  localparam int CAUSE_LIST       = 3;
  localparam int CAUSE_NOREF      = 4;
  localparam int CAUSE_CU         = 5;
  localparam int CAUSE_EARLY      = 6;
  localparam int CAUSE_INCOMPLETE = 7;

  // Item types between decode and issue
  localparam logic [2:0] ITEM_CTU_OPEN = 3'd0;
  localparam logic [2:0] ITEM_CU       = 3'd1;
  localparam logic [2:0] ITEM_STRINGS  = 3'd2;
  localparam logic [2:0] ITEM_RUN      = 3'd3;
  localparam logic [2:0] ITEM_CLOSE    = 3'd4;
  localparam logic [2:0] ITEM_BOUNDARY = 3'd5;

  // String kinds, as the lanes decode them
  localparam logic [1:0] STRING_EQUAL = 2'd0;
  localparam logic [1:0] STRING_COPY  = 2'd1;
  localparam logic [1:0] STRING_RUN   = 2'd2;
  localparam logic [1:0] STRING_FILL  = 2'd3;

  // ==========================================================================
  // Descriptor decode
  // ==========================================================================

  logic        decode_ctu_open;
  logic [63:0] decode_extent;
  logic [63:0] decode_claimed;
  logic [5:0]  list_pending;
  logic [5:0]  list_next_index;
  logic [5:0]  list_size;
  logic        next_list_busy;
  logic [22:0] pending_cu;
  logic        end_allowed;
  logic        list_flushed;
  logic        start_waited;

  logic        item_push;
  logic [2:0]  item_push_type;
  logic [55:0] item_push_payload;
  logic        item_space;

  logic [3:0]  kind;
  logic [2:0]  cu_x;
  logic [2:0]  cu_y;
  logic [2:0]  cu_width_m1;
  logic [2:0]  cu_height_m1;
  logic [31:0] cu_reuse;
  logic [5:0]  cu_new_count;

  assign kind = desc_data[63:60];
  assign cu_x = desc_data[59:57];
  assign cu_y = desc_data[56:54];
  assign cu_width_m1 = desc_data[53:51];
  assign cu_height_m1 = desc_data[50:48];
  assign cu_reuse = desc_data[47:16];
  assign cu_new_count = desc_data[15:10];

  // CU geometry checks
  logic [3:0]  cu_right;
  logic [3:0]  cu_bottom;
  logic [7:0]  cu_row_mask;
  logic [63:0] cu_mask;
  logic        cu_outside;
  logic        cu_overlap;
  logic        cu_rejected;
  logic [7:0]  cu_above_ok;
  logic [63:0] claimed_after;
  logic        ctu_full_after;

  assign cu_right = {1'b0, cu_x} + {1'b0, cu_width_m1};
  assign cu_bottom = {1'b0, cu_y} + {1'b0, cu_height_m1};
  assign cu_row_mask = 8'(((9'd2 << cu_width_m1) - 9'd1) << cu_x);

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      cu_mask[row * 8 +: 8] = (3'(row) >= cu_y && 4'(row) <= cu_bottom) ? cu_row_mask : 8'd0;
    end
  end

  assign cu_outside = cu_right[3] || cu_bottom[3] || |(cu_mask & ~decode_extent);
  assign cu_overlap = |(cu_mask & decode_claimed);
  assign cu_rejected = !decode_ctu_open || cu_outside || cu_overlap;
  assign claimed_after = decode_claimed | cu_mask;
  assign ctu_full_after = &(claimed_after | ~decode_extent);

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      cu_above_ok[column] = 1'b0;
      if (cu_y != 3'd0 && column + cu_x < 8) begin
        cu_above_ok[column] = decode_claimed[(cu_y - 3'd1) * 8 + column + cu_x];
      end
    end
  end

  // List sizing
  logic [31:0] size_mask;
  logic [31:0] reuse_kept;
  logic [5:0]  reuse_count;
  logic [6:0]  list_total;
  logic        list_overflow;

  assign size_mask = (list_size >= 6'd32) ? 32'hffff_ffff : ((32'd1 << list_size) - 32'd1);
  assign reuse_kept = cu_reuse & size_mask;

  always_comb begin
    reuse_count = 6'd0;
    for (int i = 0; i < 32; i++) begin
      reuse_count = reuse_count + {5'd0, reuse_kept[i]};
    end
  end

  assign list_total = {1'b0, reuse_count} + {1'b0, cu_new_count};
  assign list_overflow = list_total > 7'd32;

  // Decode actions
  logic       decode_take;
  logic [7:0] decode_causes;
  logic       list_flush;

  assign list_flush = list_pending != 6'd0 && kind != KIND_LIST;

  // A header that finds the issue side empty and every commit written
  // starts the fetch of its row above at once, and its CU item records it
  // (payload bit 22)
  logic       decode_fetch;
  logic       issue_quiet;
  logic [7:0] decode_fetch_blocks;

  assign decode_fetch = desc_valid && item_space && !list_flush && kind == KIND_CU_HEADER && !next_list_busy
                        && !cu_rejected && cu_y != 3'd0 && issue_quiet;
  assign decode_fetch_blocks = decode_claimed[{cu_y - 3'd1, 3'd0} +: 8] & cu_row_mask;

  always_comb begin
    decode_take = 1'b0;
    decode_causes = 8'd0;
    item_push = 1'b0;
    item_push_type = ITEM_BOUNDARY;
    item_push_payload = 56'd0;
    list_rebuild_valid = 1'b0;
    list_entry_valid = 1'b0;

    if (desc_valid && item_space) begin
      if (list_flush) begin
        item_push = 1'b1;
        item_push_type = ITEM_CU;
        item_push_payload = {33'd0, pending_cu};
        decode_causes[CAUSE_LIST] = 1'b1;
      end else begin
        case (kind)
          KIND_CTU_START: begin
            if (decode_ctu_open) begin
              item_push = 1'b1;
              item_push_type = ITEM_CLOSE;
              decode_causes[CAUSE_INCOMPLETE] = 1'b1;
            end else if (enable) begin
              item_push = 1'b1;
              item_push_type = ITEM_CTU_OPEN;
              item_push_payload = {51'd0, desc_data[59:55]};
              decode_take = 1'b1;
            end else if (!start_waited) begin
              item_push = 1'b1;
              item_push_type = ITEM_BOUNDARY;
            end
          end
          KIND_CU_HEADER: begin
            if (!next_list_busy) begin
              decode_take = 1'b1;
              list_rebuild_valid = 1'b1;
              decode_causes[CAUSE_CU] = cu_rejected;
              decode_causes[CAUSE_LIST] = (list_overflow || |(cu_reuse & ~size_mask)) && !list_flushed;
              if (cu_new_count == 6'd0) begin
                item_push = 1'b1;
                item_push_type = ITEM_CU;
                item_push_payload = {33'd0, decode_fetch, cu_above_ok, !cu_rejected && ctu_full_after, cu_rejected,
                                     cu_height_m1, cu_width_m1, cu_y, cu_x};
              end
            end
          end
          KIND_LIST: begin
            decode_take = 1'b1;
            if (list_pending != 6'd0) begin
              list_entry_valid = !list_next_index[5];
              if (list_pending <= 6'd2) begin
                item_push = 1'b1;
                item_push_type = ITEM_CU;
                item_push_payload = {33'd0, pending_cu};
              end
            end else begin
              decode_causes[CAUSE_LIST] = 1'b1;
            end
          end
          KIND_STRINGS: begin
            decode_take = 1'b1;
            if (desc_data[59:58] == 2'd0) begin
              decode_causes[CAUSE_KIND] = 1'b1;
            end else begin
              item_push = 1'b1;
              item_push_type = ITEM_STRINGS;
              item_push_payload = desc_data[59:4];
            end
          end
          KIND_UNMATCHED: begin
            decode_take = 1'b1;
            item_push = 1'b1;
            item_push_type = ITEM_RUN;
            item_push_payload = {44'd0, desc_data[59:48]};
          end
          KIND_CTU_END: begin
            decode_take = 1'b1;
            item_push = decode_ctu_open || end_allowed;
            item_push_type = decode_ctu_open ? ITEM_CLOSE : ITEM_BOUNDARY;
            decode_causes[CAUSE_INCOMPLETE] = decode_ctu_open;
            decode_causes[CAUSE_KIND] = !decode_ctu_open && !end_allowed;
          end
          default: begin
            decode_take = 1'b1;
            decode_causes[CAUSE_KIND] = 1'b1;
          end
        endcase
      end
    end
  end

  assign desc_ready = decode_take;
  assign list_rebuild_reuse = reuse_kept;
  assign list_rebuild_size = list_overflow ? 6'd32 : list_total[5:0];
  assign list_entry_index = list_next_index[4:0];
  assign list_entry_pair = desc_data[47:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_ctu_open <= 1'b0;
      decode_extent <= 64'd0;
      decode_claimed <= 64'd0;
      list_pending <= 6'd0;
      list_next_index <= 6'd0;
      list_size <= 6'd0;
      pending_cu <= 23'd0;
    end else if (desc_valid && item_space) begin
      if (list_flush) begin
        list_pending <= 6'd0;
      end else begin
        case (kind)
          KIND_CTU_START: begin
            if (decode_ctu_open) begin
              decode_ctu_open <= 1'b0;
            end else if (enable) begin
              decode_ctu_open <= 1'b1;
              decode_claimed <= 64'd0;
              for (int row = 0; row < 8; row++) begin
                for (int column = 0; column < 8; column++) begin
                  decode_extent[row * 8 + column] <= 3'(column) <= desc_data[54:52] && 3'(row) <= desc_data[51:49];
                end
              end
            end
          end
          KIND_CU_HEADER: begin
            if (!next_list_busy) begin
              list_size <= list_rebuild_size;
              list_pending <= cu_new_count;
              list_next_index <= reuse_count;
              pending_cu <= {decode_fetch, cu_above_ok, !cu_rejected && ctu_full_after, cu_rejected,
                             cu_height_m1, cu_width_m1, cu_y, cu_x};
              if (!cu_rejected) begin
                decode_claimed <= claimed_after;
                if (ctu_full_after) begin
                  decode_ctu_open <= 1'b0;
                end
              end
            end
          end
          KIND_LIST: begin
            if (list_pending != 6'd0) begin
              list_pending <= (list_pending <= 6'd2) ? 6'd0 : list_pending - 6'd2;
              list_next_index <= list_next_index[5] ? list_next_index : list_next_index + 6'd2;
            end
          end
          KIND_CTU_END: begin
            decode_ctu_open <= 1'b0;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // The next list stays taken from its header until the issue side
  // switches to it, because the rebuild reads the active list.
  logic issue_switch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_list_busy <= 1'b0;
    end else if (desc_valid && item_space && !list_flush && kind == KIND_CU_HEADER && !next_list_busy) begin
      next_list_busy <= 1'b1;
    end else if (issue_switch) begin
      next_list_busy <= 1'b0;
    end
  end

  // A CTU end right after a CTU that closed on its last header is that CTU's
  // end, so it raises nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_allowed <= 1'b0;
    end else if (desc_valid && item_space && !list_flush) begin
      if (kind == KIND_CTU_START && !decode_ctu_open && enable) begin
        end_allowed <= 1'b0;
      end else if (kind == KIND_CTU_END) begin
        end_allowed <= 1'b0;
      end else if (kind == KIND_CU_HEADER && !next_list_busy && !cu_rejected && ctu_full_after) begin
        end_allowed <= 1'b1;
      end
    end
  end

  // A CTU whose blocks are all claimed is no longer open at decode, but its
  // last CU can still be short. A CTU start that waits on enable therefore
  // pushes one boundary item, which ends that CU, so the CTU closes and
  // drains while the start waits. A start that closed an open CTU has
  // pushed its close item already.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_waited <= 1'b0;
    end else if (decode_take) begin
      start_waited <= 1'b0;
    end else if (desc_valid && item_space && !list_flush && kind == KIND_CTU_START) begin
      start_waited <= 1'b1;
    end
  end

  // A descriptor that ends a short list has raised the list cause already
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_flushed <= 1'b0;
    end else if (desc_valid && item_space && list_flush) begin
      list_flushed <= 1'b1;
    end else if (decode_take) begin
      list_flushed <= 1'b0;
    end
  end

  // ==========================================================================
  // Item queue
  // ==========================================================================

  localparam int QUEUE_DEPTH = 4;

  logic [58:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [2:0]  queue_type;
  logic [55:0] queue_payload;

  assign item_space = queue_count != 3'(QUEUE_DEPTH);
  assign queue_type = queue_entry[queue_read][58:56];
  assign queue_payload = queue_entry[queue_read][55:0];

  // An item meets an empty queue and a free item register: it goes straight
  // to the register, to keep the decode-to-issue latency at one cycle.
  logic held_free;
  logic queue_direct;

  assign queue_direct = item_push && queue_count == 3'd0 && held_free;

  always_ff @(posedge clk) begin
    if (item_push && !queue_direct) begin
      queue_entry[queue_write] <= {item_push_type, item_push_payload};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (item_push && !queue_direct) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, item_push && !queue_direct} - {2'd0, queue_pop};
    end
  end

  // ==========================================================================
  // String feed
  // ==========================================================================

  // The item register holds the item being unpacked. A Strings item gives
  // up to three strings, one a cycle.
  logic        held_valid;
  logic [2:0]  held_type;
  logic [55:0] held_payload;
  logic [1:0]  held_next;

  logic        feed_valid;
  logic [17:0] feed_string;
  logic        feed_last;
  logic        feed_take;
  logic        boundary_done;

  always_comb begin
    feed_valid = 1'b0;
    feed_string = 18'd0;
    feed_last = 1'b1;
    if (held_valid && held_type == ITEM_STRINGS) begin
      feed_valid = 1'b1;
      case (held_next)
        2'd0: feed_string = held_payload[53:36];
        2'd1: feed_string = held_payload[35:18];
        default: feed_string = held_payload[17:0];
      endcase
      feed_last = held_next + 2'd1 == held_payload[55:54];
    end else if (held_valid && held_type == ITEM_RUN) begin
      feed_valid = 1'b1;
      feed_string = {1'b0, held_payload[11:0], 5'd0};
    end
  end

  assign held_free = !held_valid || (feed_take && feed_last) || boundary_done;
  assign queue_pop = queue_count != 3'd0 && held_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_type <= ITEM_BOUNDARY;
      held_payload <= 56'd0;
      held_next <= 2'd0;
    end else if (queue_pop) begin
      held_valid <= 1'b1;
      held_type <= queue_type;
      held_payload <= queue_payload;
      held_next <= 2'd0;
    end else if (queue_direct) begin
      held_valid <= 1'b1;
      held_type <= item_push_type;
      held_payload <= item_push_payload;
      held_next <= 2'd0;
    end else if ((feed_take && feed_last) || boundary_done) begin
      held_valid <= 1'b0;
    end else if (feed_take) begin
      held_next <= held_next + 2'd1;
    end
  end

  // Two string registers: the current string and the next one, with its
  // list value read a cycle ahead.
  logic        current_valid;
  logic [1:0]  current_kind;
  logic [12:0] current_left;
  logic [23:0] current_value;
  logic [23:0] current_value_now;
  logic        current_index_error;
  logic        current_started;
  logic        current_dropped;
  logic        current_early;

  logic        next_valid;
  logic [1:0]  next_kind;
  logic [12:0] next_length;
  logic [23:0] next_value;
  logic        next_index_error;

  logic        feed_is_run;

  assign feed_is_run = held_type == ITEM_RUN;
  assign list_read_index = feed_string[4:0];

  // ==========================================================================
  // CTU and CU state
  // ==========================================================================

  localparam logic [1:0] CU_NONE     = 2'd0;
  localparam logic [1:0] CU_OPEN     = 2'd1;
  localparam logic [1:0] CU_REJECTED = 2'd2;

  logic        issue_ctu_active;
  logic        issue_slot;
  logic [4:0]  issue_tag;
  logic [63:0] issue_map;
  logic [1:0]  cu_state;
  logic        cu_last;
  logic [2:0]  cu_x0;
  logic [2:0]  cu_y0;
  logic [2:0]  cu_width_blocks_m1;
  logic [6:0]  cu_width;
  logic [7:0]  cu_above;
  logic [5:0]  cu_row;
  logic [5:0]  cu_column;
  logic [12:0] cu_left;
  logic        closing;
  logic [1:0]  fetch_wait;

  logic [LANE_BITS-1:0] column_offset;
  logic [COUNT_BITS-1:0] window_space;

  assign cu_width = 7'(({4'd0, cu_width_blocks_m1} + 7'd1) << 3);
  assign column_offset = cu_column[LANE_BITS-1:0];
  assign window_space = COUNT_BITS'(LANES) - {{(COUNT_BITS - LANE_BITS){1'b0}}, column_offset};

  // ==========================================================================
  // Window issue
  // ==========================================================================

  logic        stall;
  logic        issue;
  logic [COUNT_BITS-1:0] count_a;
  logic [COUNT_BITS-1:0] count_b;
  logic        a_done;
  logic        a_cut;
  logic        b_used;
  logic        b_taken;
  logic        b_cut;
  logic        b_done;
  logic [12:0] left_after_a;
  logic        boundary_ready;
  logic        boundary_early;
  logic        drop_now;
  logic        discard_pixel;

  // Windows follow a fetch of the row above as its words arrive, the first
  // three cycles after the fetch starts. A fetch started at the header is
  // that far ahead of the CU's first string. One started at the CU item
  // holds the string issue two cycles after it (fetch_wait[1]).
  logic fetch_pace_stall;

  assign stall = closing || fetch_wait[1] || fetch_pace_stall || commit_backlog;

  // Counts within the window. A CU ends on a window boundary, because its
  // size and every row are multiples of the window, so the CU is in its
  // last window exactly when the positions left equal the window's space.
  // Deciding this from small compares keeps the 13-bit counts off the path.
  logic cu_last_window;
  logic current_small;
  logic next_small;
  logic [COUNT_BITS-1:0] room_b;

  assign cu_last_window = cu_left[12:COUNT_BITS] == '0 && cu_left[COUNT_BITS-1:0] == window_space;
  assign current_small = current_left[12:COUNT_BITS] == '0;
  assign next_small = next_length[12:COUNT_BITS] == '0;

  always_comb begin
    count_b = '0;
    b_used = 1'b0;
    b_cut = 1'b0;
    b_done = 1'b0;
    if (current_kind == STRING_RUN) begin
      count_a = COUNT_BITS'(1);
    end else if (current_small && current_left[COUNT_BITS-1:0] <= window_space) begin
      count_a = current_left[COUNT_BITS-1:0];
    end else begin
      count_a = window_space;
    end
    a_done = current_small && current_left[COUNT_BITS-1:0] == count_a;
    a_cut = !a_done && cu_last_window && count_a == window_space;
    left_after_a = cu_left - 13'(count_a);
    room_b = window_space - count_a;
    if (a_done && current_kind != STRING_RUN && count_a < window_space
        && next_valid && (next_kind != STRING_RUN || pix_valid)) begin
      b_used = 1'b1;
      if (next_kind == STRING_RUN) begin
        count_b = COUNT_BITS'(1);
      end else if (next_small && next_length[COUNT_BITS-1:0] <= room_b) begin
        count_b = next_length[COUNT_BITS-1:0];
      end else begin
        count_b = room_b;
      end
      b_done = next_small && next_length[COUNT_BITS-1:0] == count_b;
      b_cut = cu_last_window && !b_done && count_b == room_b;
    end
  end

  // The window is full when A fills it or B takes the rest of it, which B
  // does unless its string ends short of the window's end. Windows start on
  // the column grid and a row is a whole number of windows, so a row ends
  // exactly when a full window is the row's last. The row end so follows
  // from the column register alone and keeps count_b's sum off the cu_row
  // and cu_column update.
  logic window_full;
  logic row_last_window;

  assign window_full = count_a == window_space
                       || (b_used && (next_kind == STRING_RUN ? room_b == COUNT_BITS'(1)
                                                               : !(next_small && next_length[COUNT_BITS-1:0] < room_b)));
  assign row_last_window = 7'(cu_column) + 7'(window_space) == cu_width;

  // What the current string does this cycle
  logic current_in_window;

  assign drop_now = current_valid && cu_state != CU_OPEN && current_kind != STRING_RUN;
  assign discard_pixel = current_valid && cu_state != CU_OPEN && current_kind == STRING_RUN && pix_valid;
  assign current_in_window = current_valid && cu_state == CU_OPEN && (current_kind != STRING_RUN || pix_valid);
  assign issue = !stall && current_in_window;
  assign b_taken = issue && b_used;

  // A run's pixel is taken by A, or by B when B starts a run. The stall,
  // which comes late from the staging unit, gates both at the last step
  // (b_taken is !stall && current_in_window && b_used).
  assign pix_ready = !stall && ((current_valid && current_kind == STRING_RUN && (cu_state != CU_OPEN || pix_valid) && pix_valid)
                                || (current_in_window && b_used && next_kind == STRING_RUN));

  // Current string leaves this cycle
  logic current_leaves;
  logic current_from_next;

  always_comb begin
    current_leaves = 1'b0;
    if (!stall && current_valid) begin
      if (issue) begin
        current_leaves = a_done || a_cut;
      end else if (drop_now) begin
        current_leaves = 1'b1;
      end else if (discard_pixel) begin
        current_leaves = current_left == 13'd1;
      end
    end
  end

  // A cut string stays only to drop its remainder, so it leaves at once
  // unless it is a run that must still take its pixels.
  logic cut_run_stays;

  assign cut_run_stays = issue && a_cut && current_kind == STRING_RUN;
  assign current_from_next = !stall && (!current_valid || (current_leaves && !cut_run_stays));

  // Boundary items wait until both string registers are empty
  assign boundary_ready = held_valid && !(held_type == ITEM_STRINGS || held_type == ITEM_RUN)
                          && !current_valid && !next_valid && !stall;
  assign boundary_early = boundary_ready && cu_state == CU_OPEN;

  // Feed moves into the next register, or straight into the current one
  // when the next register is empty or its string ends in this window
  logic        next_free;
  logic        enter_from_feed;
  logic        current_from_feed;
  logic [1:0]  feed_kind;
  logic [12:0] feed_length;
  logic        feed_index_error;
  logic [23:0] feed_value;

  // Whether the entering string comes from the feed follows from registers
  // alone: current_from_next already holds !stall, under which b_taken is
  // current_in_window && b_used. The late current_from_next then only
  // selects between the entering string and the held one, at the last mux.
  assign next_free = !next_valid || current_from_next;
  assign feed_take = feed_valid && next_free && !boundary_ready;
  assign enter_from_feed = !next_valid || (current_in_window && b_used && b_done);
  assign current_from_feed = current_from_next && enter_from_feed;

  assign feed_kind = feed_is_run ? STRING_RUN : (feed_string[17] ? STRING_COPY : STRING_EQUAL);
  assign feed_length = {1'b0, feed_string[16:5]} + 13'd1;
  assign feed_index_error = !feed_is_run && !feed_string[17] && !list_read_in_range;
  assign feed_value = feed_index_error ? 24'h808080 : list_read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_kind <= STRING_EQUAL;
      next_length <= 13'd0;
      next_value <= 24'd0;
      next_index_error <= 1'b0;
    end else if (next_free) begin
      next_valid <= feed_take && !current_from_feed;
      next_kind <= feed_kind;
      next_length <= feed_length;
      next_index_error <= feed_index_error;
      next_value <= feed_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_kind <= STRING_EQUAL;
      current_left <= 13'd0;
      current_index_error <= 1'b0;
      current_started <= 1'b0;
      current_dropped <= 1'b0;
      current_early <= 1'b0;
    end else if (boundary_early) begin
      current_valid <= 1'b1;
      current_kind <= STRING_FILL;
      current_left <= cu_left;
      current_index_error <= 1'b0;
      current_started <= 1'b0;
      current_dropped <= 1'b0;
      current_early <= 1'b1;
    end else if (current_from_next) begin
      if (enter_from_feed) begin
        current_valid <= feed_valid && !boundary_ready;
        current_kind <= feed_kind;
        current_left <= feed_length;
        current_index_error <= feed_index_error;
        current_started <= 1'b0;
        current_dropped <= 1'b0;
      end else begin
        current_valid <= next_valid;
        current_kind <= next_kind;
        current_left <= b_taken ? next_length - 13'(count_b) : next_length;
        current_index_error <= next_index_error;
        current_started <= b_taken;
        current_dropped <= b_taken && b_cut;
      end
      current_early <= 1'b0;
    end else if (!stall && current_valid) begin
      if (issue) begin
        current_left <= current_left - 13'(count_a);
        current_started <= 1'b1;
        current_dropped <= current_dropped || a_cut;
        current_early <= 1'b0;
      end else if (discard_pixel) begin
        current_left <= current_left - 13'd1;
        current_started <= 1'b1;
      end
    end
  end

  // A string fed straight into the current register leaves its list value
  // in next_value, which takes feed_value in the same cycle, and
  // current_value copies it a cycle later. The list read and the choice of
  // source so stay off current_value_now, whose only select is
  // current_fresh, a register.
  logic current_fresh;

  assign current_value_now = current_fresh ? next_value : current_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_value <= 24'd0;
      current_fresh <= 1'b0;
    end else if (boundary_early) begin
      current_value <= 24'h808080;
      current_fresh <= 1'b0;
    end else begin
      if (current_from_next || current_fresh) begin
        current_value <= next_value;
      end
      current_fresh <= current_from_feed;
    end
  end

  // ==========================================================================
  // Boundaries, fetch and close
  // ==========================================================================

  logic [5:0]  boundary_y;
  logic [63:0] boundary_mask;
  logic [7:0]  boundary_row_mask;
  logic        boundary_needs_fetch;

  assign boundary_y = {held_payload[5:3], 3'd0};
  assign boundary_row_mask = 8'(((9'd2 << held_payload[8:6]) - 9'd1) << held_payload[2:0]);

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      boundary_mask[row * 8 +: 8] = (3'(row) >= held_payload[5:3] && 4'(row) <= {1'b0, held_payload[5:3]} + {1'b0, held_payload[11:9]})
                                    ? boundary_row_mask : 8'd0;
    end
  end

  assign boundary_needs_fetch = held_payload[5:3] != 3'd0 && !held_payload[12] && !held_payload[22];

  // Boundary steps: a CU whose fetch did not start at its header waits for
  // the pipeline to drain before its fetch, so that a fetch never reads a
  // word whose commit is still pending. When the staging buffer already
  // holds the row above, only the lane writes in flight must land, since
  // they update the tags.
  logic boundary_go;

  always_comb begin
    boundary_go = 1'b0;
    if (boundary_ready && !boundary_early) begin
      case (held_type)
        ITEM_CU: boundary_go = !boundary_needs_fetch || !pipeline_busy || (!lanes_busy && probe_held);
        ITEM_CTU_OPEN: boundary_go = 1'b1;
        default: boundary_go = 1'b1;
      endcase
    end
  end

  assign boundary_done = boundary_go;
  assign issue_switch = boundary_go && held_type == ITEM_CU;
  assign list_switch = issue_switch;

  logic boundary_fetch;

  assign boundary_fetch = boundary_go && held_type == ITEM_CU && boundary_needs_fetch && !(!lanes_busy && probe_held);
  assign fetch_start = decode_fetch || boundary_fetch;
  assign fetch_read_row = decode_fetch ? {cu_y, 3'd0} : boundary_y;
  assign fetch_read_blocks = decode_fetch ? decode_fetch_blocks
                                          : 8'(held_payload[21:14] << held_payload[2:0]) & boundary_row_mask;
  assign fetch_row = boundary_y;
  assign fetch_x0 = held_payload[2:0];
  assign fetch_width = held_payload[8:6];
  assign fetch_above_ok = held_payload[21:14];

  // Close when the last CU completes or at a close item
  logic cu_completes;
  logic close_request;

  assign cu_completes = issue && cu_last_window && window_full;
  assign close_request = (cu_completes && cu_last) || (boundary_go && held_type == ITEM_CLOSE && issue_ctu_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_wait <= 2'd0;
    end else begin
      fetch_wait <= {fetch_wait[0], boundary_fetch};
    end
  end

  // At 8 lanes a window of the first row needs a chroma word and two luma
  // words, which the fetch reads one a cycle, so after a fetch the windows
  // of that row are paced at two cycles
  if (LANES > 4) begin : g_fetch_pace
    logic fetch_paced;
    logic window_moved;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_paced <= 1'b0;
        window_moved <= 1'b0;
      end else begin
        if (fetch_start) begin
          fetch_paced <= 1'b1;
        end else if (issue && window_full && row_last_window) begin
          fetch_paced <= 1'b0;
        end
        window_moved <= issue && window_full;
      end
    end

    assign fetch_pace_stall = fetch_paced && window_moved;
  end else begin : g_fetch_lead
    assign fetch_pace_stall = 1'b0;
  end

  assign close_valid = closing && !pipeline_busy && drain_ready;
  assign close_slot = issue_slot;
  assign close_map = issue_map;
  assign close_tag = issue_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ctu_active <= 1'b0;
      issue_slot <= 1'b0;
      issue_tag <= 5'd0;
      issue_map <= 64'd0;
      cu_state <= CU_NONE;
      cu_last <= 1'b0;
      cu_x0 <= 3'd0;
      cu_y0 <= 3'd0;
      cu_width_blocks_m1 <= 3'd0;
      cu_above <= 8'd0;
      cu_row <= 6'd0;
      cu_column <= 6'd0;
      cu_left <= 13'd0;
      closing <= 1'b0;
    end else begin
      if (close_valid) begin
        closing <= 1'b0;
        issue_ctu_active <= 1'b0;
        issue_slot <= !issue_slot;
      end else if (close_request) begin
        closing <= 1'b1;
      end

      if (boundary_go) begin
        case (held_type)
          ITEM_CTU_OPEN: begin
            issue_ctu_active <= 1'b1;
            issue_tag <= held_payload[4:0];
            issue_map <= 64'd0;
          end
          ITEM_CU: begin
            cu_state <= held_payload[12] ? CU_REJECTED : CU_OPEN;
            cu_last <= held_payload[13];
            cu_x0 <= held_payload[2:0];
            cu_y0 <= held_payload[5:3];
            cu_width_blocks_m1 <= held_payload[8:6];
            cu_above <= held_payload[21:14];
            cu_row <= 6'd0;
            cu_column <= 6'd0;
            cu_left <= 13'((8'(held_payload[8:6]) + 8'd1) * (8'(held_payload[11:9]) + 8'd1)) << 6;
            if (!held_payload[12]) begin
              issue_map <= issue_map | boundary_mask;
            end
          end
          default: begin
            cu_state <= CU_NONE;
          end
        endcase
      end else if (issue) begin
        if (cu_completes) begin
          cu_state <= CU_NONE;
        end
        if (window_full && row_last_window) begin
          cu_column <= 6'd0;
          cu_row <= cu_row + 6'd1;
        end else begin
          cu_column <= cu_column + 6'(count_a) + 6'(count_b);
        end
        cu_left <= left_after_a - 13'(count_b);
      end
    end
  end

  assign ctu_open = boundary_go && held_type == ITEM_CTU_OPEN;
  assign writer_slot = issue_slot;

  // ==========================================================================
  // Window command
  // ==========================================================================

  logic [2:0] causes_a;
  logic [2:0] causes_b;
  logic       drop_event;

  // Causes carried to the lanes: {noref candidate, index, overrun}. The
  // lanes add noref where the reference is missing and count each cause
  // once a string.
  assign causes_a = {1'b0, current_index_error && !current_started, a_cut && !current_dropped};
  assign causes_b = {1'b0, next_index_error, b_cut};
  assign drop_event = !stall && current_valid && cu_state == CU_NONE && !current_dropped && !current_started
                      && (current_kind != STRING_RUN || pix_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    window_slot <= issue_slot;
    window_x0 <= cu_x0;
    window_width <= cu_width_blocks_m1;
    window_row <= {cu_y0, 3'd0} + cu_row;
    window_first_row <= cu_row == 6'd0;
    window_top_row <= cu_y0 == 3'd0;
    window_above_ok <= cu_above;
    window_column <= cu_column;
    window_a_count <= count_a;
    window_b_count <= b_taken ? count_b : '0;
    window_a_kind <= current_kind;
    window_b_kind <= next_kind;
    window_a_value <= current_value_now;
    window_b_value <= next_value;
    window_pixel <= pix_data;
    window_a_start <= !current_started;
    window_a_causes <= issue ? causes_a : 3'd0;
    window_b_causes <= b_taken ? causes_b : 3'd0;
    window_early <= issue && current_early;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic        overrun_drop;
  logic [15:0] cycle_count;
  logic        counting;

  assign overrun_drop = drop_event && !current_in_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cause_set <= 8'd0;
      error_add <= 3'd0;
      ctu_closed <= 1'b0;
    end else begin
      cause_set <= decode_causes | (overrun_drop ? 8'd1 << CAUSE_OVERRUN : 8'd0);
      error_add <= 3'(decode_causes[CAUSE_KIND]) + 3'(decode_causes[CAUSE_LIST]) + 3'(decode_causes[CAUSE_CU])
                 + 3'(decode_causes[CAUSE_INCOMPLETE]) + 3'(overrun_drop);
      ctu_closed <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      counting <= 1'b0;
      ctu_cycles <= 16'd0;
    end else begin
      if (ctu_open) begin
        cycle_count <= 16'd1;
        counting <= 1'b1;
      end else if (counting && cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (closing && !pipeline_busy && counting) begin
        counting <= 1'b0;
        if (cycle_count > ctu_cycles) begin
          ctu_cycles <= cycle_count;
        end
      end
    end
  end

  assign issue_quiet = !held_valid && queue_count == 3'd0 && !current_valid && !next_valid && cu_state != CU_OPEN
                       && !pipeline_busy;

  assign idle = !desc_valid && queue_count == 3'd0 && !held_valid && !current_valid && !next_valid
                && !issue_ctu_active && !closing && !pipeline_busy;

endmodule
