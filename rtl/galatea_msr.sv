// Top level of the DisplayPort main-link stream reconstructor.
module galatea_msr
  import msr_pkg::*;
#(
  parameter int STREAM_COUNT = 4
) (
  // WEST: lanes
  input  logic         lclk0,
  input  logic         lclk1,
  input  logic         lclk2,
  input  logic         lclk3,
  input  logic [16:0]  lane0_data,
  input  logic [16:0]  lane1_data,
  input  logic [16:0]  lane2_data,
  input  logic [16:0]  lane3_data,

  // NORTH: core clock, reset, time
  input  logic         cclk,
  input  logic         rst_n,
  input  logic [47:0]  timestamp,

  // NORTH: AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // EAST: pixels and events
  output logic [255:0] pix_data,
  output logic         pix_valid,
  output logic [63:0]  evt_data,
  output logic         evt_valid,

  // SOUTH: scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCK ROOTS AND RESETS
  logic [LANES-1:0]            lane_pin_clk;
  logic [LANES-1:0][16:0]      lane_pin_data;
  logic [LANES-1:0]            lane_clk;
  logic [LANES-1:0]            lane_rst;
  logic                        ahb_clk;
  logic                        rst;

  assign lane_pin_clk  = {lclk3, lclk2, lclk1, lclk0};
  assign lane_pin_data = {lane3_data, lane2_data, lane1_data, lane0_data};

  msr_clock_mux u_hclk_mux (
    .clk_func  (hclk),
    .clk_scan  (cclk),
    .scan_mode (scan_mode),
    .clk_out   (ahb_clk)
  );

  msr_reset_sync u_core_reset (
    .clk         (cclk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst         (rst)
  );

  // LANES
  logic [LANES-1:0]                 capture_valid;
  logic [LANES-1:0][FIFO_WIDTH-1:0] capture_data;
  logic [LANES-1:0]                 fifo_read_enable;
  logic [LANES-1:0]                 fifo_read_release;
  logic [LANES-1:0]                 fifo_read_rewind;
  logic [LANES-1:0]                 fifo_read_available;
  logic [LANES-1:0][FIFO_WIDTH-1:0] fifo_read_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    msr_clock_mux u_clock_mux (
      .clk_func  (lane_pin_clk[lane]),
      .clk_scan  (cclk),
      .scan_mode (scan_mode),
      .clk_out   (lane_clk[lane])
    );

    msr_reset_sync u_reset (
      .clk         (lane_clk[lane]),
      .rst_n_async (rst_n),
      .scan_mode   (scan_mode),
      .rst         (lane_rst[lane])
    );

    msr_lane_capture u_capture (
      .clk        (lane_clk[lane]),
      .rst        (lane_rst[lane]),
      .lane_data  (lane_pin_data[lane]),
      .word_valid (capture_valid[lane]),
      .word_data  (capture_data[lane])
    );

    msr_lane_fifo u_fifo (
      .lane_clk       (lane_clk[lane]),
      .lane_rst       (lane_rst[lane]),
      .write_valid    (capture_valid[lane]),
      .write_data     (capture_data[lane]),
      .clk            (cclk),
      .rst            (rst),
      .read_enable    (fifo_read_enable[lane]),
      .read_release   (fifo_read_release[lane]),
      .read_rewind    (fifo_read_rewind[lane]),
      .read_available (fifo_read_available[lane]),
      .read_data      (fifo_read_data[lane])
    );

  end

  // ALIGNER AND ALLOCATION TABLE
  logic [MAX_STREAMS-1:0]            pixel_room;
  logic                              packet_room;
  logic                              take_valid;
  logic [1:0]                        take_stream;

  logic                              commit_valid;
  logic [MAX_STREAMS-1:0][5:0]       commit_start;
  logic [MAX_STREAMS-1:0][5:0]       commit_count;
  logic [MAX_STREAMS-1:0][2:0]       commit_format;
  logic [MAX_STREAMS-1:0]            commit_ycbcr;
  logic                              commit_enable;
  logic [6:0]                        commit_delay;
  logic                              config_refused;

  logic                              active_enable;
  logic [6:0]                        active_delay;
  logic [MAX_STREAMS-1:0][5:0]       active_start;
  logic [MAX_STREAMS-1:0][5:0]       active_count;
  logic [MAX_STREAMS-1:0][2:0]       active_format;
  logic [MAX_STREAMS-1:0]            active_ycbcr;
  logic                              config_pending;
  logic                              config_applied;

  logic                              link_valid;
  logic                              link_header;
  logic                              link_discard;
  logic                              link_clear;
  logic [1:0]                        link_stream;
  logic [2:0]                        link_format;
  logic                              link_ycbcr;
  logic                              link_run_end;
  logic [47:0]                       link_timestamp;
  logic [SYMBOLS-1:0][LANE_BITS-1:0] link_symbols;

  logic                              aligned;
  logic                              loss_count;
  logic                              link_event_valid;
  logic                              link_event_lock;
  logic [LANES-1:0]                  link_event_lanes;
  logic                              link_event_marker;
  logic [47:0]                       link_event_timestamp;

  msr_aligner #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_aligner (
    .clk                  (cclk),
    .rst                  (rst),
    .timestamp            (timestamp),
    .read_available       (fifo_read_available),
    .read_data            (fifo_read_data),
    .read_enable          (fifo_read_enable),
    .read_release         (fifo_read_release),
    .read_rewind          (fifo_read_rewind),
    .pixel_room           (pixel_room),
    .packet_room          (packet_room),
    .take_valid           (take_valid),
    .take_stream          (take_stream),
    .commit_valid         (commit_valid),
    .commit_start         (commit_start),
    .commit_count         (commit_count),
    .commit_format        (commit_format),
    .commit_ycbcr         (commit_ycbcr),
    .commit_enable        (commit_enable),
    .commit_delay         (commit_delay),
    .active_enable        (active_enable),
    .active_delay         (active_delay),
    .active_start         (active_start),
    .active_count         (active_count),
    .active_format        (active_format),
    .active_ycbcr         (active_ycbcr),
    .config_pending       (config_pending),
    .config_applied       (config_applied),
    .link_valid           (link_valid),
    .link_header          (link_header),
    .link_discard         (link_discard),
    .link_clear           (link_clear),
    .link_stream          (link_stream),
    .link_format          (link_format),
    .link_ycbcr           (link_ycbcr),
    .link_run_end         (link_run_end),
    .link_timestamp       (link_timestamp),
    .link_symbols         (link_symbols),
    .aligned              (aligned),
    .loss_count           (loss_count),
    .link_event_valid     (link_event_valid),
    .link_event_lock      (link_event_lock),
    .link_event_lanes     (link_event_lanes),
    .link_event_marker    (link_event_marker),
    .link_event_timestamp (link_event_timestamp)
  );

  // SLOT DEMUX
  logic         slot_valid;
  logic [1:0]   slot_stream;
  logic [47:0]  slot_timestamp;
  logic [2:0]   slot_format;
  logic         slot_ycbcr;
  logic         slot_run_end;
  logic [3:0]   pixel_count;
  logic [127:0] pixel_data;
  logic         line_start;
  logic         frame_start;
  logic         line_end;
  logic         frame_end;
  logic [3:0]   packet_count;
  logic [127:0] packet_data;
  logic         packet_start;
  logic [7:0]   packet_arg;
  logic         packet_end;
  logic         clear_streams;
  logic         symbol_error;
  logic [3:0]   symbol_error_count;

  msr_slot_demux #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_demux (
    .clk                (cclk),
    .rst                (rst),
    .link_valid         (link_valid),
    .link_header        (link_header),
    .link_discard       (link_discard),
    .link_clear         (link_clear),
    .link_stream        (link_stream),
    .link_format        (link_format),
    .link_ycbcr         (link_ycbcr),
    .link_run_end       (link_run_end),
    .link_timestamp     (link_timestamp),
    .link_symbols       (link_symbols),
    .slot_valid         (slot_valid),
    .slot_stream        (slot_stream),
    .slot_timestamp     (slot_timestamp),
    .slot_format        (slot_format),
    .slot_ycbcr         (slot_ycbcr),
    .slot_run_end       (slot_run_end),
    .pixel_count        (pixel_count),
    .pixel_data         (pixel_data),
    .line_start         (line_start),
    .frame_start        (frame_start),
    .line_end           (line_end),
    .frame_end          (frame_end),
    .packet_count       (packet_count),
    .packet_data        (packet_data),
    .packet_start       (packet_start),
    .packet_arg         (packet_arg),
    .packet_end         (packet_end),
    .clear_streams      (clear_streams),
    .symbol_error       (symbol_error),
    .symbol_error_count (symbol_error_count)
  );

  // PIXEL PATH
  logic         issue_grant;
  logic         partial_discard;
  logic         issue_valid;
  logic [1:0]   issue_stream;
  logic [2:0]   issue_format;
  logic         issue_ycbcr;
  logic [2:0]   issue_count;
  logic [8:0]   issue_offset;
  logic [255:0] issue_window;
  logic [47:0]  issue_timestamp;
  logic         issue_line_start;
  logic         issue_frame_start;
  logic         issue_line_end;
  logic         issue_frame_end;
  logic         word_valid;
  logic [255:0] word;

  msr_pixel_credit #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_pixel_credit (
    .clk           (cclk),
    .rst           (rst),
    .take_valid    (take_valid),
    .take_stream   (take_stream),
    .active_format (active_format),
    .clear_streams (clear_streams),
    .pixel_room    (pixel_room),
    .issue_grant   (issue_grant)
  );

  msr_unpacker #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_unpacker (
    .clk               (cclk),
    .rst               (rst),
    .scan_en           (scan_en),
    .slot_valid        (slot_valid),
    .slot_stream       (slot_stream),
    .slot_timestamp    (slot_timestamp),
    .slot_format       (slot_format),
    .slot_ycbcr        (slot_ycbcr),
    .slot_run_end      (slot_run_end),
    .pixel_count       (pixel_count),
    .pixel_data        (pixel_data),
    .line_start        (line_start),
    .frame_start       (frame_start),
    .line_end          (line_end),
    .frame_end         (frame_end),
    .clear_streams     (clear_streams),
    .issue_grant       (issue_grant),
    .partial_discard   (partial_discard),
    .issue_valid       (issue_valid),
    .issue_stream      (issue_stream),
    .issue_format      (issue_format),
    .issue_ycbcr       (issue_ycbcr),
    .issue_count       (issue_count),
    .issue_offset      (issue_offset),
    .issue_window      (issue_window),
    .issue_timestamp   (issue_timestamp),
    .issue_line_start  (issue_line_start),
    .issue_frame_start (issue_frame_start),
    .issue_line_end    (issue_line_end),
    .issue_frame_end   (issue_frame_end)
  );

  msr_pixel_funnel u_funnel (
    .clk               (cclk),
    .rst               (rst),
    .active_enable     (active_enable),
    .issue_valid       (issue_valid),
    .issue_stream      (issue_stream),
    .issue_format      (issue_format),
    .issue_ycbcr       (issue_ycbcr),
    .issue_count       (issue_count),
    .issue_offset      (issue_offset),
    .issue_window      (issue_window),
    .issue_timestamp   (issue_timestamp),
    .issue_line_start  (issue_line_start),
    .issue_frame_start (issue_frame_start),
    .issue_line_end    (issue_line_end),
    .issue_frame_end   (issue_frame_end),
    .word_valid        (word_valid),
    .word              (word)
  );

  // FRAME CRC
  logic                         frame_event_valid;
  logic [1:0]                   frame_event_stream;
  logic [47:0]                  frame_event_crc;
  logic [9:0]                   frame_event_count;
  logic [MAX_STREAMS-1:0][47:0] crc_last;
  logic [MAX_STREAMS-1:0][15:0] frames_ended;

  msr_frame_crc #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_crc (
    .clk                (cclk),
    .rst                (rst),
    .scan_en            (scan_en),
    .word_valid         (word_valid),
    .word               (word),
    .frame_event_valid  (frame_event_valid),
    .frame_event_stream (frame_event_stream),
    .frame_event_crc    (frame_event_crc),
    .frame_event_count  (frame_event_count),
    .crc_last           (crc_last),
    .frames_ended       (frames_ended)
  );

  // DELAY RINGS AND OUTPUT
  logic [6:0]                        ring_write_address;
  logic [6:0]                        ring_read_address;
  logic [STREAM_COUNT-1:0][255:0]    ring_read_word;

  for (genvar stream = 0; stream < STREAM_COUNT; stream++) begin : g_ring
    msr_delay_ring u_ring (
      .clk           (cclk),
      .write_select  (word_valid && word[242:241] == 2'(stream)),
      .write_word    (word),
      .write_address (ring_write_address),
      .read_address  (ring_read_address),
      .read_word     (ring_read_word[stream])
    );
  end

  msr_output_stage #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_output (
    .clk                (cclk),
    .rst                (rst),
    .active_enable      (active_enable),
    .active_delay       (active_delay),
    .ring_read_word     (ring_read_word),
    .ring_write_address (ring_write_address),
    .ring_read_address  (ring_read_address),
    .pix_data           (pix_data),
    .pix_valid          (pix_valid)
  );

  // PACKET PATH
  logic                         entry_written;
  logic [9:0]                   return_bits;
  logic [MAX_STREAMS-1:0][7:0]  store_read_pointer;
  logic [MAX_STREAMS-1:0][7:0]  store_committed_pointer;
  logic [MAX_STREAMS-1:0]       store_write_ready;
  logic [MAX_STREAMS-1:0]       store_write_valid;
  logic [6:0]                   store_write_address;
  logic [63:0]                  store_write_data;
  logic                         store_write_header;
  logic                         stored_valid;
  logic [1:0]                   stored_stream;
  logic [6:0]                   stored_address;
  logic [20:0]                  stored_header;
  logic                         dropped_valid;
  logic [1:0]                   dropped_stream;
  logic [3:0]                   dropped_type;
  logic [4:0]                   dropped_length;
  logic [15:0]                  dropped_count;
  logic [MAX_STREAMS-1:0][15:0] drop_count;
  logic [MAX_STREAMS-1:0]       release_valid;
  logic [7:0]                   release_pointer;
  logic [MAX_STREAMS-1:0]       store_read_start;
  logic [6:0]                   store_read_address;
  logic [MAX_STREAMS-1:0]       store_read_done;
  logic [MAX_STREAMS-1:0][63:0] store_read_data;

  msr_packet_credit u_packet_credit (
    .clk           (cclk),
    .rst           (rst),
    .take_valid    (take_valid),
    .slot_valid    (slot_valid),
    .packet_count  (packet_count),
    .packet_start  (packet_start),
    .entry_written (entry_written),
    .return_bits   (return_bits),
    .packet_room   (packet_room)
  );

  msr_packet_decoder #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_packet_decoder (
    .clk            (cclk),
    .rst            (rst),
    .slot_valid     (slot_valid),
    .slot_stream    (slot_stream),
    .slot_timestamp (slot_timestamp[31:0]),
    .packet_count   (packet_count),
    .packet_data    (packet_data),
    .packet_start   (packet_start),
    .packet_arg     (packet_arg),
    .packet_end     (packet_end),
    .clear_streams  (clear_streams),
    .read_pointer   (store_read_pointer),
    .write_ready    (store_write_ready),
    .write_valid    (store_write_valid),
    .write_address  (store_write_address),
    .write_data     (store_write_data),
    .write_header   (store_write_header),
    .entry_written  (entry_written),
    .return_bits    (return_bits),
    .stored_valid   (stored_valid),
    .stored_stream  (stored_stream),
    .stored_address (stored_address),
    .stored_header  (stored_header),
    .dropped_valid  (dropped_valid),
    .dropped_stream (dropped_stream),
    .dropped_type   (dropped_type),
    .dropped_length (dropped_length),
    .dropped_count  (dropped_count),
    .drop_count     (drop_count)
  );

  for (genvar stream = 0; stream < MAX_STREAMS; stream++) begin : g_store
    if (stream < STREAM_COUNT) begin : g_present
      msr_packet_store u_store (
        .clk               (cclk),
        .rst               (rst),
        .write_valid       (store_write_valid[stream]),
        .write_address     (store_write_address),
        .write_data        (store_write_data),
        .write_header      (store_write_header),
        .write_ready       (store_write_ready[stream]),
        .read_start        (store_read_start[stream]),
        .read_address      (store_read_address),
        .read_done         (store_read_done[stream]),
        .read_data         (store_read_data[stream]),
        .release_valid     (release_valid[stream]),
        .release_pointer   (release_pointer),
        .committed_pointer (store_committed_pointer[stream]),
        .read_pointer      (store_read_pointer[stream])
      );
    end else begin : g_absent
      assign store_write_ready[stream]       = 1'b0;
      assign store_read_done[stream]         = 1'b0;
      assign store_read_data[stream]         = '0;
      assign store_committed_pointer[stream] = '0;
      assign store_read_pointer[stream]      = '0;
    end
  end

  // EVENTS
  logic [15:0] event_drops;
  logic        drops_clear;

  msr_event_queue u_events (
    .clk                  (cclk),
    .rst                  (rst),
    .timestamp            (timestamp),
    .link_event_valid     (link_event_valid),
    .link_event_lock      (link_event_lock),
    .link_event_lanes     (link_event_lanes),
    .link_event_marker    (link_event_marker),
    .link_event_timestamp (link_event_timestamp),
    .frame_event_valid    (frame_event_valid),
    .frame_event_stream   (frame_event_stream),
    .frame_event_crc      (frame_event_crc),
    .frame_event_count    (frame_event_count),
    .stored_valid         (stored_valid),
    .stored_stream        (stored_stream),
    .stored_address       (stored_address),
    .stored_header        (stored_header),
    .dropped_valid        (dropped_valid),
    .dropped_stream       (dropped_stream),
    .dropped_type         (dropped_type),
    .dropped_length       (dropped_length),
    .dropped_count        (dropped_count),
    .config_applied       (config_applied),
    .config_refused       (config_refused),
    .evt_data             (evt_data),
    .evt_valid            (evt_valid),
    .drops_clear          (drops_clear),
    .event_drops          (event_drops)
  );

  // REGISTERS
  logic                         request_toggle;
  logic [10:0]                  request_address;
  logic                         request_write;
  logic                         request_commit;
  logic [7:0]                   request_data;
  logic                         shadow_enable;
  logic [6:0]                   shadow_delay;
  logic [MAX_STREAMS-1:0][5:0]  shadow_start;
  logic [MAX_STREAMS-1:0][5:0]  shadow_count;
  logic [MAX_STREAMS-1:0][2:0]  shadow_format;
  logic [MAX_STREAMS-1:0]       shadow_ycbcr;
  logic                         ahb_reset_state;
  logic                         acknowledge_toggle;
  logic [31:0]                  response_data;
  logic                         response_ok;
  logic                         core_reset_state;
  logic                         reset_echo;

  msr_core_regs #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_core_regs (
    .clk                (cclk),
    .rst                (rst),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_commit     (request_commit),
    .request_data       (request_data),
    .shadow_enable      (shadow_enable),
    .shadow_delay       (shadow_delay),
    .shadow_start       (shadow_start),
    .shadow_count       (shadow_count),
    .shadow_format      (shadow_format),
    .shadow_ycbcr       (shadow_ycbcr),
    .ahb_reset_state    (ahb_reset_state),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_ok        (response_ok),
    .core_reset_state   (core_reset_state),
    .reset_echo         (reset_echo),
    .commit_valid       (commit_valid),
    .commit_start       (commit_start),
    .commit_count       (commit_count),
    .commit_format      (commit_format),
    .commit_ycbcr       (commit_ycbcr),
    .commit_enable      (commit_enable),
    .commit_delay       (commit_delay),
    .config_refused     (config_refused),
    .active_enable      (active_enable),
    .active_delay       (active_delay),
    .config_pending     (config_pending),
    .aligned            (aligned),
    .loss_count         (loss_count),
    .symbol_error_count (symbol_error_count),
    .partial_discard    (partial_discard),
    .event_drops        (event_drops),
    .drops_clear        (drops_clear),
    .crc_last           (crc_last),
    .frames_ended       (frames_ended),
    .committed_pointer  (store_committed_pointer),
    .read_pointer       (store_read_pointer),
    .drop_count         (drop_count),
    .release_valid      (release_valid),
    .release_pointer    (release_pointer),
    .store_read_start   (store_read_start),
    .store_read_address (store_read_address),
    .store_read_done    (store_read_done),
    .store_read_data    (store_read_data)
  );

  msr_ahb_regs #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_ahb_regs (
    .clk                (ahb_clk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_commit     (request_commit),
    .request_data       (request_data),
    .shadow_enable      (shadow_enable),
    .shadow_delay       (shadow_delay),
    .shadow_start       (shadow_start),
    .shadow_count       (shadow_count),
    .shadow_format      (shadow_format),
    .shadow_ycbcr       (shadow_ycbcr),
    .ahb_reset_state    (ahb_reset_state),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_ok        (response_ok),
    .core_reset_state   (core_reset_state),
    .reset_echo         (reset_echo)
  );

  // SCAN
  // The chains are stitched in the back end, which rewires these ports.
  assign scan_out = '0;

endmodule
