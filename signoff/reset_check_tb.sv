`timescale 1ns/1ps

module reset_check_tb;

  reg         clk = 1'b0;
  reg         hclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         hresetn = 1'b0;
  reg         hsel = 1'b0;
  reg  [7:0]  haddr = 8'd0;
  reg  [1:0]  htrans = 2'd0;
  reg         hwrite = 1'b0;
  reg  [31:0] hwdata = 32'd0;
  reg  [47:0] s_axis_tdata = 48'd0;
  reg  [1:0]  s_axis_tuser = 2'd0;
  reg         s_axis_tvalid = 1'b0;
  reg         m_axis_tready = 1'b1;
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
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (3'd2),
    .hwdata        (hwdata),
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

  // the specified minimums are 3 clk cycles of rst_n and 3 hclk cycles of hresetn
  localparam int RST_N_CYCLES = 5;
  localparam int HRESETN_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  // a set bit reads back within 2 + 47 clk cycles of its event, a clear within 77 of its write
  localparam int STATUS_SET_CYCLES = 49;
  localparam int STATUS_CLEAR_CYCLES = 77;
  localparam int READY_TIMEOUT = 100;
  localparam int BEAT_TIMEOUT = 400;

  bit clk_checks = 1'b0;
  bit hclk_checks = 1'b0;
  int faults = 0;
  int status_unknown = 0;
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

  // one read, its address phase on the next hclk edge
  task automatic read(input bit [7:0] address, input string when, output logic [31:0] data);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    @(posedge hclk);
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    data = hrdata;
    $display("read %s: 0x%h = %h", when, address, data);
    if (^data === 1'bx) begin
      report($sformatf("hrdata of 0x%h", address), $sformatf("%h", data));
      if (address == 8'h0c) status_unknown++;
    end
  endtask

  // reads of every register and one unmapped address, back to back
  task automatic read_all(input string when);
    bit [7:0] addresses [7] = '{8'h00, 8'h04, 8'h08, 8'h0c, 8'h10, 8'h14, 8'h40};
    logic [31:0] data;
    foreach (addresses[index]) read(addresses[index], when, data);
  endtask

  task automatic read_status(input string when, input bit [2:0] expected);
    logic [31:0] data;
    read(8'h0c, $sformatf("STATUS %s", when), data);
    if (^data !== 1'bx && data !== {29'd0, expected}) begin
      report($sformatf("STATUS %s", when), $sformatf("%h, not %h", data, expected));
    end
  endtask

  // one write, its address phase on the next hclk edge and its data phase on the one after
  task automatic write(input bit [7:0] address, input bit [31:0] data);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    @(posedge hclk);
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    @(posedge hclk);
    @(negedge hclk);
    hwdata <= 32'd0;
  endtask

  // a lone block start sets LATE as it leaves the ring buffer, and DROP when m_axis_tready is low for it
  task automatic set_late_and_drop();
    int cycles = 0;
    while (s_axis_tready !== 1'b1 && cycles < READY_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (s_axis_tready !== 1'b1) report("s_axis_tready", "low at the end of the wait");

    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = 2'b11;
    s_axis_tdata = {4{12'h400}};
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 2'b00;
    s_axis_tdata = 48'd0;

    cycles = 0;
    while (m_axis_tvalid !== 1'b1 && cycles < BEAT_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (m_axis_tvalid !== 1'b1 || m_axis_tuser !== 2'b11) begin
      report("block start on m_axis", $sformatf("valid %b, tuser %b", m_axis_tvalid, m_axis_tuser));
    end
    m_axis_tready = 1'b0;
    @(negedge clk);
    m_axis_tready = 1'b1;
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

    // STATUS write in the first hclk cycle after reset
    write(8'h0c, 32'h7);
    read_all("after the first-cycle STATUS write");

    // set LATE and DROP, then clear them one at a time
    wait (clk_checks);
    set_late_and_drop();
    repeat (STATUS_SET_CYCLES) @(posedge clk);
    @(negedge hclk);
    read_status("with LATE and DROP set", 3'b011);
    write(8'h0c, 32'h2);
    repeat (STATUS_CLEAR_CYCLES) @(posedge clk);
    @(negedge hclk);
    read_status("after the DROP clear", 3'b001);
    write(8'h0c, 32'h1);
    repeat (STATUS_CLEAR_CYCLES) @(posedge clk);
    @(negedge hclk);
    read_status("after the LATE clear", 3'b000);

    // hclk reset alone, then a read in its first cycle
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (HRESETN_CYCLES) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    read_all("in the first hclk cycle after the hclk reset");

    repeat (STATUS_SET_CYCLES) @(posedge clk);
    @(negedge hclk);
    read_all($sformatf("after %0d clk cycles", clk_samples));
    $display("%0d clk, %0d SRAM clock and %0d hclk samples checked", clk_samples, sram_samples, hclk_samples);
    if (status_unknown != 0) begin
      $display("reset check FAIL: %0d STATUS reads after the first-cycle STATUS write have unknown bits", status_unknown);
    end
    if (faults != 0 || clk_samples < RUN_CYCLES || sram_samples < RUN_CYCLES) begin
      $error("reset check FAIL: %0d unknown or wrong values", faults);
    end else begin
      $display("reset check PASS: no X or Z on the control outputs after reset, %s, STATUS known and cleared after a first-cycle write", SRAM_RULE);
    end
    $finish;
  end

endmodule
