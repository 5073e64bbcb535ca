module dispatch
  import ldpc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic run,
  input  logic engines_on,
  input  logic et_enable,
  input  logic [3:0] offset,
  input  logic [7:0] engine_idle,
  input  logic queue_pop,

  input  logic cw_valid,
  input  logic [7:0] cw_addr,
  input  logic [31:0] cw_data,

  input  logic start_valid,
  input  logic start_error,
  input  logic start_slot,
  input  logic [1:0] start_zsel,
  input  logic [1:0] start_rate,
  input  logic [3:0] start_limit,
  input  logic [7:0] start_tag,
  output logic start_ready,
  output logic start_allowed,

  input  logic beat_valid,
  input  logic [134:0] beat_data,
  input  logic [4:0] beat_column,
  input  logic [1:0] beat_sub,
  input  logic load_end,
  input  logic load_error,

  output logic [7:0] ld_sel,
  output logic [1:0] ld_kind,
  output logic [7:0] ld_addr,
  output logic [134:0] ld_data,

  output logic push_valid,
  output logic [2:0] push_engine,
  output logic push_no_engine,
  output logic [7:0] push_tag,
  output logic [1:0] push_zsel,
  output logic [1:0] push_rate,
  output logic mark_valid,
  output logic drained
);

  localparam int QUEUE_DEPTH = 8;

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_SEND,
    LOAD_CUT
  } load_state_t;

  logic [7:0] reserved;
  logic [7:0] idle;
  logic [7:0] available;
  logic [2:0] pointer;
  logic [2:0] choice;
  logic any_available;
  logic [3:0] queue_count;
  logic room;
  load_state_t load_state;
  logic load_active;
  logic [2:0] load_engine;
  logic grant;
  logic grant_engine;
  logic [HEADER_WIDTH-1:0] header;

  assign available = idle & ~reserved;
  assign any_available = available != 8'd0;
  assign room = queue_count < 4'(QUEUE_DEPTH);

  // round robin from the engine after the last one chosen
  always_comb begin
    choice = pointer;
    for (int step = 7; step >= 0; step--) begin
      if (available[3'(int'(pointer) + step)]) begin
        choice = 3'(int'(pointer) + step);
      end
    end
  end

  // a control word write comes only while drained, and it takes the bus ahead of a start
  assign start_ready = run && room && (start_error || any_available) && !cw_valid;
  assign grant = start_valid && start_ready;
  assign grant_engine = grant && !start_error;

  assign header = {et_enable, offset, start_limit, start_rate, start_zsel, start_slot};

  // engines in use, from the start until the engine reports busy
  // The idle flags from the spine are registered here first, so that the start decision runs from registers at the
  // north end and not from station 0's.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 8'd0;
      reserved <= 8'd0;
      pointer <= 3'd0;
    end else begin
      idle <= engine_idle;
      reserved <= reserved & idle;
      if (grant_engine) begin
        reserved[choice] <= 1'b1;
        pointer <= choice + 3'd1;
      end
    end
  end

  // order queue occupancy, freed by gather
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= 4'd0;
    end else begin
      queue_count <= queue_count + 4'(grant) - 4'(queue_pop);
    end
  end

  // load in progress
  // A loss of the engines cuts the load. llr_pack keeps consuming the codeword, and its beats go nowhere.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_state <= LOAD_IDLE;
    end else if (grant_engine) begin
      load_state <= LOAD_SEND;
    end else if (load_end) begin
      load_state <= LOAD_IDLE;
    end else if ((load_state == LOAD_SEND) && !engines_on) begin
      load_state <= LOAD_CUT;
    end
  end

  assign load_active = load_state != LOAD_IDLE;

  // the choice is followed while no load runs and taken at every start, since a start can share its cycle with the
  // end of the load before
  always_ff @(posedge clk) begin
    if (grant_engine || !load_active) begin
      load_engine <= choice;
    end
  end

  // load bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ld_sel <= 8'd0;
    end else if (cw_valid) begin
      ld_sel <= 8'hff;
    end else if (grant_engine) begin
      ld_sel <= 8'd1 << choice;
    end else if (beat_valid && (load_state == LOAD_SEND)) begin
      ld_sel <= 8'd1 << load_engine;
    end else begin
      ld_sel <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (cw_valid) begin
      ld_kind <= KIND_CONTROL;
      ld_addr <= cw_addr;
      ld_data <= {103'd0, cw_data};
    end else if (grant_engine) begin
      ld_kind <= KIND_HEADER;
      ld_addr <= 8'd0;
      ld_data <= {{(LOAD_DATA_WIDTH - HEADER_WIDTH){1'b0}}, header};
    end else begin
      ld_kind <= KIND_LLR;
      ld_addr <= {1'b0, beat_sub, beat_column};
      ld_data <= beat_data;
    end
  end

  // queue entries and status for gather
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_valid <= 1'b0;
      mark_valid <= 1'b0;
      start_allowed <= 1'b0;
      drained <= 1'b0;
    end else begin
      push_valid <= grant;
      mark_valid <= load_end && load_error;
      start_allowed <= run && room && any_available;
      drained <= !run && !load_active && (available == 8'hff);
    end
  end

  // taken in every cycle, push_valid marks the one that counts
  always_ff @(posedge clk) begin
    push_engine <= choice;
    push_no_engine <= start_error;
    push_tag <= start_tag;
    push_zsel <= start_zsel;
    push_rate <= start_rate;
  end

endmodule
