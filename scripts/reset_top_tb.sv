// Reset from unknown state, top level
`timescale 1ns/1ps
module wragby_ssa_reset_tb;
  localparam int WATCHED_CYCLES = 64;
  localparam int MAX_REPORTS = 20;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n;
  logic         hresetn;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         activation_valid = 1'b0;
  logic         activation_ready;
  logic [255:0] activation_data = '0;
  logic         weight_valid = 1'b0;
  logic         weight_ready;
  logic [127:0] weight_data = '0;
  logic         result_valid;
  logic         result_ready = 1'b1;
  logic [127:0] result_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  int unknowns = 0;
  int reads = 0;
  bit watching_compute = 1'b0;
  bit watching_fabric = 1'b0;

  wragby_ssa dut (.*);

  // run clk at 666 ps and hclk at 1250 ps
  always #0.333 clk = ~clk;
  always #0.625 hclk = ~hclk;

  // report an unknown control output
  task automatic report(string name, string value, string domain);
    unknowns++;
    if (unknowns <= MAX_REPORTS) $display("reset: %s is unknown (%s) at %0t ps, %s edge", name, value, $realtime, domain);
  endtask

  // check the stream outputs at every clk edge from the release of rst_n
  always @(posedge clk) if (watching_compute) begin
    if ($isunknown(activation_ready)) report("activation_ready", $sformatf("%b", activation_ready), "clk");
    if ($isunknown(weight_ready)) report("weight_ready", $sformatf("%b", weight_ready), "clk");
    if ($isunknown(result_valid)) report("result_valid", $sformatf("%b", result_valid), "clk");
  end

  // check the AHB-Lite outputs at every hclk edge from the release of hresetn
  always @(posedge hclk) if (watching_fabric) begin
    if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout), "hclk");
    if ($isunknown(ahb_hresp)) report("ahb_hresp", $sformatf("%b", ahb_hresp), "hclk");
  end

  // read one register and check its data
  task automatic read(logic [11:0] address, string name);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1 && waited < 32) begin
      @(negedge hclk);
      waited++;
    end
    reads++;
    if (ahb_hreadyout !== 1'b1) begin
      unknowns++;
      $display("reset: read of %s (0x%03h) did not end within 32 hclk cycles", name, address);
    end else if ($isunknown(ahb_hrdata) || $isunknown(ahb_hresp)) begin
      report($sformatf("ahb_hrdata of %s (0x%03h)", name, address), $sformatf("%b, hresp %b", ahb_hrdata, ahb_hresp), "hclk");
    end else begin
      $display("reset: read of %s (0x%03h) gives 0x%08h, %s", name, address, ahb_hrdata, ahb_hresp ? "ERROR" : "OKAY");
    end
  endtask

  initial begin
    // assert both resets from the unknown start
    $display("reset: every register starts unknown; rst_n and hresetn asserted at 0 ps");
    rst_n = 1'b0;
    hresetn = 1'b0;

    // release each on its own clock, hresetn after 4 hclk cycles and rst_n after 8 clk cycles
    repeat (4) @(posedge hclk);
    @(negedge hclk) hresetn = 1'b1;
    watching_fabric = 1'b1;
    $display("reset: hresetn released at %0t ps; watching ahb_hreadyout and ahb_hresp", $realtime);
    repeat (8) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    watching_compute = 1'b1;
    $display("reset: rst_n released at %0t ps; watching activation_ready, weight_ready and result_valid", $realtime);

    // read every register, then the first unused offset
    read(12'h000, "ID");
    read(12'h004, "LAYER");
    read(12'h008, "TILES");
    read(12'h010, "STATUS");
    read(12'h014, "DONE");
    read(12'h018, "an unused offset");
    repeat (WATCHED_CYCLES) @(posedge clk);
    watching_compute = 1'b0;
    watching_fabric = 1'b0;

    if (unknowns > MAX_REPORTS) $display("reset: %0d more unknown values not listed", unknowns - MAX_REPORTS);
    if (unknowns == 0) $display("RESET CHECK PASS: no unknown control output, %0d reads known", reads);
    else $error("RESET CHECK FAIL: %0d unknown values", unknowns);
    $finish;
  end
endmodule
