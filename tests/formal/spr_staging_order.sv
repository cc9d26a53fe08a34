// ============================================================================
// spr_staging_order.sv : chroma queue order proof of spr_staging
// ============================================================================

module spr_staging_order #(
  parameter int SEPARATION = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctu_open,
  input  logic        luma_valid,
  input  logic        luma_slot,
  input  logic [5:0]  luma_row,
  input  logic [15:0] luma_word,
  input  logic [3:0]  luma_enable,
  input  logic [3:0]  luma_above,
  input  logic [31:0] luma_value,
  input  logic        chroma_valid,
  input  logic [7:0]  chroma_word,
  input  logic [3:0]  chroma_enable,
  input  logic [3:0]  chroma_above,
  input  logic [31:0] chroma_cb_value,
  input  logic [31:0] chroma_cr_value,
  input  logic        fetch_start,
  input  logic        fetch_slot,
  input  logic [5:0]  fetch_row,
  input  logic [2:0]  fetch_x0,
  input  logic [2:0]  fetch_width,
  input  logic [7:0]  fetch_above_ok,
  input  logic [31:0] luma_fetch_data,
  input  logic [31:0] chroma_fetch_data
);

  logic        fetch_done;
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

  spr_staging u_staging (.*);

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

  // Copies of the sequencer's fetching and fetch_wait registers
  logic fetching;
  logic fetch_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      fetch_wait <= 1'b0;
    end else begin
      fetch_wait <= fetch_start;
      if (fetch_start) begin
        fetching <= 1'b1;
      end else if (fetch_done) begin
        fetching <= 1'b0;
      end
    end
  end

  // A window issued in cycle t is a lane write in cycle t + 2
  logic issue_open;
  logic issue_open_1 = 1'b0;
  logic issue_open_2 = 1'b0;
  logic fetch_start_1 = 1'b0;

  assign issue_open = !commit_backlog && !fetching && !fetch_wait && !fetch_start;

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
      assume (!busy && !fetching && !fetch_wait);
    end
  end

  // ==========================================================================
  // Row separation
  // ==========================================================================

  // Two chroma rows of one parity are three luma rows apart, at least six
  // windows at four lanes, so a write of another row or slot comes at least
  // SEPARATION cycles after the last write of that parity.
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

  // A chroma commit reads a word that its own slot and row wrote last, and no
  // fetch runs while a commit leaves
  always_ff @(posedge clk) begin
    if (rst_n && chroma_commit_valid) begin
      assert (word_owner[chroma_commit_bank[0]][chroma_commit_address[2:0]]
              == {chroma_commit_address[7], chroma_commit_address[6:4], chroma_commit_bank});
      assert (!fetching && !fetch_wait);
    end
  end

  // ==========================================================================
  // Lemmas for the induction
  // ==========================================================================

  // Each is proved with the rest. Every waiting entry and the word in the
  // commit stage belong to the last row that wrote their parity, the queue
  // holds at most six entries, and the queue is empty while a fetch runs.
  logic [9:0] waiting_entry [8];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      waiting_entry[index] = u_staging.queue_entry[u_staging.queue_read + 3'(index)];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (u_staging.queue_count <= 4'd6);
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
      if (u_staging.fetch_scan || u_staging.luma_return_valid != 2'd0 || u_staging.chroma_return_valid != 2'd0) begin
        assert (u_staging.fetch_active);
      end
      if (u_staging.fetch_active) begin
        assert (fetching);
      end
      if (fetching || fetch_wait) begin
        assert (u_staging.queue_count == 4'd0 && !u_staging.last_chroma_valid && !chroma_valid);
      end
    end
  end

endmodule
