module seq_stop_formal (
  input         clk,
  input         reset,
  input         header_valid,
  input  [13:0] header,
  input         llr_valid,
  input  [31:0] ctl_data,
  input         report_valid,
  input         report_clean,
  input         report_changed,
  input         report_satisfied,
  input         commit_valid,
  input  [4:0]  commit_column,
  input  [6:0]  commit_rotation,
  input         unload_request,
  input  [4:0]  unload_column,
  input         unload_last
);

  wire unload_grant_design;
  wire idle_design;
  wire loading_design;
  wire unloading_design;
  wire [1:0] job_zsel_design;
  wire [1:0] job_rate_design;
  wire [3:0] job_offset_design;
  wire result_parity_ok_design;
  wire [3:0] result_iterations_design;
  wire cancel_design;
  wire issue_valid_design;
  wire [1:0] issue_kind_design;
  wire [4:0] issue_column_design;
  wire [6:0] issue_index_design;
  wire [4:0] issue_position_design;
  wire issue_first_design;
  wire issue_layer_end_design;
  wire issue_last_design;
  wire issue_first_iteration_design;
  wire [6:0] issue_shift_design;
  wire [6:0] issue_rotation_design;
  wire ctl_read_design;
  wire [7:0] ctl_address_design;

  wire unload_grant_mutant;
  wire idle_mutant;
  wire loading_mutant;
  wire unloading_mutant;
  wire [1:0] job_zsel_mutant;
  wire [1:0] job_rate_mutant;
  wire [3:0] job_offset_mutant;
  wire result_parity_ok_mutant;
  wire [3:0] result_iterations_mutant;
  wire cancel_mutant;
  wire issue_valid_mutant;
  wire [1:0] issue_kind_mutant;
  wire [4:0] issue_column_mutant;
  wire [6:0] issue_index_mutant;
  wire [4:0] issue_position_mutant;
  wire issue_first_mutant;
  wire issue_layer_end_mutant;
  wire issue_last_mutant;
  wire issue_first_iteration_mutant;
  wire [6:0] issue_shift_mutant;
  wire [6:0] issue_rotation_mutant;
  wire ctl_read_mutant;
  wire [7:0] ctl_address_mutant;

  seq u_design (
    .clk(clk),
    .reset(reset),
    .header_valid(header_valid),
    .header(header),
    .llr_valid(llr_valid),
    .report_valid(report_valid),
    .report_clean(report_clean),
    .report_changed(report_changed),
    .report_satisfied(report_satisfied),
    .commit_valid(commit_valid),
    .commit_column(commit_column),
    .commit_rotation(commit_rotation),
    .unload_request(unload_request),
    .unload_column(unload_column),
    .unload_last(unload_last),
    .ctl_data(ctl_data),
    .unload_grant(unload_grant_design),
    .idle(idle_design),
    .loading(loading_design),
    .unloading(unloading_design),
    .job_zsel(job_zsel_design),
    .job_rate(job_rate_design),
    .job_offset(job_offset_design),
    .result_parity_ok(result_parity_ok_design),
    .result_iterations(result_iterations_design),
    .cancel(cancel_design),
    .issue_valid(issue_valid_design),
    .issue_kind(issue_kind_design),
    .issue_column(issue_column_design),
    .issue_index(issue_index_design),
    .issue_position(issue_position_design),
    .issue_first(issue_first_design),
    .issue_layer_end(issue_layer_end_design),
    .issue_last(issue_last_design),
    .issue_first_iteration(issue_first_iteration_design),
    .issue_shift(issue_shift_design),
    .issue_rotation(issue_rotation_design),
    .ctl_read(ctl_read_design),
    .ctl_address(ctl_address_design)
  );

  seq_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .header_valid(header_valid),
    .header(header),
    .llr_valid(llr_valid),
    .report_valid(report_valid),
    .report_clean(report_clean),
    .report_changed(report_changed),
    .report_satisfied(report_satisfied),
    .commit_valid(commit_valid),
    .commit_column(commit_column),
    .commit_rotation(commit_rotation),
    .unload_request(unload_request),
    .unload_column(unload_column),
    .unload_last(unload_last),
    .ctl_data(ctl_data),
    .unload_grant(unload_grant_mutant),
    .idle(idle_mutant),
    .loading(loading_mutant),
    .unloading(unloading_mutant),
    .job_zsel(job_zsel_mutant),
    .job_rate(job_rate_mutant),
    .job_offset(job_offset_mutant),
    .result_parity_ok(result_parity_ok_mutant),
    .result_iterations(result_iterations_mutant),
    .cancel(cancel_mutant),
    .issue_valid(issue_valid_mutant),
    .issue_kind(issue_kind_mutant),
    .issue_column(issue_column_mutant),
    .issue_index(issue_index_mutant),
    .issue_position(issue_position_mutant),
    .issue_first(issue_first_mutant),
    .issue_layer_end(issue_layer_end_mutant),
    .issue_last(issue_last_mutant),
    .issue_first_iteration(issue_first_iteration_mutant),
    .issue_shift(issue_shift_mutant),
    .issue_rotation(issue_rotation_mutant),
    .ctl_read(ctl_read_mutant),
    .ctl_address(ctl_address_mutant)
  );

  // reset in the first cycle, and at any time after it
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) assume (reset);
  end

  // the load port gives a header only while idle and llr beats only while loading
  always @(*) begin
    assume (!header_valid || idle_design);
    assume (!llr_valid || loading_design);
  end

  // Columns are 0 to 23 in every control word read and in every unload. A larger one reads an undefined stored
  // rotation, which the proof would take independently in the two copies.
  always @(*) begin
    assume (ctl_data[4:0] < 5'd24);
    assume (unload_column < 5'd24);
  end

  // Both copies take one read data input. This is sound while every word that the design reads is read by the
  // mutant at the same address in the same cycle. The mutant's other reads are never made while idle, when the
  // control memory takes its writes.
  always @(*) begin
    if (started && ctl_read_design) begin
      assert (ctl_read_mutant && ctl_address_mutant == ctl_address_design);
    end
    if (started && ctl_read_mutant) begin
      assert (!idle_mutant);
    end
  end

  // Job state and block issue are the same in every cycle, and the fields of every issued block are the same. An
  // unload block is compared on its column, shift, rotation and last flag, the only fields that it uses.
  always @(*) begin
    if (started) begin
      assert (unload_grant_mutant == unload_grant_design);
      assert (idle_mutant == idle_design);
      assert (loading_mutant == loading_design);
      assert (unloading_mutant == unloading_design);
      assert (job_zsel_mutant == job_zsel_design);
      assert (job_rate_mutant == job_rate_design);
      assert (job_offset_mutant == job_offset_design);
      assert (result_parity_ok_mutant == result_parity_ok_design);
      assert (result_iterations_mutant == result_iterations_design);
      assert (cancel_mutant == cancel_design);
      assert (issue_valid_mutant == issue_valid_design);
      if (issue_valid_design) begin
        assert (issue_kind_mutant == issue_kind_design);
        assert (issue_column_mutant == issue_column_design);
        assert (issue_shift_mutant == issue_shift_design);
        assert (issue_rotation_mutant == issue_rotation_design);
        assert (issue_last_mutant == issue_last_design);
      end
      if (issue_valid_design && issue_kind_design != 2'd3) begin
        assert (issue_index_mutant == issue_index_design);
        assert (issue_position_mutant == issue_position_design);
        assert (issue_first_mutant == issue_first_design);
        assert (issue_layer_end_mutant == issue_layer_end_design);
        assert (issue_first_iteration_mutant == issue_first_iteration_design);
      end
    end
  end

endmodule
