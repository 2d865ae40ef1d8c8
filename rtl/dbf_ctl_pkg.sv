// ============================================================================
// dbf_ctl_pkg.sv
// Register file identifier and crossing command codes
// ============================================================================

package dbf_ctl_pkg;

  localparam logic [31:0] BLOCK_ID = 32'h4442_4601;

  // Commands held on the pclk side while a crossing is in flight
  localparam logic [2:0] CMD_PENDING     = 3'd0;
  localparam logic [2:0] CMD_COUNT       = 3'd1;
  localparam logic [2:0] CMD_CLEAR       = 3'd2;
  localparam logic [2:0] CMD_TABLE_WRITE = 3'd3;
  localparam logic [2:0] CMD_TABLE_READ  = 3'd4;
  localparam logic [2:0] CMD_ARM         = 3'd5;
  localparam logic [2:0] CMD_CAP_READ    = 3'd6;
  localparam logic [2:0] CMD_ARM_START   = 3'd7;

endpackage
