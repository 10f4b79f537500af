// ============================================================================
// ring_tb.sv   Unit testbench of the camera-row ring and filter
// ============================================================================

module ring_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int BAND_ROWS = 16;

  localparam int SLOT_BITS    = $clog2(BAND_ROWS);
  localparam int MACROS       = BAND_ROWS / 8;
  localparam int LATENCY      = 5;
  localparam int REPORT_LIMIT = 20;
  localparam int MAX_ROWS     = 4096;

  // Camera pixel of an enabled pixel on an empty band
  localparam logic [29:0] FALLBACK = {10'h2D1, 10'h167, 10'h39E};

  // ==========================================================================
  // Pixel modes of a phase
  // ==========================================================================

  typedef enum int {
    IDLE,
    SWEEP,
    SCATTER,
    EDGES,
    NEWEST,
    STRADDLE,
    FIXED
  } mode_t;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  logic             clk = 1'b0;
  logic             reset;

  logic             cam_valid;
  logic             cam_sof;
  logic [63:0]      cam_data;
  int               cam_frame;
  logic             cam_valid_q;
  logic             cam_sof_q;
  logic [63:0]      cam_data_q;
  logic             cam_ready;

  logic [18:0]      u;
  logic [18:0]      v;
  logic             pixel_valid;
  logic             pixel_enable;

  logic [1:0][29:0] tap_left;
  logic [1:0][29:0] tap_right;
  logic             upper_pair;
  logic             lower_pair;
  logic [5:0]       fu;
  logic [5:0]       fv;
  logic             camera_valid;
  logic             camera_empty;
  logic             column_clamp;
  logic             row_clamp;
  logic             band_empty;
  logic [29:0]      camera;

  always #0.5 clk = ~clk;

  // Port registers as the top level builds them
  always_ff @(posedge clk) begin
    cam_valid_q <= cam_valid;
    cam_sof_q   <= cam_sof;
    cam_data_q  <= cam_data;
  end

  ptc_ring #(
    .BAND_ROWS    (BAND_ROWS)
  ) u_ring (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .cam_data_q   (cam_data_q),
    .cam_sof_q    (cam_sof_q),
    .cam_valid_q  (cam_valid_q),
    .cam_ready    (cam_ready),
    .port_ready   (cam_ready),
    .u            (u),
    .v            (v),
    .pixel_valid  (pixel_valid),
    .pixel_enable (pixel_enable),
    .tap_left     (tap_left),
    .tap_right    (tap_right),
    .upper_pair   (upper_pair),
    .lower_pair   (lower_pair),
    .fu           (fu),
    .fv           (fv),
    .camera_valid (camera_valid),
    .camera_empty (camera_empty),
    .column_clamp (column_clamp),
    .row_clamp    (row_clamp),
    .band_empty   (band_empty)
  );

  ptc_filter u_filter (
    .clk          (clk),
    .reset        (reset),
    .tap_left     (tap_left),
    .tap_right    (tap_right),
    .upper_pair   (upper_pair),
    .lower_pair   (lower_pair),
    .fu           (fu),
    .fv           (fv),
    .camera_valid (camera_valid),
    .camera_empty (camera_empty),
    .fallback     (FALLBACK),
    .camera       (camera)
  );

  // ==========================================================================
  // Random numbers and camera image
  // ==========================================================================

  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [29:0] image(int frame, int row, int column);
    logic [31:0] x;
    x = {frame[7:0], row[11:0], column[11:0]};
    x ^= x >> 16;
    x *= 32'h7feb_352d;
    x ^= x >> 15;
    x *= 32'h846c_a68b;
    x ^= x >> 16;
    return x[29:0];
  endfunction

  // ==========================================================================
  // Reference of the ring and filter
  // ==========================================================================

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic logic [9:0] interpolate(logic [9:0] near, logic [9:0] far, int weight);
    return 10'((int'(near) * (64 - weight) + int'(far) * weight + 32) >> 6);
  endfunction

  function automatic logic [29:0] reference(int u_value, int v_value, int frame, int oldest, int newest);
    int          u_clamped;
    int          u0;
    int          u1;
    int          fraction_u;
    int          v0;
    int          v1;
    int          fraction_v;
    logic [29:0] p00;
    logic [29:0] p01;
    logic [29:0] p10;
    logic [29:0] p11;
    logic [29:0] result;
    logic [9:0]  upper;
    logic [9:0]  lower;

    u_clamped  = clamp(u_value, 0, 1023 * 64 + 63);
    u0         = u_clamped >>> 6;
    fraction_u = u_clamped & 63;
    u1         = (u0 + 1 > 1023) ? 1023 : u0 + 1;
    v0         = v_value >>> 6;
    fraction_v = v_value & 63;
    v1         = clamp(v0 + 1, oldest, newest);
    v0         = clamp(v0, oldest, newest);

    p00 = image(frame, v0, u0);
    p01 = image(frame, v0, u1);
    p10 = image(frame, v1, u0);
    p11 = image(frame, v1, u1);
    for (int channel = 0; channel < 3; channel++) begin
      upper = interpolate(p00[10*channel +: 10], p01[10*channel +: 10], fraction_u);
      lower = interpolate(p10[10*channel +: 10], p11[10*channel +: 10], fraction_u);
      result[10*channel +: 10] = interpolate(upper, lower, fraction_v);
    end
    return result;
  endfunction

  function automatic int signed19(logic [18:0] value);
    return int'($signed(value));
  endfunction

  // ==========================================================================
  // Camera source
  // ==========================================================================

  int  source_frame;
  int  source_row;
  int  source_beat;
  int  source_rows;
  bit  source_framed;
  int  source_percent;
  bit  source_garbage;
  int  abort_at;

  // Bench view of the accepted beats
  int  accepted_frame;
  int  accepted_row;
  int  accepted_beat;
  int  complete_row;
  int  beats_accepted;
  int  stall_cycles;
  int  offered_cycles;

  logic [63:0] next_data;
  logic        next_sof;
  bit          cam_garbage;
  bit          cam_taken;
  int          oldest_pending;
  int          oldest_expected;

  task automatic prepare_beat();
    logic [31:0] spare;
    spare = random32();
    if (source_garbage) begin
      next_sof  = 1'b0;
      next_data = {random32(), random32()};
    end else begin
      next_sof  = (source_row == 0) && (source_beat == 0);
      next_data = {spare[3:2], image(source_frame, source_row, 2 * source_beat + 1),
                   spare[1:0], image(source_frame, source_row, 2 * source_beat)};
    end
  endtask

  task automatic advance_source();
    source_beat++;
    if (source_beat == 512) begin
      source_beat = 0;
      source_row++;
      if (source_row == source_rows) begin
        source_row = 0;
        source_frame++;
      end
    end
    if (abort_at > 0) begin
      abort_at--;
      if (abort_at == 0) begin
        source_row  = 0;
        source_beat = 0;
        source_frame++;
      end
    end
  endtask

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  int          errors;
  int          checks;
  int          clamp_events;
  int          row_events;
  int          empty_events;
  int          cycle;

  mode_t       mode;
  int          display_width;
  int          display_blank;
  int          display_x;
  int          sweep_u;
  int          sweep_v;
  bit          enable_pixels;
  int          edge_index;
  int          fixed_u;
  int          fixed_v;

  int          band_frame;
  int          processed_frame;
  int          last_newest;

  logic [29:0] expected_pipe [LATENCY];
  logic        checked_pipe  [LATENCY];
  logic [2:0]  event_expected;

  int          assembled_row [BAND_ROWS][128];
  int          assembled_frame [BAND_ROWS][128];
  int          written_row [BAND_ROWS][128];
  int          written_frame [BAND_ROWS][128];

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Edge coordinates in 1/64 pixel
  function automatic int edge_u(int index);
    case (index % 16)
      0:  return -1;
      1:  return 0;
      2:  return 1;
      3:  return 1023 * 64;
      4:  return 1023 * 64 + 26;
      5:  return 1023 * 64 + 63;
      6:  return 1024 * 64;
      7:  return 1016 * 64 + 63;
      8:  return 1015 * 64 + 40;
      9:  return 7 * 64 + 32;
      10: return 4095 * 64 + 63;
      11: return -4096 * 64;
      12: return 1022 * 64 + 63;
      13: return 1024 * 64 - 1;
      14: return 8 * 64 - 1;
      default: return random_below(1024 * 64);
    endcase
  endfunction

  function automatic int edge_v(int index, int oldest, int newest);
    case ((index / 16) % 9)
      0: return (oldest - 1) * 64 + 32;
      1: return oldest * 64;
      2: return oldest * 64 + 17;
      3: return newest * 64;
      4: return newest * 64 + 63;
      5: return (newest - 1) * 64 + 40;
      6: return -4096 * 64;
      7: return 4095 * 64 + 63;
      default: return (newest + 1) * 64 + 5;
    endcase
  endfunction

  // Drive pixels and camera beats in the middle of each cycle
  always @(negedge clk) begin
    int oldest;
    int newest;
    int u_value;
    int v_value;
    oldest = 0;
    newest = 0;
    if (u_ring.band_valid) begin
      oldest = int'(u_ring.band_oldest);
      newest = int'(u_ring.band_newest);
    end

    // Pixel
    pixel_enable = enable_pixels;
    pixel_valid  = 1'b0;
    u_value      = random_below(1 << 19) - (1 << 18);
    v_value      = random_below(1 << 19) - (1 << 18);
    if (mode != IDLE) begin
      display_x++;
      if (display_x >= display_width + display_blank) begin
        display_x = 0;
        sweep_u   = random_below(64 * 64) - 32 * 64;
        sweep_v   = (oldest + random_below(newest - oldest + 2)) * 64 + random_below(64);
      end
      pixel_valid = display_x < display_width;
    end
    case (mode)
      SWEEP: begin
        sweep_u += 18;
        u_value  = sweep_u;
        v_value  = sweep_v + display_x / 40;
      end
      SCATTER: begin
        u_value = random_below(1200 * 64) - 60 * 64;
        v_value = (oldest - 2 + random_below(newest - oldest + 5)) * 64 + random_below(64);
      end
      EDGES: begin
        u_value = edge_u(edge_index);
        v_value = edge_v(edge_index, oldest, newest);
        edge_index++;
      end
      NEWEST: begin
        u_value = random_below(1024 * 64);
        v_value = (newest - 1 + random_below(3)) * 64 + random_below(64);
      end
      FIXED: begin
        u_value = fixed_u;
        v_value = fixed_v;
      end
      STRADDLE: begin
        u_value = (random_below(127) * 8 + 7) * 64 + random_below(64);
        v_value = (newest - 1 - random_below(2)) * 64 + random_below(64);
      end
      default: begin
      end
    endcase
    u = 19'(u_value);
    v = 19'(v_value);

    // Camera beat, held until accepted
    if (cam_taken) begin
      cam_valid = 1'b0;
      cam_taken = 1'b0;
    end
    if (!cam_valid) begin
      if (random_below(100) < source_percent) begin
        prepare_beat();
        cam_valid   = 1'b1;
        cam_sof     = next_sof;
        cam_data    = next_data;
        cam_frame   = source_frame;
        cam_garbage = source_garbage;
      end
    end
  end

  // Check at each rising edge, before the registers take new values
  always @(posedge clk) begin
    logic [2:0] event_seen;
    int         oldest;
    int         newest;
    int         u_value;
    int         v_value;
    int         v0;
    bit         counts;
    bit         column_outside;
    bit         row_outside;
    int         slot;
    int         word;
    bit         quiet;
    bit         tracked;

    cycle++;
    quiet  = reset || u_ring.reset_leaf[3];
    oldest = int'(u_ring.band_oldest);
    newest = int'(u_ring.band_newest);
    tracked = u_ring.band_valid && !quiet && band_frame == accepted_frame && accepted_row >= 0;

    // Filter output of the pixel presented five cycles ago
    if (!quiet && checked_pipe[LATENCY-1]) begin
      checks++;
      if (camera !== expected_pipe[LATENCY-1]) begin
        fail($sformatf("camera %h, expected %h", camera, expected_pipe[LATENCY-1]));
      end
    end

    // Status events of the pixel presented in the previous cycle
    event_seen = {band_empty, row_clamp, column_clamp};
    if (!quiet && (event_seen !== event_expected)) begin
      fail($sformatf("events %b, expected %b", event_seen, event_expected));
    end
    clamp_events += int'(column_clamp);
    row_events   += int'(row_clamp);
    empty_events += int'(band_empty);

    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      expected_pipe[stage] = expected_pipe[stage-1];
      checked_pipe[stage]  = checked_pipe[stage-1];
    end

    // Reference of the pixel in this cycle, against the band it sees
    u_value        = signed19(u);
    v_value        = signed19(v);
    v0             = v_value >>> 6;
    counts         = pixel_valid && pixel_enable;
    column_outside = (u_value < 0) || (u_value > 1023 * 64);
    row_outside    = (v0 < oldest) || (v0 + 1 > newest);
    checked_pipe[0]  = pixel_valid && !quiet;
    expected_pipe[0] = '0;
    if (counts && u_ring.band_valid) begin
      expected_pipe[0] = reference(u_value, v_value, band_frame, oldest, newest);
    end else if (counts) begin
      expected_pipe[0] = FALLBACK;
    end
    event_expected = {counts && !u_ring.band_valid,
                      counts && u_ring.band_valid && row_outside,
                      counts && u_ring.band_valid && column_outside};
    if (quiet) begin
      event_expected = '0;
    end

    // Staging registers are never loaded while full
    if ((u_ring.u_camera.load & u_ring.u_camera.staged) != 4'd0) begin
      fail("word assembled into a full staging register");
    end

    // No band before the first start of frame
    if (u_ring.band_valid && !quiet && accepted_row < 0) begin
      fail("band valid before a start of frame");
    end

    // Band limits: the newest row fully received, the oldest released by the
    // first beat of the row that reuses its slot
    if (tracked) begin
      if (newest > complete_row) begin
        fail($sformatf("row %0d valid before its last beat", newest));
      end
      if (oldest != oldest_expected) begin
        fail($sformatf("oldest row %0d, expected %0d", oldest, oldest_expected));
      end
    end
    oldest_expected = oldest_pending;

    // Every word of a newly valid row is in its macro
    if (u_ring.band_valid && !quiet && newest != last_newest) begin
      slot = newest % BAND_ROWS;
      for (word = 0; word < 128; word++) begin
        if (written_row[slot][word] != newest || written_frame[slot][word] != band_frame) begin
          fail($sformatf("row %0d valid with word %0d not written", newest, word));
          break;
        end
      end
    end
    last_newest = u_ring.band_valid ? newest : -1;

    // Macro writes as the macros sample them
    for (int bank = 0; bank < 4; bank++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_write(bank, macro)) begin
          slot = (macro << 3) | (int'(macro_address(bank)) >> 6 << 1) | (bank >> 1);
          word = ((int'(macro_address(bank)) & 63) << 1) | (bank & 1);
          written_row[slot][word]   = assembled_row[slot][word];
          written_frame[slot][word] = assembled_frame[slot][word];
        end
      end
    end

    // Frame of the band follows the start of frame as the ring processes it
    if (u_ring.u_camera.beat && cam_sof_q) begin
      band_frame = processed_frame;
    end

    // Camera handshake
    if (cam_valid) begin
      offered_cycles++;
      if (!cam_ready) begin
        stall_cycles++;
      end
    end
    processed_frame = cam_frame;
    if (cam_valid && cam_ready && !quiet) begin
      beats_accepted++;
      cam_taken = 1'b1;
      if (cam_garbage) begin
      end else if (cam_sof) begin
        accepted_frame = cam_frame;
        accepted_row   = 0;
        accepted_beat  = 0;
        complete_row   = -1;
      end else if (accepted_row >= 0) begin
        accepted_beat++;
        if (accepted_beat == 512) begin
          accepted_beat = 0;
          accepted_row++;
        end
      end
      if (!cam_garbage && accepted_row >= 0) begin
        oldest_pending = (accepted_row > BAND_ROWS - 1) ? accepted_row - (BAND_ROWS - 1) : 0;
        if (accepted_beat % 4 == 3) begin
          slot = accepted_row % BAND_ROWS;
          assembled_row[slot][accepted_beat / 4]   = accepted_row;
          assembled_frame[slot][accepted_beat / 4] = accepted_frame;
        end
        if (accepted_beat == 511) begin
          complete_row = accepted_row;
        end
      end
      if (!cam_garbage) begin
        advance_source();
      end
    end
  end

  function automatic bit macro_write(int bank, int macro);
    case (bank)
      0: return u_ring.g_bank[0].u_bank.write_q && u_ring.g_bank[0].u_bank.enable_q[macro];
      1: return u_ring.g_bank[1].u_bank.write_q && u_ring.g_bank[1].u_bank.enable_q[macro];
      2: return u_ring.g_bank[2].u_bank.write_q && u_ring.g_bank[2].u_bank.enable_q[macro];
      default: return u_ring.g_bank[3].u_bank.write_q && u_ring.g_bank[3].u_bank.enable_q[macro];
    endcase
  endfunction

  function automatic logic [7:0] macro_address(int bank);
    case (bank)
      0: return u_ring.g_bank[0].u_bank.address_q;
      1: return u_ring.g_bank[1].u_bank.address_q;
      2: return u_ring.g_bank[2].u_bank.address_q;
      default: return u_ring.g_bank[3].u_bank.address_q;
    endcase
  endfunction

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic run(string name, mode_t phase_mode, int cycles, int percent);
    int errors_before;
    int checks_before;
    int stalls_before;
    int offered_before;
    errors_before  = errors;
    checks_before  = checks;
    stalls_before  = stall_cycles;
    offered_before = offered_cycles;
    mode           = phase_mode;
    source_percent = percent;
    display_x      = 0;
    repeat (cycles) @(posedge clk);
    $display("phase %s: %0d cycles, %0d pixels checked, row %0d, ready low %0.1f%%, errors %0d",
             name, cycles, checks - checks_before, complete_row,
             100.0 * (stall_cycles - stalls_before) / ((offered_cycles - offered_before) + 1),
             errors - errors_before);
  endtask

  task automatic apply_reset(int cycles);
    reset = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.1;
    reset          = 1'b0;
    accepted_row   = -1;
    complete_row   = -1;
    band_frame     = -1;
  endtask

  initial begin
    errors         = 0;
    checks         = 0;
    cycle          = 0;
    clamp_events   = 0;
    row_events     = 0;
    empty_events   = 0;
    cam_valid      = 1'b0;
    cam_sof        = 1'b0;
    cam_data       = '0;
    cam_frame      = 0;
    cam_garbage    = 1'b0;
    cam_taken      = 1'b0;
    oldest_pending = 0;
    oldest_expected = 0;
    mode           = IDLE;
    display_width  = 460;
    display_blank  = 160;
    enable_pixels  = 1'b1;
    edge_index     = 0;
    source_frame   = 1;
    source_row     = 0;
    source_beat    = 0;
    source_rows    = 40;
    source_percent = 0;
    source_garbage = 1'b1;
    abort_at       = 0;
    accepted_row   = -1;
    complete_row   = -1;
    last_newest    = -1;
    band_frame     = -1;
    for (int stage = 0; stage < LATENCY; stage++) begin
      checked_pipe[stage]  = 1'b0;
      expected_pipe[stage] = '0;
    end
    for (int slot = 0; slot < BAND_ROWS; slot++) begin
      for (int word = 0; word < 128; word++) begin
        assembled_row[slot][word] = -1;
        written_row[slot][word]   = -1;
      end
    end

    apply_reset(8);

    // Beats before the first start of frame are dropped
    run("garbage", SCATTER, 1200, 70);
    source_garbage = 1'b0;
    source_row     = 0;
    source_beat    = 0;

    run("fill", SWEEP, 512 * 12, 100);
    run("sweep", SWEEP, 512 * 8, 60);
    run("scatter", SCATTER, 6000, 100);
    run("edges", EDGES, 4000, 80);
    run("newest", NEWEST, 12000, 100);
    display_blank = 20;
    run("contend", NEWEST, 12000, 100);
    display_blank = 160;
    run("straddle", STRADDLE, 12000, 100);

    // A held word must not outlive a rewrite of its slot
    fixed_u = 517 * 64 + 20;
    fixed_v = int'(u_ring.band_newest) * 64 + 9;
    run("hold", FIXED, 600, 0);
    source_percent = 100;
    mode           = IDLE;
    wait (int'(u_ring.band_newest) == fixed_v / 64 + BAND_ROWS);
    fixed_v += BAND_ROWS * 64;
    run("reuse", FIXED, 600, 0);

    // Start of frame in mid-row empties the band
    abort_at = 700;
    run("restart", SCATTER, 6000, 100);
    run("edges", EDGES, 3000, 100);

    enable_pixels = 1'b0;
    run("disabled", SCATTER, 1500, 100);
    enable_pixels = 1'b1;

    // Core reset in mid-traffic
    source_percent = 100;
    apply_reset(6);
    source_garbage = 1'b1;
    run("garbage", SCATTER, 200, 100);
    source_garbage = 1'b0;
    source_row     = 0;
    source_beat    = 0;
    source_frame++;
    run("refill", SWEEP, 512 * 18, 100);
    run("scatter", SCATTER, 4000, 90);

    // Idle camera and display: the band reaches the last full row
    source_percent = 0;
    run("drain", IDLE, 300, 0);
    if (!u_ring.band_valid || int'(u_ring.band_newest) != complete_row) begin
      fail($sformatf("band ends at row %0d, last full row %0d", u_ring.band_newest, complete_row));
    end

    if (clamp_events == 0 || row_events == 0 || empty_events == 0) begin
      fail($sformatf("events not exercised: %0d %0d %0d", clamp_events, row_events, empty_events));
    end
    if (checks < 50000) begin
      fail($sformatf("only %0d pixels checked", checks));
    end

    $display("ring_tb BAND_ROWS=%0d: %0d pixels, %0d beats, events %0d %0d %0d",
             BAND_ROWS, checks, beats_accepted, clamp_events, row_events, empty_events);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "ring_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
