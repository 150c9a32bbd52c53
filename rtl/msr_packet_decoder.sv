// Secondary-packet decoder: code-word assembly, RS correction, payload packing and the store write buffer.
module msr_packet_decoder
  import msr_pkg::*;
#(
  parameter int STREAM_COUNT = 4,
  parameter int BUFFER_DEPTH = PACKET_BUFFER_DEPTH
) (
  input  logic                         clk,
  input  logic                         rst,

  // packet part of the compaction output
  input  logic                         slot_valid,
  input  logic [1:0]                   slot_stream,
  input  logic [31:0]                  slot_timestamp,
  input  logic [3:0]                   packet_count,
  input  logic [127:0]                 packet_data,
  input  logic                         packet_start,
  input  logic [7:0]                   packet_arg,
  input  logic                         packet_end,
  input  logic                         clear_streams,

  // packet stores
  input  logic [MAX_STREAMS-1:0][7:0]  read_pointer,
  input  logic [MAX_STREAMS-1:0]       write_ready,
  output logic [MAX_STREAMS-1:0]       write_valid,
  output logic [6:0]                   write_address,
  output logic [63:0]                  write_data,
  output logic                         write_header,

  // write credit
  output logic                         entry_written,
  output logic [9:0]                   return_bits,

  // events and counters
  output logic                         stored_valid,
  output logic [1:0]                   stored_stream,
  output logic [6:0]                   stored_address,
  output logic [20:0]                  stored_header,
  output logic                         dropped_valid,
  output logic [1:0]                   dropped_stream,
  output logic [3:0]                   dropped_type,
  output logic [4:0]                   dropped_length,
  output logic [15:0]                  dropped_count,
  output logic [MAX_STREAMS-1:0][15:0] drop_count
);

  localparam int ENTRY_WIDTH = 74;  // header flag, stream, address, data
  localparam int RESERVE     = 128; // header entry and padding of one packet

  // ASSEMBLY
  // Each stream keeps up to three symbols of an unfinished code word.
  // Packed symbols above packet_count are zero, so the held symbols need no mask.
  logic [MAX_STREAMS-1:0][47:0] held_data;
  logic [MAX_STREAMS-1:0][1:0]  held_count;

  logic [1:0]   current_count;
  logic [3:0]   symbol_total;
  logic [175:0] joined;
  logic [47:0]  left_data;
  logic [3:0]   held_total;

  always_comb begin
    current_count = held_count[slot_stream];
    symbol_total  = {2'b00, current_count} + packet_count;
    joined        = ({48'b0, packet_data} << {current_count, 4'b0000})
                  | {128'b0, held_data[slot_stream]};
    case (symbol_total[3:2])
      2'd0:    left_data = joined[47:0];
      2'd1:    left_data = joined[111:64];
      default: left_data = joined[175:128];
    endcase

    held_total = '0;
    for (int s = 0; s < MAX_STREAMS; s++) begin
      held_total = held_total + {2'b00, held_count[s]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < MAX_STREAMS; s++) begin
      if (rst || clear_streams || s >= STREAM_COUNT) begin
        held_data[s]  <= '0;
        held_count[s] <= '0;
      end else if (slot_valid && slot_stream == 2'(s)) begin
        if (packet_end) begin
          held_data[s]  <= '0;
          held_count[s] <= '0;
        end else begin
          held_data[s]  <= left_data;
          held_count[s] <= symbol_total[1:0];
        end
      end
    end
  end

  logic               a_valid;
  logic               a_start;
  logic               a_end;
  logic               a_clear;
  logic [1:0]         a_stream;
  logic [1:0]         a_words;
  logic [7:0]         a_arg;
  logic [31:0]        a_time;
  logic [1:0][63:0]   a_code;
  logic [7:0]         a_return;
  logic               a_partial;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid  <= 1'b0;
      a_start  <= 1'b0;
      a_end    <= 1'b0;
      a_clear  <= 1'b0;
      a_return <= '0;
      a_partial <= 1'b0;
    end else begin
      a_valid  <= slot_valid;
      a_start  <= slot_valid && packet_start;
      a_end    <= slot_valid && packet_end;
      a_clear  <= clear_streams;
      // symbols of an unfinished code word left at the SPE
      a_partial <= slot_valid && packet_end && symbol_total[1:0] != 2'd0;
      // 13 payload bits for each discarded symbol
      if (clear_streams) begin
        a_return <= 8'(held_total) * 8'd13;
      end else if (slot_valid && packet_end) begin
        a_return <= 8'(symbol_total[1:0]) * 8'd13;
      end else begin
        a_return <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    a_stream  <= slot_stream;
    a_words   <= symbol_total[3:2];
    a_arg     <= packet_arg;
    a_time    <= slot_timestamp;
    a_code[0] <= joined[63:0];
    a_code[1] <= joined[127:64];
  end

  // CORRECTION
  logic [1:0][51:0] c_payload;
  logic [1:0]       c_corrected;
  logic [1:0]       c_uncorrectable;

  for (genvar k = 0; k < 2; k++) begin : g_rs
    msr_rs_decoder u_rs (
      .clk           (clk),
      .code_word     (a_code[k]),
      .payload       (c_payload[k]),
      .corrected     (c_corrected[k]),
      .uncorrectable (c_uncorrectable[k])
    );
  end

  logic        b_valid;
  logic        b_start;
  logic        b_end;
  logic        b_clear;
  logic [1:0]  b_stream;
  logic [1:0]  b_words;
  logic [7:0]  b_arg;
  logic [3:0]  b_needed;
  logic [31:0] b_time;
  logic [7:0]  b_return;
  logic        b_partial;

  logic        c_valid;
  logic        c_start;
  logic        c_end;
  logic        c_clear;
  logic [1:0]  c_stream;
  logic [1:0]  c_words;
  logic [7:0]  c_arg;
  logic [3:0]  c_needed;
  logic        c_fits;
  logic [31:0] c_time;
  logic [7:0]  c_return;
  logic        c_partial;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid  <= 1'b0;
      b_start  <= 1'b0;
      b_end    <= 1'b0;
      b_clear  <= 1'b0;
      b_return <= '0;
      b_partial <= 1'b0;
      c_valid  <= 1'b0;
      c_start  <= 1'b0;
      c_end    <= 1'b0;
      c_clear  <= 1'b0;
      c_return <= '0;
      c_partial <= 1'b0;
    end else begin
      b_valid  <= a_valid;
      b_start  <= a_start;
      b_end    <= a_end;
      b_clear  <= a_clear;
      b_return <= a_return;
      b_partial <= a_partial;
      c_valid  <= b_valid;
      c_start  <= b_start;
      c_end    <= b_end;
      c_clear  <= b_clear;
      c_return <= b_return;
      c_partial <= b_partial;
    end
  end

  // Entries one packet of N code words needs: 1 + ceil(52 * N / 64)
  logic [3:0] length_entries;

  assign length_entries = 4'((8'd13 * (8'(a_arg[3:0]) + 8'd1) + 8'd15) >> 4);

  // FREE SPACE
  // The check runs at stage b, a cycle before the start word uses it. A
  // finish of the same stream at stage c lowers next_base at the end of that
  // cycle, so the check takes the end pointer that the finish writes. A start
  // of the same stream cannot be at stage c, since a word holds one SPS or
  // SPE, and a clear never meets a start (asserted below).
  logic [MAX_STREAMS-1:0][7:0] next_base;
  logic [7:0]                  base_used;
  logic [7:0]                  pointer_used;
  logic [2:0][7:0]             finish_used;
  logic                        finish_here;
  logic [7:0]                  used_entries;
  logic [7:0]                  free_entries;

  always_ff @(posedge clk) begin
    b_stream <= a_stream;
    b_words  <= a_words;
    b_arg    <= a_arg;
    b_needed <= length_entries + 4'd1;
    b_time   <= a_time;
    c_stream <= b_stream;
    c_words  <= b_words;
    c_arg    <= b_arg;
    c_needed <= b_needed;
    c_fits   <= 8'(b_needed) <= free_entries;
    c_time   <= b_time;
  end

  // PACKET STATE
  // While a packet is open, next_base points past its full reservation, so the
  // free space derived from it a cycle late is never overstated.
  logic [MAX_STREAMS-1:0]       open_state;
  logic [MAX_STREAMS-1:0]       overlong_state;
  logic [MAX_STREAMS-1:0][3:0]  type_state;
  logic [MAX_STREAMS-1:0][4:0]  words_state;
  logic [MAX_STREAMS-1:0][4:0]  room_state;    // code words still to come
  logic [MAX_STREAMS-1:0][4:0]  corrected_state;
  logic [MAX_STREAMS-1:0][4:0]  uncorrectable_state;
  logic [MAX_STREAMS-1:0][7:0]  base_state;
  logic [MAX_STREAMS-1:0][7:0]  pointer_state;
  logic [MAX_STREAMS-1:0][31:0] time_state;
  logic [MAX_STREAMS-1:0][3:0]  nibbles_state;
  logic [MAX_STREAMS-1:0][59:0] partial_state;
  logic [MAX_STREAMS-1:0][15:0] drops;
  logic [MAX_STREAMS-1:0][15:0] drops_plus;    // drops + 1, a cycle late

  // SELECTED STREAM
  // A start word has an empty partial entry and at most one code word, and
  // an end never comes with a start, so the free-space result at a start
  // only selects among values that are ready early and stays off the end path.
  logic        start_fits;
  logic [1:0]  start_accepted;
  logic        now_open;
  logic        now_overlong;
  logic [3:0]  now_type;
  logic [4:0]  now_words;
  logic [4:0]  now_corrected;
  logic [4:0]  now_uncorrectable;
  logic [7:0]  now_base;
  logic [7:0]  now_pointer;
  logic [31:0] now_time;
  logic [3:0]  now_nibbles;
  logic [7:0]  now_pointer_one;
  logic [7:0]  now_pointer_two;

  always_comb begin
    start_fits = c_fits;
    start_accepted = start_fits ? c_words : 2'd0;

    if (c_start) begin
      now_open          = start_fits;
      now_overlong      = 1'b0;
      now_type          = c_arg[7:4];
      now_words         = '0;
      now_corrected     = '0;
      now_uncorrectable = '0;
      now_base          = next_base[c_stream];
      now_pointer       = next_base[c_stream] + 8'd1;
      now_pointer_one   = next_base[c_stream] + 8'd2;
      now_pointer_two   = next_base[c_stream] + 8'd3;
      now_time          = c_time;
      now_nibbles       = '0;
    end else begin
      now_open          = open_state[c_stream];
      now_overlong      = overlong_state[c_stream];
      now_type          = type_state[c_stream];
      now_words         = words_state[c_stream];
      now_corrected     = corrected_state[c_stream];
      now_uncorrectable = uncorrectable_state[c_stream];
      now_base          = base_state[c_stream];
      now_pointer       = pointer_state[c_stream];
      now_pointer_one   = pointer_state[c_stream] + 8'd1;
      now_pointer_two   = pointer_state[c_stream] + 8'd2;
      now_time          = time_state[c_stream];
      now_nibbles       = nibbles_state[c_stream];
    end
  end

  // CODE WORDS TAKEN
  logic [4:0] room_words;
  logic [4:0] room_next;
  logic [1:0] continue_accepted;
  logic [1:0] accepted;
  logic [1:0] excess;
  logic       overlong_next;
  logic [4:0] words_next;
  logic [4:0] corrected_next;
  logic [4:0] uncorrectable_next;

  always_comb begin
    room_words = room_state[c_stream];
    if (!open_state[c_stream]) begin
      continue_accepted = 2'd0;
    end else if (room_words < 5'(c_words)) begin
      continue_accepted = room_words[1:0];
    end else begin
      continue_accepted = c_words;
    end
    accepted           = c_start ? start_accepted : continue_accepted;
    room_next          = (c_start ? {1'b0, c_arg[3:0]} + 5'd1 : room_words) - 5'(accepted);
    excess             = c_words - accepted;
    overlong_next      = now_overlong
                       || (now_open && excess != 2'd0)
                       || (now_open && c_partial && room_next == 5'd0);
    words_next         = now_words + 5'(accepted);
    corrected_next     = now_corrected
                       + 5'(accepted >= 2'd1 && c_corrected[0])
                       + 5'(accepted == 2'd2 && c_corrected[1]);
    uncorrectable_next = now_uncorrectable
                       + 5'(accepted >= 2'd1 && c_uncorrectable[0])
                       + 5'(accepted == 2'd2 && c_uncorrectable[1]);
  end

  // PACKING CONTROL
  logic [2:0][5:0] total_candidate;
  logic [5:0]      continue_total;
  logic [5:0]      nibble_total;
  logic [1:0]      full_entries;
  logic [7:0]      pointer_after;
  logic [3:0]      left_nibbles;
  logic [14:0]     nibble_mask;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      total_candidate[a] = {2'b00, nibbles_state[c_stream]} + 6'(13 * a);
    end
    continue_total = total_candidate[continue_accepted];
    if (c_start) begin
      nibble_total = start_accepted[0] ? 6'd13 : 6'd0;
    end else begin
      nibble_total = continue_total;
    end
    full_entries = nibble_total[5:4];
    left_nibbles = nibble_total[3:0];
    case (full_entries)
      2'd0:    pointer_after = now_pointer;
      2'd1:    pointer_after = now_pointer_one;
      default: pointer_after = now_pointer_two;
    endcase
    for (int n = 0; n < 15; n++) begin
      nibble_mask[n] = 4'(n) < left_nibbles;
    end
  end

  // PACKET END
  // The end pointer is prepared for each possible number of code words taken,
  // so the count only selects it.
  logic [2:0][7:0] end_candidate;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      end_candidate[a] = pointer_state[c_stream] + 8'(total_candidate[a][5:4])
                       + 8'(total_candidate[a][3:0] != 4'd0);
    end
  end

  logic        finish;
  logic        flush;
  logic        truncated;
  logic [63:0] header_data;
  logic [7:0]  end_pointer;
  logic [7:0]  end_return;

  always_comb begin
    finish      = c_valid && c_end && !c_start && open_state[c_stream];
    flush       = finish && continue_total[3:0] != 4'd0;
    truncated   = room_next != 5'd0;
    header_data = {now_time, 11'b0, overlong_next, truncated, uncorrectable_next,
                   corrected_next, words_next, now_type};
    end_pointer = end_candidate[continue_accepted];
    // what is left of the reserve after the header and the padding
    end_return  = !finish ? 8'd0 : flush ? {2'b00, continue_total[3:0], 2'b00} : 8'd64;
  end

  // free space at stage b, after a finish at stage c
  always_comb begin
    base_used    = next_base[b_stream] - read_pointer[b_stream];
    pointer_used = pointer_state[c_stream] - read_pointer[b_stream];
    for (int a = 0; a < 3; a++) begin
      finish_used[a] = pointer_used + 8'(total_candidate[a][5:4])
                     + 8'(total_candidate[a][3:0] != 4'd0);
    end
    finish_here  = finish && c_stream == b_stream;
    used_entries = finish_here ? finish_used[continue_accepted] : base_used;
    free_entries = 8'd128 - used_entries;
  end

  // RETURNED BITS
  logic [9:0] clear_return;

  always_comb begin
    clear_return = '0;
    for (int s = 0; s < MAX_STREAMS; s++) begin
      if (open_state[s]) begin
        clear_return = clear_return + 10'(RESERVE) + {4'b0000, nibbles_state[s], 2'b00};
      end
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    for (int s = 0; s < MAX_STREAMS; s++) begin
      if (rst || s >= STREAM_COUNT) begin
        open_state[s]          <= 1'b0;
        overlong_state[s]      <= 1'b0;
        type_state[s]          <= '0;
        words_state[s]         <= '0;
        room_state[s]          <= '0;
        corrected_state[s]     <= '0;
        uncorrectable_state[s] <= '0;
        base_state[s]          <= '0;
        pointer_state[s]       <= '0;
        next_base[s]           <= '0;
        time_state[s]          <= '0;
        nibbles_state[s]       <= '0;
        drops[s]               <= '0;
      end else if (c_clear) begin
        // abandon: the reserved space is released
        open_state[s]     <= 1'b0;
        nibbles_state[s]  <= '0;
        if (open_state[s]) begin
          next_base[s] <= base_state[s];
        end
      end else if (c_valid && c_stream == 2'(s)) begin
        open_state[s]          <= now_open && !c_end;
        overlong_state[s]      <= overlong_next;
        type_state[s]          <= now_type;
        words_state[s]         <= words_next;
        room_state[s]          <= room_next;
        corrected_state[s]     <= corrected_next;
        uncorrectable_state[s] <= uncorrectable_next;
        base_state[s]          <= now_base;
        pointer_state[s]       <= pointer_after;
        time_state[s]          <= now_time;
        nibbles_state[s]       <= left_nibbles;
        if (finish) begin
          next_base[s] <= end_pointer;
        end else if (c_start && start_fits) begin
          next_base[s] <= next_base[s] + 8'(c_needed);
        end
        if (c_start && !start_fits) begin
          drops[s] <= drops_plus[s];
        end
      end
    end
  end

  // Drops of one stream are at least two cycles apart, so the registered
  // increment is always current when it is taken.
  always_ff @(posedge clk) begin
    for (int s = 0; s < MAX_STREAMS; s++) begin
      drops_plus[s] <= drops[s] + 16'd1;
    end
  end

  assign drop_count = drops;

  // RETURNED BITS OUT
  logic [9:0] e_return;
  logic [7:0] e_end_return;
  logic [1:0] e_excess;
  logic       e_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_return      <= '0;
      e_end_return  <= '0;
      e_excess      <= '0;
      e_refused     <= 1'b0;
      return_bits   <= '0;
      dropped_valid <= 1'b0;
    end else begin
      e_return      <= 10'(c_return) + (c_clear ? clear_return : 10'd0);
      e_end_return  <= end_return;
      e_excess      <= c_valid ? excess : 2'd0;
      e_refused     <= c_valid && c_start && !start_fits;
      return_bits   <= e_return + 10'(e_end_return) + 10'd52 * 10'(e_excess)
                     + (e_refused ? 10'(RESERVE) : 10'd0);
      dropped_valid <= c_valid && c_start && !start_fits;
    end
  end

  always_ff @(posedge clk) begin
    dropped_stream <= c_stream;
    dropped_type   <= c_arg[7:4];
    dropped_length <= 5'(c_arg[3:0]) + 5'd1;
    dropped_count  <= drops_plus[c_stream];
  end

  // PACKING DATA
  // The payload is packed a cycle after its control, so the stream select of
  // the wide partial entry and the shift stay off the control loop.
  logic             d_valid;
  logic             d_clear;
  logic [1:0]       d_stream;
  logic             d_start;
  logic             d_flush;
  logic             d_finish;
  logic [3:0]       d_offset;
  logic [1:0]       d_full;
  logic [14:0]      d_mask;
  logic [6:0]       d_pointer;
  logic [6:0]       d_pointer_one;
  logic [6:0]       d_pointer_after;
  logic [6:0]       d_base;
  logic [63:0]      d_header;
  logic [1:0][51:0] d_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_clear <= 1'b0;
    end else begin
      d_valid <= c_valid;
      d_clear <= c_clear;
    end
  end

  always_ff @(posedge clk) begin
    d_stream        <= c_stream;
    d_start         <= c_start;
    d_flush         <= flush;
    d_finish        <= finish;
    d_offset        <= now_nibbles;
    d_full          <= full_entries;
    d_mask          <= nibble_mask;
    d_pointer       <= now_pointer[6:0];
    d_pointer_one   <= now_pointer_one[6:0];
    d_pointer_after <= pointer_after[6:0];
    d_base          <= now_base[6:0];
    d_header        <= header_data;
    d_payload       <= c_payload;
  end

  logic [59:0]  held_partial;
  logic [187:0] packed_bits;
  logic [59:0]  left_partial;
  logic [59:0]  partial_next;

  always_comb begin
    held_partial = d_start ? 60'd0 : partial_state[d_stream];
    packed_bits  = {128'b0, held_partial}
                 | ({136'b0, d_payload[0]} << {d_offset, 2'b00})
                 | ({136'b0, d_payload[1]} << (8'({d_offset, 2'b00}) + 8'd52));
    case (d_full)
      2'd0:    left_partial = packed_bits[59:0];
      2'd1:    left_partial = packed_bits[123:64];
      default: left_partial = packed_bits[187:128];
    endcase
    for (int n = 0; n < 15; n++) begin
      partial_next[4*n +: 4] = left_partial[4*n +: 4] & {4{d_mask[n]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < MAX_STREAMS; s++) begin
      if (rst || d_clear || s >= STREAM_COUNT) begin
        partial_state[s] <= '0;
      end else if (d_valid && d_stream == 2'(s)) begin
        partial_state[s] <= partial_next;
      end
    end
  end

  // BUFFER PUSH REGISTERS
  // The entries of one word go out in order: full entries, the padded last
  // entry, then the header.
  logic [ENTRY_WIDTH-1:0] full_first;
  logic [ENTRY_WIDTH-1:0] full_second;
  logic [ENTRY_WIDTH-1:0] last_entry;
  logic [ENTRY_WIDTH-1:0] header_entry;
  logic [ENTRY_WIDTH-1:0] tail_first;

  always_comb begin
    full_first   = {1'b0, d_stream, d_pointer, packed_bits[63:0]};
    full_second  = {1'b0, d_stream, d_pointer_one, packed_bits[127:64]};
    last_entry   = {1'b0, d_stream, d_pointer_after, 4'b0000, partial_next};
    header_entry = {1'b1, d_stream, d_base, d_header};
    tail_first   = d_flush ? last_entry : header_entry;
  end

  logic [2:0]                  push_count;
  logic [3:0][ENTRY_WIDTH-1:0] push_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_count <= '0;
    end else begin
      push_count <= d_valid ? 3'(d_full) + 3'(d_flush) + 3'(d_finish) : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    push_entry[0] <= d_full != 2'd0 ? full_first : tail_first;
    push_entry[1] <= d_full == 2'd2 ? full_second : d_full == 2'd1 ? tail_first : header_entry;
    push_entry[2] <= d_full == 2'd2 ? tail_first : header_entry;
    push_entry[3] <= header_entry;
  end

  // WRITE BUFFER
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [1:0]             head_stream;
  logic                   pop;

  msr_packet_buffer #(
    .DEPTH (BUFFER_DEPTH),
    .WIDTH (ENTRY_WIDTH)
  ) u_buffer (
    .clk        (clk),
    .rst        (rst),
    .push_count (push_count),
    .push_entry (push_entry),
    .pop        (pop),
    .head_valid (head_valid),
    .head_entry (head_entry)
  );

  assign head_stream   = head_entry[72:71];
  assign pop           = head_valid && write_ready[head_stream];
  assign write_address = head_entry[70:64];
  assign write_data    = head_entry[63:0];
  assign write_header  = head_entry[73];
  assign entry_written = pop;

  always_comb begin
    for (int s = 0; s < MAX_STREAMS; s++) begin
      write_valid[s] = head_valid && head_stream == 2'(s);
    end
  end

  // STORED EVENT
  always_ff @(posedge clk) begin
    if (rst) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= pop && head_entry[73];
    end
  end

  always_ff @(posedge clk) begin
    stored_stream  <= head_stream;
    stored_address <= head_entry[70:64];
    stored_header  <= head_entry[20:0];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      packed_above_count_zero: assert (!slot_valid || (packet_data >> {packet_count, 4'b0000}) == '0);
      clear_without_word: assert (!(clear_streams && slot_valid));
      clear_apart_from_start: assert (!(c_clear && b_valid && b_start));
      one_word_after_start: assert (!(c_valid && c_start && c_words == 2'd2));
      stream_in_range: assert (!slot_valid || 32'(slot_stream) < STREAM_COUNT);
    end
  end

endmodule
