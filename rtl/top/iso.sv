module iso (
  input  logic open,

  input  logic engine_res_valid,
  input  logic [80:0] engine_res_data,
  input  logic engine_res_last,
  input  logic engine_res_parity_ok,
  input  logic [3:0] engine_res_iters,
  input  logic engine_eng_idle,
  input  logic [7:0] engine_scan_out,
  output logic res_valid,
  output logic [80:0] res_data,
  output logic res_last,
  output logic res_parity_ok,
  output logic [3:0] res_iters,
  output logic eng_idle,
  output logic [7:0] scan_out,

  input  logic ld_sel,
  input  logic [1:0] ld_kind,
  input  logic [7:0] ld_addr,
  input  logic [134:0] ld_data,
  input  logic res_credit,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic engine_ld_sel,
  output logic [1:0] engine_ld_kind,
  output logic [7:0] engine_ld_addr,
  output logic [134:0] engine_ld_data,
  output logic engine_res_credit,
  output logic engine_scan_en,
  output logic [7:0] engine_scan_in
);

  localparam int OUTPUTS = 97;
  localparam int INPUTS = 156;

  logic [OUTPUTS-1:0] raw_outputs;
  logic [OUTPUTS-1:0] clamped_outputs;
  logic [INPUTS-1:0] open_inputs;
  logic [INPUTS-1:0] gated_inputs;

  assign raw_outputs = {engine_scan_out, engine_eng_idle, engine_res_iters, engine_res_parity_ok, engine_res_last,
                        engine_res_data, engine_res_valid};
  assign {scan_out, eng_idle, res_iters, res_parity_ok, res_last, res_data, res_valid} = clamped_outputs;

  assign open_inputs = {scan_in, scan_en, res_credit, ld_data, ld_addr, ld_kind, ld_sel};
  assign {engine_scan_in, engine_scan_en, engine_res_credit, engine_ld_data, engine_ld_addr, engine_ld_kind,
          engine_ld_sel} = gated_inputs;

  // clamps on the engine outputs
  // Kit cells keep one gate on each pin through synthesis, so the netlist shows every clamp.
  for (genvar i = 0; i < OUTPUTS; i++) begin : g_output
    AND2x2_ASAP7_75t_R u_and (
      .A(raw_outputs[i]),
      .B(open),
      .Y(clamped_outputs[i])
    );
  end

  // gating on the engine data inputs
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    AND2x2_ASAP7_75t_R u_and (
      .A(open_inputs[i]),
      .B(open),
      .Y(gated_inputs[i])
    );
  end

endmodule
