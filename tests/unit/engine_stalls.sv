`timescale 1ns / 1ps

// The pin bench runs inside this wrapper when the stall count is checked as well. The count reads the sequencer
// inside the engine, which the sign-off bench may not do.
module engine_stalls;
  import ldpc_pkg::*;

  engine_tb u_bench ();

  int          stalls = 0;
  int          holds = 0;
  int          bubbles = 0;
  logic [15:0] expected = '0;

  // interlock stalls, decision holds and fetch bubbles of the decode passes
  always @(posedge u_bench.clk) begin
    if (u_bench.ld_sel && u_bench.ld_kind == KIND_HEADER) begin
      stalls <= 0;
      holds <= 0;
      bubbles <= 0;
      expected <= u_bench.jobs[u_bench.job_index][63:48];
    end else if (u_bench.dut.u_seq.state == u_bench.dut.u_seq.STATE_DECODE && !u_bench.dut.u_seq.stop_early &&
                 !u_bench.dut.u_seq.issue) begin
      if (!u_bench.dut.u_seq.pass_update && u_bench.dut.u_seq.head_valid) begin
        stalls <= stalls + 1;
      end else if (u_bench.dut.u_seq.pass_update && u_bench.dut.u_seq.word_valid) begin
        holds <= holds + 1;
      end else begin
        bubbles <= bubbles + 1;
      end
    end
  end

  // a job with early termination off has the model's stall count
  always @(posedge u_bench.clk) begin
    if (u_bench.res_valid && u_bench.res_last) begin
      $display("job %0d: stalls %0d, holds %0d, bubbles %0d", u_bench.job_index, stalls, holds, bubbles);
      if (expected != 16'hFFFF && stalls != int'(expected)) begin
        $display("error: %0d stalls, expected %0d", stalls, expected);
        u_bench.errors++;
      end
    end
  end

endmodule
