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
  logic pop;
  logic [1:0] kept;
  (* keep *) logic room;
  // register-side terms of the TREADY and TLAST-tracking registers, kept so that TVALID and TLAST select between them
  // in the last gates ahead of the registers (the reset is folded into them)
  (* keep *) logic taking;
  (* keep *) logic ready_stay;
  (* keep *) logic ready_more;
  (* keep *) logic ready_last;
  (* keep *) logic ready_taken;
  logic ready_next;
  (* keep *) logic boundary_stay;

  assign s_axis_tready = ready_q && handshake_n;
  assign pop = valid[0] && head_pop;

  // entries left after a pop; the queue fills from entry 0
  assign kept = 2'(valid[0]) + 2'(valid[1]) + 2'(valid[2]) - 2'(pop);
  // Room is counted as if TREADY in this cycle took a beat, so that tvalid stays out of it, and the kept net
  // stops synthesis from folding the count in behind the pins.
  assign room = 3'(kept) + 3'(capture_valid) + 3'(s_axis_tready) < 3'(DEPTH);

  // Next TREADY: with room, it stays 1 while dispatch can start a codeword; otherwise it is 1 inside a codeword,
  // that is after a beat that is not the last or, with no beat taken, away from a boundary. Written as a choice of
  // TVALID and TLAST between three terms of the registers, TREADY in this cycle (taking) among them, so that the
  // pins meet those terms in the last gates (synthesis may still restructure the gates between kept nets).
  assign taking = s_axis_tready && reset_n;
  assign ready_stay = reset_n && room && (start_allowed || !at_boundary);
  assign ready_more = taking ? reset_n && room : ready_stay;
  assign ready_last = taking ? reset_n && room && start_allowed : ready_stay;
  // TLAST's choice is kept apart from TVALID's, and TVALID selects in one and-or cell ahead of the register: with
  // both choices in one cone, synthesis gave TVALID three gates to TREADY (108 ps at SS), kept nets or not, and the
  // register missed setup at SS
  assign ready_taken = s_axis_tlast ? ready_last : ready_more;
  select_gate u_ready_select (
    .select(s_axis_tvalid),
    .when_1(ready_taken),
    .when_0(ready_stay),
    .out(ready_next)
  );
  assign boundary_stay = at_boundary || !reset_n;

  // the data capture registers load without looking at tvalid, which keeps the pins' fanout at one register each
  always_ff @(posedge clk) begin
    capture <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  // The first beat of a codeword is offered only while dispatch can start one. The gate is one cycle old, so
  // llr_pack makes the final decision when the beat reaches the head. The reset is in the register terms (TREADY 0,
  // boundary 1), so no reset gate follows the pins' selection.
  always_ff @(posedge clk) begin
    ready_q <= ready_next;
    at_boundary <= (s_axis_tvalid && taking) ? s_axis_tlast : boundary_stay;
    capture_valid <= s_axis_tvalid && taking;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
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
