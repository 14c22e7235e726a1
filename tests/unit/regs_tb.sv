// Register and reset unit test

`timescale 1ns/1ps

module regs_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic        rst;
  logic        prst;
  logic        pixel_enable;
  logic        core_in_reset;
  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  logic        in_flight = 1'b0;
  logic        init_busy = 1'b0;
  logic        framing_err_set = 1'b0;
  logic        pic_start = 1'b0;
  logic [4:0]  last_est = '0;
  logic        last_est_valid = 1'b0;
  logic        bist_mode = 1'b0;
  logic        bist_start_pin = 1'b0;
  logic        bist_busy;
  logic        bist_done;
  logic [15:0] bist_fail_mask;
  logic [31:0] bist_cycles;
  logic        bist_start;

  logic [8:0]        width_mb;
  logic [8:0]        height_mb;
  logic [15:0]       conf_thresh;
  logic [7:0]        alpha_scale;
  logic [7:0]        beta_scale;
  logic [7:0]        tc_scale;
  logic [63:0][16:0] wmat;

  int passed = 0;
  int failed = 0;
  int start_pulses = 0;
  int busy_left = 0;
  logic [15:0] model_fail_mask = 16'h0000;

  localparam logic [31:0] FILT_RESET = 32'h0010_080C;
  localparam logic [8*12-1:0] UNMAPPED = {12'h008, 12'h00C, 12'h01C, 12'h028, 12'h040, 12'h0FC, 12'h200, 12'hFFC};

  // Run the two clocks without a common period
  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #5 pclk = ~pclk;
  end

  bnr_resets u_resets (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .rst           (rst),
    .pixel_enable  (pixel_enable),
    .prst          (prst),
    .core_in_reset (core_in_reset)
  );

  bnr_apb_regs u_apb (
    .pclk          (pclk),
    .prst          (prst),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .core_in_reset (core_in_reset),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error)
  );

  bnr_core_regs u_core (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .in_flight       (in_flight),
    .init_busy       (init_busy),
    .framing_err_set (framing_err_set),
    .pic_start       (pic_start),
    .last_est        (last_est),
    .last_est_valid  (last_est_valid),
    .bist_mode       (bist_mode),
    .bist_start_pin  (bist_start_pin),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail_mask  (bist_fail_mask),
    .bist_cycles     (bist_cycles),
    .bist_start      (bist_start),
    .width_mb        (width_mb),
    .height_mb       (height_mb),
    .conf_thresh     (conf_thresh),
    .alpha_scale     (alpha_scale),
    .beta_scale      (beta_scale),
    .tc_scale        (tc_scale),
    .wmat            (wmat)
  );

  // Stand in for the BIST sequencer, a run of eight cycles
  always @(posedge clk) begin
    if (rst) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail_mask <= 16'h0000;
      bist_cycles <= 32'd0;
      busy_left = 0;
    end else if (bist_start) begin
      start_pulses++;
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      busy_left = 8;
    end else if (bist_busy) begin
      busy_left--;
      if (busy_left == 0) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_fail_mask <= model_fail_mask;
        bist_cycles <= 32'd9;
      end
    end
  end

  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("[%0t] FAIL %s", $time, what);
    end
  endtask

  // Make one APB access, give up when presetn falls
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error, output int waits, output logic aborted);
    aborted = 1'b0;
    waits = 0;
    rdata = '0;
    error = 1'b0;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_ready) begin
        rdata = apb_rdata;
        error = apb_slverr;
        @(posedge pclk);
        break;
      end
      waits++;
      if (waits > 200) begin
        check($sformatf("access to %03h ends", address), 1'b0);
        break;
      end
    end
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    int waits;
    logic aborted;
    apb_access(1'b0, address, 32'd0, rdata, error, waits, aborted);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output logic error);
    int waits;
    logic aborted;
    logic [31:0] rdata;
    apb_access(1'b1, address, data, rdata, error, waits, aborted);
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    read_register(address, rdata, error);
    check($sformatf("%s reads %08h (got %08h, slverr %0d)", what, value, rdata, error), !error && rdata == value);
  endtask

  task automatic expect_write(input string what, input logic [11:0] address, input logic [31:0] value, input logic slverr);
    logic error;
    write_register(address, value, error);
    check($sformatf("%s write %08h ends with slverr %0d (got %0d)", what, value, slverr, error), error == slverr);
  endtask

  task automatic expect_read_error(input string what, input logic [11:0] address);
    logic [31:0] rdata;
    logic error;
    read_register(address, rdata, error);
    check($sformatf("%s read ends with slverr and 0 (got %0d, %08h)", what, error, rdata), error && rdata == 32'd0);
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] rdata;
    logic error;
    int polls;
    polls = 0;
    do begin
      read_register(12'h004, rdata, error);
      polls++;
    end while (rdata[0] && polls < 50);
    check("core_in_reset falls", !rdata[0]);
  endtask

  // Pulse the chosen resets for 50 ns
  task automatic pulse_resets(input logic core, input logic apb);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    #0.01;
    if (core) begin
      check("pixel handshakes gated at once", !pixel_enable);
    end
    #49.99;
    if (apb) begin
      check("apb_ready and apb_slverr low in reset", !apb_ready && !apb_slverr);
    end
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic test_pclk_registers();
    logic [31:0] rdata;
    logic error;
    int waits;
    logic aborted;
    logic [11:0] address;
    $display("[%0t] pclk registers and unmapped addresses", $time);
    apb_access(1'b0, 12'h000, 32'd0, rdata, error, waits, aborted);
    check("ID reads 424E5201 with no wait state", rdata == 32'h424E_5201 && !error && waits == 0);
    apb_access(1'b0, 12'h006, 32'd0, rdata, error, waits, aborted);
    check("SYS_STATUS reads 0 with no wait state, address bits [1:0] ignored", rdata == 32'd0 && !error && waits == 0);
    expect_write("ID", 12'h000, 32'h1, 1'b1);
    expect_write("SYS_STATUS", 12'h004, 32'h1, 1'b1);
    expect_read("ID after write", 12'h000, 32'h424E_5201);
    read_register(12'h014, rdata, error);
    apb_access(1'b0, 12'h000, 32'd0, rdata, error, waits, aborted);
    check("ID right after a core access has no wait state", rdata == 32'h424E_5201 && !error && waits == 0);
    apb_access(1'b0, 12'h014, 32'd0, rdata, error, waits, aborted);
    $display("[%0t] a core register read takes %0d wait states", $time, waits);
    check("core register read long after the previous core access takes three wait states",
          rdata == 32'h40 && !error && waits == 3);
    for (int i = 0; i < 8; i++) begin
      address = UNMAPPED[12*i +: 12];
      expect_read_error($sformatf("unmapped %03h", address), address);
      expect_write($sformatf("unmapped %03h", address), address, 32'hFFFF_FFFF, 1'b1);
    end
  endtask

  task automatic test_settings();
    $display("[%0t] settings registers", $time);
    expect_read("PIC_SIZE reset", 12'h010, 32'h0000_0000);
    expect_read("EST_CTRL reset", 12'h014, 32'h0000_0040);
    expect_read("FILT_CTRL reset", 12'h018, FILT_RESET);
    check("setting outputs at reset values",
          width_mb == 0 && height_mb == 0 && conf_thresh == 16'h40 && alpha_scale == 12 && beta_scale == 8 && tc_scale == 16);

    expect_write("PIC_SIZE 480 x 511", 12'h010, 32'h01FF_01E0, 1'b0);
    expect_read("PIC_SIZE", 12'h010, 32'h01FF_01E0);
    check("width_mb and height_mb outputs", width_mb == 480 && height_mb == 511);
    expect_write("PIC_SIZE width 481", 12'h010, 32'h0001_01E1, 1'b1);
    expect_read("PIC_SIZE unchanged", 12'h010, 32'h01FF_01E0);
    expect_write("PIC_SIZE with unused bits set", 12'h010, 32'hFE05_FE2D, 1'b0);
    expect_read("PIC_SIZE fields only", 12'h010, 32'h0005_002D);

    expect_write("EST_CTRL", 12'h014, 32'hFFFF_1234, 1'b0);
    expect_read("EST_CTRL", 12'h014, 32'h0000_1234);
    check("conf_thresh output", conf_thresh == 16'h1234);
    expect_write("FILT_CTRL", 12'h018, 32'hAB30_2010, 1'b0);
    expect_read("FILT_CTRL", 12'h018, 32'h0030_2010);
    check("scale outputs", alpha_scale == 8'h10 && beta_scale == 8'h20 && tc_scale == 8'h30);

    // Lock the settings while a picture is in flight
    in_flight = 1'b1;
    expect_write("PIC_SIZE in flight", 12'h010, 32'h0001_0001, 1'b1);
    expect_write("EST_CTRL in flight", 12'h014, 32'h0000_0001, 1'b1);
    expect_write("FILT_CTRL in flight", 12'h018, 32'h0000_0001, 1'b1);
    expect_write("WMAT[5] in flight", 12'h114, 32'h0000_0001, 1'b1);
    expect_read("PIC_SIZE unchanged", 12'h010, 32'h0005_002D);
    expect_read("EST_CTRL unchanged", 12'h014, 32'h0000_1234);
    expect_read("FILT_CTRL unchanged", 12'h018, 32'h0030_2010);
    expect_read("WMAT[5] unchanged", 12'h114, 32'd4096);
    expect_write("STATUS in flight (not a setting)", 12'h020, 32'h0000_0004, 1'b0);
    in_flight = 1'b0;

    // Refuse a settings write while pic_start flags the cycle after a picture's first beat
    pic_start = 1'b1;
    expect_write("EST_CTRL after the first beat", 12'h014, 32'h0000_0777, 1'b1);
    expect_read("EST_CTRL unchanged", 12'h014, 32'h0000_1234);
    pic_start = 1'b0;
    expect_write("EST_CTRL after picture", 12'h014, 32'h0000_0777, 1'b0);
    expect_read("EST_CTRL", 12'h014, 32'h0000_0777);
  endtask

  function automatic logic [31:0] setting_output(input int kind);
    case (kind)
      0: return {7'd0, height_mb, 7'd0, width_mb};
      1: return {16'd0, conf_thresh};
      2: return {8'd0, tc_scale, beta_scale, alpha_scale};
      default: return {15'd0, wmat[9]};
    endcase
  endfunction

  // Aim a settings write at the core edge on which a picture's first beat is taken, and at one edge either side. The
  // beat taken on edge B shows as pic_start in the cycle after B and as in_flight from the edge after that. The write
  // is taken on edge W, the edge after the cycle in which the core's access is high, two edges after the request's
  // first synchronizer flop rises.
  task automatic test_first_beat_race();
    string names [4];
    logic [11:0] addresses [4];
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    logic [31:0] during_picture;
    logic [31:0] after;
    logic [31:0] rdata;
    logic error;
    logic aborted;
    logic write_seen;
    logic write_error;
    int waits;
    string label;
    string beat_edge;
    names = '{"PIC_SIZE", "EST_CTRL", "FILT_CTRL", "WMAT[9]"};
    addresses = '{12'h010, 12'h014, 12'h018, 12'h124};
    $display("[%0t] settings writes on the edge of a picture's first beat and one edge either side", $time);
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        address = addresses[kind];
        read_register(address, old_value, error);
        case (kind)
          0: new_value = {7'd0, 9'(20 + offset), 7'd0, 9'(300 + offset)};
          1: new_value = 32'(16'h3100 + 16'(offset + 2));
          2: new_value = 32'(24'h53_4210 + 24'(offset + 2));
          default: new_value = 32'(17'h1_2000 + 17'(offset + 2));
        endcase
        write_seen = 1'b0;
        fork
          apb_access(1'b1, address, new_value, rdata, error, waits, aborted);
          begin
            do begin
              @(posedge clk);
              #0.1;
            end while (!(u_core.u_req_sync.meta && !u_core.req_sync));
            @(posedge clk);
            #0.1;
            write_seen = u_core.write;
            repeat (offset + 1) begin
              @(posedge clk);
              #0.1;
            end
            pic_start = 1'b1;
            during_picture = setting_output(kind);
            @(posedge clk);
            #0.1;
            pic_start = 1'b0;
            in_flight = 1'b1;
          end
        join
        write_error = error;
        beat_edge = "W";
        if (offset < 0)
          beat_edge = "W-1";
        if (offset > 0)
          beat_edge = "W+1";
        label = $sformatf("%s written on edge W, first beat on edge %s", names[kind], beat_edge);
        expected = (offset < 0) ? old_value : new_value;
        check($sformatf("%s: the core takes the write on edge W", label), write_seen);
        check($sformatf("%s: slverr %0d (got %0d)", label, offset < 0, write_error), write_error == (offset < 0));
        check($sformatf("%s: the picture's first cycle sees %08h (got %08h)", label, expected, during_picture),
              during_picture == expected);
        read_register(address, after, error);
        in_flight = 1'b0;
        check($sformatf("%s: reads %08h (got %08h)", label, expected, after), after == expected && setting_output(kind) == expected);
        $display("[%0t] %s: slverr %0d, value %08h", $time, label, write_error, after);
      end
    end
  endtask

  task automatic test_wmat();
    logic [16:0] value;
    logic all_reset;
    logic all_match;
    $display("[%0t] weight matrix", $time);
    all_reset = 1'b1;
    for (int k = 0; k < 64; k++) begin
      all_reset &= (wmat[k] == 17'd4096);
    end
    check("WMAT outputs reset to 4096", all_reset);
    expect_read("WMAT[0] reset", 12'h100, 32'd4096);
    expect_read("WMAT[63] reset", 12'h1FC, 32'd4096);
    for (int k = 0; k < 64; k++) begin
      value = 17'(k * 2053 + 11);
      expect_write($sformatf("WMAT[%0d]", k), 12'(12'h100 + 4 * k), {15'h7FFF, value}, 1'b0);
    end
    all_match = 1'b1;
    for (int k = 0; k < 64; k++) begin
      value = 17'(k * 2053 + 11);
      expect_read($sformatf("WMAT[%0d]", k), 12'(12'h100 + 4 * k), {15'd0, value});
      all_match &= (wmat[k] == value);
    end
    check("WMAT outputs hold the written entries", all_match);
  endtask

  task automatic test_status();
    $display("[%0t] status and estimate", $time);
    in_flight = 1'b1;
    init_busy = 1'b1;
    expect_read("STATUS in_flight and init_busy", 12'h020, 32'h0000_0003);
    in_flight = 1'b0;
    init_busy = 1'b0;
    @(negedge clk);
    framing_err_set = 1'b1;
    @(negedge clk);
    framing_err_set = 1'b0;
    expect_read("STATUS framing_err", 12'h020, 32'h0000_0004);
    expect_write("STATUS write 0", 12'h020, 32'h0000_0000, 1'b0);
    expect_read("STATUS framing_err kept", 12'h020, 32'h0000_0004);
    expect_write("STATUS write 1 to bit 2", 12'h020, 32'h0000_0004, 1'b0);
    expect_read("STATUS framing_err cleared", 12'h020, 32'h0000_0000);

    expect_read("LAST_EST reset", 12'h024, 32'h0000_0000);
    @(negedge clk);
    last_est = 5'd19;
    last_est_valid = 1'b1;
    @(negedge clk);
    last_est_valid = 1'b0;
    last_est = 5'd3;
    expect_read("LAST_EST", 12'h024, 32'h0000_0113);
    expect_write("LAST_EST", 12'h024, 32'h0, 1'b1);
    expect_write("BIST_STATUS", 12'h034, 32'h0, 1'b1);
    expect_write("BIST_FAIL", 12'h038, 32'h0, 1'b1);
    expect_write("BIST_CYCLES", 12'h03C, 32'h0, 1'b1);
  endtask

  task automatic test_bist_start();
    int pulses;
    $display("[%0t] BIST start", $time);
    expect_read("BIST_CTRL reads 0", 12'h030, 32'h0);
    expect_read("BIST_STATUS reset", 12'h034, 32'h0);
    pulses = start_pulses;
    expect_write("BIST_CTRL start outside bist_mode", 12'h030, 32'h1, 1'b1);
    check("no run outside bist_mode", start_pulses == pulses);

    bist_mode = 1'b1;
    model_fail_mask = 16'h8421;
    expect_write("BIST_CTRL start bit 0 clear", 12'h030, 32'h0, 1'b0);
    check("no run from a write of 0", start_pulses == pulses);
    in_flight = 1'b1;
    expect_write("BIST_CTRL start in flight", 12'h030, 32'h1, 1'b1);
    in_flight = 1'b0;
    init_busy = 1'b1;
    expect_write("BIST_CTRL start while initializing", 12'h030, 32'h1, 1'b1);
    init_busy = 1'b0;
    check("no run refused", start_pulses == pulses);
    expect_write("BIST_CTRL start", 12'h030, 32'h1, 1'b0);
    check("one run", start_pulses == pulses + 1);
    expect_read("BIST_STATUS done and fail", 12'h034, 32'h0000_0003);
    expect_read("BIST_FAIL", 12'h038, 32'h0000_8421);
    expect_read("BIST_CYCLES", 12'h03C, 32'd9);
    expect_read("STATUS bist_running low", 12'h020, 32'h0000_0000);

    // Start from the pin, a held pin starts nothing more
    pulses = start_pulses;
    @(negedge clk);
    bist_start_pin = 1'b1;
    repeat (3) @(negedge clk);
    check("pin edge starts a run", start_pulses == pulses + 1 && bist_busy);
    repeat (30) @(negedge clk);
    check("held pin starts no second run", start_pulses == pulses + 1);
    bist_start_pin = 1'b0;
    @(negedge clk);
    bist_mode = 1'b0;
    @(negedge clk);
    bist_start_pin = 1'b1;
    repeat (30) @(negedge clk);
    check("pin edge outside bist_mode ignored", start_pulses == pulses + 1);
    bist_start_pin = 1'b0;
    model_fail_mask = 16'h0000;
  endtask

  task automatic test_core_reset_access();
    logic [31:0] rdata;
    logic error;
    $display("[%0t] accesses during a core reset", $time);
    rst_n = 1'b0;
    #40;
    expect_read("SYS_STATUS core_in_reset", 12'h004, 32'h1);
    expect_read_error("EST_CTRL during core reset", 12'h014);
    expect_write("EST_CTRL during core reset", 12'h014, 32'h1, 1'b1);
    expect_read_error("WMAT[1] during core reset", 12'h104);
    #20;
    rst_n = 1'b1;
    wait_core_out_of_reset();
    expect_read("EST_CTRL after core reset", 12'h014, 32'h40);
    expect_read("WMAT[1] after core reset", 12'h104, 32'd4096);
  endtask

  // Pulse resets at many phases of a write and check it took effect whole or not at all
  task automatic test_reset_phases(input logic core, input logic apb, input string label);
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] after;
    logic error;
    logic aborted;
    int waits;
    int pulses;
    int completed;
    int erred;
    int step;
    real delay;

    $display("[%0t] %s pulsed at phases of a write", $time, label);
    completed = 0;
    erred = 0;
    for (step = 0; step < 48; step++) begin
      delay = 0.3 + 2.13 * step;
      bist_mode = step[0];
      read_register(12'h018, old_value, error);
      new_value = {8'd0, ~old_value[23:0]};
      pulses = start_pulses;
      fork
        begin
          if (step[0]) begin
            apb_access(1'b1, 12'h030, 32'h1, rdata, error, waits, aborted);
          end else begin
            apb_access(1'b1, 12'h018, new_value, rdata, error, waits, aborted);
          end
        end
        begin
          #(delay);
          pulse_resets(core, apb);
        end
      join
      if (!aborted) begin
        completed++;
        erred += error;
      end

      // Access right after the APB reset, and once the core is back
      if (apb) begin
        read_register(12'h000, rdata, error);
        check($sformatf("%s step %0d: first access after reset", label, step), !error && rdata == 32'h424E_5201);
      end
      wait_core_out_of_reset();
      read_register(12'h018, after, error);
      if (core) begin
        check($sformatf("%s step %0d: FILT_CTRL at reset value (got %08h)", label, step, after), !error && after == FILT_RESET);
      end else if (step[0]) begin
        check($sformatf("%s step %0d: FILT_CTRL unchanged", label, step), !error && after == old_value);
      end else begin
        check($sformatf("%s step %0d: FILT_CTRL whole (old %08h new %08h got %08h)", label, step, old_value, new_value, after),
              !error && (after == old_value || after == new_value));
        if (!core && !aborted && !error) begin
          check($sformatf("%s step %0d: completed write took effect", label, step), after == new_value);
        end
      end
      if (step[0]) begin
        check($sformatf("%s step %0d: at most one run per write (%0d)", label, step, start_pulses - pulses), start_pulses - pulses <= 1);
      end
      expect_write($sformatf("%s step %0d: next write", label, step), 12'h014, 32'(step), 1'b0);
      expect_read($sformatf("%s step %0d: next read", label, step), 12'h014, 32'(step));
      repeat (20) @(negedge clk);
    end
    bist_mode = 1'b0;
    $display("[%0t] %s: %0d of 48 accesses completed, %0d with slverr", $time, label, completed, erred);
  endtask

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("[%0t] FAIL watchdog expired", $time);
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    $display("[%0t] both resets from a random start", $time);
    #50;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_core_out_of_reset();
    test_pclk_registers();
    test_settings();
    test_wmat();
    test_first_beat_race();
    test_status();
    test_bist_start();
    test_core_reset_access();
    test_reset_phases(1'b0, 1'b1, "presetn");
    test_reset_phases(1'b1, 1'b0, "rst_n");
    test_reset_phases(1'b1, 1'b1, "rst_n and presetn");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
