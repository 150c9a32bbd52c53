// Self-checking top-level testbench of the stream reconstructor.
module galatea_msr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LANE_WORDS = 16384;
  localparam int MAX_LINKS      = 32768;
  localparam int SCAN_LINKS     = 600;
  localparam int LATENCY_BASE   = 13;
  localparam int MAX_TOKENS     = 16384;
  localparam int MAX_EVENTS     = 256;

  // PORTS
  logic        lclk0;
  logic        lclk1;
  logic        lclk2;
  logic        lclk3;
  logic [16:0] lane0_data;
  logic [16:0] lane1_data;
  logic [16:0] lane2_data;
  logic [16:0] lane3_data;
  logic        cclk;
  logic        rst_n;
  logic [47:0] timestamp;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [255:0] pix_data;
  logic        pix_valid;
  logic [63:0] evt_data;
  logic        evt_valid;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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

  // The bus has one slave, so HREADY is the slave's own HREADYOUT.
  assign hready = hreadyout;

  longint      edge_count;
  int          reset_low_edges;
  bit          judging;

  // CASE FILES
  string       test_name;
  string       folder;
  bit          loaded;
  logic [34:0] lane_memory [4][MAX_LANE_WORDS];
  int          lane_count [4];
  int          lane_phase [4];
  int          lane_sent [4];
  longint      watchdog_ns;

  typedef struct {
    int     kind;
    int     a;
    int     b;
    int     c;
    int     d;
    int     link;
    int     optional;
  } token_t;

  typedef struct {
    longint fields;
    int     link;
    int     optional;
  } event_t;

  // Expected items wait in arrays with a head and a tail index, because an
  // array of queues indexed by a variable is not handled by Verilator 5.046.
  // Event lists are indexed by 4 * kind + stream, with stream 0 for link and
  // configuration events.
  token_t token_memory [4][MAX_TOKENS];
  int     token_head [4];
  int     token_tail [4];
  event_t event_memory [24][MAX_EVENTS];
  int     event_head [24];
  int     event_tail [24];

  function automatic int tokens_left(input int stream);
    return token_tail[stream] - token_head[stream];
  endfunction

  function automatic int events_left(input int index);
    return event_tail[index] - event_head[index];
  endfunction

  bit failed;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (time %0t, cclk edge %0d)", reason, $realtime, edge_count);
    end
    $finish;
  endtask

  task automatic open_case(input string name, output int fd);
    string line;
    fd = $fopen({folder, name}, "r");
    if (fd == 0) begin
      fail({"cannot open ", folder, name});
    end
    void'($fgets(line, fd));
  endtask

  task automatic load_lanes();
    int fd;
    int got;
    int rows;
    logic [34:0] word [4];
    open_case("lanes.txt", fd);
    got = $fscanf(fd, "%d %d %d %d %d %d %d %d\n", lane_count[0], lane_count[1], lane_count[2],
                  lane_count[3], lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3]);
    if (got != 8) begin
      fail("lanes.txt has no count line");
    end
    rows = 0;
    while (1) begin
      got = $fscanf(fd, "%h %h %h %h\n", word[0], word[1], word[2], word[3]);
      if (got != 4) begin
        if (!$feof(fd)) fail("lanes.txt has a line that does not parse");
        break;
      end
      if (rows == MAX_LANE_WORDS) begin
        fail("lanes.txt too long");
        break;
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_memory[lane][rows] = word[lane];
      end
      rows++;
    end
    $fclose(fd);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_count[lane] > rows) fail("lanes.txt has fewer rows than its counts");
    end
  endtask

  task automatic load_tokens();
    int fd;
    int got;
    int stream;
    token_t token;
    open_case("pixels.txt", fd);
    while (1) begin
      got = $fscanf(fd, "%d %d %h %h %h %d %d %d\n", token.kind, stream, token.a, token.b, token.c,
                    token.d, token.link, token.optional);
      if (got != 8) begin
        if (!$feof(fd)) fail("pixels.txt has a line that does not parse");
        break;
      end
      if (stream < 0 || stream > 3 || token_tail[stream] == MAX_TOKENS) begin
        fail("pixels.txt has a bad stream or too many tokens");
        return;
      end
      token_memory[stream][token_tail[stream]] = token;
      token_tail[stream]++;
    end
    $fclose(fd);
  endtask

  task automatic load_events();
    int fd;
    int got;
    int kind;
    int stream;
    event_t item;
    open_case("events.txt", fd);
    while (1) begin
      got = $fscanf(fd, "%d %d %h %d %d\n", kind, stream, item.fields, item.link, item.optional);
      if (got != 5) begin
        if (!$feof(fd)) fail("events.txt has a line that does not parse");
        break;
      end
      if (kind < 1 || kind > 5 || stream < 0 || stream > 3 || event_tail[4 * kind + stream] == MAX_EVENTS) begin
        fail("events.txt has an unknown kind or too many events");
        return;
      end
      event_memory[4 * kind + stream][event_tail[4 * kind + stream]] = item;
      event_tail[4 * kind + stream]++;
    end
    $fclose(fd);
  endtask

  // CLOCKS
  // The script can slow cclk down. In scan mode hclk stops, and the AHB
  // master follows cclk, which then clocks the AHB registers.
  realtime cclk_high;
  realtime cclk_low;
  logic    bus_clock;

  initial begin
    cclk_high = 0.444;
    cclk_low = 0.445;
    cclk = 1'b0;
    forever begin
      #(cclk_high) cclk = 1'b1;
      #(cclk_low) cclk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    forever begin
      #2.0 hclk = scan_mode ? 1'b0 : ~hclk;
    end
  end

  assign bus_clock = scan_mode ? cclk : hclk;

  // Edge n of cclk sets timestamp to n 100 ps later, so a register that takes
  // timestamp at edge m holds m - 1, and a word seen at the falling edge after
  // edge t was loaded into pix_data at edge t.
  initial begin
    edge_count = 0;
    reset_low_edges = 0;
    judging = 1'b0;
    timestamp = '0;
  end

  always @(posedge cclk) begin
    edge_count = edge_count + 1;
    if (!rst_n) begin
      reset_low_edges = reset_low_edges + 1;
    end else begin
      reset_low_edges = 0;
    end
    if (reset_low_edges >= 4) begin
      judging = 1'b1;
    end
  end

  always @(posedge cclk) begin
    #0.1;
    timestamp = edge_count[47:0];
  end

  // LANES
  logic       lane_clock [4];
  logic [16:0] lane_value [4];

  assign lclk0 = lane_clock[0];
  assign lclk1 = lane_clock[1];
  assign lclk2 = lane_clock[2];
  assign lclk3 = lane_clock[3];
  assign lane0_data = lane_value[0];
  assign lane1_data = lane_value[1];
  assign lane2_data = lane_value[2];
  assign lane3_data = lane_value[3];

  // Each half is driven 400 ps after the edge before the one that samples it.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      logic [34:0] word;
      lane_clock[lane] = 1'b0;
      lane_value[lane] = '0;
      lane_sent[lane] = 0;
      wait (loaded);
      #(lane_phase[lane] * 0.001);
      for (int index = 0; index < lane_count[lane]; index++) begin
        word = lane_memory[lane][index];
        lane_value[lane] = word[16:0];
        #0.4;
        if (!word[34]) begin
          lane_clock[lane] = 1'b1;
        end
        #0.4;
        lane_value[lane] = word[33:17];
        #0.4;
        lane_clock[lane] = 1'b0;
        #0.4;
        lane_sent[lane] = index + 1;
      end
    end
  end

  // PIXEL OUTPUT CHECK
  // Every word must satisfy delay <= t - timestamp <= 13 + delay, t being the
  // edge that loaded it, and equal link word indices must carry equal
  // timestamps, increasing with the index.
  int     stream_format [4];
  int     stream_ycbcr [4];
  int     stream_delay [4];
  bit     stream_known [4];
  int     last_link [4];
  longint last_ts [4];
  longint ts_of_link [MAX_LINKS];
  longint latency_most;
  longint latency_least;
  int     wait_most;
  bit     link_known [MAX_LINKS];
  longint words_checked;

  initial begin
    for (int stream = 0; stream < 4; stream++) begin
      stream_format[stream] = 0;
      stream_ycbcr[stream] = 0;
      stream_delay[stream] = 0;
      stream_known[stream] = 1'b0;
      last_link[stream] = -1;
      last_ts[stream] = 0;
    end
    for (int link = 0; link < MAX_LINKS; link++) begin
      link_known[link] = 1'b0;
      ts_of_link[link] = 0;
    end
    words_checked = 0;
    latency_most = 0;
    latency_least = 1000;
    wait_most = 0;
  end

  function automatic string token_text(input token_t token);
    return $sformatf("kind %0d (%0h %0h %0h) link %0d%s", token.kind, token.a, token.b, token.c, token.link,
                     token.optional != 0 ? " optional" : "");
  endfunction

  // Optional tokens come before a reset and carry that reset's number. When
  // the first one does not match, the tokens of its reset are dropped and the
  // observed item is matched after them.
  task automatic consume(input int stream, input int kind, input int a, input int b, input int c,
                         output token_t token);
    for (int attempt = 0; attempt < 2; attempt++) begin
      if (tokens_left(stream) == 0) begin
        fail($sformatf("stream %0d: unexpected kind %0d (%0h %0h %0h), nothing left", stream, kind, a, b, c));
        return;
      end
      token = token_memory[stream][token_head[stream]];
      if (token.kind == kind && token.a == a && token.b == b && token.c == c) begin
        token_head[stream]++;
        return;
      end
      if (token.optional == 0) begin
        fail($sformatf("stream %0d: got kind %0d (%0h %0h %0h), expected %s", stream, kind, a, b, c,
                       token_text(token)));
        return;
      end
      drain_tokens(stream);
    end
    fail($sformatf("stream %0d: got kind %0d (%0h %0h %0h) after a reset", stream, kind, a, b, c));
  endtask

  task automatic check_link_time(input int link, input longint stamp, input int bits, input string what);
    longint mask;
    longint value;
    mask = (bits == 48) ? 64'hFFFF_FFFF_FFFF : 64'hFFFF_FFFF;
    if (link < 0 || link >= MAX_LINKS) begin
      fail($sformatf("%s: link index %0d out of range", what, link));
    end
    if (link_known[link]) begin
      if ((ts_of_link[link] & mask) != stamp) begin
        fail($sformatf("%s: timestamp %0d, but link word %0d was read at %0d", what, stamp, link,
                       ts_of_link[link]));
      end
      return;
    end
    for (int other = link - 1; other >= 0 && other > link - SCAN_LINKS; other--) begin
      if (link_known[other]) begin
        value = ts_of_link[other] & mask;
        if (value >= stamp) begin
          fail($sformatf("%s: timestamp %0d of link word %0d not after %0d of link word %0d", what, stamp,
                         link, value, other));
        end
        break;
      end
    end
    for (int other = link + 1; other < MAX_LINKS && other < link + SCAN_LINKS; other++) begin
      if (link_known[other]) begin
        value = ts_of_link[other] & mask;
        if (value <= stamp) begin
          fail($sformatf("%s: timestamp %0d of link word %0d not before %0d of link word %0d", what, stamp,
                         link, value, other));
        end
        break;
      end
    end
    if (bits == 48) begin
      link_known[link] = 1'b1;
      ts_of_link[link] = stamp;
    end
  endtask

  task automatic check_word(input longint loaded_edge);
    int     stream;
    int     count;
    bit     line_start;
    bit     line_end;
    bit     frame_start;
    bit     frame_end;
    int     ycbcr;
    int     format_code;
    longint stamp;
    int     reference;
    longint age;
    longint limit;
    token_t token;
    string  where;

    stream = int'(pix_data[242:241]);
    count = int'(pix_data[245:243]);
    line_start = pix_data[246];
    line_end = pix_data[247];
    frame_start = pix_data[248];
    frame_end = pix_data[249];
    ycbcr = int'(pix_data[250]);
    format_code = int'(pix_data[253:251]);
    stamp = longint'(pix_data[239:192]);
    where = $sformatf("stream %0d word at edge %0d", stream, loaded_edge);
    words_checked++;

    // word shape
    if (pix_data[255:254] != 2'b00) fail({where, ": bits 255:254 set"});
    if (count > 4) fail({where, ": pixel count above 4"});
    if (frame_start && !line_start) fail({where, ": frame start without line start"});
    if (frame_end && !line_end) fail({where, ": frame end without line end"});
    if (line_start && count == 0) fail({where, ": line start with no pixel"});
    if (count == 0 && !line_end) fail({where, ": word with no pixel and no line end"});
    for (int pixel = count; pixel < 4; pixel++) begin
      if (pix_data[48 * pixel +: 48] != '0) fail($sformatf("%s: pixel %0d above the count is not zero", where, pixel));
    end

    // boundaries and pixels in link order
    reference = -1;
    if (line_start) begin
      consume(stream, 0, int'(frame_start), format_code, ycbcr, token);
      stream_format[stream] = token.b;
      stream_ycbcr[stream] = token.c;
      stream_delay[stream] = token.d;
      stream_known[stream] = 1'b1;
    end
    if (!stream_known[stream]) fail({where, ": first word of the stream has no line start"});
    if (format_code != stream_format[stream] || ycbcr != stream_ycbcr[stream]) begin
      fail($sformatf("%s: format %0d YCbCr %0d, expected %0d %0d", where, format_code, ycbcr,
                     stream_format[stream], stream_ycbcr[stream]));
    end
    for (int pixel = 0; pixel < count; pixel++) begin
      consume(stream, 1, int'(pix_data[48 * pixel +: 16]), int'(pix_data[48 * pixel + 16 +: 16]),
              int'(pix_data[48 * pixel + 32 +: 16]), token);
      if (pixel == 0) reference = token.link;
    end
    if (line_end) begin
      consume(stream, 2, int'(frame_end), 0, 0, token);
      if (count == 0) reference = token.link;
    end

    // latency and timestamp
    age = loaded_edge - stamp;
    limit = longint'(LATENCY_BASE) + longint'(stream_delay[stream]);
    if (age > limit) begin
      fail($sformatf("%s: latency %0d above %0d + delay %0d", where, age, LATENCY_BASE, stream_delay[stream]));
    end
    if (age - longint'(stream_delay[stream]) > latency_most) latency_most = age - longint'(stream_delay[stream]);
    if (age - longint'(stream_delay[stream]) < latency_least) latency_least = age - longint'(stream_delay[stream]);
    if (age < longint'(stream_delay[stream])) begin
      fail($sformatf("%s: latency %0d below the delay %0d", where, age, stream_delay[stream]));
    end
    if (reference < last_link[stream] || (reference == last_link[stream] && stamp != last_ts[stream])) begin
      fail($sformatf("%s: timestamp %0d out of order", where, stamp));
    end
    check_link_time(reference, stamp, 48, where);
    last_link[stream] = reference;
    last_ts[stream] = stamp;
  endtask

  // EVENT CHECK
  longint last_event_ts [6];
  longint events_checked;

  initial begin
    for (int kind = 0; kind < 6; kind++) begin
      last_event_ts[kind] = 0;
    end
    events_checked = 0;
  end

  task automatic match_event(input int index, input longint fields, input longint mask, input string what);
    event_t item;
    for (int attempt = 0; attempt < 2; attempt++) begin
      if (events_left(index) == 0) begin
        fail($sformatf("%s: unexpected event %0h", what, fields));
        return;
      end
      item = event_memory[index][event_head[index]];
      if (((item.fields ^ fields) & mask) == 0) begin
        event_head[index]++;
        return;
      end
      if (item.optional == 0) begin
        fail($sformatf("%s: event %0h, expected %0h", what, fields, item.fields));
        return;
      end
      drain_optional(index);
    end
    fail($sformatf("%s: event %0h after a reset", what, fields));
  endtask

  task automatic check_event(input longint loaded_edge);
    int     kind;
    int     stream;
    longint fields;
    longint stamp;
    string  what;
    kind = int'(evt_data[63:60]);
    stream = int'(evt_data[59:58]);
    fields = longint'(evt_data[57:0]);
    what = $sformatf("event kind %0d stream %0d at edge %0d", kind, stream, loaded_edge);
    events_checked++;
    case (kind)
      1, 2, 3: match_event(4 * kind + stream, fields, 64'h03FF_FFFF_FFFF_FFFF, what);
      4, 5: begin
        if (stream != 0) fail({what, ": stream field set"});
        stamp = fields >> 10;
        if (stamp > loaded_edge || loaded_edge - stamp > 64'd400) fail($sformatf("%s: timestamp %0d", what, stamp));
        if (stamp < last_event_ts[kind]) fail($sformatf("%s: timestamp %0d goes back", what, stamp));
        last_event_ts[kind] = stamp;
        match_event(4 * kind, fields, 64'h3FF, what);
      end
      default: fail({what, ": unknown kind"});
    endcase
  endtask

  // The outputs are sampled in the middle of the cycle, where they hold what
  // the last rising edge loaded.
  always @(negedge cclk) begin
    if (judging && loaded && !failed) begin
      if (pix_data[240] !== pix_valid) fail("pix_data[240] differs from pix_valid");
      if (reset_low_edges >= 4 && (pix_valid !== 1'b0 || evt_valid !== 1'b0)) begin
        fail("pix_valid or evt_valid high during rst_n");
      end
      if (pix_valid === 1'b1) check_word(edge_count);
      else if (pix_valid !== 1'b0) fail("pix_valid unknown");
      if (evt_valid === 1'b1) check_event(edge_count);
      else if (evt_valid !== 1'b0) fail("evt_valid unknown");
    end
  end

  // SCAN INPUTS
  // The func SDC cuts the hold checks to every SI pin and bounds its setup
  // checks like a crossing, which holds only while scan_en is low. A run fails
  // on any other value of scan_en, and on scan_mode before its script enters
  // scan mode. +scan_en_pulse=N drives scan_en high from cclk edge N for one
  // cycle, to see this check fail.
  bit     scan_part;
  longint scan_en_pulse;

  initial begin
    scan_part = 1'b0;
    if (!$value$plusargs("scan_en_pulse=%d", scan_en_pulse)) scan_en_pulse = -1;
  end

  always @(posedge cclk) begin
    if (edge_count == scan_en_pulse) begin
      #0.2 scan_en = 1'b1;
    end else if (edge_count == scan_en_pulse + 1) begin
      #0.2 scan_en = 1'b0;
    end
  end

  always @(negedge cclk) begin
    if (loaded && !failed) begin
      if (scan_en !== 1'b0) fail("scan_en not low in a functional run");
      if (scan_mode !== 1'b0 && !scan_part) fail("scan_mode not low before the scan part of the run");
    end
  end

  // AHB CHECK DURING hresetn
  bit hreset_seen;

  initial hreset_seen = 1'b0;

  always @(posedge bus_clock) begin
    hreset_seen = !hresetn;
  end

  always @(negedge bus_clock) begin
    if (hreset_seen && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail("hreadyout low or hresp high during hresetn");
    end
  end

  // AHB MASTER
  // Every step starts 1 ns after a rising bus clock edge and ends at the same
  // point of a later cycle. Responses are sampled 2.5 ns after that, which is
  // before the next edge for a bus clock period of 4 ns or more.
  localparam int RESET_NONE  = 0;
  localparam int RESET_CORE  = 1;
  localparam int RESET_AHB   = 2;

  int step_number;
  int hreset_after;                     // wait cycles of an rdhrst read before hresetn

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size, input logic [1:0] trans, input int reset_mode,
                          output bit error, output logic [31:0] read_data, output int low_cycles,
                          output bit aborted);
    bit ready;
    bit response;
    bit previous_response;
    logic [31:0] sampled;

    aborted = 1'b0;
    hsel = 1'b1;
    haddr = address;
    hwrite = write;
    hsize = size;
    htrans = trans;
    do begin
      #2.5;
      ready = hreadyout;
      @(posedge bus_clock);
      #1;
    end while (ready !== 1'b1);

    // data phase
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    if (reset_mode == RESET_CORE) begin
      #1;
      rst_n = 1'b0;
      #1.5;
    end else begin
      #2.5;
    end
    low_cycles = 0;
    previous_response = 1'b0;
    forever begin
      ready = hreadyout;
      response = hresp;
      sampled = hrdata;
      if (ready === 1'bx || response === 1'bx) fail($sformatf("step %0d: hreadyout or hresp unknown", step_number));
      @(posedge bus_clock);
      #1;
      if (reset_mode == RESET_AHB) begin
        if (ready) fail($sformatf("step %0d: read did not wait, so hresetn could not meet it", step_number));
        if (low_cycles + 1 >= hreset_after) begin
          hresetn = 1'b0;
          aborted = 1'b1;
          return;
        end
      end
      if (ready) break;
      if (previous_response && !response) fail($sformatf("step %0d: ERROR response broken", step_number));
      if (previous_response && response) fail($sformatf("step %0d: ERROR first cycle repeated", step_number));
      low_cycles++;
      previous_response = response;
      if (low_cycles > 128) fail($sformatf("step %0d: no response", step_number));
      #2.5;
    end
    if (response && !previous_response) fail($sformatf("step %0d: ERROR response of one cycle", step_number));
    if (!response && previous_response) fail($sformatf("step %0d: ERROR response not completed", step_number));
    error = response;
    read_data = sampled;
    hwdata = '0;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input logic [31:0] expected, input logic [31:0] mask, input int size, input int trans,
                        input int response, input int bound, input int reset_mode);
    bit error;
    bit aborted;
    logic [31:0] value;
    int low_cycles;
    transfer(write, address, data, size[2:0], trans[1:0], reset_mode, error, value, low_cycles, aborted);
    if (low_cycles > wait_most) wait_most = low_cycles;
    if (low_cycles > bound) begin
      fail($sformatf("step %0d: %s %h held hreadyout low %0d cycles, bound %0d", step_number,
                     write ? "write" : "read", address, low_cycles, bound));
    end
    if (int'(error) != response) begin
      fail($sformatf("step %0d: %s %h answered %s", step_number, write ? "write" : "read", address,
                     error ? "ERROR" : "OKAY"));
    end
    if (!write && !error && ((value ^ expected) & mask) != 0) begin
      fail($sformatf("step %0d: read %h gave %h, expected %h mask %h", step_number, address, value, expected, mask));
    end
  endtask

  // SCRIPT
  longint mark_edge [2];
  longint mark_words [2];
  bit     marked [2];

  task automatic check_fields(input int got, input int wanted);
    if (got != wanted) fail($sformatf("script step %0d does not parse", step_number));
  endtask

  task automatic run_script();
    int fd;
    int got;
    string op;
    longint values [8];
    bit error;
    bit aborted;
    logic [31:0] value;
    int low_cycles;

    open_case("script.txt", fd);
    step_number = 0;
    @(posedge bus_clock);
    #1;
    while (!failed) begin
      got = $fscanf(fd, "%s", op);
      if (got != 1) begin
        fail("script ended without an end step");
        return;
      end
      step_number++;
      case (op)
        "watchdog": begin
          got = $fscanf(fd, "%d\n", values[0]);
          check_fields(got, 1);
        end
        "at": begin
          got = $fscanf(fd, "%d %d\n", values[0], values[1]);
          check_fields(got, 2);
          if (values[1] > 0 && longint'(lane_sent[0]) > values[0] + values[1]) begin
            fail($sformatf("step %0d: script late, lane word %0d for %0d", step_number, lane_sent[0], values[0]));
          end
          while (longint'(lane_sent[0]) < values[0]) begin
            @(posedge bus_clock);
          end
          @(posedge bus_clock);
          #1;
        end
        "idle": begin
          got = $fscanf(fd, "%d\n", values[0]);
          check_fields(got, 1);
          repeat (int'(values[0])) begin
            @(posedge bus_clock);
          end
          #1;
        end
        "wr": begin
          got = $fscanf(fd, "%h %h %d %d %d %d\n", values[0], values[1], values[2], values[3], values[4], values[5]);
          check_fields(got, 6);
          access(1'b1, values[0][15:0], values[1][31:0], '0, '0, int'(values[2]), int'(values[3]),
                 int'(values[4]), int'(values[5]), RESET_NONE);
        end
        "rd": begin
          got = $fscanf(fd, "%h %h %h %d %d %d %d\n", values[0], values[1], values[2], values[3], values[4],
                        values[5], values[6]);
          check_fields(got, 7);
          access(1'b0, values[0][15:0], '0, values[1][31:0], values[2][31:0], int'(values[3]), int'(values[4]),
                 int'(values[5]), int'(values[6]), RESET_NONE);
        end
        "hdr": begin
          got = $fscanf(fd, "%h %d %d\n", values[0], values[1], values[2]);
          check_fields(got, 3);
          transfer(1'b0, values[0][15:0], '0, 3'd2, 2'd2, RESET_NONE, error, value, low_cycles, aborted);
          if (error || longint'(low_cycles) > values[2]) fail($sformatf("step %0d: header read failed", step_number));
          check_link_time(int'(values[1]), longint'(value), 32, $sformatf("step %0d: packet header", step_number));
        end
        "poll": begin
          got = $fscanf(fd, "%h %h %h %d %d\n", values[0], values[1], values[2], values[3], values[4]);
          check_fields(got, 5);
          for (int attempt = 0; attempt <= int'(values[3]); attempt++) begin
            if (attempt == int'(values[3])) fail($sformatf("step %0d: poll of %h never matched", step_number, values[0]));
            transfer(1'b0, values[0][15:0], '0, 3'd2, 2'd2, RESET_NONE, error, value, low_cycles, aborted);
            if (low_cycles > int'(values[4])) fail($sformatf("step %0d: poll held %0d cycles", step_number, low_cycles));
            if (!error && ((value ^ values[1][31:0]) & values[2][31:0]) == 0) break;
          end
        end
        "cclk": begin
          got = $fscanf(fd, "%d\n", values[0]);
          check_fields(got, 1);
          cclk_high = real'(values[0] / 2) * 0.001;
          cclk_low = real'(values[0] - values[0] / 2) * 0.001;
        end
        "sync": begin
          @(posedge cclk);
          @(posedge bus_clock);
          #1;
        end
        "scan": begin
          got = $fscanf(fd, "%d\n", values[0]);
          check_fields(got, 1);
          scan_mode = values[0][0];
          scan_part = scan_part | values[0][0];
        end
        "rstn": begin
          got = $fscanf(fd, "%d\n", values[0]);
          check_fields(got, 1);
          rst_n = values[0][0];
        end
        "hrstn": begin
          got = $fscanf(fd, "%d\n", values[0]);
          check_fields(got, 1);
          hresetn = values[0][0];
        end
        "rdrst": begin
          got = $fscanf(fd, "%h %d\n", values[0], values[1]);
          check_fields(got, 2);
          access(1'b0, values[0][15:0], '0, '0, '0, 2, 2, 1, int'(values[1]), RESET_CORE);
        end
        "rdhrst": begin
          got = $fscanf(fd, "%h %d\n", values[0], values[1]);
          check_fields(got, 2);
          hreset_after = int'(values[1]);
          transfer(1'b0, values[0][15:0], '0, 3'd2, 2'd2, RESET_AHB, error, value, low_cycles, aborted);
        end
        "mark": begin
          got = $fscanf(fd, "%d\n", values[0]);
          check_fields(got, 1);
          mark_edge[values[0][0]] = edge_count;
          mark_words[values[0][0]] = longint'(lane_sent[0]);
          marked[values[0][0]] = 1'b1;
        end
        "end": begin
          finish_run();
          return;
        end
        default: begin
          fail({"unknown script step ", op});
        end
      endcase
    end
  endtask

  task automatic finish_run();
    string left;
    repeat (400) begin
      @(posedge cclk);
    end
    left = "";
    for (int stream = 0; stream < 4; stream++) begin
      repeat (8) drain_tokens(stream);
      if (tokens_left(stream) > 0) begin
        left = $sformatf("%s stream %0d: %0d tokens left, first %s;", left, stream, tokens_left(stream),
                         token_text(token_memory[stream][token_head[stream]]));
      end
    end
    for (int index = 4; index < 24; index++) begin
      repeat (8) drain_optional(index);
      if (events_left(index) > 0) begin
        left = $sformatf("%s %0d events of kind %0d stream %0d left, first %0h;", left, events_left(index),
                         index / 4, index % 4, event_memory[index][event_head[index]].fields);
      end
    end
    if (left != "") fail({"expected output missing:", left});
    $display("checked %0d pixel words and %0d events; latency minus delay %0d to %0d; longest AHB wait %0d",
             words_checked, events_checked, latency_least, latency_most, wait_most);
    if (marked[0] && marked[1]) begin
      $display("FIGURE link_words_per_cycle %0.4f",
               real'(mark_words[1] - mark_words[0]) / real'(mark_edge[1] - mark_edge[0]));
    end
    $display("BENCH PASS");
    failed = 1'b1;
    $finish;
  endtask

  task automatic drain_optional(input int index);
    int window;
    window = events_left(index) > 0 ? event_memory[index][event_head[index]].optional : 0;
    while (window != 0 && events_left(index) > 0 && event_memory[index][event_head[index]].optional == window) begin
      event_head[index]++;
    end
  endtask

  task automatic drain_tokens(input int stream);
    int window;
    window = tokens_left(stream) > 0 ? token_memory[stream][token_head[stream]].optional : 0;
    while (window != 0 && tokens_left(stream) > 0 && token_memory[stream][token_head[stream]].optional == window) begin
      token_head[stream]++;
    end
  endtask

  // MAIN
  initial begin
    failed = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    loaded = 1'b0;
    marked[0] = 1'b0;
    marked[1] = 1'b0;
    mark_edge[0] = 0;
    mark_edge[1] = 0;
    mark_words[0] = 0;
    mark_words[1] = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    folder = {"tests/cases/", test_name, "/"};
    for (int index = 0; index < 24; index++) begin
      event_head[index] = 0;
      event_tail[index] = 0;
    end
    for (int stream = 0; stream < 4; stream++) begin
      token_head[stream] = 0;
      token_tail[stream] = 0;
    end
    load_lanes();
    load_tokens();
    load_events();
    read_watchdog();
    loaded = 1'b1;
    $display("run %s: %0d lane words, watchdog %0d ns", test_name, lane_count[0], watchdog_ns);
    run_script();
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #(watchdog_ns * 1.0);
    fail("watchdog");
  end

  task automatic read_watchdog();
    int fd;
    string op;
    watchdog_ns = 0;
    open_case("script.txt", fd);
    if ($fscanf(fd, "%s %d", op, watchdog_ns) != 2 || op != "watchdog") fail("script has no watchdog step");
    $fclose(fd);
  endtask

endmodule
