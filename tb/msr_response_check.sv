// Core answer held still from the acknowledge toggle to the AHB side's decision, bound into the top.
module msr_response_check #(
  parameter logic [2:0] WAIT_ACK = 3'd3  // encoding in msr_ahb_regs
) (
  input logic        bus_clk,
  input logic        core_clk,
  input logic        core_reset,
  input logic [2:0]  bus_state,
  input logic        acknowledge_toggle,
  input logic        response_ok,
  input logic [31:0] response_data
);

  // The bench's clocks have edges between whole ns
  timeunit 1ps;
  timeprecision 1ps;

  // Changes are kept as times and judged half a bus cycle after the edge that
  // leaves WAIT_ACK, so the order of events inside a time step does not
  // matter. The answer is the first toggle change after the edge that entered
  // WAIT_ACK, and a response change in its time step belongs to it. Any later
  // change of the toggle or the response, up to and including the decision
  // edge, fails the run.
  typedef longint times_t [$];

  times_t     toggle_times;
  times_t     response_times;
  times_t     reset_times;
  longint     edge_time;
  longint     wait_start;
  logic [2:0] last_state;
  longint     decisions;
  longint     answers;
  longint     across_reset;

  initial begin
    edge_time = 0;
    wait_start = 0;
    last_state = '0;
    decisions = 0;
    answers = 0;
    across_reset = 0;
  end

  // FAULT INJECTION
  // +response_check_fault counts a response change at the first cclk edge of
  // every core reset, to see this check fail.
  bit   inject;
  logic injected;
  logic reset_before;

  initial begin
    inject = $test$plusargs("response_check_fault");
    injected = 1'b0;
    reset_before = 1'b0;
  end

  always @(posedge core_clk) begin
    injected <= inject && core_reset && !reset_before;
    reset_before <= core_reset;
  end

  // CHANGE TIMES
  always @(acknowledge_toggle) toggle_times.push_back($time);
  always @(response_ok or response_data or injected) response_times.push_back($time);
  always @(posedge core_reset) reset_times.push_back($time);
  always @(posedge bus_clk) edge_time = $time;

  // DECISION
  function automatic int count_within(input times_t times, input longint after, input longint through);
    int total;
    total = 0;
    foreach (times[index]) begin
      if (times[index] > after && times[index] <= through) total++;
    end
    return total;
  endfunction

  task automatic judge(input longint decision);
    longint answer;
    bit     answered;
    answered = 1'b0;
    answer = 0;
    decisions++;
    foreach (toggle_times[index]) begin
      if (!answered && toggle_times[index] > wait_start && toggle_times[index] <= decision) begin
        answered = 1'b1;
        answer = toggle_times[index];
      end
    end
    if (!answered) return;

    answers++;
    if (count_within(reset_times, answer, decision) != 0) across_reset++;
    if (count_within(toggle_times, answer, decision) != 0) begin
      $error("response check: acknowledge toggle changed again after the answer at %0d ps, decision at %0d ps",
             answer, decision);
    end
    if (count_within(response_times, answer, decision) != 0) begin
      $error("response check: response changed after the answer at %0d ps, decision at %0d ps", answer, decision);
    end
  endtask

  always @(negedge bus_clk) begin
    if (last_state == WAIT_ACK && bus_state != WAIT_ACK) begin
      judge(edge_time);
    end
    if (bus_state == WAIT_ACK && last_state != WAIT_ACK) begin
      wait_start = edge_time;
    end

    // Outside a wait every change is older than the next one
    if (bus_state != WAIT_ACK) begin
      toggle_times.delete();
      response_times.delete();
      reset_times.delete();
    end
    last_state = bus_state;
  end

  // A run without a decision has watched the wrong state
  final begin
    $display("response check: %0d decisions, %0d answers held to them, %0d of these with a core reset in between",
             decisions, answers, across_reset);
    if (decisions == 0) $error("response check: no access left WAIT_ACK");
  end

endmodule

bind galatea_msr msr_response_check u_response_check (
  .bus_clk            (u_ahb_regs.clk),
  .core_clk           (cclk),
  .core_reset         (rst),
  .bus_state          (u_ahb_regs.state),
  .acknowledge_toggle (acknowledge_toggle),
  .response_ok        (response_ok),
  .response_data      (response_data)
);
