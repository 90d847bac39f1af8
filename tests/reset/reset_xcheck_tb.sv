`timescale 1ps/1ps

module reset_xcheck_tb;

  localparam int CLK_HALF = 444;
  localparam int HCLK_HALF = 1250;
  localparam int RUN_CYCLES = 600;

  // reset lengths in edges, from the interface's reset table
  localparam int RST_CLK_EDGES = 16;
  localparam int RST_HCLK_EDGES = 4;
  localparam int HRESET_HCLK_EDGES = 4;
  localparam int HRESET_CLK_EDGES = 8;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [383:0] adc_data = '0;
  logic mac_burst_window = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [47:0] scan_in = '0;
  wire [127:0] fec_soft;
  wire fec_valid;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [47:0] scan_out;

  kokako_eq u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .mac_burst_window(mac_burst_window),
    .fec_soft(fec_soft),
    .fec_valid(fec_valid),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, unrelated in phase
  initial begin
    #317;
    forever #CLK_HALF clk = ~clk;
  end
  initial begin
    #101;
    forever #HCLK_HALF hclk = ~hclk;
  end

  int clk_edges = 0;
  int hclk_edges = 0;
  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge hclk) hclk_edges <= hclk_edges + 1;

  // each reset is released as soon as it has lasted its minimum length
  initial begin
    wait (clk_edges >= RST_CLK_EDGES && hclk_edges >= RST_HCLK_EDGES);
    #97 rst_n = 1'b1;
  end
  initial begin
    wait (hclk_edges >= HRESET_HCLK_EDGES && clk_edges >= HRESET_CLK_EDGES);
    #53 hresetn = 1'b1;
  end

  // control outputs just before every edge once their reset has ended
  int clk_samples = 0;
  int hclk_samples = 0;
  int unknown = 0;
  always @(posedge clk) begin
    if (rst_n) begin
      clk_samples++;
      if ($isunknown(fec_valid)) begin
        unknown++;
        if (unknown <= 10) $display("reset_xcheck: fec_valid is %b at %0t ps", fec_valid, $time);
      end
    end
  end
  always @(posedge hclk) begin
    if (hresetn) begin
      hclk_samples++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        unknown++;
        if (unknown <= 10)
          $display("reset_xcheck: ahb_hreadyout %b ahb_hresp %b at %0t ps", ahb_hreadyout, ahb_hresp, $time);
      end
    end
  end

  initial begin
    #2000000;
    $error("reset_xcheck: time-out");
    $finish;
  end

  // a few word accesses once both resets have ended
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #200;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge hclk);
    #200;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
  endtask

  initial begin
    wait (rst_n && hresetn);
    repeat (3) @(posedge hclk);
    access(1'b0, 12'h000, '0);
    access(1'b0, 12'h018, '0);
    access(1'b1, 12'h004, 32'h1);
    access(1'b0, 12'h004, '0);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("reset_xcheck: %0d clk and %0d hclk samples, %0d unknown", clk_samples, hclk_samples, unknown);
    if (unknown != 0 || clk_samples < RUN_CYCLES)
      $error("reset_xcheck: control outputs unknown after reset");
    else
      $display("reset_xcheck: PASS");
    $finish;
  end

endmodule
