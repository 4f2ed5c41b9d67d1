`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains::*;

  localparam int CYCLES = LONGEST + 100;

  reg        clk = 1'b0;
  reg        hclk = 1'b0;
  reg  [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  tarawa_pnc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .s_axis_tdata  (48'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b1),
    .hsel          (1'b0),
    .haddr         (8'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (),
    .hreadyout     (),
    .hresp         (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks at 10 ns, in phase
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  bit        sent [COUNT][CYCLES + 1];
  reg [15:0] lfsr [COUNT];
  int        first_known [COUNT];
  int        compared [COUNT];
  int        mismatches [COUNT];

  // a bit taken on edge n leaves the chain after edge n + LENGTH - 1, inverted once for every flop
  initial begin
    int failed;
    bit expected;

    for (int k = 0; k < COUNT; k++) begin
      lfsr[k] = 16'hace1 ^ (16'h1357 * (k + 1));
      first_known[k] = 0;
      compared[k] = 0;
      mismatches[k] = 0;
    end

    for (int edge_number = 1; edge_number <= CYCLES; edge_number++) begin
      for (int k = 0; k < COUNT; k++) begin
        sent[k][edge_number] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
        lfsr[k] = {lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]};
      end
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < COUNT; k++) begin
        if (^scan_out[k] === 1'bx) begin
          if (first_known[k] != 0) begin
            mismatches[k]++;
          end
        end else begin
          if (first_known[k] == 0) begin
            first_known[k] = edge_number;
          end
          if (edge_number >= LENGTH[k]) begin
            expected = sent[k][edge_number - LENGTH[k] + 1] ^ LENGTH[k][0];
            compared[k]++;
            if (scan_out[k] !== expected) begin
              mismatches[k]++;
            end
          end
        end
      end
    end

    failed = 0;
    for (int k = 0; k < COUNT; k++) begin
      $display("chain %0d on %s: %0d flops, first bit out after %0d edges, %0d bits compared, %0d mismatches",
               k, ON_HCLK[k] ? "hclk" : "clk", LENGTH[k], first_known[k], compared[k], mismatches[k]);
      if (first_known[k] != LENGTH[k] || mismatches[k] != 0 || compared[k] != CYCLES - LENGTH[k] + 1) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift FAIL: %0d of %0d chains", failed, COUNT);
    end else begin
      $display("scan shift PASS: %0d chains", COUNT);
    end
    $finish;
  end

endmodule
