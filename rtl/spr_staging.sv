// ============================================================================
// spr_staging.sv : row staging buffer, commits and first-row fetch
// ============================================================================

module spr_staging #(
  parameter  int LANES      = 4,
  localparam int LUMA_BYTES = (LANES > 4) ? 8 : 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctu_open,

  // lane writes
  input  logic        luma_valid,
  input  logic        luma_slot,
  input  logic [5:0]  luma_row,
  input  logic [15:0] luma_word,
  input  logic [LUMA_BYTES-1:0]   luma_enable,
  input  logic [LUMA_BYTES-1:0]   luma_above,
  input  logic [LUMA_BYTES*8-1:0] luma_value,
  input  logic        chroma_valid,
  input  logic [7:0]  chroma_word,
  input  logic [3:0]  chroma_enable,
  input  logic [3:0]  chroma_above,
  input  logic [31:0] chroma_cb_value,
  input  logic [31:0] chroma_cr_value,

  // fetch request and probe
  input  logic        fetch_start,
  input  logic        fetch_slot,
  input  logic [5:0]  fetch_read_row,
  input  logic [7:0]  fetch_read_blocks,
  input  logic [5:0]  fetch_row,
  input  logic [2:0]  fetch_x0,
  input  logic [2:0]  fetch_width,
  input  logic [7:0]  fetch_above_ok,
  output logic        probe_held,

  // sample buffer
  output logic        luma_commit_valid,
  output logic        luma_commit_slot,
  output logic [1:0]  luma_commit_bank,
  output logic [7:0]  luma_commit_address,
  output logic [31:0] luma_commit_data,
  output logic        chroma_commit_valid,
  output logic [1:0]  chroma_commit_bank,
  output logic [7:0]  chroma_commit_address,
  output logic [31:0] chroma_commit_data,
  output logic        luma_fetch_valid,
  output logic        luma_fetch_slot,
  output logic [1:0]  luma_fetch_bank,
  output logic [7:0]  luma_fetch_address,
  input  logic [31:0] luma_fetch_data,
  output logic        chroma_fetch_valid,
  output logic [1:0]  chroma_fetch_bank,
  output logic [7:0]  chroma_fetch_address,
  input  logic [31:0] chroma_fetch_data,

  // one luma commit port a bank, eight lanes only
  output logic [3:0]   bank_commit_valid,
  output logic [3:0]   bank_commit_slot,
  output logic [31:0]  bank_commit_address,
  output logic [127:0] bank_commit_data,

  output logic        busy,
  output logic        commit_backlog
);

  // Row buffers, selected by row parity
  logic [31:0] luma_buffer [2][16];
  logic        luma_tag_valid [2][16];
  logic [5:0]  luma_tag_row [2][16];
  logic [31:0] cb_buffer [2][8];
  logic [31:0] cr_buffer [2][8];
  logic        chroma_tag_valid [2][8];
  logic [4:0]  chroma_tag_row [2][8];

  logic       luma_parity;
  logic       chroma_parity;
  logic [4:0] chroma_row;

  assign luma_parity = luma_row[0];
  assign chroma_row = luma_row[5:1];
  assign chroma_parity = chroma_row[0];

  // ==========================================================================
  // Lane merge
  // ==========================================================================

  // The word above comes from the other parity of the same column. This is
  // the one loop that cannot be pipelined: a row can copy the word that the
  // previous cycle wrote.
  logic [31:0] luma_above_word;
  logic [31:0] cb_above_word;
  logic [31:0] cr_above_word;

  always_comb begin
    luma_above_word = 32'd0;
    for (int word = 0; word < 16; word++) begin
      if (luma_word[word]) begin
        luma_above_word = luma_above_word | luma_buffer[!luma_parity][word];
      end
    end
    cb_above_word = 32'd0;
    cr_above_word = 32'd0;
    for (int word = 0; word < 8; word++) begin
      if (chroma_word[word]) begin
        cb_above_word = cb_above_word | cb_buffer[!chroma_parity][word];
        cr_above_word = cr_above_word | cr_buffer[!chroma_parity][word];
      end
    end
  end

  logic [31:0] luma_merge;
  logic [31:0] cb_merge;
  logic [31:0] cr_merge;
  logic [31:0] luma_mask;
  logic [31:0] chroma_mask;

  assign luma_mask = {{8{luma_enable[3]}}, {8{luma_enable[2]}}, {8{luma_enable[1]}}, {8{luma_enable[0]}}};
  assign chroma_mask = {{8{chroma_enable[3]}}, {8{chroma_enable[2]}}, {8{chroma_enable[1]}}, {8{chroma_enable[0]}}};

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      luma_merge[byte_index * 8 +: 8] = luma_above[byte_index] ? luma_above_word[byte_index * 8 +: 8]
                                                                : luma_value[byte_index * 8 +: 8];
      cb_merge[byte_index * 8 +: 8] = chroma_above[byte_index] ? cb_above_word[byte_index * 8 +: 8]
                                                              : chroma_cb_value[byte_index * 8 +: 8];
      cr_merge[byte_index * 8 +: 8] = chroma_above[byte_index] ? cr_above_word[byte_index * 8 +: 8]
                                                              : chroma_cr_value[byte_index * 8 +: 8];
    end
  end

  // Merge of a two-word window
  logic [63:0] pair_merge;

  if (LANES > 4) begin : g_pair_merge
    logic [63:0] pair_above_word;

    always_comb begin
      pair_above_word = 64'd0;
      for (int word = 0; word < 16; word++) begin
        if (luma_word[word]) begin
          pair_above_word[(word % 2) * 32 +: 32] = pair_above_word[(word % 2) * 32 +: 32]
                                                   | luma_buffer[!luma_parity][word];
        end
      end
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        pair_merge[byte_index * 8 +: 8] = luma_above[byte_index] ? pair_above_word[byte_index * 8 +: 8]
                                                                 : luma_value[byte_index * 8 +: 8];
      end
    end
  end else begin : g_single_merge
    assign pair_merge = 64'd0;
  end

  // ==========================================================================
  // First-row fetch
  // ==========================================================================

  logic        fetch_active;
  logic        request_slot;
  logic [5:0]  request_row;
  logic [15:0] luma_pending;
  logic [7:0]  chroma_pending;
  logic        chroma_second;
  logic [5:0]  above_row;
  logic [4:0]  above_chroma_row;
  logic [1:0]  luma_return_valid;
  logic [3:0]  luma_return_word [2];
  logic [1:0]  chroma_return_valid;
  logic [2:0]  chroma_return_word [2];
  logic [1:0]  chroma_return_second;

  assign above_row = request_row - 6'd1;
  assign above_chroma_row = request_row[5:1] - 5'd1;

  // Words of the row above that the staging buffer does not hold
  function automatic logic [23:0] missing_words(input logic [5:0] row, input logic [2:0] x0, input logic [2:0] width,
                                                input logic [7:0] above_ok);
    logic [5:0] luma_row_above;
    logic [4:0] chroma_row_above;
    logic [3:0] block;

    luma_row_above = row - 6'd1;
    chroma_row_above = row[5:1] - 5'd1;
    for (int word = 0; word < 16; word++) begin
      block = 4'(word >> 1);
      missing_words[word] = block >= {1'b0, x0} && block <= {1'b0, x0} + {1'b0, width}
                            && above_ok[3'(block - {1'b0, x0})]
                            && !(luma_tag_valid[luma_row_above[0]][word]
                                 && luma_tag_row[luma_row_above[0]][word] == luma_row_above);
    end
    for (int word = 0; word < 8; word++) begin
      block = 4'(word);
      missing_words[16 + word] = block >= {1'b0, x0} && block <= {1'b0, x0} + {1'b0, width}
                                 && above_ok[3'(block - {1'b0, x0})]
                                 && !(chroma_tag_valid[chroma_row_above[0]][word]
                                      && chroma_tag_row[chroma_row_above[0]][word] == chroma_row_above);
    end
  endfunction

  // Probe with the staging write in flight, as its tags will read after it
  function automatic logic [23:0] missing_ahead(input logic [5:0] row, input logic [2:0] x0, input logic [2:0] width,
                                                input logic [7:0] above_ok);
    logic [5:0] luma_row_above;
    logic [4:0] chroma_row_above;
    logic [3:0] block;
    logic       held;

    luma_row_above = row - 6'd1;
    chroma_row_above = row[5:1] - 5'd1;
    for (int word = 0; word < 16; word++) begin
      block = 4'(word >> 1);
      if (luma_valid && luma_parity == luma_row_above[0] && luma_word[word]) begin
        held = luma_row == luma_row_above;
      end else begin
        held = luma_tag_valid[luma_row_above[0]][word] && luma_tag_row[luma_row_above[0]][word] == luma_row_above;
      end
      missing_ahead[word] = block >= {1'b0, x0} && block <= {1'b0, x0} + {1'b0, width}
                            && above_ok[3'(block - {1'b0, x0})] && !held;
    end
    for (int word = 0; word < 8; word++) begin
      block = 4'(word);
      if (chroma_valid && chroma_parity == chroma_row_above[0] && chroma_word[word]) begin
        held = chroma_row == chroma_row_above;
      end else begin
        held = chroma_tag_valid[chroma_row_above[0]][word]
               && chroma_tag_row[chroma_row_above[0]][word] == chroma_row_above;
      end
      missing_ahead[16 + word] = block >= {1'b0, x0} && block <= {1'b0, x0} + {1'b0, width}
                                 && above_ok[3'(block - {1'b0, x0})] && !held;
    end
  endfunction

  // Eight lanes probe a cycle earlier, while the last lane write of the CU
  // before is still in flight, so that the landing overlaps the list switch
  if (LANES > 4) begin : g_probe_ahead
    assign probe_held = missing_ahead(fetch_row, fetch_x0, fetch_width, fetch_above_ok) == 24'd0;
  end else begin : g_probe
    assign probe_held = missing_words(fetch_row, fetch_x0, fetch_width, fetch_above_ok) == 24'd0;
  end

  logic [3:0] luma_pick;
  logic [2:0] chroma_pick;

  always_comb begin
    luma_pick = 4'd0;
    for (int word = 15; word >= 0; word--) begin
      if (luma_pending[word]) begin
        luma_pick = 4'(word);
      end
    end
    chroma_pick = 3'd0;
    for (int word = 7; word >= 0; word--) begin
      if (chroma_pending[word]) begin
        chroma_pick = 3'(word);
      end
    end
  end

  assign luma_fetch_valid = fetch_active && luma_pending != 16'd0;
  assign luma_fetch_slot = request_slot;
  assign luma_fetch_bank = above_row[1:0];
  assign luma_fetch_address = {above_row[5:2], luma_pick};
  assign chroma_fetch_valid = fetch_active && chroma_pending != 8'd0;
  assign chroma_fetch_bank = above_chroma_row[1:0];
  assign chroma_fetch_address = {request_slot, above_chroma_row[4:2], chroma_second, chroma_pick};

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      request_slot <= fetch_slot;
      request_row <= fetch_read_row;
    end
  end

  // Every word above the requested blocks is read, held or not, in
  // ascending order from the cycle after the request. No commit is pending
  // when a fetch starts, so a held word reads back as it stands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      luma_pending <= 16'd0;
      chroma_pending <= 8'd0;
      chroma_second <= 1'b0;
      luma_return_valid <= 2'd0;
      chroma_return_valid <= 2'd0;
    end else begin
      luma_return_valid <= {luma_return_valid[0], luma_fetch_valid};
      chroma_return_valid <= {chroma_return_valid[0], chroma_fetch_valid};
      if (fetch_start) begin
        fetch_active <= 1'b1;
        for (int block = 0; block < 8; block++) begin
          luma_pending[2 * block] <= fetch_read_blocks[block];
          luma_pending[2 * block + 1] <= fetch_read_blocks[block];
        end
        chroma_pending <= fetch_read_blocks;
        chroma_second <= 1'b0;
      end else if (fetch_active) begin
        if (luma_fetch_valid) begin
          luma_pending[luma_pick] <= 1'b0;
        end
        if (chroma_fetch_valid) begin
          chroma_second <= !chroma_second;
          if (chroma_second) begin
            chroma_pending[chroma_pick] <= 1'b0;
          end
        end
        if (luma_pending == 16'd0 && chroma_pending == 8'd0 && luma_return_valid == 2'd0
            && chroma_return_valid == 2'd0) begin
          fetch_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    luma_return_word[0] <= luma_pick;
    luma_return_word[1] <= luma_return_word[0];
    chroma_return_word[0] <= chroma_pick;
    chroma_return_word[1] <= chroma_return_word[0];
    chroma_return_second <= {chroma_return_second[0], chroma_second};
  end

  // ==========================================================================
  // Buffer writes
  // ==========================================================================

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar word = 0; word < 16; word++) begin : g_luma
      logic        lane_write;
      logic        fetch_write;
      logic        word_clk;
      logic [31:0] word_data;

      assign luma_buffer[parity][word] = word_data;
      assign lane_write = luma_valid && luma_parity == 1'(parity) && luma_word[word];
      assign fetch_write = luma_return_valid[1] && above_row[0] == 1'(parity) && luma_return_word[1] == 4'(word);

      spr_clock_gate u_gate (
        .clk        (clk),
        .enable     (lane_write || fetch_write),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      if (LANES > 4) begin : g_pair_write
        logic [31:0] half_mask;

        assign half_mask = {{8{luma_enable[(word % 2) * 4 + 3]}}, {8{luma_enable[(word % 2) * 4 + 2]}},
                            {8{luma_enable[(word % 2) * 4 + 1]}}, {8{luma_enable[(word % 2) * 4]}}};

        always_ff @(posedge word_clk) begin
          if (fetch_write) begin
            word_data <= luma_fetch_data;
          end else if (lane_write) begin
            word_data <= (pair_merge[(word % 2) * 32 +: 32] & half_mask) | (word_data & ~half_mask);
          end
        end
      end else begin : g_single_write
        always_ff @(posedge word_clk) begin
          if (fetch_write) begin
            word_data <= luma_fetch_data;
          end else if (lane_write) begin
            word_data <= (luma_merge & luma_mask) | (word_data & ~luma_mask);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n || ctu_open) begin
          luma_tag_valid[parity][word] <= 1'b0;
        end else if (lane_write || fetch_write) begin
          luma_tag_valid[parity][word] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (lane_write) begin
          luma_tag_row[parity][word] <= luma_row;
        end else if (fetch_write) begin
          luma_tag_row[parity][word] <= above_row;
        end
      end
    end

    for (genvar word = 0; word < 8; word++) begin : g_chroma
      logic        lane_write;
      logic        fetch_write;
      logic        word_clk;
      logic [31:0] cb_data;
      logic [31:0] cr_data;

      assign cb_buffer[parity][word] = cb_data;
      assign cr_buffer[parity][word] = cr_data;
      assign lane_write = chroma_valid && chroma_parity == 1'(parity) && chroma_word[word];
      assign fetch_write = chroma_return_valid[1] && above_chroma_row[0] == 1'(parity)
                           && chroma_return_word[1] == 3'(word);

      spr_clock_gate u_gate (
        .clk        (clk),
        .enable     (lane_write || fetch_write),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (fetch_write && !chroma_return_second[1]) begin
          cb_data <= chroma_fetch_data;
        end else if (lane_write) begin
          cb_data <= (cb_merge & chroma_mask) | (cb_data & ~chroma_mask);
        end
      end

      always_ff @(posedge word_clk) begin
        if (fetch_write && chroma_return_second[1]) begin
          cr_data <= chroma_fetch_data;
        end else if (lane_write) begin
          cr_data <= (cr_merge & chroma_mask) | (cr_data & ~chroma_mask);
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n || ctu_open) begin
          chroma_tag_valid[parity][word] <= 1'b0;
        end else if (lane_write || (fetch_write && chroma_return_second[1])) begin
          chroma_tag_valid[parity][word] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (lane_write) begin
          chroma_tag_row[parity][word] <= chroma_row;
        end else if (fetch_write) begin
          chroma_tag_row[parity][word] <= above_chroma_row;
        end
      end
    end
  end

  // ==========================================================================
  // Commits
  // ==========================================================================

  // A luma word is committed in the cycle after every write, so a string
  // that ends inside a word is written as it stands even while an unmatched
  // run goes on in the same word. A luma bank takes one write a cycle, which
  // is all that four lanes can produce. Eight lanes commit through the bank
  // queues below.
  logic       last_luma_valid;
  logic       last_luma_slot;
  logic       last_luma_parity;
  logic [3:0] last_luma_word;
  logic [5:0] last_luma_row;
  logic [3:0] luma_word_index;

  always_comb begin
    luma_word_index = 4'd0;
    for (int word = 0; word < 16; word++) begin
      if (luma_word[word]) begin
        luma_word_index = 4'(word);
      end
    end
  end

  assign luma_commit_valid = last_luma_valid;
  assign luma_commit_slot = last_luma_slot;
  assign luma_commit_bank = last_luma_row[1:0];
  assign luma_commit_address = {last_luma_row[5:2], last_luma_word};
  assign luma_commit_data = luma_buffer[last_luma_parity][last_luma_word];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_luma_valid <= 1'b0;
    end else begin
      last_luma_valid <= luma_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_valid) begin
      last_luma_slot <= luma_slot;
      last_luma_parity <= luma_parity;
      last_luma_word <= luma_word_index;
      last_luma_row <= luma_row;
    end
  end

  // Luma bank queues of eight lanes. Both words of a window fall in one
  // bank, which takes one write a cycle, and the next rows use the other
  // banks, so each bank drains while they run. An entry keeps a copy of its
  // word, because a row of the same parity in a narrower CU below can write
  // the staging word again while the entry still waits.
  localparam int BANK_DEPTH = 8;

  logic [3:0] bank_busy;

  if (LANES > 4) begin : g_bank_queues
    logic [1:0] last_luma_halves;

    always_ff @(posedge clk) begin
      if (luma_valid) begin
        last_luma_halves <= {|luma_enable[7:4], |luma_enable[3:0]};
      end
    end

    // Scan order within the pair, odd rows run right to left
    logic [3:0]  first_word;
    logic [3:0]  second_word;
    logic        first_used;
    logic        second_used;
    logic [31:0] first_data;
    logic [31:0] second_data;

    assign first_word = {last_luma_word[3:1], last_luma_row[0]};
    assign second_word = {last_luma_word[3:1], !last_luma_row[0]};
    assign first_used = last_luma_row[0] ? last_luma_halves[1] : last_luma_halves[0];
    assign second_used = last_luma_row[0] ? last_luma_halves[0] : last_luma_halves[1];
    assign first_data = luma_buffer[last_luma_parity][first_word];
    assign second_data = luma_buffer[last_luma_parity][second_word];

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic [40:0] bank_entry [BANK_DEPTH];
      logic [2:0]  bank_write;
      logic [2:0]  bank_read;
      logic [3:0]  bank_count;
      logic        bank_hit;
      logic [40:0] first_entry;
      logic [40:0] second_entry;

      assign bank_hit = last_luma_valid && last_luma_row[1:0] == 2'(bank);
      assign first_entry = {last_luma_slot, last_luma_row[5:2], first_word, first_data};
      assign second_entry = {last_luma_slot, last_luma_row[5:2], second_word, second_data};

      // An empty queue passes the first word straight to the bank
      logic        first_needed;
      logic        second_needed;
      logic        bank_bypass;
      logic        bank_pop;
      logic        push_first;
      logic        push_second;
      logic [40:0] leaving_entry;

      assign first_needed = bank_hit && first_used;
      assign second_needed = bank_hit && second_used;
      assign bank_bypass = bank_count == 4'd0 && (first_needed || second_needed);
      assign bank_pop = bank_count != 4'd0;
      assign push_first = first_needed && bank_count != 4'd0;
      assign push_second = second_needed && (bank_count != 4'd0 || first_needed);

      always_ff @(posedge clk) begin
        if (push_first) begin
          bank_entry[bank_write] <= first_entry;
        end
        if (push_second) begin
          bank_entry[bank_write + 3'(push_first)] <= second_entry;
        end
      end

      assign leaving_entry = bank_bypass ? (first_needed ? first_entry : second_entry) : bank_entry[bank_read];
      assign bank_commit_valid[bank] = bank_pop || bank_bypass;
      assign bank_commit_slot[bank] = leaving_entry[40];
      assign bank_commit_address[bank * 8 +: 8] = leaving_entry[39:32];
      assign bank_commit_data[bank * 32 +: 32] = leaving_entry[31:0];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          bank_write <= 3'd0;
          bank_read <= 3'd0;
          bank_count <= 4'd0;
        end else begin
          bank_write <= bank_write + 3'(push_first) + 3'(push_second);
          if (bank_pop) begin
            bank_read <= bank_read + 3'd1;
          end
          bank_count <= bank_count + 4'(push_first) + 4'(push_second) - 4'(bank_pop);
        end
      end

      // Overflow check
      always @(posedge clk) begin
        if (rst_n) begin
          assert (5'(bank_count) + 5'(push_first) + 5'(push_second) - 5'(bank_pop) <= 5'(BANK_DEPTH));
        end
      end

      assign bank_busy[bank] = bank_count != 4'd0;
    end
  end else begin : g_shared_commit
    assign bank_commit_valid = 4'd0;
    assign bank_commit_slot = 4'd0;
    assign bank_commit_address = 32'd0;
    assign bank_commit_data = 128'd0;
    assign bank_busy = 4'd0;
  end

  // Chroma commits pass a short queue, since Cb and Cr share a bank
  logic       last_chroma_valid;
  logic       last_chroma_slot;
  logic [2:0] last_chroma_word;
  logic [4:0] last_chroma_row;
  logic [2:0] chroma_word_index;
  logic [3:0] queue_count;

  always_comb begin
    chroma_word_index = 3'd0;
    for (int word = 0; word < 8; word++) begin
      if (chroma_word[word]) begin
        chroma_word_index = 3'(word);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_chroma_valid <= 1'b0;
    end else begin
      last_chroma_valid <= chroma_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_valid) begin
      last_chroma_slot <= luma_slot;
      last_chroma_word <= chroma_word_index;
      last_chroma_row <= chroma_row;
    end
  end

  // The queue holds only bank and address. A word is read from the staging
  // buffer as it leaves, so it carries every byte written until then, and a
  // word that already waits is not queued again. A waiting word must leave
  // before another row of its parity writes it, which the stop limit keeps
  // true at 2 and 4 lanes and the row order at 8 lanes. The limit is higher
  // at 8 lanes because a window there queues a whole word.
  localparam int QUEUE_DEPTH = 8;
  localparam logic [3:0] STOP_LIMIT = (LANES > 4) ? 4'd4 : 4'd2;

  logic [9:0] queue_entry [QUEUE_DEPTH];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [9:0] cb_entry;
  logic [9:0] cr_entry;

  assign cb_entry = {last_chroma_row[1:0], last_chroma_slot, last_chroma_row[4:2], 1'b0, last_chroma_word};
  assign cr_entry = {last_chroma_row[1:0], last_chroma_slot, last_chroma_row[4:2], 1'b1, last_chroma_word};

  // A row writes its words in order, so only the two newest entries can
  // hold the word just written
  logic cb_waiting;
  logic cr_waiting;

  assign cb_waiting = (queue_count >= 4'd1 && queue_entry[queue_write - 3'd1] == cb_entry)
                      || (queue_count >= 4'd2 && queue_entry[queue_write - 3'd2] == cb_entry);
  assign cr_waiting = (queue_count >= 4'd1 && queue_entry[queue_write - 3'd1] == cr_entry)
                      || (queue_count >= 4'd2 && queue_entry[queue_write - 3'd2] == cr_entry);

  // An empty queue passes the Cb word straight to its bank and keeps only
  // the Cr word, so that both land within the latency budget.
  logic queue_bypass;
  logic push_cb;
  logic push_cr;

  assign queue_bypass = last_chroma_valid && queue_count == 4'd0;
  assign push_cb = last_chroma_valid && queue_count != 4'd0 && !cb_waiting;
  assign push_cr = last_chroma_valid && !cr_waiting;

  always_ff @(posedge clk) begin
    if (push_cb) begin
      queue_entry[queue_write] <= cb_entry;
    end
    if (push_cr) begin
      queue_entry[queue_write + 3'(push_cb)] <= cr_entry;
    end
  end

  logic [9:0] commit_entry;

  assign commit_entry = queue_bypass ? cb_entry : queue_entry[queue_read];
  assign chroma_commit_valid = queue_count != 4'd0 || queue_bypass;
  assign chroma_commit_bank = commit_entry[9:8];
  assign chroma_commit_address = commit_entry[7:0];
  assign chroma_commit_data = commit_entry[3] ? cr_buffer[commit_entry[8]][commit_entry[2:0]]
                                              : cb_buffer[commit_entry[8]][commit_entry[2:0]];

  logic queue_pop;

  assign queue_pop = queue_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_write <= queue_write + 3'(push_cb) + 3'(push_cr);
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(push_cb) + 4'(push_cr) - {3'd0, queue_pop};
    end
  end

  assign commit_backlog = queue_count > STOP_LIMIT;

  if (LANES > 4) begin : g_wide_status
    assign busy = luma_valid || chroma_valid || last_luma_valid || last_chroma_valid || queue_count != 4'd0
                  || |bank_busy || fetch_active;

    // Overflow check
    always @(posedge clk) begin
      if (rst_n) begin
        assert (5'(queue_count) + 5'(push_cb) + 5'(push_cr) - 5'(queue_pop) <= 5'(QUEUE_DEPTH));
      end
    end
  end else begin : g_narrow_status
    assign busy = luma_valid || chroma_valid || last_luma_valid || last_chroma_valid || queue_count != 4'd0
                  || fetch_active;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A waiting chroma entry must still own its staging word, that is, no other
  // row of its parity may have written the word since. The tag row of the word
  // is compared with the row of every entry on each edge out of reset. The
  // proof under tests/formal proves this block.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (queue_count <= 4'(QUEUE_DEPTH));
      assert (queue_write - queue_read == queue_count[2:0]);
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (4'(index) < queue_count) begin
          assert (chroma_tag_row[queue_entry[queue_read + 3'(index)][8]][queue_entry[queue_read + 3'(index)][2:0]]
                  == {queue_entry[queue_read + 3'(index)][6:4], queue_entry[queue_read + 3'(index)][9:8]});
        end
      end
    end
  end

endmodule
