// ============================================================================
// spr.sv : string and palette reconstruction unit, top level
// ============================================================================

module spr #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // descriptor stream
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // unmatched pixel stream
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [31:0]  pix_data,

  // sample stream
  output logic         smp_valid,
  input  logic         smp_ready,
  output logic [63:0]  smp_data,
  output logic [15:0]  smp_tag,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // fabric pass-through
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         fab_in_valid,
  input  logic [31:0]  fab_in_tag,
  input  logic [255:0] fab_in_data,
  output logic         fab_out_valid,
  output logic [31:0]  fab_out_tag,
  output logic [255:0] fab_out_data,

  // scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Window counts and luma bytes of a window
  localparam int COUNT_BITS = (LANES > 4) ? 4 : 3;
  localparam int LUMA_BYTES = (LANES > 4) ? 8 : 4;

  // Chains are stitched after placement
  assign scan_out = 17'd0;

  // ==========================================================================
  // Input side
  // ==========================================================================

  logic        fifo_valid;
  logic        fifo_ready;
  logic [63:0] fifo_data;
  logic        fifo_empty;

  spr_desc_fifo u_desc_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data (desc_data),
    .out_valid (fifo_valid),
    .out_ready (fifo_ready),
    .out_data  (fifo_data),
    .empty     (fifo_empty)
  );

  logic        pixel_valid;
  logic        pixel_ready;
  logic [23:0] pixel_data;
  logic        pixel_empty;

  spr_pix_buffer u_pix_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data (pix_data),
    .out_valid(pixel_valid),
    .out_ready(pixel_ready),
    .out_data (pixel_data),
    .empty    (pixel_empty)
  );

  // ==========================================================================
  // Sequencer and list
  // ==========================================================================

  logic        enable;
  logic        list_rebuild_valid;
  logic [31:0] list_rebuild_reuse;
  logic [5:0]  list_rebuild_size;
  logic        list_entry_valid;
  logic [4:0]  list_entry_index;
  logic [47:0] list_entry_pair;
  logic        list_switch;
  logic [4:0]  list_read_index;
  logic [23:0] list_read_value;
  logic        list_read_in_range;

  spr_ref_list u_ref_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rebuild_valid (list_rebuild_valid),
    .rebuild_reuse (list_rebuild_reuse),
    .rebuild_size  (list_rebuild_size),
    .entry_valid   (list_entry_valid),
    .entry_index   (list_entry_index),
    .entry_pair    (list_entry_pair),
    .switch_valid  (list_switch),
    .read_index    (list_read_index),
    .read_value    (list_read_value),
    .read_in_range (list_read_in_range)
  );

  logic        window_valid;
  logic        window_slot;
  logic [2:0]  window_x0;
  logic [2:0]  window_width;
  logic [5:0]  window_row;
  logic        window_first_row;
  logic        window_top_row;
  logic [7:0]  window_above_ok;
  logic [5:0]  window_column;
  logic [COUNT_BITS-1:0] window_a_count;
  logic [COUNT_BITS-1:0] window_b_count;
  logic [1:0]  window_a_kind;
  logic [1:0]  window_b_kind;
  logic [23:0] window_a_value;
  logic [23:0] window_b_value;
  logic [23:0] window_pixel;
  logic        window_a_start;
  logic [2:0]  window_a_causes;
  logic [2:0]  window_b_causes;
  logic        window_early;

  logic        staging_busy;
  logic        luma_valid;
  logic        chroma_valid;
  logic        commit_backlog;
  logic        fetch_start;
  logic [5:0]  fetch_row;
  logic [2:0]  fetch_x0;
  logic [2:0]  fetch_width;
  logic [7:0]  fetch_above_ok;
  logic [5:0]  fetch_read_row;
  logic [7:0]  fetch_read_blocks;
  logic        probe_held;
  logic        lanes_busy;
  logic        ctu_open;
  logic        writer_slot;
  logic        close_valid;
  logic        close_slot;
  logic [63:0] close_map;
  logic [4:0]  close_tag;
  logic        drain_ready;
  logic [7:0]  sequencer_causes;
  logic [2:0]  sequencer_errors;
  logic        ctu_closed;
  logic [15:0] ctu_cycles;
  logic        sequencer_idle;

  spr_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (enable),
    .desc_valid        (fifo_valid),
    .desc_ready        (fifo_ready),
    .desc_data         (fifo_data),
    .pix_valid         (pixel_valid),
    .pix_ready         (pixel_ready),
    .pix_data          (pixel_data),
    .list_rebuild_valid(list_rebuild_valid),
    .list_rebuild_reuse(list_rebuild_reuse),
    .list_rebuild_size (list_rebuild_size),
    .list_entry_valid  (list_entry_valid),
    .list_entry_index  (list_entry_index),
    .list_entry_pair   (list_entry_pair),
    .list_switch       (list_switch),
    .list_read_index   (list_read_index),
    .list_read_value   (list_read_value),
    .list_read_in_range(list_read_in_range),
    .window_valid      (window_valid),
    .window_slot       (window_slot),
    .window_x0         (window_x0),
    .window_width      (window_width),
    .window_row        (window_row),
    .window_first_row  (window_first_row),
    .window_top_row    (window_top_row),
    .window_above_ok   (window_above_ok),
    .window_column     (window_column),
    .window_a_count    (window_a_count),
    .window_b_count    (window_b_count),
    .window_a_kind     (window_a_kind),
    .window_b_kind     (window_b_kind),
    .window_a_value    (window_a_value),
    .window_b_value    (window_b_value),
    .window_pixel      (window_pixel),
    .window_a_start    (window_a_start),
    .window_a_causes   (window_a_causes),
    .window_b_causes   (window_b_causes),
    .window_early      (window_early),
    .pipeline_busy     (window_valid || staging_busy),
    .commit_backlog    (commit_backlog),
    .fetch_start       (fetch_start),
    .fetch_read_row    (fetch_read_row),
    .fetch_read_blocks (fetch_read_blocks),
    .fetch_row         (fetch_row),
    .fetch_x0          (fetch_x0),
    .fetch_width       (fetch_width),
    .fetch_above_ok    (fetch_above_ok),
    .probe_held        (probe_held),
    .lanes_busy        (lanes_busy),
    .ctu_open          (ctu_open),
    .writer_slot       (writer_slot),
    .close_valid       (close_valid),
    .close_slot        (close_slot),
    .close_map         (close_map),
    .close_tag         (close_tag),
    .drain_ready       (drain_ready),
    .cause_set         (sequencer_causes),
    .error_add         (sequencer_errors),
    .ctu_closed        (ctu_closed),
    .ctu_cycles        (ctu_cycles),
    .idle              (sequencer_idle)
  );

  // ==========================================================================
  // Lanes and staging
  // ==========================================================================

  logic        luma_slot;
  logic [5:0]  luma_row;
  logic [15:0] luma_word;
  logic [LUMA_BYTES-1:0]   luma_enable;
  logic [LUMA_BYTES-1:0]   luma_above;
  logic [LUMA_BYTES*8-1:0] luma_value;
  logic [7:0]  chroma_word;
  logic [3:0]  chroma_enable;
  logic [3:0]  chroma_above;
  logic [31:0] chroma_cb_value;
  logic [31:0] chroma_cr_value;
  logic [7:0]  lane_causes;
  logic [2:0]  lane_errors;

  spr_lanes #(
    .LANES(LANES)
  ) u_lanes (
    .clk             (clk),
    .rst_n           (rst_n),
    .window_valid    (window_valid),
    .window_slot     (window_slot),
    .window_x0       (window_x0),
    .window_width    (window_width),
    .window_row      (window_row),
    .window_first_row(window_first_row),
    .window_top_row  (window_top_row),
    .window_above_ok (window_above_ok),
    .window_column   (window_column),
    .window_a_count  (window_a_count),
    .window_b_count  (window_b_count),
    .window_a_kind   (window_a_kind),
    .window_b_kind   (window_b_kind),
    .window_a_value  (window_a_value),
    .window_b_value  (window_b_value),
    .window_pixel    (window_pixel),
    .window_a_start  (window_a_start),
    .window_a_causes (window_a_causes),
    .window_b_causes (window_b_causes),
    .window_early    (window_early),
    .luma_valid      (luma_valid),
    .luma_slot       (luma_slot),
    .luma_row        (luma_row),
    .luma_word       (luma_word),
    .luma_enable     (luma_enable),
    .luma_above      (luma_above),
    .luma_value      (luma_value),
    .chroma_valid    (chroma_valid),
    .chroma_word     (chroma_word),
    .chroma_enable   (chroma_enable),
    .chroma_above    (chroma_above),
    .chroma_cb_value (chroma_cb_value),
    .chroma_cr_value (chroma_cr_value),
    .cause_set       (lane_causes),
    .error_add       (lane_errors)
  );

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
  logic [31:0] luma_fetch_data;
  logic        chroma_fetch_valid;
  logic [1:0]  chroma_fetch_bank;
  logic [7:0]  chroma_fetch_address;
  logic [31:0] chroma_fetch_data;
  logic [3:0]   bank_commit_valid;
  logic [3:0]   bank_commit_slot;
  logic [31:0]  bank_commit_address;
  logic [127:0] bank_commit_data;

  // A CU below another starts when the lanes hold no window. Eight lanes
  // do not wait for the last staging write, whose tags the probe counts.
  if (LANES > 4) begin : g_lanes_busy_ahead
    assign lanes_busy = window_valid;
  end else begin : g_lanes_busy
    assign lanes_busy = window_valid || luma_valid || chroma_valid;
  end

  spr_staging #(
    .LANES(LANES)
  ) u_staging (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .ctu_open             (ctu_open),
    .luma_valid           (luma_valid),
    .luma_slot            (luma_slot),
    .luma_row             (luma_row),
    .luma_word            (luma_word),
    .luma_enable          (luma_enable),
    .luma_above           (luma_above),
    .luma_value           (luma_value),
    .chroma_valid         (chroma_valid),
    .chroma_word          (chroma_word),
    .chroma_enable        (chroma_enable),
    .chroma_above         (chroma_above),
    .chroma_cb_value      (chroma_cb_value),
    .chroma_cr_value      (chroma_cr_value),
    .fetch_start          (fetch_start),
    .fetch_read_row       (fetch_read_row),
    .fetch_read_blocks    (fetch_read_blocks),
    .fetch_slot           (writer_slot),
    .fetch_row            (fetch_row),
    .fetch_x0             (fetch_x0),
    .fetch_width          (fetch_width),
    .fetch_above_ok       (fetch_above_ok),
    .probe_held           (probe_held),
    .luma_commit_valid    (luma_commit_valid),
    .luma_commit_slot     (luma_commit_slot),
    .luma_commit_bank     (luma_commit_bank),
    .luma_commit_address  (luma_commit_address),
    .luma_commit_data     (luma_commit_data),
    .chroma_commit_valid  (chroma_commit_valid),
    .chroma_commit_bank   (chroma_commit_bank),
    .chroma_commit_address(chroma_commit_address),
    .chroma_commit_data   (chroma_commit_data),
    .luma_fetch_valid     (luma_fetch_valid),
    .luma_fetch_slot      (luma_fetch_slot),
    .luma_fetch_bank      (luma_fetch_bank),
    .luma_fetch_address   (luma_fetch_address),
    .luma_fetch_data      (luma_fetch_data),
    .chroma_fetch_valid   (chroma_fetch_valid),
    .chroma_fetch_bank    (chroma_fetch_bank),
    .chroma_fetch_address (chroma_fetch_address),
    .chroma_fetch_data    (chroma_fetch_data),
    .bank_commit_valid    (bank_commit_valid),
    .bank_commit_slot     (bank_commit_slot),
    .bank_commit_address  (bank_commit_address),
    .bank_commit_data     (bank_commit_data),
    .busy                 (staging_busy),
    .commit_backlog       (commit_backlog)
  );

  // ==========================================================================
  // Sample buffer and drain
  // ==========================================================================

  logic        drain_luma_valid;
  logic        drain_slot;
  logic        drain_bank_high;
  logic [7:0]  drain_luma_address;
  logic        drain_chroma_valid;
  logic [7:0]  drain_chroma_address;
  logic        drain_chroma_grant;
  logic [31:0] drain_upper_data;
  logic [31:0] drain_lower_data;

  spr_sample_buffer #(
    .LANES(LANES)
  ) u_sample_buffer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .luma_commit_valid    (luma_commit_valid),
    .luma_commit_slot     (luma_commit_slot),
    .luma_commit_bank     (luma_commit_bank),
    .luma_commit_address  (luma_commit_address),
    .luma_commit_data     (luma_commit_data),
    .chroma_commit_valid  (chroma_commit_valid),
    .chroma_commit_bank   (chroma_commit_bank),
    .chroma_commit_address(chroma_commit_address),
    .chroma_commit_data   (chroma_commit_data),
    .bank_commit_valid    (bank_commit_valid),
    .bank_commit_slot     (bank_commit_slot),
    .bank_commit_address  (bank_commit_address),
    .bank_commit_data     (bank_commit_data),
    .luma_fetch_valid     (luma_fetch_valid),
    .luma_fetch_slot      (luma_fetch_slot),
    .luma_fetch_bank      (luma_fetch_bank),
    .luma_fetch_address   (luma_fetch_address),
    .luma_fetch_data      (luma_fetch_data),
    .chroma_fetch_valid   (chroma_fetch_valid),
    .chroma_fetch_bank    (chroma_fetch_bank),
    .chroma_fetch_address (chroma_fetch_address),
    .chroma_fetch_data    (chroma_fetch_data),
    .drain_luma_valid     (drain_luma_valid),
    .drain_slot           (drain_slot),
    .drain_bank_high      (drain_bank_high),
    .drain_luma_address   (drain_luma_address),
    .drain_chroma_valid   (drain_chroma_valid),
    .drain_chroma_address (drain_chroma_address),
    .drain_chroma_grant   (drain_chroma_grant),
    .drain_upper_data     (drain_upper_data),
    .drain_lower_data     (drain_lower_data)
  );

  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        tag_valid;
  logic [4:0]  tag_ctu;
  logic        tag_ready;
  logic        drain_busy;

  spr_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .close_valid   (close_valid),
    .close_slot    (close_slot),
    .close_map     (close_map),
    .close_tag     (close_tag),
    .ready         (drain_ready),
    .luma_valid    (drain_luma_valid),
    .slot          (drain_slot),
    .bank_high     (drain_bank_high),
    .luma_address  (drain_luma_address),
    .chroma_valid  (drain_chroma_valid),
    .chroma_address(drain_chroma_address),
    .chroma_grant  (drain_chroma_grant),
    .upper_data    (drain_upper_data),
    .lower_data    (drain_lower_data),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .tag_valid     (tag_valid),
    .tag_ctu       (tag_ctu),
    .tag_ready     (tag_ready),
    .busy          (drain_busy)
  );

  logic out_empty;

  spr_out_fifo u_out_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (beat_valid),
    .in_ready (beat_ready),
    .in_data  (beat_data),
    .tag_valid(tag_valid),
    .tag_ctu  (tag_ctu),
    .tag_ready(tag_ready),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data (smp_data),
    .smp_tag  (smp_tag),
    .empty    (out_empty)
  );

  // ==========================================================================
  // Registers and pass-through
  // ==========================================================================

  logic core_idle;

  assign core_idle = sequencer_idle && fifo_empty && pixel_empty && !drain_busy && out_empty;

  spr_regs #(
    .LANES(LANES)
  ) u_regs (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk       (clk),
    .rst_n     (rst_n),
    .fab_rst_n (fab_rst_n),
    .scan_en   (scan_en),
    .cause_set (sequencer_causes | lane_causes),
    .error_add (4'(sequencer_errors) + 4'(lane_errors)),
    .ctu_closed(ctu_closed),
    .ctu_cycles(ctu_cycles),
    .core_idle (core_idle),
    .enable    (enable)
  );

  spr_passthru u_passthru (
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .test_enable(scan_en),
    .in_valid   (fab_in_valid),
    .in_tag     (fab_in_tag),
    .in_data    (fab_in_data),
    .out_valid  (fab_out_valid),
    .out_tag    (fab_out_tag),
    .out_data   (fab_out_data)
  );

endmodule
