// Shape tables: coefficient SRAM, two breakpoint SRAMs and their arbitration
//
// The loader owns all three SRAMs while a load runs, and register accesses from the ring are
// granted only in other cycles. Writes also need the write guard, which blocks them during scan
// shift and for a few cycles after it, so that the tables survive a scan test.
module eps_shape_table
  import eps_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    table_read,
  input  logic [4:0]              table_shape,
  input  logic [2:0]              table_segment,
  output logic [4*COEF_WIDTH-1:0] table_coef,
  output logic [7*BP_WIDTH-1:0]   table_breakpoints,

  input  logic                    access_request,
  input  logic                    access_write,
  input  logic [1:0]              access_target,
  input  logic [7:0]              access_index,
  input  logic [63:0]             access_wdata,
  output logic                    access_grant,
  output logic [63:0]             access_rdata
);

  // Write guard
  logic write_allowed;

  eps_write_guard u_write_guard (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_allowed(write_allowed)
  );

  // Arbitration
  logic grant_coef;
  logic grant_low;
  logic grant_high;

  assign access_grant = access_request && !table_read && (!access_write || write_allowed);
  assign grant_coef = access_grant && access_target == TABLE_COEF;
  assign grant_low = access_grant && access_target == TABLE_BP_LOW;
  assign grant_high = access_grant && access_target == TABLE_BP_HIGH;

  // SRAM ports
  logic        coef_enable;
  logic        coef_write;
  logic [7:0]  coef_address;
  logic        low_enable;
  logic        low_write;
  logic        high_enable;
  logic        high_write;
  logic [4:0]  breakpoint_address;
  logic [45:0] breakpoint_wdata;
  logic [63:0] coef_rdata;
  logic [45:0] low_rdata;
  logic [45:0] high_rdata;

  assign coef_enable = table_read || grant_coef;
  assign coef_write = grant_coef && access_write && write_allowed;
  assign coef_address = table_read ? {table_shape, table_segment} : access_index;

  assign low_enable = (table_read && table_segment == 3'd0) || grant_low;
  assign low_write = grant_low && access_write && write_allowed;
  assign high_enable = (table_read && table_segment == 3'd0) || grant_high;
  assign high_write = grant_high && access_write && write_allowed;
  assign breakpoint_address = table_read ? table_shape : access_index[5:1];
  assign breakpoint_wdata = {4'b0, access_wdata[41:0]};

  eps_sram_coef u_coef (
    .clk(clk),
    .enable(coef_enable),
    .write(coef_write),
    .addr(coef_address),
    .wdata(access_wdata),
    .rdata(coef_rdata)
  );

  eps_sram_bp u_breakpoint_low (
    .clk(clk),
    .enable(low_enable),
    .write(low_write),
    .addr(breakpoint_address),
    .wdata(breakpoint_wdata),
    .rdata(low_rdata)
  );

  eps_sram_bp u_breakpoint_high (
    .clk(clk),
    .enable(high_enable),
    .write(high_write),
    .addr(breakpoint_address),
    .wdata(breakpoint_wdata),
    .rdata(high_rdata)
  );

  // Read data
  logic [1:0] read_target;

  always_ff @(posedge clk) begin
    read_target <= access_target;
  end

  assign table_coef = coef_rdata;
  assign table_breakpoints = {high_rdata[41:0], low_rdata[41:0]};

  always_comb begin
    case (read_target)
      TABLE_BP_LOW: access_rdata = {22'b0, low_rdata[41:0]};
      TABLE_BP_HIGH: access_rdata = {22'b0, high_rdata[41:0]};
      default: access_rdata = coef_rdata;
    endcase
  end

endmodule
