module position_formal #(
  parameter [4:0] INVERTED = 5'b01000
) (
  input          clk,
  input          reset,
  input  [1:0]   job_zsel,
  input  [3:0]   job_offset,
  input          cancel,
  input          issue_valid,
  input  [1:0]   issue_kind,
  input  [4:0]   issue_column,
  input  [6:0]   issue_index,
  input  [4:0]   issue_position,
  input          issue_first,
  input          issue_layer_end,
  input          issue_last,
  input          issue_first_iteration,
  input  [6:0]   issue_shift,
  input  [6:0]   issue_rotation
);

  wire c2v_read_enable_design;
  wire [6:0] c2v_read_address_design;
  wire [6:0] c2v_read_clear_design;
  wire [26:0] rotate_select_design;
  wire [44:0] rotate_shift_design;
  wire [44:0] rotate_shift_n_design;
  wire [8:0] rotate_enable_design;
  wire beat_valid_design;
  wire beat_last_design;
  wire [8:0] lane_minimum_design;
  wire [8:0] lane_update_design;
  wire [8:0] lane_first_design;
  wire [44:0] lane_position_design;
  wire [44:0] lane_next_position_design;
  wire [8:0] lane_same_position_design;
  wire [215:0] lane_offset_design;
  wire commit_valid_design;
  wire [4:0] commit_column_design;
  wire [6:0] commit_rotation_design;
  wire app_write_enable_design;
  wire [4:0] app_write_address_design;
  wire c2v_write_enable_design;
  wire [6:0] c2v_write_address_design;
  wire syndrome_valid_design;
  wire syndrome_first_design;
  wire syndrome_last_design;
  wire update_valid_design;
  wire iteration_end_design;
  wire parity_end_design;

  wire c2v_read_enable_mutant;
  wire [6:0] c2v_read_address_mutant;
  wire [6:0] c2v_read_clear_mutant;
  wire [26:0] rotate_select_mutant;
  wire [44:0] rotate_shift_mutant;
  wire [44:0] rotate_shift_n_mutant;
  wire [8:0] rotate_enable_mutant;
  wire beat_valid_mutant;
  wire beat_last_mutant;
  wire [8:0] lane_minimum_mutant;
  wire [8:0] lane_update_mutant;
  wire [8:0] lane_first_mutant;
  wire [44:0] lane_position_mutant;
  wire [44:0] lane_next_position_mutant;
  wire [8:0] lane_same_position_mutant;
  wire [215:0] lane_offset_mutant;
  wire commit_valid_mutant;
  wire [4:0] commit_column_mutant;
  wire [6:0] commit_rotation_mutant;
  wire app_write_enable_mutant;
  wire [4:0] app_write_address_mutant;
  wire c2v_write_enable_mutant;
  wire [6:0] c2v_write_address_mutant;
  wire syndrome_valid_mutant;
  wire syndrome_first_mutant;
  wire syndrome_last_mutant;
  wire update_valid_mutant;
  wire iteration_end_mutant;
  wire parity_end_mutant;

  pipeline_control u_design (
    .clk(clk),
    .reset(reset),
    .job_zsel(job_zsel),
    .job_offset(job_offset),
    .cancel(cancel),
    .issue_valid(issue_valid),
    .issue_kind(issue_kind),
    .issue_column(issue_column),
    .issue_index(issue_index),
    .issue_position(issue_position),
    .issue_first(issue_first),
    .issue_layer_end(issue_layer_end),
    .issue_last(issue_last),
    .issue_first_iteration(issue_first_iteration),
    .issue_shift(issue_shift),
    .issue_rotation(issue_rotation),
    .c2v_read_enable(c2v_read_enable_design),
    .c2v_read_address(c2v_read_address_design),
    .c2v_read_clear(c2v_read_clear_design),
    .rotate_select(rotate_select_design),
    .rotate_shift(rotate_shift_design),
    .rotate_shift_n(rotate_shift_n_design),
    .rotate_enable(rotate_enable_design),
    .beat_valid(beat_valid_design),
    .beat_last(beat_last_design),
    .lane_minimum(lane_minimum_design),
    .lane_update(lane_update_design),
    .lane_first(lane_first_design),
    .lane_position(lane_position_design),
    .lane_next_position(lane_next_position_design),
    .lane_same_position(lane_same_position_design),
    .lane_offset(lane_offset_design),
    .commit_valid(commit_valid_design),
    .commit_column(commit_column_design),
    .commit_rotation(commit_rotation_design),
    .app_write_enable(app_write_enable_design),
    .app_write_address(app_write_address_design),
    .c2v_write_enable(c2v_write_enable_design),
    .c2v_write_address(c2v_write_address_design),
    .syndrome_valid(syndrome_valid_design),
    .syndrome_first(syndrome_first_design),
    .syndrome_last(syndrome_last_design),
    .update_valid(update_valid_design),
    .iteration_end(iteration_end_design),
    .parity_end(parity_end_design)
  );

  pipeline_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .job_zsel(job_zsel),
    .job_offset(job_offset),
    .cancel(cancel),
    .issue_valid(issue_valid),
    .issue_kind(issue_kind),
    .issue_column(issue_column),
    .issue_index(issue_index),
    .issue_position(issue_position),
    .issue_first(issue_first),
    .issue_layer_end(issue_layer_end),
    .issue_last(issue_last),
    .issue_first_iteration(issue_first_iteration),
    .issue_shift(issue_shift),
    .issue_rotation(issue_rotation),
    .c2v_read_enable(c2v_read_enable_mutant),
    .c2v_read_address(c2v_read_address_mutant),
    .c2v_read_clear(c2v_read_clear_mutant),
    .rotate_select(rotate_select_mutant),
    .rotate_shift(rotate_shift_mutant),
    .rotate_shift_n(rotate_shift_n_mutant),
    .rotate_enable(rotate_enable_mutant),
    .beat_valid(beat_valid_mutant),
    .beat_last(beat_last_mutant),
    .lane_minimum(lane_minimum_mutant),
    .lane_update(lane_update_mutant),
    .lane_first(lane_first_mutant),
    .lane_position(lane_position_mutant),
    .lane_next_position(lane_next_position_mutant),
    .lane_same_position(lane_same_position_mutant),
    .lane_offset(lane_offset_mutant),
    .commit_valid(commit_valid_mutant),
    .commit_column(commit_column_mutant),
    .commit_rotation(commit_rotation_mutant),
    .app_write_enable(app_write_enable_mutant),
    .app_write_address(app_write_address_mutant),
    .c2v_write_enable(c2v_write_enable_mutant),
    .c2v_write_address(c2v_write_address_mutant),
    .syndrome_valid(syndrome_valid_mutant),
    .syndrome_first(syndrome_first_mutant),
    .syndrome_last(syndrome_last_mutant),
    .update_valid(update_valid_mutant),
    .iteration_end(iteration_end_mutant),
    .parity_end(parity_end_mutant)
  );

  // The copies start from unrelated states and are compared once 8 cycles of reset have flushed the pipeline.
  reg [3:0] age = 4'd0;
  wire      started = age[3];

  always @(posedge clk) begin
    if (!started) age <= age + 4'd1;
  end

  always @(*) begin
    if (!started) assume (reset);
  end

  // every output is the same but the lane positions, which differ by the inverted bits in every bank
  always @(*) begin
    if (started) begin
      assert (c2v_read_enable_mutant == c2v_read_enable_design);
      assert (c2v_read_address_mutant == c2v_read_address_design);
      assert (c2v_read_clear_mutant == c2v_read_clear_design);
      assert (rotate_select_mutant == rotate_select_design);
      assert (rotate_shift_mutant == rotate_shift_design);
      assert (rotate_shift_n_mutant == rotate_shift_n_design);
      assert (rotate_enable_mutant == rotate_enable_design);
      assert (beat_valid_mutant == beat_valid_design);
      assert (beat_last_mutant == beat_last_design);
      assert (lane_minimum_mutant == lane_minimum_design);
      assert (lane_update_mutant == lane_update_design);
      assert (lane_first_mutant == lane_first_design);
      assert (lane_position_mutant == (lane_position_design ^ {9{INVERTED}}));
      assert (lane_next_position_mutant == (lane_next_position_design ^ {9{INVERTED}}));
      assert (lane_same_position_mutant == lane_same_position_design);
      assert (lane_offset_mutant == lane_offset_design);
      assert (commit_valid_mutant == commit_valid_design);
      assert (commit_column_mutant == commit_column_design);
      assert (commit_rotation_mutant == commit_rotation_design);
      assert (app_write_enable_mutant == app_write_enable_design);
      assert (app_write_address_mutant == app_write_address_design);
      assert (c2v_write_enable_mutant == c2v_write_enable_design);
      assert (c2v_write_address_mutant == c2v_write_address_design);
      assert (syndrome_valid_mutant == syndrome_valid_design);
      assert (syndrome_first_mutant == syndrome_first_design);
      assert (syndrome_last_mutant == syndrome_last_design);
      assert (update_valid_mutant == update_valid_design);
      assert (iteration_end_mutant == iteration_end_design);
      assert (parity_end_mutant == parity_end_design);
    end
  end

endmodule
