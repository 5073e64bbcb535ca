module ldpc_top
  import ldpc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [15:0] m_axis_tuser,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  input  logic s_axil_aresetn,
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  output logic cfg_phase,
  output logic dec_pwr_req,
  input  logic dec_pgood
);

  localparam int ROWS = 4;
  localparam int UP_WIDTH = 63;
  localparam int DOWN_WIDTH = 19;

  // clocks and resets
  logic cfg_clk;
  logic divided_clock;
  logic phase;
  logic core_sync_n;
  logic north_sync_n;
  logic release_n;
  logic north_reset_n;
  logic cfg_async_n;
  logic cfg_sync_n;
  logic cfg_reset_n;

  // registers on clk
  logic enable;
  logic et_enable;
  logic power_request;
  logic [3:0] offset;
  logic [3:0] iter_limit;
  logic [4:0] slot_0;
  logic [4:0] slot_1;
  logic cw_valid;
  logic [7:0] cw_addr;
  logic [31:0] cw_data;

  // power
  logic pgood;
  logic request;
  logic clamp;
  logic engine_reset_n;
  logic clock_enable;
  logic power_on;
  logic engines_on;
  logic stopped;
  logic quiet;
  logic busy;
  logic lost;
  logic run;

  // south end
  logic credit_valid;
  logic [2:0] credit_engine;
  logic queue_pop;
  logic engine_pending;
  logic answer_pending;
  logic drained_south;
  logic push_valid;
  logic [2:0] push_engine;
  logic push_no_engine;
  logic [7:0] push_tag;
  logic [1:0] push_zsel;
  logic [1:0] push_rate;
  logic mark_valid;
  logic drained;
  logic m_valid;

  // north end
  logic run_north;
  logic engines_on_north;
  logic et_enable_north;
  logic [3:0] offset_north;
  logic [3:0] iter_limit_north;
  logic [4:0] slot_0_north;
  logic [4:0] slot_1_north;
  logic cw_valid_north;
  logic [7:0] cw_addr_north;
  logic [31:0] cw_data_north;
  logic queue_pop_north;
  logic start_allowed;
  logic head_valid;
  logic [127:0] head_data;
  logic [15:0] head_user;
  logic head_last;
  logic head_pop;
  logic start_valid;
  logic start_error;
  logic start_slot;
  logic [1:0] start_zsel;
  logic [1:0] start_rate;
  logic [3:0] start_limit;
  logic [7:0] start_tag;
  logic start_ready;
  logic beat_valid;
  logic [134:0] beat_data;
  logic [4:0] beat_column;
  logic [1:0] beat_sub;
  logic load_end;
  logic load_error;
  logic dispatch_push_valid;
  logic [2:0] dispatch_push_engine;
  logic dispatch_push_no_engine;
  logic [7:0] dispatch_push_tag;
  logic [1:0] dispatch_push_zsel;
  logic [1:0] dispatch_push_rate;
  logic dispatch_mark_valid;
  logic dispatch_drained;

  // spine, index r at station r, with the ends beyond station 0 and station 3 unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROWS:0] spine_reset_n;
  logic [ROWS:0] spine_clamp;
  logic [ROWS:0] spine_engine_reset_n;
  logic [ROWS:0] spine_clock_enable;
  logic [ROWS:0] spine_credit_valid;
  logic [ROWS:0][2:0] spine_credit_engine;
  logic [ROWS:0][UP_WIDTH-1:0] spine_relay_up;
  logic [ROWS:0][7:0] spine_idle_up;
  logic [ROWS:0][7:0] spine_ld_sel;
  logic [ROWS:0][1:0] spine_ld_kind;
  logic [ROWS:0][7:0] spine_ld_addr;
  logic [ROWS:0][134:0] spine_ld_data;
  logic [ROWS:0][DOWN_WIDTH-1:0] spine_relay_down;
  logic [ROWS:0] spine_res_valid;
  logic [ROWS:0][80:0] spine_res_data;
  logic [ROWS:0] spine_res_last;
  logic [ROWS:0] spine_res_parity_ok;
  logic [ROWS:0][3:0] spine_res_iters;
  logic [ROWS:0][7:0] spine_idle_down;
  /* verilator lint_on UNUSEDSIGNAL */

  // engine pins
  logic [7:0] engine_clk;
  logic [7:0] engine_rst_n;
  logic [7:0] engine_ld_sel;
  logic [7:0][1:0] engine_ld_kind;
  logic [7:0][7:0] engine_ld_addr;
  logic [7:0][134:0] engine_ld_data;
  logic [7:0] engine_res_credit;
  logic [7:0] engine_res_valid;
  logic [7:0][80:0] engine_res_data;
  logic [7:0] engine_res_last;
  logic [7:0] engine_res_parity_ok;
  logic [7:0][3:0] engine_res_iters;
  logic [7:0] engine_eng_idle;
  logic [7:0] engine_scan_en;
  logic [7:0][7:0] engine_scan_in;
  logic [7:0][7:0] engine_scan_out;

  // scan chains
  // Chain k passes chain k of every engine, north along the west column and south along the east one, from
  // the scan pins at the south end; the flow adds the top's own flops after the last engine.
  logic [7:0][7:0] chain_in;
  logic [7:0][7:0] chain_out;

  assign chain_in[6] = scan_in;
  assign chain_in[4] = chain_out[6];
  assign chain_in[2] = chain_out[4];
  assign chain_in[0] = chain_out[2];
  assign chain_in[1] = chain_out[0];
  assign chain_in[3] = chain_out[1];
  assign chain_in[5] = chain_out[3];
  assign chain_in[7] = chain_out[5];
  assign scan_out = chain_out[7];

  // reset synchronizers
  // rst_n enters one synchronizer at each end of the spine, so that tready at the north pins and tvalid at the
  // south pins drop at once without a path along the spine.
  reset_sync u_reset_sync_core (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_n(core_sync_n)
  );

  reset_sync u_reset_sync_north (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_n(north_sync_n)
  );

  assign cfg_async_n = rst_n && s_axil_aresetn;

  reset_sync u_reset_sync_cfg (
    .clk(cfg_clk),
    .reset_in_n(cfg_async_n),
    .reset_n(cfg_sync_n)
  );

  reset_release u_reset_release (
    .clk(clk),
    .sync_n(core_sync_n),
    .release_n(release_n)
  );

  // release_n is a clk register read on cfg_clk, timed as a full clk cycle
  assign cfg_reset_n = cfg_sync_n && release_n;

  // configuration clock
  clock_div u_clock_div (
    .clk(clk),
    .reset_n(core_sync_n),
    .divided(divided_clock),
    .phase(phase)
  );

  clock_mux u_clock_mux (
    .clock_0(divided_clock),
    .clock_1(clk),
    .select(test_mode),
    .clock(cfg_clk)
  );

  assign cfg_phase = phase;

  // registers
  regs u_regs (
    .cfg_clk(cfg_clk),
    .cfg_reset_n(cfg_reset_n),
    .handshake_n(cfg_sync_n),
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
    .clk(clk),
    .reset_n(release_n),
    .phase(phase),
    .enable(enable),
    .et_enable(et_enable),
    .power_request(power_request),
    .offset(offset),
    .iter_limit(iter_limit),
    .slot_0(slot_0),
    .slot_1(slot_1),
    .cw_valid(cw_valid),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .power_on(power_on),
    .drained(drained),
    .pgood(pgood),
    .busy(busy),
    .engine_idle(spine_idle_down[ROWS]),
    .lost(lost)
  );

  assign quiet = drained_south && !engine_pending;

  // dispatch's report of idle engines reaches the south after ENGINE_IDLE does, so DRAINED implies all ones there
  assign drained = power_on && stopped && quiet && !answer_pending;

  // power sequencer
  bit_sync u_pgood_sync (
    .clk(clk),
    .in(dec_pgood),
    .out(pgood)
  );

  pwr_seq u_pwr_seq (
    .clk(clk),
    .reset_n(release_n),
    .power_request(power_request),
    .enable(enable),
    .pgood(pgood),
    .quiet(quiet),
    .request(request),
    .clamp(clamp),
    .engine_reset_n(engine_reset_n),
    .clock_enable(clock_enable),
    .power_on(power_on),
    .engines_on(engines_on),
    .run(run),
    .stopped(stopped),
    .busy(busy),
    .lost(lost)
  );

  // test_mode holds VDD_DEC on through scan
  assign dec_pwr_req = request || test_mode;

  // spine, south end
  assign spine_reset_n[ROWS] = release_n;
  assign spine_clamp[ROWS] = clamp;
  assign spine_engine_reset_n[ROWS] = engine_reset_n;
  assign spine_clock_enable[ROWS] = clock_enable;
  assign spine_credit_valid[ROWS] = credit_valid;
  assign spine_credit_engine[ROWS] = credit_engine;
  assign spine_relay_up[ROWS] = {run, engines_on, et_enable, offset, iter_limit, slot_0, slot_1, cw_valid, cw_addr,
                                 cw_data, queue_pop};
  assign spine_idle_up[ROWS] = 8'd0;

  assign {push_valid, push_engine, push_no_engine, push_tag, push_zsel, push_rate, mark_valid, drained_south} =
      spine_relay_down[ROWS];

  // spine, north end
  assign north_reset_n = spine_reset_n[0];
  assign {run_north, engines_on_north, et_enable_north, offset_north, iter_limit_north, slot_0_north, slot_1_north,
          cw_valid_north, cw_addr_north, cw_data_north, queue_pop_north} = spine_relay_up[0];

  assign spine_relay_down[0] = {dispatch_push_valid, dispatch_push_engine, dispatch_push_no_engine, dispatch_push_tag,
                                dispatch_push_zsel, dispatch_push_rate, dispatch_mark_valid, dispatch_drained};
  assign spine_res_valid[0] = 1'b0;
  assign spine_res_data[0] = 81'd0;
  assign spine_res_last[0] = 1'b0;
  assign spine_res_parity_ok[0] = 1'b0;
  assign spine_res_iters[0] = 4'd0;
  assign spine_idle_down[0] = 8'd0;

  // stations, row 0 at the north
  ld_station #(
    .ROW(0),
    .UP_WIDTH(UP_WIDTH),
    .DOWN_WIDTH(DOWN_WIDTH)
  ) u_station_0 (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .reset_in_n(spine_reset_n[1]),
    .clamp_in(spine_clamp[1]),
    .engine_reset_in_n(spine_engine_reset_n[1]),
    .clock_enable_in(spine_clock_enable[1]),
    .credit_in_valid(spine_credit_valid[1]),
    .credit_in_engine(spine_credit_engine[1]),
    .relay_up_in(spine_relay_up[1]),
    .idle_up_in(spine_idle_up[1]),
    .reset_out_n(spine_reset_n[0]),
    .clamp_out(spine_clamp[0]),
    .engine_reset_out_n(spine_engine_reset_n[0]),
    .clock_enable_out(spine_clock_enable[0]),
    .credit_out_valid(spine_credit_valid[0]),
    .credit_out_engine(spine_credit_engine[0]),
    .relay_up_out(spine_relay_up[0]),
    .idle_up_out(spine_idle_up[0]),
    .ld_in_sel(spine_ld_sel[0]),
    .ld_in_kind(spine_ld_kind[0]),
    .ld_in_addr(spine_ld_addr[0]),
    .ld_in_data(spine_ld_data[0]),
    .relay_down_in(spine_relay_down[0]),
    .res_in_valid(spine_res_valid[0]),
    .res_in_data(spine_res_data[0]),
    .res_in_last(spine_res_last[0]),
    .res_in_parity_ok(spine_res_parity_ok[0]),
    .res_in_iters(spine_res_iters[0]),
    .idle_down_in(spine_idle_down[0]),
    .ld_out_sel(spine_ld_sel[1]),
    .ld_out_kind(spine_ld_kind[1]),
    .ld_out_addr(spine_ld_addr[1]),
    .ld_out_data(spine_ld_data[1]),
    .relay_down_out(spine_relay_down[1]),
    .res_out_valid(spine_res_valid[1]),
    .res_out_data(spine_res_data[1]),
    .res_out_last(spine_res_last[1]),
    .res_out_parity_ok(spine_res_parity_ok[1]),
    .res_out_iters(spine_res_iters[1]),
    .idle_down_out(spine_idle_down[1]),
    .engine_clk(engine_clk[0 +: 2]),
    .engine_rst_n(engine_rst_n[0 +: 2]),
    .engine_ld_sel(engine_ld_sel[0 +: 2]),
    .engine_ld_kind(engine_ld_kind[0 +: 2]),
    .engine_ld_addr(engine_ld_addr[0 +: 2]),
    .engine_ld_data(engine_ld_data[0 +: 2]),
    .engine_res_credit(engine_res_credit[0 +: 2]),
    .engine_res_valid(engine_res_valid[0 +: 2]),
    .engine_res_data(engine_res_data[0 +: 2]),
    .engine_res_last(engine_res_last[0 +: 2]),
    .engine_res_parity_ok(engine_res_parity_ok[0 +: 2]),
    .engine_res_iters(engine_res_iters[0 +: 2]),
    .engine_eng_idle(engine_eng_idle[0 +: 2]),
    .chain_in(chain_in[0 +: 2]),
    .chain_out(chain_out[0 +: 2]),
    .engine_scan_en(engine_scan_en[0 +: 2]),
    .engine_scan_in(engine_scan_in[0 +: 2]),
    .engine_scan_out(engine_scan_out[0 +: 2])
  );

  ld_station #(
    .ROW(1),
    .UP_WIDTH(UP_WIDTH),
    .DOWN_WIDTH(DOWN_WIDTH)
  ) u_station_1 (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .reset_in_n(spine_reset_n[2]),
    .clamp_in(spine_clamp[2]),
    .engine_reset_in_n(spine_engine_reset_n[2]),
    .clock_enable_in(spine_clock_enable[2]),
    .credit_in_valid(spine_credit_valid[2]),
    .credit_in_engine(spine_credit_engine[2]),
    .relay_up_in(spine_relay_up[2]),
    .idle_up_in(spine_idle_up[2]),
    .reset_out_n(spine_reset_n[1]),
    .clamp_out(spine_clamp[1]),
    .engine_reset_out_n(spine_engine_reset_n[1]),
    .clock_enable_out(spine_clock_enable[1]),
    .credit_out_valid(spine_credit_valid[1]),
    .credit_out_engine(spine_credit_engine[1]),
    .relay_up_out(spine_relay_up[1]),
    .idle_up_out(spine_idle_up[1]),
    .ld_in_sel(spine_ld_sel[1]),
    .ld_in_kind(spine_ld_kind[1]),
    .ld_in_addr(spine_ld_addr[1]),
    .ld_in_data(spine_ld_data[1]),
    .relay_down_in(spine_relay_down[1]),
    .res_in_valid(spine_res_valid[1]),
    .res_in_data(spine_res_data[1]),
    .res_in_last(spine_res_last[1]),
    .res_in_parity_ok(spine_res_parity_ok[1]),
    .res_in_iters(spine_res_iters[1]),
    .idle_down_in(spine_idle_down[1]),
    .ld_out_sel(spine_ld_sel[2]),
    .ld_out_kind(spine_ld_kind[2]),
    .ld_out_addr(spine_ld_addr[2]),
    .ld_out_data(spine_ld_data[2]),
    .relay_down_out(spine_relay_down[2]),
    .res_out_valid(spine_res_valid[2]),
    .res_out_data(spine_res_data[2]),
    .res_out_last(spine_res_last[2]),
    .res_out_parity_ok(spine_res_parity_ok[2]),
    .res_out_iters(spine_res_iters[2]),
    .idle_down_out(spine_idle_down[2]),
    .engine_clk(engine_clk[2 +: 2]),
    .engine_rst_n(engine_rst_n[2 +: 2]),
    .engine_ld_sel(engine_ld_sel[2 +: 2]),
    .engine_ld_kind(engine_ld_kind[2 +: 2]),
    .engine_ld_addr(engine_ld_addr[2 +: 2]),
    .engine_ld_data(engine_ld_data[2 +: 2]),
    .engine_res_credit(engine_res_credit[2 +: 2]),
    .engine_res_valid(engine_res_valid[2 +: 2]),
    .engine_res_data(engine_res_data[2 +: 2]),
    .engine_res_last(engine_res_last[2 +: 2]),
    .engine_res_parity_ok(engine_res_parity_ok[2 +: 2]),
    .engine_res_iters(engine_res_iters[2 +: 2]),
    .engine_eng_idle(engine_eng_idle[2 +: 2]),
    .chain_in(chain_in[2 +: 2]),
    .chain_out(chain_out[2 +: 2]),
    .engine_scan_en(engine_scan_en[2 +: 2]),
    .engine_scan_in(engine_scan_in[2 +: 2]),
    .engine_scan_out(engine_scan_out[2 +: 2])
  );

  ld_station #(
    .ROW(2),
    .UP_WIDTH(UP_WIDTH),
    .DOWN_WIDTH(DOWN_WIDTH)
  ) u_station_2 (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .reset_in_n(spine_reset_n[3]),
    .clamp_in(spine_clamp[3]),
    .engine_reset_in_n(spine_engine_reset_n[3]),
    .clock_enable_in(spine_clock_enable[3]),
    .credit_in_valid(spine_credit_valid[3]),
    .credit_in_engine(spine_credit_engine[3]),
    .relay_up_in(spine_relay_up[3]),
    .idle_up_in(spine_idle_up[3]),
    .reset_out_n(spine_reset_n[2]),
    .clamp_out(spine_clamp[2]),
    .engine_reset_out_n(spine_engine_reset_n[2]),
    .clock_enable_out(spine_clock_enable[2]),
    .credit_out_valid(spine_credit_valid[2]),
    .credit_out_engine(spine_credit_engine[2]),
    .relay_up_out(spine_relay_up[2]),
    .idle_up_out(spine_idle_up[2]),
    .ld_in_sel(spine_ld_sel[2]),
    .ld_in_kind(spine_ld_kind[2]),
    .ld_in_addr(spine_ld_addr[2]),
    .ld_in_data(spine_ld_data[2]),
    .relay_down_in(spine_relay_down[2]),
    .res_in_valid(spine_res_valid[2]),
    .res_in_data(spine_res_data[2]),
    .res_in_last(spine_res_last[2]),
    .res_in_parity_ok(spine_res_parity_ok[2]),
    .res_in_iters(spine_res_iters[2]),
    .idle_down_in(spine_idle_down[2]),
    .ld_out_sel(spine_ld_sel[3]),
    .ld_out_kind(spine_ld_kind[3]),
    .ld_out_addr(spine_ld_addr[3]),
    .ld_out_data(spine_ld_data[3]),
    .relay_down_out(spine_relay_down[3]),
    .res_out_valid(spine_res_valid[3]),
    .res_out_data(spine_res_data[3]),
    .res_out_last(spine_res_last[3]),
    .res_out_parity_ok(spine_res_parity_ok[3]),
    .res_out_iters(spine_res_iters[3]),
    .idle_down_out(spine_idle_down[3]),
    .engine_clk(engine_clk[4 +: 2]),
    .engine_rst_n(engine_rst_n[4 +: 2]),
    .engine_ld_sel(engine_ld_sel[4 +: 2]),
    .engine_ld_kind(engine_ld_kind[4 +: 2]),
    .engine_ld_addr(engine_ld_addr[4 +: 2]),
    .engine_ld_data(engine_ld_data[4 +: 2]),
    .engine_res_credit(engine_res_credit[4 +: 2]),
    .engine_res_valid(engine_res_valid[4 +: 2]),
    .engine_res_data(engine_res_data[4 +: 2]),
    .engine_res_last(engine_res_last[4 +: 2]),
    .engine_res_parity_ok(engine_res_parity_ok[4 +: 2]),
    .engine_res_iters(engine_res_iters[4 +: 2]),
    .engine_eng_idle(engine_eng_idle[4 +: 2]),
    .chain_in(chain_in[4 +: 2]),
    .chain_out(chain_out[4 +: 2]),
    .engine_scan_en(engine_scan_en[4 +: 2]),
    .engine_scan_in(engine_scan_in[4 +: 2]),
    .engine_scan_out(engine_scan_out[4 +: 2])
  );

  ld_station #(
    .ROW(3),
    .UP_WIDTH(UP_WIDTH),
    .DOWN_WIDTH(DOWN_WIDTH)
  ) u_station_3 (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .reset_in_n(spine_reset_n[4]),
    .clamp_in(spine_clamp[4]),
    .engine_reset_in_n(spine_engine_reset_n[4]),
    .clock_enable_in(spine_clock_enable[4]),
    .credit_in_valid(spine_credit_valid[4]),
    .credit_in_engine(spine_credit_engine[4]),
    .relay_up_in(spine_relay_up[4]),
    .idle_up_in(spine_idle_up[4]),
    .reset_out_n(spine_reset_n[3]),
    .clamp_out(spine_clamp[3]),
    .engine_reset_out_n(spine_engine_reset_n[3]),
    .clock_enable_out(spine_clock_enable[3]),
    .credit_out_valid(spine_credit_valid[3]),
    .credit_out_engine(spine_credit_engine[3]),
    .relay_up_out(spine_relay_up[3]),
    .idle_up_out(spine_idle_up[3]),
    .ld_in_sel(spine_ld_sel[3]),
    .ld_in_kind(spine_ld_kind[3]),
    .ld_in_addr(spine_ld_addr[3]),
    .ld_in_data(spine_ld_data[3]),
    .relay_down_in(spine_relay_down[3]),
    .res_in_valid(spine_res_valid[3]),
    .res_in_data(spine_res_data[3]),
    .res_in_last(spine_res_last[3]),
    .res_in_parity_ok(spine_res_parity_ok[3]),
    .res_in_iters(spine_res_iters[3]),
    .idle_down_in(spine_idle_down[3]),
    .ld_out_sel(spine_ld_sel[4]),
    .ld_out_kind(spine_ld_kind[4]),
    .ld_out_addr(spine_ld_addr[4]),
    .ld_out_data(spine_ld_data[4]),
    .relay_down_out(spine_relay_down[4]),
    .res_out_valid(spine_res_valid[4]),
    .res_out_data(spine_res_data[4]),
    .res_out_last(spine_res_last[4]),
    .res_out_parity_ok(spine_res_parity_ok[4]),
    .res_out_iters(spine_res_iters[4]),
    .idle_down_out(spine_idle_down[4]),
    .engine_clk(engine_clk[6 +: 2]),
    .engine_rst_n(engine_rst_n[6 +: 2]),
    .engine_ld_sel(engine_ld_sel[6 +: 2]),
    .engine_ld_kind(engine_ld_kind[6 +: 2]),
    .engine_ld_addr(engine_ld_addr[6 +: 2]),
    .engine_ld_data(engine_ld_data[6 +: 2]),
    .engine_res_credit(engine_res_credit[6 +: 2]),
    .engine_res_valid(engine_res_valid[6 +: 2]),
    .engine_res_data(engine_res_data[6 +: 2]),
    .engine_res_last(engine_res_last[6 +: 2]),
    .engine_res_parity_ok(engine_res_parity_ok[6 +: 2]),
    .engine_res_iters(engine_res_iters[6 +: 2]),
    .engine_eng_idle(engine_eng_idle[6 +: 2]),
    .chain_in(chain_in[6 +: 2]),
    .chain_out(chain_out[6 +: 2]),
    .engine_scan_en(engine_scan_en[6 +: 2]),
    .engine_scan_in(engine_scan_in[6 +: 2]),
    .engine_scan_out(engine_scan_out[6 +: 2])
  );

  // engines, even index west and odd index east, row i / 2
  ldpc_engine u_engine_0 (
    .clk(engine_clk[0]),
    .rst_n(engine_rst_n[0]),
    .ld_sel(engine_ld_sel[0]),
    .ld_kind(engine_ld_kind[0]),
    .ld_addr(engine_ld_addr[0]),
    .ld_data(engine_ld_data[0]),
    .res_credit(engine_res_credit[0]),
    .res_valid(engine_res_valid[0]),
    .res_data(engine_res_data[0]),
    .res_last(engine_res_last[0]),
    .res_parity_ok(engine_res_parity_ok[0]),
    .res_iters(engine_res_iters[0]),
    .eng_idle(engine_eng_idle[0]),
    .scan_en(engine_scan_en[0]),
    .scan_in(engine_scan_in[0]),
    .scan_out(engine_scan_out[0])
  );

  ldpc_engine u_engine_1 (
    .clk(engine_clk[1]),
    .rst_n(engine_rst_n[1]),
    .ld_sel(engine_ld_sel[1]),
    .ld_kind(engine_ld_kind[1]),
    .ld_addr(engine_ld_addr[1]),
    .ld_data(engine_ld_data[1]),
    .res_credit(engine_res_credit[1]),
    .res_valid(engine_res_valid[1]),
    .res_data(engine_res_data[1]),
    .res_last(engine_res_last[1]),
    .res_parity_ok(engine_res_parity_ok[1]),
    .res_iters(engine_res_iters[1]),
    .eng_idle(engine_eng_idle[1]),
    .scan_en(engine_scan_en[1]),
    .scan_in(engine_scan_in[1]),
    .scan_out(engine_scan_out[1])
  );

  ldpc_engine u_engine_2 (
    .clk(engine_clk[2]),
    .rst_n(engine_rst_n[2]),
    .ld_sel(engine_ld_sel[2]),
    .ld_kind(engine_ld_kind[2]),
    .ld_addr(engine_ld_addr[2]),
    .ld_data(engine_ld_data[2]),
    .res_credit(engine_res_credit[2]),
    .res_valid(engine_res_valid[2]),
    .res_data(engine_res_data[2]),
    .res_last(engine_res_last[2]),
    .res_parity_ok(engine_res_parity_ok[2]),
    .res_iters(engine_res_iters[2]),
    .eng_idle(engine_eng_idle[2]),
    .scan_en(engine_scan_en[2]),
    .scan_in(engine_scan_in[2]),
    .scan_out(engine_scan_out[2])
  );

  ldpc_engine u_engine_3 (
    .clk(engine_clk[3]),
    .rst_n(engine_rst_n[3]),
    .ld_sel(engine_ld_sel[3]),
    .ld_kind(engine_ld_kind[3]),
    .ld_addr(engine_ld_addr[3]),
    .ld_data(engine_ld_data[3]),
    .res_credit(engine_res_credit[3]),
    .res_valid(engine_res_valid[3]),
    .res_data(engine_res_data[3]),
    .res_last(engine_res_last[3]),
    .res_parity_ok(engine_res_parity_ok[3]),
    .res_iters(engine_res_iters[3]),
    .eng_idle(engine_eng_idle[3]),
    .scan_en(engine_scan_en[3]),
    .scan_in(engine_scan_in[3]),
    .scan_out(engine_scan_out[3])
  );

  ldpc_engine u_engine_4 (
    .clk(engine_clk[4]),
    .rst_n(engine_rst_n[4]),
    .ld_sel(engine_ld_sel[4]),
    .ld_kind(engine_ld_kind[4]),
    .ld_addr(engine_ld_addr[4]),
    .ld_data(engine_ld_data[4]),
    .res_credit(engine_res_credit[4]),
    .res_valid(engine_res_valid[4]),
    .res_data(engine_res_data[4]),
    .res_last(engine_res_last[4]),
    .res_parity_ok(engine_res_parity_ok[4]),
    .res_iters(engine_res_iters[4]),
    .eng_idle(engine_eng_idle[4]),
    .scan_en(engine_scan_en[4]),
    .scan_in(engine_scan_in[4]),
    .scan_out(engine_scan_out[4])
  );

  ldpc_engine u_engine_5 (
    .clk(engine_clk[5]),
    .rst_n(engine_rst_n[5]),
    .ld_sel(engine_ld_sel[5]),
    .ld_kind(engine_ld_kind[5]),
    .ld_addr(engine_ld_addr[5]),
    .ld_data(engine_ld_data[5]),
    .res_credit(engine_res_credit[5]),
    .res_valid(engine_res_valid[5]),
    .res_data(engine_res_data[5]),
    .res_last(engine_res_last[5]),
    .res_parity_ok(engine_res_parity_ok[5]),
    .res_iters(engine_res_iters[5]),
    .eng_idle(engine_eng_idle[5]),
    .scan_en(engine_scan_en[5]),
    .scan_in(engine_scan_in[5]),
    .scan_out(engine_scan_out[5])
  );

  ldpc_engine u_engine_6 (
    .clk(engine_clk[6]),
    .rst_n(engine_rst_n[6]),
    .ld_sel(engine_ld_sel[6]),
    .ld_kind(engine_ld_kind[6]),
    .ld_addr(engine_ld_addr[6]),
    .ld_data(engine_ld_data[6]),
    .res_credit(engine_res_credit[6]),
    .res_valid(engine_res_valid[6]),
    .res_data(engine_res_data[6]),
    .res_last(engine_res_last[6]),
    .res_parity_ok(engine_res_parity_ok[6]),
    .res_iters(engine_res_iters[6]),
    .eng_idle(engine_eng_idle[6]),
    .scan_en(engine_scan_en[6]),
    .scan_in(engine_scan_in[6]),
    .scan_out(engine_scan_out[6])
  );

  ldpc_engine u_engine_7 (
    .clk(engine_clk[7]),
    .rst_n(engine_rst_n[7]),
    .ld_sel(engine_ld_sel[7]),
    .ld_kind(engine_ld_kind[7]),
    .ld_addr(engine_ld_addr[7]),
    .ld_data(engine_ld_data[7]),
    .res_credit(engine_res_credit[7]),
    .res_valid(engine_res_valid[7]),
    .res_data(engine_res_data[7]),
    .res_last(engine_res_last[7]),
    .res_parity_ok(engine_res_parity_ok[7]),
    .res_iters(engine_res_iters[7]),
    .eng_idle(engine_eng_idle[7]),
    .scan_en(engine_scan_en[7]),
    .scan_in(engine_scan_in[7]),
    .scan_out(engine_scan_out[7])
  );
  // input
  llr_in u_llr_in (
    .clk(clk),
    .reset_n(north_reset_n),
    .handshake_n(north_sync_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .start_allowed(start_allowed),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_user(head_user),
    .head_last(head_last),
    .head_pop(head_pop)
  );

  llr_pack u_llr_pack (
    .clk(clk),
    .reset_n(north_reset_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_user(head_user),
    .head_last(head_last),
    .head_pop(head_pop),
    .slot_0(slot_0_north),
    .slot_1(slot_1_north),
    .iter_limit(iter_limit_north),
    .start_valid(start_valid),
    .start_error(start_error),
    .start_slot(start_slot),
    .start_zsel(start_zsel),
    .start_rate(start_rate),
    .start_limit(start_limit),
    .start_tag(start_tag),
    .start_ready(start_ready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_column(beat_column),
    .beat_sub(beat_sub),
    .load_end(load_end),
    .load_error(load_error)
  );

  dispatch u_dispatch (
    .clk(clk),
    .reset_n(north_reset_n),
    .run(run_north),
    .engines_on(engines_on_north),
    .et_enable(et_enable_north),
    .offset(offset_north),
    .engine_idle(spine_idle_up[0]),
    .queue_pop(queue_pop_north),
    .cw_valid(cw_valid_north),
    .cw_addr(cw_addr_north),
    .cw_data(cw_data_north),
    .start_valid(start_valid),
    .start_error(start_error),
    .start_slot(start_slot),
    .start_zsel(start_zsel),
    .start_rate(start_rate),
    .start_limit(start_limit),
    .start_tag(start_tag),
    .start_ready(start_ready),
    .start_allowed(start_allowed),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_column(beat_column),
    .beat_sub(beat_sub),
    .load_end(load_end),
    .load_error(load_error),
    .ld_sel(spine_ld_sel[0]),
    .ld_kind(spine_ld_kind[0]),
    .ld_addr(spine_ld_addr[0]),
    .ld_data(spine_ld_data[0]),
    .push_valid(dispatch_push_valid),
    .push_engine(dispatch_push_engine),
    .push_no_engine(dispatch_push_no_engine),
    .push_tag(dispatch_push_tag),
    .push_zsel(dispatch_push_zsel),
    .push_rate(dispatch_push_rate),
    .mark_valid(dispatch_mark_valid),
    .drained(dispatch_drained)
  );

  // output
  gather u_gather (
    .clk(clk),
    .reset_n(release_n),
    .scan_en(scan_en),
    .engines_on(engines_on),
    .lost(lost),
    .res_valid(spine_res_valid[ROWS]),
    .res_data(spine_res_data[ROWS]),
    .res_last(spine_res_last[ROWS]),
    .res_parity_ok(spine_res_parity_ok[ROWS]),
    .res_iters(spine_res_iters[ROWS]),
    .push_valid(push_valid),
    .push_engine(push_engine),
    .push_no_engine(push_no_engine),
    .push_tag(push_tag),
    .push_zsel(push_zsel),
    .push_rate(push_rate),
    .mark_valid(mark_valid),
    .credit_valid(credit_valid),
    .credit_engine(credit_engine),
    .queue_pop(queue_pop),
    .engine_pending(engine_pending),
    .answer_pending(answer_pending),
    .m_valid(m_valid),
    .m_ready(m_axis_tready),
    .m_data(m_axis_tdata),
    .m_user(m_axis_tuser),
    .m_last(m_axis_tlast)
  );

  assign m_axis_tvalid = m_valid && core_sync_n;

endmodule
