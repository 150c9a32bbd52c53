// Event queue of eight entries feeding evt_data, several events in and one out per cycle.
module msr_event_queue
  import msr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] timestamp,

  // link events
  input  logic        link_event_valid,
  input  logic        link_event_lock,
  input  logic [3:0]  link_event_lanes,
  input  logic        link_event_marker,
  input  logic [47:0] link_event_timestamp,

  // frame events
  input  logic        frame_event_valid,
  input  logic [1:0]  frame_event_stream,
  input  logic [47:0] frame_event_crc,
  input  logic [9:0]  frame_event_count,

  // packet events
  input  logic        stored_valid,
  input  logic [1:0]  stored_stream,
  input  logic [6:0]  stored_address,
  input  logic [20:0] stored_header,
  input  logic        dropped_valid,
  input  logic [1:0]  dropped_stream,
  input  logic [3:0]  dropped_type,
  input  logic [4:0]  dropped_length,
  input  logic [15:0] dropped_count,

  // configuration events
  input  logic        config_applied,
  input  logic        config_refused,
  input  logic        drops_clear,

  output logic [63:0] evt_data,
  output logic        evt_valid,
  output logic [15:0] event_drops
);

  localparam int DEPTH   = 8;
  localparam int SOURCES = 6;

  // Config events carry the time of the cycle before they reach the queue
  logic [47:0] time_now;

  always_ff @(posedge clk) begin
    time_now <= timestamp;
  end

  // EVENT WORDS
  logic [SOURCES-1:0]       arriving;
  logic [SOURCES-1:0][63:0] word;

  always_comb begin
    arriving = {config_refused, config_applied, dropped_valid, stored_valid,
                frame_event_valid, link_event_valid};

    word[0] = {EVENT_LINK, 2'b00, link_event_timestamp, 1'b0, link_event_marker,
               link_event_lanes, 3'b000, link_event_lock};
    word[1] = {EVENT_FRAME, frame_event_stream, frame_event_count, frame_event_crc};
    word[2] = {EVENT_STORED, stored_stream, 29'b0, stored_header[20:19],
               stored_header[18:14], stored_header[13:9], stored_header[8:4],
               stored_header[3:0], 1'b0, stored_address};
    word[3] = {EVENT_DROPPED, dropped_stream, 10'b0, dropped_count, 15'b0,
               dropped_length, dropped_type, 8'b0};
    word[4] = {EVENT_CONFIG, 2'b00, time_now, 9'b0, 1'b1};
    word[5] = {EVENT_CONFIG, 2'b00, time_now, 9'b0, 1'b0};
  end

  // PLACEMENT
  // Arrivals take the free entries in source order; the rest are dropped.
  // Ranks are kept one-hot and the free entries as a mask, so that no adder
  // sits between the arrivals and the write enables.
  logic [DEPTH-1:0][63:0]        storage;
  logic [2:0]                    write_index;
  logic [2:0]                    read_index;
  logic [3:0]                    fill;
  logic                          pop;
  logic [3:0]                    space;
  logic [DEPTH-1:0]              free_mask;
  logic [SOURCES-1:0][DEPTH-1:0] rank_hot;
  logic [DEPTH-1:0]              rank_running;
  logic [SOURCES-1:0]            accepted;
  logic [2:0]                    accepted_total;

  assign pop   = fill != 4'd0;
  assign space = 4'(DEPTH) - fill + 4'(pop);

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      free_mask[k] = 4'(k) < space;
    end
    rank_running   = DEPTH'(1);
    accepted_total = '0;
    for (int i = 0; i < SOURCES; i++) begin
      rank_hot[i]    = rank_running;
      accepted[i]    = arriving[i] && |(rank_running & free_mask);
      rank_running   = arriving[i] ? {rank_running[DEPTH-2:0], 1'b0} : rank_running;
      accepted_total = accepted_total + 3'(accepted[i]);
    end
  end

  // ENTRY SELECT
  // Each entry decodes its own distance from the write index, if free, and
  // matches it against every source's rank.
  logic [DEPTH-1:0][DEPTH-1:0]   distance_hot;
  logic [DEPTH-1:0][SOURCES-1:0] entry_source;
  logic [DEPTH-1:0][63:0]        entry_word;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      for (int k = 0; k < DEPTH; k++) begin
        distance_hot[j][k] = 3'(j) - write_index == 3'(k) && free_mask[k];
      end
      entry_word[j] = '0;
      for (int i = 0; i < SOURCES; i++) begin
        entry_source[j][i] = arriving[i] && |(rank_hot[i] & distance_hot[j]);
        entry_word[j]      = entry_word[j] | (word[i] & {64{entry_source[j][i]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (|entry_source[j]) begin
        storage[j] <= entry_word[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
      evt_valid   <= 1'b0;
      evt_data    <= '0;
    end else begin
      write_index <= write_index + accepted_total;
      read_index  <= read_index + 3'(pop);
      fill        <= fill + 4'(accepted_total) - 4'(pop);
      evt_valid   <= pop;
      evt_data    <= pop ? storage[read_index] : 64'd0;
    end
  end

  // DROPPED EVENTS
  // The refused arrivals are registered and counted a cycle later, and the
  // sum another cycle later, to keep both off the placement logic.
  logic [SOURCES-1:0] refused;
  logic [2:0]         refused_total;
  logic [2:0]         drops_now;
  logic [16:0]        drops_sum;

  always_comb begin
    refused_total = '0;
    for (int i = 0; i < SOURCES; i++) begin
      refused_total = refused_total + 3'(refused[i]);
    end
  end

  assign drops_sum = {1'b0, event_drops} + 17'(drops_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      refused     <= '0;
      drops_now   <= '0;
      event_drops <= '0;
    end else begin
      refused     <= arriving & ~accepted;
      drops_now   <= refused_total;
      event_drops <= drops_clear ? 16'(drops_now) : (drops_sum[16] ? 16'hFFFF : drops_sum[15:0]);
    end
  end

endmodule
