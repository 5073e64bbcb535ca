`timescale 1ps / 1ps

module xsim_tb;

  localparam int PERIOD = 1000;
  localparam int CODE_WORDS = 128;
  localparam int CODE_END = 13;
  localparam int MAX_CODEWORDS = 64;
  localparam int MAX_INPUT_BEATS = 8192;
  localparam int MAX_OUTPUT_BEATS = 2048;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;

  logic [63:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  logic s_axil_aresetn = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;

  logic cfg_phase;
  logic dec_pwr_req;
  logic dec_pgood = 1'b0;

  ldpc_top dut (.*);

  always #(PERIOD / 2) clk = !clk;

  // run control
  string test;
  string cases;
  string vectors;
  int count;
  int errors = 0;
  int unknown_flop_cycles = 0;
  int cycle = 0;
  bit check_controls = 1'b0;
  bit check_in_reset = 1'b0;
  bit check_all = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("XSIM FAIL (%0d errors, always-on flops unknown in %0d cycles), stopped at: %s", errors,
               unknown_flop_cycles, message);
      $finish;
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // regulator for VDD_DEC
  int pgood_delay = 0;

  always @(negedge clk) begin
    if (dec_pwr_req !== dec_pgood) begin
      pgood_delay++;
      if (pgood_delay >= 40) begin
        dec_pgood <= (dec_pwr_req === 1'b1);
        pgood_delay = 0;
      end
    end else begin
      pgood_delay = 0;
    end
  end

  // engines without supply
  // An engine without VDD_DEC drives unknown values on every output, and the top's clamps must hold them.
  // The loop starts at time 0, so the engines are unpowered from the first instant.
  `define ENGINE_SUPPLY(index) \
    initial forever begin \
      if (dec_pgood === 1'b1) begin \
        release dut.u_engine_``index``.res_valid; \
        release dut.u_engine_``index``.res_data; \
        release dut.u_engine_``index``.res_last; \
        release dut.u_engine_``index``.res_parity_ok; \
        release dut.u_engine_``index``.res_iters; \
        release dut.u_engine_``index``.eng_idle; \
        release dut.u_engine_``index``.scan_out; \
      end else begin \
        force dut.u_engine_``index``.res_valid = 1'bx; \
        force dut.u_engine_``index``.res_data = 'x; \
        force dut.u_engine_``index``.res_last = 1'bx; \
        force dut.u_engine_``index``.res_parity_ok = 1'bx; \
        force dut.u_engine_``index``.res_iters = 'x; \
        force dut.u_engine_``index``.eng_idle = 1'bx; \
        force dut.u_engine_``index``.scan_out = 'x; \
      end \
      @(dec_pgood); \
    end

  `ENGINE_SUPPLY(0)
  `ENGINE_SUPPLY(1)
  `ENGINE_SUPPLY(2)
  `ENGINE_SUPPLY(3)
  `ENGINE_SUPPLY(4)
  `ENGINE_SUPPLY(5)
  `ENGINE_SUPPLY(6)
  `ENGINE_SUPPLY(7)

  // the forcing itself, so that a run never passes with the engine outputs known
  `define ENGINE_UNKNOWN(index) \
    if (!$isunknown(dut.u_engine_``index``.eng_idle) || !$isunknown(dut.u_engine_``index``.res_data)) begin \
      fail("outputs of u_engine_``index`` are not unknown while it is off"); \
    end

  task automatic expect_engines_unknown();
    `ENGINE_UNKNOWN(0)
    `ENGINE_UNKNOWN(1)
    `ENGINE_UNKNOWN(2)
    `ENGINE_UNKNOWN(3)
    `ENGINE_UNKNOWN(4)
    `ENGINE_UNKNOWN(5)
    `ENGINE_UNKNOWN(6)
    `ENGINE_UNKNOWN(7)
  endtask

  // always-on flops of the netlist, empty for the rtl
  // power_up_flops gives each a seeded random value, as real flops power up at 0 or 1, and returns just after the
  // first rising edge of clk, before reset has acted. It is empty unless the preparation was given a seed, and the
  // reset run never calls it, so there the flops start unknown.
  `include "xsim_flops.svh"

  // four-state checks
  logic [31:0] controls;
  logic [31:0] reset_controls;
  logic [255:0] outputs;

  assign controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid,
                     s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, cfg_phase, dec_pwr_req};
  // the responses are cfg_clk registers, and rst_n stops cfg_clk, so they are known only once it runs again
  assign reset_controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid,
                           s_axil_arready, s_axil_rvalid, cfg_phase, dec_pwr_req};
  assign outputs = {scan_out, m_axis_tdata, m_axis_tuser, s_axil_rdata, controls};

  int unknown_reports = 0;

  task automatic report_unknown(input string what);
    if (unknown_reports < 10) begin
      fail(what);
    end else begin
      errors++;
    end
    unknown_reports++;
  endtask

  always @(negedge clk) begin
    if (check_controls && $isunknown(controls)) begin
      report_unknown($sformatf("control output unknown: tready %b tvalid %b tlast %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b cfg_phase %b dec_pwr_req %b",
                               s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                               s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, cfg_phase,
                               dec_pwr_req));
    end
    if (check_in_reset && !check_controls && $isunknown(reset_controls)) begin
      report_unknown($sformatf("control output unknown in reset: tready %b tvalid %b tlast %b awready %b wready %b bvalid %b arready %b rvalid %b cfg_phase %b dec_pwr_req %b",
                               s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                               s_axil_bvalid, s_axil_arready, s_axil_rvalid, cfg_phase, dec_pwr_req));
    end
    if (check_all && $isunknown(outputs)) begin
      report_unknown($sformatf("top output unknown: scan_out %h tdata %h tuser %h rdata %h", scan_out, m_axis_tdata,
                               m_axis_tuser, s_axil_rdata));
    end
    // A variable bit select of the wide flop_q is slow in Icarus, and flop_name is a case over every flop, so the
    // flops are searched one by one only while reports are still printed. Later cycles are only counted.
    if (check_all && FLOP_COUNT > 0 && $isunknown(flop_q)) begin
      unknown_flop_cycles++;
      if (unknown_reports < 10) begin
        for (int i = 0; i < FLOP_COUNT && unknown_reports < 10; i++) begin
          if ($isunknown(flop_q[i])) begin
            report_unknown($sformatf("always-on flop unknown: %s", flop_name(i)));
          end
        end
      end else begin
        errors++;
      end
    end
  end

  // AXI4-Lite master on clk
  // It changes its inputs only at falling edges of clk and samples the outputs at the falling edge before each
  // cfg_clk rising edge, which is the half cycle in which cfg_phase is 1.
  task automatic cfg_point();
    do begin
      @(negedge clk);
    end while (cfg_phase !== 1'b1);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;

    cfg_point();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        data_done = 1'b1;
      end
      @(negedge clk);
      if (address_done) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
      end
      if (!(address_done && data_done)) begin
        cfg_point();
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("write of 0x%03h not taken", address));
        response = 2'bxx;
        return;
      end
    end

    waited = 0;
    do begin
      cfg_point();
      waited++;
      if (waited > 100) begin
        fail($sformatf("write of 0x%03h without response", address));
        response = 2'bxx;
        return;
      end
    end while (s_axil_bvalid !== 1'b1);
    response = s_axil_bresp;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited;

    cfg_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (s_axil_arready !== 1'b1) begin
      cfg_point();
      waited++;
      if (waited > 100) begin
        fail($sformatf("read of 0x%03h not taken", address));
        return;
      end
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    waited = 0;
    do begin
      cfg_point();
      waited++;
      if (waited > 100) begin
        fail($sformatf("read of 0x%03h without response", address));
        return;
      end
    end while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, response);
    if (response !== 2'b00) begin
      fail($sformatf("write of 0x%08h to 0x%03h answered %b", data, address, response));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      axil_read(12'h004, status);
      if ((status & mask) === expected) begin
        return;
      end
      wait_cycles(8);
    end
    fail($sformatf("STATUS never showed %s (last 0x%08h)", what, status));
  endtask

  // vectors of the reference model
  logic [31:0] codes [CODE_WORDS * 12];
  logic [31:0] configuration [1];
  logic [31:0] codeword_words [MAX_CODEWORDS];
  logic [127:0] input_beats [MAX_INPUT_BEATS];
  logic [31:0] result_words [MAX_CODEWORDS];
  logic [63:0] output_beats [MAX_OUTPUT_BEATS];
  logic [31:0] slot_words [MAX_CODEWORDS];

  task automatic load_vectors();
    $readmemh({cases, "/codes.hex"}, codes);
    $readmemh({cases, "/", vectors, ".cfg.hex"}, configuration);
    $readmemh({cases, "/", vectors, ".cw.hex"}, codeword_words, 0, count - 1);
    $readmemh({cases, "/", vectors, ".res.hex"}, result_words, 0, count - 1);
    $readmemh({cases, "/", vectors, ".slot.hex"}, slot_words, 0, count - 1);
    $readmemh({cases, "/", vectors, ".in.hex"}, input_beats);
    $readmemh({cases, "/", vectors, ".out.hex"}, output_beats);
    if ($isunknown(configuration[0]) || $isunknown(codes[0]) || $isunknown(codeword_words[count - 1]) ||
        $isunknown(result_words[count - 1]) || $isunknown(slot_words[0]) || $isunknown(input_beats[0]) ||
        $isunknown(output_beats[0])) begin
      $display("XSIM FAIL: vectors %s/%s are missing or short", cases, vectors);
      $finish;
    end
    for (int i = 1; i < count; i++) begin
      if (slot_words[i] !== slot_words[0]) begin
        $display("XSIM FAIL: the first %0d codewords of %s need more than one slot setting", count, vectors);
        $finish;
      end
    end
  endtask

  task automatic load_code(input int slot, input int code);
    for (int k = 0; k < CODE_WORDS; k++) begin
      write_expect(12'h400 + 12'(4 * (slot * CODE_WORDS + k)), codes[code * CODE_WORDS + k]);
      if (codes[code * CODE_WORDS + k][CODE_END]) begin
        break;
      end
    end
  endtask

  function automatic int code_of(input logic [15:0] descriptor);
    return int'(descriptor[2:1]) * 4 + int'(descriptor[4:3]);
  endfunction

  // stream source and sink
  int answers = 0;
  int output_index = 0;
  int beat_in_answer = 0;
  int sink_active = 0;

  // a stalled input fails at once, rather than at the time limit with eight engines clocked
  task automatic send_codewords();
    int beat = 0;
    int waited;
    for (int n = 0; n < count; n++) begin
      int beats = int'(codeword_words[n][15:0]);
      for (int b = 0; b < beats; b++) begin
        s_axis_tdata = input_beats[beat];
        s_axis_tuser = codeword_words[n][31:16];
        s_axis_tlast = (b == beats - 1);
        s_axis_tvalid = 1'b1;
        waited = 0;
        do begin
          @(posedge clk);
          waited++;
        end while (s_axis_tready !== 1'b1 && waited < 2000);
        if (s_axis_tready !== 1'b1) begin
          fail($sformatf("beat %0d of codeword %0d not taken in 2000 cycles", b, n));
          s_axis_tvalid = 1'b0;
          return;
        end
        @(negedge clk);
        beat++;
      end
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tdata = '0;
      s_axis_tuser = '0;
    end
  endtask

  always @(posedge clk) begin
    if (sink_active && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (answers >= count) begin
        fail("answer with no codeword outstanding");
      end else begin
        logic [63:0] data_expected;
        logic [15:0] user_expected;
        bit last_expected;
        data_expected = output_beats[output_index];
        user_expected = result_words[answers][31:16];
        last_expected = (beat_in_answer == int'(result_words[answers][15:0]) - 1);
        if (m_axis_tdata !== data_expected || m_axis_tuser !== user_expected || m_axis_tlast !== last_expected) begin
          fail($sformatf("answer %0d beat %0d: tdata %h tuser %h tlast %b, expected %h %h %b", answers,
                         beat_in_answer, m_axis_tdata, m_axis_tuser, m_axis_tlast, data_expected, user_expected,
                         last_expected));
        end
        output_index++;
        if (last_expected) begin
          answers++;
          beat_in_answer = 0;
        end else begin
          beat_in_answer++;
        end
      end
    end
  end

  // resets
  task automatic reset_both(input int cycles);
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
  endtask

  // runs
  task automatic run_power();
    logic [31:0] descriptors;

    load_vectors();
    power_up_flops();

    reset_both(10);
    wait_cycles(16);
    check_controls = 1'b1;
    check_all = 1'b1;
    $display("cycle %0d: reset released, engines off and clamped", cycle);
    wait_cycles(200);
    expect_engines_unknown();
    wait_status(32'h0000_FF1F, 32'h0000_0000, "engines off");

    $display("cycle %0d: power-up", cycle);
    write_expect(12'h008, 32'd1);
    wait_status(32'h0000_0003, 32'h0000_0003, "PWR_ON and DRAINED");
    $display("cycle %0d: engines on", cycle);

    descriptors = slot_words[0];
    if (descriptors[0]) begin
      load_code(0, code_of(descriptors[15:0]));
    end
    if (descriptors[16]) begin
      load_code(1, code_of(descriptors[31:16]));
    end
    write_expect(12'h00C, 32'(configuration[0][7:4]));
    write_expect(12'h010, 32'(configuration[0][11:8]));
    write_expect(12'h020, 32'(descriptors[15:0]));
    write_expect(12'h024, 32'(descriptors[31:16]));
    write_expect(12'h000, {30'd0, configuration[0][0], 1'b1});
    $display("cycle %0d: decoder enabled, %0d codewords of %s", cycle, count, vectors);

    sink_active = 1;
    send_codewords();
    for (int i = 0; i < 5000 && answers < count; i++) begin
      @(negedge clk);
    end
    if (answers != count) begin
      fail($sformatf("%0d of %0d answers", answers, count));
    end
    $display("cycle %0d: %0d answers compared", cycle, answers);

    write_expect(12'h000, 32'd0);
    write_expect(12'h008, 32'd0);
    wait_status(32'h0000_FF13, 32'h0000_0000, "engines off after power-down");
    for (int i = 0; i < 400 && dec_pgood !== 1'b0; i++) begin
      @(negedge clk);
    end
    if (dec_pgood !== 1'b0) begin
      fail("VDD_DEC never cut after power-down");
    end
    $display("cycle %0d: engines off again", cycle);
    wait_cycles(200);
    expect_engines_unknown();
  endtask

  task automatic run_reset();
    // the engines stay off, so their outputs are unknown throughout
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    wait_cycles(4);
    check_in_reset = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    wait_cycles(4);
    check_controls = 1'b1;
    wait_cycles(100);
    $display("cycle %0d: both resets for 8 cycles, checked from the 4th cycle of reset and from the 4th after", cycle);

    s_axil_aresetn = 1'b0;
    wait_cycles(8);
    s_axil_aresetn = 1'b1;
    wait_cycles(100);
    $display("cycle %0d: s_axil_aresetn alone, 8 cycles", cycle);

    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(100);
    $display("cycle %0d: rst_n alone, 4 cycles", cycle);
    expect_engines_unknown();

    begin
      logic [31:0] status;
      axil_read(12'h004, status);
      if ($isunknown(status)) begin
        fail($sformatf("STATUS read unknown: %h", status));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "power";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "et";
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 8;
    end

    if (test == "power") begin
      run_power();
    end else if (test == "reset") begin
      run_reset();
    end else begin
      $display("XSIM FAIL: no test %s", test);
      $finish;
    end

    $display("FIGURE cycles %0d", cycle);
    if (unknown_flop_cycles > 0) begin
      $display("always-on flops unknown in %0d cycles", unknown_flop_cycles);
    end
    if (errors == 0) begin
      $display("XSIM PASS");
    end else begin
      $display("XSIM FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(64'(PERIOD) * 20000);
    $display("XSIM FAIL: time limit");
    $finish;
  end

endmodule
