module llr_pack
  import ldpc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic head_valid,
  input  logic [127:0] head_data,
  input  logic [15:0] head_user,
  input  logic head_last,
  output logic head_pop,

  input  logic [4:0] slot_0,
  input  logic [4:0] slot_1,
  input  logic [3:0] iter_limit,

  output logic start_valid,
  output logic start_error,
  output logic start_slot,
  output logic [1:0] start_zsel,
  output logic [1:0] start_rate,
  output logic [3:0] start_limit,
  output logic [7:0] start_tag,
  input  logic start_ready,

  output logic beat_valid,
  output logic [134:0] beat_data,
  output logic [4:0] beat_column,
  output logic [1:0] beat_sub,

  output logic load_end,
  output logic load_error
);

  localparam int BEAT_BITS = 135;
  localparam int HOLD_BITS = 262;

  typedef enum logic [1:0] {
    IN_IDLE,
    IN_TAKE,
    IN_DROP
  } in_state_t;

  in_state_t in_state;
  logic out_active;
  logic fill;
  logic [HOLD_BITS-1:0] hold;
  logic [8:0] level;
  logic [6:0] in_count;
  logic [6:0] in_expected;
  logic [6:0] out_count;
  logic [6:0] out_total;
  logic [1:0] sub_last;

  logic [1:0] length;
  logic [1:0] rate;
  logic [3:0] limit;
  logic match_0;
  logic match_1;
  logic error;
  logic checked;
  logic checked_error;
  logic checked_slot;
  logic [3:0] checked_limit;
  logic grant;
  logic take;
  logic emit;
  logic expected_last;
  logic [HOLD_BITS-1:0] hold_after;
  logic [8:0] level_after;
  logic [HOLD_BITS-1:0] shifted;

  // first beat of a codeword
  // The slot match and the effective limit are decoded from the head beat and registered, and the beat is offered
  // for a start only in a cycle after one in which it stood at the head unpopped, so that the decision reaches
  // dispatch, the hold register's load enable and llr_in's head from registers. A first beat therefore waits at
  // least one cycle at the head, and SLOT0, SLOT1 and ITER_LIMIT are taken one cycle before the start.
  assign length = head_user[TUSER_LENGTH_LSB +: 2];
  assign rate = head_user[TUSER_RATE_LSB +: 2];
  assign limit = (head_user[TUSER_LIMIT_LSB +: 4] != 4'd0) ? head_user[TUSER_LIMIT_LSB +: 4] : iter_limit;
  assign match_0 = slot_0[0] && (slot_0[2:1] == length) && (slot_0[4:3] == rate);
  assign match_1 = slot_1[0] && (slot_1[2:1] == length) && (slot_1[4:3] == rate);
  assign error = (length == LENGTH_RESERVED) || !(match_0 || match_1) || (limit == 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checked <= 1'b0;
      checked_error <= 1'b0;
      checked_slot <= 1'b0;
      checked_limit <= 4'd0;
    end else begin
      // the head keeps its beat into the next cycle
      checked <= head_valid && !head_pop;
      checked_error <= error;
      checked_slot <= !match_0;
      checked_limit <= limit;
    end
  end

  assign start_valid = head_valid && checked && (in_state == IN_IDLE) && !out_active;
  assign start_error = checked_error;
  assign start_slot = checked_slot;
  assign start_zsel = length;
  assign start_rate = rate;
  assign start_limit = checked_limit;
  assign start_tag = head_user[TUSER_TAG_LSB +: 8];

  assign grant = start_valid && start_ready;
  assign expected_last = in_count == in_expected - 7'd1;

  // input beats
  always_comb begin
    head_pop = 1'b0;
    take = 1'b0;
    case (in_state)
      IN_IDLE: begin
        head_pop = grant;
        take = grant && !start_error;
      end
      IN_TAKE: begin
        head_pop = head_valid;
        take = head_valid;
      end
      default: head_pop = head_valid;
    endcase
  end

  // repacking
  // The hold register collects input beats at bit level, and a load beat leaves from its low 135 bits. After an
  // emission at most 134 bits remain, so a 128-bit beat can be added in every cycle without overflow.
  assign emit = out_active && ((level >= 9'(BEAT_BITS)) || fill);
  assign hold_after = emit ? (hold >> BEAT_BITS) : hold;
  assign level_after = !emit ? level : (level >= 9'(BEAT_BITS)) ? level - 9'(BEAT_BITS) : 9'd0;
  assign shifted = {{(HOLD_BITS - 128){1'b0}}, head_data} << level_after[7:0];

  assign beat_valid = emit;
  // after an early TLAST an LLR cut by the end of the last beat is sent as 0, like the LLRs that never came
  for (genvar llr = 0; llr < BEAT_BITS / 5; llr++) begin : g_llr
    assign beat_data[5*llr +: 5] = (level >= 9'(5*llr + 5)) ? hold[5*llr +: 5] : 5'd0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= '0;
      level <= 9'd0;
    end else if (emit && (out_count == out_total - 7'd1)) begin
      // the bits left after the last load beat are the unused end of the last input beat
      hold <= '0;
      level <= 9'd0;
    end else if (take) begin
      hold <= hold_after | shifted;
      level <= level_after + 9'd128;
    end else begin
      hold <= hold_after;
      level <= level_after;
    end
  end

  // codeword sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_state <= IN_IDLE;
      out_active <= 1'b0;
      fill <= 1'b0;
      load_error <= 1'b0;
      load_end <= 1'b0;
      in_count <= 7'd0;
      in_expected <= 7'd0;
      out_count <= 7'd0;
      out_total <= 7'd0;
      sub_last <= 2'd0;
      beat_column <= 5'd0;
      beat_sub <= 2'd0;
    end else begin
      load_end <= 1'b0;

      case (in_state)
        IN_IDLE: begin
          if (grant && start_error && !head_last) begin
            in_state <= IN_DROP;
          end else if (grant && !start_error) begin
            out_active <= 1'b1;
            in_count <= 7'd1;
            out_count <= 7'd0;
            beat_column <= 5'd0;
            sub_last <= length;
            case (length)
              LENGTH_648: begin
                in_expected <= 7'd26;
                out_total <= 7'd24;
              end
              LENGTH_1296: begin
                in_expected <= 7'd51;
                out_total <= 7'd48;
              end
              default: begin
                in_expected <= 7'd76;
                out_total <= 7'd72;
              end
            endcase
            // TLAST on the first beat ends the codeword early
            fill <= head_last;
            load_error <= head_last;
            if (!head_last) begin
              in_state <= IN_TAKE;
            end
          end
        end

        IN_TAKE: begin
          if (head_valid) begin
            in_count <= in_count + 7'd1;
            if (expected_last) begin
              // without TLAST here the rest of the packet is dropped
              if (!head_last) begin
                load_error <= 1'b1;
                in_state <= IN_DROP;
              end else begin
                in_state <= IN_IDLE;
              end
            end else if (head_last) begin
              fill <= 1'b1;
              load_error <= 1'b1;
              in_state <= IN_IDLE;
            end
          end
        end

        default: begin
          if (head_valid && head_last) begin
            in_state <= IN_IDLE;
          end
        end
      endcase

      // a load ends on the last sub-block of column 23, so beat_sub is back at 0 for the next codeword
      if (emit) begin
        out_count <= out_count + 7'd1;
        if (beat_sub == sub_last) begin
          beat_sub <= 2'd0;
          beat_column <= beat_column + 5'd1;
        end else begin
          beat_sub <= beat_sub + 2'd1;
        end
        if (out_count == out_total - 7'd1) begin
          out_active <= 1'b0;
          fill <= 1'b0;
          load_end <= 1'b1;
        end
      end
    end
  end

endmodule
