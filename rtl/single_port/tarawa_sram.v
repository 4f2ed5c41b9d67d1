module tarawa_sram (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data
);

  // one port for both selects
  // The ring buffer never reads and writes one bank on the same edge, so the port takes the
  // write when the bank is written and the read otherwise.
  wire       select;
  wire [6:0] address;

  assign select = read_enable | write_enable;
  assign address = write_enable ? write_address : read_address;

  // The clock runs only on the edges that access the bank, and scan_en opens the gate while
  // shifting. As in the two-port wrapper, the gate does not open in reset.
  wire macro_clk;

  tarawa_clock_gate u_gate (
    .clk       (clk),
    .enable    (select),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (select),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

`ifndef SYNTHESIS
  // one access an edge
  always @(posedge clk) begin
    if (!scan_en && read_enable === 1'b1 && write_enable === 1'b1) begin
      $error("read and write on one edge of the single-port bank %m at %0t", $realtime);
    end
  end
`endif

endmodule
