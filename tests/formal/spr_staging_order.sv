// ============================================================================
// spr_staging_order.sv : chroma queue order proof of spr_staging
// ============================================================================

module spr_staging_order #(
  parameter  int LANES      = 4,
  parameter  int SEPARATION = (LANES > 4) ? 4 : 7,
  parameter  bit LEMMAS     = 1'b1,
  localparam int LUMA_BYTES = (LANES > 4) ? 8 : 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctu_open,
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
  input  logic        fetch_start,
  input  logic        fetch_slot,
  input  logic [5:0]  fetch_read_row,
  input  logic [7:0]  fetch_read_blocks,
  input  logic [5:0]  fetch_row,
  input  logic [2:0]  fetch_x0,
  input  logic [2:0]  fetch_width,
  input  logic [7:0]  fetch_above_ok,
  input  logic [31:0] luma_fetch_data,
  input  logic [31:0] chroma_fetch_data
);

  logic        probe_held;
  logic        luma_commit_valid;
  logic        luma_commit_slot;
  logic [1:0]  luma_commit_bank;
  logic [7:0]  luma_commit_address;
  logic [31:0] luma_commit_data;
  logic        chroma_commit_valid;
  logic [1:0]  chroma_commit_bank;
  logic [7:0]  chroma_commit_address;
  logic [31:0] chroma_commit_data;
  logic        luma_fetch_valid;
  logic        luma_fetch_slot;
  logic [1:0]  luma_fetch_bank;
  logic [7:0]  luma_fetch_address;
  logic        chroma_fetch_valid;
  logic [1:0]  chroma_fetch_bank;
  logic [7:0]  chroma_fetch_address;
  logic [3:0]   bank_commit_valid;
  logic [3:0]   bank_commit_slot;
  logic [31:0]  bank_commit_address;
  logic [127:0] bank_commit_data;
  logic        busy;
  logic        commit_backlog;

  spr_staging #(
    .LANES(LANES)
  ) u_staging (.*);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
  end

  // ==========================================================================
  // Sequencer stall, as seen at the staging ports
  // ==========================================================================

  // A window issued in cycle t is a lane write in cycle t + 2. The other
  // stall terms of the sequencer only take windows away.
  logic issue_open;
  logic issue_open_1 = 1'b0;
  logic issue_open_2 = 1'b0;
  logic fetch_start_1 = 1'b0;

  assign issue_open = !commit_backlog;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_open_1 <= 1'b0;
      issue_open_2 <= 1'b0;
      fetch_start_1 <= 1'b0;
    end else begin
      issue_open_1 <= issue_open;
      issue_open_2 <= issue_open_1;
      fetch_start_1 <= fetch_start;
    end
  end

  always_comb begin
    if (luma_valid || chroma_valid) begin
      assume (issue_open_2 && !fetch_start_1);
    end
    if (chroma_valid) begin
      assume (chroma_word != 8'd0 && (chroma_word & (chroma_word - 8'd1)) == 8'd0);
    end
    if (fetch_start) begin
      assume (!busy);
    end
  end

  // While a fetch runs, chroma is written only by the first row of its CU,
  // the parity other than that of the row above
  always_comb begin
    if (chroma_valid && u_staging.fetch_active) begin
      assume (luma_row[1] == u_staging.request_row[1]);
    end
  end

  // ==========================================================================
  // Row separation
  // ==========================================================================

  // Two chroma rows of one parity are three luma rows apart, at least six
  // windows at four lanes and three at eight, so a write of another row or
  // slot comes at least SEPARATION cycles after the last write of that
  // parity.
  logic [5:0] parity_owner [2];
  logic [3:0] parity_age [2] = '{4'd15, 4'd15};
  logic [5:0] write_owner;
  logic       write_parity;

  assign write_owner = {luma_slot, luma_row[5:1]};
  assign write_parity = luma_row[1];

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (chroma_valid && write_parity == 1'(parity)) begin
        parity_owner[parity] <= write_owner;
        parity_age[parity] <= 4'd1;
      end else if (parity_age[parity] != 4'd15) begin
        parity_age[parity] <= parity_age[parity] + 4'd1;
      end
    end
  end

  always_comb begin
    if (chroma_valid && write_owner != parity_owner[write_parity]) begin
      assume (parity_age[write_parity] >= 4'(SEPARATION));
    end
  end

  // ==========================================================================
  // Odd row after each chroma row, eight lanes
  // ==========================================================================

  // At eight lanes every window of an even row writes a chroma word of its
  // own, and the odd row after it has as many windows and writes no chroma.
  // A chroma write of another row therefore follows at least as many cycles
  // without chroma as the last chroma row wrote words.
  if (LANES > 4) begin : g_row_gap
    logic [5:0] row_owner;
    logic [7:0] row_last_word;
    logic [3:0] row_words = 4'd0;
    logic [3:0] row_quiet = 4'd0;
    logic       row_repeat;

    always_ff @(posedge clk) begin
      if (chroma_valid) begin
        row_owner <= write_owner;
        row_last_word <= chroma_word;
        row_quiet <= 4'd0;
        row_repeat <= row_words != 4'd0 && write_owner == row_owner && chroma_word == row_last_word;
        if (row_words == 4'd0 || write_owner != row_owner) begin
          row_words <= 4'd1;
        end else if (chroma_word != row_last_word && row_words != 4'd8) begin
          row_words <= row_words + 4'd1;
        end
      end else if (row_quiet != 4'd8) begin
        row_quiet <= row_quiet + 4'd1;
      end
    end

    // An even row runs left to right, so its words come in order
    always_comb begin
      if (chroma_valid && row_words != 4'd0) begin
        if (write_owner != row_owner) begin
          assume (row_quiet >= row_words && write_parity != row_owner[0]);
        end else begin
          assume (chroma_word >= row_last_word);
        end
      end
    end
  end

  // ==========================================================================
  // Commit order at the ports
  // ==========================================================================

  // Slot and row of the last lane write of each staging word
  logic [5:0] word_owner [2][8];

  always_ff @(posedge clk) begin
    for (int word = 0; word < 8; word++) begin
      if (chroma_valid && chroma_word[word]) begin
        word_owner[write_parity][word] <= write_owner;
      end
    end
  end

  // A chroma commit reads a word that its own slot and row wrote last, and
  // never meets a fetch read on one macro
  always_ff @(posedge clk) begin
    if (rst_n && chroma_commit_valid) begin
      assert (word_owner[chroma_commit_bank[0]][chroma_commit_address[2:0]]
              == {chroma_commit_address[7], chroma_commit_address[6:4], chroma_commit_bank});
      assert (!chroma_fetch_valid || chroma_fetch_bank[0] != chroma_commit_bank[0]);
    end
  end

  // ==========================================================================
  // Lemmas for the induction
  // ==========================================================================

  // Each is proved with the rest. Every waiting entry and the word in the
  // commit stage belong to the last row that wrote their parity, the queue
  // holds at most six entries at four lanes and eight at eight lanes, and
  // while a fetch runs they all have the parity of the fetch's CU row.
  localparam logic [3:0] QUEUE_BOUND = (LANES > 4) ? 4'd8 : 4'd6;

  logic [9:0] waiting_entry [8];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      waiting_entry[index] = u_staging.queue_entry[u_staging.queue_read + 3'(index)];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && LEMMAS) begin
      assert (u_staging.queue_count <= QUEUE_BOUND);
      for (int index = 0; index < 8; index++) begin
        if (4'(index) < u_staging.queue_count) begin
          assert ({waiting_entry[index][7], waiting_entry[index][6:4], waiting_entry[index][9:8]}
                  == parity_owner[waiting_entry[index][8]]);
        end
      end
      if (u_staging.last_chroma_valid) begin
        assert ({u_staging.last_chroma_slot, u_staging.last_chroma_row}
                == parity_owner[u_staging.last_chroma_row[0]]);
      end
      if (u_staging.luma_return_valid != 2'd0 || u_staging.chroma_return_valid != 2'd0) begin
        assert (u_staging.fetch_active);
      end
      if (u_staging.fetch_active) begin
        for (int index = 0; index < 8; index++) begin
          if (4'(index) < u_staging.queue_count) begin
            assert (waiting_entry[index][8] == u_staging.request_row[1]);
          end
        end
        if (u_staging.last_chroma_valid) begin
          assert (u_staging.last_chroma_row[0] == u_staging.request_row[1]);
        end
      end
    end
  end

  // Eight lanes
  // The odd row drains the queue behind each chroma row, so every waiting
  // entry belongs to the last chroma row, and the queue holds at most one
  // entry more than that row's words, less one for each cycle since its
  // last write.
  if (LANES > 4) begin : g_wide_lemmas
    logic [3:0] row_words;
    logic [3:0] row_quiet;
    logic [5:0] row_owner;
    logic [7:0] row_last_word;

    assign row_words = g_row_gap.row_words;
    assign row_quiet = g_row_gap.row_quiet;
    assign row_owner = g_row_gap.row_owner;
    assign row_last_word = g_row_gap.row_last_word;

    always_ff @(posedge clk) begin
      if (rst_n && LEMMAS) begin
        assert (row_words <= 4'd8 && row_quiet <= 4'd8);
        if (row_quiet == 4'd0) begin
          assert (u_staging.queue_count + 4'd1 <= row_words + 4'(g_row_gap.row_repeat) || row_words == 4'd0);
        end else begin
          assert (5'(u_staging.queue_count) + 5'(row_quiet) <= 5'(row_words) + 5'd1 || u_staging.queue_count == 4'd0);
        end
        assert (parity_age[0] != 4'd0 && parity_age[1] != 4'd0);
        if (row_words == 4'd0) begin
          assert (u_staging.queue_count == 4'd0 && !u_staging.last_chroma_valid);
          assert (parity_age[0] == 4'd15 && parity_age[1] == 4'd15);
        end else begin
          assert (parity_owner[row_owner[0]] == row_owner);
          assert (row_quiet == 4'd8 || parity_age[row_owner[0]] == row_quiet + 4'd1);
          assert ((row_quiet == 4'd0) == u_staging.last_chroma_valid);
        end
        if (u_staging.last_chroma_valid) begin
          assert ({u_staging.last_chroma_slot, u_staging.last_chroma_row} == row_owner);
          assert (word_owner[u_staging.last_chroma_row[0]][u_staging.last_chroma_word] == row_owner);
          assert (8'd1 << u_staging.last_chroma_word == row_last_word);
        end
        for (int index = 0; index < 8; index++) begin
          if (4'(index) < u_staging.queue_count) begin
            assert (word_owner[waiting_entry[index][8]][waiting_entry[index][2:0]]
                    == {waiting_entry[index][7], waiting_entry[index][6:4], waiting_entry[index][9:8]});
            assert ({waiting_entry[index][7], waiting_entry[index][6:4], waiting_entry[index][9:8]} == row_owner);
            assert (8'd1 << waiting_entry[index][2:0] <= row_last_word);
          end
        end
      end
    end
  end

endmodule
