// Burst buffer register file: one fakeregfile_128x64, written on wclk and read on rclk
module txf_sram_rf128x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        test_en
);

  // Each port's clock runs only in cycles that the port is enabled, because
  // the macro's views charge every clock edge
  logic gwclk;
  logic grclk;

  txf_clock_gate u_write_gate (
    .clk     (wclk),
    .en      (wen),
    .test_en (test_en),
    .gclk    (gwclk)
  );

  txf_clock_gate u_read_gate (
    .clk     (rclk),
    .en      (ren),
    .test_en (test_en),
    .gclk    (grclk)
  );

  // Every write is a whole beat, so the mask is tied high
  fakeregfile_128x64 u_macro (
    .rclk      (grclk),
    .wclk      (gwclk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
