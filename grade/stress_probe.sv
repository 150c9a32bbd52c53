// Monitors bound into release 1.3's RTL for the grade's stress cases. Not
// part of any sign-off bench: make probe-1250 prints what each run reached.

// A packet store read whose four cycles of waiting ran out, so that it takes
// the port from a write.
module probe_store_turn (
  input logic clk,
  input logic rst,
  input logic read_turn
);
  int turns;
  initial turns = 0;
  always @(posedge clk) if (!rst && read_turn) turns++;
  final if (turns != 0) $display("PROBE %m: %0d read turns", turns);
endmodule

bind msr_packet_store probe_store_turn u_probe_turn (.*);

// The write buffer holding entries behind a head that is not written this
// cycle.
module probe_buffer_wait (
  input logic       clk,
  input logic       rst,
  input logic       head_valid,
  input logic       pop,
  input logic [5:0] fill
);
  int held;
  int most;
  initial begin
    held = 0;
    most = 0;
  end
  always @(posedge clk) if (!rst) begin
    if (head_valid && !pop && fill != 0) held++;
    if (int'(fill) > most) most = int'(fill);
  end
  final $display("PROBE %m: %0d cycles with entries behind an unwritten head, fill at most %0d", held, most);
endmodule

bind msr_packet_buffer probe_buffer_wait u_probe_wait (.*);

// Cycles in which the aligner could read a link word and a credit held it.
module probe_credit_wait (
  input logic       clk,
  input logic       rst,
  input logic       locked,
  input logic       loss_now,
  input logic [3:0] read_available,
  input logic [3:0] next_select,
  input logic [3:0] pixel_room,
  input logic       packet_room
);
  int ready;
  int pixel_waits;
  int packet_waits;
  initial begin
    ready = 0;
    pixel_waits = 0;
    packet_waits = 0;
  end
  always @(posedge clk) if (!rst && locked && !loss_now && (&read_available)) begin
    ready++;
    if (|(next_select & ~pixel_room)) pixel_waits++;
    else if ((|next_select) && !packet_room) packet_waits++;
  end
  final $display("PROBE %m: %0d cycles with a word ready, %0d held by the pixel credit, %0d by the packet credit",
                 ready, pixel_waits, packet_waits);
endmodule

bind msr_aligner probe_credit_wait u_probe_credit (.*);

// Lane FIFO occupancy as the lane side sees it.
module probe_lane_fill (
  input logic       lane_clk,
  input logic       lane_rst,
  input logic [5:0] write_binary,
  input logic [5:0] read_gray_lane
);
  int most;
  initial most = 0;
  function automatic logic [5:0] binary_of(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction
  always @(posedge lane_clk) if (!lane_rst) begin
    if (int'(6'(write_binary - binary_of(read_gray_lane))) > most) most = int'(6'(write_binary - binary_of(read_gray_lane)));
  end
  final $display("PROBE %m: at most %0d of 32 words", most);
endmodule

bind msr_lane_fifo probe_lane_fill u_probe_fill (.*);
