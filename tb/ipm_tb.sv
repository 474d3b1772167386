// Top-level testbench of ipm

`timescale 1ns / 1ps

module ipm_tb;

  // Vector storage
  localparam int INPUT_DEPTH = 1 << 20;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int REGS_DEPTH = 1 << 12;
  localparam int FRAME_DEPTH = 512;
  localparam int RANGE_DEPTH = 64;
  localparam logic [63:0] EMPTY_ENTRY = '1;

  // Register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_GRID = 8'h08;
  localparam logic [7:0] ADDR_SRC_ROWS = 8'h0c;
  localparam logic [7:0] ADDR_BORDER = 8'h10;
  localparam logic [7:0] ADDR_H0 = 8'h20;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_COMMIT = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_PENDING = 32'h2;
  localparam logic [31:0] STATUS_LINE_ERROR = 32'h10;
  localparam logic [31:0] STATUS_FRAME_ERROR = 32'h20;
  localparam logic [31:0] STATUS_WINDOW = 32'h40;
  localparam logic [31:0] STATUS_WITHDRAWN = 32'h80;
  localparam logic [31:0] STATUS_FLAGS = 32'hf0;
  localparam logic [31:0] STATUS_COUNT = 32'hffff0000;

  // Write channel orders
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  // Traffic modes
  localparam int MODE_FULL = 0;
  localparam int MODE_BURST = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_AFTER_VALID = 3;

  // Clocks and resets
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  // Start the resets high so that their first fall is an event after time 0
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  bit reset_seen = 1'b0;

  // Pixel input
  logic [15:0] s_axis_pix_tdata = '0;
  logic s_axis_pix_tvalid = 1'b0;
  logic s_axis_pix_tlast = 1'b0;
  logic s_axis_pix_tuser = 1'b0;
  logic s_axis_pix_tready;

  // BEV output
  logic [31:0] m_axis_bev_tdata;
  logic m_axis_bev_tvalid;
  logic m_axis_bev_tlast;
  logic m_axis_bev_tuser;
  logic m_axis_bev_tready = 1'b0;

  // AXI4-Lite
  logic [7:0] s_axil_awaddr = '0;
  logic [2:0] s_axil_awprot = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic [2:0] s_axil_arprot = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  // Scan held off, test_mode raised only by the test_mode run
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ipm dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_rst_n),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tready (s_axis_pix_tready),
    .m_axis_bev_tdata  (m_axis_bev_tdata),
    .m_axis_bev_tvalid (m_axis_bev_tvalid),
    .m_axis_bev_tlast  (m_axis_bev_tlast),
    .m_axis_bev_tuser  (m_axis_bev_tuser),
    .m_axis_bev_tready (m_axis_bev_tready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awprot     (s_axil_awprot),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arprot     (s_axil_arprot),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Run settings
  string test_name = "";
  string only_case = "";
  int unsigned seed = 1;
  real period_ns = 8.6956;
  real quarter_ns = 2.1739;
  bit clock_on = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 0;
  longint unsigned last_activity = 0;
  longint unsigned stall_limit = 200000;

  // Generate both clocks from one process so that every axil_clk edge is a clk edge
  initial begin : clocks
    wait (clock_on);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Stop on a hang
  initial begin : watchdog
    wait (clock_on);
    forever begin
      #(period_ns * 1000.0);
      if (watchdog_cycles != 0 && cycle > watchdog_cycles)
        fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
      if (cycle > last_activity + stall_limit)
        fail($sformatf("no transfer on any port for %0d cycles: %s input beat %0d offered %0d (tready %0d), %0d output beats taken",
                       stall_limit, case_name, source_index, s_axis_pix_tvalid, s_axis_pix_tready, beats_received));
    end
  end

  // Stop the calling process too, because $finish only takes effect at the end of the time step
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL: %s (cycle %0d, time %0t)", message, cycle, $time);
    failed = 1'b1;
    $finish;
    forever
      #(1000.0);
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", cycle, message);
  endtask

  // Seeded generator, independent of the simulator's own
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  // Case vectors
  logic [63:0] input_beats [INPUT_DEPTH];
  logic [63:0] expect_beats [EXPECT_DEPTH];
  logic [63:0] reg_writes [REGS_DEPTH];
  logic [63:0] status_words [4];
  string case_name = "";
  int input_count = 0;
  int expect_count = 0;
  int reg_count = 0;
  int input_frames = 0;
  int output_frames = 0;
  int input_frame_first [FRAME_DEPTH + 1];
  int output_frame_first [FRAME_DEPTH + 1];
  int reg_frame_first [FRAME_DEPTH + 1];
  logic [31:0] case_status = '0;
  logic [31:0] case_status_mask = '0;


  function automatic bit entry_bad(input logic [63:0] value, input int width);
    return value == EMPTY_ENTRY || (value >> width) != 0;
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("vector file %s is missing", path));
    $fclose(handle);
  endtask

  // Pixel of noise_image in model/gen_vectors.py
  function automatic logic [7:0] noise_pixel(input int seed, input int row, input int column);
    logic [31:0] value;
    value = (32'(seed) * 32'h9e37_79b1) ^ (32'(row) * 32'h85eb_ca77) ^ (32'(column) * 32'hc2b2_ae3d);
    value ^= value >> 16;
    value *= 32'h7feb_352d;
    value ^= value >> 15;
    value *= 32'h846c_a68b;
    value ^= value >> 16;
    return value[7:0];
  endfunction

  // One frame of noise lines, seeded with its row count as model/gen_tall_rows.py seeds it
  function automatic void noise_frame(input int rows);
    int index;
    input_beats[0] = 64'(rows * 256);
    for (int row = 0; row < rows; row++)
      for (int beat = 0; beat < 256; beat++) begin
        index = 1 + row * 256 + beat;
        input_beats[index] = {46'h0, row == 0 && beat == 0, beat == 255, noise_pixel(rows, row, 2 * beat + 1),
                              noise_pixel(rows, row, 2 * beat)};
      end
  endfunction

  task automatic load_case(input string name);
    load_vectors({"tests/cases/", name, "/"}, name, 0);
  endtask

  // A folder without input.hex holds a case of one noise frame of noise_rows lines, which is built here
  task automatic load_vectors(input string folder, input string name, input int noise_rows);
    case_name = name;

    // Read the four files
    if (noise_rows == 0)
      require_file({folder, "input.hex"});
    require_file({folder, "expect.hex"});
    require_file({folder, "regs.hex"});
    require_file({folder, "status.hex"});
    for (int i = 0; i < INPUT_DEPTH; i++)
      input_beats[i] = EMPTY_ENTRY;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_beats[i] = EMPTY_ENTRY;
    for (int i = 0; i < REGS_DEPTH; i++)
      reg_writes[i] = EMPTY_ENTRY;
    for (int i = 0; i < 4; i++)
      status_words[i] = EMPTY_ENTRY;
    if (noise_rows == 0)
      $readmemh({folder, "input.hex"}, input_beats);
    else
      noise_frame(noise_rows);
    $readmemh({folder, "expect.hex"}, expect_beats);
    $readmemh({folder, "regs.hex"}, reg_writes);
    $readmemh({folder, "status.hex"}, status_words);

    // Check counts and entry widths
    if (input_beats[0] >= INPUT_DEPTH - 1 || expect_beats[0] >= EXPECT_DEPTH - 1 || reg_writes[0] >= REGS_DEPTH - 1)
      fail({folder, ": a count is missing or too large for the bench"});
    input_count = int'(input_beats[0]);
    expect_count = int'(expect_beats[0]);
    reg_count = int'(reg_writes[0]);
    for (int i = 1; i <= input_count; i++)
      if (entry_bad(input_beats[i], 18))
        fail($sformatf("%sinput.hex entry %0d is missing or too wide", folder, i));
    for (int i = 1; i <= expect_count; i++)
      if (entry_bad(expect_beats[i], 34))
        fail($sformatf("%sexpect.hex entry %0d is missing or too wide", folder, i));
    for (int i = 1; i <= reg_count; i++)
      if (entry_bad(reg_writes[i], 56))
        fail($sformatf("%sregs.hex entry %0d is missing or too wide", folder, i));
    if (input_beats[input_count + 1] != EMPTY_ENTRY || expect_beats[expect_count + 1] != EMPTY_ENTRY
        || reg_writes[reg_count + 1] != EMPTY_ENTRY)
      fail({folder, ": a file holds more entries than its count"});
    if (status_words[0] != 2 || entry_bad(status_words[1], 32) || entry_bad(status_words[2], 32)
        || status_words[3] != EMPTY_ENTRY)
      fail({folder, "status.hex must hold exactly two entries"});
    case_status = status_words[1][31:0];
    case_status_mask = status_words[2][31:0];

    // Index frames by tuser
    input_frames = 0;
    for (int i = 1; i <= input_count; i++)
      if (input_beats[i][17]) begin
        if (input_frames == FRAME_DEPTH)
          fail({folder, "input.hex has more frames than the bench holds"});
        input_frame_first[input_frames] = i;
        input_frames++;
      end
    input_frame_first[input_frames] = input_count + 1;
    output_frames = 0;
    for (int i = 1; i <= expect_count; i++)
      if (expect_beats[i][33]) begin
        if (output_frames == FRAME_DEPTH)
          fail({folder, "expect.hex has more frames than the bench holds"});
        output_frame_first[output_frames] = i;
        output_frames++;
      end
    output_frame_first[output_frames] = expect_count + 1;
    if (expect_count > 0 && !expect_beats[1][33])
      fail({folder, "expect.hex does not begin with tuser"});

    // Index register writes by frame
    for (int i = 2; i <= reg_count; i++)
      if (reg_writes[i][55:40] < reg_writes[i - 1][55:40])
        fail({folder, "regs.hex is not in frame order"});
    if (reg_count > 0 && int'(reg_writes[reg_count][55:40]) >= FRAME_DEPTH)
      fail({folder, "regs.hex names a frame beyond the bench's limit"});
    begin
      int entry;
      entry = 1;
      for (int k = 0; k <= FRAME_DEPTH; k++) begin
        while (entry <= reg_count && int'(reg_writes[entry][55:40]) < k)
          entry++;
        reg_frame_first[k] = entry;
      end
    end

    note($sformatf("case %s: %0d input beats in %0d frames, %0d output beats in %0d frames, %0d register writes",
                   name, input_count, input_frames, expect_count, output_frames, reg_count));
  endtask

  // Frames that the case's writes reach
  function automatic int case_write_frames();
    if (reg_count == 0)
      return 0;
    return int'(reg_writes[reg_count][55:40]) + 1;
  endfunction

  // Pixel source
  int source_first [RANGE_DEPTH];
  int source_last [RANGE_DEPTH];
  int source_ranges = 0;
  int source_range = 0;
  int source_index = 1;
  bit source_enable = 1'b0;
  bit source_done = 1'b1;
  bit source_taken = 1'b0;
  int source_mode = MODE_FULL;
  int source_burst_on = 256;
  int source_burst_off = 768;
  int source_percent = 100;
  int frames_programmed = 0;
  int frames_offered = 0;
  int frames_started = 0;
  int beats_offered = 0;
  int beats_accepted = 0;
  int hold_frame = -1;
  bit serial_frames = 1'b0;
  bit inject_pending = 1'b0;
  bit inject_active = 1'b0;
  logic [17:0] inject_beat = '0;
  longint unsigned frame_start_cycle [FRAME_DEPTH];
  longint unsigned first_offer_cycle = 0;
  longint unsigned first_accept_cycle = 0;

  function automatic bit source_gap_open();
    case (source_mode)
      MODE_BURST:
        return (cycle % longint'(source_burst_on + source_burst_off)) < longint'(source_burst_on);
      MODE_RANDOM:
        return random_percent(source_percent);
      default:
        return 1'b1;
    endcase
  endfunction

  // A frame's first beat waits for its writes, other beats for the first frame's
  function automatic bit source_may_offer();
    if (input_beats[source_index][17])
      return frames_programmed > frames_offered && hold_frame != frames_offered
             && (!serial_frames || frames_finished >= frames_offered);
    return frames_programmed > 0;
  endfunction

  function automatic void source_advance();
    source_index++;
    if (source_index > source_last[source_range]) begin
      source_range++;
      if (source_range >= source_ranges)
        source_done = 1'b1;
      else
        source_index = source_first[source_range];
    end
  endfunction

  // Set up a new stream of ranges; the caller adds ranges with source_add
  function automatic void source_clear();
    source_ranges = 0;
    source_range = 0;
    source_done = 1'b1;
    frames_programmed = 0;
    frames_offered = 0;
    frames_started = 0;
    beats_offered = 0;
    beats_accepted = 0;
    hold_frame = -1;
  endfunction

  function automatic void source_add(input int first, input int last);
    if (last < first)
      return;
    source_first[source_ranges] = first;
    source_last[source_ranges] = last;
    if (source_done) begin
      source_range = source_ranges;
      source_index = first;
      source_done = 1'b0;
    end
    source_ranges++;
  endfunction

  initial begin : pixel_source
    forever begin
      @(negedge clk);

      // Retire the beat taken at the edge just passed
      if (source_taken) begin
        source_taken = 1'b0;
        s_axis_pix_tvalid = 1'b0;
        if (inject_active) begin
          inject_active = 1'b0;
          inject_pending = 1'b0;
        end else begin
          source_advance();
        end
      end

      // Drop the beat in a core reset, as the source's own reset would
      if (!rst_n || !source_enable) begin
        s_axis_pix_tvalid = 1'b0;
        inject_active = 1'b0;
      end else if (!s_axis_pix_tvalid) begin
        if (inject_pending) begin
          {s_axis_pix_tuser, s_axis_pix_tlast, s_axis_pix_tdata} = inject_beat;
          s_axis_pix_tvalid = 1'b1;
          inject_active = 1'b1;
        end else if (!source_done && source_may_offer() && source_gap_open()) begin
          {s_axis_pix_tuser, s_axis_pix_tlast, s_axis_pix_tdata} = input_beats[source_index][17:0];
          s_axis_pix_tvalid = 1'b1;
          if (beats_offered == 0)
            first_offer_cycle = cycle;
          beats_offered++;
          if (s_axis_pix_tuser)
            frames_offered++;
        end
      end

      // Sample the handshake just before the edge
      #(quarter_ns);
      if (s_axis_pix_tvalid && s_axis_pix_tready) begin
        source_taken = 1'b1;
        last_activity = cycle;
        if (!inject_active) begin
          if (beats_accepted == 0)
            first_accept_cycle = cycle;
          beats_accepted++;
          if (s_axis_pix_tuser) begin
            if (frames_started < FRAME_DEPTH)
              frame_start_cycle[frames_started] = cycle;

            // The copy edge follows this edge and spends the pending set
            pending_expected = 1'b0;
            note($sformatf("input frame %0d starts (beat %0d of %s)", frames_started, source_index, case_name));
            frames_started++;
          end
        end
      end
    end
  end

  // BEV sink
  int sink_first [RANGE_DEPTH];
  int sink_last [RANGE_DEPTH];
  int sink_ranges = 0;
  int sink_range = 0;
  int sink_index = 1;
  bit sink_enable = 1'b0;
  bit sink_done = 1'b1;
  bit sink_quiet = 1'b0;
  int sink_mode = MODE_FULL;
  int sink_burst_on = 256;
  int sink_burst_off = 768;
  int sink_percent = 100;
  int frames_finished = 0;
  int beats_received = 0;
  int sink_row = 0;
  int sink_column = 0;
  bit bev_waiting = 1'b0;
  logic [33:0] bev_waiting_beat = '0;
  longint unsigned frame_end_cycle [FRAME_DEPTH];

  // An AXI4-Stream receiver may wait for tvalid, so MODE_AFTER_VALID raises tready only for a beat already on offer
  function automatic logic sink_ready_now();
    case (sink_mode)
      MODE_BURST:
        return ((cycle + 512) % longint'(sink_burst_on + sink_burst_off)) < longint'(sink_burst_on);
      MODE_RANDOM:
        return random_percent(sink_percent);
      MODE_AFTER_VALID:
        return bev_waiting && random_percent(sink_percent);
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic void sink_clear();
    sink_ranges = 0;
    sink_range = 0;
    sink_done = 1'b1;
    frames_finished = 0;
    beats_received = 0;
    sink_row = 0;
    sink_column = 0;
  endfunction

  function automatic void sink_add(input int first, input int last);
    if (last < first)
      return;
    sink_first[sink_ranges] = first;
    sink_last[sink_ranges] = last;
    if (sink_done) begin
      sink_range = sink_ranges;
      sink_index = first;
      sink_done = 1'b0;
    end
    sink_ranges++;
  endfunction

  // Index of the beat after the current one, or 0 at the end
  function automatic int sink_next_index();
    if (sink_index < sink_last[sink_range])
      return sink_index + 1;
    if (sink_range + 1 < sink_ranges)
      return sink_first[sink_range + 1];
    return 0;
  endfunction

  // The source has nothing to give until output comes: the case is sent, or the next frame waits for this one
  function automatic bit source_waits_for_output();
    if (source_done)
      return 1'b1;
    return serial_frames && input_beats[source_index][17] && frames_finished < frames_offered;
  endfunction

  // Cycles that a receiver waiting for tvalid has waited with no input left to give
  // A transmitter that holds a finished beat back until tready rises never ends the frame in this state.
  localparam longint BEV_WAIT_LIMIT = 33000;
  longint unsigned bev_wait_cycles = 0;
  longint unsigned bev_wait_longest = 0;

  task automatic check_bev_wait();
    if (sink_mode != MODE_AFTER_VALID || !sink_enable || sink_done || m_axis_bev_tvalid
        || !source_waits_for_output()) begin
      bev_wait_cycles = 0;
      return;
    end
    bev_wait_cycles++;
    if (bev_wait_cycles > bev_wait_longest)
      bev_wait_longest = bev_wait_cycles;
    if (bev_wait_cycles > BEV_WAIT_LIMIT)
      fail($sformatf("m_axis_bev_tvalid stayed low for %0d cycles while tready waited for it, output frame %0d of %s",
                     BEV_WAIT_LIMIT, frames_finished, case_name));
  endtask

  function automatic string beat_text(input logic [33:0] beat);
    return $sformatf("tuser %0d tlast %0d tdata %08h", beat[33], beat[32], beat[31:0]);
  endfunction

  task automatic sink_sample();
    logic [33:0] beat;
    logic [33:0] wanted;
    int next;
    beat = {m_axis_bev_tuser, m_axis_bev_tlast, m_axis_bev_tdata};

    // The reset monitor judges the output during a core reset
    if (!reset_seen || core_in_reset()) begin
      bev_waiting = 1'b0;
      bev_wait_cycles = 0;
      return;
    end
    if (sink_quiet && m_axis_bev_tvalid)
      fail("m_axis_bev_tvalid rose while no frame was sent");

    // A beat on offer stays until it is taken
    if (bev_waiting && (!m_axis_bev_tvalid || beat != bev_waiting_beat))
      fail($sformatf("m_axis_bev beat %s changed or was withdrawn before it was accepted", beat_text(bev_waiting_beat)));
    bev_waiting = m_axis_bev_tvalid && !m_axis_bev_tready;
    bev_waiting_beat = beat;
    check_bev_wait();
    if (!(m_axis_bev_tvalid && m_axis_bev_tready))
      return;
    last_activity = cycle;
    if (!sink_enable || sink_done)
      fail($sformatf("unexpected output beat %s after %0d expected beats of %s", beat_text(beat), beats_received,
                     case_name));

    // Compare with the model
    wanted = expect_beats[sink_index][33:0];
    if (wanted[33]) begin
      sink_row = 0;
      sink_column = 0;
    end
    if (beat != wanted)
      fail($sformatf("%s output frame %0d row %0d beat %0d (expect.hex entry %0d): expected %s, got %s",
                     case_name, frames_finished, sink_row, sink_column, sink_index, beat_text(wanted),
                     beat_text(beat)));
    beats_received++;
    sink_column++;
    if (beat[32]) begin
      sink_row++;
      sink_column = 0;
    end

    // Note the end of each frame
    next = sink_next_index();
    if (next == 0 || expect_beats[next][33]) begin
      if (frames_finished < FRAME_DEPTH)
        frame_end_cycle[frames_finished] = cycle;
      note($sformatf("output frame %0d of %s matches (%0d rows)", frames_finished, case_name, sink_row));
      frames_finished++;
    end
    if (next == 0) begin
      sink_done = 1'b1;
    end else begin
      if (sink_index == sink_last[sink_range])
        sink_range++;
      sink_index = next;
    end
  endtask

  initial begin : bev_sink
    forever begin
      @(negedge clk);
      m_axis_bev_tready = sink_enable ? sink_ready_now() : 1'b0;
      #(quarter_ns);
      sink_sample();
    end
  end

  // Reset synchronizers as the interface document gives them
  logic [1:0] core_clear_model = '0;
  logic [1:0] core_step_model = '0;
  logic [1:0] axil_step_model = '0;
  logic core_seen_model = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_clear_model <= '0;
    else
      core_clear_model <= {core_clear_model[0], 1'b1};
  end

  always @(posedge clk)
    core_step_model <= {core_step_model[0], rst_n};

  // The AXI4-Lite side sees the core step reset one axil_clk edge later
  always @(posedge axil_clk) begin
    axil_step_model <= {axil_step_model[0], axil_rst_n};
    core_seen_model <= !core_step_reset();
  end

  // test_mode bypasses both synchronizers, so that each pin acts directly
  function automatic bit core_in_reset();
    return test_mode ? !rst_n : !core_clear_model[1];
  endfunction

  function automatic bit core_step_reset();
    return test_mode ? !rst_n : !core_step_model[1];
  endfunction

  function automatic bit axil_step_reset();
    return test_mode ? !axil_rst_n : !axil_step_model[1];
  endfunction

  function automatic bit axil_side_ready();
    return !axil_step_reset() && core_seen_model;
  endfunction

  // No port may take a transfer while the logic behind it is in reset
  // Netlist runs start from random flops, so judge nothing before the first reset has acted
  initial begin : reset_monitor
    forever begin
      @(negedge clk);
      #(quarter_ns);
      if (!reset_seen)
        continue;
      if (core_in_reset() && s_axis_pix_tready)
        fail("s_axis_pix_tready is high while the core is in reset");
      if (core_in_reset() && m_axis_bev_tvalid)
        fail("m_axis_bev_tvalid is high while the core is in reset");
      if (!axil_side_ready() && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail($sformatf("an AXI4-Lite ready is high during a step reset (awready %0d wready %0d arready %0d)",
                       s_axil_awready, s_axil_wready, s_axil_arready));
      if (axil_step_reset() && (s_axil_bvalid || s_axil_rvalid))
        fail("an AXI4-Lite response is valid during the AXI4-Lite step reset");
      if (!axil_rst_n && (s_axil_bvalid || s_axil_rvalid))
        fail($sformatf("an AXI4-Lite response is valid while axil_rst_n is low (bvalid %0d rvalid %0d)", s_axil_bvalid,
                       s_axil_rvalid));
    end
  end

  // Judge the responses just after axil_rst_n falls too, because it may fall between two sample points
  initial begin : axil_fall_monitor
    forever begin
      @(negedge axil_rst_n);
      #(period_ns / 64.0);
      if (reset_seen && !axil_rst_n && (s_axil_bvalid || s_axil_rvalid))
        fail($sformatf("an AXI4-Lite response is valid just after axil_rst_n fell (bvalid %0d rvalid %0d)",
                       s_axil_bvalid, s_axil_rvalid));
    end
  end

  // AXI4-Lite master
  int axil_resets = 0;
  int bready_delay = 0;
  int rready_delay = 0;
  int channel_gap = 2;

  task automatic axil_drive_point();
    @(negedge clk);
    while (axil_clk !== 1'b1)
      @(negedge clk);
  endtask

  // Just before the next axil_clk edge, seen from a drive point
  task automatic axil_sample_point();
    #(period_ns * 1.25);
  endtask

  // Drop every request, as the master's own reset would
  function automatic void axil_master_reset();
    axil_resets++;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endfunction

  // Edges of the last write's later handshake and the last read's address handshake
  longint unsigned write_offer_cycle = 0;
  longint unsigned write_edge = 0;
  longint unsigned read_edge = 0;
  bit write_offered = 1'b0;

  // The slave must be ready when idle and out of reset, and each response comes exactly one axil_clk cycle after
  // the request is complete
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order, output bit done);
    int resets;
    int cycles;
    int due;
    bit address_done;
    bit data_done;
    bit response_done;
    bit response_waiting;
    resets = axil_resets;
    done = 1'b0;
    cycles = 0;
    due = -1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    response_waiting = 1'b0;

    // Offer the address, the data or both
    axil_drive_point();
    if (axil_resets != resets)
      return;
    if (order != ORDER_DATA_FIRST) begin
      s_axil_awaddr = address;
      s_axil_awprot = 3'b000;
      s_axil_awvalid = 1'b1;
    end
    if (order != ORDER_ADDRESS_FIRST) begin
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_wvalid = 1'b1;
    end
    s_axil_bready = bready_delay == 0;
    write_offer_cycle = cycle;
    write_offered = 1'b1;

    while (!response_done) begin
      axil_sample_point();
      if (axil_resets != resets)
        return;
      cycles++;

      // Ready while waiting, not ready from the handshake to the response
      if (axil_side_ready() && ((s_axil_awvalid && !address_done && !s_axil_awready)
                                || (s_axil_wvalid && !data_done && !s_axil_wready)))
        fail($sformatf("write to %02h: the slave is idle and out of reset but awready %0d wready %0d", address,
                       s_axil_awready, s_axil_wready));
      if ((address_done && s_axil_awready) || (data_done && s_axil_wready))
        fail($sformatf("write to %02h: a ready rose again before the B handshake", address));

      // Response exactly one cycle after the later handshake
      if (s_axil_bvalid && cycles != due && !response_waiting)
        fail($sformatf("write to %02h: bvalid rose %0d cycles after the request was complete, expected 1", address,
                       cycles - due + 1));
      if (cycles == due && !s_axil_bvalid)
        fail($sformatf("write to %02h: bvalid missing one cycle after the request was complete", address));
      if (response_waiting && !s_axil_bvalid)
        fail("bvalid fell before bready");
      if (s_axil_bvalid && s_axil_bready) begin
        if (s_axil_bresp != 2'b00)
          fail($sformatf("write to %02h answered bresp %0d, expected OKAY", address, s_axil_bresp));
        response_done = 1'b1;
      end
      response_waiting = s_axil_bvalid && !s_axil_bready;
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1'b1;
      if (address_done && data_done && due < 0) begin
        due = cycles + 2;
        write_edge = cycle + 1;
      end
      if (cycles > 20000)
        fail($sformatf("write to %02h got no response", address));

      // Move the channels on at the next drive point
      axil_drive_point();
      if (axil_resets != resets)
        return;
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
      if (order == ORDER_ADDRESS_FIRST && !data_done && !s_axil_wvalid && cycles >= channel_gap) begin
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1'b1;
      end
      if (order == ORDER_DATA_FIRST && !address_done && !s_axil_awvalid && cycles >= channel_gap) begin
        s_axil_awaddr = address;
        s_axil_awprot = 3'b000;
        s_axil_awvalid = 1'b1;
      end
      if (cycles >= bready_delay)
        s_axil_bready = 1'b1;
      if (response_done)
        s_axil_bready = 1'b0;
    end
    write_offered = 1'b0;
    last_activity = cycle;
    done = 1'b1;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output bit done);
    int resets;
    int cycles;
    int due;
    bit address_done;
    bit response_done;
    bit response_waiting;
    logic [31:0] waiting_data;
    resets = axil_resets;
    done = 1'b0;
    data = '0;
    cycles = 0;
    due = -1;
    address_done = 1'b0;
    response_done = 1'b0;
    response_waiting = 1'b0;
    waiting_data = '0;

    axil_drive_point();
    if (axil_resets != resets)
      return;
    s_axil_araddr = address;
    s_axil_arprot = 3'b000;
    s_axil_arvalid = 1'b1;
    s_axil_rready = rready_delay == 0;

    while (!response_done) begin
      axil_sample_point();
      if (axil_resets != resets)
        return;
      cycles++;

      if (axil_side_ready() && s_axil_arvalid && !address_done && !s_axil_arready)
        fail($sformatf("read of %02h: the slave is idle and out of reset but arready is 0", address));
      if (address_done && s_axil_arready)
        fail($sformatf("read of %02h: arready rose again before the R handshake", address));
      if (s_axil_rvalid && cycles != due && !response_waiting)
        fail($sformatf("read of %02h: rvalid rose %0d cycles after the address handshake, expected 1", address,
                       cycles - due + 1));
      if (cycles == due && !s_axil_rvalid)
        fail($sformatf("read of %02h: rvalid missing one cycle after the address handshake", address));
      if (response_waiting && (!s_axil_rvalid || s_axil_rdata != waiting_data))
        fail("rvalid fell or rdata changed before rready");
      if (s_axil_rvalid && s_axil_rready) begin
        if (s_axil_rresp != 2'b00)
          fail($sformatf("read of %02h answered rresp %0d, expected OKAY", address, s_axil_rresp));
        data = s_axil_rdata;
        response_done = 1'b1;
      end
      response_waiting = s_axil_rvalid && !s_axil_rready;
      waiting_data = s_axil_rdata;
      if (s_axil_arvalid && s_axil_arready) begin
        address_done = 1'b1;
        due = cycles + 2;
        read_edge = cycle + 1;
      end
      if (cycles > 20000)
        fail($sformatf("read of %02h got no response", address));

      axil_drive_point();
      if (axil_resets != resets)
        return;
      if (address_done)
        s_axil_arvalid = 1'b0;
      if (cycles >= rready_delay)
        s_axil_rready = 1'b1;
      if (response_done)
        s_axil_rready = 1'b0;
    end
    last_activity = cycle;
    done = 1'b1;
  endtask

  // Register file as the bench expects it
  logic [31:0] shadow [64];
  bit pending_expected = 1'b0;
  bit withdrawn_expected = 1'b0;

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    if (address[1:0] != 2'b00)
      return '0;
    case (address)
      ADDR_CTRL:
        return 32'h0000_0001;
      ADDR_GRID:
        return 32'h0fff_0ffc;
      ADDR_SRC_ROWS:
        return 32'h0000_03ff;
      ADDR_BORDER:
        return 32'h0000_00ff;
      default:
        return (address >= ADDR_H0 && address <= ADDR_H0 + 8'd32) ? 32'hffff_ffff : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // Bytes that hold a field of a shadow register
  function automatic logic [3:0] field_bytes(input logic [7:0] address);
    case (address)
      ADDR_CTRL, ADDR_BORDER:
        return 4'b0001;
      ADDR_SRC_ROWS:
        return 4'b0011;
      default:
        return register_mask(address) != 0 ? 4'b1111 : 4'b0000;
    endcase
  endfunction

  // Follow a write that has landed in the bench's copy of the shadow set and pending mark
  function automatic void shadow_apply(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = register_mask(address);
    if ((field_bytes(address) & strobe) == 0)
      return;
    shadow[address[7:2]] = ((shadow[address[7:2]] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe))) & mask;

    // A shadow write without COMMIT withdraws a pending set, and a CLEAR in the same write keeps that
    if (address == ADDR_CTRL && data[2])
      withdrawn_expected = 1'b0;
    if (pending_expected && !(address == ADDR_CTRL && data[1]))
      withdrawn_expected = 1'b1;
    pending_expected = address == ADDR_CTRL && data[1];
  endfunction

  function automatic logic [31:0] withdrawn_bit();
    return withdrawn_expected ? STATUS_WITHDRAWN : 32'h0;
  endfunction

  function automatic void shadow_clear();
    for (int i = 0; i < 64; i++)
      shadow[i] = '0;
    pending_expected = 1'b0;
  endfunction

  int write_order = ORDER_TOGETHER;
  bit rotate_orders = 1'b0;

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    bit done;
    axil_write(address, data, 4'hf, write_order, done);
    if (!done)
      fail($sformatf("write of %08h to %02h was cut by a reset", data, address));
    shadow_apply(address, data, 4'hf);
    if (rotate_orders)
      write_order = (write_order + 1) % 3;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit done;
    axil_read(address, data, done);
    if (!done)
      fail($sformatf("read of %02h was cut by a reset", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data != wanted)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, wanted));
  endtask

  // Every shadow register reads back as written
  task automatic check_shadow(input string what);
    expect_register(ADDR_CTRL, shadow[ADDR_CTRL[7:2]], what);
    expect_register(ADDR_GRID, shadow[ADDR_GRID[7:2]], what);
    expect_register(ADDR_SRC_ROWS, shadow[ADDR_SRC_ROWS[7:2]], what);
    expect_register(ADDR_BORDER, shadow[ADDR_BORDER[7:2]], what);
    for (int n = 0; n < 9; n++)
      expect_register(ADDR_H0 + 8'(4 * n), shadow[8 + n], what);
  endtask

  task automatic read_status(output logic [31:0] data);
    read_register(ADDR_STATUS, data);
  endtask

  // Read the pending mark, and WITHDRAWN beside it
  task automatic expect_pending(input bit wanted, input string what);
    logic [31:0] data;
    read_status(data);
    if (data[1] != wanted)
      fail($sformatf("%s: STATUS.COMMIT_PENDING is %0d, expected %0d (STATUS %08h)", what, data[1], wanted, data));
    if (data[7] != withdrawn_expected)
      fail($sformatf("%s: STATUS.WITHDRAWN is %0d, expected %0d (STATUS %08h)", what, data[7], withdrawn_expected,
                     data));
  endtask

  // Withdraw the pending set with an unchanged H0, then commit it again
  task automatic withdraw_and_commit();
    write_register(ADDR_H0, shadow[ADDR_H0[7:2]]);
    write_register(ADDR_CTRL, shadow[0] | CTRL_COMMIT);
  endtask

  // Shadow set that the case's writes leave up to and including frame k
  function automatic void case_image(input int k, output logic [31:0] image [64]);
    for (int i = 0; i < 64; i++)
      image[i] = '0;
    for (int i = 1; i < reg_frame_first[k + 1]; i++)
      if (register_mask(reg_writes[i][39:32]) != 0)
        image[reg_writes[i][39:34]] = reg_writes[i][31:0] & register_mask(reg_writes[i][39:32]);
  endfunction

  // Write every shadow register of an image, then CTRL, with or without COMMIT
  task automatic write_image(input logic [31:0] image [64], input bit commit);
    write_register(ADDR_GRID, image[ADDR_GRID[7:2]]);
    write_register(ADDR_SRC_ROWS, image[ADDR_SRC_ROWS[7:2]]);
    write_register(ADDR_BORDER, image[ADDR_BORDER[7:2]]);
    for (int n = 0; n < 9; n++)
      write_register(ADDR_H0 + 8'(4 * n), image[8 + n]);
    write_register(ADDR_CTRL, image[ADDR_CTRL[7:2]] | (commit ? CTRL_COMMIT : 32'h0));
  endtask

  task automatic write_case_frame(input int k);
    for (int i = reg_frame_first[k]; i < reg_frame_first[k + 1]; i++)
      write_register(reg_writes[i][39:32], reg_writes[i][31:0]);
  endtask

  // Clear the sticky flags without touching the shadow set's ENABLE
  task automatic clear_flags();
    write_register(ADDR_CTRL, shadow[ADDR_CTRL[7:2]] | CTRL_CLEAR);
  endtask

  // Resets
  task automatic reset_block(input int clk_cycles);

    // Let both synchronizers fill with ones before the first fall
    // An asynchronous clear acts in the Verilator model only on an event, so a synchronizer output that starts low
    // would never fall and the flops behind closed clock gates would keep their start values.
    if (!reset_seen)
      repeat (6)
        @(negedge clk);
    #(quarter_ns / 2.0);
    source_enable = 1'b0;
    sink_enable = 1'b0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    reset_seen = 1'b1;
    axil_master_reset();
    repeat (clk_cycles)
      @(negedge clk);
    #(quarter_ns / 2.0);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    shadow_clear();
    withdrawn_expected = 1'b0;
    repeat (8)
      @(negedge clk);
  endtask

  // Run a case: writes for frame k go in after frame k-1 starts and before frame k is offered
  int mid_frame_writes = 0;
  int status_count_base = 0;
  bit source_held_at_end = 1'b0;

  task automatic program_frames(input int frames);
    for (int k = 0; k < frames; k++) begin
      if (k > 0)
        wait (frames_started >= k);
      if (k > 0 && mid_frame_writes != 0 && k <= input_frames)
        wait (beats_accepted >= (input_frame_first[k - 1] + input_frame_first[k]) / 2);
      write_case_frame(k);
      frames_programmed = k + 1;
    end
    frames_programmed = FRAME_DEPTH;
  endtask

  // A frame's output can end before its input does, when the grid needs no more rows
  task automatic wait_stream_end();
    int accepted;
    longint unsigned since;
    wait (sink_done);
    accepted = beats_accepted;
    since = cycle;
    while (!source_done && cycle < since + 20000) begin
      @(negedge clk);
      if (beats_accepted != accepted) begin
        accepted = beats_accepted;
        since = cycle;
      end
    end
    source_held_at_end = !source_done;
  endtask

  // Check the sticky flags and frame count, once the block has gone idle
  task automatic check_case_status(input int frames_done);
    logic [31:0] data;
    logic [31:0] wanted;
    logic [31:0] mask;
    int polls;
    repeat (64)
      @(negedge clk);
    polls = 0;
    read_status(data);
    while (data[0]) begin
      polls++;
      if (polls > 200)
        fail($sformatf("STATUS.BUSY stays high after %s (STATUS %08h)", case_name, data));
      repeat (16)
        @(negedge clk);
      read_status(data);
    end
    wanted = case_status;
    if (frames_done >= 0)
      wanted = {16'(frames_done), case_status[15:0]};
    wanted[31:16] = wanted[31:16] + 16'(status_count_base);

    // The vectors leave WITHDRAWN out, so take it from the writes that the bench has made
    wanted = (wanted & ~STATUS_WITHDRAWN) | withdrawn_bit();
    mask = case_status_mask | STATUS_WITHDRAWN;
    if ((data & mask) != (wanted & mask))
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", case_name, data, wanted, mask));
    note($sformatf("STATUS %08h matches %s", data, case_name));
  endtask

  // Run frames [0, frames) of the loaded case, or all of it when frames is 0
  task automatic run_loaded(input int frames);
    int last_input;
    int last_output;
    int write_frames;
    if (frames == 0) begin
      last_input = input_count;
      last_output = expect_count;
      write_frames = case_write_frames();
      if (write_frames > input_frames + 1)
        fail($sformatf("%s has writes for frame %0d but only %0d frames", case_name, write_frames - 1, input_frames));
    end else begin
      if (frames > input_frames || input_frames != output_frames)
        fail($sformatf("%s cannot be cut to %0d frames", case_name, frames));
      last_input = input_frame_first[frames] - 1;
      last_output = output_frame_first[frames] - 1;
      write_frames = frames < case_write_frames() ? frames : case_write_frames();
    end

    source_clear();
    source_add(1, last_input);
    sink_clear();
    sink_add(1, last_output);
    sink_enable = 1'b1;
    source_enable = 1'b1;
    fork
      program_frames(write_frames);
      wait_stream_end();
    join
    if (source_held_at_end)
      fail($sformatf("%s: input beat %0d was never accepted", case_name, source_index));
  endtask

  // STATUS samples taken while a case runs, each with its sampling edge r + 1 in clk edges
  localparam int SAMPLE_DEPTH = 1 << 16;
  longint unsigned sample_edge [SAMPLE_DEPTH];
  logic [31:0] sample_status [SAMPLE_DEPTH];
  int samples = 0;
  bit polling = 1'b0;

  task automatic poll_status();
    logic [31:0] data;
    bit done;
    samples = 0;
    while (polling) begin
      axil_read(ADDR_STATUS, data, done);
      if (done && samples < SAMPLE_DEPTH) begin
        sample_edge[samples] = read_edge + 2;
        sample_status[samples] = data;
        samples++;
      end
    end
  endtask

  // BUSY is 1 while a frame is in the block, FRAME_COUNT counts the frames whose last beat has gone, and no flag rises
  // Each frame is taken as in the block from a line's time after its first beat to the edge of its last output beat.
  task automatic check_status_samples();
    longint unsigned edge_first;
    longint unsigned edge_last;
    longint unsigned sampled;
    int finished;
    int finishing;
    int count;
    int busy_checks;
    int busy_frame;
    busy_checks = 0;
    if (frames_started != frames_finished || frames_finished > FRAME_DEPTH)
      fail($sformatf("%s: %0d input frames against %0d output frames, so STATUS cannot be checked frame by frame",
                     case_name, frames_started, frames_finished));
    for (int i = 0; i < samples; i++) begin
      sampled = sample_edge[i];
      finished = 0;
      finishing = 0;
      busy_frame = -1;
      for (int k = 0; k < frames_finished; k++) begin
        edge_first = frame_start_cycle[k] + 1;
        edge_last = frame_end_cycle[k] + 1;
        if (edge_last < sampled)
          finished++;
        if (edge_last == sampled - 1)
          finishing++;
        if (edge_first + 256 < sampled && sampled <= edge_last)
          busy_frame = k;
      end
      if (busy_frame >= 0) begin
        busy_checks++;
        if (!sample_status[i][0])
          fail($sformatf("%s: STATUS %08h sampled on clk edge %0d shows BUSY 0 while frame %0d has beats to come",
                         case_name, sample_status[i], sampled, busy_frame));
      end

      // Take a frame whose last beat went on the edge before the sampling edge in this read or the next
      count = int'(sample_status[i][31:16]) - status_count_base;
      if (count > finished || count < finished - finishing)
        fail($sformatf("%s: STATUS %08h sampled on clk edge %0d, expected FRAME_COUNT %0d", case_name,
                       sample_status[i], sampled, finished + status_count_base));
      if ((sample_status[i] & STATUS_FLAGS) != 0)
        fail($sformatf("%s: STATUS %08h sampled on clk edge %0d shows a flag", case_name, sample_status[i], sampled));
    end
    note($sformatf("%0d STATUS samples, %0d of them while a frame was in the block", samples, busy_checks));
  endtask

  // Run a whole case one frame at a time under random output back-pressure, and read STATUS back to back
  // Each frame's first beat waits for the frame before it to come out, so that the block drains at every frame end.
  task automatic run_polled_case(input string name);
    load_case(name);
    note($sformatf("running %s one frame at a time with STATUS polled", name));
    serial_frames = 1'b1;
    sink_mode = MODE_AFTER_VALID;
    sink_percent = 50;
    bev_wait_longest = 0;
    polling = 1'b1;
    fork
      begin
        run_loaded(0);
        polling = 1'b0;
      end
      poll_status();
    join
    serial_frames = 1'b0;
    sink_mode = MODE_FULL;
    note($sformatf("longest wait for m_axis_bev_tvalid with no input left to give: %0d cycles (limit %0d)",
                   bev_wait_longest, BEV_WAIT_LIMIT));
    check_status_samples();
    check_case_status(-1);
  endtask

  task automatic run_case(input string name, input int frames);
    load_case(name);
    note($sformatf("running %s", name));
    run_loaded(frames);
    check_case_status(frames == 0 ? -1 : frames);
  endtask

  // One tall frame whose grid reads the last source rows, with the expected beats from model/gen_tall_rows.py
  task automatic run_tall_case(input string name);
    int rows;
    rows = name.substr(5, name.len() - 1).atoi();
    load_vectors({"tb/tall_rows/", name, "/"}, name, rows);
    note($sformatf("running %s, one frame of %0d lines", name, rows));
    run_loaded(0);
    check_case_status(-1);
  endtask

  // Shadow register addresses in the order they are written
  function automatic logic [7:0] shadow_address(input int n);
    case (n)
      0:
        return ADDR_CTRL;
      1:
        return ADDR_GRID;
      2:
        return ADDR_SRC_ROWS;
      3:
        return ADDR_BORDER;
      default:
        return ADDR_H0 + 8'(4 * (n - 4));
    endcase
  endfunction

  localparam int SHADOW_REGISTERS = 13;

  // Write every shadow register with other values, then put back the image
  task automatic scramble_and_restore(input logic [31:0] image [64]);
    for (int n = 1; n < SHADOW_REGISTERS; n++)
      write_register(shadow_address(n), random_next());
    write_register(ADDR_CTRL, {31'h0, ~shadow[0][0]});
    for (int n = 1; n < SHADOW_REGISTERS; n++)
      write_register(shadow_address(n), image[shadow_address(n) >> 2]);
    write_register(ADDR_CTRL, image[0]);
  endtask

  // Withdraw the pending mark with each shadow register in turn, then commit again
  // COMMIT with CLEAR keeps the mark and clears WITHDRAWN, so every register must set the flag anew.
  task automatic withdraw_each();
    logic [31:0] data;
    longint unsigned withdraw_edge;
    expect_pending(1'b1, "after COMMIT");
    for (int n = 0; n < SHADOW_REGISTERS; n++) begin
      write_register(shadow_address(n), shadow[shadow_address(n) >> 2]);
      expect_pending(1'b0, $sformatf("after writing register %02h with a commit pending", shadow_address(n)));
      write_register(ADDR_CTRL, shadow[0] | CTRL_COMMIT | CTRL_CLEAR);
      expect_pending(1'b1, "after COMMIT with CLEAR");
    end

    // Writes that reach no field leave the mark
    write_register(ADDR_STATUS, 32'hffff_ffff);
    expect_pending(1'b1, "after writing STATUS");
    write_register(8'h14, 32'hffff_ffff);
    expect_pending(1'b1, "after writing an unmapped address");
    write_register(ADDR_H0 + 8'd1, 32'hffff_ffff);
    expect_pending(1'b1, "after writing an unaligned address");
    read_register(ADDR_H0, data);
    expect_pending(1'b1, "after a read");
    write_strobed(ADDR_CTRL, 32'hffff_fff8, 4'b1110);
    expect_pending(1'b1, "after a CTRL write without byte 0");
    write_strobed(ADDR_BORDER, 32'hffff_ff00, 4'b1110);
    expect_pending(1'b1, "after a BORDER write without byte 0");
    write_strobed(ADDR_SRC_ROWS, 32'hffff_0000, 4'b1100);
    expect_pending(1'b1, "after a SRC_ROWS write without bytes 0 and 1");
    write_strobed(ADDR_GRID, 32'hffff_ffff, 4'b0000);
    expect_pending(1'b1, "after a GRID write with WSTRB 0");
    check_shadow("after writes that reach no field");

    // CLEAR writes ENABLE too, so it withdraws unless it commits, and keeps its own withdrawal
    write_register(ADDR_CTRL, shadow[0] | CTRL_CLEAR | CTRL_COMMIT);
    expect_pending(1'b1, "after COMMIT with CLEAR");
    write_register(ADDR_CTRL, shadow[0] | CTRL_CLEAR);
    expect_pending(1'b0, "after CLEAR without COMMIT");
    write_register(ADDR_CTRL, shadow[0] | CTRL_COMMIT);
    expect_pending(1'b1, "after COMMIT");

    // A withdrawal by the write just before a CLEAR is cleared
    write_register(ADDR_H0, shadow[ADDR_H0[7:2]]);
    withdraw_edge = write_edge;
    clear_flags();
    note($sformatf("CLEAR landed %0d clk edges after a withdrawal", write_edge - withdraw_edge));
    expect_pending(1'b0, "after a withdrawal and CLEAR in the next write");
    write_register(ADDR_CTRL, shadow[0] | CTRL_COMMIT);
    expect_pending(1'b1, "after the last COMMIT");
  endtask

  task automatic write_strobed(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit done;
    axil_write(address, data, strobe, write_order, done);
    if (!done)
      fail("strobed write was cut by a reset");
    shadow_apply(address, data, strobe);
  endtask

  task automatic check_map_before_traffic();
    logic [31:0] data;
    logic [31:0] pattern;
    bit done;
    logic [31:0] read_data;
    logic [3:0] strobes [9];

    // Reset values
    check_shadow("after reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after reset");

    // Unmapped addresses answer OKAY, read 0 and keep nothing
    note("unmapped addresses");
    for (int address = 0; address < 256; address += 4)
      if (register_mask(8'(address)) == 0 && address != ADDR_STATUS) begin
        write_register(8'(address), 32'hffff_ffff);
        expect_register(8'(address), 32'h0, "unmapped address");
      end
    for (int address = 1; address < 256; address += 5)
      if (address[1:0] != 2'b00) begin
        write_register(8'(address), 32'hffff_ffff);
        expect_register(8'(address), 32'h0, "unaligned address");
      end
    write_register(ADDR_STATUS, 32'hffff_ffff);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write to it");
    check_shadow("after writes to unmapped addresses");

    // Byte strobes
    note("byte strobes");
    strobes = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h5, 4'ha, 4'h3, 4'hc, 4'h0};
    for (int n = 0; n < SHADOW_REGISTERS; n++) begin
      write_register(shadow_address(n), 32'hffff_ffff);
      foreach (strobes[i]) begin
        pattern = random_next();
        axil_write(shadow_address(n), pattern, strobes[i], i % 3, done);
        if (!done)
          fail("strobed write was cut");
        shadow_apply(shadow_address(n), pattern, strobes[i]);
        expect_register(shadow_address(n), shadow[shadow_address(n) >> 2],
                        $sformatf("after a write with WSTRB %h", strobes[i]));
      end
    end

    // Address and data in either order, with late ready on the responses
    note("channel orders");
    for (int order = 0; order < 3; order++)
      for (int delay = 0; delay < 3; delay++) begin
        channel_gap = 1 + delay;
        bready_delay = delay;
        rready_delay = 2 - delay;
        write_order = order;
        write_register(ADDR_H0 + 8'(4 * (order * 3 + delay)), random_next());
        expect_register(ADDR_H0 + 8'(4 * (order * 3 + delay)), shadow[8 + order * 3 + delay], "after an ordered write");
      end
    channel_gap = 2;
    bready_delay = 0;
    rready_delay = 0;
    write_order = ORDER_TOGETHER;

    // A read and a write in the same cycle
    note("read and write together");
    pattern = random_next();
    fork
      axil_write(ADDR_H0 + 8'd4, pattern, 4'hf, ORDER_TOGETHER, done);
      axil_read(ADDR_H0 + 8'd8, read_data, done);
    join
    if (read_data != shadow[10])
      fail($sformatf("read beside a write returned %08h, expected %08h", read_data, shadow[10]));
    shadow_apply(ADDR_H0 + 8'd4, pattern, 4'hf);
    check_shadow("after a read and a write together");
    fork
      axil_write(ADDR_BORDER, pattern, 4'hf, ORDER_TOGETHER, done);
      axil_read(ADDR_STATUS, read_data, done);
    join
    shadow_apply(ADDR_BORDER, pattern, 4'hf);
    check_shadow("after a write beside a STATUS read");

    // One register: a write landing on the read's sampling edge is not seen, one edge earlier it is
    for (int lag = 0; lag < 2; lag++) begin
      logic [31:0] old_value;
      old_value = shadow[11];
      pattern = random_next();
      fork
        axil_write(ADDR_H0 + 8'd12, pattern, 4'hf, ORDER_TOGETHER, done);
        begin
          repeat (2 * lag)
            @(negedge clk);
          axil_read(ADDR_H0 + 8'd12, read_data, done);
        end
      join
      if (read_edge != write_edge + 2 * longint'(lag))
        fail($sformatf("the read of H3 was accepted %0d clk edges after the write, expected %0d",
                       read_edge - write_edge, 2 * lag));
      if (read_data != (lag == 0 ? old_value : pattern))
        fail($sformatf("read of H3 %0d axil_clk cycles after a write to it returned %08h, expected %08h", lag,
                       read_data, lag == 0 ? old_value : pattern));
      shadow_apply(ADDR_H0 + 8'd12, pattern, 4'hf);
    end
  endtask

  task automatic program_regs_case(input int frames);
    logic [31:0] image [64];
    for (int k = 0; k < frames; k++) begin
      if (k > 0) begin
        wait (frames_started >= k);
        pending_expected = 1'b0;
        if (k <= input_frames)
          wait (beats_accepted >= (input_frame_first[k - 1] + input_frame_first[k]) / 2);
        note($sformatf("writes for frame %0d in the middle of frame %0d", k, k - 1));
      end

      // Change every register under the running frame, then put back the state the case expects
      case_image(k - 1, image);
      if (k == 0)
        for (int i = 0; i < 64; i++)
          image[i] = '0;
      scramble_and_restore(image);
      expect_pending(1'b0, "after a plain write");
      write_case_frame(k);
      check_shadow($sformatf("after the writes for frame %0d", k));
      expect_pending(pending_expected, $sformatf("after the writes for frame %0d", k));
      if (pending_expected && k <= 1)
        withdraw_each();
      frames_programmed = k + 1;
    end
    frames_programmed = FRAME_DEPTH;
  endtask

  task automatic test_regs();
    logic [31:0] data;
    int frames;
    watchdog_cycles = 3000000;
    reset_block(10);
    load_case("regs");
    check_map_before_traffic();

    // Frames with the next frame's writes under the running one
    rotate_orders = 1'b1;
    frames = case_write_frames();
    if (frames > input_frames + 1)
      fail("regs has writes beyond its frames");
    source_clear();
    source_add(1, input_count);
    sink_clear();
    sink_add(1, expect_count);
    sink_enable = 1'b1;
    source_enable = 1'b1;
    fork
      program_regs_case(frames);
      wait_stream_end();
    join
    if (source_held_at_end)
      fail($sformatf("%s: input beat %0d was never accepted", case_name, source_index));
    rotate_orders = 1'b0;
    write_order = ORDER_TOGETHER;
    check_case_status(-1);

    // CLEAR drops the flags and keeps the count
    read_status(data);
    clear_flags();
    expect_register(ADDR_STATUS, (data & ~STATUS_FLAGS & ~STATUS_BUSY) | withdrawn_bit(), "STATUS after CLEAR");
  endtask
  // Frames of the loaded case as stream ranges
  function automatic void add_input_frame(input int f);
    source_add(input_frame_first[f], input_frame_first[f + 1] - 1);
  endfunction

  function automatic void add_output_frame(input int f);
    sink_add(output_frame_first[f], output_frame_first[f + 1] - 1);
  endfunction

  localparam int RESET_CORE = 0;
  localparam int RESET_AXIL = 1;
  localparam int RESET_BOTH = 2;

  int count_expected = 0;
  int resets_done = 0;

  function automatic string reset_text(input int kind);
    case (kind)
      RESET_CORE:
        return "core reset";
      RESET_AXIL:
        return "AXI4-Lite reset";
      default:
        return "both resets";
    endcase
  endfunction

  // Go to a clk falling edge in the given axil_clk phase (0: axil_clk high), then on by a fraction of a cycle
  task automatic place_in_phase(input int phase, input real fraction);
    @(negedge clk);
    while (axil_clk != (phase == 0))
      @(negedge clk);
    #(period_ns * fraction);
  endtask

  // A fraction of a cycle after a falling edge that keeps clear of both edges and of the bench's sample point
  function automatic real random_fraction();
    int percent;
    percent = random_range(5, 80);
    if (percent >= 20)
      percent += 10;
    if (percent >= 45)
      percent += 10;
    return real'(percent) / 100.0;
  endfunction

  // Assert, hold and release; then offer an AXI4-Lite read and a pixel beat in the first cycle after
  task automatic pulse_reset(input int kind, input int clk_cycles, output logic [31:0] first_status);
    bit done;
    logic [31:0] rdata_before;
    rdata_before = s_axil_rdata;
    note($sformatf("%s for %0d clk cycles (axil_clk %0d at assertion)", reset_text(kind), clk_cycles, axil_clk));
    if (kind != RESET_AXIL) begin
      rst_n = 1'b0;
      source_enable = 1'b0;
      sink_enable = 1'b0;
    end
    if (kind != RESET_CORE) begin
      axil_rst_n = 1'b0;
      axil_master_reset();
    end
    #(period_ns * real'(clk_cycles));
    if (kind != RESET_CORE && s_axil_rdata != 32'h0)
      fail($sformatf("s_axil_rdata is %08h after the AXI4-Lite reset, expected 0", s_axil_rdata));
    if (kind == RESET_CORE && s_axil_rdata != rdata_before)
      fail("s_axil_rdata changed in a core reset alone");
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    if (kind != RESET_CORE)
      shadow_clear();
    if (kind != RESET_AXIL) begin
      pending_expected = 1'b0;
      withdrawn_expected = 1'b0;
      count_expected = 0;
      inject_beat = {2'b00, 16'h5aa5};
      inject_pending = 1'b1;
      source_clear();
      sink_clear();
      source_enable = 1'b1;
      sink_enable = 1'b1;
    end
    resets_done++;
    axil_read(ADDR_STATUS, first_status, done);
    if (!done)
      fail("STATUS read after the reset was cut");
    for (int i = 0; i < 64 && inject_pending; i++)
      @(negedge clk);
    if (inject_pending)
      fail("the pixel beat offered after the reset was not accepted");
  endtask

  // Reset a running frame of the core; the shadow set must survive a core reset alone
  task automatic reset_core_scenario(input int kind, input int phase, input bit random_time, input int copy_offset);
    logic [31:0] image [64];
    logic [31:0] data;
    int cycles;
    int delay;

    // Frame 0 of the case, with a commit pending for the next frame when the reset hits
    // WITHDRAWN is set before each reset, which must clear it.
    case_image(0, image);
    write_image(image, 1'b1);
    withdraw_and_commit();
    expect_pending(1'b1, "with WITHDRAWN set for the reset");
    source_clear();
    add_input_frame(0);
    sink_clear();
    add_output_frame(0);
    source_enable = 1'b1;
    sink_enable = 1'b1;
    if (copy_offset >= -4) begin
      hold_frame = 0;
      frames_programmed = 1;
      place_in_phase(phase, 0.125);
      hold_frame = -1;

      // The beat goes out at the next falling edge and is taken one cycle after this point
      #(period_ns * real'(1 + copy_offset));
      note($sformatf("reset %0d cycles after the frame-start copy", copy_offset));
    end else begin
      frames_programmed = 1;
      wait (frames_started == 1);
      delay = random_range(16, input_frame_first[1] - input_frame_first[0] + 2000);
      repeat (delay)
        @(negedge clk);
      write_register(ADDR_CTRL, shadow[0] | CTRL_COMMIT);
      if (random_time)
        #(period_ns * random_fraction());
      else
        place_in_phase(phase, 0.125);
    end

    // Hold for the minimum, or longer at a random time
    cycles = kind == RESET_CORE ? 4 : 8;
    if (random_time)
      cycles += random_range(0, 5);
    pulse_reset(kind, cycles, data);
    if (data[1] || data[31:16] != 0 || data[7] || data[6] || data[4])
      fail($sformatf("STATUS %08h after the %s, expected no pending mark, no count and no flags", data,
                     reset_text(kind)));

    // Shadow set kept by a core reset alone, cleared with the AXI4-Lite side
    check_shadow($sformatf("after the %s", reset_text(kind)));

    // A good frame afterwards
    if (kind == RESET_CORE)
      write_register(ADDR_CTRL, shadow[0] | CTRL_COMMIT);
    else
      write_image(image, 1'b1);
    add_input_frame(0);
    add_output_frame(0);
    frames_programmed = 1;
    wait_stream_end();
    count_expected++;
    repeat (64)
      @(negedge clk);
    read_status(data);
    if (data[31:16] != 16'(count_expected) || (data & STATUS_FLAGS) != STATUS_FRAME_ERROR)
      fail($sformatf("STATUS %08h after the good frame, expected count %0d and FRAME_ERROR alone", data,
                     count_expected));
    clear_flags();
  endtask

  // AXI4-Lite reset alone under running frames: they go on, the shadow set and pending mark are cleared
  task automatic reset_axil_scenario(input int phase, input bit random_time, input bit next_waiting);
    logic [31:0] image [64];
    logic [31:0] next_image [64];
    logic [31:0] data;
    int delay;

    case_image(0, image);
    case_image(1, next_image);
    write_image(image, 1'b1);
    source_clear();
    add_input_frame(0);
    add_input_frame(1);
    sink_clear();
    add_output_frame(0);
    add_output_frame(1);
    source_enable = 1'b1;
    sink_enable = 1'b1;
    frames_programmed = 1;
    wait (frames_started == 1);
    pending_expected = 1'b0;

    // The next frame's set is pending or already taken when the reset hits
    // With the set taken, WITHDRAWN is set and must survive the reset. With the set pending, the reset clears the
    // mark and must not set WITHDRAWN.
    write_image(next_image, 1'b1);
    if (next_waiting)
      withdraw_and_commit();
    expect_pending(1'b1, "before the AXI4-Lite reset");
    if (next_waiting) begin
      frames_programmed = 2;
      wait (frames_started == 2);
      pending_expected = 1'b0;
      delay = random_range(16, input_frame_first[2] - input_frame_first[1]);
    end else begin
      delay = random_range(16, input_frame_first[1] - input_frame_first[0] - 64 - beats_accepted);
      if (delay < 16)
        delay = 16;
    end
    repeat (delay)
      @(negedge clk);
    if (random_time)
      #(period_ns * random_fraction());
    else
      place_in_phase(phase, 0.125);
    pulse_reset(RESET_AXIL, random_time ? 8 + random_range(0, 5) : 8, data);
    if (data[1])
      fail($sformatf("STATUS %08h after the AXI4-Lite reset still shows the pending mark", data));
    if (data[7] != withdrawn_expected)
      fail($sformatf("STATUS %08h after the AXI4-Lite reset, expected WITHDRAWN %0d", data, withdrawn_expected));
    check_shadow("after the AXI4-Lite reset");

    // Program the next frame again if it had not started
    if (!next_waiting) begin
      write_image(next_image, 1'b1);
      frames_programmed = 2;
    end
    wait_stream_end();
    if (source_held_at_end)
      fail("frames after the AXI4-Lite reset did not finish");
    count_expected += 2;
    repeat (64)
      @(negedge clk);
    read_status(data);
    if (data[31:16] != 16'(count_expected) || (data & STATUS_FLAGS) != withdrawn_bit())
      fail($sformatf("STATUS %08h after the AXI4-Lite reset, expected count %0d and flags %02h", data, count_expected,
                     withdrawn_bit()));
    clear_flags();
    expect_pending(1'b0, "after CLEAR");
  endtask

  // AXI4-Lite reset with a write and a read response held by bready and rready low
  // The pin falls 0.69 of a cycle (6 ns) after a clk edge, so the reset monitor sees it low before the step reset
  // asserts. The phase selects whether that edge is an axil_clk edge (0) or falls between two (1).
  task automatic reset_responses_waiting(input int phase);
    logic [31:0] read_data;
    logic [31:0] data;
    bit write_done;
    bit read_done;
    bit waiting;
    expect_pending(1'b0, "before the AXI4-Lite reset with responses waiting");
    bready_delay = 1 << 20;
    rready_delay = 1 << 20;
    fork
      axil_write(ADDR_BORDER, 32'h0000_005a, 4'hf, ORDER_TOGETHER, write_done);
      axil_read(ADDR_BORDER, read_data, read_done);
      begin

        // Wait until both responses are valid, then place the fall
        waiting = 1'b0;
        for (int i = 0; i < 32 && !waiting; i++) begin
          @(negedge clk);
          #(quarter_ns);
          waiting = s_axil_bvalid && s_axil_rvalid;
        end
        if (!waiting)
          fail("the write and read responses never waited together");
        @(posedge clk);
        while (axil_clk != (phase == 0))
          @(posedge clk);
        #(period_ns * 0.69);
        if (!s_axil_bvalid || !s_axil_rvalid)
          fail("a response stopped waiting before the AXI4-Lite reset");
        note($sformatf("AXI4-Lite reset with bvalid and rvalid waiting, %0.2f ns after a clk edge", period_ns * 0.69));

        // The waiting tasks end at the reset without reading the delays again, so the read after it can use 0
        bready_delay = 0;
        rready_delay = 0;
        pulse_reset(RESET_AXIL, 8, data);
      end
    join
    if (write_done || read_done)
      fail("a response whose ready was held low was taken");
    if (data[1] || (data & STATUS_FLAGS) != withdrawn_bit())
      fail($sformatf("STATUS %08h after the AXI4-Lite reset with responses waiting, expected flags %02h and no mark",
                     data, withdrawn_bit()));
    check_shadow("after the AXI4-Lite reset with responses waiting");
  endtask

  task automatic test_resets();
    int kind;
    watchdog_cycles = 2000000;
    sink_mode = MODE_RANDOM;
    sink_percent = random_range(60, 100);
    reset_block(10);
    load_case("regs");
    if (output_frame_first[1] - output_frame_first[0] == 0 || input_frames < 2 || output_frames < 2)
      fail("regs no longer starts with two frames that both give output");

    // Each reset alone and both together, at the minimum length in each axil_clk phase
    for (int phase = 0; phase < 2; phase++) begin
      reset_core_scenario(RESET_CORE, phase, 1'b0, -100);
      reset_axil_scenario(phase, 1'b0, phase == 1);
      reset_core_scenario(RESET_BOTH, phase, 1'b0, -100);
    end

    // In each cycle around the frame-start copy, with the copy on either kind of clk edge
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -1; offset <= 2; offset++)
        reset_core_scenario((offset + phase) % 2 == 0 ? RESET_CORE : RESET_BOTH, phase, 1'b0, offset);

    // Random kinds, times and lengths
    for (int i = 0; i < 3; i++) begin
      kind = random_range(0, 2);
      if (kind == RESET_AXIL)
        reset_axil_scenario(0, 1'b1, random_percent(50));
      else
        reset_core_scenario(kind, 0, 1'b1, -100);
    end

    // A write and a read response waiting, with the pin falling in each axil_clk phase
    for (int phase = 0; phase < 2; phase++)
      reset_responses_waiting(phase);
    note($sformatf("%0d resets checked", resets_done));
  endtask
  // Requests that meet the frame-start copy
  localparam int MEET_COMMIT_CLEAR = 0;
  localparam int MEET_COMMIT_SET = 1;
  localparam int MEET_SHADOW = 2;
  localparam int MEET_NO_FIELD_SET = 3;
  localparam int MEET_NO_FIELD_CLEAR = 4;
  localparam int MEET_CLEAR = 5;
  localparam int MEET_AXIL_RESET = 6;
  localparam int MEET_KINDS = 7;

  // Frame set that a meeting leaves the new frame
  localparam int TAKES_A = 0;
  localparam int TAKES_B = 1;
  localparam int TAKES_EITHER = 2;

  logic [31:0] image_a [64];
  logic [31:0] image_b [64];
  bit frame_set_a = 1'b0;
  int beat_lag = 0;
  int meet_output_frame = 0;

  function automatic string meet_text(input int kind);
    case (kind)
      MEET_COMMIT_CLEAR:
        return "COMMIT with the mark clear";
      MEET_COMMIT_SET:
        return "COMMIT with the mark set";
      MEET_SHADOW:
        return "shadow write with the mark set";
      MEET_NO_FIELD_SET:
        return "write of no shadow field with the mark set";
      MEET_NO_FIELD_CLEAR:
        return "write of no shadow field with the mark clear";
      MEET_CLEAR:
        return "CLEAR without COMMIT with the mark and WITHDRAWN set";
      default:
        return "AXI4-Lite reset with the mark set";
    endcase
  endfunction

  // Copy edges tried, from the landing edge or from the step reset's assertion edge
  function automatic int meet_low(input int kind);
    return kind == MEET_AXIL_RESET ? -2 : -1;
  endfunction

  function automatic int meet_high(input int kind);
    return kind == MEET_AXIL_RESET ? 2 : 1;
  endfunction

  // Outcome from the table of meetings and the reset table
  // Set A is enabled and set B is not. A COMMIT write also writes ENABLE = 0, so a frame that takes the shadow set
  // including that write gives no output. WITHDRAWN reads 0 before every kind but MEET_CLEAR, whose own CLEAR drops
  // it unless the write withdraws.
  task automatic meet_outcome(input int kind, input int offset, output int takes, output bit mark_after,
                              output bit withdrawn_after);
    withdrawn_after = 1'b0;
    case (kind)
      MEET_COMMIT_CLEAR, MEET_COMMIT_SET: begin
        takes = offset <= 0 ? TAKES_A : TAKES_B;
        mark_after = offset <= 0;
      end
      MEET_SHADOW, MEET_CLEAR: begin
        takes = offset <= 0 ? TAKES_B : TAKES_A;
        mark_after = 1'b0;
        withdrawn_after = offset > 0;
      end
      MEET_NO_FIELD_SET: begin
        takes = TAKES_B;
        mark_after = 1'b0;
      end
      MEET_NO_FIELD_CLEAR: begin
        takes = TAKES_A;
        mark_after = 1'b0;
      end
      default: begin

        // No copy while the step reset is asserted; a copy on its assertion edge is left open by the document
        if (offset < 0)
          takes = TAKES_B;
        else if (offset == 0)
          takes = TAKES_EITHER;
        else
          takes = TAKES_A;
        mark_after = 1'b0;
      end
    endcase
  endtask

  // Release the held first beat so that it is offered in the cycle that ends on the given edge
  task automatic release_hold_for_edge(input longint unsigned target);
    while (cycle + 2 < target)
      @(negedge clk);
    #(quarter_ns);
    hold_frame = -1;
  endtask

  // Wait until every beat is in and every expected frame is out, then check the count
  task automatic settle_frames(input string what);
    logic [31:0] data;
    wait (source_done);
    wait (sink_done);
    repeat (600)
      @(negedge clk);
    read_status(data);
    if (data[31:16] != 16'(count_expected) || (data & STATUS_FLAGS) != withdrawn_bit())
      fail($sformatf("%s: STATUS %08h, expected count %0d and flags %02h", what, data, count_expected,
                     withdrawn_bit()));
  endtask

  // Run the test frame once with set A, so that the frame set is A
  task automatic prime_frame();
    write_image(image_a, 1'b1);
    add_input_frame(0);
    add_output_frame(meet_output_frame);
    count_expected++;
    settle_frames("frame with set A");
    frame_set_a = 1'b1;
  endtask

  task automatic meet_write(input int kind, output bit done);
    case (kind)
      MEET_SHADOW: begin
        axil_write(ADDR_H0, image_b[8], 4'hf, ORDER_TOGETHER, done);
        shadow_apply(ADDR_H0, image_b[8], 4'hf);
      end
      MEET_NO_FIELD_SET, MEET_NO_FIELD_CLEAR: begin
        axil_write(ADDR_CTRL, 32'hffff_ffff, 4'b1110, ORDER_TOGETHER, done);
        shadow_apply(ADDR_CTRL, 32'hffff_ffff, 4'b1110);
      end
      MEET_CLEAR: begin
        axil_write(ADDR_CTRL, CTRL_CLEAR, 4'hf, ORDER_TOGETHER, done);
        shadow_apply(ADDR_CTRL, CTRL_CLEAR, 4'hf);
      end
      default: begin
        axil_write(ADDR_CTRL, CTRL_COMMIT, 4'hf, ORDER_TOGETHER, done);
        shadow_apply(ADDR_CTRL, CTRL_COMMIT, 4'hf);
      end
    endcase
  endtask

  // Take the frame's output when it comes, or none; a frame that stops partway fails
  task automatic accept_either(input string what, output bit took_a);
    int received;
    longint unsigned since;
    received = beats_received;
    add_output_frame(meet_output_frame);
    wait (source_done);
    since = cycle;
    while (!sink_done && cycle < since + 3000)
      @(negedge clk);
    took_a = sink_done;
    if (!took_a && beats_received != received)
      fail($sformatf("%s: the frame stopped after %0d beats", what, beats_received - received));
    if (!took_a) begin
      sink_ranges--;
      sink_done = 1'b1;
    end
  endtask

  // One meeting; returns the offset of the copy edge that was reached
  task automatic meet_trial(input int kind, input int wanted, output int reached);
    longint unsigned landing;
    longint unsigned copy_edge;
    logic [31:0] ignored;
    string what;
    bit done;
    bit took_a;
    bit mark_after;
    bit withdrawn_after;
    int takes;
    int started;

    if (!frame_set_a)
      prime_frame();

    // Set up the mark and shadow set, and clear WITHDRAWN or set it for MEET_CLEAR
    case (kind)
      MEET_COMMIT_CLEAR, MEET_NO_FIELD_CLEAR:
        write_image(image_b, 1'b0);
      MEET_COMMIT_SET:
        write_image(image_a, 1'b1);
      default:
        write_image(image_b, 1'b1);
    endcase
    if (kind == MEET_CLEAR)
      withdraw_and_commit();
    else
      write_register(ADDR_CTRL, shadow[0] | CTRL_CLEAR | (pending_expected ? CTRL_COMMIT : 32'h0));
    expect_pending(kind != MEET_COMMIT_CLEAR && kind != MEET_NO_FIELD_CLEAR, {"before a ", meet_text(kind)});

    // Hold the next frame's first beat and plan from an axil_clk phase
    // A write offered two axil_clk cycles on lands three clk edges after its handshake edge. A reset pin that falls
    // two axil_clk cycles on asserts the step reset on the second axil_clk edge after that.
    started = frames_started;
    hold_frame = frames_offered;
    add_input_frame(0);
    place_in_phase(0, 0.125);
    landing = cycle + (kind == MEET_AXIL_RESET ? 8 : 10);
    done = 1'b1;
    fork
      begin
        #(period_ns * 4.0);
        if (kind == MEET_AXIL_RESET)
          pulse_reset(RESET_AXIL, 8, ignored);
        else
          meet_write(kind, done);
      end

      // The copy edge is the edge after the one that transfers the beat
      release_hold_for_edge(landing + longint'(wanted - 1 - beat_lag));
    join
    if (!done)
      fail("meeting write was cut");
    if (kind != MEET_AXIL_RESET)
      landing = write_edge + 2;
    wait (frames_started == started + 1);
    copy_edge = frame_start_cycle[started] + 2;
    reached = int'(longint'(copy_edge) - longint'(landing));
    beat_lag += reached - wanted;
    what = $sformatf("%s, copy edge at %0d", meet_text(kind), reached);

    // Only the edge order tells whether the write withdrew, so the outcome replaces what the bench followed
    meet_outcome(kind, reached, takes, mark_after, withdrawn_after);
    pending_expected = mark_after;
    withdrawn_expected = withdrawn_after;
    repeat (4)
      @(negedge clk);
    expect_pending(mark_after, what);

    // The frame gives the set-A output, or nothing
    case (takes)
      TAKES_A: begin
        add_output_frame(meet_output_frame);
        took_a = 1'b1;
      end
      TAKES_B:
        took_a = 1'b0;
      default:
        accept_either(what, took_a);
    endcase
    if (took_a) begin
      count_expected++;
      note($sformatf("%s: the frame keeps set A", what));
    end else begin
      frame_set_a = 1'b0;
      note($sformatf("%s: the frame takes set B and is dropped", what));
    end
    settle_frames(what);
  endtask

  task automatic test_commit_phase();
    bit covered [MEET_KINDS][5];
    int reached;
    for (int kind = 0; kind < MEET_KINDS; kind++)
      for (int offset = 0; offset < 5; offset++)
        covered[kind][offset] = 1'b0;
    watchdog_cycles = 2000000;
    reset_block(10);
    load_case("regs");
    if (input_frames < 2 || output_frame_first[1] == output_frame_first[0])
      fail("regs no longer starts with a frame that gives output");

    // Set A runs frame 0, set B differs in every field and is disabled
    case_image(0, image_a);
    case_image(1, image_b);
    image_b[0] = '0;
    if (image_a[0] != CTRL_ENABLE)
      fail("frame 0 of regs is not enabled");
    meet_output_frame = 0;
    source_clear();
    sink_clear();
    frames_programmed = FRAME_DEPTH;
    source_enable = 1'b1;
    sink_enable = 1'b1;
    count_expected = 0;

    // Every kind at each copy edge around its landing edge
    for (int kind = 0; kind < MEET_KINDS; kind++)
      for (int wanted = meet_low(kind); wanted <= meet_high(kind); wanted++)
        for (int attempt = 0; attempt < 3 && !covered[kind][wanted + 2]; attempt++) begin
          meet_trial(kind, wanted, reached);
          if (reached >= meet_low(kind) && reached <= meet_high(kind))
            covered[kind][reached + 2] = 1'b1;
        end
    repeat (3000)
      @(negedge clk);
    settle_frames("the end of the meetings");
    for (int kind = 0; kind < MEET_KINDS; kind++)
      for (int offset = meet_low(kind); offset <= meet_high(kind); offset++)
        if (!covered[kind][offset + 2])
          fail($sformatf("%s never met the copy at offset %0d", meet_text(kind), offset));
  endtask

  // Reset bypass: test_mode at 1 with scan_en at 0 and the clocks at their func periods

  // Rising clk edges from a core reset's release to the first sample point with s_axis_pix_tready at 1
  task automatic ready_edges_after_release(output int edges);
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
      #(period_ns * 0.75);
    end while (!s_axis_pix_tready && edges < 64);
    if (!s_axis_pix_tready)
      fail("s_axis_pix_tready stays low after the core reset");
  endtask

  // With no AXI4-Lite request open, each ready is 1 exactly when the slave is out of reset
  task automatic watch_readies(input int cycles, input string what);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      #(quarter_ns);
      if ({s_axil_awready, s_axil_wready, s_axil_arready} != {3{axil_side_ready()}})
        fail($sformatf("%s: awready %0d wready %0d arready %0d, expected %0d", what, s_axil_awready, s_axil_wready,
                       s_axil_arready, axil_side_ready()));
    end
  endtask

  // Wait for STATUS.BUSY to clear and compare the rest of STATUS
  task automatic expect_idle_status(input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    read_status(data);
    while (data[0] && polls < 200) begin
      polls++;
      repeat (16)
        @(negedge clk);
      read_status(data);
    end
    if (data != {16'(count_expected), 16'h0})
      fail($sformatf("%s: STATUS %08h, expected %08h", what, data, {16'(count_expected), 16'h0}));
  endtask

  // Frame 0 of the loaded case, programmed again each time
  task automatic bypass_frame(input string what);
    note($sformatf("one frame %s", what));
    write_case_frame(0);
    source_clear();
    add_input_frame(0);
    sink_clear();
    add_output_frame(0);
    source_enable = 1'b1;
    sink_enable = 1'b1;
    frames_programmed = 1;
    wait_stream_end();
    if (source_held_at_end)
      fail($sformatf("the frame %s was not accepted", what));
    count_expected++;
    expect_idle_status($sformatf("after the frame %s", what));
  endtask

  // Core reset alone at the minimum length, released an eighth of a cycle after a falling edge
  task automatic bypass_core_reset(output int edges);
    place_in_phase(0, 0.125);
    source_enable = 1'b0;
    sink_enable = 1'b0;
    rst_n = 1'b0;
    repeat (4)
      @(negedge clk);
    #(quarter_ns / 2.0);
    rst_n = 1'b1;
    count_expected = 0;
    source_clear();
    sink_clear();
    fork
      ready_edges_after_release(edges);
      watch_readies(8, "after the core reset's release");
    join
    note($sformatf("s_axis_pix_tready rises on clk edge %0d after rst_n (test_mode %0d)", edges, test_mode));
  endtask

  task automatic test_bypass();
    logic [31:0] data;
    longint unsigned release_cycle;
    int func_edges;
    int edges;
    bit done;
    watchdog_cycles = 400000;
    reset_block(10);
    load_case("regs");
    if (input_frames < 1 || output_frame_first[1] == output_frame_first[0])
      fail("regs no longer starts with a frame that gives output");

    // Take the func-mode reference
    bypass_frame("in func mode");
    bypass_core_reset(func_edges);
    if (func_edges < 3)
      fail($sformatf("s_axis_pix_tready rose %0d edges after rst_n in func mode, before the synchronizer let go",
                     func_edges));

    // Enter test mode under both resets
    place_in_phase(0, 0.125);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    axil_master_reset();
    repeat (4)
      @(negedge clk);
    test_mode = 1'b1;
    repeat (4)
      @(negedge clk);
    #(quarter_ns / 2.0);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    shadow_clear();
    count_expected = 0;
    fork
      ready_edges_after_release(edges);
      watch_readies(8, "after both resets' release in test mode");
    join
    if (edges != func_edges - 2)
      fail($sformatf("test mode: s_axis_pix_tready rose %0d edges after rst_n, expected %0d", edges, func_edges - 2));
    bypass_frame("in test mode");

    // AXI4-Lite reset alone: the readies fall with the pin, and a read offered as the pin rises just after an
    // axil_clk edge is accepted on the next edge and returns the kept FRAME_COUNT
    note("AXI4-Lite reset alone in test mode");
    place_in_phase(0, 0.125);
    axil_rst_n = 1'b0;
    axil_master_reset();
    watch_readies(8, "in the AXI4-Lite reset");
    place_in_phase(1, 0.75);
    axil_rst_n = 1'b1;
    shadow_clear();
    release_cycle = cycle;
    axil_read(ADDR_STATUS, data, done);
    if (!done)
      fail("the STATUS read after the AXI4-Lite reset was cut");
    if (read_edge != release_cycle + 2)
      fail($sformatf("the read offered at the AXI4-Lite reset's release was accepted %0d clk edges later, expected 2",
                     read_edge - release_cycle));
    if (data != {16'(count_expected), 16'h0})
      fail($sformatf("STATUS %08h in the first read after the AXI4-Lite reset, expected %08h", data,
                     {16'(count_expected), 16'h0}));
    check_shadow("after the AXI4-Lite reset in test mode");

    // Core reset alone
    bypass_core_reset(edges);
    if (edges != func_edges - 2)
      fail($sformatf("test mode: s_axis_pix_tready rose %0d edges after rst_n, expected %0d", edges, func_edges - 2));
    expect_idle_status("after the core reset in test mode");
    bypass_frame("after the resets in test mode");
  endtask

  // Tests
  string idle_case = "regs";
  int burst_frames = 2;

  task automatic test_workload();
    longint unsigned longest;
    longint unsigned period;
    watchdog_cycles = 3000000;
    reset_block(10);
    run_case("workload", 0);
    if (frames_finished < 2)
      fail("workload has fewer than two output frames, so it gives no sustained period");
    longest = 0;
    for (int f = 1; f < frames_finished; f++) begin
      period = frame_end_cycle[f] - frame_end_cycle[f - 1];
      note($sformatf("frame %0d period %0d cycles", f, period));
      if (period > longest)
        longest = period;
    end
    $display("first_frame_cycles %0d", frame_end_cycle[0] - first_accept_cycle);
    $display("FIGURE frame_cycles %0d", longest);
    if (longest > 33000)
      fail($sformatf("sustained frame period %0d cycles exceeds 33000", longest));
  endtask

  // One large frame from reset, counted from the first beat offered to the last beat out
  localparam longint GRID_CYCLE_LIMIT = 520000;

  task automatic test_grid();
    longint unsigned figure;
    watchdog_cycles = 1500000;
    reset_block(10);
    run_case("grid_384x640", 0);
    if (frames_finished != 1)
      fail($sformatf("grid_384x640 gave %0d output frames, expected 1", frames_finished));
    figure = frame_end_cycle[0] - first_offer_cycle;
    $display("FIGURE grid_cycles %0d", figure);
    if (figure > GRID_CYCLE_LIMIT)
      fail($sformatf("the 384x640 frame took %0d cycles, above %0d", figure, GRID_CYCLE_LIMIT));
  endtask

  task automatic test_idle();
    logic [31:0] data;
    watchdog_cycles = 1000000;
    reset_block(10);
    load_case(idle_case);
    source_clear();
    source_add(1, input_frame_first[1] - 1);
    sink_clear();
    sink_add(1, output_frame_first[1] - 1);
    write_case_frame(0);

    // Hold the traffic off with the clocks running
    sink_quiet = 1'b1;
    sink_enable = 1'b1;
    source_enable = 1'b1;
    $display("FIGURE idle_start_ns %0d", $time);
    note("idle");
    for (int i = 0; i < 4000; i++) begin
      @(negedge clk);
      #(quarter_ns);
      if (s_axil_bvalid || s_axil_rvalid)
        fail("an AXI4-Lite response appeared with no request");
    end
    read_status(data);
    if (data != {16'h0000, 14'h0, pending_expected, 1'b0})
      fail($sformatf("idle STATUS %08h, expected %08h", data, {16'h0000, 14'h0, pending_expected, 1'b0}));
    $display("FIGURE idle_end_ns %0d", $time);
    sink_quiet = 1'b0;

    // Prove the block alive with one frame
    note($sformatf("one frame of %s", idle_case));
    frames_programmed = 1;
    wait_stream_end();
    if (source_held_at_end)
      fail("the frame after the idle time was not accepted");
    check_case_status(1);
  endtask

  task automatic test_burst();
    watchdog_cycles = 3000000;
    source_mode = MODE_BURST;
    sink_mode = MODE_BURST;
    reset_block(10);
    run_case("workload", burst_frames);
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 3000000;
    source_mode = MODE_RANDOM;
    sink_mode = MODE_RANDOM;
    source_percent = random_range(50, 90);
    sink_percent = random_range(25, 75);
    note($sformatf("input offered in %0d%% of cycles, output taken in %0d%%", source_percent, sink_percent));
    reset_block(10);
    run_case("backpressure", 0);
  endtask

  task automatic test_malformed();
    watchdog_cycles = 3000000;
    reset_block(10);
    run_case("malformed", 0);
  endtask

  // Input taken while the gather reads all four level 0 banks in every cycle
  // Each level 0 word waits four cycles for its bank and the queue never fills with received words, so the
  // builder takes at most four beats in five cycles. The margin covers the words already queued.
  localparam int LEVEL0_WAIT_WINDOW = 2000;
  localparam int LEVEL0_WAIT_LIMIT = 4 * LEVEL0_WAIT_WINDOW / 5 + 24;

  task automatic check_level0_wait();
    int first;
    int taken;
    wait (sink_enable && !sink_done && beats_received > 0);
    first = beats_accepted;
    repeat (LEVEL0_WAIT_WINDOW)
      @(negedge clk);
    taken = beats_accepted - first;
    note($sformatf("level0_wait: %0d input beats taken in the %0d cycles after the first output beat (limit %0d)",
                   taken, LEVEL0_WAIT_WINDOW, LEVEL0_WAIT_LIMIT));
    if (source_done || frames_finished != 0)
      fail("level0_wait: the input or the frame ended inside the measuring window");
    if (taken > LEVEL0_WAIT_LIMIT)
      fail($sformatf("level0_wait: %0d input beats taken in %0d cycles with every level 0 bank held, above %0d",
                     taken, LEVEL0_WAIT_WINDOW, LEVEL0_WAIT_LIMIT));
  endtask

  task automatic test_directed();
    string names [10];
    names = '{"r3_first_rows", "r6_cross_level", "r7_sign_change", "roll", "src_rows_116", "third_frame",
              "level0_wait", "random_matrices", "rows_996", "rows_1001"};
    watchdog_cycles = 4000000;
    foreach (names[i]) begin
      if (only_case != "" && only_case != names[i])
        continue;
      reset_block(10);
      sink_clear();
      if (names[i] == "random_matrices")
        run_polled_case(names[i]);
      else if (names[i].substr(0, 4) == "rows_")
        run_tall_case(names[i]);
      else if (names[i] == "level0_wait")
        fork
          run_case(names[i], 0);
          check_level0_wait();
        join
      else
        run_case(names[i], 0);
    end
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", only_case));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 1.0 || period_ns > 1000.0)
      fail($sformatf("+period_ns=%f is out of range", period_ns));
    quarter_ns = period_ns / 4.0;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 32'h1;
    clock_on = 1'b1;
    note($sformatf("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns));
    case (test_name)
      "workload":
        test_workload();
      "idle":
        test_idle();
      "burst25":
        test_burst();
      "backpressure":
        test_backpressure();
      "regs":
        test_regs();
      "resets":
        test_resets();
      "malformed":
        test_malformed();
      "directed":
        test_directed();
      "commit_phase":
        test_commit_phase();
      "grid":
        test_grid();
      "test_mode":
        test_bypass();
      default:
        fail({"unknown test ", test_name});
    endcase
    note($sformatf("test %s done", test_name));
    if (failed)
      $finish;
    $display("BENCH PASS");
    $finish;
  end

endmodule
