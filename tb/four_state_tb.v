`timescale 1ns/1ps

module four_state_tb;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b1;
  reg ahb_hresetn = 1'b1;
  reg [79:0] fe_sample = 80'd0;
  reg fe_sample_valid = 1'b0;
  reg ahb_hsel = 1'b0;
  reg [11:0] ahb_haddr = 12'd0;
  reg [1:0] ahb_htrans = 2'b00;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd2;
  reg [2:0] ahb_hburst = 3'd0;
  reg [3:0] ahb_hprot = 4'd0;
  reg [31:0] ahb_hwdata = 32'd0;
  reg ahb_hready = 1'b1;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [63:0] fe_estimate;
  wire fe_estimate_valid;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [15:0] scan_out;

  integer errors = 0;
  integer checks = 0;
  integer sets = 0;
  reg checking = 1'b0;
  integer seed = 1;

  mendoza_ace dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_sample(fe_sample),
    .fe_sample_valid(fe_sample_valid),
    .fe_estimate(fe_estimate),
    .fe_estimate_valid(fe_estimate_valid),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #3.57 clk = ~clk;

  initial begin
    #7.3;
    forever #10 hclk = ~hclk;
  end

  // outputs are judged just before each rising edge
  always @(posedge clk) begin
    if (checking) begin
      checks = checks + 1;
      if (^fe_estimate_valid === 1'bx) begin
        errors = errors + 1;
        $display("X: fe_estimate_valid is %b at %0t", fe_estimate_valid, $time);
      end
      if (^fe_estimate === 1'bx) begin
        errors = errors + 1;
        $display("X: fe_estimate is %h at %0t", fe_estimate, $time);
      end
      if (fe_estimate_valid === 1'b1) sets = sets + 1;
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      if (^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
        errors = errors + 1;
        $display("X: ahb_hreadyout %b ahb_hresp %b at %0t", ahb_hreadyout, ahb_hresp, $time);
      end
      if (^ahb_hrdata === 1'bx) begin
        errors = errors + 1;
        $display("X: ahb_hrdata is %h at %0t", ahb_hrdata, $time);
      end
    end
  end

  // one transfer at a time, then an idle cycle
  task ahb_access(input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_haddr = address;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = data;
      @(negedge hclk);
      while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    end
  endtask

  integer i;

  initial begin
    // one reset from an unknown start, judged from a few cycles into it
    #1;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #30;
    checking = 1'b1;
    #120;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // the defaults give k = 7 and a window of one segment
    repeat (40) @(posedge hclk);
    for (i = 0; i < 400; i = i + 1) begin
      @(negedge clk);
      fe_sample_valid = 1'b1;
      fe_sample = {$random(seed), $random(seed), $random(seed)};
    end
    @(negedge clk);
    fe_sample_valid = 1'b0;
    repeat (120) @(posedge clk);

    for (i = 0; i < 32; i = i + 1) ahb_access(1'b0, 4 * i, 32'd0);
    ahb_access(1'b1, 12'h000, 32'h0000_0211);
    ahb_access(1'b0, 12'h000, 32'd0);
    ahb_access(1'b0, 12'h01C, 32'd0);
    repeat (4) @(posedge hclk);

    if (checks == 0) begin
      errors = errors + 1;
      $display("no output was checked");
    end
    if (sets == 0) begin
      errors = errors + 1;
      $display("no estimate set was sent, so fe_estimate was not exercised");
    end
    $display("%0d clk cycles checked, %0d estimate sets, %0d unknown outputs", checks, sets, errors);
    if (errors == 0) $display("FOUR_STATE PASS");
    else $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
