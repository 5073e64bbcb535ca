module seq_last_formal #(
  parameter FORMAT = 1
) (
  input         clk,
  input         reset,
  input         header_valid,
  input  [13:0] header,
  input         llr_valid,
  input  [31:0] other_data,
  input  [13:0] word_written,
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

  wire        ctl_read;
  wire [7:0]  ctl_address;
  wire [31:0] ctl_data;
  wire        unload_grant;
  wire        idle;
  wire        loading;
  wire        unloading;
  wire [1:0]  job_zsel;
  wire [1:0]  job_rate;
  wire [3:0]  job_offset;
  wire        result_parity_ok;
  wire [3:0]  result_iterations;
  wire        cancel;
  wire        issue_valid;
  wire [1:0]  issue_kind;
  wire [4:0]  issue_column;
  wire [6:0]  issue_index;
  wire [4:0]  issue_position;
  wire        issue_first;
  wire        issue_layer_end;
  wire        issue_last;
  wire        issue_first_iteration;
  wire [6:0]  issue_shift;
  wire [6:0]  issue_rotation;

  // sequencer state, exposed for the invariants below
  wire [2:0]  state;
  wire        pass_update;
  wire [4:0]  position;
  wire [4:0]  layer_last_position;
  wire        layer_several;
  wire        use_first;
  wire        use_second;
  wire        last_layer;
  wire        internal_slot;
  wire [20:0] capture_first;
  wire [20:0] capture_second;
  wire [20:0] head;
  wire [83:0] entries;
  wire [3:0]  filled;
  wire        data_valid;
  wire [6:0]  data_index;
  wire        address_valid;
  wire [6:0]  address_index;
  wire [6:0]  pointer;
  wire        end_valid;
  wire [6:0]  end_index;
  wire        wrap;
  wire        fetching;

  seq u_seq (
    .clk(clk),
    .reset(reset),
    .header_valid(header_valid),
    .header(header),
    .llr_valid(llr_valid),
    .ctl_read(ctl_read),
    .ctl_address(ctl_address),
    .ctl_data(ctl_data),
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
    .unload_grant(unload_grant),
    .idle(idle),
    .loading(loading),
    .unloading(unloading),
    .job_zsel(job_zsel),
    .job_rate(job_rate),
    .job_offset(job_offset),
    .result_parity_ok(result_parity_ok),
    .result_iterations(result_iterations),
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
    .state(state),
    .pass_update(pass_update),
    .position(position),
    .layer_last_position(layer_last_position),
    .layer_several(layer_several),
    .use_first(use_first),
    .use_second(use_second),
    .last_layer(last_layer),
    .job_slot(internal_slot),
    .capture_first(capture_first),
    .capture_second(capture_second),
    .head(head),
    .\u_fetch.entry[0] (entries),
    .\u_fetch.filled (filled),
    .\u_fetch.data_valid (data_valid),
    .\u_fetch.data_index (data_index),
    .\u_fetch.address_valid (address_valid),
    .\u_fetch.address_index (address_index),
    .\u_fetch.pointer (pointer),
    .\u_fetch.end_valid (end_valid),
    .\u_fetch.end_index (end_index),
    .\u_fetch.wrap (wrap),
    .\u_fetch.fetching (fetching)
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
    assume (!header_valid || idle);
    assume (!llr_valid || loading);
  end

  // A layer has one block in each of 7 to 24 columns, a code has two layers or more, and its words fit in a slot with
  // the few that the fetch reads ahead.
  always @(*) begin
    if (issue_valid && issue_kind == 2'd0) begin
      assume (issue_position < 5'd24);
      assume (!issue_layer_end || issue_position >= 5'd6);
      assume (!(issue_layer_end && issue_last) || issue_index >= {2'b00, issue_position} + 7'd7);
    end
    if (issue_valid && issue_kind != 2'd3) begin
      assume (issue_index < 7'd100);
    end
  end

  // One control-memory word at an arbitrary address holds a word of the control-word format, which software may
  // rewrite only while the engine is idle. Every other read returns arbitrary data.
  (* anyconst *) wire [7:0] watched_address;
  reg  [13:0] watched_word;
  reg         watched_read = 1'b0;
  reg  [13:0] watched_data;

  always @(posedge clk) begin
    if (idle && !header_valid) begin
      watched_word <= word_written;
    end
    watched_read <= ctl_read && (ctl_address == watched_address);
    watched_data <= watched_word;
  end

  always @(*) begin
    if (FORMAT) assume (!watched_word[13] || watched_word[12]);
  end

  assign ctl_data = watched_read ? {18'b0, watched_data} : other_data;

  // slot of the job, as the header gave it
  reg job_slot = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      job_slot <= 1'b0;
    end else if (idle && header_valid) begin
      job_slot <= header[0];
    end
  end

  // an update block is the last of its iteration exactly when its word has the code-end bit
  wire watched_update = issue_valid && (issue_kind == 2'd1) && ({job_slot, issue_index} == watched_address);

  always @(posedge clk) begin
    if (started && !reset && watched_update) begin
      assert (issue_last == watched_word[13]);
    end
  end

  // the last update block of a code is reached
  always @(posedge clk) begin
    cover (started && !reset && watched_update && issue_last);
  end

  // Invariants that make the claim inductive. After memory_map the four queue entries are one register, entry k at
  // bits 21k + 20 to 21k, with the index in bits 6:0, the layer end in bit 19 and the code end in bit 20.
  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] LOAD = 3'd1;
  localparam [2:0] DECODE = 3'd2;
  localparam [2:0] WAIT_PARITY = 3'd5;
  localparam [2:0] UNLOAD = 3'd6;
  localparam [2:0] DRAIN = 3'd7;

  wire        decode = state == DECODE;
  wire        update_pass = decode && pass_update;
  wire        minimum_pass = decode && !pass_update;
  wire [6:0]  first_index = capture_first[6:0];
  wire [6:0]  end_of_layer = first_index + {2'b00, layer_last_position};
  wire [6:0]  index0 = entries[6:0];
  wire [6:0]  index1 = entries[27:21];
  wire [6:0]  index2 = entries[48:42];
  wire [6:0]  index3 = entries[69:63];

  // the fetch goes on at word 0 after the last word of the last layer, and at the next word otherwise
  function [6:0] following(input [6:0] value);
    following = (pass_update && last_layer && value == end_of_layer) ? 7'd0 : value + 7'd1;
  endfunction

  // index of the first word in the queue, once the pass has issued or captured its first block
  wire        head_known = update_pass || (minimum_pass && position != 5'd0);
  wire [6:0]  head_expected = (update_pass && (use_first || use_second)) ? first_index + 7'd2
                            : first_index + {2'b00, position};
  wire [6:0]  last_entry = filled[3] ? index3 : filled[2] ? index2 : filled[1] ? index1 : index0;
  wire [6:0]  after_entries = following(last_entry);
  wire [6:0]  after_data = data_valid ? following(data_index) : (filled[0] ? after_entries : head_expected);
  wire [6:0]  after_address = address_valid ? following(address_index) : after_data;
  wire        end_read = (filled[0] && index0 == end_of_layer) || (filled[1] && index1 == end_of_layer)
                       || (filled[2] && index2 == end_of_layer) || (filled[3] && index3 == end_of_layer)
                       || (data_valid && data_index == end_of_layer)
                       || (address_valid && address_index == end_of_layer);
  wire [6:0]  watched_offset = watched_address[6:0] - first_index;
  wire        watched_slot = internal_slot == watched_address[7];

  function watched_held(input [6:0] index, input layer_end, input code_end);
    watched_held = {internal_slot, index} != watched_address
                || (layer_end == watched_word[12] && code_end == watched_word[13]);
  endfunction

  always @(*) begin
    if (started) begin
      assert (entries[20:0] == head);
      assert (internal_slot == job_slot);
      assert (!filled[1] || filled[0]);
      assert (!filled[2] || filled[1]);
      assert (!filled[3] || filled[2]);
      if (state != IDLE) begin
        assert (watched_data == watched_word);
      end
      if (data_valid) begin
        assert (watched_read == ({internal_slot, data_index} == watched_address));
      end

      // no fetch outside a job
      if (state == IDLE || state == WAIT_PARITY || state == UNLOAD || state == DRAIN) begin
        assert (!fetching && filled == 4'd0 && !data_valid && !address_valid);
      end
      if (!update_pass) begin
        assert (!use_first && !use_second);
      end
      if (state == LOAD) begin
        assert (!pass_update && position == 5'd0);
      end
      if (state == LOAD || minimum_pass) begin
        assert (!end_valid);
      end

      // the queue, the word in flight, the address in flight and the pointer follow each other
      if (state == LOAD || decode) begin
        assert (fetching);
        if (filled[1]) assert (index1 == following(index0));
        if (filled[2]) assert (index2 == following(index1));
        if (filled[3]) assert (index3 == following(index2));
        if (data_valid && filled[0]) assert (data_index == after_entries);
        if (address_valid && data_valid) assert (address_index == following(data_index));
        if (address_valid && !data_valid && filled[0]) assert (address_index == after_entries);
        if (address_valid || data_valid || filled[0] || head_known) assert (pointer == after_address);
      end
      if (head_known) begin
        if (filled[0]) assert (index0 == head_expected);
        if (!filled[0] && data_valid) assert (data_index == head_expected);
        if (!filled[0] && !data_valid && address_valid) assert (address_index == head_expected);
      end

      // positions and words of the layer in the two passes
      if (minimum_pass && position != 5'd0) begin
        assert ({1'b0, first_index} + {3'b000, position} <= 8'd100);
      end
      if (update_pass) begin
        assert (layer_last_position >= 5'd6 && layer_last_position < 5'd24);
        assert ({1'b0, first_index} + {3'b000, layer_last_position} < 8'd100);
        assert (!last_layer || first_index >= 7'd7);
        assert (position <= layer_last_position);
        assert (use_first == (position == 5'd0));
        assert (use_second == (position == 5'd1));
        assert (layer_several);
        assert (end_valid == !end_read);
        if (end_valid) assert (end_index == end_of_layer && wrap == last_layer);
      end
      if ((minimum_pass && position >= 5'd2) || update_pass) begin
        assert (capture_second[6:0] == first_index + 7'd1);
      end

      // the watched word wherever it is held
      if (filled[0]) assert (watched_held(index0, entries[19], entries[20]));
      if (filled[1]) assert (watched_held(index1, entries[40], entries[41]));
      if (filled[2]) assert (watched_held(index2, entries[61], entries[62]));
      if (filled[3]) assert (watched_held(index3, entries[82], entries[83]));
      if (head_known) begin
        assert (watched_held(first_index, capture_first[19], capture_first[20]));
      end
      if ((minimum_pass && position >= 5'd2) || update_pass) begin
        assert (watched_held(capture_second[6:0], capture_second[19], capture_second[20]));
      end

      // blocks of this layer issued in the minimum pass had no layer end, but for the last
      if (minimum_pass && position != 5'd0 && watched_slot && watched_offset < {2'b00, position}) begin
        assert (!watched_word[12]);
      end
      if (update_pass && watched_slot && watched_offset < {2'b00, layer_last_position}) begin
        assert (!watched_word[12]);
      end
      if (update_pass && watched_slot && watched_offset == {2'b00, layer_last_position}) begin
        assert (watched_word[13] == last_layer);
      end
    end
  end

endmodule
