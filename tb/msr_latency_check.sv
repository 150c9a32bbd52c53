// Unpacker arrival and queue-wait bounds of the latency budget, bound into the top.
module msr_latency_check #(
  parameter int ARRIVAL    = 7,  // word timestamp to its entry in the unpacker's queue
  parameter int WAIT_LIMIT = 3   // credit bound of two cycles plus the reserve cycle
) (
  input logic        clk,
  input logic        rst,
  input logic [47:0] timestamp,
  input logic        slot_valid,
  input logic [47:0] slot_timestamp,
  input logic        issue_valid,
  input logic [2:0]  issue_format,
  input logic [47:0] issue_timestamp
);

  // The testbench drives timestamp with the count of cclk edges, so at edge m
  // it still holds m - 1. An entry loaded at edge m therefore arrived
  // m - slot_timestamp edges after its word's timestamp, and a word loaded
  // into the issue register at edge m waited m - issue_timestamp - ARRIVAL - 1
  // cycles in the queue. The issue register is sampled an edge after it loads.
  // +latency_wait_limit=N lowers the limit, to see the check fail.
  longint arrival;
  longint queue_wait;
  int     wait_limit;
  int     wait_most [8];
  int     wait_least [8];
  longint issued [8];

  initial begin
    if (!$value$plusargs("latency_wait_limit=%d", wait_limit)) wait_limit = WAIT_LIMIT;
    for (int format = 0; format < 8; format++) begin
      wait_most[format] = -1;
      wait_least[format] = 1000;
      issued[format] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst && slot_valid) begin
      arrival = longint'(timestamp) + 1 - longint'(slot_timestamp);
      arrival_fixed: assert (arrival == ARRIVAL)
        else $error("latency check: entry arrived %0d cycles after its timestamp %0d, expected %0d",
                    arrival, slot_timestamp, ARRIVAL);
    end
    if (!rst && issue_valid) begin
      queue_wait = longint'(timestamp) - longint'(issue_timestamp) - ARRIVAL - 1;
      issued[issue_format]++;
      if (queue_wait > wait_most[issue_format]) wait_most[issue_format] = int'(queue_wait);
      if (queue_wait < wait_least[issue_format]) wait_least[issue_format] = int'(queue_wait);
      wait_within_credit: assert (queue_wait >= 0 && queue_wait <= wait_limit)
        else $error("latency check: format %0d word of timestamp %0d waited %0d cycles in the queue, limit %0d",
                    issue_format, issue_timestamp, queue_wait, wait_limit);
    end
  end

  final begin
    for (int format = 0; format < 8; format++) begin
      if (issued[format] != 0) begin
        $display("latency check: format %0d, %0d words, queue wait %0d to %0d cycles", format, issued[format],
                 wait_least[format], wait_most[format]);
      end
    end
  end

endmodule

bind galatea_msr msr_latency_check u_latency_check (
  .clk             (cclk),
  .rst             (rst),
  .timestamp       (timestamp),
  .slot_valid      (u_unpacker.slot_valid),
  .slot_timestamp  (u_unpacker.slot_timestamp),
  .issue_valid     (u_unpacker.issue_valid),
  .issue_format    (u_unpacker.issue_format),
  .issue_timestamp (u_unpacker.issue_timestamp)
);
