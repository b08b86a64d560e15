// Shared constants of the CABAC engines and the rate controller.
package cabac_pkg;

  // RECORD KINDS
  localparam logic [3:0] KIND_SLICE_START = 4'h1;
  localparam logic [3:0] KIND_CTU_START   = 4'h2;
  localparam logic [3:0] KIND_RAW         = 4'h3;
  localparam logic [3:0] KIND_SE          = 4'h4;
  localparam logic [3:0] KIND_LEVELS      = 4'h5;
  localparam logic [3:0] KIND_ROW_END     = 4'h6;
  localparam logic [3:0] KIND_SLICE_END   = 4'h7;

  // BINARIZATIONS
  localparam logic [2:0] BIN_FL      = 3'd0;
  localparam logic [2:0] BIN_TU      = 3'd1;
  localparam logic [2:0] BIN_EGK     = 3'd2;
  localparam logic [2:0] BIN_UEGK    = 3'd3;
  localparam logic [2:0] BIN_UEGK_S  = 3'd4;
  localparam logic [2:0] BIN_TERM    = 3'd5;
  localparam logic [2:0] BIN_TABLE   = 3'd6;

  // BIN GROUP KINDS (binarizer to coder)
  localparam logic [2:0] GROUP_BINS        = 3'd0;
  localparam logic [2:0] GROUP_SLICE_START = 3'd1;
  localparam logic [2:0] GROUP_RAW         = 3'd2;
  localparam logic [2:0] GROUP_ROW_END     = 3'd3;
  localparam logic [2:0] GROUP_SLICE_END   = 3'd4;
  localparam logic [2:0] GROUP_CTU_START   = 3'd5;

  // CONTEXT STORE GEOMETRY
  localparam int CONTEXTS       = 1024;
  localparam int LANES          = 9;
  localparam int CTX_WORDS      = 114;
  localparam int INIT_WORDS     = 256;

  // RATE CONTROL
  localparam int STREAMS        = 4;
  localparam int MAX_ROWS       = 34;

endpackage
