// Scan shift of the placed netlist: every chain is flushed with a known pattern.
module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD      = 5.0;  // shift clock, 200 MHz
  localparam int  CHAINS      = 8;
  localparam int  MAX_CYCLES  = 65536;
  localparam int  MARKER_BASE = 101;
  localparam int  MARKER_STEP = 37;   // markers of different chains never coincide
  localparam int  MARKER_GAP  = 8;

  // PORTS
  logic         lclk0 = 1'b0;
  logic         lclk1 = 1'b0;
  logic         lclk2 = 1'b0;
  logic         lclk3 = 1'b0;
  logic [16:0]  lane0_data = '0;
  logic [16:0]  lane1_data = '0;
  logic [16:0]  lane2_data = '0;
  logic [16:0]  lane3_data = '0;
  logic         cclk = 1'b0;
  logic         rst_n = 1'b1;
  logic [47:0]  timestamp = '0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [255:0] pix_data;
  logic         pix_valid;
  logic [63:0]  evt_data;
  logic         evt_valid;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  galatea_msr dut (
    .lclk0      (lclk0),
    .lclk1      (lclk1),
    .lclk2      (lclk2),
    .lclk3      (lclk3),
    .lane0_data (lane0_data),
    .lane1_data (lane1_data),
    .lane2_data (lane2_data),
    .lane3_data (lane3_data),
    .cclk       (cclk),
    .rst_n      (rst_n),
    .timestamp  (timestamp),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .evt_data   (evt_data),
    .evt_valid  (evt_valid),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERN
  // 0011 repeated, with one isolated 1 per chain so that a length off by a
  // multiple of four still shows
  function automatic logic pattern(input int chain, input int cycle);
    int marker;
    marker = MARKER_BASE + MARKER_STEP * chain;
    if (cycle == marker) begin
      return 1'b1;
    end
    if (cycle > marker - MARKER_GAP && cycle < marker + MARKER_GAP) begin
      return 1'b0;
    end
    return cycle % 4 >= 2;
  endfunction

  // SHIFT
  // Data is driven and scan_out sampled a quarter period after the rising
  // edge, away from both edges, since the lane chains start with
  // falling-edge flops.
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int                cycles;

  always #(PERIOD / 2) cclk = ~cclk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("FLUSH ERROR missing or bad +cycles");
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge cclk);
      #(PERIOD / 4);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      sent[cycle] = scan_in;
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("FLUSH IN %0d ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        $write("%b", sent[cycle][chain]);
      end
      $write("\nFLUSH OUT %0d ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        $write("%b", seen[cycle][chain]);
      end
      $write("\n");
    end
    $display("FLUSH DONE %0d", cycles);
    $finish;
  end

endmodule
