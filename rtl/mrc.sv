// Multi-read combining and re-detection engine of the read channel.
module mrc #(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // CAPTURE
  input  logic        cap_valid,
  input  logic        cap_first,
  input  logic        cap_last,
  input  logic [35:0] cap_data,

  // SOFT OUTPUT
  output logic        so_valid,
  output logic        so_first,
  output logic        so_last,
  output logic [1:0]  so_dec,
  output logic [9:0]  so_rel,
  input  logic        so_ready,

  // AHB-LITE SLAVE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // SCAN
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
