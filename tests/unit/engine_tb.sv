`timescale 1ns / 1ps

module engine_tb;
  import ldpc_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ld_sel = 1'b0;
  logic [1:0]   ld_kind = KIND_NONE;
  logic [7:0]   ld_addr = '0;
  logic [134:0] ld_data = '0;
  logic         res_credit = 1'b0;
  logic         res_valid;
  logic [80:0]  res_data;
  logic         res_last;
  logic         res_parity_ok;
  logic [3:0]   res_iters;
  logic         eng_idle;
  logic [7:0]   scan_out;

  logic [31:0]  control [4096];
  logic [63:0]  jobs [256];
  logic [142:0] beats [32768];
  logic [80:0]  results [8192];
  logic [31:0]  job_count [1];

  real          period_ns = 0.8888;
  int           cycle = 0;
  int           job_index = 0;
  int           beat_pointer = 0;
  int           result_pointer = 0;
  int           received = 0;
  int           expected_beats = 0;
  int           credits_left = 0;
  int           credit_spacing = 0;
  int           errors = 0;
  int           start_cycle = 0;
  int           last_cycle = 0;
  logic         expected_parity;
  logic [3:0]   expected_iterations;
  int           header_cycle = -100;
  logic [80:0]  held_data = '0;
  logic         previous_parity = 1'b0;
  logic [3:0]   previous_iterations = '0;
  logic         held_parity = 1'b0;
  logic [3:0]   held_iterations = '0;
  bit           result_left = 1'b0;
  string        directory;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  ldpc_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ld_sel(ld_sel),
    .ld_kind(ld_kind),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .res_credit(res_credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last),
    .res_parity_ok(res_parity_ok),
    .res_iters(res_iters),
    .eng_idle(eng_idle),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  task automatic beat(input logic [1:0] kind, input logic [7:0] address, input logic [134:0] data);
    ld_sel <= 1'b1;
    ld_kind <= kind;
    ld_addr <= address;
    ld_data <= data;
    @(posedge clk);
    ld_sel <= 1'b0;
    ld_kind <= KIND_NONE;
  endtask

  // credits, all at once or spaced
  always @(posedge clk) begin
    res_credit <= 1'b0;
    if ((credits_left > 0) && ((credit_spacing == 0) || (cycle % credit_spacing == 0))) begin
      res_credit <= 1'b1;
      credits_left <= credits_left - 1;
    end
  end

  // cycles from the header beat to the last result beat at the pins, both counted
  always @(posedge clk) begin
    if (ld_sel && ld_kind == KIND_HEADER) begin
      start_cycle <= cycle;
    end
  end

  // outputs are known from the first cycle after reset, which a four-state run checks
  always @(posedge clk) begin
    if (rst_n && ((^{res_valid, res_data, res_last, res_parity_ok, res_iters, eng_idle, scan_out}) === 1'bx)) begin
      $display("error: unknown output at cycle %0d", cycle);
      errors++;
    end
  end

  // result fields while res_valid is 0
  // res_data keeps the last beat. res_parity_ok and res_iters keep their values until the third cycle after a header,
  // read 0 until decoding ends, and then the result that the beats carry.
  always @(posedge clk) begin
    if (ld_sel && ld_kind == KIND_HEADER) begin
      header_cycle <= cycle;
      previous_parity <= res_parity_ok;
      previous_iterations <= res_iters;
      result_left <= 1'b0;
    end
    if (res_valid) begin
      held_data <= res_data;
      held_parity <= res_parity_ok;
      held_iterations <= res_iters;
      result_left <= 1'b1;
    end else if (rst_n) begin
      if (res_data !== held_data || res_last !== 1'b0) begin
        $display("error: res_data %h res_last %b without res_valid, the last beat was %h", res_data, res_last, held_data);
        errors++;
      end
      if (cycle > header_cycle && cycle <= header_cycle + 2) begin
        if (res_parity_ok !== previous_parity || res_iters !== previous_iterations) begin
          $display("error: parity %b iterations %0d just after a header, expected the values before it", res_parity_ok,
                   res_iters);
          errors++;
        end
      end else if (cycle == header_cycle + 3) begin
        if (res_parity_ok !== 1'b0 || res_iters !== 4'd0) begin
          $display("error: parity %b iterations %0d three cycles after a header", res_parity_ok, res_iters);
          errors++;
        end
      end else if (result_left) begin
        if (res_parity_ok !== held_parity || res_iters !== held_iterations) begin
          $display("error: parity %b iterations %0d after the beats, which carried %b %0d", res_parity_ok, res_iters,
                   held_parity, held_iterations);
          errors++;
        end
      end else if (!(res_parity_ok === 1'b0 || res_parity_ok === expected_parity) ||
                   !(res_iters === 4'd0 || res_iters === expected_iterations)) begin
        $display("error: parity %b iterations %0d before the beats, expected 0 or %b %0d", res_parity_ok, res_iters,
                 expected_parity, expected_iterations);
        errors++;
      end
    end
  end

  // result beats
  always @(posedge clk) begin
    if (res_valid) begin
      if (res_data !== results[result_pointer]) begin
        $display("error: job beat %0d data %h expected %h", received, res_data, results[result_pointer]);
        errors++;
      end
      if (res_parity_ok !== expected_parity || res_iters !== expected_iterations) begin
        $display("error: parity %b iterations %0d, expected %b %0d", res_parity_ok, res_iters, expected_parity, expected_iterations);
        errors++;
      end
      if (res_last !== (received == expected_beats - 1)) begin
        $display("error: last %b on beat %0d of %0d", res_last, received, expected_beats);
        errors++;
      end
      if (eng_idle) begin
        $display("error: idle while a beat leaves");
        errors++;
      end
      result_pointer <= result_pointer + 1;
      received <= received + 1;
      last_cycle <= cycle;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "tests/cases";
    end
    $readmemh({directory, "/engine_control.hex"}, control);
    $readmemh({directory, "/engine_jobs.hex"}, jobs);
    $readmemh({directory, "/engine_beats.hex"}, beats);
    $readmemh({directory, "/engine_results.hex"}, results);
    $readmemh({directory, "/engine_count.hex"}, job_count);

    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int j = 0; j < int'(job_count[0]); j++) begin
      logic [63:0] job;
      job = jobs[j];
      job_index = j;
      while (!eng_idle) @(posedge clk);
      if (job[47:40] != 0) begin
        for (int k = 0; k < 256; k++) begin
          beat(KIND_CONTROL, 8'(k), {103'd0, control[(int'(job[47:40]) - 1) * 256 + k]});
        end
      end

      expected_beats = int'(job[23:16]);
      expected_parity = job[24];
      expected_iterations = job[31:28];
      received = 0;
      credits_left = int'(job[23:16]);
      credit_spacing = (j % 3 == 2) ? 3 : 0;
      beat(KIND_HEADER, 8'h00, {121'd0, job[13:0]});
      repeat (2) @(posedge clk);
      if (eng_idle) begin
        $display("error: still idle two cycles after the header");
        errors++;
      end
      for (int b = 0; b < int'(job[39:32]); b++) begin
        if ((j % 4 == 1) && (b % 5 == 0)) begin
          @(posedge clk);
        end
        beat(KIND_LLR, beats[beat_pointer][142:135], beats[beat_pointer][134:0]);
        beat_pointer++;
      end
      while (received < expected_beats) @(posedge clk);
      $display("job %0d: %0d beats, parity %b, iterations %0d, cycles %0d", j, received, expected_parity,
               expected_iterations, last_cycle - start_cycle + 1);
      @(posedge clk);
    end

    repeat (10) @(posedge clk);
    $display("engine_tb: %0d jobs, %0d errors", job_count[0], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog, at about four times the longest run seen
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns * 120000.0);
    $display("error: watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
