// Lane deskew on BS, link word checks, slot counter and read credit.
module msr_aligner
  import msr_pkg::*;
#(
  parameter int STREAM_COUNT = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic [47:0]                       timestamp,

  // lane FIFOs
  input  logic [LANES-1:0]                  read_available,
  input  logic [LANES-1:0][FIFO_WIDTH-1:0]  read_data,
  output logic [LANES-1:0]                  read_enable,    // registered, one flop per lane
  output logic [LANES-1:0]                  read_release,
  output logic [LANES-1:0]                  read_rewind,

  // consumer credit
  input  logic [MAX_STREAMS-1:0]            pixel_room,
  input  logic                              packet_room,
  output logic                              take_valid,     // the cycle after the read edge
  output logic [1:0]                        take_stream,

  // allocation table
  input  logic                              commit_valid,
  input  logic [MAX_STREAMS-1:0][5:0]       commit_start,
  input  logic [MAX_STREAMS-1:0][5:0]       commit_count,
  input  logic [MAX_STREAMS-1:0][2:0]       commit_format,
  input  logic [MAX_STREAMS-1:0]            commit_ycbcr,
  input  logic                              commit_enable,
  input  logic [6:0]                        commit_delay,
  output logic                              active_enable,
  output logic [6:0]                        active_delay,
  output logic [MAX_STREAMS-1:0][5:0]       active_start,
  output logic [MAX_STREAMS-1:0][5:0]       active_count,
  output logic [MAX_STREAMS-1:0][2:0]       active_format,
  output logic [MAX_STREAMS-1:0]            active_ycbcr,
  output logic                              config_pending,
  output logic                              config_applied,

  // checked link words
  output logic                              link_valid,     // header word or owned slot word
  output logic                              link_header,
  output logic                              link_discard,   // read but not to be classified
  output logic                              link_clear,     // stream contexts are cleared here
  output logic [1:0]                        link_stream,
  output logic [2:0]                        link_format,
  output logic                              link_ycbcr,
  output logic                              link_run_end,
  output logic [47:0]                       link_timestamp,
  output logic [SYMBOLS-1:0][LANE_BITS-1:0] link_symbols,

  // status and link events
  output logic                              aligned,
  output logic                              loss_count,
  output logic                              link_event_valid,
  output logic                              link_event_lock,
  output logic [LANES-1:0]                  link_event_lanes,
  output logic                              link_event_marker,
  output logic [47:0]                       link_event_timestamp
);

  localparam int COUNT_LSB = 2 * LANE_BITS;

  logic                   locked;
  logic                   loss_now;
  logic                   locked_read;
  logic [LANES-1:0]       hunt_read;
  logic [LANES-1:0]       park_now;
  logic [LANES-1:0]       drop_now;
  logic                   lock_now;

  // LANE WORD REGISTERS
  // The BS flag of the rising half is decoded on the macro output, so the
  // hunt decision the next cycle starts from a flop.
  logic [LANES-1:0][FIFO_WIDTH-1:0] lane_word;
  logic [LANES-1:0]                 lane_bs;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_word[l] <= read_data[l];
      lane_bs[l]   <= read_data[l][LANE_BITS-1] && read_data[l][7:0] == CODE_BS;
    end
  end

  // HUNT
  // A BS word at the head is kept by rewinding the fetch pointer to it, and
  // the read issued behind it is flushed.
  // A lane that has waited PARK_LIMIT cycles on its BS drops it and hunts on,
  // because lanes that start on opposite sides of a BS would otherwise lock a
  // transport packet apart after every loss. A 16-word skew waits about 29
  // cycles, lanes a packet apart at least 86.
  localparam int PARK_LIMIT = 48;

  logic [LANES-1:0]      parked;
  logic [LANES-1:0]      unpark_now;
  logic [LANES-1:0][5:0] park_time;
  logic [LANES-1:0]      park_expired;
  logic [LANES-1:0]      hunt_inflight;
  logic [LANES-1:0]      hunt_peek;

  assign park_now  = {LANES{~locked}} & hunt_peek & lane_bs;
  assign drop_now  = {LANES{~locked}} & hunt_peek & ~lane_bs;
  assign hunt_read = {LANES{~locked}} & ~parked & ~park_now & read_available;
  assign lock_now  = ~locked & (&(parked | park_now));

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      unpark_now[l] = parked[l] & ~lock_now & park_expired[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parked        <= '0;
      park_time     <= '0;
      park_expired  <= '0;
      hunt_inflight <= '0;
      hunt_peek     <= '0;
    end else begin
      parked        <= lock_now ? '0 : ((parked & ~unpark_now) | park_now);
      hunt_inflight <= hunt_read;
      hunt_peek     <= hunt_inflight & ~park_now;
      for (int l = 0; l < LANES; l++) begin
        park_time[l]    <= parked[l] ? park_time[l] + 1'b1 : '0;
        park_expired[l] <= parked[l] && park_time[l] == 6'(PARK_LIMIT - 2);
      end
    end
  end

  // SLOT COUNTER AND OWNER OF THE NEXT READ
  // The word at the fetch pointer is the last read slot or the one after it,
  // chosen by the registered read. The owners of both are held in flops, so
  // only the credit term of the read decision is late.
  logic                   read_taken;
  logic [5:0]             slot_base;
  logic [5:0]             slot_step;
  logic [5:0]             slot_skip;
  logic [5:0]             slot;
  logic                   header_base;
  logic                   header_step;
  logic                   header;
  logic                   hold_owned;
  logic [1:0]             hold_stream;
  logic [2:0]             hold_format;
  logic                   hold_ycbcr;
  logic                   hold_run_end;
  logic [MAX_STREAMS-1:0] hold_select;
  logic                   step_owned;
  logic [1:0]             step_stream;
  logic [2:0]             step_format;
  logic                   step_ycbcr;
  logic                   step_run_end;
  logic [MAX_STREAMS-1:0] step_select;
  logic                   next_owned;
  logic [1:0]             next_stream;
  logic [2:0]             next_format;
  logic                   next_ycbcr;
  logic                   next_run_end;
  logic [MAX_STREAMS-1:0] next_select;
  logic [1:0]             lookup_owned;
  logic [1:0][1:0]        lookup_stream;
  logic [1:0][2:0]        lookup_format;
  logic [1:0]             lookup_ycbcr;
  logic [1:0]             lookup_run_end;
  logic                   read_base;

  assign slot         = read_taken ? slot_step    : slot_base;
  assign header       = read_taken ? header_step  : header_base;
  assign next_owned   = read_taken ? step_owned   : hold_owned;
  assign next_stream  = read_taken ? step_stream  : hold_stream;
  assign next_format  = read_taken ? step_format  : hold_format;
  assign next_ycbcr   = read_taken ? step_ycbcr   : hold_ycbcr;
  assign next_run_end = read_taken ? step_run_end : hold_run_end;
  assign next_select  = read_taken ? step_select  : hold_select;

  // Both candidates for the slot after the fetch pointer are looked up, and
  // the registered read picks one. Word 0 is never owned, so the bank switch
  // waits on no credit.
  msr_slot_table #(.STREAM_COUNT(STREAM_COUNT)) u_table (
    .clk                (clk),
    .rst                (rst),
    .commit_valid       (commit_valid),
    .commit_start       (commit_start),
    .commit_count       (commit_count),
    .commit_format      (commit_format),
    .commit_ycbcr       (commit_ycbcr),
    .commit_enable      (commit_enable),
    .commit_delay       (commit_delay),
    .apply_pending      (read_base & header),
    .lookup_slot        ({slot_skip, slot_step}),
    .lookup_next_packet ({header_step, header_base}),
    .lookup_owned       (lookup_owned),
    .lookup_stream      (lookup_stream),
    .lookup_format      (lookup_format),
    .lookup_ycbcr       (lookup_ycbcr),
    .lookup_run_end     (lookup_run_end),
    .active_enable      (active_enable),
    .active_delay       (active_delay),
    .active_start       (active_start),
    .active_count       (active_count),
    .active_format      (active_format),
    .active_ycbcr       (active_ycbcr),
    .config_pending     (config_pending),
    .config_applied     (config_applied)
  );

  always_ff @(posedge clk) begin
    if (rst || lock_now) begin
      slot_base    <= '0;
      slot_step    <= 6'd1;
      slot_skip    <= 6'd2;
      header_base  <= 1'b1;
      header_step  <= 1'b0;
      hold_owned   <= 1'b0;
      hold_stream  <= '0;
      hold_format  <= '0;
      hold_ycbcr   <= 1'b0;
      hold_run_end <= 1'b0;
      hold_select  <= '0;
      step_owned   <= 1'b0;
      step_stream  <= '0;
      step_format  <= '0;
      step_ycbcr   <= 1'b0;
      step_run_end <= 1'b0;
      step_select  <= '0;
    end else begin
      slot_base    <= slot;
      slot_step    <= slot + 6'd1;
      slot_skip    <= slot + 6'd2;
      header_base  <= header;
      header_step  <= slot == 6'(SLOTS - 1);
      hold_owned   <= next_owned;
      hold_stream  <= next_stream;
      hold_format  <= next_format;
      hold_ycbcr   <= next_ycbcr;
      hold_run_end <= next_run_end;
      hold_select  <= next_select;
      step_owned   <= lookup_owned[read_taken];
      step_stream  <= lookup_stream[read_taken];
      step_format  <= lookup_format[read_taken];
      step_ycbcr   <= lookup_ycbcr[read_taken];
      step_run_end <= lookup_run_end[read_taken];
      for (int s = 0; s < MAX_STREAMS; s++) begin
        step_select[s] <= lookup_owned[read_taken] && lookup_stream[read_taken] == 2'(s);
      end
    end
  end

  // READ DECISION
  // Header words and unowned slots need no credit. The credit inputs meet
  // only a one-hot select and the flops below, and each lane FIFO takes the
  // decision from its own flop, so no late net crosses to the west edge.
  logic credit_wait;

  assign read_base   = locked & ~loss_now & (&read_available);
  assign credit_wait = (|(next_select & ~pixel_room)) | ((|next_select) & ~packet_room);
  assign locked_read = read_base & ~credit_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
      read_taken  <= 1'b0;
      take_valid  <= 1'b0;
      take_stream <= '0;
    end else begin
      read_enable <= hunt_read | {LANES{locked_read}};
      read_taken  <= locked_read;
      take_valid  <= locked_read & next_owned;
      take_stream <= next_stream;
    end
  end

  // LOCKED PIPELINE
  // Stage edges counted from the FIFO read edge: +1 lane word register,
  // +2 checked link word. A loss seen at +2 discards the two reads behind
  // the failing word and fetches again from the word after it.
  logic        inflight_valid;
  logic        inflight_header;
  logic        inflight_owned;
  logic [1:0]  inflight_stream;
  logic [2:0]  inflight_format;
  logic        inflight_ycbcr;
  logic        inflight_run_end;
  logic [47:0] inflight_timestamp;

  logic        check_valid;
  logic        check_header;
  logic        check_owned;
  logic [1:0]  check_stream;
  logic [2:0]  check_format;
  logic        check_ycbcr;
  logic        check_run_end;
  logic        check_discard;
  logic [47:0] check_timestamp;

  logic                  link_owned;
  logic                  link_word_valid;
  logic                  link_behind;   // read behind a failed word
  logic                  link_fail;
  logic [LANES-1:0]      link_count_fail;
  logic                  link_marker_fail;

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_valid <= 1'b0;
    end else begin
      inflight_valid <= locked_read;
    end
  end

  always_ff @(posedge clk) begin
    inflight_header    <= header;
    inflight_owned     <= next_owned;
    inflight_stream    <= next_stream;
    inflight_format    <= next_format;
    inflight_ycbcr     <= next_ycbcr;
    inflight_run_end   <= next_run_end;
    inflight_timestamp <= timestamp;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid   <= 1'b0;
      check_discard <= 1'b0;
    end else begin
      check_valid   <= inflight_valid;
      check_discard <= loss_now;
    end
  end

  always_ff @(posedge clk) begin
    check_header    <= inflight_header;
    check_owned     <= inflight_owned;
    check_stream    <= inflight_stream;
    check_format    <= inflight_format;
    check_ycbcr     <= inflight_ycbcr;
    check_run_end   <= inflight_run_end;
    check_timestamp <= inflight_timestamp;
  end

  // WORD CHECKS
  logic [LANES-1:0][COUNT_BITS-1:0] expected_count;
  logic [LANES-1:0]                 count_fail;
  logic                             marker_fail;
  logic                             check_live;

  assign check_live  = check_valid & ~check_discard & ~loss_now;
  assign marker_fail = check_header ? ~&lane_bs : |lane_bs;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      count_fail[l] = lane_word[l][COUNT_LSB +: COUNT_BITS] != expected_count[l];
    end
  end

  // The parked BS word sets the expected count, so word 0 after the lock
  // checks against itself.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        expected_count[l] <= '0;
      end else if (park_now[l]) begin
        expected_count[l] <= lane_word[l][COUNT_LSB +: COUNT_BITS];
      end else if (check_live) begin
        expected_count[l] <= lane_word[l][COUNT_LSB +: COUNT_BITS] + 1'b1;
      end
    end
  end

  // LINK WORD
  always_ff @(posedge clk) begin
    if (rst) begin
      link_word_valid <= 1'b0;
      link_behind     <= 1'b0;
      link_fail       <= 1'b0;
    end else begin
      link_word_valid <= check_valid;
      link_behind     <= check_discard | loss_now;
      link_fail       <= check_live & (marker_fail | (|count_fail));
    end
  end

  always_ff @(posedge clk) begin
    link_header      <= check_header;
    link_owned       <= check_owned;
    link_stream      <= check_stream;
    link_format      <= check_format;
    link_ycbcr       <= check_ycbcr;
    link_run_end     <= check_run_end;
    link_timestamp   <= check_timestamp;
    link_count_fail  <= count_fail;
    link_marker_fail <= marker_fail;
    for (int l = 0; l < LANES; l++) begin
      link_symbols[2*l]     <= lane_word[l][LANE_BITS-1:0];
      link_symbols[2*l + 1] <= lane_word[l][2*LANE_BITS-1:LANE_BITS];
    end
  end

  // A word that fails its check leaves as discarded, like the reads behind it,
  // so that the credit charged at its read is returned.
  assign link_valid   = link_word_valid & (link_header | link_owned);
  assign link_discard = link_behind | link_fail;
  assign loss_now     = link_word_valid & link_fail;

  // LOCK AND LOSS
  // The clear token follows the last discarded read by one cycle. Nothing
  // else can reach the link word by then, because a relock needs a new hunt.
  logic loss_after_one;
  logic loss_after_two;

  assign read_release = drop_now | unpark_now | {LANES{link_word_valid & ~link_behind}};
  assign read_rewind  = park_now | unpark_now | {LANES{loss_now}};

  always_ff @(posedge clk) begin
    if (rst) begin
      locked         <= 1'b0;
      loss_after_one <= 1'b0;
      loss_after_two <= 1'b0;
      link_clear     <= 1'b0;
    end else begin
      locked         <= lock_now | (locked & ~loss_now);
      loss_after_one <= loss_now;
      loss_after_two <= loss_after_one;
      link_clear     <= loss_after_two;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned           <= 1'b0;
      loss_count        <= 1'b0;
      link_event_valid  <= 1'b0;
      link_event_lock   <= 1'b0;
      link_event_lanes  <= '0;
      link_event_marker <= 1'b0;
    end else begin
      aligned           <= lock_now | (locked & ~loss_now);
      loss_count        <= loss_now;
      link_event_valid  <= lock_now | loss_now;
      link_event_lock   <= lock_now;
      link_event_lanes  <= loss_now ? link_count_fail : '0;
      link_event_marker <= loss_now & link_marker_fail;
    end
  end

  always_ff @(posedge clk) begin
    link_event_timestamp <= loss_now ? link_timestamp : timestamp;
  end

  // CHECKS
  lock_and_loss_apart: assert property (
    @(posedge clk) disable iff (rst) !(lock_now && loss_now)
  );

  read_with_all_lanes: assert property (
    @(posedge clk) disable iff (rst) locked_read |-> &read_available
  );

  header_never_owned: assert property (
    @(posedge clk) disable iff (rst) locked && header |-> !next_owned
  );

  select_matches_owner: assert property (
    @(posedge clk) disable iff (rst) (|next_select) == next_owned
  );

endmodule
