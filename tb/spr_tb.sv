// ============================================================================
// spr_tb.sv : self-checking top-level testbench of spr
// ============================================================================

`timescale 1ns/1ps

module spr_tb;

  // ==========================================================================
  // Limits and modes
  // ==========================================================================

  localparam int MAX_DESC       = 65536;
  localparam int MAX_PIX        = 65536;
  localparam int MAX_SMP        = 65536;
  localparam int MAX_LAT        = 32768;
  localparam int MAX_ISSUE      = 8192;
  localparam int BEATS_PER_CTU  = 768;
  localparam int PROGRESS_LIMIT = 6000;
  localparam int LATENCY_LIMIT  = 11;
  localparam int MAX_ERRORS     = 8;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h04;
  localparam logic [7:0] ADDR_STATUS      = 8'h08;
  localparam logic [7:0] ADDR_CAUSE       = 8'h0C;
  localparam logic [7:0] ADDR_ERROR_COUNT = 8'h10;
  localparam logic [7:0] ADDR_CTU_COUNT   = 8'h14;
  localparam logic [7:0] ADDR_CTU_CYCLES  = 8'h18;

  typedef enum int {GAP_NONE, GAP_RANDOM, GAP_UNIFORM, GAP_BURST, GAP_ALTERNATE} gap_mode_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_TOGGLE, READY_STALL, READY_SHORT,
                    READY_LOW, READY_TAGS} ready_mode_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic [31:0]  pix_data = '0;
  logic         smp_valid;
  logic         smp_ready = 1'b0;
  logic [63:0]  smp_data;
  logic [15:0]  smp_tag;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         fab_in_valid = 1'b0;
  logic [31:0]  fab_in_tag = '0;
  logic [255:0] fab_in_data = '0;
  logic         fab_out_valid;
  logic [31:0]  fab_out_tag;
  logic [255:0] fab_out_data;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  spr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_tag       (smp_tag),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .fab_in_valid  (fab_in_valid),
    .fab_in_tag    (fab_in_tag),
    .fab_in_data   (fab_in_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_tag   (fab_out_tag),
    .fab_out_data  (fab_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name = "traffic";
  int unsigned seed = 1;
  int          error_total = 0;
  int          lanes = 0;

  longint      cycle_count = 0;
  longint      last_progress = 0;
  bit          case_active = 1'b0;
  bit          watchdog_hold = 1'b0;
  bit          core_abort = 1'b0;
  bit          core_checks_on = 1'b0;
  bit          reg_checks_on = 1'b0;
  bit          reg_busy = 1'b0;

  gap_mode_t   desc_gap_mode = GAP_RANDOM;
  gap_mode_t   pix_gap_mode = GAP_RANDOM;
  ready_mode_t ready_mode = READY_ALWAYS;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void fail(string message);
    $display("BENCH FAIL [%s] t=%0.3f ns cycle=%0d %s", test_name, $realtime, cycle_count, message);
    error_total++;
    if (error_total >= MAX_ERRORS) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, error_total);
      $finish;
    end
  endfunction

  function automatic void fail_fatal(string message);
    $display("BENCH FAIL [%s] t=%0.3f ns cycle=%0d %s", test_name, $realtime, cycle_count, message);
    error_total++;
    $finish;
  endfunction

  // ==========================================================================
  // Random streams
  // ==========================================================================

  // Own generator per stream, so one stream's draws never shift another's
  localparam int RNG_DESC = 0, RNG_PIX = 1, RNG_READY = 2, RNG_FAB = 3, RNG_MISC = 4;
  logic [63:0] rng_state [5];

  function automatic logic [63:0] splitmix(logic [63:0] value);
    logic [63:0] z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic void seed_streams(int unsigned value);
    for (int s = 0; s < 5; s++) begin
      rng_state[s] = splitmix({32'(value), 32'(s)});
      if (rng_state[s] == 0) rng_state[s] = 64'h1;
    end
  endfunction

  function automatic logic [31:0] draw(int stream);
    logic [63:0] x = rng_state[stream];
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    rng_state[stream] = x;
    return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int draw_range(int stream, int low, int high);
    return low + int'(draw(stream) % 32'(high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every domain samples the design STROBE before its rising edge and drives
  // SKEW after it. Verilator may commit a flop of the design before a bench
  // process resumed by the same edge runs, so nothing is sampled at the edge.
  localparam realtime STROBE = 0.1;
  localparam realtime SKEW   = 0.1;

  event    clk_strobe, fab_strobe, reg_strobe;
  real     period_ns = 1.111;
  realtime clk_high, clk_low;

  // Split each period into whole picoseconds so the period is not rounded up
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = real'(longint'(period_ns * 500.0)) / 1000.0;
    clk_low  = period_ns - clk_high;
    #0.137;
    forever begin
      clk = 1'b1;
      cycle_count++;
      #(clk_high);
      clk = 1'b0;
      #(clk_low - STROBE);
      -> clk_strobe;
      #(STROBE);
    end
  end

  initial begin
    #0.419;
    forever begin
      fab_clk = 1'b1;
      #0.5;
      fab_clk = 1'b0;
      #(0.5 - STROBE);
      -> fab_strobe;
      #(STROBE);
    end
  end

  initial begin
    #3.713;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #(5.0 - STROBE);
      -> reg_strobe;
      #(STROBE);
    end
  end

  task automatic clk_next();
    @(posedge clk);
    #(SKEW);
  endtask

  task automatic fab_next();
    @(posedge fab_clk);
    #(SKEW);
  endtask

  task automatic reg_next();
    @(posedge reg_clk);
    #(SKEW);
  endtask

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  logic [31:0] counts   [0:9];
  logic [63:0] desc_mem [0:MAX_DESC-1];
  logic [31:0] pix_mem  [0:MAX_PIX-1];
  logic [79:0] smp_mem  [0:MAX_SMP-1];
  logic [127:0] lat_mem [0:MAX_LAT-1];

  string  case_name = "";
  int     desc_total = 0;
  int     pix_total = 0;
  int     smp_total = 0;
  int     lat_total = 0;
  string  lat_file = "";
  int     lat_cycles = 0;
  int     lat_first [0:MAX_ISSUE-1];
  int     lat_count [0:MAX_ISSUE-1];
  int     max_ctu_positions = 0;
  int     shortest_string = 0;
  int     longest_string = 0;
  int     unmatched_runs = 0;
  int     most_cus = 0;
  int     most_cus_below = 0;

  function automatic int count_values(string path);
    int    fd;
    int    lines = 0;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    while ($fgets(line, fd) != 0) begin
      int position = 0;
      while (position < line.len() &&
             (line[position] == " " || line[position] == "\t" ||
              line[position] == "\n" || line[position] == "\r"))
        position++;
      if (position < line.len() && line[position] != "/") lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  function automatic bit load_vectors(string path, int expected, string kind);
    int found = count_values(path);
    if (found < 0) begin
      fail($sformatf("case %s: cannot open %s", case_name, path));
      return 1'b0;
    end
    if (found != expected) begin
      fail($sformatf("case %s: %s holds %0d values, counts.hex gives %0d",
                     case_name, path, found, expected));
      return 1'b0;
    end
    if (expected == 0) return 1'b1;
    case (kind)
      "desc":    $readmemh(path, desc_mem);
      "pix":     $readmemh(path, pix_mem);
      "smp":     $readmemh(path, smp_mem);
      "latency": $readmemh(path, lat_mem);
      default:   ;
    endcase
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string directory = {"tests/cases/", name};
    int    found;
    int    record_entry;

    case_name = name;
    found = count_values({directory, "/counts.hex"});
    if (found != 8 && found != 10) begin
      fail($sformatf("case %s: counts.hex missing or not 8 or 10 values (%0d)", name, found));
      return 1'b0;
    end
    foreach (counts[i]) counts[i] = '0;
    $readmemh({directory, "/counts.hex"}, counts);

    desc_total = int'(counts[0]);
    pix_total  = int'(counts[1]);
    smp_total  = int'(counts[2]);

    // Latency records of the lane count in use
    case (lanes)
      2:       begin lat_file = "latency_2.hex"; record_entry = 8; end
      4:       begin lat_file = "latency.hex";   record_entry = 6; end
      8:       begin lat_file = "latency_8.hex"; record_entry = 9; end
      default: begin
        fail($sformatf("case %s: no latency records are defined for %0d lanes", name, lanes));
        return 1'b0;
      end
    endcase
    if (found == 10 && ((counts[6] == 0) != (counts[8] == 0) || (counts[6] == 0) != (counts[9] == 0))) begin
      fail($sformatf("case %s: counts.hex gives %0d, %0d and %0d latency records at 4, 2 and 8 lanes",
                     name, counts[6], counts[8], counts[9]));
      return 1'b0;
    end

    // Eight entries give the records at 4 lanes only. A case without them
    // has none at any lane count, and any other case cannot be checked.
    if (record_entry < found) begin
      lat_total = int'(counts[record_entry]);
    end else if (counts[6] == 0) begin
      lat_total = 0;
    end else begin
      fail($sformatf("case %s: counts.hex holds 8 entries, none for the %s records of %0d lanes",
                     name, lat_file, lanes));
      return 1'b0;
    end
    if (desc_total > MAX_DESC || pix_total > MAX_PIX || smp_total > MAX_SMP ||
        lat_total > MAX_LAT) begin
      fail($sformatf("case %s: too large for the bench (%0d/%0d/%0d/%0d)",
                     name, desc_total, pix_total, smp_total, lat_total));
      return 1'b0;
    end

    if (!load_vectors({directory, "/desc.hex"}, desc_total, "desc")) return 1'b0;
    if (!load_vectors({directory, "/pix.hex"}, pix_total, "pix")) return 1'b0;
    if (!load_vectors({directory, "/smp.hex"}, smp_total, "smp")) return 1'b0;
    if (lat_total > 0 && !load_vectors({directory, "/", lat_file}, lat_total, "latency"))
      return 1'b0;

    // Latency records, grouped by issue cycle
    lat_cycles = 0;
    for (int i = 0; i < lat_total; i++) begin
      int kind = int'(lat_mem[i][127:124]);
      int number = int'(lat_mem[i][123:108]);
      if (number == lat_cycles) begin
        if (kind != 1 || number >= MAX_ISSUE) begin
          fail($sformatf("case %s: latency record %0d opens issue cycle %0d with kind %0d",
                         name, i, number, kind));
          return 1'b0;
        end
        lat_first[number] = i;
        lat_count[number] = 0;
        lat_cycles++;
      end
      else if (number != lat_cycles - 1 || (kind == 1 && int'(lat_mem[i - 1][127:124]) != 1)) begin
        fail($sformatf("case %s: latency record %0d of cycle %0d out of order", name, i, number));
        return 1'b0;
      end
      lat_count[number]++;
      if (kind == 1 && (int'(lat_mem[i][107:92]) >= desc_total || int'(lat_mem[i][79:64]) > pix_total)) begin
        fail($sformatf("case %s: latency record %0d names descriptor %0d, pixel %0d",
                       name, i, lat_mem[i][107:92], lat_mem[i][79:64]));
        return 1'b0;
      end
      if ((kind == 2 && int'(lat_mem[i][47:44]) > 11) || kind < 1 || kind > 2) begin
        fail($sformatf("case %s: latency record %0d is malformed (%h)", name, i, lat_mem[i]));
        return 1'b0;
      end
    end

    // Largest CTU extent, in scan positions
    max_ctu_positions = 0;
    for (int i = 0; i < desc_total; i++) begin
      if (desc_mem[i][63:60] == 4'd1) begin
        int positions = (int'(desc_mem[i][54:52]) + 1) * (int'(desc_mem[i][51:49]) + 1) * 64;
        if (positions > max_ctu_positions) max_ctu_positions = positions;
      end
    end

    // Shortest string and unmatched runs, which set the throughput bound
    shortest_string = 0;
    longest_string = 0;
    unmatched_runs = 0;
    for (int i = 0; i < desc_total; i++) begin
      if (desc_mem[i][63:60] == 4'd4) begin
        for (int s = 0; s < int'(desc_mem[i][59:58]); s++) begin
          logic [17:0] field = desc_mem[i][57 - 18 * s -: 18];
          int length = int'(field[16:5]) + 1;
          if (shortest_string == 0 || length < shortest_string) shortest_string = length;
          if (length > longest_string) longest_string = length;
        end
      end
      if (desc_mem[i][63:60] == 4'd5) unmatched_runs++;
    end

    // CUs of the CTU with the most, and those of them below the top row, for
    // the CU starts of the one-pixel rate
    most_cus = 0;
    most_cus_below = 0;
    begin
      int cus = 0;
      int below = 0;
      for (int i = 0; i < desc_total; i++) begin
        if (desc_mem[i][63:60] == 4'd1) begin
          cus = 0;
          below = 0;
        end
        if (desc_mem[i][63:60] == 4'd2) begin
          cus++;
          if (desc_mem[i][56:54] != 3'd0) below++;
        end
        if (cus > most_cus) begin
          most_cus = cus;
          most_cus_below = below;
        end
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Input stream drivers
  // ==========================================================================

  int     desc_accepted = 0;
  int     pix_accepted = 0;
  bit     desc_driver_busy = 1'b0;
  bit     pix_driver_busy = 1'b0;
  realtime desc_accept_time [0:MAX_DESC-1];
  longint desc_accept_cycle [0:MAX_DESC-1];
  realtime pix_accept_time [0:MAX_PIX-1];
  longint pix_accept_cycle [0:MAX_PIX-1];
  longint first_ctu_accept = 0;
  int     desc_pause_index = -1;
  bit     desc_paused = 1'b0;

  function automatic int next_gap(int stream, gap_mode_t mode);
    int pick;
    case (mode)
      GAP_NONE:      return 0;
      GAP_UNIFORM:   return draw_range(stream, 0, 20);
      GAP_ALTERNATE: return draw_range(stream, 0, 1);
      GAP_BURST: begin
        pick = draw_range(stream, 0, 3);
        return (pick == 0) ? draw_range(stream, 2, 6) : 0;
      end
      default: begin
        pick = draw_range(stream, 0, 15);
        if (pick < 8) return 0;
        if (pick < 14) return draw_range(stream, 1, 4);
        return draw_range(stream, 5, 40);
      end
    endcase
  endfunction

  // Drivers start at a drive point of clk. The descriptor driver holds
  // before descriptor desc_pause_index until a test moves the index on.
  task automatic drive_descriptors();
    desc_driver_busy = 1'b1;
    for (int i = 0; i < desc_total && !core_abort; i++) begin
      int gap;
      if (i == desc_pause_index) begin
        desc_valid  = 1'b0;
        desc_paused = 1'b1;
        while (i == desc_pause_index && !core_abort) clk_next();
        desc_paused = 1'b0;
      end

      gap = next_gap(RNG_DESC, desc_gap_mode);
      for (int g = 0; g < gap && !core_abort; g++) begin
        desc_valid = 1'b0;
        desc_data  = {draw(RNG_DESC), draw(RNG_DESC)};
        clk_next();
      end
      if (core_abort) break;

      desc_valid = 1'b1;
      desc_data  = desc_mem[i];
      @(clk_strobe);
      while (!desc_ready && !core_abort) @(clk_strobe);
      if (core_abort) break;
      clk_next();

      desc_accept_time[i]  = $realtime - SKEW;
      desc_accept_cycle[i] = cycle_count;
      desc_accepted++;
      last_progress = cycle_count;
      if (desc_mem[i][63:60] == 4'd1 && first_ctu_accept == 0) first_ctu_accept = cycle_count;
    end
    desc_valid = 1'b0;
    desc_driver_busy = 1'b0;
  endtask

  task automatic drive_pixels();
    pix_driver_busy = 1'b1;
    for (int i = 0; i < pix_total && !core_abort; i++) begin
      int gap = next_gap(RNG_PIX, pix_gap_mode);
      for (int g = 0; g < gap && !core_abort; g++) begin
        pix_valid = 1'b0;
        pix_data  = draw(RNG_PIX);
        clk_next();
      end
      if (core_abort) break;

      pix_valid = 1'b1;
      pix_data  = pix_mem[i];
      @(clk_strobe);
      while (!pix_ready && !core_abort) @(clk_strobe);
      if (core_abort) break;
      clk_next();

      pix_accept_time[i]  = $realtime - SKEW;
      pix_accept_cycle[i] = cycle_count;
      pix_accepted++;
      last_progress = cycle_count;
    end
    pix_valid = 1'b0;
    pix_driver_busy = 1'b0;
  endtask

  // ==========================================================================
  // Sample stream ready
  // ==========================================================================

  int ready_hold = 0;

  // Tag sweep: even CTUs release their last beat at once and measure the gap
  // to the next CTU's first beat; odd CTUs hold their last beat for that gap
  // less a swept offset, so that one of them leaves in the cycle that the
  // next CTU's tag enters the output FIFO's tag queue.
  localparam logic [10:0] LAST_BEAT_TAG = {2'd2, 6'd31, 3'd3};
  int     tag_ctu = 0;
  bit     tag_hold_done = 1'b0;
  longint tag_last_pop = 0;
  int     tag_gap = 0;

  function automatic int tag_hold_length();
    int offset = 1 + tag_ctu / 2;
    if (tag_ctu % 2 == 0 || tag_gap <= offset) return 0;
    return tag_gap - offset;
  endfunction


  always begin
    clk_next();
    case (ready_mode)
      READY_ALWAYS: smp_ready = 1'b1;
      READY_LOW:    smp_ready = 1'b0;
      READY_TOGGLE: smp_ready = !smp_ready;
      READY_RANDOM: smp_ready = (draw(RNG_READY) % 2) == 1;
      READY_STALL, READY_SHORT: begin
        if (ready_hold > 0) begin
          ready_hold--;
        end else if (smp_ready) begin
          smp_ready  = 1'b0;
          ready_hold = (ready_mode == READY_STALL) ? draw_range(RNG_READY, 150, 500)
                                                   : draw_range(RNG_READY, 0, 2);
        end else begin
          smp_ready  = 1'b1;
          ready_hold = (ready_mode == READY_STALL) ? draw_range(RNG_READY, 40, 300)
                                                   : draw_range(RNG_READY, 3, 40);
        end
      end
      READY_TAGS: begin
        if (ready_hold > 0) begin
          smp_ready = 1'b0;
          ready_hold--;
        end else if (smp_valid && smp_tag[10:0] == LAST_BEAT_TAG && !tag_hold_done) begin
          tag_hold_done = 1'b1;
          ready_hold = tag_hold_length();
          $display("tag sweep: CTU %0d, measured gap %0d, last beat held %0d cycles", tag_ctu, tag_gap, ready_hold);
          smp_ready = ready_hold == 0;
          if (ready_hold > 0) ready_hold--;
        end else begin
          smp_ready = 1'b1;
        end
      end
      default: smp_ready = 1'b1;
    endcase
  end

  always @(clk_strobe) begin
    if (ready_mode == READY_TAGS && smp_valid && smp_ready) begin
      if (smp_tag[10:0] == LAST_BEAT_TAG) begin
        tag_last_pop = cycle_count;
        tag_ctu++;
        tag_hold_done = 1'b0;
      end else if (smp_tag[10:0] == 11'd0 && tag_ctu % 2 == 1) begin
        tag_gap = int'(cycle_count - tag_last_pop);
      end
    end
  end

  // ==========================================================================
  // Sample stream check and core reset outputs
  // ==========================================================================

  int     beats_received = 0;
  int     beats_expected = 0;
  int     beat_run = 0;
  int     beat_run_max = 0;
  longint last_beat_cycle = 0;
  bit     rst_n_previous = 1'b1;

  // Values seen at a strobe are the ones the coming edge takes
  always @(clk_strobe) begin
    if (core_checks_on && !rst_n && !rst_n_previous) begin
      if (desc_ready) fail("desc_ready high during rst_n");
      if (pix_ready)  fail("pix_ready high during rst_n");
      if (smp_valid)  fail("smp_valid high during rst_n");
    end
    rst_n_previous = rst_n;

    if (core_checks_on && rst_n && smp_valid && smp_ready && !core_abort) begin
      if (beats_received >= beats_expected) begin
        fail($sformatf("extra sample beat %0d: tag %h data %h (case %s expects %0d)",
                       beats_received, smp_tag, smp_data, case_name, beats_expected));
      end else if ({smp_tag, smp_data} != smp_mem[beats_received]) begin
        fail($sformatf("case %s beat %0d: expected tag %h data %h, got tag %h data %h",
                       case_name, beats_received, smp_mem[beats_received][79:64],
                       smp_mem[beats_received][63:0], smp_tag, smp_data));
      end
      beats_received++;
      last_progress   = cycle_count;
      last_beat_cycle = cycle_count + 1;
      beat_run++;
      if (beat_run > beat_run_max) beat_run_max = beat_run;
    end else begin
      beat_run = 0;
    end
  end

  // ==========================================================================
  // Watchdogs
  // ==========================================================================

  real timeout_us = 400.0;

  initial begin
    void'($value$plusargs("timeout_us=%f", timeout_us));
    #(timeout_us * 1000.0);
    fail_fatal($sformatf("watchdog: run exceeded %0.1f us", timeout_us));
  end

  always @(clk_strobe) begin
    if (case_active && !watchdog_hold && cycle_count - last_progress > PROGRESS_LIMIT)
      fail_fatal($sformatf("watchdog: no progress for %0d cycles in case %s (desc %0d/%0d, pix %0d/%0d, beats %0d/%0d)",
                           PROGRESS_LIMIT, case_name, desc_accepted, desc_total,
                           pix_accepted, pix_total, beats_received, beats_expected));
  end

  // ==========================================================================
  // Sample buffer latency
  // ==========================================================================

  string macro_path [12];

  function automatic string macro_suffix(int macro);
    if (macro < 8) return $sformatf("u_luma_slot%0d_bank%0d.u_macro", macro / 4, macro % 4);
    return $sformatf("u_chroma_bank%0d.u_macro", macro - 8);
  endfunction

  // Escaped names of a flattened netlist may keep a backslash or a space
  function automatic string plain_path(string path);
    string result = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ") result = {result, path.substr(i, i)};
    return result;
  endfunction

  function automatic bit find_macro(int macro);
    string key;
    string plain;
    string suffix = macro_suffix(macro);
    if (macro_path[macro] != "") return 1'b1;
    if (sram_mirror_pkg::mirror.first(key)) begin
      do begin
        int start;
        plain = plain_path(key);
        start = plain.len() - suffix.len();
        if (start > 0 && plain.substr(start, plain.len() - 1) == suffix && plain[start - 1] == ".") begin
          macro_path[macro] = key;
          return 1'b1;
        end
      end while (sram_mirror_pkg::mirror.next(key));
    end
    return 1'b0;
  endfunction

  // Issue-cycle deadlines. A cycle is due 11 cycles after the acceptance of
  // each descriptor it serves, plus that descriptor's earlier cycles, and
  // after the pixel beat it takes. It is also due one cycle after the cycle
  // before, plus the CU-start wait that its first record carries. Deadlines
  // are settled in issue order, as descriptors and pixels are accepted.
  // A word counts only when written after the acceptance of the cycle's
  // first descriptor. The tail of a string can carry every byte of a word,
  // as the chroma word of a two-lane window does, and the design may write
  // it before the next descriptor arrives.
  longint  lat_deadline [0:MAX_ISSUE-1];
  realtime lat_accepted [0:MAX_ISSUE-1];
  bit      lat_known [0:MAX_ISSUE-1];
  int      lat_words_checked = 0;
  int      lat_chroma_late = 0;

  task automatic latency_schedule();
    longint previous = 0;
    for (int c = 0; c < lat_cycles; c++) lat_known[c] = 1'b0;
    for (int c = 0; c < lat_cycles && !core_abort; c++) begin
      longint  deadline = 0;
      realtime accepted = 0.0;
      for (int r = lat_first[c]; r < lat_first[c] + lat_count[c]; r++) begin
        int index = int'(lat_mem[r][107:92]);
        int pixel = int'(lat_mem[r][79:64]);
        if (lat_mem[r][127:124] != 4'd1) continue;
        while (desc_accepted <= index && !core_abort) @(clk_strobe);
        while (pix_accepted < pixel && !core_abort) @(clk_strobe);
        if (core_abort) return;
        if (desc_accept_cycle[index] + LATENCY_LIMIT + longint'(lat_mem[r][91:80]) > deadline)
          deadline = desc_accept_cycle[index] + LATENCY_LIMIT + longint'(lat_mem[r][91:80]);
        if (pixel > 0 && pix_accept_cycle[pixel - 1] + LATENCY_LIMIT > deadline)
          deadline = pix_accept_cycle[pixel - 1] + LATENCY_LIMIT;
        if (c > 0 && previous + 1 + longint'(lat_mem[r][63:56]) > deadline)
          deadline = previous + 1 + longint'(lat_mem[r][63:56]);
        if (r == lat_first[c]) accepted = desc_accept_time[index];
      end
      lat_deadline[c] = deadline;
      lat_accepted[c] = accepted;
      lat_known[c] = 1'b1;
      previous = deadline;
      fork
        automatic int number = c;
        check_issue_cycle(number);
      join_none
    end
  endtask

  function automatic bit latency_word_ok(int record, realtime accepted, output string found);
    int          macro = int'(lat_mem[record][47:44]);
    int          address = int'(lat_mem[record][43:36]);
    logic [3:0]  byte_mask = lat_mem[record][35:32];
    logic [31:0] expected = lat_mem[record][31:0];
    logic [31:0] bit_mask = {{8{byte_mask[3]}}, {8{byte_mask[2]}}, {8{byte_mask[1]}}, {8{byte_mask[0]}}};
    sram_mirror_pkg::word_write_t entry;

    if (!find_macro(macro) || !sram_mirror_pkg::mirror[macro_path[macro]].exists(address)) begin
      found = $sformatf("%s word %h never written", macro_suffix(macro), address);
      return 1'b0;
    end
    entry = sram_mirror_pkg::mirror[macro_path[macro]][address];
    found = $sformatf("%s word %h holds %h, written %0.3f ns after acceptance, expected %h mask %b",
                      macro_suffix(macro), address, entry.data, entry.written - accepted,
                      expected, byte_mask);
    return entry.written > accepted && ((entry.data ^ expected) & bit_mask) == 0;
  endfunction

  // A chroma word may land one cycle late where an issue cycle due one
  // cycle before or after writes the same chroma bank, because Cb and Cr
  // then need more writes than the single port takes. The luma words of an
  // issue cycle are due later by the bank-order allowance of its records,
  // and its chroma words and the deadlines after it are not. A word
  // that misses is followed until it lands, so that each case reports its
  // misses in full and fails once.
  localparam int LATE_SEARCH = 64;
  localparam int MISSES_SHOWN = 5;

  int lat_missed_cycles = 0;
  int lat_checks_done = 0;
  int lat_worst_late = 0;
  int lat_worst_cycle = -1;
  int lat_luma_allowed = 0;
  bit lat_cycle_missed [0:MAX_ISSUE-1];

  task automatic check_issue_cycle(int c);
    bit    shares_before = 1'b0;
    bit    shares_after = 1'b0;
    int    luma_allowance = 0;
    int    held [$];
    int    late [$];
    int    waited = 0;
    string found;

    for (int r = lat_first[c]; r < lat_first[c] + lat_count[c]; r++) begin
      if (lat_mem[r][127:124] != 4'd1) continue;
      shares_before |= lat_mem[r][55];
      shares_after |= lat_mem[r][54];
      if (int'(lat_mem[r][53:46]) > luma_allowance) luma_allowance = int'(lat_mem[r][53:46]);
    end
    lat_cycle_missed[c] = 1'b0;
    while (cycle_count < lat_deadline[c] && !core_abort) clk_next();
    if (core_abort) return;

    for (int r = lat_first[c]; r < lat_first[c] + lat_count[c]; r++) begin
      if (lat_mem[r][127:124] != 4'd2) continue;
      lat_words_checked++;
      if (luma_allowance > 0 && lat_mem[r][47:44] < 4'd8) begin
        held.push_back(r);
        lat_luma_allowed++;
      end else if (!latency_word_ok(r, lat_accepted[c], found)) begin
        late.push_back(r);
      end
    end

    while ((late.size() > 0 || held.size() > 0) && waited < luma_allowance + LATE_SEARCH &&
           !core_abort) begin
      bit shared;
      int still [$];
      clk_next();
      waited++;
      shared = (shares_before && c > 0 && lat_deadline[c] == lat_deadline[c - 1] + 1) ||
               (shares_after && c + 1 < lat_cycles && lat_known[c + 1] &&
                lat_deadline[c + 1] == lat_deadline[c] + 1);
      foreach (late[i]) begin
        bit chroma = lat_mem[late[i]][47:44] >= 4'd8;
        int due = chroma ? 0 : luma_allowance;
        if (!latency_word_ok(late[i], lat_accepted[c], found)) begin
          still.push_back(late[i]);
        end else if (waited == 1 && chroma && shared) begin
          lat_chroma_late++;
        end else begin
          latency_miss(c, late[i], due, waited - due, "landed");
        end
      end
      if (waited == luma_allowance) begin
        foreach (held[i])
          if (!latency_word_ok(held[i], lat_accepted[c], found)) still.push_back(held[i]);
        held.delete();
      end
      late = still;
    end
    foreach (late[i]) begin
      int due = (lat_mem[late[i]][47:44] >= 4'd8) ? 0 : luma_allowance;
      void'(latency_word_ok(late[i], lat_accepted[c], found));
      latency_miss(c, late[i], due, waited - due, found);
    end
    lat_checks_done++;
  endtask

  function automatic void latency_miss(int c, int record, int allowance, int cycles_late,
                                       string found);
    if (!lat_cycle_missed[c]) begin
      lat_cycle_missed[c] = 1'b1;
      lat_missed_cycles++;
    end
    if (cycles_late > lat_worst_late) begin
      lat_worst_late = cycles_late;
      lat_worst_cycle = c;
    end
    if (lat_missed_cycles <= MISSES_SHOWN)
      $display("latency miss: case %s issue cycle %0d due at cycle %0d + %0d, macro %0d word %h %0d cycles late (%s)",
               case_name, c, lat_deadline[c], allowance, lat_mem[record][47:44],
               lat_mem[record][43:36], cycles_late, found);
  endfunction

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  // Reference of the two stages. The data and tag flops load only when the
  // valid bit at their input is set, so they hold in every other cycle and
  // are checked in every cycle once loaded.
  int           fab_density = 50;
  bit           fab_seen_reset = 1'b0;
  bit           stage1_valid = 1'b0, stage2_valid = 1'b0;
  bit           stage1_known = 1'b0, stage2_known = 1'b0;
  logic [31:0]  stage1_tag = '0, stage2_tag = '0;
  logic [255:0] stage1_data = '0, stage2_data = '0;
  longint       fab_beats = 0;

  always begin
    logic [255:0] data;

    @(fab_strobe);
    if (fab_seen_reset) begin
      if (fab_out_valid != stage2_valid)
        fail($sformatf("fab_out_valid %0b, expected %0b", fab_out_valid, stage2_valid));
      if (stage2_known && (fab_out_tag != stage2_tag || fab_out_data != stage2_data))
        fail($sformatf("pass-through %s: expected tag %h data %h, got tag %h data %h",
                       stage2_valid ? "beat" : "hold", stage2_tag, stage2_data,
                       fab_out_tag, fab_out_data));
      if (stage2_valid) fab_beats++;
    end
    if (!fab_rst_n) fab_seen_reset = 1'b1;

    // State after the coming edge
    if (stage1_valid) begin
      stage2_tag   = stage1_tag;
      stage2_data  = stage1_data;
      stage2_known = stage1_known;
    end
    stage2_valid = fab_rst_n && stage1_valid;
    if (fab_in_valid) begin
      stage1_tag   = fab_in_tag;
      stage1_data  = fab_in_data;
      stage1_known = 1'b1;
    end
    stage1_valid = fab_rst_n && fab_in_valid;

    fab_next();
    for (int w = 0; w < 8; w++) data[w*32 +: 32] = draw(RNG_FAB);
    fab_in_valid = draw_range(RNG_FAB, 0, 99) < fab_density;
    fab_in_tag   = draw(RNG_FAB);
    fab_in_data  = data;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit reg_rst_n_previous = 1'b1;

  always @(reg_strobe) begin
    if (reg_checks_on && !reg_rst_n && !reg_rst_n_previous && reg_ack)
      fail("reg_ack high during reg_rst_n");
    if (reg_checks_on && reg_rst_n && reg_rst_n_previous && !reg_busy && reg_ack)
      fail("reg_ack high with no access in progress");
    reg_rst_n_previous = reg_rst_n;
  end

  // One four-phase access, with the port already held by the caller
  task automatic reg_handshake(bit write, logic [7:0] address, logic [31:0] wdata,
                               output logic [31:0] rdata, input bit release_reset = 1'b0);
    int waited;

    reg_next();
    if (release_reset) reg_rst_n = 1'b1;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = wdata;

    // Acknowledge one or two cycles after the register file sees the request
    waited = 0;
    do begin
      @(reg_strobe);
      waited++;
      if (waited == 1 && reg_ack)
        fail($sformatf("register %h: reg_ack high before the request was seen", address));
    end while (!reg_ack && waited < 3);
    if (!reg_ack)
      fail($sformatf("register %h: no reg_ack within two cycles (%s)", address,
                     write ? "write" : "read"));
    rdata = reg_rdata;

    reg_next();
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = draw(RNG_MISC);
    reg_wdata = draw(RNG_MISC);
    waited = 0;
    do begin
      @(reg_strobe);
      waited++;
      if (waited == 1 && !reg_ack)
        fail($sformatf("register %h: reg_ack fell before the request fell", address));
    end while (reg_ack && waited < 3);
    if (reg_ack) fail($sformatf("register %h: reg_ack stays high after the request fell", address));
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata);
    while (reg_busy) @(reg_strobe);
    reg_busy = 1'b1;
    reg_handshake(write, address, wdata, rdata);
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, draw(RNG_MISC), rdata);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, address, wdata, unused);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask,
                            string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)",
                     what, address, value, expected, mask));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(int cycles);
    clk_next();
    rst_n = 1'b0;
    repeat (cycles) clk_next();
    rst_n = 1'b1;
  endtask

  task automatic fab_reset(int cycles);
    fab_next();
    fab_rst_n = 1'b0;
    repeat (cycles) fab_next();
    fab_rst_n = 1'b1;
  endtask

  // The register port is kept idle around its own reset
  task automatic reg_reset(int cycles);
    while (reg_busy) @(reg_strobe);
    reg_busy = 1'b1;
    reg_next();
    reg_rst_n = 1'b0;
    repeat (cycles) reg_next();
    reg_rst_n = 1'b1;
    reg_busy = 1'b0;
  endtask

  task automatic power_on_reset(int core_cycles, int fab_cycles, int reg_cycles);
    fork
      core_reset(core_cycles);
      fab_reset(fab_cycles);
      reg_reset(reg_cycles);
    join
    core_checks_on = 1'b1;
    reg_checks_on  = 1'b1;
  endtask

  task automatic clear_cause();
    reg_write(ADDR_CAUSE, 32'hFF);
    reg_expect(ADDR_CAUSE, 32'h0, 32'hFFFF_FFFF, "CAUSE after clear");
  endtask

  // ==========================================================================
  // Case sequencing
  // ==========================================================================

  task automatic start_case(string name, gap_mode_t desc_gaps, gap_mode_t pix_gaps,
                            ready_mode_t ready);
    if (!load_case(name)) fail_fatal($sformatf("case %s cannot be loaded", name));
    desc_gap_mode    = desc_gaps;
    pix_gap_mode     = pix_gaps;
    ready_mode       = ready;
    desc_accepted    = 0;
    pix_accepted     = 0;
    beats_received   = 0;
    beats_expected   = smp_total;
    first_ctu_accept = 0;
    beat_run_max     = 0;
    last_progress    = cycle_count;
    case_active      = 1'b1;
    clk_next();
    fork
      drive_descriptors();
      drive_pixels();
    join_none
    if (lat_cycles > 0) begin
      fork
        latency_schedule();
      join_none
    end
  endtask

  task automatic wait_case_streams();
    while (desc_driver_busy || pix_driver_busy || beats_received < beats_expected)
      @(clk_strobe);
  endtask

  // Causes in tolerated_causes may read either way: they belong to traffic
  // dropped by a reset, whose last status transfer can land after it
  task automatic finish_case(logic [7:0] tolerated_causes = 8'h0);
    logic [31:0] status;
    bit          busy_seen = 1'b0;

    // STATUS must leave idle while the case is in flight
    while (desc_driver_busy || pix_driver_busy || beats_received < beats_expected) begin
      reg_read(ADDR_STATUS, status);
      if (!status[0]) busy_seen = 1'b1;
    end
    wait_case_streams();
    case_active = 1'b0;
    if (counts[7] != 0 && !busy_seen)
      fail($sformatf("case %s: STATUS read idle throughout the case", case_name));
    repeat (41) @(posedge reg_clk);

    if (desc_accepted != desc_total || pix_accepted != pix_total)
      fail($sformatf("case %s: accepted %0d of %0d descriptors and %0d of %0d pixels",
                     case_name, desc_accepted, desc_total, pix_accepted, pix_total));
    reg_expect(ADDR_CAUSE, counts[3] & 32'hFF, ~32'(tolerated_causes), {"CAUSE after case ", case_name});
    reg_expect(ADDR_ERROR_COUNT, counts[4], 32'hFFFF_FFFF, {"ERROR_COUNT after case ", case_name});
    reg_expect(ADDR_CTU_COUNT, counts[5], 32'hFFFF_FFFF, {"CTU_COUNT after case ", case_name});
    if (counts[5] == counts[7])
      reg_expect(ADDR_STATUS, 32'h1, 32'h7, {"STATUS after case ", case_name});
    $display("case %s done: %0d descriptors, %0d pixels, %0d beats", case_name,
             desc_accepted, pix_accepted, beats_received);
  endtask

  // Reset between cases, so every case starts from the state after rst_n
  task automatic reset_between_cases();
    core_reset(draw_range(RNG_MISC, 40, 60));
    clear_cause();
  endtask

  task automatic run_case(string name, gap_mode_t desc_gaps, gap_mode_t pix_gaps,
                          ready_mode_t ready);
    reset_between_cases();
    start_case(name, desc_gaps, pix_gaps, ready);
    finish_case();
  endtask

  // Stop the drivers and hold rst_n, dropping the traffic in flight
  task automatic abort_core(int cycles);
    core_abort = 1'b1;
    case_active = 1'b0;
    core_reset(cycles);
    while (desc_driver_busy || pix_driver_busy) @(clk_strobe);
    beats_expected = 0;
    beats_received = 0;
    core_abort = 1'b0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  string case_list [$];

  function automatic void default_cases(string names);
    string plus;
    int    start = 0;
    if ($value$plusargs("cases=%s", plus)) names = plus;
    case_list.delete();
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (i > start) case_list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic check_id();
    logic [31:0] value;
    reg_read(ADDR_ID, value);
    lanes = int'(value[7:0]);
    if (value[31:8] != 24'h5350_01)
      fail($sformatf("ID reads %h, expected 535001xx", value));
    if (lanes != 2 && lanes != 4 && lanes != 8)
      fail($sformatf("ID gives %0d lanes, the bench takes 2, 4 and 8", lanes));
  endtask

  task automatic run_cases(gap_mode_t desc_gaps, gap_mode_t pix_gaps, ready_mode_t ready);
    foreach (case_list[i]) run_case(case_list[i], desc_gaps, pix_gaps, ready);
  endtask

  // Workload and throughput figure
  task automatic test_workload();
    logic [31:0] value;
    int          cycles;
    longint      span;

    default_cases("workload");
    foreach (case_list[i]) begin
      reset_between_cases();
      start_case(case_list[i], GAP_NONE, GAP_NONE, READY_ALWAYS);
      finish_case();
      span = last_beat_cycle - first_ctu_accept;

      reg_read(ADDR_CTU_CYCLES, value);
      cycles = int'(value[15:0]);
      $display("FIGURE ctu_cycles %0d", cycles);
      $display("FIGURE lanes %0d", lanes);
      if (value[31:16] != 0) fail($sformatf("CTU_CYCLES upper bits set: %h", value));
      if (counts[5] != 0 && cycles == 0) fail("CTU_CYCLES reads zero after closed CTUs");

      // The bound holds for strings of at least max(4, LANES) pixels, because
      // one string starts a cycle. A case of shorter strings cannot show it.
      // One-pixel strings run at one pixel a cycle, plus the terms of
      // section 6 of the specification: 2 cycles a CU start, 3 more below
      // another CU (1 at 8 lanes), and 20 for the CTU start, fill and close.
      if (unmatched_runs == 0 && longest_string == 1) begin
        int bound = max_ctu_positions + 2 * most_cus + ((lanes > 4) ? 1 : 3) * most_cus_below + 20;
        $display("one-pixel bound %0d cycles a CTU", bound);
        if (cycles > bound)
          fail($sformatf("throughput: %0d cycles a CTU of one-pixel strings at %0d lanes exceeds %0d positions, %0d CU starts (%0d below another CU) and the CTU start (%0d)",
                         cycles, lanes, max_ctu_positions, most_cus, most_cus_below, bound));
      end
      else if (unmatched_runs > 0 || shortest_string < ((lanes > 4) ? lanes : 4))
        fail($sformatf("throughput: case %s has strings of %0d pixels and %0d unmatched runs, so the 6400 / LANES bound at %0d lanes does not apply (%0d x %0d = %0d)",
                       case_name, shortest_string, unmatched_runs, lanes, cycles, lanes,
                       cycles * lanes));
      else if (cycles * lanes > 6400)
        fail($sformatf("throughput: %0d cycles a CTU at %0d lanes exceeds 6400 / LANES",
                       cycles, lanes));
      if (counts[3] == 0 && cycles < max_ctu_positions / lanes)
        fail($sformatf("CTU_CYCLES %0d is below the %0d windows of a CTU", cycles,
                       max_ctu_positions / lanes));
      if (cycles > span)
        fail($sformatf("CTU_CYCLES %0d exceeds the %0d cycles from the first CTU start to the last beat",
                       cycles, span));
    end
  endtask

  // Latency of sample buffer writes
  // The back-to-back cases send descriptors and pixels with no gap, so that
  // pixels are buffered ahead of their runs.
  task automatic test_latency();
    default_cases("latency,b2b_strings,b2b_runs,b2b_words,b2b_chroma,b2b_banks");
    foreach (case_list[i]) begin
      bit back_to_back = case_list[i].len() > 3 && case_list[i].substr(0, 3) == "b2b_";
      reset_between_cases();
      lat_words_checked = 0;
      lat_chroma_late = 0;
      lat_missed_cycles = 0;
      lat_checks_done = 0;
      lat_worst_late = 0;
      lat_worst_cycle = -1;
      lat_luma_allowed = 0;
      start_case(case_list[i], back_to_back ? GAP_NONE : GAP_UNIFORM,
                 back_to_back ? GAP_NONE : GAP_RANDOM, READY_ALWAYS);
      if (lat_cycles == 0) fail($sformatf("case %s has no latency records", case_list[i]));
      finish_case();
      repeat (LATENCY_LIMIT + LATE_SEARCH) clk_next();
      if (lat_words_checked == 0 || lat_checks_done != lat_cycles)
        fail($sformatf("case %s: latency of %0d issue cycles not settled (%0d checked)",
                       case_list[i], lat_cycles, lat_checks_done));
      $display("case %s latency at %0d lanes (%s): %0d issue cycles, %0d words checked, %0d chroma words one cycle late on a shared bank, %0d luma words under a bank-order allowance",
               case_list[i], lanes, lat_file, lat_cycles, lat_words_checked, lat_chroma_late,
               lat_luma_allowed);
      if (lat_missed_cycles > 0)
        fail($sformatf("case %s latency: %0d of %0d issue cycles miss their deadline, worst by %0d cycles at issue cycle %0d",
                       case_list[i], lat_missed_cycles, lat_cycles, lat_worst_late, lat_worst_cycle));
    end
  endtask

  // FIFO occupancy, bypass and throughput
  task automatic test_fifo();
    int  low_run;
    int  held;
    default_cases("fifo");
    foreach (case_list[i]) begin
      run_case(case_list[i], GAP_NONE, GAP_NONE, READY_TOGGLE);
      run_case(case_list[i], GAP_ALTERNATE, GAP_ALTERNATE, READY_SHORT);
      run_case(case_list[i], GAP_BURST, GAP_BURST, READY_ALWAYS);

      // Fill both FIFOs under a held sample stream, then release it
      reset_between_cases();
      start_case(case_list[i], GAP_NONE, GAP_NONE, READY_LOW);
      watchdog_hold = 1'b1;
      low_run = 0;
      held = 0;
      while (low_run < 300 || held < 4000) begin
        @(clk_strobe);
        low_run = (desc_ready && desc_driver_busy) ? 0 : low_run + 1;
        held++;
      end
      $display("case %s: descriptor input %s after %0d accepted",
               case_name, desc_driver_busy ? "throttled" : "drained", desc_accepted);
      watchdog_hold = 1'b0;
      last_progress = cycle_count;
      beat_run_max  = 0;
      ready_mode    = READY_ALWAYS;
      finish_case();
      $display("case %s: longest run of back-to-back beats %0d", case_name, beat_run_max);
      if (smp_total >= 256 && beat_run_max < 256)
        fail($sformatf("case %s: longest run of back-to-back beats after release is %0d, below 256",
                       case_name, beat_run_max));
    end
  endtask

  // ==========================================================================
  // Cases with a paused descriptor stream
  // ==========================================================================

  // A CTU closed early drains in about 800 cycles at every lane count
  localparam int         CLOSE_LIMIT = 2000;
  localparam logic [7:0] CAUSE_EARLY = 8'h40;

  function automatic int next_descriptor(logic [3:0] kind, int from);
    for (int i = from; i < desc_total; i++)
      if (desc_mem[i][63:60] == kind) return i;
    return -1;
  endfunction

  // Move the pause at a strobe, so the driver sees it at its next drive point
  task automatic move_pause(int index);
    @(clk_strobe);
    desc_pause_index = index;
  endtask

  // Each CTU after the first is sent once the one before has left and
  // STATUS reads idle
  task automatic test_rebuild_idle();
    default_cases("rebuild_idle");
    foreach (case_list[i]) begin
      int ctus = 0;
      reset_between_cases();
      start_case(case_list[i], GAP_NONE, GAP_NONE, READY_ALWAYS);
      desc_pause_index = next_descriptor(4'd1, 1);
      while (desc_pause_index >= 0) begin
        ctus++;
        while (!desc_paused || beats_received < ctus * BEATS_PER_CTU) @(clk_strobe);
        repeat (41) @(posedge reg_clk);
        reg_expect(ADDR_STATUS, 32'h1, 32'h7, $sformatf("STATUS before CTU start %0d", ctus + 1));
        move_pause(next_descriptor(4'd1, desc_pause_index + 1));
      end
      finish_case();
    end
  endtask

  // Enable cleared while the last CU of the open CTU is short
  task automatic test_close_disabled();
    default_cases("close_disabled,close_disabled_wide");
    foreach (case_list[i]) begin
      longint released;

      reset_between_cases();
      start_case(case_list[i], GAP_NONE, GAP_NONE, READY_ALWAYS);
      desc_pause_index = next_descriptor(4'd1, 1);
      while (!desc_paused) @(clk_strobe);
      repeat (100) @(clk_strobe);
      reg_write(ADDR_CTRL, 32'h0);
      repeat (10) @(posedge reg_clk);
      watchdog_hold = 1'b1;
      move_pause(-1);
      released = cycle_count;

      // Open CTU closed and drained, next CTU start held
      while (beats_received < BEATS_PER_CTU && cycle_count - released < CLOSE_LIMIT)
        @(clk_strobe);
      if (beats_received < BEATS_PER_CTU)
        fail($sformatf("case %s: %0d of %0d beats of the open CTU sent within %0d cycles of a CTU start with enable clear",
                       case_name, beats_received, BEATS_PER_CTU, CLOSE_LIMIT));
      repeat (CLOSE_LIMIT / 2) @(clk_strobe);
      if (beats_received > BEATS_PER_CTU)
        fail($sformatf("case %s: %0d beats sent with enable clear, the CTU start after the first CTU must wait",
                       case_name, beats_received));
      repeat (41) @(posedge reg_clk);
      reg_expect(ADDR_CAUSE, 32'(CAUSE_EARLY), 32'hFF, {"CAUSE with the CTU start held, case ", case_name});
      reg_expect(ADDR_STATUS, 32'h0, 32'h7, {"STATUS with the CTU start held, case ", case_name});
      reg_expect(ADDR_CTU_COUNT, 32'h1, 32'hFFFF_FFFF, {"CTU_COUNT with the CTU start held, case ", case_name});

      reg_write(ADDR_CTRL, 32'h1);
      watchdog_hold = 1'b0;
      last_progress = cycle_count;
      finish_case();
    end
  endtask

  // The last header is accepted 109 cycles after the CTU start, when the
  // CUs before it have been written for at least 20 cycles at every lane
  // count. Its CU must fetch the row above and still meet 11 cycles.
  localparam int IDLE_HEADER_CYCLE = 109;

  // The issue stage takes the CTU start after the input register, the FIFO
  // bypass and the decode
  localparam int CTU_START_STAGES = 3;

  task automatic test_fetch_idle();
    logic [31:0] value;
    default_cases("fetch_idle");
    foreach (case_list[i]) begin
      int header;
      int earlier = 0;
      int positions;
      int bound;

      reset_between_cases();
      lat_words_checked = 0;
      lat_chroma_late = 0;
      lat_missed_cycles = 0;
      lat_checks_done = 0;
      lat_worst_late = 0;
      lat_worst_cycle = -1;
      lat_luma_allowed = 0;
      start_case(case_list[i], GAP_NONE, GAP_NONE, READY_ALWAYS);
      if (lat_cycles == 0) fail_fatal($sformatf("case %s has no latency records", case_name));
      header = desc_total - 1;
      while (header > 0 && desc_mem[header][63:60] != 4'd2) header--;
      desc_pause_index = header;
      for (int c = 0; c < lat_cycles; c++)
        if (int'(lat_mem[lat_first[c]][107:92]) < header) earlier++;

      // Release so that the header is accepted at its cycle
      while (!desc_paused || first_ctu_accept == 0 ||
             cycle_count < first_ctu_accept + IDLE_HEADER_CYCLE - 2)
        @(clk_strobe);
      if (lat_checks_done < earlier)
        fail($sformatf("case %s: %0d of %0d issue cycles before the pause settled at cycle %0d, the unit is not idle",
                       case_name, lat_checks_done, earlier, cycle_count));
      desc_pause_index = -1;
      finish_case();
      repeat (LATENCY_LIMIT + LATE_SEARCH) clk_next();
      if (lat_checks_done != lat_cycles)
        fail($sformatf("case %s: latency of %0d issue cycles not settled (%0d checked)",
                       case_name, lat_cycles, lat_checks_done));
      $display("case %s latency at %0d lanes (%s): %0d issue cycles, %0d after the pause, %0d words checked",
               case_name, lanes, lat_file, lat_cycles, lat_cycles - earlier, lat_words_checked);
      if (lat_missed_cycles > 0)
        fail($sformatf("case %s latency: %0d of %0d issue cycles miss their deadline, worst by %0d cycles at issue cycle %0d",
                       case_name, lat_missed_cycles, lat_cycles, lat_worst_late, lat_worst_cycle));

      // The last window is due 11 cycles after the Strings descriptor plus
      // its earlier windows, counted from the take of the CTU start
      positions = (int'(desc_mem[header][53:51]) + 1) * (int'(desc_mem[header][50:48]) + 1) * 64;
      bound = int'(desc_accept_cycle[header + 1] - first_ctu_accept) - CTU_START_STAGES +
              LATENCY_LIMIT + positions / lanes - 1;
      reg_read(ADDR_CTU_CYCLES, value);
      $display("case %s: header accepted %0d cycles after the CTU start, CTU_CYCLES %0d, bound %0d at %0d lanes",
               case_name, desc_accept_cycle[header] - first_ctu_accept, value, bound, lanes);
      if (int'(value) > bound)
        fail($sformatf("case %s: CTU_CYCLES %0d exceeds %0d at %0d lanes", case_name, value, bound, lanes));
    end
  endtask

  // Each header of block row 1 is held until the unit is quiet, so both find
  // it empty and start their fetch at once. The first has its row above
  // still in the staging buffer and the second must fetch it, which may not
  // delay its first window.
  localparam int HEADER_QUIET_CYCLES = 400;

  // Cycles from the acceptance of a Strings descriptor to the last write of
  // the first luma word of its first issue cycle
  function automatic int first_luma_cycles(int strings);
    for (int c = 0; c < lat_cycles; c++) begin
      if (int'(lat_mem[lat_first[c]][107:92]) != strings) continue;
      for (int r = lat_first[c]; r < lat_first[c] + lat_count[c]; r++) begin
        int macro = int'(lat_mem[r][47:44]);
        int address = int'(lat_mem[r][43:36]);
        if (lat_mem[r][127:124] != 4'd2 || macro >= 8) continue;
        if (!find_macro(macro) || !sram_mirror_pkg::mirror[macro_path[macro]].exists(address)) return -1;
        return int'((sram_mirror_pkg::mirror[macro_path[macro]][address].written
                     - desc_accept_time[strings]) / period_ns);
      end
    end
    return -1;
  endfunction

  task automatic test_fetch_header();
    default_cases("fetch_header");
    foreach (case_list[i]) begin
      int held [$];
      int cycles [2];

      reset_between_cases();
      lat_words_checked = 0;
      lat_chroma_late = 0;
      lat_missed_cycles = 0;
      lat_checks_done = 0;
      lat_worst_late = 0;
      lat_worst_cycle = -1;
      lat_luma_allowed = 0;
      start_case(case_list[i], GAP_NONE, GAP_NONE, READY_ALWAYS);
      if (lat_cycles == 0) fail_fatal($sformatf("case %s has no latency records", case_name));
      for (int d = 0; d < desc_total; d++)
        if (desc_mem[d][63:60] == 4'd2 && desc_mem[d][56:54] == 3'd1) held.push_back(d);
      if (held.size() != 2) fail_fatal($sformatf("case %s has %0d headers in block row 1, not 2", case_name, held.size()));

      // Hold each header until the unit is quiet
      desc_pause_index = held[0];
      foreach (held[h]) begin
        if (h > 0) move_pause(held[h]);
        while (desc_accepted < held[h] || !desc_paused) @(clk_strobe);
        repeat (HEADER_QUIET_CYCLES) @(clk_strobe);
      end
      move_pause(-1);
      finish_case();
      repeat (LATENCY_LIMIT + LATE_SEARCH) clk_next();
      if (lat_checks_done != lat_cycles)
        fail($sformatf("case %s: latency of %0d issue cycles not settled (%0d checked)",
                       case_name, lat_cycles, lat_checks_done));
      if (lat_missed_cycles > 0)
        fail($sformatf("case %s latency: %0d of %0d issue cycles miss their deadline, worst by %0d cycles at issue cycle %0d",
                       case_name, lat_missed_cycles, lat_cycles, lat_worst_late, lat_worst_cycle));

      // First luma word after each held header
      foreach (held[h]) cycles[h] = first_luma_cycles(held[h] + 1);
      $display("case %s: first luma word %0d cycles after the Strings descriptor with the row above held, %0d with it fetched, at %0d lanes",
               case_name, cycles[0], cycles[1], lanes);
      if (cycles[0] < 0 || cycles[1] < 0)
        fail($sformatf("case %s: first luma word of a held header not found", case_name));
      else if (cycles[1] > cycles[0])
        fail($sformatf("case %s: the first window after the header that fetches its row above is %0d cycles later than after the one that has it held, at %0d lanes",
                       case_name, cycles[1] - cycles[0], lanes));
    end
  endtask

  // The last header is rejected with its row above claimed. It is held
  // until even one pixel a cycle would have written every position before
  // it, so it reaches a quiet unit, where a fetch started for it would hold
  // back the close by the CTU end behind it.
  localparam int REJECT_QUIET_CYCLES = 1000;

  task automatic test_reject_idle();
    logic [31:0] value;
    default_cases("reject_idle");
    foreach (case_list[i]) begin
      int header;
      int span;

      reset_between_cases();
      start_case(case_list[i], GAP_NONE, GAP_NONE, READY_ALWAYS);
      header = desc_total - 1;
      while (header > 0 && desc_mem[header][63:60] != 4'd2) header--;
      desc_pause_index = header;
      while (!desc_paused) @(clk_strobe);
      repeat (REJECT_QUIET_CYCLES) @(clk_strobe);
      move_pause(-1);
      finish_case();

      // The CTU start and the CTU end reach the issue stage through the same
      // stages, and CTU_CYCLES counts the cycles of both takes
      span = int'(desc_accept_cycle[desc_total - 1] - first_ctu_accept) + 1;
      reg_read(ADDR_CTU_CYCLES, value);
      $display("case %s: CTU end accepted %0d cycles after the CTU start, CTU_CYCLES %0d at %0d lanes",
               case_name, span - 1, value, lanes);
      if (int'(value) != span)
        fail($sformatf("case %s: CTU_CYCLES %0d, expected %0d from the take of the CTU start to that of the CTU end at %0d lanes",
                       case_name, value, span, lanes));
    end
  endtask

  // ==========================================================================
  // Register tests
  // ==========================================================================

  // Undefined kinds, an empty Strings descriptor, a CTU end with no CTU open,
  // a string and a run with no CU open, then a CU header with no CTU open
  task automatic send_orphan_errors(output int errors, output logic [7:0] causes);
    logic [63:0] orphan [8];
    orphan[0] = 64'h0123_4567_89AB_CDEF;
    orphan[1] = 64'h7000_0000_0000_0000;
    orphan[2] = 64'hF000_0000_0000_0001;
    orphan[3] = 64'h4000_0000_0000_0000;
    orphan[4] = 64'h6000_0000_0000_0000;
    orphan[5] = {4'd4, 2'd1, 1'b1, 12'd3, 5'd0, 40'd0};
    orphan[6] = {4'd5, 12'd1, 48'd0};
    orphan[7] = {4'd2, 3'd0, 3'd0, 3'd0, 3'd0, 32'd0, 6'd0, 10'd0};

    for (int i = 0; i < 8; i++) begin
      desc_mem[i]  = orphan[i];
      lat_count[i] = 0;
    end
    pix_mem[0]     = 32'h0011_2233;
    pix_mem[1]     = 32'h0044_5566;
    case_name      = "orphan";
    desc_total     = 8;
    pix_total      = 2;
    smp_total      = 0;
    lat_total      = 0;
    desc_gap_mode  = GAP_RANDOM;
    pix_gap_mode   = GAP_RANDOM;
    desc_accepted  = 0;
    pix_accepted   = 0;
    beats_received = 0;
    beats_expected = 0;
    last_progress  = cycle_count;
    case_active    = 1'b1;
    clk_next();
    fork
      drive_descriptors();
      drive_pixels();
    join
    case_active = 1'b0;
    errors = 8;
    causes = 8'h23;
  endtask

  task automatic test_registers();
    int          errors;
    logic [7:0]  causes;
    int          stop_beats;

    // Reset values
    repeat (30) @(posedge reg_clk);
    reg_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL reset value");
    reg_expect(ADDR_STATUS, 32'h1, 32'h7, "STATUS after reset");
    reg_expect(ADDR_CAUSE, 32'h0, 32'hFFFF_FFFF, "CAUSE reset value");
    reg_expect(ADDR_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERROR_COUNT reset value");
    reg_expect(ADDR_CTU_COUNT, 32'h0, 32'hFFFF_FFFF, "CTU_COUNT reset value");
    reg_expect(ADDR_CTU_CYCLES, 32'h0, 32'hFFFF_FFFF, "CTU_CYCLES reset value");

    // Unmapped addresses and read-only registers ignore writes
    for (int address = 8'h1C; address < 256; address += 4) begin
      reg_write(8'(address), 32'hFFFF_FFFF);
      reg_expect(8'(address), 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_ERROR_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_CTU_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_CTU_CYCLES, 32'hFFFF_FFFF);
    check_id();
    reg_expect(ADDR_STATUS, 32'h1, 32'h7, "STATUS after write");
    reg_expect(ADDR_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERROR_COUNT after write");
    reg_expect(ADDR_CTU_COUNT, 32'h0, 32'hFFFF_FFFF, "CTU_COUNT after write");
    reg_expect(ADDR_CTU_CYCLES, 32'h0, 32'hFFFF_FFFF, "CTU_CYCLES after write");

    // Sticky causes, write one to clear
    send_orphan_errors(errors, causes);
    repeat (41) @(posedge reg_clk);
    reg_expect(ADDR_CAUSE, 32'(causes), 32'hFFFF_FFFF, "CAUSE after orphan descriptors");
    reg_expect(ADDR_ERROR_COUNT, 32'(errors), 32'hFFFF_FFFF, "ERROR_COUNT after orphan descriptors");
    reg_expect(ADDR_CTU_COUNT, 32'h0, 32'hFFFF_FFFF, "CTU_COUNT after orphan descriptors");
    reg_write(ADDR_CAUSE, 32'h0);
    reg_expect(ADDR_CAUSE, 32'(causes), 32'hFFFF_FFFF, "CAUSE after writing zero");
    reg_write(ADDR_CAUSE, 32'h2);
    reg_expect(ADDR_CAUSE, 32'(causes & 8'hFD), 32'hFFFF_FFFF, "CAUSE after clearing bit 1");
    reg_write(ADDR_CAUSE, 32'hFFFF_FFFF);
    reg_expect(ADDR_CAUSE, 32'h0, 32'hFFFF_FFFF, "CAUSE after clearing all");

    // Enable held low before the first CTU start
    default_cases("short,fifo");
    reset_between_cases();
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, 32'h1, "CTRL after clearing enable");
    repeat (10) clk_next();
    start_case(case_list[0], GAP_RANDOM, GAP_RANDOM, READY_ALWAYS);
    watchdog_hold = 1'b1;
    repeat (2000) clk_next();
    if (beats_received != 0)
      fail($sformatf("case %s: %0d beats sent with enable clear", case_name, beats_received));
    reg_write(ADDR_CTRL, 32'h1);
    watchdog_hold = 1'b0;
    last_progress = cycle_count;
    finish_case();

    // Enable cleared in mid-stream stops at a CTU boundary
    reset_between_cases();
    start_case(case_list[case_list.size() - 1], GAP_NONE, GAP_NONE, READY_ALWAYS);
    while (beats_received < 100) @(clk_strobe);
    reg_write(ADDR_CTRL, 32'h0);
    watchdog_hold = 1'b1;
    while (cycle_count - last_beat_cycle < 3000 && beats_received < beats_expected)
      @(clk_strobe);
    stop_beats = beats_received;
    $display("case %s: enable cleared, stopped after %0d of %0d beats", case_name,
             stop_beats, beats_expected);
    if (stop_beats % BEATS_PER_CTU != 0)
      fail($sformatf("case %s: enable cleared, output stopped inside a CTU after %0d beats",
                     case_name, stop_beats));
    reg_write(ADDR_CTRL, 32'h1);
    watchdog_hold = 1'b0;
    last_progress = cycle_count;
    finish_case();

    // An unmatched run with no CU open still waits for its pixels, so the
    // unit is not idle while they are missing
    reset_between_cases();
    clk_next();
    desc_valid = 1'b1;
    desc_data  = {4'd5, 12'd1, 48'd0};
    @(clk_strobe);
    while (!desc_ready) @(clk_strobe);
    clk_next();
    desc_valid = 1'b0;
    repeat (40) @(posedge reg_clk);
    reg_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS while a run waits for its pixels");
    clk_next();
    for (int beat = 0; beat < 2; beat++) begin
      pix_valid = 1'b1;
      pix_data  = 32'h0011_2233;
      @(clk_strobe);
      while (!pix_ready) @(clk_strobe);
      clk_next();
    end
    pix_valid = 1'b0;
    repeat (40) @(posedge reg_clk);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS after the run took its pixels");
    clear_cause();
  endtask

  // ==========================================================================
  // Reset tests
  // ==========================================================================

  task automatic start_mid_traffic(string name);
    start_case(name, GAP_RANDOM, GAP_RANDOM, READY_RANDOM);
    repeat (draw_range(RNG_MISC, 200, 1500)) clk_next();
  endtask

  // Drop the traffic in flight and leave rst_n asserted at a drive point
  task automatic enter_core_reset(int cycles);
    core_abort  = 1'b1;
    case_active = 1'b0;
    clk_next();
    rst_n = 1'b0;
    repeat (cycles) clk_next();
    while (desc_driver_busy || pix_driver_busy) clk_next();
    beats_expected = 0;
    beats_received = 0;
    core_abort     = 1'b0;
  endtask

  // Release rst_n with the first descriptor already offered
  task automatic release_into_case(string name);
    if (!load_case(name)) fail_fatal($sformatf("case %s cannot be loaded", name));
    desc_gap_mode    = GAP_NONE;
    pix_gap_mode     = GAP_RANDOM;
    ready_mode       = READY_RANDOM;
    desc_accepted    = 0;
    pix_accepted     = 0;
    beats_received   = 0;
    beats_expected   = smp_total;
    first_ctu_accept = 0;
    last_progress    = cycle_count;
    case_active      = 1'b1;
    rst_n = 1'b1;
    fork
      drive_descriptors();
      drive_pixels();
    join_none
  endtask

  task automatic test_reset_domains();
    logic [7:0]  dropped_causes;
    string       first_case;
    string       long_case;

    default_cases("short,fifo");
    first_case = case_list[0];
    long_case  = case_list[case_list.size() - 1];

    // Core reset in mid-traffic, registers read during it
    reset_between_cases();
    start_mid_traffic(long_case);
    fork
      enter_core_reset(300);
      begin
        repeat (12) @(posedge reg_clk);
        reg_expect(ADDR_STATUS, 32'h3, 32'h7, "STATUS during rst_n");
        reg_expect(ADDR_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERROR_COUNT during rst_n");
        reg_expect(ADDR_CTU_COUNT, 32'h0, 32'hFFFF_FFFF, "CTU_COUNT during rst_n");
        reg_expect(ADDR_CTU_CYCLES, 32'h0, 32'hFFFF_FFFF, "CTU_CYCLES during rst_n");
      end
    join
    reg_write(ADDR_CAUSE, 32'hFF);
    reg_expect(ADDR_CAUSE, 32'h0, 32'hFFFF_FFFF, "CAUSE cleared during rst_n");
    clk_next();
    release_into_case(first_case);
    fork
      begin
        logic [31:0] early;
        reg_read(ADDR_ERROR_COUNT, early);
        if (early > counts[4]) fail($sformatf("ERROR_COUNT right after rst_n reads %h", early));
        reg_read(ADDR_STATUS, early);
        if (early[2] || (early[1] && !early[0]))
          fail($sformatf("STATUS right after rst_n reads %h", early));
      end
    join_none
    finish_case();

    // Core reset at minimum length, CAUSE cleared after it
    reset_between_cases();
    start_mid_traffic(long_case);
    dropped_causes = counts[3][7:0];
    abort_core(40);
    clear_cause();
    start_case(first_case, GAP_RANDOM, GAP_RANDOM, READY_RANDOM);
    finish_case(dropped_causes & ~counts[3][7:0]);

    // Fabric reset, long enough to read STATUS during it
    reset_between_cases();
    start_mid_traffic(long_case);
    fork
      fab_reset(200);
      begin
        repeat (8) @(posedge reg_clk);
        reg_expect(ADDR_STATUS, 32'h4, 32'h6, "STATUS during fab_rst_n");
      end
    join
    repeat (8) @(posedge reg_clk);
    reg_expect(ADDR_STATUS, 32'h0, 32'h6, "STATUS after fab_rst_n");
    finish_case();

    // Fabric reset at minimum length in mid-traffic
    reset_between_cases();
    start_mid_traffic(long_case);
    fab_reset(40);
    finish_case();

    // Register reset in mid-traffic restores enable, core traffic carries on
    reset_between_cases();
    start_mid_traffic(long_case);
    reg_write(ADDR_CTRL, 32'h0);
    reg_reset(4);
    check_id();
    reg_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL after reg_rst_n");
    reg_expect(ADDR_CAUSE, 32'h0, 32'hFFFF_FFFF, "CAUSE after reg_rst_n");
    finish_case(counts[3][7:0]);

    // A request held through reg_rst_n is not answered during it
    reg_write(ADDR_CTRL, 32'h0);
    while (reg_busy) @(reg_strobe);
    reg_busy = 1'b1;
    reg_next();
    reg_rst_n = 1'b0;
    reg_next();
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = ADDR_CTRL;
    repeat (3) begin
      @(reg_strobe);
      if (reg_ack) fail("reg_ack during reg_rst_n with a request held");
      reg_next();
    end
    reg_req   = 1'b0;
    reg_rst_n = 1'b1;
    reg_busy  = 1'b0;
    reg_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL after reg_rst_n with enable cleared");
    reg_expect(ADDR_CAUSE, 32'h0, 32'hFFFF_FFFF, "CAUSE after reg_rst_n");
    reset_between_cases();
    start_case(first_case, GAP_RANDOM, GAP_RANDOM, READY_RANDOM);
    finish_case();
  endtask

  task automatic test_reset_minimum();
    logic [31:0] value;
    logic [7:0]  dropped_causes;
    string       first_case;
    string       long_case;

    default_cases("short,fifo");
    first_case = case_list[0];
    long_case  = case_list[case_list.size() - 1];

    // Core reset alone, a descriptor offered in the first cycle after it
    reset_between_cases();
    start_mid_traffic(long_case);
    dropped_causes = counts[3][7:0];
    enter_core_reset(40);
    release_into_case(first_case);
    finish_case(dropped_causes & ~counts[3][7:0]);

    // Fabric reset alone
    fab_reset(40);
    repeat (10) fab_next();

    // Register reset alone, a read issued in the first cycle after it
    while (reg_busy) @(reg_strobe);
    reg_busy = 1'b1;
    reg_next();
    reg_rst_n = 1'b0;
    repeat (3) reg_next();
    reg_handshake(1'b0, ADDR_ID, 32'h0, value, 1'b1);
    reg_busy = 1'b0;
    if (value[31:8] != 24'h5350_01)
      fail($sformatf("ID read in the first cycle after reg_rst_n gives %h", value));

    // All three together from a random point of the traffic
    for (int round = 0; round < 3; round++) begin
      reset_between_cases();
      start_mid_traffic(long_case);
      dropped_causes = counts[3][7:0];
      core_abort  = 1'b1;
      case_active = 1'b0;
      fork
        core_reset(40);
        fab_reset(40);
        reg_reset(4);
      join
      while (desc_driver_busy || pix_driver_busy) clk_next();
      beats_expected = 0;
      beats_received = 0;
      core_abort     = 1'b0;
      check_id();
      reg_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL after all resets");
      reg_expect(ADDR_CAUSE, 32'h0, ~32'(dropped_causes), "CAUSE after all resets");
      start_case(first_case, GAP_RANDOM, GAP_RANDOM, READY_RANDOM);
      finish_case(dropped_causes & ~counts[3][7:0]);
    end
  endtask

  // rst_n asserted at successive clk offsets from a reg_clk-aligned release
  task automatic test_reset_sweep();
    int          offsets = 96;
    logic [31:0] value;
    logic [63:0] bad_kind = 64'hF000_0000_0000_0000;

    void'($value$plusargs("offsets=%d", offsets));

    // The orphan descriptors must be counted, or the sweep checks nothing
    clk_next();
    for (int c = 0; c < 5; c++) begin
      desc_valid = 1'b1;
      desc_data  = bad_kind | 64'(c);
      @(clk_strobe);
      while (!desc_ready) @(clk_strobe);
      clk_next();
    end
    desc_valid = 1'b0;
    repeat (41) @(posedge reg_clk);
    reg_expect(ADDR_ERROR_COUNT, 32'd5, 32'hFFFF_FFFF, "ERROR_COUNT after five undefined kinds");
    reg_expect(ADDR_CAUSE, 32'h1, 32'hFFFF_FFFF, "CAUSE after five undefined kinds");
    reg_write(ADDR_CAUSE, 32'hFF);

    for (int offset = 0; offset < offsets; offset++) begin
      int sent = 0;

      // Aligned release
      clk_next();
      rst_n = 1'b0;
      repeat (40) clk_next();
      @(posedge reg_clk);
      clk_next();
      rst_n = 1'b1;

      // Orphan descriptors keep the status changing
      for (int c = 0; c < 120 + offset; c++) begin
        desc_valid = (c % 6) == 0;
        desc_data  = bad_kind | 64'(c);
        @(clk_strobe);
        if (desc_valid && desc_ready) sent++;
        clk_next();
      end
      desc_valid = 1'b0;

      // Minimum-length reset with reads during it
      rst_n = 1'b0;
      fork
        begin
          repeat (40) clk_next();
          rst_n = 1'b1;
        end
        begin
          reg_read(ADDR_STATUS, value);
          if (value[1] && !value[0])
            fail($sformatf("offset %0d: STATUS %h shows core reset without the idle reset value",
                           offset, value));
          reg_read(ADDR_ERROR_COUNT, value);
          if (value > 32'(sent))
            fail($sformatf("offset %0d: ERROR_COUNT %0d during rst_n, only %0d errors sent",
                           offset, value, sent));
        end
      join

      // Values after the reset settle
      repeat (30) @(posedge reg_clk);
      reg_expect(ADDR_STATUS, 32'h1, 32'h7, $sformatf("offset %0d: STATUS after rst_n", offset));
      reg_expect(ADDR_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF,
                 $sformatf("offset %0d: ERROR_COUNT after rst_n", offset));
      reg_expect(ADDR_CTU_COUNT, 32'h0, 32'hFFFF_FFFF,
                 $sformatf("offset %0d: CTU_COUNT after rst_n", offset));
      reg_read(ADDR_CAUSE, value);
      if ((value & ~32'h1) != 0)
        fail($sformatf("offset %0d: CAUSE %h after undefined kinds only", offset, value));
      reg_write(ADDR_CAUSE, 32'hFF);
    end
    $display("reset sweep: %0d offsets", offsets);
  endtask
  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fab_density=%d", fab_density));
    seed_streams(seed);
    $display("spr_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    power_on_reset(48, 48, 6);
    check_id();

    case (test_name)
      "traffic": begin
        default_cases("traffic");
        run_cases(GAP_RANDOM, GAP_RANDOM, READY_RANDOM);
        run_cases(GAP_RANDOM, GAP_RANDOM, READY_STALL);
      end
      "workload":     test_workload();
      "r1_split": begin
        default_cases("r1_split");
        run_cases(GAP_RANDOM, GAP_RANDOM, READY_SHORT);
      end
      "latency":      test_latency();
      "fifo":         test_fifo();
      "errors": begin
        default_cases("errors");
        run_cases(GAP_RANDOM, GAP_RANDOM, READY_TOGGLE);
      end
      // The runs of a paused descriptor stream share the edge run, since
      // the sign-off bench takes at most 12 runs
      "edge": begin
        default_cases("edge");
        run_cases(GAP_RANDOM, GAP_RANDOM, READY_STALL);
        test_rebuild_idle();
        test_close_disabled();
        test_fetch_idle();
        test_fetch_header();
        test_reject_idle();
      end
      "registers":    test_registers();
      "reset_domains": test_reset_domains();
      "reset_minimum": test_reset_minimum();
      "reset_sweep":  test_reset_sweep();
      "tags": begin
        default_cases("tags");
        run_cases(GAP_NONE, GAP_NONE, READY_TAGS);
      end
      "rebuild_idle":   test_rebuild_idle();
      "close_disabled": test_close_disabled();
      "fetch_idle":     test_fetch_idle();
      "fetch_header":   test_fetch_header();
      "reject_idle":    test_reject_idle();
      default: fail_fatal($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    $display("fabric beats checked: %0d", fab_beats);
    if (fab_beats == 0) fail("pass-through carried no beats");
    if (error_total != 0) $display("BENCH FAIL [%s] %0d errors", test_name, error_total);
    else                  $display("BENCH PASS");
    $finish;
  end

endmodule
