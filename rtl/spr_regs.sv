// ============================================================================
// spr_regs.sv : register file and status crossings
// ============================================================================

module spr_regs #(
  parameter int LANES = 4
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fab_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  cause_set,
  input  logic [3:0]  error_add,
  input  logic        ctu_closed,
  input  logic [15:0] ctu_cycles,
  input  logic        core_idle,
  output logic        enable
);

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h04;
  localparam logic [7:0] ADDR_STATUS      = 8'h08;
  localparam logic [7:0] ADDR_CAUSE       = 8'h0C;
  localparam logic [7:0] ADDR_ERROR_COUNT = 8'h10;
  localparam logic [7:0] ADDR_CTU_COUNT   = 8'h14;
  localparam logic [7:0] ADDR_CTU_CYCLES  = 8'h18;

  localparam logic [31:0] ID_VALUE = {16'h5350, 8'h01, 8'(LANES)};

  // No scan enable reaches this unit, so every clock gate here has its test
  // enable tied low.

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [31:0] error_count;
  logic [31:0] ctu_count;
  logic        error_clk;
  logic        ctu_clk;

  spr_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_add != 4'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  spr_clock_gate u_ctu_gate (
    .clk         (clk),
    .enable      (ctu_closed | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ctu_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n)
      error_count <= '0;
    else
      error_count <= error_count + 32'(error_add);
  end

  always_ff @(posedge ctu_clk) begin
    if (!rst_n)
      ctu_count <= '0;
    else
      ctu_count <= ctu_count + 32'd1;
  end

  // --------------------------------------------------------------------------
  // Status transfer request
  // --------------------------------------------------------------------------

  logic       status_req;
  logic       status_ack;
  logic       ack_sync;
  logic       transfer_start;
  logic [7:0] pending_causes;

  // The acknowledge synchronizer resets high so that after a core reset no
  // transfer starts until the register side has dropped an old acknowledge.
  spr_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_ack),
    .data_out (ack_sync)
  );

  assign transfer_start = rst_n & !status_req & !ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req     <= 1'b0;
      pending_causes <= '0;
    end else begin
      if (transfer_start)
        status_req <= 1'b1;
      else if (ack_sync)
        status_req <= 1'b0;
      pending_causes <= transfer_start ? cause_set : (pending_causes | cause_set);
    end
  end

  // --------------------------------------------------------------------------
  // Held data
  // --------------------------------------------------------------------------

  // Held data has no reset, so a core reset never changes it while the
  // register side may be sampling it.
  logic [31:0] held_error_count;
  logic [31:0] held_ctu_count;
  logic [15:0] held_ctu_cycles;
  logic        held_idle;
  logic [7:0]  held_causes;
  logic        held_clk;

  spr_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (transfer_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_error_count <= error_count;
    held_ctu_count   <= ctu_count;
    held_ctu_cycles  <= ctu_cycles;
    held_idle        <= core_idle;
    held_causes      <= pending_causes;
  end

  // ==========================================================================
  // Register side (reg_clk)
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic req_sync;
  logic core_rst_n_sync;
  logic fab_rst_n_sync;
  logic core_in_reset;
  logic fabric_in_reset;
  logic capture;

  spr_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (status_req),
    .data_out (req_sync)
  );

  spr_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (rst_n),
    .data_out (core_rst_n_sync)
  );

  spr_sync #(
    .RESET_VALUE (1'b1)
  ) u_fabric_reset_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (fab_rst_n),
    .data_out (fab_rst_n_sync)
  );

  assign core_in_reset   = !core_rst_n_sync;
  assign fabric_in_reset = !fab_rst_n_sync;
  assign capture         = req_sync & !status_ack;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      status_ack <= 1'b0;
    else
      status_ack <= req_sync;
  end

  // --------------------------------------------------------------------------
  // Shadows
  // --------------------------------------------------------------------------

  logic        shadow_clear;
  logic        shadow_idle;
  logic [31:0] shadow_error_count;
  logic [31:0] shadow_ctu_count;
  logic [15:0] shadow_ctu_cycles;
  logic        shadow_clk;

  assign shadow_clear = !reg_rst_n | core_in_reset;

  spr_clock_gate u_shadow_gate (
    .clk         (reg_clk),
    .enable      (capture | shadow_clear),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (shadow_clear) begin
      shadow_idle        <= 1'b1;
      shadow_error_count <= '0;
      shadow_ctu_count   <= '0;
      shadow_ctu_cycles  <= '0;
    end else begin
      shadow_idle        <= held_idle;
      shadow_error_count <= held_error_count;
      shadow_ctu_count   <= held_ctu_count;
      shadow_ctu_cycles  <= held_ctu_cycles;
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  logic access;
  logic cause_write;
  logic ctrl_write;

  assign access      = reg_req & !reg_ack;
  assign cause_write = access & reg_we & (reg_addr == ADDR_CAUSE);
  assign ctrl_write  = access & reg_we & (reg_addr == ADDR_CTRL);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= reg_req;
  end

  // --------------------------------------------------------------------------
  // CTRL and enable crossing
  // --------------------------------------------------------------------------

  logic ctrl_enable;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      ctrl_enable <= 1'b1;
    else if (ctrl_write)
      ctrl_enable <= reg_wdata[0];
  end

  spr_sync #(
    .RESET_VALUE (1'b1)
  ) u_enable_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ctrl_enable),
    .data_out (enable)
  );

  // --------------------------------------------------------------------------
  // CAUSE
  // --------------------------------------------------------------------------

  logic [7:0] cause;
  logic [7:0] cause_set_mask;
  logic [7:0] cause_clear_mask;
  logic       cause_clk;

  assign cause_set_mask   = capture ? held_causes : 8'd0;
  assign cause_clear_mask = cause_write ? reg_wdata[7:0] : 8'd0;

  spr_clock_gate u_cause_gate (
    .clk         (reg_clk),
    .enable      (capture | cause_write | !reg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (cause_clk)
  );

  // A set and a clear of the same bit in one cycle leave it set
  always_ff @(posedge cause_clk) begin
    if (!reg_rst_n)
      cause <= '0;
    else
      cause <= (cause & ~cause_clear_mask) | cause_set_mask;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        rdata_clk;

  // Shadows read their reset values as soon as the core is seen in reset,
  // one cycle ahead of the shadow clear.
  always_comb begin
    case (reg_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {31'd0, ctrl_enable};
      ADDR_STATUS:      read_value = {29'd0, fabric_in_reset, core_in_reset, shadow_idle | core_in_reset};
      ADDR_CAUSE:       read_value = {24'd0, cause};
      ADDR_ERROR_COUNT: read_value = core_in_reset ? 32'd0 : shadow_error_count;
      ADDR_CTU_COUNT:   read_value = core_in_reset ? 32'd0 : shadow_ctu_count;
      ADDR_CTU_CYCLES:  read_value = {16'd0, core_in_reset ? 16'd0 : shadow_ctu_cycles};
      default:          read_value = '0;
    endcase
  end

  spr_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      ((access & !reg_we) | !reg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n)
      reg_rdata <= '0;
    else
      reg_rdata <= read_value;
  end

endmodule
