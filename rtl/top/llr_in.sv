module llr_in (
  input  logic clk,
  input  logic reset_n,
  input  logic handshake_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  input  logic start_allowed,

  output logic head_valid,
  output logic [127:0] head_data,
  output logic [15:0] head_user,
  output logic head_last,
  input  logic head_pop
);

  localparam int BEAT = 145;
  localparam int DEPTH = 3;

  // The pins go straight into capture registers that load in every cycle, and a beat accepted at the pins enters a
  // queue of three beats one cycle later. Entry 0 is the head. TREADY comes from a register, and it is 1 only where
  // the queue has room for the beat in the capture register, a beat accepted in this cycle and one in the next.
  logic ready_q;
  logic at_boundary;
  logic capture_valid;
  logic [BEAT-1:0] capture;
  logic [DEPTH-1:0] valid;
  logic [BEAT-1:0] entry [DEPTH];
  logic in_fire;
  logic pop;
  logic [1:0] kept;
  (* keep *) logic room;
  logic boundary_clear;

  assign s_axis_tready = ready_q && handshake_n;
  assign in_fire = s_axis_tvalid && s_axis_tready;
  assign pop = valid[0] && head_pop;

  // entries left after a pop; the queue fills from entry 0
  assign kept = 2'(valid[0]) + 2'(valid[1]) + 2'(valid[2]) - 2'(pop);
  // Room is counted as if TREADY in this cycle took a beat, so that tvalid stays out of it, and the kept net
  // stops synthesis from folding the count in behind the pins. Only tlast and tvalid then reach TREADY's register,
  // through the boundary decision.
  assign room = 3'(kept) + 3'(capture_valid) + 3'(s_axis_tready) < 3'(DEPTH);
  assign boundary_clear = in_fire ? !s_axis_tlast : !at_boundary;

  // the data capture registers load without looking at tvalid, which keeps the pins' fanout at one register each
  always_ff @(posedge clk) begin
    capture <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  // The first beat of a codeword is offered only while dispatch can start one. The gate is one cycle old, so
  // llr_pack makes the final decision when the beat reaches the head.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      at_boundary <= 1'b1;
      capture_valid <= 1'b0;
      valid <= '0;
    end else begin
      ready_q <= room && (start_allowed || boundary_clear);
      at_boundary <= in_fire ? s_axis_tlast : at_boundary;
      capture_valid <= in_fire;
      for (int index = 0; index < DEPTH; index++) begin
        valid[index] <= (2'(index) < kept) || ((2'(index) == kept) && capture_valid);
      end
    end
  end

  // each entry keeps its beat, takes the next entry's after a pop, or takes the captured beat
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (2'(index) < kept) begin
        if (pop) begin
          entry[index] <= (index + 1 < DEPTH) ? entry[(index + 1) % DEPTH] : entry[index];
        end
      end else if (2'(index) == kept) begin
        entry[index] <= capture;
      end
    end
  end

  assign head_valid = valid[0];
  assign {head_last, head_user, head_data} = entry[0];

endmodule
