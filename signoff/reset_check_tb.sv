`timescale 1ns/1ps

module reset_check_tb;

  reg         clk = 1'b0;
  reg         hclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         hresetn = 1'b0;
  reg         hsel = 1'b0;
  reg  [7:0]  haddr = 8'd0;
  reg  [1:0]  htrans = 2'd0;
  wire        s_axis_tready;
  wire [47:0] m_axis_tdata;
  wire [1:0]  m_axis_tuser;
  wire        m_axis_tvalid;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;

  tarawa_pnc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (48'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      ()
  );

  // clk at 941 ps, hclk at 5 ns
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always #2.5 hclk = ~hclk;

  // the specified minimums are 3 clk cycles of rst_n and one hclk edge of hresetn; each gets 2 more
  localparam int RST_N_CYCLES = 5;
  localparam int HRESETN_CYCLES = 3;
  localparam int RUN_CYCLES = 400;

  bit clk_checks = 1'b0;
  bit hclk_checks = 1'b0;
  int faults = 0;
  int clk_samples = 0;
  int hclk_samples = 0;

  task automatic report(input string signal, input string value);
    faults++;
    if (faults <= 20) begin
      $display("%0.3f ns: %s is %s", $realtime, signal, value);
    end
  endtask

  always @(negedge clk) begin
    if (clk_checks) begin
      clk_samples++;
      if (^s_axis_tready === 1'bx) report("s_axis_tready", $sformatf("%b", s_axis_tready));
      if (^m_axis_tvalid === 1'bx) report("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if (^m_axis_tuser === 1'bx) report("m_axis_tuser", $sformatf("%b", m_axis_tuser));
      if (m_axis_tvalid === 1'b0 && m_axis_tdata !== 48'd0) report("m_axis_tdata while m_axis_tvalid is low", $sformatf("%h", m_axis_tdata));
    end
  end

  // SRAM clock pins while clk is high: known, with one bank read and another written. The port
  // shape of the netlist's SRAM comes from a define that signoff/gate_cells.py writes.
  int sram_samples = 0;

`ifdef TARAWA_SRAM_TWO_PORT
  // one read clock and one write clock running, on different banks
  localparam string SRAM_RULE = "one read and one write SRAM clock running";
  wire [3:0] sram_read_clocks = {dut.\u_ring_buffer.u_sram_3.u_macro .rclk, dut.\u_ring_buffer.u_sram_2.u_macro .rclk,
                                 dut.\u_ring_buffer.u_sram_1.u_macro .rclk, dut.\u_ring_buffer.u_sram_0.u_macro .rclk};
  wire [3:0] sram_write_clocks = {dut.\u_ring_buffer.u_sram_3.u_macro .wclk, dut.\u_ring_buffer.u_sram_2.u_macro .wclk,
                                  dut.\u_ring_buffer.u_sram_1.u_macro .wclk, dut.\u_ring_buffer.u_sram_0.u_macro .wclk};

  always @(posedge clk) begin
    if (clk_checks) begin
      #0.1;
      sram_samples++;
      if (^{sram_read_clocks, sram_write_clocks} === 1'bx) begin
        report("SRAM clock pins", $sformatf("%b %b", sram_read_clocks, sram_write_clocks));
      end else if ($countones(sram_read_clocks) != 1 || $countones(sram_write_clocks) != 1
                   || (sram_read_clocks & sram_write_clocks) != 4'd0) begin
        report("SRAM clocks running (read, write)", $sformatf("%b %b", sram_read_clocks, sram_write_clocks));
      end
    end
  end
`elsif TARAWA_SRAM_SINGLE_PORT
  // two clocks running, on exactly the banks whose ce_in is set, one of them with we_in set
  localparam string SRAM_RULE = "two SRAM clocks running, one bank read and one written";
  wire [3:0] sram_clocks = {dut.\u_ring_buffer.u_sram_3.u_macro .clk, dut.\u_ring_buffer.u_sram_2.u_macro .clk,
                            dut.\u_ring_buffer.u_sram_1.u_macro .clk, dut.\u_ring_buffer.u_sram_0.u_macro .clk};
  wire [3:0] sram_selects = {dut.\u_ring_buffer.u_sram_3.u_macro .ce_in, dut.\u_ring_buffer.u_sram_2.u_macro .ce_in,
                             dut.\u_ring_buffer.u_sram_1.u_macro .ce_in, dut.\u_ring_buffer.u_sram_0.u_macro .ce_in};
  wire [3:0] sram_writes = {dut.\u_ring_buffer.u_sram_3.u_macro .we_in, dut.\u_ring_buffer.u_sram_2.u_macro .we_in,
                            dut.\u_ring_buffer.u_sram_1.u_macro .we_in, dut.\u_ring_buffer.u_sram_0.u_macro .we_in};

  // The selects are taken while clk is low, since the simulation has no delays and they change
  // on the rising edge that the macro samples them at.
  reg [3:0] edge_selects;
  reg [3:0] edge_writes;

  always @(negedge clk) begin
    edge_selects = sram_selects;
    edge_writes = sram_writes;
  end

  always @(posedge clk) begin
    if (clk_checks) begin
      #0.1;
      sram_samples++;
      if (^{sram_clocks, edge_selects, edge_writes} === 1'bx) begin
        report("SRAM clock, ce_in and we_in pins", $sformatf("%b %b %b", sram_clocks, edge_selects, edge_writes));
      end else if ($countones(sram_clocks) != 2 || sram_clocks != edge_selects
                   || $countones(sram_clocks & edge_writes) != 1) begin
        report("SRAM clocks running (clk, ce_in, we_in)", $sformatf("%b %b %b", sram_clocks, edge_selects, edge_writes));
      end
    end
  end
`else
  localparam string SRAM_RULE = "";

  initial begin
    $display("reset check FAIL: no SRAM port shape is defined (TARAWA_SRAM_TWO_PORT or TARAWA_SRAM_SINGLE_PORT)");
    $fatal(1, "reset check FAIL: the SRAM port shape is unknown");
  end
`endif

  always @(negedge hclk) begin
    if (hclk_checks) begin
      hclk_samples++;
      if (^hreadyout === 1'bx) report("hreadyout", $sformatf("%b", hreadyout));
      if (^hresp === 1'bx) report("hresp", $sformatf("%b", hresp));
    end
  end

  // reads of every register and one unmapped address, back to back
  task automatic read_all(input string when);
    bit [7:0] addresses [7] = '{8'h00, 8'h04, 8'h08, 8'h0c, 8'h10, 8'h14, 8'h40};
    foreach (addresses[index]) begin
      hsel <= 1'b1;
      haddr <= addresses[index];
      htrans <= 2'b10;
      @(posedge hclk);
      @(negedge hclk);
      hsel <= 1'b0;
      htrans <= 2'b00;
      $display("read %s: 0x%h = %h", when, addresses[index], hrdata);
      if (^hrdata === 1'bx) report($sformatf("hrdata of 0x%h", addresses[index]), $sformatf("%h", hrdata));
    end
  endtask

  initial begin
    repeat (RST_N_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    clk_checks = 1'b1;
  end

  initial begin
    repeat (HRESETN_CYCLES) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    hclk_checks = 1'b1;
    read_all("in the first hclk cycle after reset");
    wait (clk_checks);
    repeat (RUN_CYCLES) @(posedge clk);
    @(posedge hclk);
    #0.1 read_all($sformatf("after %0d clk cycles", RUN_CYCLES));
    $display("%0d clk, %0d SRAM clock and %0d hclk samples checked", clk_samples, sram_samples, hclk_samples);
    if (faults != 0 || clk_samples < RUN_CYCLES || sram_samples < RUN_CYCLES) begin
      $error("reset check FAIL: %0d unknown or wrong values", faults);
    end else begin
      $display("reset check PASS: no X or Z on the control outputs after reset, %s", SRAM_RULE);
    end
    $finish;
  end

endmodule
