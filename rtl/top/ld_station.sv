module ld_station #(
  parameter int ROW = 0,
  parameter int UP_WIDTH = 1,
  parameter int DOWN_WIDTH = 1
) (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,

  // from the south
  input  logic reset_in_n,
  input  logic clamp_in,
  input  logic engine_reset_in_n,
  input  logic clock_enable_in,
  input  logic credit_in_valid,
  input  logic [2:0] credit_in_engine,
  input  logic [UP_WIDTH-1:0] relay_up_in,
  input  logic [7:0] idle_up_in,

  // to the north
  output logic reset_out_n,
  output logic clamp_out,
  output logic engine_reset_out_n,
  output logic clock_enable_out,
  output logic credit_out_valid,
  output logic [2:0] credit_out_engine,
  output logic [UP_WIDTH-1:0] relay_up_out,
  output logic [7:0] idle_up_out,

  // from the north
  input  logic [7:0] ld_in_sel,
  input  logic [1:0] ld_in_kind,
  input  logic [7:0] ld_in_addr,
  input  logic [134:0] ld_in_data,
  input  logic [DOWN_WIDTH-1:0] relay_down_in,
  input  logic res_in_valid,
  input  logic [80:0] res_in_data,
  input  logic res_in_last,
  input  logic res_in_parity_ok,
  input  logic [3:0] res_in_iters,
  input  logic [7:0] idle_down_in,

  // to the south
  output logic [7:0] ld_out_sel,
  output logic [1:0] ld_out_kind,
  output logic [7:0] ld_out_addr,
  output logic [134:0] ld_out_data,
  output logic [DOWN_WIDTH-1:0] relay_down_out,
  output logic res_out_valid,
  output logic [80:0] res_out_data,
  output logic res_out_last,
  output logic res_out_parity_ok,
  output logic [3:0] res_out_iters,
  output logic [7:0] idle_down_out,

  // west engine at index 0, east engine at index 1
  output logic [1:0] engine_clk,
  output logic [1:0] engine_rst_n,
  output logic [1:0] engine_ld_sel,
  output logic [1:0][1:0] engine_ld_kind,
  output logic [1:0][7:0] engine_ld_addr,
  output logic [1:0][134:0] engine_ld_data,
  output logic [1:0] engine_res_credit,
  input  logic [1:0] engine_res_valid,
  input  logic [1:0][80:0] engine_res_data,
  input  logic [1:0] engine_res_last,
  input  logic [1:0] engine_res_parity_ok,
  input  logic [1:0][3:0] engine_res_iters,
  input  logic [1:0] engine_eng_idle,

  // scan chains through the two engines
  input  logic [1:0][7:0] chain_in,
  output logic [1:0][7:0] chain_out,
  output logic [1:0] engine_scan_en,
  output logic [1:0][7:0] engine_scan_in,
  input  logic [1:0][7:0] engine_scan_out
);

  localparam int WEST = 2 * ROW;

  logic reset_n;
  logic clamp_q;
  logic engine_reset_q_n;
  logic clock_enable_q;
  logic open;
  logic [1:0] credit_q;

  logic [1:0] res_valid;
  logic [1:0][80:0] res_data;
  logic [1:0] res_last;
  logic [1:0] res_parity_ok;
  logic [1:0][3:0] res_iters;
  logic [1:0] eng_idle;
  logic [1:0][7:0] scan_out;

  logic [80:0] merged_data;
  logic [3:0] merged_iters;
  logic [7:0] idle_up_next;
  logic [7:0] idle_down_next;

  // station reset, one stage of the pipeline that carries the release north
  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

  assign reset_out_n = reset_n;

  // power controls
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clamp_q <= 1'b1;
      engine_reset_q_n <= 1'b0;
      clock_enable_q <= 1'b0;
    end else begin
      clamp_q <= clamp_in;
      engine_reset_q_n <= engine_reset_in_n;
      clock_enable_q <= clock_enable_in;
    end
  end

  assign clamp_out = clamp_q;
  assign engine_reset_out_n = engine_reset_q_n;
  assign clock_enable_out = clock_enable_q;

  // test_mode holds the clamps open after the register, so scan shift never clamps an engine chain
  assign open = !clamp_q || test_mode;

  // credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_out_valid <= 1'b0;
      credit_q <= 2'b00;
    end else begin
      credit_out_valid <= credit_in_valid;
      credit_q[0] <= credit_in_valid && (credit_in_engine == 3'(WEST));
      credit_q[1] <= credit_in_valid && (credit_in_engine == 3'(WEST + 1));
    end
  end

  always_ff @(posedge clk) begin
    credit_out_engine <= credit_in_engine;
  end

  // relays
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      relay_up_out <= '0;
      relay_down_out <= '0;
    end else begin
      relay_up_out <= relay_up_in;
      relay_down_out <= relay_down_in;
    end
  end

  // load bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ld_out_sel <= 8'd0;
    end else begin
      ld_out_sel <= ld_in_sel;
    end
  end

  always_ff @(posedge clk) begin
    ld_out_kind <= ld_in_kind;
    ld_out_addr <= ld_in_addr;
    ld_out_data <= ld_in_data;
  end

  // engine pins
  for (genvar k = 0; k < 2; k++) begin : g_engine
    clock_gate u_clock_gate (
      .clock(clk),
      .enable(clock_enable_q),
      .test_enable(scan_en),
      .gated_clock(engine_clk[k])
    );

    assign engine_rst_n[k] = engine_reset_q_n;

    iso u_iso (
      .open(open),
      .engine_res_valid(engine_res_valid[k]),
      .engine_res_data(engine_res_data[k]),
      .engine_res_last(engine_res_last[k]),
      .engine_res_parity_ok(engine_res_parity_ok[k]),
      .engine_res_iters(engine_res_iters[k]),
      .engine_eng_idle(engine_eng_idle[k]),
      .engine_scan_out(engine_scan_out[k]),
      .res_valid(res_valid[k]),
      .res_data(res_data[k]),
      .res_last(res_last[k]),
      .res_parity_ok(res_parity_ok[k]),
      .res_iters(res_iters[k]),
      .eng_idle(eng_idle[k]),
      .scan_out(scan_out[k]),
      .ld_sel(ld_out_sel[WEST + k]),
      .ld_kind(ld_out_kind),
      .ld_addr(ld_out_addr),
      .ld_data(ld_out_data),
      .res_credit(credit_q[k]),
      .scan_en(scan_en),
      .scan_in(chain_in[k]),
      .engine_ld_sel(engine_ld_sel[k]),
      .engine_ld_kind(engine_ld_kind[k]),
      .engine_ld_addr(engine_ld_addr[k]),
      .engine_ld_data(engine_ld_data[k]),
      .engine_res_credit(engine_res_credit[k]),
      .engine_scan_en(engine_scan_en[k]),
      .engine_scan_in(engine_scan_in[k])
    );

    // a lockup latch after each clamped chain, where the chain leaves the engine's clock branch
    for (genvar i = 0; i < 8; i++) begin : g_lockup
      scan_lockup u_lockup (
        .clock(clk),
        .in(scan_out[k][i]),
        .out(chain_out[k][i])
      );
    end
  end

  // result bus
  // Gather grants credits to one engine at a time, so at most one beat is on the bus in a cycle and the rows merge
  // by OR.
  assign merged_data = res_in_data | ({81{res_valid[0]}} & res_data[0]) | ({81{res_valid[1]}} & res_data[1]);
  assign merged_iters = res_in_iters | ({4{res_valid[0]}} & res_iters[0]) | ({4{res_valid[1]}} & res_iters[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_out_valid <= 1'b0;
    end else begin
      res_out_valid <= res_in_valid || res_valid[0] || res_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    res_out_data <= merged_data;
    res_out_iters <= merged_iters;
    res_out_last <= res_in_last || (res_valid[0] && res_last[0]) || (res_valid[1] && res_last[1]);
    res_out_parity_ok <= res_in_parity_ok || (res_valid[0] && res_parity_ok[0]) || (res_valid[1] && res_parity_ok[1]);
  end

  // idle flags, north to dispatch and south to the registers
  always_comb begin
    idle_up_next = idle_up_in;
    idle_down_next = idle_down_in;
    idle_up_next[WEST +: 2] = eng_idle;
    idle_down_next[WEST +: 2] = eng_idle;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_up_out <= 8'd0;
      idle_down_out <= 8'd0;
    end else begin
      idle_up_out <= idle_up_next;
      idle_down_out <= idle_down_next;
    end
  end

endmodule
