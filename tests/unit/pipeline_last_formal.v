module pipeline_last_formal #(
  parameter [1:0] FREE_KIND = 2'd0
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
  input          other_last,
  input          issue_first_iteration,
  input  [6:0]   issue_shift,
  input  [6:0]   issue_rotation,
  input          credit,
  input          start,
  input          unloading,
  input  [1:0]   job_rate,
  input          grant,
  input  [566:0] rotated,
  input          result_parity_ok,
  input  [3:0]   result_iterations
);

  // copy b sees another last flag on every block of FREE_KIND (minimum blocks) and in every cycle without an issue
  wire other_copy_last = (issue_valid && issue_kind != FREE_KIND) ? issue_last : other_last;

  wire c2v_read_enable_a;
  wire [6:0] c2v_read_address_a;
  wire [6:0] c2v_read_clear_a;
  wire [26:0] rotate_select_a;
  wire [44:0] rotate_shift_a;
  wire [44:0] rotate_shift_n_a;
  wire [8:0] rotate_enable_a;
  wire beat_valid_a;
  wire beat_last_a;
  wire [8:0] lane_minimum_a;
  wire [8:0] lane_update_a;
  wire [8:0] lane_first_a;
  wire [44:0] lane_position_a;
  wire [44:0] lane_next_position_a;
  wire [8:0] lane_same_position_a;
  wire [215:0] lane_offset_a;
  wire commit_valid_a;
  wire [4:0] commit_column_a;
  wire [6:0] commit_rotation_a;
  wire app_write_enable_a;
  wire [4:0] app_write_address_a;
  wire c2v_write_enable_a;
  wire [6:0] c2v_write_address_a;
  wire syndrome_valid_a;
  wire syndrome_first_a;
  wire syndrome_last_a;
  wire update_valid_a;
  wire iteration_end_a;
  wire parity_end_a;
  wire request_a;
  wire [4:0] column_a;
  wire last_a;
  wire res_valid_a;
  wire [80:0] res_data_a;
  wire res_last_a;
  wire res_parity_ok_a;
  wire [3:0] res_iters_a;

  wire c2v_read_enable_b;
  wire [6:0] c2v_read_address_b;
  wire [6:0] c2v_read_clear_b;
  wire [26:0] rotate_select_b;
  wire [44:0] rotate_shift_b;
  wire [44:0] rotate_shift_n_b;
  wire [8:0] rotate_enable_b;
  wire beat_valid_b;
  wire beat_last_b;
  wire [8:0] lane_minimum_b;
  wire [8:0] lane_update_b;
  wire [8:0] lane_first_b;
  wire [44:0] lane_position_b;
  wire [44:0] lane_next_position_b;
  wire [8:0] lane_same_position_b;
  wire [215:0] lane_offset_b;
  wire commit_valid_b;
  wire [4:0] commit_column_b;
  wire [6:0] commit_rotation_b;
  wire app_write_enable_b;
  wire [4:0] app_write_address_b;
  wire c2v_write_enable_b;
  wire [6:0] c2v_write_address_b;
  wire syndrome_valid_b;
  wire syndrome_first_b;
  wire syndrome_last_b;
  wire update_valid_b;
  wire iteration_end_b;
  wire parity_end_b;
  wire request_b;
  wire [4:0] column_b;
  wire last_b;
  wire res_valid_b;
  wire [80:0] res_data_b;
  wire res_last_b;
  wire res_parity_ok_b;
  wire [3:0] res_iters_b;

  pipeline_control u_control_a (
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
    .c2v_read_enable(c2v_read_enable_a),
    .c2v_read_address(c2v_read_address_a),
    .c2v_read_clear(c2v_read_clear_a),
    .rotate_select(rotate_select_a),
    .rotate_shift(rotate_shift_a),
    .rotate_shift_n(rotate_shift_n_a),
    .rotate_enable(rotate_enable_a),
    .beat_valid(beat_valid_a),
    .beat_last(beat_last_a),
    .lane_minimum(lane_minimum_a),
    .lane_update(lane_update_a),
    .lane_first(lane_first_a),
    .lane_position(lane_position_a),
    .lane_next_position(lane_next_position_a),
    .lane_same_position(lane_same_position_a),
    .lane_offset(lane_offset_a),
    .commit_valid(commit_valid_a),
    .commit_column(commit_column_a),
    .commit_rotation(commit_rotation_a),
    .app_write_enable(app_write_enable_a),
    .app_write_address(app_write_address_a),
    .c2v_write_enable(c2v_write_enable_a),
    .c2v_write_address(c2v_write_address_a),
    .syndrome_valid(syndrome_valid_a),
    .syndrome_first(syndrome_first_a),
    .syndrome_last(syndrome_last_a),
    .update_valid(update_valid_a),
    .iteration_end(iteration_end_a),
    .parity_end(parity_end_a)
  );

  res_if u_result_a (
    .clk(clk),
    .reset(reset),
    .credit(credit),
    .start(start),
    .unloading(unloading),
    .job_rate(job_rate),
    .grant(grant),
    .beat_valid(beat_valid_a),
    .beat_last(beat_last_a),
    .rotated(rotated),
    .result_parity_ok(result_parity_ok),
    .result_iterations(result_iterations),
    .request(request_a),
    .column(column_a),
    .last(last_a),
    .res_valid(res_valid_a),
    .res_data(res_data_a),
    .res_last(res_last_a),
    .res_parity_ok(res_parity_ok_a),
    .res_iters(res_iters_a)
  );

  pipeline_control u_control_b (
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
    .issue_last(other_copy_last),
    .issue_first_iteration(issue_first_iteration),
    .issue_shift(issue_shift),
    .issue_rotation(issue_rotation),
    .c2v_read_enable(c2v_read_enable_b),
    .c2v_read_address(c2v_read_address_b),
    .c2v_read_clear(c2v_read_clear_b),
    .rotate_select(rotate_select_b),
    .rotate_shift(rotate_shift_b),
    .rotate_shift_n(rotate_shift_n_b),
    .rotate_enable(rotate_enable_b),
    .beat_valid(beat_valid_b),
    .beat_last(beat_last_b),
    .lane_minimum(lane_minimum_b),
    .lane_update(lane_update_b),
    .lane_first(lane_first_b),
    .lane_position(lane_position_b),
    .lane_next_position(lane_next_position_b),
    .lane_same_position(lane_same_position_b),
    .lane_offset(lane_offset_b),
    .commit_valid(commit_valid_b),
    .commit_column(commit_column_b),
    .commit_rotation(commit_rotation_b),
    .app_write_enable(app_write_enable_b),
    .app_write_address(app_write_address_b),
    .c2v_write_enable(c2v_write_enable_b),
    .c2v_write_address(c2v_write_address_b),
    .syndrome_valid(syndrome_valid_b),
    .syndrome_first(syndrome_first_b),
    .syndrome_last(syndrome_last_b),
    .update_valid(update_valid_b),
    .iteration_end(iteration_end_b),
    .parity_end(parity_end_b)
  );

  res_if u_result_b (
    .clk(clk),
    .reset(reset),
    .credit(credit),
    .start(start),
    .unloading(unloading),
    .job_rate(job_rate),
    .grant(grant),
    .beat_valid(beat_valid_b),
    .beat_last(beat_last_b),
    .rotated(rotated),
    .result_parity_ok(result_parity_ok),
    .result_iterations(result_iterations),
    .request(request_b),
    .column(column_b),
    .last(last_b),
    .res_valid(res_valid_b),
    .res_data(res_data_b),
    .res_last(res_last_b),
    .res_parity_ok(res_parity_ok_b),
    .res_iters(res_iters_b)
  );

  // The copies start from unrelated states and are compared once 8 cycles of reset have flushed the pipeline.
  // beat_last is read only by the result port, so it is compared there.
  reg [3:0] age = 4'd0;
  wire      started = age[3];

  always @(posedge clk) begin
    if (!started) age <= age + 4'd1;
  end

  always @(*) begin
    if (!started) assume (reset);
  end

  always @(*) begin
    if (started) begin
      assert (c2v_read_enable_a == c2v_read_enable_b);
      assert (c2v_read_address_a == c2v_read_address_b);
      assert (c2v_read_clear_a == c2v_read_clear_b);
      assert (rotate_select_a == rotate_select_b);
      assert (rotate_shift_a == rotate_shift_b);
      assert (rotate_shift_n_a == rotate_shift_n_b);
      assert (rotate_enable_a == rotate_enable_b);
      assert (beat_valid_a == beat_valid_b);
      assert (lane_minimum_a == lane_minimum_b);
      assert (lane_update_a == lane_update_b);
      assert (lane_first_a == lane_first_b);
      assert (lane_position_a == lane_position_b);
      assert (lane_next_position_a == lane_next_position_b);
      assert (lane_same_position_a == lane_same_position_b);
      assert (lane_offset_a == lane_offset_b);
      assert (commit_valid_a == commit_valid_b);
      assert (commit_column_a == commit_column_b);
      assert (commit_rotation_a == commit_rotation_b);
      assert (app_write_enable_a == app_write_enable_b);
      assert (app_write_address_a == app_write_address_b);
      assert (c2v_write_enable_a == c2v_write_enable_b);
      assert (c2v_write_address_a == c2v_write_address_b);
      assert (syndrome_valid_a == syndrome_valid_b);
      assert (syndrome_first_a == syndrome_first_b);
      assert (syndrome_last_a == syndrome_last_b);
      assert (update_valid_a == update_valid_b);
      assert (iteration_end_a == iteration_end_b);
      assert (parity_end_a == parity_end_b);
      assert (request_a == request_b);
      assert (column_a == column_b);
      assert (last_a == last_b);
      assert (res_valid_a == res_valid_b);
      assert (res_data_a == res_data_b);
      assert (res_last_a == res_last_b);
      assert (res_parity_ok_a == res_parity_ok_b);
      assert (res_iters_a == res_iters_b);
    end
  end

endmodule
