module stats_wrap_formal (
  input clk,
  input reset_n,
  input phase,
  input clear,
  input valid,
  input ready,
  input last,
  input parity_ok,
  input error
);

  wire [31:0] cw_count;
  wire [31:0] fail_count;

  stats dut (
    .clk(clk),
    .reset_n(reset_n),
    .phase(phase),
    .clear(clear),
    .valid(valid),
    .ready(ready),
    .last(last),
    .parity_ok(parity_ok),
    .error(error),
    .cw_count(cw_count),
    .fail_count(fail_count)
  );

  // the counters from the ports alone, from any start state: they change only at edges that end a cycle with phase
  // at 0, by the beats taken at the two edges before, or only the last of them after a clear
  reg [2:0] steps = 3'd0;
  always @(posedge clk) begin
    if (steps != 3'd4) begin
      steps <= steps + 3'd1;
    end
  end

  wire beat = valid && ready && last;
  wire failure = beat && (!parity_ok || error);

  function [31:0] next_count(input [31:0] count, input cleared, input held, input add);
`ifdef SATURATE
    next_count = cleared ? {31'd0, add} : (count == 32'hffffffff ? count : count + {31'd0, held} + {31'd0, add});
`else
    next_count = (cleared ? 32'd0 : count + {31'd0, held}) + {31'd0, add};
`endif
  endfunction

  // a clear seen in a cycle with phase at 0 acts at its end, one seen with phase at 1 at the next edge
  reg clear_before;
  always @(posedge clk) begin
    clear_before <= clear;
  end
  wire clear_edge = clear && !clear_before;

  always @(posedge clk) begin
    if (steps >= 3'd1 && !$past(reset_n)) begin
      assert (cw_count == 32'd0);
      assert (fail_count == 32'd0);
    end
    if (steps >= 3'd1 && $past(reset_n) && $past(phase)) begin
      assert (cw_count == $past(cw_count));
      assert (fail_count == $past(fail_count));
    end
    if (steps == 3'd4 && $past(reset_n) && $past(reset_n, 2) && $past(reset_n, 3) && !$past(phase)
        && $past(phase, 2) && !$past(phase, 3)) begin
      assert (cw_count == next_count($past(cw_count), $past(clear_edge) || $past(clear_edge, 2),
                                     $past(beat, 3), $past(beat, 2)));
      assert (fail_count == next_count($past(fail_count), $past(clear_edge) || $past(clear_edge, 2),
                                       $past(failure, 3), $past(failure, 2)));

      // the wrap itself
      cover ($past(cw_count) == 32'hffffffff && cw_count == 32'd0);
      cover ($past(fail_count) == 32'hffffffff && fail_count == 32'd0);
    end
  end

endmodule
