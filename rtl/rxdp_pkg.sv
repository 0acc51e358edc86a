package rxdp_pkg;

  // register map, byte addresses
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_STATUS      = 16'h0004;
  localparam logic [15:0] REG_WINDOW_LOW  = 16'h0008;
  localparam logic [15:0] REG_WINDOW_HIGH = 16'h000C;
  localparam logic [15:0] REG_APP_TAG     = 16'h0010;
  localparam logic [15:0] REG_ERROR_MAP   = 16'h0020;
  localparam logic [15:0] REG_QP_CONTEXT  = 16'h1000;

  localparam logic [31:0] DEVICE_ID = 32'h52584450;

endpackage
