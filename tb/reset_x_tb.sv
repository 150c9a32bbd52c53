// Four-state reset testbench: control outputs must never be X or Z once reset has taken hold.
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CCLK_HALF     = 0.4444;  // 1.125 GHz
  localparam real LCLK_HALF     = 0.8;     // 625 MHz
  localparam real HCLK_HALF     = 2.0;     // 250 MHz
  localparam real RST_RELEASE   = 33.3;    // asynchronous, between clock edges
  localparam int  HRESET_CYCLES = 9;
  localparam int  TAKE_HOLD     = 2;       // own clock edges after assertion before checking
  localparam int  RUN_CYCLES    = 400;     // cclk cycles after the later release
  localparam int  READ_LIMIT    = 32;      // hclk cycles before a read counts as hung
  localparam int  MAX_REPORTS   = 200;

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
  logic         rst_n = 1'b0;
  logic [47:0]  timestamp = '0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [255:0] pix_data;
  logic         pix_valid;
  logic [63:0]  evt_data;
  logic         evt_valid;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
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

  // The bus has one slave, so HREADY is the slave's own HREADYOUT
  assign hready = hreadyout;

  // CLOCKS
  // Lane clocks start at unrelated phases
  always #CCLK_HALF cclk = ~cclk;
  always #HCLK_HALF hclk = ~hclk;
  initial begin #0.137; forever #LCLK_HALF lclk0 = ~lclk0; end
  initial begin #0.611; forever #LCLK_HALF lclk1 = ~lclk1; end
  initial begin #1.049; forever #LCLK_HALF lclk2 = ~lclk2; end
  initial begin #0.383; forever #LCLK_HALF lclk3 = ~lclk3; end

  always @(posedge cclk) timestamp <= timestamp + 48'd1;

  // REPORTING
  int offences;
  int reports;

  task automatic offence(input string text);
    offences++;
    if (reports < MAX_REPORTS) begin
      $display("RESETX %s at %0.3f ns", text, $realtime);
    end
    reports++;
  endtask

  // CHECK WINDOWS
  // Core outputs are checked from the second cclk edge of rst_n, the AHB
  // outputs from the second hclk edge of hresetn, both to the end of the run.
  bit core_window;
  bit ahb_window;
  int core_edges;
  int ahb_edges;

  always @(posedge cclk) begin
    core_edges++;
    if (core_edges == TAKE_HOLD) core_window = 1'b1;
  end

  always @(posedge hclk) begin
    ahb_edges++;
    if (ahb_edges == TAKE_HOLD) ahb_window = 1'b1;
  end

  // NEVER X OR Z
  // Checked 1 ps after every clock edge and after every change, so only X
  // that lasts beyond its time step counts. Each entry into X is reported.
  bit [5:0] unknown;
  string    unknown_port [6];

  task automatic watch(input int index, input bit open, input bit is_unknown, input string port, input string value);
    if (open && is_unknown && !unknown[index]) begin
      offence($sformatf("X %s = %s", port, value));
    end else if (unknown[index] && !is_unknown) begin
      $display("RESETX KNOWN %s = %s at %0.3f ns", port, value, $realtime);
    end
    unknown[index]      = open && is_unknown;
    unknown_port[index] = port;
  endtask

  bit stitched;

  task automatic check_known();
    watch(0, core_window, $isunknown(pix_valid), "pix_valid", $sformatf("%b", pix_valid));
    watch(1, core_window, $isunknown(pix_data[240]), "pix_data[240]", $sformatf("%b", pix_data[240]));
    watch(2, core_window, $isunknown(evt_valid), "evt_valid", $sformatf("%b", evt_valid));
    watch(3, core_window && !stitched, $isunknown(scan_out), "scan_out", $sformatf("%b", scan_out));
    watch(4, ahb_window, $isunknown(hreadyout), "hreadyout", $sformatf("%b", hreadyout));
    watch(5, ahb_window, $isunknown(hresp), "hresp", $sformatf("%b", hresp));
  endtask

  always @(posedge cclk or posedge hclk) begin
    #0.001;
    check_known();
  end

  always @(pix_valid or pix_data[240] or evt_valid or scan_out or hreadyout or hresp) begin
    #0.001;
    check_known();
  end

  // RESET VALUES AND QUALIFIED DATA
  // The interface gives the outputs in reset. Before the chains are stitched
  // in the back end scan_out is tied low. After it, scan_out carries the last
  // flop of its chain, which the interface defines only in scan mode, so it
  // is not watched.
  bit [5:0] violating;

  initial begin
    stitched = $test$plusargs("stitched");
    if (stitched) $display("RESETX MODE scan chains stitched, scan_out not watched outside scan mode");
  end

  task automatic expect_true(input int index, input bit open, input bit holds, input string text);
    if (open && !holds && !violating[index]) begin
      offence(text);
    end
    violating[index] = open && !holds;
  endtask

  always @(posedge cclk) begin
    #0.001;
    expect_true(0, core_window && !rst_n, pix_valid === 1'b0 && evt_valid === 1'b0,
                $sformatf("VALUE pix_valid = %b, evt_valid = %b in reset, expected 0", pix_valid, evt_valid));
    expect_true(1, core_window && !stitched, scan_out === 8'h00, $sformatf("VALUE scan_out = %b, expected 0", scan_out));
    expect_true(2, core_window, pix_valid !== 1'b1 || !$isunknown(pix_data),
                $sformatf("DATA pix_data = %h with pix_valid", pix_data));
    expect_true(3, core_window, pix_data[240] === pix_valid || $isunknown(pix_valid),
                $sformatf("VALUE pix_data[240] = %b, pix_valid = %b", pix_data[240], pix_valid));
    expect_true(4, core_window, evt_valid !== 1'b1 || !$isunknown(evt_data),
                $sformatf("DATA evt_data = %h with evt_valid", evt_data));
  end

  always @(posedge hclk) begin
    #0.001;
    expect_true(5, ahb_window && !hresetn, hreadyout === 1'b1 && hresp === 1'b0,
                $sformatf("VALUE hreadyout = %b, hresp = %b in reset, expected 1 and 0", hreadyout, hresp));
  end

  // AHB READS
  // Signals are driven and the slave observed half a nanosecond after each
  // hclk edge. A data phase ends at the next edge when hreadyout is high.
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int waited;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b0;
    hsize  = 3'b010;
    waited = 0;
    while (hreadyout !== 1'b1 && waited < READ_LIMIT) begin
      @(posedge hclk) #0.5;
      waited++;
    end
    @(posedge hclk) #0.5;
    hsel   = 1'b0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1 && waited < READ_LIMIT) begin
      @(posedge hclk) #0.5;
      waited++;
    end
    if (waited >= READ_LIMIT) begin
      offence($sformatf("HANG read of 0x%h: hreadyout = %b after %0d hclk cycles", address, hreadyout, READ_LIMIT));
    end
    data  = hrdata;
    error = hresp;
    // Icarus 13 reports any concatenation as unknown, so each is tested alone
    if ($isunknown(hrdata) || $isunknown(hresp)) begin
      offence($sformatf("DATA read of 0x%h returned hrdata = %h, hresp = %b", address, hrdata, hresp));
    end
    $display("RESETX READ 0x%h = 0x%h, hresp %b, at %0.3f ns", address, data, error, $realtime);
    @(posedge hclk) #0.5;
  endtask

  // SEQUENCE
  logic [31:0] read_data;
  logic        read_error;

  initial begin
    #RST_RELEASE rst_n = 1'b1;
  end

  initial begin
    repeat (HRESET_CYCLES) @(posedge hclk);
    #0.5 hresetn = 1'b1;
  end

  initial begin
    wait (rst_n && hresetn);
    $display("RESETX RELEASED rst_n at %0.3f ns, hresetn at %0.3f ns", RST_RELEASE, $realtime);
    repeat (20) @(posedge hclk);
    #0.5;
    ahb_read(16'h0000, read_data, read_error);
    if (read_data !== 32'h4D535231 || read_error !== 1'b0) begin
      offence($sformatf("VALUE ID = 0x%h, hresp %b, expected 0x4d535231", read_data, read_error));
    end
    ahb_read(16'h0100, read_data, read_error);
    if (read_error !== 1'b0) begin
      offence("VALUE STATUS read answered ERROR");
    end
  end

  initial begin
    wait (rst_n && hresetn);
    repeat (RUN_CYCLES) @(posedge cclk);
    #1;
    for (int index = 0; index < 6; index++) begin
      if (unknown[index]) $display("RESETX STILL %s unknown at the end", unknown_port[index]);
    end
    $display("RESETX DONE %0d offences, %0d cclk cycles after release", offences, RUN_CYCLES);
    $finish;
  end

endmodule
