`timescale 1ns/1ps

module ldpc_tb;

  import ldpc_tb_pkg::*;

  // ports
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [15:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready;
  logic s_axil_aresetn;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire cfg_phase;
  wire dec_pwr_req;
  wire dec_pgood;

  ldpc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cfg_phase(cfg_phase),
    .dec_pwr_req(dec_pwr_req),
    .dec_pgood(dec_pgood)
  );

  // board regulator
  logic regulator_fault;
  int regulator_up_delay;
  int regulator_down_delay;

  ldpc_tb_regulator regulator (
    .clk(clk),
    .request(dec_pwr_req),
    .fault(regulator_fault),
    .up_delay(regulator_up_delay),
    .down_delay(regulator_down_delay),
    .pgood(dec_pgood)
  );

  // run settings
  string test_name;
  string set_name;
  string case_directory;
  real period_ns;
  int unsigned seed;
  int codeword_limit;
  longint deadline;
  int source_gap_percent;
  int sink_stall_percent;
  bit sink_wait_valid;
  int hold_answer;
  int hold_beat;
  bit axil_random;
  bit shuffle_order;

  // random numbers, own generator so that every simulator draws the same sequence
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // vectors
  logic [31:0] code_words [0:12*CODE_WORDS-1];
  logic [31:0] stall_counts [0:11];
  logic [31:0] set_config [0:0];
  logic [31:0] codeword_info [0:MAX_CODEWORDS-1];
  logic [31:0] result_info [0:MAX_CODEWORDS-1];
  logic [31:0] slot_info [0:MAX_CODEWORDS-1];
  logic [127:0] input_data [0:MAX_INPUT_BEATS-1];
  logic [63:0] output_data [0:MAX_OUTPUT_BEATS-1];
  int input_start [0:MAX_CODEWORDS-1];
  int output_start [0:MAX_CODEWORDS-1];
  int code_blocks [0:11];
  int codeword_count;
  bit et_enable;
  logic [3:0] offset_value;
  logic [3:0] default_limit;

  // sends and answers
  int send_word [0:MAX_SENDS-1];
  int send_head;
  int send_tail;
  int accept_word [0:MAX_SENDS-1];
  bit accept_relaxed [0:MAX_SENDS-1];
  longint accept_last_cycle [0:MAX_SENDS-1];
  longint answer_first_cycle [0:MAX_SENDS-1];
  longint answer_last_cycle [0:MAX_SENDS-1];
  int accept_tail;
  int answer_head;
  int answered_count;
  int lost_count;

  // stream source state
  bit source_hold;
  bit source_active;
  bit source_offer;
  int source_word;
  int source_beat;
  int source_beats;
  int source_gap;
  int source_accept_index;

  // stream sink state
  int sink_beat;
  int sink_form;
  bit relax_mode;
  bit relaxed_changed_seen;
  int relaxed_changed_count;
  int relaxed_cut_count;

  // decoder state as the bench knows it
  bit accept_forbidden;
  longint forbid_from_cycle;
  logic [15:0] slot_loaded [0:1];

  // monitors
  longint cycle;
  longint last_progress_cycle;
  int errors;
  bit checks_armed;
  bit cfg_edge_happened;
  logic cfg_phase_previous;
  int reset_free_cycles;
  int test_free_cycles;
  logic power_request_previous;
  logic pgood_previous;
  bit pgood_low_seen;
  longint pgood_low_cycle;
  longint pgood_rise_cycle;
  longint pgood_change_cycle;
  longint request_fall_cycle;
  longint request_rise_cycle;

  // protocol state of the outputs
  logic output_held;
  logic [63:0] held_data;
  logic [15:0] held_user;
  logic held_last;
  logic write_response_held;
  logic [1:0] held_bresp;
  logic read_response_held;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  longint workload_start_ns;
  longint workload_end_ns;

  // axi4-lite master state
  bit axil_abort;
  bit write_pending;
  bit read_pending;
  longint write_accept_cycle;
  longint read_accept_cycle;
  bit core_reset_asserted;
  bit cfg_reset_asserted;

  // clock
  initial begin
    clk = 1'b0;
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // reporting
  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %t (cycle %0d): %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("too many errors, run %s stopped", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    errors = errors + 1;
    $display("ERROR %t (cycle %0d): %s", $realtime, cycle, message);
    $display("state: %0d of %0d codewords sent, %0d accepted, %0d answered, input at beat %0d of codeword %0d, output at beat %0d",
             send_head, send_tail, accept_tail, answer_head, source_beat, source_word, sink_beat);
    $display("BENCH FAIL");
    $finish;
  endtask

  // vector loading
  task automatic load_vectors();
    int input_total;
    int output_total;
    int word;
    string base;

    base = {case_directory, "/", set_name};
    $readmemh({case_directory, "/codes.hex"}, code_words);
    $readmemh({case_directory, "/stalls.hex"}, stall_counts);
    $readmemh({base, ".cfg.hex"}, set_config);
    et_enable = set_config[0][0];
    offset_value = set_config[0][7:4];
    default_limit = set_config[0][11:8];
    codeword_count = int'(set_config[0][23:16]);
    if (codeword_count == 0) begin
      fatal($sformatf("vector set %s has no codewords", set_name));
    end
    $readmemh({base, ".cw.hex"}, codeword_info, 0, codeword_count - 1);
    $readmemh({base, ".res.hex"}, result_info, 0, codeword_count - 1);
    $readmemh({base, ".slot.hex"}, slot_info, 0, codeword_count - 1);

    input_total = 0;
    output_total = 0;
    for (int index = 0; index < codeword_count; index++) begin
      input_start[index] = input_total;
      output_start[index] = output_total;
      input_total += int'(codeword_info[index][15:0]);
      output_total += int'(result_info[index][15:0]);
    end
    if (input_total > MAX_INPUT_BEATS || output_total > MAX_OUTPUT_BEATS) begin
      fatal("vector set larger than the bench's memories");
    end
    $readmemh({base, ".in.hex"}, input_data, 0, input_total - 1);
    $readmemh({base, ".out.hex"}, output_data, 0, output_total - 1);

    for (int code = 0; code < 12; code++) begin
      code_blocks[code] = 0;
      for (word = 0; word < CODE_WORDS; word++) begin
        code_blocks[code] = word + 1;
        if (code_words[code * CODE_WORDS + word][CODE_END]) begin
          break;
        end
      end
    end

    if (codeword_limit > 0 && codeword_limit < codeword_count) begin
      codeword_count = codeword_limit;
    end
    $display("vectors %s: %0d codewords, %0d input beats, %0d output beats, et %0d, offset %0d, limit %0d",
             set_name, codeword_count, input_total, output_total, et_enable, offset_value, default_limit);
  endtask

  // software may order the blocks of a layer freely, so every layer of every code is shuffled here
  // The layered decoding does not depend on that order, so the vectors stay valid, but the interlock stalls change.
  // They are counted again by the rule of the interlock: a column at position p of the update pass is read at
  // position k of the next minimum pass no earlier than 8 cycles after its update read.
  task automatic shuffle_codes();
    int base;
    int start;
    int pick;
    int layers;
    int layer_start [0:12];
    logic [31:0] word;
    int ready [0:31];
    int size;
    int next_size;
    int next_start;
    int cycle;
    int stalls;

    for (int code = 0; code < 12; code++) begin
      base = code * CODE_WORDS;
      layers = 0;
      start = 0;
      for (int index = 0; index < code_blocks[code]; index++) begin
        if (code_words[base + index][LAYER_END]) begin
          for (int last = index; last > start; last--) begin
            pick = start + random_below(last - start + 1);
            word = code_words[base + last];
            code_words[base + last] = code_words[base + pick];
            code_words[base + pick] = word;
          end
          for (int position = start; position <= index; position++) begin
            code_words[base + position][CODE_END:LAYER_END] = 2'b00;
          end
          code_words[base + index][LAYER_END] = 1'b1;
          layer_start[layers] = start;
          layers = layers + 1;
          start = index + 1;
        end
      end
      code_words[base + code_blocks[code] - 1][CODE_END] = 1'b1;
      layer_start[layers] = start;

      stalls = 0;
      for (int layer = 0; layer < layers; layer++) begin
        size = layer_start[layer + 1] - layer_start[layer];
        next_start = layer_start[(layer + 1) % layers];
        next_size = layer_start[(layer + 1) % layers + 1] - next_start;
        for (int column = 0; column < 32; column++) begin
          ready[column] = 0;
        end
        for (int position = 0; position < size; position++) begin
          ready[code_words[base + layer_start[layer] + position][4:0]] = position + 8;
        end
        cycle = size;
        for (int position = 0; position < next_size; position++) begin
          cycle = ((ready[code_words[base + next_start + position][4:0]] > cycle)
                   ? ready[code_words[base + next_start + position][4:0]] : cycle) + 1;
        end
        stalls = stalls + cycle - size - next_size;
      end
      stall_counts[code][15:0] = 16'(stalls);
      $display("code %0d shuffled: %0d stall cycles an iteration", code, stalls);
    end
  endtask

  function automatic int effective_limit(input int word);
    logic [3:0] limit;
    limit = codeword_info[word][23:20];
    return (limit != 0) ? int'(limit) : int'(default_limit);
  endfunction

  function automatic bit is_decoded(input int word);
    return result_info[word][15:0] > 1;
  endfunction

  // cycle count and monitors on every clk edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    cfg_edge_happened = (cfg_phase === 1'b1) || (test_mode === 1'b1);

    // watchdog
    if (cycle > deadline) begin
      fatal($sformatf("watchdog: run %s passed %0d cycles", test_name, deadline));
    end
    if (cycle - last_progress_cycle > 60000) begin
      fatal("watchdog: no handshake on any port for 60000 cycles");
    end

    // no handshake output while its reset is asserted, once the first edges have let the reset act
    if (rst_n === 1'b0 && cycle > 3) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail($sformatf("stream handshake output is not 0 while rst_n is asserted (tready %b, tvalid %b)", s_axis_tready,
                       m_axis_tvalid));
      end
    end
    if ((rst_n === 1'b0 || s_axil_aresetn === 1'b0) && cycle > 3) begin
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0) begin
        fail($sformatf("AXI4-Lite handshake output is not 0 while a reset is asserted (awready wready bvalid arready rvalid %b)",
                       {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}));
      end
    end

    if (checks_armed && test_mode === 1'b0) begin
      if ((^{s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
             cfg_phase, dec_pwr_req}) === 1'bx) begin
        fail($sformatf("control output unknown (tready %b tvalid %b awready %b wready %b bvalid %b arready %b rvalid %b cfg_phase %b dec_pwr_req %b)",
                       s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                       s_axil_rvalid, cfg_phase, dec_pwr_req));
      end
      if (m_axis_tvalid === 1'b1 && (^{m_axis_tdata, m_axis_tuser, m_axis_tlast}) === 1'bx) begin
        fail("output beat unknown while m_axis_tvalid is 1");
      end

      // cfg_phase marks every other cycle while the divider runs
      if (rst_n === 1'b1) begin
        reset_free_cycles = reset_free_cycles + 1;
      end else begin
        reset_free_cycles = 0;
      end
      if (reset_free_cycles > 8 && cfg_phase === cfg_phase_previous) begin
        fail("cfg_phase does not alternate");
      end

      // a response only for a transaction in flight
      if (s_axil_bvalid === 1'b1 && !write_pending) begin
        fail("write response with no write outstanding");
      end
      if (s_axil_rvalid === 1'b1 && !read_pending) begin
        fail("read response with no read outstanding");
      end

      // the request rises only after a supply-good of 0 has been seen since it fell
      if (power_request_previous === 1'b1 && dec_pwr_req === 1'b0) begin
        pgood_low_seen = 1'b0;
        request_fall_cycle = cycle;
      end
      if (power_request_previous === 1'b0 && dec_pwr_req === 1'b1) begin
        request_rise_cycle = cycle;
        if (!pgood_low_seen || cycle < pgood_low_cycle + 2) begin
          fail("dec_pwr_req rose before dec_pgood had been 0 since it fell");
        end
      end
      if (dec_pgood === 1'b0 && dec_pwr_req === 1'b0 && !pgood_low_seen) begin
        pgood_low_seen = 1'b1;
        pgood_low_cycle = cycle;
      end
    end
    if (test_mode === 1'b1) begin
      pgood_low_seen = 1'b0;
    end

    // with test_mode at 1 every clk edge is a cfg_clk edge, and cfg_phase goes on alternating as the divider runs
    if (test_mode === 1'b1 && rst_n === 1'b1) begin
      test_free_cycles = test_free_cycles + 1;
    end else begin
      test_free_cycles = 0;
    end
    if (test_mode === 1'b1 && dec_pwr_req !== 1'b1) begin
      fail("dec_pwr_req not 1 with test_mode 1");
    end
    if (test_free_cycles > 8 && cfg_phase === cfg_phase_previous) begin
      fail("cfg_phase does not alternate with test_mode 1");
    end
    if (pgood_previous !== dec_pgood) begin
      pgood_change_cycle = cycle;
      if (dec_pgood === 1'b1) begin
        pgood_rise_cycle = cycle;
      end
    end
    // a valid beat or response stays, unchanged, until it is taken
    if (rst_n === 1'b1 && output_held) begin
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last) begin
        fail("output beat withdrawn or changed before m_axis_tready");
      end
    end
    output_held = (rst_n === 1'b1) && (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
    held_data = m_axis_tdata;
    held_user = m_axis_tuser;
    held_last = m_axis_tlast;
    if (cfg_edge_happened && rst_n === 1'b1 && s_axil_aresetn === 1'b1) begin
      if (write_response_held && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp)) begin
        fail("write response withdrawn or changed before s_axil_bready");
      end
      if (read_response_held && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== held_rdata || s_axil_rresp !== held_rresp)) begin
        fail("read response withdrawn or changed before s_axil_rready");
      end
      write_response_held = (s_axil_bvalid === 1'b1) && !s_axil_bready;
      held_bresp = s_axil_bresp;
      read_response_held = (s_axil_rvalid === 1'b1) && !s_axil_rready;
      held_rdata = s_axil_rdata;
      held_rresp = s_axil_rresp;
    end
    if (rst_n !== 1'b1 || s_axil_aresetn !== 1'b1) begin
      write_response_held = 1'b0;
      read_response_held = 1'b0;
    end

    power_request_previous = dec_pwr_req;
    pgood_previous = dec_pgood;
    cfg_phase_previous = cfg_phase;

    // input handshake
    if (source_offer && s_axis_tready === 1'b1 && rst_n === 1'b1) begin
      last_progress_cycle = cycle;
      if (source_beat == 0) begin
        if (accept_forbidden && cycle >= forbid_from_cycle) begin
          fail($sformatf("first beat of codeword %0d accepted while the decoder is disabled or off", source_word));
        end
        accept_word[accept_tail] = source_word;
        accept_relaxed[accept_tail] = relax_mode;
        accept_last_cycle[accept_tail] = -1;
        answer_first_cycle[accept_tail] = -1;
        answer_last_cycle[accept_tail] = -1;
        source_accept_index = accept_tail;
        accept_tail = accept_tail + 1;
      end
      source_beat = source_beat + 1;
      source_offer = 1'b0;
      if (source_beat == source_beats) begin
        source_active = 1'b0;
        accept_last_cycle[source_accept_index] = cycle;
        if (source_accept_index == 7) workload_start_ns = longint'($realtime);
        workload_end_ns = longint'($realtime);
      end
    end

    // output handshake
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && rst_n === 1'b1) begin
      last_progress_cycle = cycle;
      check_output_beat();
    end
  end

  // one output beat against the oldest codeword not yet answered
  task automatic check_output_beat();
    int word;
    int beats;
    bit relaxed;
    logic [15:0] expected_user;
    logic [63:0] expected_data;
    bit expected_last;
    bit normal;
    bit error_beat;
    bit single;

    if (answer_head >= accept_tail) begin
      fail($sformatf("output beat with no codeword outstanding (tuser %04x)", m_axis_tuser));
      return;
    end
    word = accept_word[answer_head];
    relaxed = accept_relaxed[answer_head];
    beats = int'(result_info[word][15:0]);
    expected_user = result_info[word][31:16];
    expected_data = (sink_beat < beats) ? output_data[output_start[word] + sink_beat] : 64'h0;
    expected_last = (sink_beat == beats - 1);
    normal = (m_axis_tdata === expected_data) && (m_axis_tuser === expected_user) && (m_axis_tlast === expected_last);
    error_beat = (m_axis_tuser[RESULT_ERROR] === 1'b1) && (m_axis_tuser[7:0] === expected_user[7:0]) &&
                 (m_axis_tuser[15:14] === 2'b00) && (m_axis_tdata === 64'h0);
    single = error_beat && (m_axis_tuser[12:8] === 5'b0) && (m_axis_tlast === 1'b1);

    if (sink_beat == 0) begin
      answer_first_cycle[answer_head] = cycle;
      sink_form = 0;
    end

    if (!relaxed) begin
      if (!normal) begin
        fail($sformatf("codeword %0d (tag %02x) beat %0d of %0d: tdata %016x tuser %04x tlast %0d, expected %016x %04x %0d",
                       word, expected_user[7:0], sink_beat, beats, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                       expected_data, expected_user, expected_last));
      end
    end else begin
      // an answer cut by a loss of supply-good is complete, cut, or a single error beat
      if (sink_beat == 0) begin
        if (normal && !relaxed_changed_seen) begin
          sink_form = 0;
        end else if (single) begin
          sink_form = 2;
        end else if (error_beat && !relaxed_changed_seen && m_axis_tlast === expected_last) begin
          sink_form = 1;
        end else begin
          fail($sformatf("codeword %0d (tag %02x) after the supply loss: beat 0 tdata %016x tuser %04x tlast %0d",
                         word, expected_user[7:0], m_axis_tdata, m_axis_tuser, m_axis_tlast));
        end
      end else if (sink_form == 0 && normal) begin
        sink_form = 0;
      end else if (sink_form != 2 && error_beat && m_axis_tlast === expected_last) begin
        sink_form = 1;
      end else begin
        fail($sformatf("codeword %0d (tag %02x) after the supply loss: beat %0d tdata %016x tuser %04x tlast %0d",
                       word, expected_user[7:0], sink_beat, m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end
    end

    if (m_axis_tlast === 1'b1 || sink_beat >= beats + 64) begin
      if (sink_beat != beats - 1 && !(relaxed && sink_form == 2)) begin
        fail($sformatf("codeword %0d (tag %02x) answered in %0d beats, expected %0d",
                       word, expected_user[7:0], sink_beat + 1, beats));
      end
      if (relaxed && sink_form != 0 && !(beats == 1 && normal)) begin
        relaxed_changed_seen = 1'b1;
        relaxed_changed_count = relaxed_changed_count + 1;
        if (sink_form == 1) relaxed_cut_count = relaxed_cut_count + 1;
      end
      answer_last_cycle[answer_head] = cycle;
      answer_head = answer_head + 1;
      answered_count = answered_count + 1;
      sink_beat = 0;
    end else begin
      sink_beat = sink_beat + 1;
    end
  endtask

  // stream drivers, launched half a cycle after the edge
  always @(negedge clk) begin
    if (source_hold) begin
      source_offer = 1'b0;
    end else begin
      if (!source_active && send_head < send_tail) begin
        source_word = send_word[send_head];
        send_head = send_head + 1;
        source_beat = 0;
        source_beats = int'(codeword_info[source_word][15:0]);
        source_active = 1'b1;
      end
      if (source_active && !source_offer) begin
        if (source_gap > 0) begin
          source_gap = source_gap - 1;
        end else begin
          source_offer = 1'b1;
          if (source_gap_percent > 0 && random_below(100) < source_gap_percent) begin
            source_gap = 1 + random_below(3);
          end
        end
      end
    end

    if (source_offer) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = input_data[input_start[source_word] + source_beat];
      s_axis_tuser = (source_beat == 0) ? codeword_info[source_word][31:16] : 16'(random_next());
      s_axis_tlast = (source_beat == source_beats - 1);
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {random_next(), random_next(), random_next(), random_next()};
      s_axis_tuser = 16'(random_next());
      s_axis_tlast = random_next() & 1;
    end

    // a sink may also wait for TVALID before it raises TREADY
    if (hold_answer >= 0 && answer_head == hold_answer && sink_beat >= hold_beat) begin
      m_axis_tready = 1'b0;
    end else if (sink_wait_valid && m_axis_tvalid !== 1'b1) begin
      m_axis_tready = 1'b0;
    end else if (sink_stall_percent > 0) begin
      m_axis_tready = (random_below(100) >= sink_stall_percent);
    end else begin
      m_axis_tready = 1'b1;
    end
  end

  // axi4-lite master on clk, launching and sampling only at the edges that end a cfg_phase cycle
  // In test mode cfg_clk is clk itself, so the master then uses every edge.
  task automatic cfg_edge();
    do begin
      @(posedge clk);
    end while (cfg_phase !== 1'b1 && test_mode !== 1'b1 && !axil_abort);
  endtask

  // one write and one read process, so that the transfer code exists once and the callers stay small
  bit write_start;
  bit write_busy;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe_value;
  logic [1:0] write_response;
  bit write_completed;
  bit read_start;
  bit read_busy;
  bit read_launch_now;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_completed;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit completed);
    write_address = address;
    write_data = data;
    write_strobe_value = strobe;
    write_busy = 1'b1;
    write_start = 1'b1;
    wait (!write_busy);
    response = write_response;
    completed = write_completed;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit completed, input bit launch_now);
    read_address = address;
    read_launch_now = launch_now;
    read_busy = 1'b1;
    read_start = 1'b1;
    wait (!read_busy);
    data = read_data;
    response = read_response;
    completed = read_completed;
  endtask

  task automatic write_transfer();
    int address_delay;
    int data_delay;
    int ready_delay;
    int edges;
    bit address_done;
    bit data_done;
    bit wait_valid;
    bit response_seen;
    int accept_edge;

    write_completed = 1'b0;
    accept_edge = -1;
    wait_valid = axil_random && random_below(2) == 0;
    response_seen = 1'b0;
    write_response = 2'bxx;
    address_delay = 0;
    data_delay = 0;
    ready_delay = 0;
    if (axil_random) begin
      case (random_below(4))
        1: data_delay = 1 + random_below(2);
        2: address_delay = 1 + random_below(2);
        default: ;
      endcase
      ready_delay = random_below(4);
    end

    cfg_edge();
    if (axil_abort) return;
    @(negedge clk);
    if (axil_abort) return;
    write_pending = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    edges = 0;
    while (!write_completed) begin
      s_axil_awvalid = !address_done && edges >= address_delay;
      s_axil_awaddr = s_axil_awvalid ? write_address : 12'(random_next());
      s_axil_wvalid = !data_done && edges >= data_delay;
      s_axil_wdata = s_axil_wvalid ? write_data : random_next();
      s_axil_wstrb = s_axil_wvalid ? write_strobe_value : 4'(random_next());
      s_axil_bready = (edges >= ready_delay) && (!wait_valid || response_seen);

      cfg_edge();
      if (axil_abort) return;
      if (accept_edge >= 0 && edges == accept_edge + 1 && s_axil_bvalid !== 1'b1) begin
        fail($sformatf("write response at %03x not in the cfg_clk cycle after the write was taken", write_address));
      end
      if (s_axil_bvalid === 1'b1) begin
        response_seen = 1'b1;
      end
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        if (!(address_done && data_done)) begin
          fail($sformatf("write response at %03x before the address and data were taken", write_address));
        end
        write_response = s_axil_bresp;
        write_completed = 1'b1;
        last_progress_cycle = cycle;
      end
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_done = 1'b1;
        last_progress_cycle = cycle;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        data_done = 1'b1;
        last_progress_cycle = cycle;
      end
      if (address_done && data_done && write_accept_cycle < 0) begin
        write_accept_cycle = cycle;
      end
      if (address_done && data_done && accept_edge < 0) begin
        accept_edge = edges;
      end
      edges = edges + 1;
      if (edges > 4000) begin
        fail($sformatf("no write response at %03x", write_address));
        break;
      end

      @(negedge clk);
      if (axil_abort) return;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    write_pending = 1'b0;
  endtask

  task automatic read_transfer();
    int ready_delay;
    int edges;
    bit address_done;
    bit wait_valid;
    bit response_seen;
    int accept_edge;

    read_completed = 1'b0;
    accept_edge = -1;
    wait_valid = axil_random && random_below(2) == 0;
    response_seen = 1'b0;
    read_response = 2'bxx;
    read_data = 32'hx;
    ready_delay = axil_random ? random_below(4) : 0;

    if (!read_launch_now) begin
      cfg_edge();
      if (axil_abort) return;
      @(negedge clk);
      if (axil_abort) return;
    end
    read_pending = 1'b1;
    address_done = 1'b0;
    edges = 0;
    while (!read_completed) begin
      s_axil_arvalid = !address_done;
      s_axil_araddr = s_axil_arvalid ? read_address : 12'(random_next());
      s_axil_rready = (edges >= ready_delay) && (!wait_valid || response_seen);

      cfg_edge();
      if (axil_abort) return;
      if (accept_edge >= 0 && edges == accept_edge + 1 && s_axil_rvalid !== 1'b1) begin
        fail($sformatf("read response at %03x not in the cfg_clk cycle after the address was taken", read_address));
      end
      if (s_axil_rvalid === 1'b1) begin
        response_seen = 1'b1;
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        if (!address_done) begin
          fail($sformatf("read response at %03x before the address was taken", read_address));
        end
        read_response = s_axil_rresp;
        read_data = s_axil_rdata;
        read_completed = 1'b1;
        last_progress_cycle = cycle;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        address_done = 1'b1;
        accept_edge = edges;
        last_progress_cycle = cycle;
        if (read_accept_cycle < 0) begin
          read_accept_cycle = cycle;
        end
      end
      edges = edges + 1;
      if (edges > 4000) begin
        fail($sformatf("no read response at %03x", read_address));
        break;
      end

      @(negedge clk);
      if (axil_abort) return;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    read_pending = 1'b0;
  endtask

  initial begin
    write_start = 1'b0;
    write_busy = 1'b0;
    forever begin
      wait (write_start);
      write_start = 1'b0;
      write_transfer();
      write_busy = 1'b0;
    end
  end

  initial begin
    read_start = 1'b0;
    read_busy = 1'b0;
    forever begin
      wait (read_start);
      read_start = 1'b0;
      read_transfer();
      if (read_completed && read_address == ADDR_STATUS) begin
        check_status(read_data);
      end
      read_busy = 1'b0;
    end
  end

  // register operations run in one process, so that each call site only fills in the request
  localparam int OPERATION_WRITE = 0;
  localparam int OPERATION_READ = 1;
  localparam int OPERATION_EXPECT = 2;
  localparam int OPERATION_WAIT = 3;

  bit register_start;
  bit register_busy;
  int register_operation;
  logic [11:0] register_address;
  logic [31:0] register_data;
  logic [3:0] register_strobe;
  logic [1:0] register_expected;
  logic [31:0] register_mask;
  int register_limit;
  string register_what;
  logic [31:0] register_result;

  task automatic register_call(input int operation, input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, input logic [1:0] expected, input logic [31:0] mask,
                               input int limit, input string what);
    register_operation = operation;
    register_address = address;
    register_data = data;
    register_strobe = strobe;
    register_expected = expected;
    register_mask = mask;
    register_limit = limit;
    register_what = what;
    register_busy = 1'b1;
    register_start = 1'b1;
    wait (!register_busy);
  endtask

  task automatic write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    register_call(OPERATION_WRITE, address, data, strobe, expected, 32'h0, 0, "");
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    register_call(OPERATION_WRITE, address, data, 4'hF, expected, 32'h0, 0, "");
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected);
    register_call(OPERATION_READ, address, 32'h0, 4'h0, expected, 32'h0, 0, "");
    data = register_result;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    register_call(OPERATION_EXPECT, address, expected, 4'h0, RESP_OKAY, mask, 0, what);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit, input string what);
    register_call(OPERATION_WAIT, ADDR_STATUS, expected, 4'h0, RESP_OKAY, mask, limit, what);
  endtask

  task automatic register_operation_run();
    logic [1:0] response;
    bit completed;
    longint start;

    start = cycle;
    forever begin
      if (register_operation == OPERATION_WRITE) begin
        axil_write(register_address, register_data, register_strobe, response, completed);
      end else begin
        axil_read(register_address, register_result, response, completed, 1'b0);
      end
      if (!completed) break;
      if (response !== register_expected) begin
        fail($sformatf("%s at %03x (data %08x) answered %02b, expected %02b",
                       register_operation == OPERATION_WRITE ? "write" : "read", register_address, register_data,
                       response, register_expected));
        break;
      end
      if (register_operation == OPERATION_EXPECT && (register_result & register_mask) !== (register_data & register_mask)) begin
        fail($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x", register_what, register_address,
                       register_result, register_data, register_mask));
      end
      if (register_operation != OPERATION_WAIT) break;
      if ((register_result & register_mask) === (register_data & register_mask)) break;
      if (cycle - start > register_limit) begin
        fail($sformatf("%s: STATUS %08x after %0d cycles, waiting for %08x under mask %08x", register_what,
                       register_result, register_limit, register_data, register_mask));
        break;
      end
    end
  endtask

  initial begin
    register_start = 1'b0;
    register_busy = 1'b0;
    forever begin
      wait (register_start);
      register_start = 1'b0;
      register_operation_run();
      register_busy = 1'b0;
    end
  end

  // status fields that follow from what the bench has seen at the ports
  task automatic check_status(input logic [31:0] status);
    if (status[31:16] !== 16'h0 || status[7:5] !== 3'b0) begin
      fail($sformatf("STATUS %08x has reserved bits set", status));
    end
    // the fields cross from clk at different depths, so they agree only away from a power change
    if (dec_pwr_req === 1'b1 && cycle - request_rise_cycle > 100 && dec_pgood === 1'b1 && cycle - pgood_change_cycle > 100 &&
        status[STATUS_DRAINED] === 1'b1 && (status[STATUS_PWR_ON] !== 1'b1 || status[15:8] !== 8'hFF)) begin
      fail($sformatf("STATUS %08x: DRAINED without PWR_ON and every engine idle", status));
    end
    if (dec_pwr_req === 1'b0 && cycle - request_fall_cycle > 24) begin
      if (status[STATUS_PWR_ON] !== 1'b0 || status[STATUS_DRAINED] !== 1'b0 || status[15:8] !== 8'h00) begin
        fail($sformatf("STATUS %08x while the engines are off", status));
      end
    end
    if (cycle - pgood_change_cycle > 16 && status[STATUS_PGOOD] !== dec_pgood) begin
      fail($sformatf("STATUS %08x: PGOOD differs from dec_pgood %0d", status, dec_pgood));
    end
    if (status[STATUS_PWR_ON] === 1'b1) begin
      if (dec_pgood !== 1'b1 && cycle - pgood_change_cycle > 16) begin
        fail($sformatf("STATUS %08x: PWR_ON without supply-good", status));
      end
      if (cycle - pgood_rise_cycle < 32) begin
        fail($sformatf("STATUS %08x: PWR_ON %0d cycles after supply-good rose, the power-up takes at least 32",
                       status, cycle - pgood_rise_cycle));
      end
    end
  endtask

  task automatic wait_request(input logic value, input int limit, input string what);
    longint start;

    start = cycle;
    while (dec_pwr_req !== value) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: dec_pwr_req not %0d within %0d cycles", what, value, limit));
        break;
      end
    end
  endtask

  task automatic wait_pgood(input logic value, input int limit, input string what);
    longint start;

    start = cycle;
    while (dec_pgood !== value) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: dec_pgood not %0d within %0d cycles", what, value, limit));
        break;
      end
    end
  endtask

  // first clk edge that must refuse a first beat, as the interface specification gives it (Where requests meet)
  // Edge 0 is the write response or the last edge before s_axil_aresetn falls, and a loss of supply-good is counted
  // so that dec_pgood falls between edges 1 and 2.
  localparam int FORBID_AFTER_WRITE = 6;
  localparam int FORBID_AFTER_CFG_RESET = 10;
  localparam int FORBID_AFTER_PGOOD_LOSS = 11;

  // decoder programming
  task automatic forbid_accept(input int margin);
    accept_forbidden = 1'b1;
    forbid_from_cycle = cycle + margin;
  endtask

  task automatic load_code(input int slot, input int code, input bit partial_strobe);
    logic [31:0] word;
    logic [11:0] address;

    for (int index = 0; index < CODE_WORDS; index++) begin
      word = code_words[code * CODE_WORDS + index];
      address = ADDR_WINDOW + 12'((slot * CODE_WORDS + index) * 4);
      // unstrobed bytes are written as 0, so the junk in the upper bytes must not arrive
      if (partial_strobe) begin
        write_strobe(address, word | 32'hA5C3_0000, 4'b0011, RESP_OKAY);
      end else begin
        write_register(address, word, RESP_OKAY);
      end
      if (word[CODE_END]) break;
    end
  endtask

  task automatic power_up_body();
    write_register(ADDR_WINDOW + 12'h004, 32'h0000_301F, RESP_SLVERR);
    write_register(ADDR_POWER, 32'h1, RESP_OKAY);
    wait_status(32'h1 << STATUS_PWR_ON, 32'h1 << STATUS_PWR_ON, 60000, "power-up");
    expect_register(ADDR_STATUS, 32'h0000_001D, 32'h0000_0005, "after power-up");
    slot_loaded[0] = 16'h0;
    slot_loaded[1] = 16'h0;
  endtask

  task automatic configure_body(input logic [15:0] slot0, input logic [15:0] slot1, input bit partial_strobe,
                                input int waiting_word);
    logic [15:0] wanted;
    logic [1:0] response;
    bit completed;
    int pending;
    bit waiting;
    logic [31:0] control;

    control = {30'b0, et_enable, 1'b0};
    write_register(ADDR_CTRL, control, RESP_OKAY);
    forbid_accept(FORBID_AFTER_WRITE);

    // while an answer is still in the decoder the window refuses writes
    if (answer_head < accept_tail) begin
      pending = accept_tail - 1;
      axil_write(ADDR_WINDOW, 32'h0000_301F, 4'hF, response, completed);

      // a codeword with at most four beats taken may instead wait at the input, where the write can be performed
      waiting = source_active && source_accept_index == pending && source_beat <= 4;
      if (completed && answer_first_cycle[pending] < 0 && !waiting && response !== RESP_SLVERR) begin
        fail($sformatf("window write answered %02b while codeword %0d was still in the decoder", response,
                       accept_word[pending]));
      end
      if (!completed || response !== RESP_SLVERR) begin
        slot_loaded[0] = 16'h0;
      end
    end

    wait_status(32'h1 << STATUS_DRAINED, 32'h1 << STATUS_DRAINED, 60000, "drain before programming");

    // this codeword waits at the input while the slots change, and must match the new ones
    if (waiting_word >= 0) begin
      release_codeword(waiting_word);
      repeat (20) @(posedge clk);
      if (!source_active || source_beat != 0 || send_head != send_tail) begin
        fail("the codeword meant to wait across the code change is not waiting");
      end
    end

    for (int slot = 0; slot < 2; slot++) begin
      wanted = (slot == 0) ? slot0 : slot1;
      if (wanted[0] && wanted[4:0] != slot_loaded[slot][4:0]) begin
        write_register(slot == 0 ? ADDR_SLOT0 : ADDR_SLOT1, 32'h0, RESP_OKAY);

        // a slot of the reserved length must never match, and holds real words so that a false match shows
        load_code(slot, code_of_descriptor(wanted) % 12, partial_strobe);
        slot_loaded[slot] = wanted;
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      wanted = (slot == 0) ? slot0 : slot1;
      write_register(slot == 0 ? ADDR_SLOT0 : ADDR_SLOT1, {16'h0, wanted}, RESP_OKAY);
      expect_register(slot == 0 ? ADDR_SLOT0 : ADDR_SLOT1, 32'hFFFF_FFFF, {27'h0, wanted[4:0]}, "slot descriptor");
    end
    write_register(ADDR_OFFSET, {28'h0, offset_value}, RESP_OKAY);
    write_register(ADDR_ITER_LIMIT, {28'h0, default_limit}, RESP_OKAY);
    expect_register(ADDR_OFFSET, 32'hFFFF_FFFF, {28'h0, offset_value}, "offset");
    expect_register(ADDR_ITER_LIMIT, 32'hFFFF_FFFF, {28'h0, default_limit}, "iteration limit");

    control[CTRL_ENABLE] = 1'b1;
    accept_forbidden = 1'b0;
    write_register(ADDR_CTRL, control, RESP_OKAY);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, control, "control");

    // the window refuses writes while the decoder is enabled
    write_register(ADDR_WINDOW, 32'h0000_301F, RESP_SLVERR);
  endtask

  // power-up and programming also run in one process of their own
  localparam int PROCEDURE_POWER_UP = 0;
  localparam int PROCEDURE_CONFIGURE = 1;
  localparam int PROCEDURE_RECOVER = 2;
  localparam int PROCEDURE_RESET_VALUES = 3;

  bit procedure_start;
  bit procedure_busy;
  int procedure_kind;
  logic [15:0] procedure_slot0;
  logic [15:0] procedure_slot1;
  bit procedure_partial;
  int procedure_waiting;
  string procedure_what;

  task automatic procedure_call(input int kind, input logic [15:0] slot0, input logic [15:0] slot1, input bit partial,
                                input string what);
    procedure_kind = kind;
    procedure_slot0 = slot0;
    procedure_slot1 = slot1;
    procedure_partial = partial;
    procedure_waiting = -1;
    procedure_what = what;
    procedure_busy = 1'b1;
    procedure_start = 1'b1;
    wait (!procedure_busy);
  endtask

  task automatic power_up();
    procedure_call(PROCEDURE_POWER_UP, 16'h0, 16'h0, 1'b0, "");
  endtask

  task automatic configure(input logic [15:0] slot0, input logic [15:0] slot1, input bit partial_strobe);
    procedure_call(PROCEDURE_CONFIGURE, slot0, slot1, partial_strobe, "");
  endtask

  task automatic configure_waiting(input logic [15:0] slot0, input logic [15:0] slot1, input bit partial_strobe,
                                   input int waiting_word);
    procedure_kind = PROCEDURE_CONFIGURE;
    procedure_slot0 = slot0;
    procedure_slot1 = slot1;
    procedure_partial = partial_strobe;
    procedure_waiting = waiting_word;
    procedure_what = "";
    procedure_busy = 1'b1;
    procedure_start = 1'b1;
    wait (!procedure_busy);
  endtask

  task automatic recover(input logic [15:0] slot0, input logic [15:0] slot1);
    procedure_call(PROCEDURE_RECOVER, slot0, slot1, 1'b0, "");
  endtask

  task automatic check_reset_values(input string what);
    procedure_call(PROCEDURE_RESET_VALUES, 16'h0, 16'h0, 1'b0, what);
  endtask

  initial begin
    procedure_start = 1'b0;
    procedure_busy = 1'b0;
    forever begin
      wait (procedure_start);
      procedure_start = 1'b0;
      case (procedure_kind)
        PROCEDURE_POWER_UP: power_up_body();
        PROCEDURE_CONFIGURE: configure_body(procedure_slot0, procedure_slot1, procedure_partial, procedure_waiting);
        PROCEDURE_RECOVER: recover_body(procedure_slot0, procedure_slot1);
        default: check_reset_values_body(procedure_what);
      endcase
      procedure_busy = 1'b0;
    end
  end

  // stream control
  task automatic release_codeword(input int word);
    if (send_tail >= MAX_SENDS) begin
      fatal("send list full");
    end
    send_word[send_tail] = word;
    send_tail = send_tail + 1;
  endtask

  task automatic wait_sent(input int limit);
    longint start;

    start = cycle;
    while (send_head < send_tail || source_active) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("input stalled: %0d of %0d codewords sent", send_head, send_tail));
        break;
      end
    end
  endtask

  task automatic wait_answered(input int limit);
    longint start;

    start = cycle;
    wait_sent(limit);
    while (answer_head < accept_tail) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("answers missing: %0d of %0d codewords answered", answer_head, accept_tail));
        break;
      end
    end
  endtask

  // resets, on a grid just after the clk edge; step 0 is the moment of the call
  task automatic master_reset();
    axil_abort = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    write_pending = 1'b0;
    read_pending = 1'b0;
  endtask

  task automatic check_handshakes_low(input bit core);
    #0.01;
    if (core && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail("stream handshake output not 0 right after rst_n asserted");
    end
    if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0) begin
      fail("AXI4-Lite handshake output not 0 right after a reset asserted");
    end
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_asserted = 1'b1;
    source_hold = 1'b1;
    source_offer = 1'b0;
    if (source_active && source_beat > 0) begin
      source_active = 1'b0;
      lost_count = lost_count + 1;
    end
    lost_count = lost_count + accept_tail - answer_head;
    answer_head = accept_tail;
    sink_beat = 0;
    sink_form = 0;
    relax_mode = 1'b0;
    master_reset();
    forbid_accept(0);
    slot_loaded[0] = 16'h0;
    slot_loaded[1] = 16'h0;
    check_handshakes_low(1'b1);
  endtask

  task automatic assert_cfg_reset();
    s_axil_aresetn = 1'b0;
    cfg_reset_asserted = 1'b1;
    master_reset();
    forbid_accept(FORBID_AFTER_CFG_RESET);
    slot_loaded[0] = 16'h0;
    slot_loaded[1] = 16'h0;
    check_handshakes_low(1'b0);
  endtask

  task automatic apply_resets(input int core_start, input int core_length, input int cfg_start, input int cfg_length,
                              input bit cfg_align);
    int step;

    // step 0 lies just after the moment of the call, off any clock edge
    #0.02;
    step = 0;
    forever begin
      if (core_length > 0 && step == core_start) begin
        assert_core_reset();
      end
      if (cfg_length > 0 && step == cfg_start) begin
        assert_cfg_reset();
      end
      if (core_reset_asserted && step >= core_start + core_length) begin
        rst_n = 1'b1;
        source_hold = 1'b0;
        core_reset_asserted = 1'b0;
      end
      if (cfg_reset_asserted && step >= cfg_start + cfg_length && (!cfg_align || cfg_edge_happened)) begin
        s_axil_aresetn = 1'b1;
        cfg_reset_asserted = 1'b0;
      end
      if (!core_reset_asserted && !cfg_reset_asserted && step >= core_start && step >= cfg_start) begin
        axil_abort = 1'b0;
        break;
      end
      @(posedge clk);
      #0.05;
      step = step + 1;
    end
  endtask

  // after a reset the bench powers up and programs again
  task automatic recover_body(input logic [15:0] slot0, input logic [15:0] slot1);
    wait_request(1'b0, 60000, "power-down after the reset");
    wait_status((32'h1 << STATUS_PWR_ON) | (32'h1 << STATUS_PGOOD_LOST), 32'h0, 60000, "engines off after the reset");
    check_reset_values_body("after the reset");
    power_up_body();
    configure_body(slot0, slot1, 1'b0, -1);
  endtask

  task automatic check_reset_values_body(input string what);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h2, what);
    expect_register(ADDR_POWER, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(ADDR_OFFSET, 32'hFFFF_FFFF, 32'h1, what);
    expect_register(ADDR_ITER_LIMIT, 32'hFFFF_FFFF, 32'h8, what);
    expect_register(ADDR_SLOT0, 32'hFFFF_FFFF, 32'h0, what);
    expect_register(ADDR_SLOT1, 32'hFFFF_FFFF, 32'h0, what);
  endtask

  // start of every run
  task automatic start_run(input bit test_mode_check);
    logic [31:0] status;

    // both resets fall after time 0, so that every asynchronous reset sees an edge whatever the start state
    #0.2;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    repeat (10) @(posedge clk);
    #0.05;
    if (test_mode_check) begin
      check_test_mode();
    end
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    source_hold = 1'b0;
    repeat (2) @(posedge clk);
    checks_armed = 1'b1;
    read_register(ADDR_STATUS, status, RESP_OKAY);
    if (status[STATUS_PWR_ON] !== 1'b0 || status[STATUS_PGOOD_LOST] !== 1'b0 || status[STATUS_DRAINED] !== 1'b0) begin
      fail($sformatf("STATUS %08x after reset", status));
    end
  endtask

  // pairs of codewords decoded alone on one engine, for the cycles of an iteration
  int pair_first [0:MAX_SENDS-1];
  int pair_second [0:MAX_SENDS-1];
  int pair_count;
  logic [15:0] spare_slot;

  // a vector set in groups of equal slot contents
  task automatic run_vector_set(input bit serial, input bit partial_strobe_groups, input bit engine_pairs,
                                input bit busy_probe);
    int index;
    int group_end;
    int group;
    int order [0:MAX_CODEWORDS+15];
    int order_count;
    int base;

    index = 0;
    group = 0;
    while (index < codeword_count) begin
      group_end = index;
      while (group_end < codeword_count && slot_info[group_end] == slot_info[index]) begin
        group_end = group_end + 1;
      end

      // codewords 0 and 8 of the order, and 1 and 9, go to one engine when sent alone
      order_count = 0;
      if (engine_pairs && group_end - index == 4) begin
        for (int position = 0; position < 8; position++) begin
          order[position] = index + (position % 2);
        end
        order[8] = index + 2;
        order[9] = index + 3;
        order_count = 10;
      end else begin
        for (int word = index; word < group_end; word++) begin
          order[order_count] = word;
          order_count = order_count + 1;
        end
      end

      if (index > 0) begin
        wait_sent(200000);
        base = accept_tail;
        configure_waiting(slot_info[index][15:0], slot_info[index][31:16], partial_strobe_groups && group[0], order[0]);
      end else if (slot_info[index][31:16] == 16'h0 && spare_slot != 16'h0) begin
        configure(slot_info[index][15:0], spare_slot, partial_strobe_groups && group[0]);
        base = accept_tail;
        release_codeword(order[0]);
      end else begin
        configure(slot_info[index][15:0], slot_info[index][31:16], partial_strobe_groups && group[0]);
        base = accept_tail;
        release_codeword(order[0]);
      end
      if (serial) wait_answered(200000);
      for (int position = 1; position < order_count; position++) begin
        release_codeword(order[position]);
        if (serial) wait_answered(200000);

        // a second disable while codewords are in flight
        if (busy_probe && position == order_count / 2) begin
          while (accept_tail - answer_head < 2 && (send_head < send_tail || source_active)) @(posedge clk);
          configure(slot_info[index][15:0], (slot_info[index][31:16] == 16'h0) ? spare_slot : slot_info[index][31:16], 1'b0);
        end
      end
      if (engine_pairs && order_count == 10) begin
        pair_first[pair_count] = base;
        pair_second[pair_count] = base + 8;
        pair_first[pair_count + 1] = base + 1;
        pair_second[pair_count + 1] = base + 9;
        pair_count = pair_count + 2;
      end
      index = group_end;
      group = group + 1;
    end
    wait_answered(400000);
  endtask

  // steady-state spacing of answers eight codewords apart
  task automatic report_codeword_cycles();
    longint worst;
    longint spacing;

    worst = 0;
    if (answer_head < 17) begin
      fail($sformatf("throughput run answered only %0d codewords", answer_head));
    end
    for (int index = 8; index + 8 < answer_head; index++) begin
      spacing = answer_last_cycle[index + 8] - answer_last_cycle[index];
      if (spacing > worst) worst = spacing;
    end
    $display("FIGURE codeword_cycles %0d", worst);
    $display("throughput %0.2f Gbit/s at %0.4f ns", 8.0 * 1620.0 / (real'(worst) * period_ns), period_ns);
    if (worst > 2000) begin
      fail($sformatf("codeword_cycles %0d above the limit of 2000", worst));
    end
  endtask

  // decoding time per iteration against the model's blocks and stalls, from codewords decoded alone on one engine
  task automatic pair_serial_codewords();
    for (int a = 0; a < accept_tail; a++) begin
      for (int b = a + 8; b < accept_tail; b += 8) begin
        pair_first[pair_count] = a;
        pair_second[pair_count] = b;
        pair_count = pair_count + 1;
      end
    end
  endtask

  task automatic check_iteration_cycles();
    int first;
    int second;
    int code;
    int iterations_first;
    int iterations_second;
    longint latency_first;
    longint latency_second;
    longint expected;
    int compared;
    int slopes;

    compared = 0;
    slopes = 0;
    for (int pair = 0; pair < pair_count; pair++) begin
      first = accept_word[pair_first[pair]];
      second = accept_word[pair_second[pair]];
      if (!is_decoded(first) || !is_decoded(second)) continue;
      code = int'(codeword_info[first][17:16]) * 4 + int'(codeword_info[first][19:18]);
      if (code != int'(codeword_info[second][17:16]) * 4 + int'(codeword_info[second][19:18])) continue;
      iterations_first = int'(result_info[first][28:25]);
      iterations_second = int'(result_info[second][28:25]);

      // only codewords stopped early have no parity pass
      if (iterations_first >= effective_limit(first) || iterations_second >= effective_limit(second)) continue;
      latency_first = answer_first_cycle[pair_first[pair]] - accept_last_cycle[pair_first[pair]];
      latency_second = answer_first_cycle[pair_second[pair]] - accept_last_cycle[pair_second[pair]];
      expected = longint'(iterations_second - iterations_first) * (2 * code_blocks[code] + int'(stall_counts[code][15:0]));
      compared = compared + 1;
      if (iterations_first != iterations_second) slopes = slopes + 1;
      if (latency_second - latency_first != expected) begin
        fail($sformatf("code %0d: %0d and %0d iterations took %0d and %0d cycles, %0d apart, expected %0d (%0d blocks, %0d stalls an iteration)",
                       code, iterations_first, iterations_second, latency_first, latency_second,
                       latency_second - latency_first, expected, code_blocks[code], stall_counts[code][15:0]));
      end else if (iterations_first != iterations_second) begin
        $display("code %0d: %0d cycles an iteration, as %0d blocks and %0d stalls give", code,
                 (latency_second - latency_first) / (iterations_second - iterations_first), code_blocks[code],
                 stall_counts[code][15:0]);
      end
    end
    $display("iteration cycles compared on %0d pairs of codewords, %0d with different iteration counts", compared, slopes);
    if (slopes == 0) begin
      fail("no pair of codewords to compare iteration cycles on");
    end
  endtask

  // A rate-1/2 code has a first layer of 7 or 8 blocks, so its early stop comes in that layer's update pass, after
  // the minimum pass. Higher rates stop in the minimum pass of the first layer. The round sends a codeword of each
  // kind to every engine in turn, then the rate-1/2 one twice more, so that each engine decodes it once after a stop
  // in the minimum pass and once after a stop in the update pass, and the two must take the same time.
  task automatic early_stop_round();
    int update_stop;
    int minimum_stop;
    bit stops;

    update_stop = -1;
    minimum_stop = -1;
    for (int index = 0; index < codeword_count; index++) begin
      stops = is_decoded(index) && int'(result_info[index][28:25]) < effective_limit(index);
      if (stops && codeword_info[index][19:18] == 2'd0 && update_stop < 0) update_stop = index;
      if (stops && codeword_info[index][19:18] != 2'd0 && minimum_stop < 0) minimum_stop = index;
    end
    if (update_stop < 0 || minimum_stop < 0) begin
      fail("the vector set lacks a rate-1/2 and a higher-rate codeword that stop early");
      return;
    end
    for (int send = 0; send < 24; send++) begin
      release_codeword((send < 8) ? minimum_stop : update_stop);
      wait_answered(200000);
    end
  endtask

  // register map, reset values, strobes and a read beside a write
  // the last beats of an answer held at the output keep DRAINED at 0
  task automatic pending_answer_test();
    int word;
    int beats;
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    longint start;

    word = -1;
    for (int index = 0; index < codeword_count; index++) begin
      if (word < 0 && is_decoded(index) && slot_info[index] == slot_info[0] && result_info[index][15:0] >= 4) begin
        word = index;
      end
    end
    if (word < 0) begin
      fail("no codeword for the pending answer test");
      return;
    end
    beats = int'(result_info[word][15:0]);
    hold_answer = accept_tail;
    hold_beat = beats - 1;
    release_codeword(word);
    start = cycle;
    while (!(answer_head == hold_answer && sink_beat == hold_beat) && cycle - start < 20000) @(posedge clk);
    repeat (200) @(posedge clk);
    if (answer_head != hold_answer || sink_beat != hold_beat || m_axis_tvalid !== 1'b1) begin
      fail("pending answer test: the last beat of the answer is not held at the output");
    end
    write_register(ADDR_CTRL, {30'b0, et_enable, 1'b0}, RESP_OKAY);
    forbid_accept(FORBID_AFTER_WRITE);
    repeat (20) @(posedge clk);
    expect_register(ADDR_STATUS, 32'h1 << STATUS_DRAINED, 32'h0, "DRAINED with the last beats of an answer held");
    axil_write(ADDR_WINDOW, 32'h0000_301F, 4'hF, response, completed);
    if (!completed || response !== RESP_SLVERR) begin
      fail($sformatf("window write answered %02b with the last beats of an answer held at the output", response));
      slot_loaded[0] = 16'h0;
    end
    hold_answer = -1;
    wait_answered(20000);
    configure(slot_info[0][15:0], slot_info[0][31:16] == 16'h0 ? spare_slot : slot_info[0][31:16], 1'b0);
  endtask

  task automatic register_tests();
    logic [11:0] unmapped [0:7];
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_done;
    bit read_done;

    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h028, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    check_reset_values("reset value");
    for (int index = 0; index < 8; index++) begin
      read_register(unmapped[index], data, RESP_SLVERR);
      if (data !== 32'h0) begin
        fail($sformatf("unmapped %03x reads %08x", unmapped[index], data));
      end
      write_register(unmapped[index], 32'hFFFF_FFFF, RESP_SLVERR);
    end
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, RESP_OKAY);
    expect_register(ADDR_STATUS, 32'h0000_FF1B, 32'h0, "STATUS after a write");
    read_register(ADDR_WINDOW, data, RESP_OKAY);
    if (data !== 32'h0) fail($sformatf("window reads %08x", data));
    read_register(ADDR_WINDOW + 12'h3FC, data, RESP_OKAY);
    if (data !== 32'h0) fail($sformatf("window reads %08x", data));

    // field widths
    write_register(ADDR_OFFSET, 32'hFFFF_FFF7, RESP_OKAY);
    expect_register(ADDR_OFFSET, 32'hFFFF_FFFF, 32'h7, "offset width");
    write_register(ADDR_ITER_LIMIT, 32'hFFFF_FFFA, RESP_OKAY);
    expect_register(ADDR_ITER_LIMIT, 32'hFFFF_FFFF, 32'hA, "limit width");
    write_register(ADDR_SLOT1, 32'hFFFF_FFEA, RESP_OKAY);
    expect_register(ADDR_SLOT1, 32'hFFFF_FFFF, 32'h0A, "slot width");
    write_register(ADDR_SLOT0, 32'hFFFF_FFF5, RESP_OKAY);
    expect_register(ADDR_SLOT0, 32'hFFFF_FFFF, 32'h15, "slot width");
    write_register(ADDR_CTRL, 32'hFFFF_FFFC, RESP_OKAY);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "control width");
    write_register(ADDR_POWER, 32'hFFFF_FFFE, RESP_OKAY);
    expect_register(ADDR_POWER, 32'hFFFF_FFFF, 32'h0, "power width");

    // byte strobes
    write_strobe(ADDR_OFFSET, 32'h5, 4'b0000, RESP_OKAY);
    expect_register(ADDR_OFFSET, 32'hFFFF_FFFF, 32'h7, "offset after an empty strobe");
    write_strobe(ADDR_OFFSET, 32'h5, 4'b1110, RESP_OKAY);
    expect_register(ADDR_OFFSET, 32'hFFFF_FFFF, 32'h7, "offset after upper strobes");
    write_strobe(ADDR_OFFSET, 32'hFFFF_FF05, 4'b0001, RESP_OKAY);
    expect_register(ADDR_OFFSET, 32'hFFFF_FFFF, 32'h5, "offset after a byte strobe");
    write_strobe(ADDR_CTRL, 32'h3, 4'b0000, RESP_OKAY);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "control after an empty strobe");

    // a read beside a write returns the value before the write
    write_accept_cycle = -1;
    read_accept_cycle = -1;
    fork
      axil_write(ADDR_OFFSET, 32'h9, 4'hF, write_response, write_done);
      axil_read(ADDR_OFFSET, read_data, read_response, read_done, 1'b0);
    join
    if (!write_done || !read_done || write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
      fail("read beside a write did not complete with OKAY");
    end else if (read_accept_cycle <= write_accept_cycle && read_data !== 32'h5) begin
      fail($sformatf("read taken with or before the write returned %08x, expected the old 5", read_data));
    end else if (read_accept_cycle > write_accept_cycle && read_data !== 32'h9) begin
      fail($sformatf("read taken after the write returned %08x, expected 9", read_data));
    end
    expect_register(ADDR_OFFSET, 32'hFFFF_FFFF, 32'h9, "offset after the write");

    write_register(ADDR_CTRL, 32'h2, RESP_OKAY);
    write_register(ADDR_SLOT0, 32'h0, RESP_OKAY);
    write_register(ADDR_SLOT1, 32'h0, RESP_OKAY);
  endtask

  // traffic codewords for the reset and power runs: the decoded codewords of the first slot contents
  int traffic_words [0:MAX_CODEWORDS-1];
  int traffic_count;
  int traffic_next;

  task automatic pick_traffic();
    traffic_count = 0;
    for (int word = 0; word < codeword_count; word++) begin
      if (slot_info[word] == slot_info[0] && is_decoded(word) && !result_info[word][16 + RESULT_ERROR]) begin
        traffic_words[traffic_count] = word;
        traffic_count = traffic_count + 1;
      end
    end
    if (traffic_count == 0) fatal("no traffic codewords");
    traffic_next = 0;
  endtask

  task automatic release_traffic(input int count);
    for (int index = 0; index < count; index++) begin
      release_codeword(traffic_words[traffic_next]);
      traffic_next = (traffic_next + 1) % traffic_count;
    end
  endtask

  task automatic wait_in_flight(input int count, input int limit);
    longint start;

    start = cycle;
    while (accept_tail - answer_head < count || !(source_active && source_beat >= 2 && source_beat < source_beats - 2)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not reach %0d codewords in flight", count));
        break;
      end
    end
  endtask

  task automatic first_access_read(input bit launch_now);
    logic [31:0] status;
    logic [1:0] response;
    bit completed;

    axil_read(ADDR_STATUS, status, response, completed, launch_now);
    if (!completed || response !== RESP_OKAY) begin
      fail("first access after the reset failed");
    end
  endtask

  task automatic run_resets();
    logic [15:0] slot0;
    logic [15:0] slot1;
    longint start;
    logic [1:0] response;
    bit completed;
    logic [31:0] data;
    int length;
    int answered;

    pick_traffic();
    slot0 = slot_info[traffic_words[0]][15:0];
    slot1 = slot_info[traffic_words[0]][31:16];
    power_up();
    configure(slot0, slot1, 1'b0);
    release_traffic(4);
    wait_answered(100000);

    // rst_n alone in mid-traffic, at its minimum length
    release_traffic(12);
    wait_in_flight(3, 100000);
    $display("rst_n alone at cycle %0d with %0d codewords in flight", cycle, accept_tail - answer_head);

    // the regulator is slow to drop supply-good, so the power-up request comes while it is still high
    regulator_down_delay = 500;
    apply_resets(0, 4, 0, 0, 1'b0);
    first_access_read(1'b0);
    if (dec_pgood !== 1'b1) fail("supply-good already low after rst_n");
    recover(slot0, slot1);
    regulator_down_delay = 30;
    wait_answered(200000);

    // s_axil_aresetn alone in mid-traffic: answers in flight still come back
    release_traffic(12);
    wait_in_flight(3, 100000);
    answered = accept_tail;
    $display("s_axil_aresetn alone at cycle %0d with %0d codewords in flight", cycle, accept_tail - answer_head);
    apply_resets(0, 0, 0, 8, 1'b1);
    @(negedge clk);
    first_access_read(1'b1);
    wait_request(1'b0, 60000, "drain after s_axil_aresetn");
    wait_answered_upto(answered, 60000);
    if (!source_active || source_beat != 0) begin
      fail("no codeword waiting at the input after s_axil_aresetn");
    end
    recover(slot0, slot1);
    wait_answered(200000);

    // both resets from a random start at their minimum lengths
    for (int round = 0; round < 4; round++) begin
      release_traffic(10);
      start = cycle;
      length = random_below(3000);
      while (cycle - start < length) @(posedge clk);
      $display("both resets at cycle %0d, s_axil_aresetn %0d cycles after rst_n", cycle, round);
      apply_resets(0, 4, round, 8, 1'b0);
      first_access_read(1'b0);
      recover(slot0, slot1);
      wait_answered(200000);
    end

    // a reset in each cycle of a window write and of a status read
    for (int kind = 0; kind < 4; kind++) begin
      write_register(ADDR_CTRL, {30'b0, et_enable, 1'b0}, RESP_OKAY);
      forbid_accept(FORBID_AFTER_WRITE);
      wait_status(32'h1 << STATUS_DRAINED, 32'h1 << STATUS_DRAINED, 60000, "drain before the sweep");
      write_accept_cycle = -1;
      start = cycle;
      if (kind < 2) begin
        axil_write(ADDR_WINDOW, code_words[code_of_descriptor(slot0) * CODE_WORDS], 4'hF, response, completed);
      end else begin
        axil_read(ADDR_STATUS, data, response, completed, 1'b0);
      end
      length = int'(cycle - start) + 1;
      for (int step = 0; step <= length; step++) begin
        release_traffic(1);
        fork
          begin
            if (kind < 2) begin
              axil_write(ADDR_WINDOW, code_words[code_of_descriptor(slot0) * CODE_WORDS], 4'hF, response, completed);
            end else begin
              axil_read(ADDR_STATUS, data, response, completed, 1'b0);
            end
          end
          begin
            wait (write_pending || read_pending);
            if (kind % 2 == 0) begin
              apply_resets(step, 4, 0, 0, 1'b0);
            end else begin
              apply_resets(0, 0, step, 8, 1'b1);
            end
          end
        join
        if (kind % 2 == 1) begin
          @(negedge clk);
        end
        first_access_read(kind % 2 == 1);
        recover(slot0, slot1);
        wait_answered(200000);
        write_register(ADDR_CTRL, {30'b0, et_enable, 1'b0}, RESP_OKAY);
        forbid_accept(FORBID_AFTER_WRITE);
        wait_status(32'h1 << STATUS_DRAINED, 32'h1 << STATUS_DRAINED, 60000, "drain in the sweep");
      end
      $display("reset sweep %0d over %0d cycles done", kind, length + 1);
    end
    configure(slot0, slot1, 1'b0);
    release_traffic(4);
    wait_answered(200000);
  endtask

  task automatic run_power();
    logic [15:0] slot0;
    logic [15:0] slot1;
    longint fall;
    longint low;
    longint start;
    int answered;

    pick_traffic();
    slot0 = slot_info[traffic_words[0]][15:0];
    slot1 = slot_info[traffic_words[0]][31:16];

    // power-up and first traffic
    power_up();
    configure(slot0, slot1, 1'b0);
    release_traffic(4);
    wait_answered(100000);

    // POWER written 1 again while on changes nothing
    write_register(ADDR_POWER, 32'h1, RESP_OKAY);
    expect_register(ADDR_STATUS, 32'h0000_001D, 32'h0000_0005, "STATUS after POWER written 1 while on");
    expect_register(ADDR_CTRL, 32'h1, 32'h1, "ENABLE after POWER written 1 while on");
    release_traffic(2);
    wait_answered(100000);

    // POWER_REQ rises again during the drain: the power-down completes, then a power-up follows
    release_traffic(10);
    wait_in_flight(3, 100000);
    answered = accept_tail;
    $display("power-down and at once power-up at cycle %0d with %0d codewords in flight", cycle, accept_tail - answer_head);
    write_register(ADDR_POWER, 32'h0, RESP_OKAY);
    forbid_accept(FORBID_AFTER_WRITE);
    write_register(ADDR_POWER, 32'h1, RESP_OKAY);
    wait_request(1'b0, 60000, "power-down with POWER_REQ back at 1");
    if (answer_head < answered) begin
      fail("dec_pwr_req fell before the codewords in flight were answered");
    end
    wait_answered_upto(answered, 60000);
    wait_status(32'h1 << STATUS_PWR_ON, 32'h1 << STATUS_PWR_ON, 60000, "power-up after the drain");
    expect_register(ADDR_CTRL, 32'h1, 32'h0, "ENABLE after the drain");
    expect_register(ADDR_SLOT0, 32'h1, 32'h0, "slot 0 VALID after the drain");
    slot_loaded[0] = 16'h0;
    slot_loaded[1] = 16'h0;
    configure(slot0, slot1, 1'b0);
    wait_answered(200000);

    // power-down with codewords in flight and one waiting at the input
    release_traffic(14);
    wait_in_flight(3, 100000);
    answered = accept_tail;
    $display("power-down at cycle %0d with %0d codewords in flight", cycle, accept_tail - answer_head);
    write_register(ADDR_POWER, 32'h0, RESP_OKAY);
    forbid_accept(FORBID_AFTER_WRITE);
    wait_request(1'b0, 60000, "power-down");
    wait_answered_upto(accept_tail, 60000);
    if (!source_active || source_beat != 0) begin
      fail("no codeword waiting at the input during the power-down");
    end
    wait_status(32'h1 << STATUS_PWR_ON, 32'h0, 20000, "engines off");
    expect_register(ADDR_CTRL, 32'h1, 32'h0, "ENABLE after the power-down");
    expect_register(ADDR_SLOT0, 32'h1, 32'h0, "slot 0 VALID after the power-down");
    expect_register(ADDR_SLOT1, 32'h1, 32'h0, "slot 1 VALID after the power-down");
    expect_register(ADDR_POWER, 32'hFFFF_FFFF, 32'h0, "POWER after the power-down");
    write_register(ADDR_WINDOW + 12'h008, 32'h0000_301F, RESP_SLVERR);
    repeat (200) @(posedge clk);
    power_up();
    configure(slot0, slot1, 1'b0);
    wait_answered(200000);

    // loss of supply-good with answers in flight
    release_traffic(14);
    wait_in_flight(4, 100000);

    // best with a load and an answer both under way
    start = cycle;
    while (!(sink_beat > 0 && source_active && source_beat >= 2 && source_beat < source_beats - 2) &&
           cycle - start < 20000) begin
      @(posedge clk);
    end
    $display("supply-good lost at cycle %0d with %0d codewords in flight", cycle, accept_tail - answer_head);
    relax_mode = 1'b1;
    relaxed_changed_seen = 1'b0;
    relaxed_changed_count = 0;
    relaxed_cut_count = 0;
    for (int index = answer_head; index < accept_tail; index++) begin
      accept_relaxed[index] = 1'b1;
    end
    answered = accept_tail;
    regulator_fault = 1'b1;
    forbid_accept(FORBID_AFTER_PGOOD_LOSS);
    fall = cycle;
    wait_request(1'b0, 8, "dec_pwr_req after the loss");
    wait_cycles_for_source(3000);
    wait_answered_upto(accept_tail, 60000);
    if (relaxed_changed_count == 0) begin
      fail("no answer was cut by the loss of supply-good");
    end
    $display("%0d answers cut, %0d replaced by an error beat", relaxed_cut_count,
             relaxed_changed_count - relaxed_cut_count);
    expect_register(ADDR_STATUS, 32'h0000_001D, 32'h0000_0008, "STATUS after the loss");
    expect_register(ADDR_POWER, 32'hFFFF_FFFF, 32'h0, "POWER after the loss");
    write_register(ADDR_POWER, 32'h0, RESP_OKAY);
    expect_register(ADDR_STATUS, 32'h1 << STATUS_PGOOD_LOST, 32'h1 << STATUS_PGOOD_LOST, "PGOOD_LOST after POWER written 0");
    expect_register(ADDR_CTRL, 32'h1, 32'h0, "ENABLE after the loss");
    expect_register(ADDR_SLOT0, 32'h1, 32'h0, "slot 0 VALID after the loss");
    expect_register(ADDR_SLOT1, 32'h1, 32'h0, "slot 1 VALID after the loss");
    relax_mode = 1'b0;
    regulator_fault = 1'b0;
    repeat (50) @(posedge clk);
    power_up();
    expect_register(ADDR_STATUS, 32'h1 << STATUS_PGOOD_LOST, 32'h0, "PGOOD_LOST after POWER written 1");
    configure(slot0, slot1, 1'b0);
    wait_answered(200000);

    // quick power-down and power-up while the regulator is still slow to drop supply-good
    regulator_down_delay = 600;
    write_register(ADDR_POWER, 32'h0, RESP_OKAY);
    forbid_accept(FORBID_AFTER_WRITE);
    wait_request(1'b0, 20000, "quick power-down");
    fall = cycle;
    write_register(ADDR_POWER, 32'h1, RESP_OKAY);
    expect_register(ADDR_STATUS, 32'h1 << STATUS_PWR_ON, 32'h0, "PWR_ON during the quick power cycle");
    wait_pgood(1'b0, 2000, "supply-good low");
    low = cycle;
    if (request_rise_cycle > fall) begin
      fail("dec_pwr_req rose again before dec_pgood fell");
    end
    wait_status(32'h1 << STATUS_PWR_ON, 32'h1 << STATUS_PWR_ON, 60000, "power-up after the quick cycle");
    if (request_rise_cycle < low + 2) begin
      fail($sformatf("dec_pwr_req rose at cycle %0d, supply-good fell at %0d", request_rise_cycle, low));
    end
    regulator_down_delay = 30;
    slot_loaded[0] = 16'h0;
    slot_loaded[1] = 16'h0;
    configure(slot0, slot1, 1'b0);
    release_traffic(3);
    wait_answered(200000);

    // POWER_REQ falls during the power-up
    write_register(ADDR_POWER, 32'h0, RESP_OKAY);
    forbid_accept(FORBID_AFTER_WRITE);
    wait_request(1'b0, 20000, "power-down");
    wait_pgood(1'b0, 2000, "supply-good low");
    regulator_up_delay = 400;
    write_register(ADDR_POWER, 32'h1, RESP_OKAY);
    wait_request(1'b1, 200, "request during the power-up");
    expect_register(ADDR_STATUS, (32'h1 << STATUS_PWR_ON) | (32'h1 << STATUS_PWR_BUSY), 32'h1 << STATUS_PWR_BUSY,
                    "STATUS while waiting for supply-good");
    write_register(ADDR_POWER, 32'h0, RESP_OKAY);
    wait_request(1'b0, 200, "request withdrawn during the power-up");
    if (dec_pgood !== 1'b0) fail("supply-good rose although the request was withdrawn");
    regulator_up_delay = 40;
    wait_status((32'h1 << STATUS_PWR_ON) | (32'h1 << STATUS_PWR_BUSY), 32'h0, 2000, "off after the withdrawn power-up");

    // POWER withdrawn at every stage after supply-good, up to and past PWR_ON
    for (int delay = 0; delay <= 60; delay += 4) begin
      wait_pgood(1'b0, 2000, "supply-good low before the power-up");
      write_register(ADDR_POWER, 32'h1, RESP_OKAY);
      wait_pgood(1'b1, 2000, "supply-good for the power-up");
      repeat (delay) @(posedge clk);
      write_register(ADDR_POWER, 32'h0, RESP_OKAY);
      wait_request(1'b0, 400, "request withdrawn after supply-good");
      wait_status((32'h1 << STATUS_PWR_ON) | (32'h1 << STATUS_PWR_BUSY), 32'h0, 2000, "off after the withdrawn power-up");
    end
    repeat (100) @(posedge clk);
    power_up();
    configure(slot0, slot1, 1'b0);
    release_traffic(4);
    wait_answered(200000);
  endtask

  // first beats against each disabling event, offered from one edge of the window on
  localparam int WINDOW_CTRL = 0;
  localparam int WINDOW_POWER = 1;
  localparam int WINDOW_CFG_RESET = 2;
  localparam int WINDOW_PGOOD = 3;

  longint window_reference;

  function automatic int window_bound(input int kind);
    if (kind == WINDOW_CFG_RESET) return FORBID_AFTER_CFG_RESET;
    if (kind == WINDOW_PGOOD) return FORBID_AFTER_PGOOD_LOSS;
    return FORBID_AFTER_WRITE;
  endfunction

  task automatic window_trial(input int kind, input logic phase, input int offer_edge, input logic [15:0] slot0,
                              input logic [15:0] slot1);
    string name;
    int accepted;
    int taken;

    name = (kind == WINDOW_CTRL) ? "CTRL write" : (kind == WINDOW_POWER) ? "POWER write" :
           (kind == WINDOW_CFG_RESET) ? "s_axil_aresetn" : "dec_pgood loss";

    // every engine idle and TREADY at 1
    wait_answered(200000);
    repeat (40) @(posedge clk);
    expect_register(ADDR_STATUS, 32'h0000_FF01, 32'h0000_FF01, "before the window trial");
    do begin
      @(posedge clk);
      #0.05;
    end while (cfg_phase !== phase);
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("%s window: s_axis_tready not 1 before the event", name));
    end
    accepted = accept_tail;
    taken = -1;
    window_reference = -1;

    fork
      begin
        case (kind)
          WINDOW_CTRL: begin
            write_register(ADDR_CTRL, {30'b0, et_enable, 1'b0}, RESP_OKAY);
            window_reference = cycle;
            forbid_accept(FORBID_AFTER_WRITE);
          end
          WINDOW_POWER: begin
            write_register(ADDR_POWER, 32'h0, RESP_OKAY);
            window_reference = cycle;
            forbid_accept(FORBID_AFTER_WRITE);
          end
          WINDOW_CFG_RESET: begin
            window_reference = cycle;
            apply_resets(0, 0, 0, 8, 1'b1);
          end
          default: begin
            @(negedge clk);
            #0.05;
            relax_mode = 1'b1;
            relaxed_changed_seen = 1'b0;
            regulator_fault = 1'b1;
            window_reference = cycle;
            forbid_accept(FORBID_AFTER_PGOOD_LOSS);
          end
        endcase
      end

      // the source offers from edge k on and holds the beat until it is taken
      begin
        wait (window_reference >= 0);
        while (cycle < window_reference + offer_edge - 1) begin
          @(posedge clk);
          #0.05;
        end
        release_traffic(1);
        while (cycle < window_reference + window_bound(kind) + 4) begin
          @(posedge clk);
          #0.05;
          if (cycle == window_reference + offer_edge && s_axis_tvalid !== 1'b1) begin
            fail($sformatf("%s window: no first beat offered at edge %0d", name, offer_edge));
          end
          if (taken < 0 && accept_tail > accepted) taken = int'(cycle - window_reference);
        end
      end
    join
    if (taken >= 0) begin
      $display("%s, cfg_phase %0d: first beat offered from edge %0d, taken at edge %0d", name, phase, offer_edge, taken);
    end else begin
      $display("%s, cfg_phase %0d: first beat offered from edge %0d, refused", name, phase, offer_edge);
    end

    // back to decoding, where a refused codeword is taken
    case (kind)
      WINDOW_CTRL: begin
        configure(slot0, slot1, 1'b0);
      end
      WINDOW_POWER: begin
        wait_request(1'b0, 60000, "power-down in the window trial");
        wait_status(32'h1 << STATUS_PWR_ON, 32'h0, 20000, "engines off in the window trial");
        power_up();
        configure(slot0, slot1, 1'b0);
      end
      WINDOW_CFG_RESET: begin
        recover(slot0, slot1);
      end
      default: begin
        relax_mode = 1'b0;
        regulator_fault = 1'b0;
        repeat (50) @(posedge clk);
        power_up();
        configure(slot0, slot1, 1'b0);
      end
    endcase
  endtask

  // A write is performed only at a cfg_clk edge, so its window has one phase. The reset and the loss of supply-good
  // come in either phase of cfg_clk.
  task automatic run_window();
    logic [15:0] slot0;
    logic [15:0] slot1;
    int bound;

    pick_traffic();
    slot0 = slot_info[traffic_words[0]][15:0];
    slot1 = slot_info[traffic_words[0]][31:16];
    power_up();
    configure(slot0, slot1, 1'b0);
    release_traffic(2);
    wait_answered(100000);

    for (int kind = WINDOW_CTRL; kind <= WINDOW_PGOOD; kind++) begin
      bound = window_bound(kind);
      for (int phase = 0; phase < ((kind >= WINDOW_CFG_RESET) ? 2 : 1); phase++) begin
        for (int offer_edge = bound - 3; offer_edge <= bound + 2; offer_edge++) begin
          window_trial(kind, 1'(phase), offer_edge, slot0, slot1);
        end
      end
    end
  endtask

  task automatic wait_answered_upto(input int count, input int limit);
    longint start;

    start = cycle;
    while (answer_head < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("answers missing: %0d of %0d codewords answered", answer_head, count));
        break;
      end
    end
  endtask

  task automatic wait_cycles_for_source(input int limit);
    longint start;

    start = cycle;
    while (source_active && source_beat != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("the codeword whose load was cut is not consumed to its end");
        break;
      end
    end
  endtask

  // scan test mode holds the supply request on, and cfg_clk is clk through the bypass
  // test_mode changes only while both resets hold the divider, as a static input would.
  task automatic check_test_mode();
    logic [31:0] value;

    test_mode = 1'b1;
    #0.1;
    if (dec_pwr_req !== 1'b1) fail("dec_pwr_req not 1 with test_mode 1");

    // registers on every clk edge, scan_en at 0
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    check_reset_values_body("in test mode");
    write_register(ADDR_OFFSET, 32'h0000_0005, RESP_OKAY);
    write_register(ADDR_ITER_LIMIT, 32'h0000_000C, RESP_OKAY);
    expect_register(ADDR_OFFSET, 32'hFFFF_FFFF, 32'h5, "in test mode");
    write_register(ADDR_SLOT1, 32'h0000_0013, RESP_OKAY);
    expect_register(ADDR_ITER_LIMIT, 32'hFFFF_FFFF, 32'hC, "in test mode");
    expect_register(ADDR_SLOT1, 32'hFFFF_FFFF, 32'h13, "in test mode");
    write_register(12'h014, 32'h0000_0001, RESP_SLVERR);
    read_register(12'h018, value, RESP_SLVERR);

    // back to the functional mode through reset
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    repeat (10) @(posedge clk);
    #0.05;
    test_mode = 1'b0;
    #0.1;
    if (dec_pwr_req !== 1'b0) fail("dec_pwr_req not 0 in reset with test_mode 0");
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // idle inputs
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 128'h0;
    s_axis_tuser = 16'h0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = 12'h0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 12'h0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    regulator_fault = 1'b0;
    regulator_up_delay = 40;
    regulator_down_delay = 30;

    // bench state
    cycle = 0;
    last_progress_cycle = 0;
    errors = 0;
    checks_armed = 1'b0;
    cfg_edge_happened = 1'b0;
    cfg_phase_previous = 1'b0;
    reset_free_cycles = 0;
    test_free_cycles = 0;
    power_request_previous = 1'b0;
    pgood_previous = 1'b0;
    pgood_low_seen = 1'b0;
    pgood_low_cycle = 0;
    pgood_rise_cycle = -1000;
    pgood_change_cycle = 0;
    request_fall_cycle = 0;
    request_rise_cycle = -1;
    send_head = 0;
    send_tail = 0;
    pair_count = 0;
    spare_slot = 16'h0;
    accept_tail = 0;
    answer_head = 0;
    answered_count = 0;
    lost_count = 0;
    source_hold = 1'b1;
    source_active = 1'b0;
    source_offer = 1'b0;
    source_word = 0;
    source_beat = 0;
    source_beats = 0;
    source_gap = 0;
    source_accept_index = 0;
    sink_beat = 0;
    sink_form = 0;
    relax_mode = 1'b0;
    relaxed_changed_seen = 1'b0;
    relaxed_changed_count = 0;
    relaxed_cut_count = 0;
    accept_forbidden = 1'b1;
    forbid_from_cycle = 0;
    slot_loaded[0] = 16'h0;
    slot_loaded[1] = 16'h0;
    axil_abort = 1'b0;
    write_pending = 1'b0;
    read_pending = 1'b0;
    write_accept_cycle = -1;
    read_accept_cycle = -1;
    core_reset_asserted = 1'b0;
    cfg_reset_asserted = 1'b0;
    output_held = 1'b0;
    workload_start_ns = 0;
    workload_end_ns = 0;
    write_response_held = 1'b0;
    read_response_held = 1'b0;

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases";
    if (!$value$plusargs("count=%d", codeword_limit)) codeword_limit = 0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    source_gap_percent = 0;
    sink_stall_percent = 0;
    sink_wait_valid = 1'b0;
    hold_answer = -1;
    hold_beat = 0;
    axil_random = 1'b0;
    deadline = 400000;
    set_name = test_name;
    if (test_name == "errors") begin
      axil_random = 1'b1;
    end
    if (test_name == "backpressure") begin
      source_gap_percent = 30;
      sink_stall_percent = 40;
      sink_wait_valid = 1'b1;
      axil_random = 1'b1;
    end
    if (test_name == "window") begin
      set_name = "et";
    end
    if (test_name == "resets" || test_name == "power") begin
      set_name = "et";
      source_gap_percent = 10;
      sink_stall_percent = 20;
      axil_random = 1'b1;
      deadline = 1500000;
    end
    void'($value$plusargs("vectors=%s", set_name));
    void'($value$plusargs("timeout=%d", deadline));
    shuffle_order = $test$plusargs("order=shuffle");
    $display("run %s, vectors %s, seed %0d, period %0.4f ns", test_name, set_name, seed, period_ns);
    load_vectors();
    if (shuffle_order) shuffle_codes();

    start_run(test_name == "power");

    if (test_name == "workload" || test_name == "throughput" || test_name == "codes" || test_name == "backpressure" ||
        test_name == "marginal") begin
      power_up();
      run_vector_set(test_name == "codes", test_name == "codes", test_name == "codes", 1'b0);
      if (test_name == "codes") check_iteration_cycles();
      if (test_name == "throughput") report_codeword_cycles();
      if (test_name == "workload") begin
        $display("FIGURE workload_start_ns %0d", workload_start_ns);
        $display("FIGURE workload_end_ns %0d", workload_end_ns);
      end
    end else if (test_name == "et") begin
      power_up();
      run_vector_set(1'b1, 1'b0, 1'b0, 1'b0);
      early_stop_round();
      pair_serial_codewords();
      check_iteration_cycles();
    end else if (test_name == "errors") begin
      register_tests();
      spare_slot = 16'h0007;
      power_up();
      run_vector_set(1'b0, 1'b0, 1'b0, 1'b1);
      pending_answer_test();
    end else if (test_name == "resets") begin
      run_resets();
    end else if (test_name == "power") begin
      run_power();
    end else if (test_name == "window") begin
      run_window();
    end else begin
      fatal($sformatf("unknown test %s", test_name));
    end

    wait_answered(200000);
    if (sink_beat != 0) fail("an answer was left incomplete");
    $display("run %s: %0d codewords answered, %0d lost to resets, %0d errors", test_name, answered_count,
             lost_count, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
