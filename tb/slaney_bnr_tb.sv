// Slaney-BNR top-level testbench

`timescale 1ns/1ps

module slaney_bnr_tb;

  // Sizes and limits
  localparam int MaxBeats = 1 << 18;
  localparam int MaxMbs = MaxBeats / 96;
  localparam int MaxRegWrites = 1024;
  localparam int MaxErrors = 5;
  localparam int MbBeats = 96;
  localparam int MbInterval = 96;
  localparam int LatencyLimit = 336;
  localparam int HoldOffBeats = 192;
  localparam int InitMinCycles = 40;
  localparam int BistLimit = 25000;
  localparam int BistCountSlack = 8;
  localparam int ApbTimeout = 200;
  localparam int CoreStatusEdges = 4;
  localparam int CoreWaitStates = 3;
  localparam int HandshakeCloseEdges = 3;
  localparam int ApbReleaseEdges = 4;
  localparam real ResetLength = 50.0;

  // The bench changes inputs this long after the edge that it waits for. Verilator applies a nonblocking assignment
  // made by a waiting task before the clocked blocks of that same edge, so inputs must not change on the edge.
  localparam real ApbDriveDelay = 2.0;
  localparam real PinDriveDelay = 0.25;

  // Register map
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrSysStatus = 12'h004;
  localparam logic [11:0] AddrPicSize = 12'h010;
  localparam logic [11:0] AddrEstCtrl = 12'h014;
  localparam logic [11:0] AddrFiltCtrl = 12'h018;
  localparam logic [11:0] AddrStatus = 12'h020;
  localparam logic [11:0] AddrLastEst = 12'h024;
  localparam logic [11:0] AddrBistCtrl = 12'h030;
  localparam logic [11:0] AddrBistStatus = 12'h034;
  localparam logic [11:0] AddrBistFail = 12'h038;
  localparam logic [11:0] AddrBistCycles = 12'h03C;
  localparam logic [11:0] AddrWmat = 12'h100;

  localparam logic [31:0] IdValue = 32'h424E_5201;
  localparam logic [31:0] EstCtrlReset = 32'h0000_0040;
  localparam logic [31:0] FiltCtrlReset = 32'h0010_080C;
  localparam logic [31:0] WmatReset = 32'd4096;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic [11:0] apb_addr = '0;
  logic apb_sel_master = 1'b0;
  logic apb_enable_master = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  wire bist_done;
  wire bist_fail;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // The master is reset with the APB side, so select and enable fall at once with presetn.
  wire apb_sel = apb_sel_master & presetn;
  wire apb_enable = apb_enable_master & presetn;

  slaney_bnr dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  real period_ns = 1.0;
  real pclk_phase_ns = 3.37;
  longint watchdog_cycles = 100000;
  int errors = 0;
  bit finished = 1'b0;

  // Case vectors
  logic [31:0] info [0:7];
  logic [43:0] reg_words [0:MaxRegWrites-1];
  logic [33:0] in_beats [0:MaxBeats-1];
  logic [33:0] out_beats [0:MaxBeats-1];
  logic [7:0] est_words [0:MaxMbs-1];
  string loaded_case = "";
  int case_beats = 0;
  int case_regs = 0;
  int case_mbs = 0;
  int width_mb = 0;
  int height_mb = 0;
  int case_pictures = 0;
  int picture_beats = 0;

  // Settings as last written
  logic [31:0] shadow_est = EstCtrlReset;
  logic [31:0] shadow_filt = FiltCtrlReset;
  logic [31:0] shadow_wmat [0:63];

  // Time
  longint cycle = 0;
  longint pclk_edges = 0;

  // Source
  bit src_active = 1'b0;
  bit src_enable = 1'b1;
  bit src_drop = 1'b0;
  int src_pos = 0;
  int src_stop = 0;
  int src_limit = -1;
  int play_queue [$];
  int gap_percent = 0;
  bit src_random = 1'b0;
  int random_pos = 0;
  int random_picture_beats = 96;
  int inject_tlast_set = -1;
  int inject_tlast_clear = -1;
  int inject_tuser_set = -1;

  // Sink
  int burst_percent = 0;
  int burst_max = 1;
  int burst_left = 0;
  bit sink_stop = 1'b0;
  bit offer_pending = 1'b0;
  logic [33:0] offer_word = '0;

  // Model of the block's input framing
  bit track = 1'b1;
  bit wait_first = 1'b1;
  int block_beat = 0;

  // Accept times are kept by position in the accepted stream, not by case beat, so that a case played twice back to
  // back keeps the first picture's times until its last output beat has left
  longint accept_cycle [0:MaxBeats-1];
  longint accept_next = 0;
  longint input_base = 0;
  int last_mb = -1;
  longint previous_mb_first = -1;
  longint interval_sum = 0;
  int interval_count = 0;
  int pictures_started = 0;
  int pictures_input_done = 0;
  int discarded_beats = 0;
  bit reset_edge = 1'b0;
  longint release_cycle = -1;
  bit expect_no_input = 1'b0;
  string no_input_reason = "";
  bit sustained = 1'b0;

  // Expected output pictures, each by the index of its first beat
  int expected_queue [$];
  longint expected_base [$];
  int expected_beat = 0;
  int pictures_checked = 0;
  longint beats_checked = 0;
  int latency_max = 0;

  // Verdict
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic report_error(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MaxErrors)
      finish_run();
  endtask

  task automatic progress(input string message);
    if (!finished)
      $display("[%0d] %s", cycle, message);
  endtask

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    if ($value$plusargs("seed=%d", seed))
      ;
    pclk_phase_ns = 3.03 + 0.02 * real'(seed % 20);
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // Case loading
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++)
      info[i] = '0;
    $readmemh({folder, "info.hex"}, info);
    case_beats = int'(info[0]);
    case_regs = int'(info[2]);
    case_mbs = int'(info[3]);
    width_mb = int'(info[4]);
    height_mb = int'(info[5]);
    case_pictures = int'(info[6]);
    if (case_beats == 0 || case_pictures == 0 || width_mb == 0 || height_mb == 0) begin
      report_error($sformatf("case %s: info.hex is missing or empty", name));
      finish_run();
      return;
    end
    if (case_beats > MaxBeats || case_regs > MaxRegWrites || case_mbs > MaxMbs) begin
      report_error($sformatf("case %s: %0d beats, %0d register writes exceed the bench's arrays", name, case_beats, case_regs));
      finish_run();
      return;
    end
    picture_beats = width_mb * height_mb * MbBeats;
    if (int'(info[1]) != case_beats || case_mbs * MbBeats != case_beats || picture_beats * case_pictures != case_beats) begin
      report_error($sformatf("case %s: info.hex sizes disagree (%0d in, %0d out, %0d MBs, %0d x %0d, %0d pictures)",
                             name, case_beats, info[1], case_mbs, width_mb, height_mb, case_pictures));
      finish_run();
      return;
    end
    if (case_regs > 0)
      $readmemh({folder, "regs.hex"}, reg_words, 0, case_regs - 1);
    $readmemh({folder, "in.hex"}, in_beats, 0, case_beats - 1);
    $readmemh({folder, "out.hex"}, out_beats, 0, case_beats - 1);
    $readmemh({folder, "est.hex"}, est_words, 0, case_mbs - 1);
    loaded_case = name;
    check_vectors();
    progress($sformatf("case %s: %0d x %0d MBs, %0d pictures, %0d beats, %0d register writes",
                       name, width_mb, height_mb, case_pictures, case_beats, case_regs));
  endtask

  // Check the framing bits of the vectors against the stream formats
  task automatic check_vectors();
    int in_offset;
    bit held;
    int beats_of_mb;
    for (int i = 0; i < case_beats; i++) begin
      if (in_beats[i][32] != (i % picture_beats == 0) || in_beats[i][33] != (i % MbBeats == MbBeats - 1)) begin
        report_error($sformatf("in.hex beat %0d: tuser %0d tlast %0d do not follow the input format", i, in_beats[i][32], in_beats[i][33]));
        return;
      end
      output_beat_place(i % picture_beats, in_offset, held, beats_of_mb);
      if (out_beats[i][32] != (i % picture_beats == 0) || out_beats[i][33] != (beats_of_mb == 1)) begin
        report_error($sformatf("out.hex beat %0d: tuser %0d tlast %0d do not follow the output format", i, out_beats[i][32], out_beats[i][33]));
        return;
      end
    end
  endtask

  // Locate output beat k of a picture: the input beat that carried its samples, whether it is a held line, and the
  // number of beats left in its output MB including itself
  function automatic void output_beat_place(input int k, output int in_offset, output bit held, output int beats_left);
    int row;
    int column;
    int beat;
    int rest;
    int luma_lines;
    int luma_first;
    int chroma_lines;
    int chroma_first;
    int mb_size;
    int line;
    int quarter;
    int block;
    int plane;
    int half;
    int source_row;
    int source_beat;

    // Find the output MB
    if (k < width_mb * 72) begin
      row = 0;
      column = k / 72;
      beat = k % 72;
    end else begin
      rest = k - width_mb * 72;
      if (rest < width_mb * 96 * (height_mb - 1)) begin
        row = 1 + rest / (width_mb * 96);
        rest = rest % (width_mb * 96);
        column = rest / 96;
        beat = rest % 96;
      end else begin
        rest = rest - width_mb * 96 * (height_mb - 1);
        row = height_mb;
        column = rest / 24;
        beat = rest % 24;
      end
    end

    // Lines of that output MB
    if (row == 0) begin
      luma_first = 0;
      luma_lines = 13;
      chroma_first = 0;
      chroma_lines = 5;
    end else if (row < height_mb) begin
      luma_first = 16 * row - 3;
      luma_lines = 16;
      chroma_first = 8 * row - 3;
      chroma_lines = 8;
    end else begin
      luma_first = 16 * row - 3;
      luma_lines = 3;
      chroma_first = 8 * row - 3;
      chroma_lines = 3;
    end
    mb_size = 4 * luma_lines + 4 * chroma_lines;
    beats_left = mb_size - beat;

    // Map the beat to its input block line
    if (beat < 4 * luma_lines) begin
      line = luma_first + beat / 4;
      quarter = beat % 4;
      source_row = line / 16;
      block = ((line % 16) / 8) * 2 + quarter / 2;
      source_beat = block * 16 + (line % 8) * 2 + quarter % 2;
      held = (line < 16 * row);
    end else begin
      rest = beat - 4 * luma_lines;
      plane = 4 + rest / (2 * chroma_lines);
      rest = rest % (2 * chroma_lines);
      line = chroma_first + rest / 2;
      half = rest % 2;
      source_row = line / 8;
      source_beat = plane * 16 + (line % 8) * 2 + half;
      held = (line < 8 * row);
    end
    in_offset = (source_row * width_mb + column) * MbBeats + source_beat;
  endfunction

  // Output beats of started pictures not yet taken
  function automatic int outputs_outstanding();
    return expected_queue.size() * picture_beats - expected_beat;
  endfunction

  // Stream monitors and drivers
  always @(posedge clk) begin : stream
    bit input_taken;
    bit output_taken;
    int outstanding;
    input_taken = s_axis_tvalid && s_axis_tready;
    output_taken = m_axis_tvalid && m_axis_tready;
    outstanding = outputs_outstanding();
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

    // Apply a core reset to the model
    if (!rst_n) begin
      if (s_axis_tready)
        report_error("s_axis_tready high on an edge during core reset");
      if (m_axis_tvalid)
        report_error("m_axis_tvalid high on an edge during core reset");
      reset_edge = 1'b1;
      expected_queue.delete();
      expected_base.delete();
      expected_beat = 0;
      wait_first = 1'b1;
      previous_mb_first = -1;
      offer_pending = 1'b0;
    end else begin
      if (reset_edge)
        release_cycle = cycle;
      reset_edge = 1'b0;

      // Check that an offered beat stays until taken
      if (offer_pending && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} != offer_word))
        report_error($sformatf("offered output beat %09h changed to valid %0d, %09h before it was taken",
                               offer_word, m_axis_tvalid, {m_axis_tlast, m_axis_tuser, m_axis_tdata}));
      offer_pending = m_axis_tvalid && !m_axis_tready;
      offer_word = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

      if (output_taken)
        take_output();
    end
    if (input_taken)
      take_input(outstanding);
    drive_source(input_taken);
    drive_sink();
  end

  // Check one output beat
  task automatic take_output();
    logic [33:0] got;
    int index;
    int in_offset;
    bit held;
    int beats_left;
    int accept_index;
    longint latency;
    got = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (!track)
      return;
    if (expected_queue.size() == 0) begin
      report_error($sformatf("output beat %09h with no picture started", got));
      return;
    end
    index = expected_queue[0] + expected_beat;
    output_beat_place(expected_beat, in_offset, held, beats_left);
    if (got != out_beats[index])
      report_error($sformatf("output beat %0d (picture %0d, beat %0d of %0d): expected %09h, got %09h",
                             index, expected_queue[0] / picture_beats, expected_beat, picture_beats, out_beats[index], got));
    if (!held) begin
      accept_index = int'((expected_base[0] + longint'(in_offset)) % MaxBeats);
      latency = cycle - accept_cycle[accept_index];
      if (accept_cycle[accept_index] < 0)
        report_error($sformatf("output beat %0d left before input beat %0d was accepted", index, expected_queue[0] + in_offset));
      else if (latency > latency_max)
        latency_max = int'(latency);
      if (sustained && latency > LatencyLimit && accept_cycle[accept_index] >= 0)
        report_error($sformatf("output beat %0d: latency %0d cycles over %0d", index, latency, LatencyLimit));
    end
    beats_checked++;
    expected_beat++;
    if (expected_beat == picture_beats) begin
      progress($sformatf("picture %0d of case %s checked, %0d beats", expected_queue[0] / picture_beats, loaded_case, picture_beats));
      void'(expected_queue.pop_front());
      void'(expected_base.pop_front());
      expected_beat = 0;
      pictures_checked++;
    end
  endtask

  // Follow the block's framing for one accepted input beat
  task automatic take_input(input int outstanding);
    int index;
    int mb;
    if (src_random) begin
      random_pos++;
      return;
    end
    index = src_pos;
    if (!track)
      return;
    if (expect_no_input)
      report_error($sformatf("input beat %0d accepted %s", index, no_input_reason));
    if (release_cycle >= 0 && cycle - release_cycle < InitMinCycles)
      report_error($sformatf("input beat %0d accepted %0d cycles after a core reset or BIST run ended, during initialization",
                             index, cycle - release_cycle));

    // Start a picture on tuser
    if (wait_first) begin
      if (s_axis_tuser) begin
        if (index % picture_beats != 0)
          report_error($sformatf("bench: tuser on beat %0d inside a picture while the block waits for one", index));
        if (outstanding > HoldOffBeats)
          report_error($sformatf("first beat of a picture accepted with %0d output beats of the previous picture to send",
                                 outstanding));
        input_base = accept_next;
        accept_next += picture_beats;
        for (int i = 0; i < picture_beats; i++)
          accept_cycle[(input_base + i) % MaxBeats] = -1;
        expected_queue.push_back(index);
        expected_base.push_back(input_base);
        wait_first = 1'b0;
        block_beat = 0;
        pictures_started++;
        progress($sformatf("picture %0d of case %s started", index / picture_beats, loaded_case));
      end else
        discarded_beats++;
    end
    if (wait_first)
      return;
    accept_cycle[(input_base + block_beat) % MaxBeats] = cycle;

    // Pace MB first beats
    if (block_beat % MbBeats == 0) begin
      mb = index / MbBeats;
      if (previous_mb_first >= 0 && cycle - previous_mb_first < MbInterval)
        report_error($sformatf("MB %0d accepted %0d cycles after the previous MB", mb, cycle - previous_mb_first));
      if (block_beat != 0) begin
        interval_sum += cycle - previous_mb_first;
        interval_count++;
        if (sustained && cycle - previous_mb_first != MbInterval)
          report_error($sformatf("MB %0d accepted %0d cycles after the previous MB with the input valid and the output ready",
                                 mb, cycle - previous_mb_first));
      end
      previous_mb_first = cycle;
      last_mb = mb;
    end
    block_beat++;
    if (block_beat == picture_beats) begin
      wait_first = 1'b1;
      pictures_input_done++;
    end
  endtask

  // Present the next input beat
  task automatic drive_source(input bit taken);
    logic [33:0] word;
    if (taken && !src_random) begin
      src_pos++;
      if (src_pos == src_stop)
        src_active = 1'b0;
    end
    if (!src_active && !src_random && play_queue.size() > 0) begin
      src_pos = play_queue.pop_front() * picture_beats;
      src_stop = src_pos + picture_beats;
      src_active = 1'b1;
    end
    if (src_drop) begin
      src_drop = 1'b0;
      s_axis_tvalid <= 1'b0;
    end else if (s_axis_tvalid && !taken) begin
      // hold the offered beat
    end else if (source_may_present() && ($urandom_range(99) >= gap_percent)) begin
      if (src_random) begin
        word[31:0] = $urandom;
        word[32] = (random_pos % random_picture_beats == 0);
        word[33] = (random_pos % MbBeats == MbBeats - 1);
      end else begin
        word = in_beats[src_pos];
        if (src_pos == inject_tlast_set)
          word[33] = 1'b1;
        if (src_pos == inject_tlast_clear)
          word[33] = 1'b0;
        if (src_pos == inject_tuser_set)
          word[32] = 1'b1;
      end
      s_axis_tvalid <= 1'b1;
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= word;
    end else
      s_axis_tvalid <= 1'b0;
  endtask

  function automatic bit source_may_present();
    if (!src_enable)
      return 1'b0;
    if (src_random)
      return 1'b1;
    return src_active && (src_limit < 0 || src_pos < src_limit);
  endfunction

  // Choose the output ready for the next edge
  task automatic drive_sink();
    if (sink_stop)
      m_axis_tready <= 1'b0;
    else if (burst_left > 0) begin
      burst_left--;
      m_axis_tready <= 1'b0;
    end else if (burst_percent > 0 && $urandom_range(99) < burst_percent) begin
      burst_left = $urandom_range(burst_max - 1);
      m_axis_tready <= 1'b0;
    end else
      m_axis_tready <= 1'b1;
  endtask

  // APB reset monitor
  int presetn_low_edges = 0;
  longint core_reset_fall_edge = -1000;
  longint core_reset_last_edge = -1000;
  bit core_reset_seen = 1'b0;
  longint apb_release_edge = -1000;

  always @(posedge pclk) begin : apb_monitor
    pclk_edges <= pclk_edges + 1;

    // Note the pclk edges that see rst_n low, numbered as the APB master reads pclk_edges after the edge
    if (!rst_n) begin
      if (!core_reset_seen)
        core_reset_fall_edge = pclk_edges + 1;
      core_reset_last_edge = pclk_edges + 1;
    end
    core_reset_seen = !rst_n;

    if (!presetn) begin
      presetn_low_edges++;
      if (presetn_low_edges >= 3 && (apb_ready || apb_slverr))
        report_error($sformatf("apb_ready %0d apb_slverr %0d during APB reset", apb_ready, apb_slverr));
    end else begin
      if (presetn_low_edges > 0)
        apb_release_edge = pclk_edges + 1;
      presetn_low_edges = 0;
    end
  end

  // APB master
  longint apb_setup_edge = 0;
  longint apb_setup_cycle = 0;
  longint apb_done_edge = -1;
  int back_to_back_percent = 50;
  longint core_access_setup_edge = -1000;
  longint core_access_done_edge = -1000;
  int wait_counts [8];

  function automatic bit core_register(input logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word >= AddrWmat && word < AddrWmat + 12'h100)
      return 1'b1;
    return word inside {AddrPicSize, AddrEstCtrl, AddrFiltCtrl, AddrStatus, AddrLastEst, AddrBistCtrl, AddrBistStatus,
                        AddrBistFail, AddrBistCycles};
  endfunction

  // True when a core reset, or the core_in_reset flag that follows it on the APB side, falls within a span of edges
  function automatic bit core_reset_within(input longint from_edge, input longint to_edge);
    return core_reset_fall_edge - 1 <= to_edge && core_reset_last_edge + CoreStatusEdges + 2 >= from_edge;
  endfunction

  // Hold every completed access to the wait states of the interface document. The access is answered from the edge
  // that ends its setup phase, or later while the previous core handshake closes or the APB side leaves its reset, and
  // a core register adds three wait states for its handshake. Near a core reset a core access may end sooner.
  task automatic check_wait_states(input logic [11:0] addr, input int waited, input bit slverr, input longint setup_edge,
                                   input longint done_edge);
    bit core;
    bit near_reset;
    longint answer_edge;
    int expected;
    core = core_register(addr);
    answer_edge = setup_edge + 1;
    if (apb_release_edge + ApbReleaseEdges - 1 > answer_edge)
      answer_edge = apb_release_edge + ApbReleaseEdges - 1;
    if (core && core_access_done_edge + HandshakeCloseEdges > answer_edge)
      answer_edge = core_access_done_edge + HandshakeCloseEdges;
    expected = int'(answer_edge - setup_edge - 1) + (core ? CoreWaitStates : 0);
    near_reset = core && (core_reset_within(core_access_setup_edge - 1, core_access_done_edge + HandshakeCloseEdges) ||
                          core_reset_within(setup_edge - 1, done_edge));
    if (near_reset) begin
      if (waited > expected)
        report_error($sformatf("core access to 0x%03h near a core reset took %0d wait states, at most %0d", addr, waited,
                               expected));
      if (waited == 0 && !slverr)
        report_error($sformatf("core access to 0x%03h ended without wait states and without apb_slverr", addr));
    end else begin
      if (waited != expected)
        report_error($sformatf("access to 0x%03h, setup %0d pclk cycles after the previous core access, took %0d wait states, expected %0d",
                               addr, setup_edge + 1 - core_access_done_edge, waited, expected));
      wait_counts[(waited < 7) ? waited : 7]++;
    end
    if (core && waited > 0) begin
      core_access_setup_edge = setup_edge;
      core_access_done_edge = done_edge;
    end
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
    int waited;
    rdata = '0;
    slverr = 1'b0;
    aborted = 1'b0;

    // Start right after the previous access half of the time, with no idle cycle between them
    if (pclk_edges != apb_done_edge || $urandom_range(99) >= back_to_back_percent) begin
      @(posedge pclk);
      #(ApbDriveDelay);
    end
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_sel_master = 1'b1;
    apb_enable_master = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    apb_setup_edge = pclk_edges;
    apb_setup_cycle = cycle;
    @(posedge pclk);
    #(ApbDriveDelay);
    if (!presetn) begin
      aborted = 1'b1;
      apb_sel_master = 1'b0;
      return;
    end
    apb_enable_master = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_ready) begin
        rdata = apb_rdata;
        slverr = apb_slverr;
        break;
      end
      waited++;
      if (waited > ApbTimeout) begin
        report_error($sformatf("APB %s of 0x%03h: no apb_ready after %0d cycles", write ? "write" : "read", addr, waited));
        aborted = 1'b1;
        break;
      end
    end
    #(ApbDriveDelay);
    apb_sel_master = 1'b0;
    apb_enable_master = 1'b0;
    if (!aborted) begin
      apb_done_edge = pclk_edges;
      check_wait_states(addr, waited, slverr, apb_setup_edge, apb_done_edge);
    end
  endtask

  // Read a pclk-side register with the master on clk, since scan_mode clocks the APB side from clk. The access
  // starts just after a pclk edge, so that an APB side left on pclk answers many clk cycles late.
  task automatic scan_mode_read(input logic [11:0] addr, input logic [31:0] expected);
    int waited;
    @(posedge pclk);
    @(posedge clk);
    #(PinDriveDelay * period_ns);
    apb_sel_master = 1'b1;
    apb_enable_master = 1'b0;
    apb_write = 1'b0;
    apb_addr = addr;
    @(posedge clk);
    #(PinDriveDelay * period_ns);
    apb_enable_master = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk);
      if (apb_ready || waited > 40)
        break;
      waited++;
    end
    if (waited > 2)
      report_error($sformatf("scan_mode read of 0x%03h: apb_ready after %0d clk cycles of access phase", addr, waited + 1));
    else if (apb_rdata != expected || apb_slverr)
      report_error($sformatf("scan_mode read of 0x%03h: expected %08h, got %08h, apb_slverr %0d", addr, expected, apb_rdata,
                             apb_slverr));
    #(PinDriveDelay * period_ns);
    apb_sel_master = 1'b0;
    apb_enable_master = 1'b0;
    @(posedge clk);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_transfer(1'b0, addr, '0, data, slverr, aborted);
    if (slverr)
      report_error($sformatf("read of 0x%03h ended with apb_slverr", addr));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      report_error($sformatf("read of 0x%03h: expected %08h (mask %08h), got %08h", addr, expected, mask, data));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    logic [11:0] word;
    apb_transfer(1'b1, addr, data, rdata, slverr, aborted);
    if (!aborted && slverr != expect_error)
      report_error($sformatf("write of %08h to 0x%03h: apb_slverr %0d, expected %0d", data, addr, slverr, expect_error));

    // Follow the settings that were taken
    word = {addr[11:2], 2'b00};
    if (!aborted && !slverr) begin
      if (word == AddrEstCtrl)
        shadow_est = data & 32'h0000_FFFF;
      if (word == AddrFiltCtrl)
        shadow_filt = data & 32'h00FF_FFFF;
      if (word >= AddrWmat && word < AddrWmat + 12'h100)
        shadow_wmat[(word - AddrWmat) / 4] = data & 32'h0001_FFFF;
    end
  endtask

  task automatic reg_read_error(input logic [11:0] addr);
    logic [31:0] data;
    bit slverr;
    bit aborted;
    apb_transfer(1'b0, addr, '0, data, slverr, aborted);
    if (!slverr)
      report_error($sformatf("read of 0x%03h: expected apb_slverr", addr));
  endtask

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int tries;
    data = 32'h1;
    for (tries = 0; tries < 40 && data[0]; tries++)
      reg_read(AddrSysStatus, data);
    if (data[0])
      report_error("SYS_STATUS.core_in_reset stays 1 after the core reset ended");
    data = 32'h2;
    for (tries = 0; tries < 40 && data[1]; tries++)
      reg_read(AddrStatus, data);
    if (data[1])
      report_error("STATUS.init_busy stays 1");
  endtask

  // Wait until every queued picture is sent and every started picture is checked
  task automatic wait_pictures(input string what);
    while (src_active || play_queue.size() > 0 || !wait_first || expected_queue.size() > 0)
      @(posedge clk);
    progress($sformatf("%s: done, %0d pictures checked, %0d beats", what, pictures_checked, beats_checked));
  endtask

  task automatic wait_input_mbs(input int count);
    int done;
    done = pictures_input_done;
    while (pictures_input_done == done && (wait_first || block_beat < count * MbBeats))
      @(posedge clk);
  endtask

  task automatic queue_pictures(input int repeats);
    for (int r = 0; r < repeats; r++)
      for (int p = 0; p < case_pictures; p++)
        play_queue.push_back(p);
  endtask

  // Resets
  task automatic reset_both(input real length_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic forget_settings();
    shadow_est = EstCtrlReset;
    shadow_filt = FiltCtrlReset;
    for (int i = 0; i < 64; i++)
      shadow_wmat[i] = WmatReset;
  endtask

  task automatic start_run();
    #0.1;
    reset_both(100.0);
    forget_settings();
    wait_core_ready();
    sink_stop = 1'b0;
  endtask

  // Write the case's settings where they differ from those in place, PIC_SIZE last so that no beat is taken before
  // the others are in
  task automatic apply_settings();
    logic [31:0] value;
    value = setting_value(AddrEstCtrl);
    if (value != shadow_est)
      reg_write(AddrEstCtrl, value, 1'b0);
    value = setting_value(AddrFiltCtrl);
    if (value != shadow_filt)
      reg_write(AddrFiltCtrl, value, 1'b0);
    for (int i = 0; i < 64; i++) begin
      value = setting_value(AddrWmat + 12'(4 * i));
      if (value != shadow_wmat[i])
        reg_write(AddrWmat + 12'(4 * i), value, 1'b0);
    end
    reg_write(AddrPicSize, {7'd0, 9'(height_mb), 7'd0, 9'(width_mb)}, 1'b0);
    reg_check(AddrPicSize, {7'd0, 9'(height_mb), 7'd0, 9'(width_mb)}, 32'hFFFF_FFFF);
  endtask

  function automatic logic [31:0] setting_value(input logic [11:0] addr);
    logic [31:0] value;
    value = (addr == AddrEstCtrl) ? EstCtrlReset : (addr == AddrFiltCtrl) ? FiltCtrlReset :
            (addr == AddrPicSize) ? 32'd0 : WmatReset;
    for (int i = 0; i < case_regs; i++)
      if (reg_words[i][43:32] == addr)
        value = reg_words[i][31:0];
    return value;
  endfunction

  // Estimates
  task automatic check_last_est(input int mb);
    reg_check(AddrLastEst, 32'h100 | 32'(est_words[mb][4:0]), 32'hFFFF_FFFF);
  endtask

  task automatic sample_last_est();
    logic [31:0] data;
    int newest;
    bit found;
    newest = last_mb;
    reg_read(AddrLastEst, data);
    if (newest < 3 || data[31:9] != 0 || data[7:5] != 0) begin
      if (data[31:9] != 0 || data[7:5] != 0)
        report_error($sformatf("LAST_EST %08h has unused bits set", data));
      return;
    end
    found = 1'b0;
    for (int m = newest - 8; m <= last_mb; m++)
      if (m >= 0 && data[8] && data[4:0] == est_words[m][4:0])
        found = 1'b1;
    if (!found)
      report_error($sformatf("LAST_EST %08h matches none of the estimates of MBs %0d to %0d", data, newest - 8, last_mb));
  endtask

  task automatic check_idle_status(input logic [31:0] expected);
    reg_check(AddrStatus, expected, 32'hFFFF_FFFF);
  endtask

  // Throughput and latency figures
  function automatic real mean_interval();
    return interval_count == 0 ? 0.0 : real'(interval_sum) / real'(interval_count);
  endfunction

  task automatic clear_figures();
    interval_sum = 0;
    interval_count = 0;
    latency_max = 0;
  endtask

  // workload
  task automatic test_workload();
    bit sampling;
    load_case(case_name == "" ? "workload" : case_name);
    start_run();
    apply_settings();
    sustained = 1'b1;
    clear_figures();
    queue_pictures(1);
    sampling = 1'b1;
    fork
      wait_pictures("workload");
      while (sampling) begin
        wait_cycles(700);
        if (!wait_first)
          sample_last_est();
        sampling = !(pictures_input_done == case_pictures);
      end
    join
    check_last_est(case_mbs - 1);
    check_idle_status(32'h0);
    $display("FIGURE mb_interval_cycles %0.2f", mean_interval());
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // stress
  task automatic test_stress();
    load_case(case_name == "" ? "mixed" : case_name);
    start_run();
    apply_settings();

    // Long bursts and input gaps
    progress("stress: output bursts up to 40 cycles, 25% input gaps");
    gap_percent = 25;
    burst_percent = 5;
    burst_max = 40;
    queue_pictures(1);
    wait_input_mbs(case_mbs / case_pictures / 2);
    progress("stress: output stopped for 1500 cycles");
    sink_stop = 1'b1;
    wait_cycles(1500);
    sink_stop = 1'b0;
    wait_pictures("stress, long bursts");

    // Short bursts, input always valid
    progress("stress: output bursts up to 3 cycles, input always valid");
    gap_percent = 0;
    burst_percent = 2;
    burst_max = 3;
    clear_figures();
    queue_pictures(2);
    wait_pictures("stress, short bursts");
    progress($sformatf("stress: mean MB interval %0.2f cycles under short bursts (information)", mean_interval()));

    // Pauses between the MBs of the first picture, so that MBs wait for their right neighbours and for the row below
    progress("stress: pauses of up to 400 cycles between MBs");
    burst_percent = 3;
    burst_max = 8;
    queue_pictures(1);
    for (int m = 1; m <= case_mbs / case_pictures; m++) begin
      src_limit = m * MbBeats;
      wait_input_mbs(m);
      wait_cycles($urandom_range(400));
    end
    src_limit = -1;
    wait_pictures("stress, pauses between MBs");
    burst_percent = 0;
    check_last_est(case_mbs - 1);
    check_idle_status(32'h0);
  endtask

  // wide
  task automatic test_wide();
    string names [2];
    int count;
    names[0] = "wide";
    names[1] = "wide2";
    count = 2;
    if (case_name != "") begin
      names[0] = case_name;
      count = 1;
    end
    start_run();
    for (int c = 0; c < count; c++) begin
      load_case(names[c]);
      apply_settings();
      sustained = 1'b1;
      clear_figures();
      queue_pictures(1);
      wait_pictures(names[c]);
      progress($sformatf("%s: mean MB interval %0.2f cycles, latency at most %0d cycles", names[c], mean_interval(), latency_max));
      check_last_est(case_mbs - 1);
    end
    check_idle_status(32'h0);
  endtask

  // small
  task automatic test_small();
    start_run();

    // One MB high
    load_case("flat");
    apply_settings();
    queue_pictures(1);
    wait_pictures("flat");
    check_last_est(case_mbs - 1);
    check_idle_status(32'h0);

    // One MB wide
    load_case("narrow");
    apply_settings();
    queue_pictures(1);
    wait_pictures("narrow");
    check_last_est(case_mbs - 1);
    check_idle_status(32'h0);

    // One MB, clean and then with each kind of framing error, which the block must flag and otherwise ignore
    load_case("single");
    apply_settings();
    for (int kind = 0; kind < 4; kind++) begin
      inject_tlast_set = (kind == 1) ? 40 : -1;
      inject_tlast_clear = (kind == 2) ? MbBeats - 1 : -1;
      inject_tuser_set = (kind == 3) ? 50 : -1;
      queue_pictures(1);
      wait_pictures($sformatf("single, framing error kind %0d", kind));
      check_last_est(case_mbs - 1);
      check_idle_status(kind == 0 ? 32'h0 : 32'h4);
      if (kind == 1) begin
        reg_write(AddrStatus, 32'h0, 1'b0);
        check_idle_status(32'h4);
      end
      if (kind != 0) begin
        reg_write(AddrStatus, 32'h4, 1'b0);
        check_idle_status(32'h0);
      end
    end
    inject_tlast_set = -1;
    inject_tlast_clear = -1;
    inject_tuser_set = -1;

    // Replay each small case back to back at full rate, so that a picture starts while the same case's previous
    // picture is still leaving
    sustained = 1'b1;
    clear_figures();
    load_case("single");
    apply_settings();
    queue_pictures(3);
    wait_pictures("single, three back to back");
    check_last_est(case_mbs - 1);
    load_case("flat");
    apply_settings();
    queue_pictures(2);
    wait_pictures("flat, two back to back");
    load_case("narrow");
    apply_settings();
    queue_pictures(2);
    wait_pictures("narrow, two back to back");
    check_last_est(case_mbs - 1);
    check_idle_status(32'h0);
    sustained = 1'b0;
    progress($sformatf("small: back to back, mean MB interval %0.2f cycles, latency at most %0d cycles", mean_interval(),
                       latency_max));
  endtask

  // regs
  task automatic test_regs();
    logic [31:0] previous;
    logic [11:0] unmapped [10];
    logic [11:0] read_only [6];
    load_case(case_name == "" ? "mixed" : case_name);
    start_run();

    // Reset values
    progress("regs: reset values");
    for (int a = 0; a < 4; a++)
      reg_check(AddrId + 12'(a), IdValue, 32'hFFFF_FFFF);
    reg_check(AddrSysStatus, 32'h0, 32'hFFFF_FFFF);
    reg_check(AddrPicSize, 32'h0, 32'hFFFF_FFFF);
    reg_check(AddrEstCtrl, EstCtrlReset, 32'hFFFF_FFFF);
    reg_check(AddrFiltCtrl, FiltCtrlReset, 32'hFFFF_FFFF);
    reg_check(AddrStatus, 32'h0, 32'hFFFF_FFFF);
    reg_check(AddrLastEst, 32'h0, 32'hFFFF_FFE0);
    reg_check(AddrBistCtrl, 32'h0, 32'hFFFF_FFFF);
    reg_check(AddrBistStatus, 32'h0, 32'hFFFF_FFF8);
    reg_check(AddrBistStatus, 32'h0, 32'h0000_0005);
    reg_check(AddrBistFail, 32'h0, 32'hFFFF_0000);
    for (int i = 0; i < 64; i++)
      reg_check(AddrWmat + 12'(4 * i), WmatReset, 32'hFFFF_FFFF);

    // No beat is taken while either field of PIC_SIZE is 0
    progress("regs: input held while a field of PIC_SIZE is 0");
    expect_no_input = 1'b1;
    no_input_reason = "while a field of PIC_SIZE is 0";
    queue_pictures(1);
    wait_cycles(200);
    reg_write(AddrPicSize, 32'h0000_0003, 1'b0);
    wait_cycles(200);
    reg_write(AddrPicSize, 32'h0002_0000, 1'b0);
    wait_cycles(200);
    reg_write(AddrPicSize, 32'h0000_0000, 1'b0);
    expect_no_input = 1'b0;
    src_active = 1'b0;
    src_drop = 1'b1;
    wait_cycles(2);

    // Write and read back
    progress("regs: write and read back");
    reg_write(AddrEstCtrl, 32'hFFFF_FFFF, 1'b0);
    reg_check(AddrEstCtrl, 32'h0000_FFFF, 32'hFFFF_FFFF);
    reg_write(AddrEstCtrl + 12'h3, 32'h0000_1234, 1'b0);
    reg_check(AddrEstCtrl, 32'h0000_1234, 32'hFFFF_FFFF);
    reg_write(AddrFiltCtrl, 32'hFFFF_FFFF, 1'b0);
    reg_check(AddrFiltCtrl, 32'h00FF_FFFF, 32'hFFFF_FFFF);
    reg_write(AddrFiltCtrl, 32'h00A5_5A3C, 1'b0);
    reg_check(AddrFiltCtrl + 12'h2, 32'h00A5_5A3C, 32'hFFFF_FFFF);
    reg_write(AddrWmat, 32'hFFFF_FFFF, 1'b0);
    reg_write(AddrWmat + 12'h0FC, 32'h0001_0000, 1'b0);
    reg_write(AddrWmat + 12'h094, 32'h0000_AAAA, 1'b0);
    reg_check(AddrWmat, 32'h0001_FFFF, 32'hFFFF_FFFF);
    reg_check(AddrWmat + 12'h004, WmatReset, 32'hFFFF_FFFF);
    reg_check(AddrWmat + 12'h090, WmatReset, 32'hFFFF_FFFF);
    reg_check(AddrWmat + 12'h094, 32'h0000_AAAA, 32'hFFFF_FFFF);
    reg_check(AddrWmat + 12'h098, WmatReset, 32'hFFFF_FFFF);
    reg_check(AddrWmat + 12'h0F8, WmatReset, 32'hFFFF_FFFF);
    reg_check(AddrWmat + 12'h0FC, 32'h0001_0000, 32'hFFFF_FFFF);

    // Give every WMAT entry its own value, so that the read back shows the address decoding
    for (int i = 0; i < 64; i++)
      reg_write(AddrWmat + 12'(4 * i), (32'(i) * 32'd2053 + 32'h0000_A5A5) & 32'h0001_FFFF, 1'b0);
    for (int i = 0; i < 64; i++)
      reg_check(AddrWmat + 12'(4 * i), (32'(i) * 32'd2053 + 32'h0000_A5A5) & 32'h0001_FFFF, 32'hFFFF_FFFF);

    // PIC_SIZE range
    progress("regs: PIC_SIZE range");
    reg_write(AddrPicSize, 32'h01FF_01E0, 1'b0);
    reg_check(AddrPicSize, 32'h01FF_01E0, 32'hFFFF_FFFF);
    reg_write(AddrPicSize, 32'h0001_01E1, 1'b1);
    reg_check(AddrPicSize, 32'h01FF_01E0, 32'hFFFF_FFFF);
    reg_write(AddrPicSize, 32'h0005_01FF, 1'b1);
    reg_check(AddrPicSize, 32'h01FF_01E0, 32'hFFFF_FFFF);
    reg_write(AddrPicSize + 12'h1, 32'h0003_0002, 1'b0);
    reg_check(AddrPicSize, 32'h0003_0002, 32'hFFFF_FFFF);
    reg_write(AddrPicSize, 32'h0000_0000, 1'b0);
    reg_check(AddrPicSize, 32'h0, 32'hFFFF_FFFF);

    // Unmapped addresses
    progress("regs: unmapped addresses and read-only registers");
    unmapped = '{12'h008, 12'h00C, 12'h01C, 12'h028, 12'h02C, 12'h040, 12'h0FC, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read_error(unmapped[i]);
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    // Writes to read-only registers
    read_only = '{AddrId, AddrSysStatus, AddrLastEst, AddrBistStatus, AddrBistFail, AddrBistCycles};
    foreach (read_only[i]) begin
      reg_read(read_only[i], previous);
      reg_write(read_only[i], ~previous, 1'b1);
      reg_check(read_only[i], previous, 32'hFFFF_FFFF);
    end

    // DR-6: settings writes during a picture
    progress("regs: settings writes during a picture");
    apply_settings();
    reg_check(AddrStatus, 32'h0, 32'hFFFF_FFFF);
    inject_tlast_set = MbBeats + 10;
    queue_pictures(1);
    wait_input_mbs(2);
    reg_check(AddrStatus, 32'h1, 32'h0000_0003);
    reg_read(AddrWmat + 12'h014, previous);
    reg_write(AddrWmat + 12'h014, previous ^ 32'h0001_5A5A, 1'b1);
    reg_check(AddrWmat + 12'h014, previous, 32'hFFFF_FFFF);
    reg_write(AddrEstCtrl, ~setting_value(AddrEstCtrl), 1'b1);
    reg_write(AddrFiltCtrl, ~setting_value(AddrFiltCtrl), 1'b1);
    reg_write(AddrPicSize, 32'h0001_0001, 1'b1);
    reg_check(AddrEstCtrl, setting_value(AddrEstCtrl), 32'hFFFF_FFFF);
    reg_check(AddrFiltCtrl, setting_value(AddrFiltCtrl), 32'hFFFF_FFFF);
    reg_check(AddrPicSize, setting_value(AddrPicSize), 32'hFFFF_FFFF);
    if (pictures_checked > 0)
      report_error("bench: the picture ended previous the settings writes were checked");
    wait_pictures("regs, writes during a picture");
    inject_tlast_set = -1;

    // Framing error and its clear
    progress("regs: STATUS.framing_err");
    reg_check(AddrStatus, 32'h4, 32'hFFFF_FFFF);
    reg_write(AddrStatus, 32'h0000_0000, 1'b0);
    reg_check(AddrStatus, 32'h4, 32'hFFFF_FFFF);
    reg_write(AddrStatus, 32'h0000_0004, 1'b0);
    reg_check(AddrStatus, 32'h0, 32'hFFFF_FFFF);
    check_last_est(case_mbs - 1);

    // Settings are writable again
    reg_write(AddrWmat + 12'h014, setting_value(AddrWmat + 12'h014), 1'b0);
    reg_write(AddrEstCtrl, setting_value(AddrEstCtrl), 1'b0);

    // Clock the APB side from clk
    progress("regs: scan_mode clocks the APB side from clk");
    @(posedge clk);
    #(PinDriveDelay * period_ns);
    scan_mode = 1'b1;
    wait_cycles(4);
    scan_mode_read(AddrId, IdValue);
    scan_mode_read(AddrSysStatus, 32'h0);
    @(posedge clk);
    #(PinDriveDelay * period_ns);
    scan_mode = 1'b0;
    wait_pclk(4);
    reg_check(AddrId, IdValue, 32'hFFFF_FFFF);
    reg_check(AddrEstCtrl, setting_value(AddrEstCtrl), 32'hFFFF_FFFF);
  endtask

  // Core reset checks after rst_n rises: core registers give apb_slverr with read data 0 until
  // SYS_STATUS.core_in_reset reads 0, and work from then on
  task automatic check_core_recovery(input longint release_edge);
    logic [31:0] data;
    bit slverr;
    bit aborted;
    bit seen_clear;
    int refused;
    seen_clear = 1'b0;
    refused = 0;
    for (int tries = 0; tries < 12 && !seen_clear; tries++) begin
      apb_transfer(1'b0, AddrPicSize, '0, data, slverr, aborted);
      refused += slverr;
      if (slverr && data != 0)
        report_error($sformatf("core read during core reset ended with apb_slverr and read data %08h", data));
      if (!slverr && data != 0)
        report_error($sformatf("PIC_SIZE reads %08h after a core reset", data));
      reg_read(AddrSysStatus, data);
      if (!data[0])
        seen_clear = 1'b1;
      else if (apb_setup_edge - release_edge > CoreStatusEdges + 1)
        report_error($sformatf("SYS_STATUS.core_in_reset still 1 %0d pclk cycles after rst_n rose", apb_setup_edge - release_edge));
    end
    progress($sformatf("%0d core reads from the first pclk cycle after rst_n rose ended with apb_slverr", refused));
    reg_check(AddrPicSize, 32'h0, 32'hFFFF_FFFF);
    reg_check(AddrEstCtrl, EstCtrlReset, 32'hFFFF_FFFF);
    reg_check(AddrFiltCtrl, FiltCtrlReset, 32'hFFFF_FFFF);
    forget_settings();
  endtask

  // Pulse rst_n for the minimum length at a phase of clk. Either a core read waits across the fall, or SYS_STATUS is
  // read while the core is in reset.
  task automatic pulse_core_reset(input real phase, input bit with_read);
    logic [31:0] data;
    bit slverr;
    bit aborted;
    longint done_edge;
    longint fall_edge;
    longint release_edge;
    fall_edge = -1;
    fork
      begin
        if (with_read) begin
          apb_transfer(1'b0, AddrLastEst, '0, data, slverr, aborted);
          done_edge = pclk_edges;
          progress($sformatf("core read waiting across the fall of rst_n: apb_slverr %0d, read data %08h", slverr, data));
          if (!slverr && done_edge > fall_edge + 1 && fall_edge >= 0)
            report_error("a core read that waited across the fall of rst_n ended without apb_slverr");
          if (slverr && data != 0)
            report_error($sformatf("core read ended with apb_slverr during core reset and read data %08h", data));
        end else begin
          wait (!rst_n);
          wait_pclk(1);
          reg_check(AddrSysStatus, 32'h1, 32'hFFFF_FFFF);
        end
      end
      begin
        if (with_read)
          wait_pclk(2);
        @(posedge clk);
        #(phase * period_ns);
        fall_edge = pclk_edges;
        rst_n = 1'b0;
        progress($sformatf("rst_n falls at phase %0.2f, picture beat %0d, %0d output beats outstanding",
                           phase, block_beat, outputs_outstanding()));
        #(ResetLength);
        rst_n = 1'b1;
        release_edge = pclk_edges;
      end
    join
    check_core_recovery(release_edge);
  endtask

  // reset_core
  task automatic test_reset_core();
    real phases [4];
    int stop_mb [4];
    int done;
    phases = '{0.15, 0.4, 0.65, 0.9};
    load_case(case_name == "" ? "mixed" : case_name);
    start_run();
    apply_settings();
    for (int i = 0; i < 4; i++)
      stop_mb[i] = 3 + (i * case_mbs) / (4 * case_pictures);
    for (int i = 0; i < 4; i++) begin
      progress($sformatf("reset_core: pass %0d", i));
      burst_percent = (i == 1) ? 5 : 0;
      burst_max = 20;
      queue_pictures(2);
      if (i == 3) begin
        done = pictures_input_done;
        while (pictures_input_done == done || !wait_first)
          @(posedge clk);
        wait_cycles(40);
      end else
        wait_input_mbs(stop_mb[i]);
      pulse_core_reset(phases[i], i == 2);

      // The source goes on with the old picture, which the block drops
      apply_settings();
      if (play_queue.size() == 0)
        queue_pictures(1);
      wait_pictures($sformatf("reset_core pass %0d", i));
      progress($sformatf("reset_core: %0d beats discarded so far", discarded_beats));
    end
    burst_percent = 0;
    check_idle_status(32'h0);
  endtask

  // Pulse presetn during an access, then access in the first cycle after it ends
  task automatic apb_reset_during(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input real delay_ns,
                                  output bit completed, output bit slverr);
    logic [31:0] data;
    bit aborted;
    fork
      apb_transfer(write, addr, wdata, data, slverr, aborted);
      begin
        @(posedge pclk);
        #(delay_ns);
        presetn = 1'b0;
        #(ResetLength);
        presetn = 1'b1;
      end
    join
    completed = !aborted;
    if (completed && !write && !slverr && addr == AddrEstCtrl && data != setting_value(AddrEstCtrl))
      report_error($sformatf("EST_CTRL read %08h across an APB reset", data));
  endtask

  // reset_apb
  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit completed;
    bit slverr;
    int took_effect;
    int sweeps;
    load_case(case_name == "" ? "mixed" : case_name);
    start_run();
    apply_settings();

    // Pulses during reads and refused writes while pictures flow
    progress("reset_apb: pulses during core accesses with pictures flowing");
    burst_percent = 3;
    burst_max = 10;
    queue_pictures(2);
    wait_input_mbs(2);
    for (int k = 0; k < 8; k++) begin
      apb_reset_during(k % 2 == 1, (k % 2 == 1) ? AddrEstCtrl : (k % 4 == 0 ? AddrEstCtrl : AddrStatus),
                       ~setting_value(AddrEstCtrl), 1.3 + 6.1 * k, completed, slverr);
      if (completed && k % 2 == 1 && !slverr)
        report_error("a settings write during a picture ended without apb_slverr");
      reg_check(AddrEstCtrl, setting_value(AddrEstCtrl), 32'hFFFF_FFFF);
      reg_check(AddrId, IdValue, 32'hFFFF_FFFF);
    end
    wait_pictures("reset_apb, pictures during APB resets");
    burst_percent = 0;

    // Whole or nothing for a write that the reset cuts
    progress("reset_apb: pulses during settings writes between pictures");
    old_value = setting_value(AddrFiltCtrl);
    new_value = ~old_value & 32'h00FF_FFFF;
    took_effect = 0;
    sweeps = 12;
    for (int k = 0; k < sweeps; k++) begin
      apb_reset_during(1'b1, AddrFiltCtrl, new_value, 0.7 + 5.3 * k, completed, slverr);
      if (completed && slverr)
        report_error("a settings write with no picture in flight ended with apb_slverr");
      reg_read(AddrFiltCtrl, data);
      if (data == new_value)
        took_effect++;
      else if (data != old_value)
        report_error($sformatf("FILT_CTRL reads %08h after a write of %08h cut by an APB reset, old value %08h",
                               data, new_value, old_value));
      if (completed && !slverr && data != new_value)
        report_error("a write that completed previous the APB reset has no effect");
      if (data != old_value)
        reg_write(AddrFiltCtrl, old_value, 1'b0);
    end
    progress($sformatf("reset_apb: the cut write took effect in %0d of %0d pulses", took_effect, sweeps));
    if (took_effect == 0 || took_effect == sweeps)
      progress("reset_apb: note, the sweep saw only one outcome");

    // A checked picture after the pulses
    queue_pictures(1);
    wait_pictures("reset_apb, final picture");
    check_idle_status(32'h0);
  endtask

  // reset_both
  task automatic test_reset_both();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    longint start_edge;
    int duration;
    int width;
    int height;
    load_case(case_name == "" ? "mixed" : case_name);
    start_run();

    // Random register contents and random traffic
    progress($sformatf("reset_both: random start state, seed %0d", seed));
    width = 1 + $urandom_range(5);
    height = 1 + $urandom_range(2);
    reg_write(AddrPicSize, {16'(height), 16'(width)}, 1'b0);
    reg_write(AddrEstCtrl, $urandom, 1'b0);
    reg_write(AddrFiltCtrl, $urandom, 1'b0);
    for (int i = 0; i < 6; i++)
      reg_write(AddrWmat + 12'(4 * $urandom_range(63)), $urandom, 1'b0);
    track = 1'b0;
    src_random = 1'b1;
    random_pos = 0;
    random_picture_beats = width * height * MbBeats;
    burst_percent = 10;
    burst_max = 8;
    wait_cycles(500 + $urandom_range(2500));
    @(posedge clk);
    #(period_ns * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0));
    progress("reset_both: both resets during random traffic");
    reset_both(ResetLength);
    src_random = 1'b0;
    src_drop = 1'b1;
    burst_percent = 0;
    track = 1'b1;
    wait_core_ready();
    reg_check(AddrPicSize, 32'h0, 32'hFFFF_FFFF);
    reg_check(AddrEstCtrl, EstCtrlReset, 32'hFFFF_FFFF);
    reg_check(AddrFiltCtrl, FiltCtrlReset, 32'hFFFF_FFFF);
    reg_check(AddrStatus, 32'h0, 32'hFFFF_FFFF);
    reg_check(AddrLastEst, 32'h0, 32'hFFFF_FFE0);
    for (int i = 0; i < 64; i++)
      reg_check(AddrWmat + 12'(4 * i), WmatReset, 32'hFFFF_FFFF);

    // Measure one core write
    start_edge = pclk_edges;
    reg_write(AddrEstCtrl, 32'h0000_0123, 1'b0);
    duration = int'(pclk_edges - start_edge);
    progress($sformatf("reset_both: a core write takes %0d pclk cycles; sweeping both resets over it", duration));

    // Sweep both resets over the cycles of a core write
    for (int k = 0; k < 2 * (duration + 1); k++) begin
      fork
        apb_transfer(1'b1, AddrPicSize, 32'h0002_0003, data, slverr, aborted);
        begin
          @(posedge pclk);
          #(5.0 * k + 0.3 + 0.1 * real'($urandom_range(40)));
          reset_both(ResetLength);
        end
      join
      wait_core_ready();
      reg_check(AddrPicSize, 32'h0, 32'hFFFF_FFFF);
      reg_check(AddrEstCtrl, EstCtrlReset, 32'hFFFF_FFFF);
    end
    forget_settings();

    // A checked picture
    apply_settings();
    queue_pictures(1);
    wait_pictures("reset_both, picture after the resets");
    check_idle_status(32'h0);
  endtask

  // BIST helpers
  task automatic pulse_bist_start();
    @(posedge clk);
    #(PinDriveDelay * period_ns);
    bist_start = 1'b1;
    wait_cycles(4);
    #(PinDriveDelay * period_ns);
    bist_start = 1'b0;
  endtask

  task automatic set_bist_mode(input bit value);
    @(posedge clk);
    #(PinDriveDelay * period_ns);
    bist_mode = value;
  endtask

  longint bist_start_cycle = -1;
  longint bist_done_cycle = -1;
  bit bist_done_before = 1'b0;
  bit bist_start_before = 1'b0;
  longint bist_done_fall_cycle = -1;

  always @(posedge clk) begin : bist_monitor
    if (bist_start && !bist_start_before)
      bist_start_cycle = cycle;
    if (bist_done && !bist_done_before)
      bist_done_cycle = cycle;
    if (!bist_done && bist_done_before)
      bist_done_fall_cycle = cycle;
    bist_start_before = bist_start;
    bist_done_before = bist_done;
  end

  task automatic wait_bist_done(input string what);
    longint begin_cycle;
    begin_cycle = cycle;
    bist_done_cycle = -1;
    while (bist_done_cycle < 0 && cycle - begin_cycle < BistLimit + 1000)
      @(posedge clk);
    if (bist_done_cycle < 0)
      report_error($sformatf("%s: bist_done did not rise within %0d cycles", what, BistLimit + 1000));
    else
      progress($sformatf("%s: bist_done rose", what));
  endtask

  // Start a run by the pin and return BIST_CYCLES
  task automatic bist_run_by_pin(output int cycles_read);
    logic [31:0] data;
    int counted;
    bist_done_cycle = -1;
    pulse_bist_start();
    wait_cycles(8);
    if (bist_done)
      report_error("bist_done high after a start");
    reg_check(AddrBistStatus, 32'h4, 32'h0000_0007);
    reg_check(AddrStatus, 32'h8, 32'h0000_0009);
    reg_write(AddrBistCtrl, 32'h1, 1'b1);
    wait_bist_done("BIST run by bist_start");
    counted = int'(bist_done_cycle - bist_start_cycle);
    reg_read(AddrBistCycles, data);
    cycles_read = int'(data);
    progress($sformatf("BIST_CYCLES %0d, counted %0d from the bist_start edge to bist_done", cycles_read, counted));
    if (cycles_read > counted + BistCountSlack || cycles_read < counted - BistCountSlack)
      report_error($sformatf("BIST_CYCLES %0d disagrees with %0d cycles counted", cycles_read, counted));
    if (cycles_read > BistLimit)
      report_error($sformatf("BIST run of %0d cycles over %0d", cycles_read, BistLimit));
  endtask

  task automatic check_bist_pass();
    reg_check(AddrBistStatus, 32'h1, 32'hFFFF_FFFF);
    reg_check(AddrBistFail, 32'h0, 32'hFFFF_FFFF);
    if (!bist_done || bist_fail)
      report_error($sformatf("after a passing run bist_done %0d, bist_fail %0d", bist_done, bist_fail));
  endtask

  // bist
  task automatic test_bist();
    logic [31:0] data;
    int cycles_pin;
    int cycles_register;
    int register_delay;
    int pin_delay;
    longint target;
    longint previous_setup;
    bit slverr;
    bit aborted;
    load_case(case_name == "" ? "mixed" : case_name);
    start_run();
    apply_settings();

    // Starts outside bist_mode are refused
    progress("bist: starts outside bist_mode");
    pulse_bist_start();
    wait_cycles(20);
    if (bist_done)
      report_error("bist_done high after a start outside bist_mode");
    reg_check(AddrBistStatus, 32'h0, 32'h0000_0005);
    reg_write(AddrBistCtrl, 32'h1, 1'b1);
    reg_check(AddrStatus, 32'h0, 32'h0000_0008);

    // Starts during a picture are refused, and bist_mode holds the input
    progress("bist: starts during a picture");
    queue_pictures(1);
    wait_input_mbs(3);
    set_bist_mode(1'b1);
    wait_cycles(8);
    no_input_reason = "while bist_mode is high";
    expect_no_input = 1'b1;
    pulse_bist_start();
    wait_cycles(20);
    if (bist_done)
      report_error("bist_done high after a start during a picture");
    reg_write(AddrBistCtrl, 32'h1, 1'b1);
    reg_check(AddrStatus, 32'h1, 32'h0000_0009);
    reg_check(AddrBistStatus, 32'h0, 32'h0000_0005);
    expect_no_input = 1'b0;
    set_bist_mode(1'b0);
    wait_pictures("bist, picture with bist_mode raised");

    // Run by the pin, with the next picture waiting at the input
    progress("bist: run by bist_start");
    set_bist_mode(1'b1);
    wait_cycles(8);
    expect_no_input = 1'b1;
    queue_pictures(1);
    bist_run_by_pin(cycles_pin);
    check_bist_pass();
    $display("FIGURE bist_cycles %0d", cycles_pin);

    // Run by the register
    progress("bist: run by BIST_CTRL");
    bist_done_cycle = -1;
    wait_pclk(8);
    reg_write(AddrBistCtrl, 32'h1, 1'b0);
    register_delay = int'(bist_done_fall_cycle - apb_setup_cycle);
    if (bist_done)
      report_error("bist_done still high after a start by BIST_CTRL");
    reg_write(AddrBistCtrl, 32'h1, 1'b1);
    wait_bist_done("BIST run by BIST_CTRL");
    reg_read(AddrBistCycles, data);
    cycles_register = int'(data);
    if (cycles_register > cycles_pin + 4 || cycles_register < cycles_pin - 4)
      report_error($sformatf("BIST_CYCLES %0d by BIST_CTRL, %0d by bist_start", cycles_register, cycles_pin));
    check_bist_pass();

    // A core reset stops a run
    progress("bist: core reset during a run");
    pulse_bist_start();
    wait_cycles(16);
    pin_delay = int'(bist_done_fall_cycle - bist_start_cycle);
    if (pin_delay < 0)
      report_error("bist_done did not fall within 20 cycles of a bist_start edge");
    progress($sformatf("bist_done falls %0d cycles after a BIST_CTRL write's setup, %0d after a bist_start edge",
                       register_delay, pin_delay));
    wait_cycles(1000);
    if (bist_done)
      report_error("bist_done high during a run");
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    wait_cycles(3);
    if (bist_done)
      report_error("bist_done high during core reset");
    #(ResetLength);
    rst_n = 1'b1;
    forget_settings();
    wait_core_ready();
    if (bist_done)
      report_error("bist_done high after a core reset that stopped a run");
    reg_check(AddrBistStatus, 32'h0, 32'h0000_0007);
    reg_check(AddrStatus, 32'h0, 32'h0000_0008);

    // Aim a bist_start edge at the core cycle of a BIST_CTRL write, from the delays above, then three cycles before and
    // after it. Each pair starts one run, and the write is refused only when the edge came first. The APB side idles
    // before each write, since a write that follows an access at once waits for the previous handshake to close.
    for (int offset = -3; offset <= 3; offset += 3) begin
      progress($sformatf("bist: bist_start edge %0d cycles from a BIST_CTRL write", offset));
      target = -1;
      wait_pclk(8);
      previous_setup = apb_setup_cycle;
      fork
        apb_transfer(1'b1, AddrBistCtrl, 32'h1, data, slverr, aborted);
        begin
          while (apb_setup_cycle == previous_setup)
            @(posedge clk);
          target = apb_setup_cycle + register_delay - pin_delay + offset;
          while (cycle < target - 1)
            @(posedge clk);
          #(PinDriveDelay * period_ns);
          bist_start = 1'b1;
          wait_cycles(4);
          #(PinDriveDelay * period_ns);
          bist_start = 1'b0;
        end
      join
      wait_bist_done("BIST run by both starts");
      progress($sformatf("bist_start edge %0d cycles from the write's cycle, BIST_CTRL write apb_slverr %0d",
                         bist_start_cycle - target + offset, slverr));
      if (offset < 0 && !slverr)
        report_error("a BIST_CTRL write after a bist_start edge had started a run ended without apb_slverr");
      if (offset > 0 && slverr)
        report_error("a BIST_CTRL write ended with apb_slverr, although it came before the bist_start edge");
      reg_read(AddrBistCycles, data);
      if (int'(data) > cycles_pin + 4 || int'(data) < cycles_pin - 4)
        report_error($sformatf("BIST_CYCLES %0d after both starts, %0d after one", data, cycles_pin));
      wait_cycles(50);
      if (!bist_done)
        report_error("a second run followed a bist_start edge and a BIST_CTRL write");
      check_bist_pass();
    end

    // DR-4: a full run, then leave bist_mode at once with a picture waiting, which must wait for the initialization
    progress("bist: run, then a picture right after it");
    apply_settings();
    reg_write(AddrBistCtrl, 32'h1, 1'b0);
    wait_bist_done("BIST run after a core reset");
    set_bist_mode(1'b0);
    expect_no_input = 1'b0;
    release_cycle = bist_done_cycle;
    check_bist_pass();
    wait_pictures("bist, picture after the runs");
    check_last_est(case_mbs - 1);
    check_idle_status(32'h0);
    if (!bist_done)
      report_error("bist_done fell without a start or a core reset");
  endtask

  // bist_fault
  task automatic test_bist_fault();
    string stuck;
    string entry;
    string instance_text;
    string names [16];
    logic [31:0] expected_fail;
    int entry_start;
    int colon;
    int found;
    logic [31:0] cycles_read;
    names = '{"u_lbuf_y0", "u_lbuf_y1", "u_lbuf_y2", "u_lbuf_c0", "u_lbuf_c1", "u_lbuf_c2",
              "u_dct_bank0", "u_dct_bank1", "u_dct_bank2", "u_dct_bank3",
              "u_hist_bank0", "u_hist_bank1", "u_hist_bank2", "u_hist_bank3", "u_dly_bank0", "u_dly_bank1"};
    stuck = "";
    if (!$value$plusargs("stuck=%s", stuck)) begin
      report_error("bist_fault needs +stuck=<instance>:<bit>:<value>[,<instance>:<bit>:<value>...]");
      finish_run();
      return;
    end

    // Expect the BIST_FAIL bit of every macro that an entry names
    expected_fail = '0;
    entry_start = 0;
    for (int e = 0; e <= stuck.len(); e++) begin
      if (e == stuck.len() || stuck[e] == ",") begin
        entry = stuck.substr(entry_start, e - 1);
        entry_start = e + 1;
        colon = entry.len();
        for (int i = entry.len() - 1; i >= 0; i--)
          if (entry[i] == ":")
            colon = i;
        instance_text = entry.substr(0, colon - 1);
        found = -1;
        for (int i = 0; i < 16; i++)
          if (names[i] == instance_text)
            found = i;
        if (found < 0) begin
          report_error($sformatf("+stuck names %s, which is no macro instance", instance_text));
          finish_run();
          return;
        end
        expected_fail[found] = 1'b1;
      end
    end

    start_run();
    set_bist_mode(1'b1);
    wait_cycles(4);
    progress($sformatf("bist_fault: stuck bits %s, BIST_FAIL %04h expected", stuck, expected_fail));
    bist_done_cycle = -1;
    pulse_bist_start();
    wait_bist_done("BIST run with stuck bits");
    reg_check(AddrBistFail, expected_fail, 32'hFFFF_FFFF);
    reg_check(AddrBistStatus, 32'h3, 32'hFFFF_FFFF);
    reg_read(AddrBistCycles, cycles_read);
    if (!bist_done || !bist_fail)
      report_error($sformatf("after a failing run bist_done %0d, bist_fail %0d", bist_done, bist_fail));
  endtask

  // hist
  task automatic test_hist();
    load_case(case_name == "" ? "hist_bins" : case_name);
    start_run();
    reg_check(AddrLastEst, 32'h0, 32'hFFFF_FFE0);
    apply_settings();

    // One MB at a time, each estimate read once it is made
    progress("hist: one MB at a time, LAST_EST after each");
    queue_pictures(1);
    for (int m = 0; m < case_mbs / case_pictures; m++) begin
      src_limit = (m + 1) * MbBeats;
      wait_input_mbs(m + 1);
      wait_cycles(300);
      check_last_est(m);
    end
    src_limit = -1;
    wait_pictures("hist_bins");

    // Sustained, for the back-to-back bin pattern at full rate
    progress("hist: sustained");
    sustained = 1'b1;
    queue_pictures(1);
    wait_pictures("hist_bins sustained");
    check_last_est(case_mbs - 1);
    check_idle_status(32'h0);
  endtask

  // Run
  initial begin
    for (int i = 0; i < MaxBeats; i++)
      accept_cycle[i] = -1;
    forget_settings();
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("case=%s", case_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    case (test_name)
      "workload": watchdog_cycles = 60000;
      "stress": watchdog_cycles = 100000;
      "wide": watchdog_cycles = 500000;
      "small": watchdog_cycles = 40000;
      "regs": watchdog_cycles = 60000;
      "reset_core": watchdog_cycles = 120000;
      "reset_apb": watchdog_cycles = 60000;
      "reset_both": watchdog_cycles = 60000;
      "bist": watchdog_cycles = 100000;
      "bist_fault": watchdog_cycles = 40000;
      "hist": watchdog_cycles = 40000;
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name == "" ? "default" : case_name,
             seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "stress": test_stress();
      "wide": test_wide();
      "small": test_small();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "hist": test_hist();
      default: ;
    endcase

    // Nothing may be left over
    wait_cycles(200);
    if (track && (expected_queue.size() > 0 || !wait_first))
      report_error($sformatf("run ends with %0d output beats outstanding", outputs_outstanding()));
    if (m_axis_tvalid && track)
      report_error("output beat offered after the last expected beat");
    progress($sformatf("test %s ends: %0d pictures and %0d beats checked, %0d errors", test_name, pictures_checked,
                       beats_checked, errors));
    progress($sformatf("APB accesses away from core resets with 0, 1, 2, 3, 4, 5 wait states: %0d, %0d, %0d, %0d, %0d, %0d",
                       wait_counts[0], wait_counts[1], wait_counts[2], wait_counts[3], wait_counts[4], wait_counts[5]));
    finish_run();
  end

endmodule
