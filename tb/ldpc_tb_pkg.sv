package ldpc_tb_pkg;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_POWER = 12'h008;
  localparam logic [11:0] ADDR_OFFSET = 12'h00C;
  localparam logic [11:0] ADDR_ITER_LIMIT = 12'h010;
  localparam logic [11:0] ADDR_SLOT0 = 12'h020;
  localparam logic [11:0] ADDR_SLOT1 = 12'h024;
  localparam logic [11:0] ADDR_WINDOW = 12'h400;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // control and status fields
  localparam int CTRL_ENABLE = 0;
  localparam int STATUS_PWR_ON = 0;
  localparam int STATUS_DRAINED = 1;
  localparam int STATUS_PGOOD = 2;
  localparam int STATUS_PGOOD_LOST = 3;
  localparam int STATUS_PWR_BUSY = 4;

  // output user fields
  localparam int RESULT_ERROR = 13;

  localparam int CODE_WORDS = 128;
  localparam int LAYER_END = 12;
  localparam int CODE_END = 13;

  localparam int MAX_CODEWORDS = 256;
  localparam int MAX_INPUT_BEATS = 32768;
  localparam int MAX_OUTPUT_BEATS = 8192;
  localparam int MAX_SENDS = 4096;

  function automatic int code_of_descriptor(input logic [15:0] descriptor);
    return int'(descriptor[2:1]) * 4 + int'(descriptor[4:3]);
  endfunction

endpackage
