// Core side of the register access handshake, commit check, status and counters.
module msr_core_regs
  import msr_pkg::*;
#(
  parameter int STREAM_COUNT = 4
) (
  input  logic                         clk,
  input  logic                         rst,

  // from the AHB side, held while the request toggle differs
  input  logic                         request_toggle,
  input  logic [10:0]                  request_address,  // haddr[12:2]
  input  logic                         request_write,
  input  logic                         request_commit,
  input  logic [7:0]                   request_data,     // STORE_RELEASE or COUNTER_CLEAR value
  input  logic                         shadow_enable,
  input  logic [6:0]                   shadow_delay,
  input  logic [MAX_STREAMS-1:0][5:0]  shadow_start,
  input  logic [MAX_STREAMS-1:0][5:0]  shadow_count,
  input  logic [MAX_STREAMS-1:0][2:0]  shadow_format,
  input  logic [MAX_STREAMS-1:0]       shadow_ycbcr,
  input  logic                         ahb_reset_state,

  // to the AHB side
  output logic                         acknowledge_toggle,
  output logic [31:0]                  response_data,
  output logic                         response_ok,
  output logic                         core_reset_state,
  output logic                         reset_echo,

  // configuration
  output logic                         commit_valid,
  output logic [MAX_STREAMS-1:0][5:0]  commit_start,
  output logic [MAX_STREAMS-1:0][5:0]  commit_count,
  output logic [MAX_STREAMS-1:0][2:0]  commit_format,
  output logic [MAX_STREAMS-1:0]       commit_ycbcr,
  output logic                         commit_enable,
  output logic [6:0]                   commit_delay,
  output logic                         config_refused,
  input  logic                         active_enable,
  input  logic [6:0]                   active_delay,
  input  logic                         config_pending,
  input  logic                         aligned,

  // counters and results
  input  logic                         loss_count,
  input  logic [3:0]                   symbol_error_count,
  input  logic                         partial_discard,
  input  logic [15:0]                  event_drops,
  output logic                         drops_clear,
  input  logic [MAX_STREAMS-1:0][47:0] crc_last,
  input  logic [MAX_STREAMS-1:0][15:0] frames_ended,

  // packet stores
  input  logic [MAX_STREAMS-1:0][7:0]  committed_pointer,
  input  logic [MAX_STREAMS-1:0][7:0]  read_pointer,
  input  logic [MAX_STREAMS-1:0][15:0] drop_count,
  output logic [MAX_STREAMS-1:0]       release_valid,
  output logic [7:0]                   release_pointer,
  output logic [MAX_STREAMS-1:0]       store_read_start,
  output logic [6:0]                   store_read_address,
  input  logic [MAX_STREAMS-1:0]       store_read_done,
  input  logic [MAX_STREAMS-1:0][63:0] store_read_data
);

  // SYNCHRONIZERS
  logic request_seen_toggle;
  logic ahb_reset_seen;

  // Not reset by rst, so that the core still sees the AHB side's request
  // toggle while it is in reset
  msr_sync #(.WIDTH(2)) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   ({ahb_reset_state, request_toggle}),
    .q   ({ahb_reset_seen, request_seen_toggle})
  );

  // RESET STATE AND ECHO
  // During rst and for three cycles after it the acknowledge toggle copies the
  // request toggle without acting, so that a request from before the reset is
  // never carried out. Such a request is answered with response_ok low, which
  // the AHB side turns into an ERROR.
  logic [1:0] absorb;

  always_ff @(posedge clk) begin
    if (rst) begin
      absorb           <= 2'd3;
      core_reset_state <= 1'b1;
      reset_echo       <= 1'b0;
    end else begin
      absorb           <= absorb - 2'(absorb != 2'd0);
      core_reset_state <= absorb != 2'd0;
      reset_echo       <= ahb_reset_seen;
    end
  end

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    CHECK,
    DECIDE,
    STORE_WAIT
  } access_state_t;

  access_state_t state;
  logic [10:0]   access_address;
  logic          access_write;
  logic          access_commit;
  logic [7:0]    access_data;
  logic [1:0]    access_stream;
  logic          access_present;
  logic [31:0]   register_value;
  logic          legal;
  logic          clear_access;
  logic [2:0]    counter_clear;

  assign access_stream  = access_address[10] ? access_address[9:8] : access_address[3:2];
  assign access_present = 32'(access_stream) < STREAM_COUNT;
  assign clear_access   = access_address[9:4] == 6'b000100;

  // The answer registers are kept out of rst. They change only at the edge
  // that flips the acknowledge toggle, so a core reset cannot change a
  // response that the AHB side is about to take.
  always_ff @(posedge clk) begin
    commit_valid     <= 1'b0;
    config_refused   <= 1'b0;
    release_valid    <= '0;
    store_read_start <= '0;

    if (ahb_reset_seen) begin
      // cancel without acting
      state              <= IDLE;
      acknowledge_toggle <= 1'b0;
    end else if (rst || absorb != 2'd0) begin
      state              <= IDLE;
      acknowledge_toggle <= request_seen_toggle;
      if (request_seen_toggle != acknowledge_toggle) begin
        response_ok <= 1'b0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (request_seen_toggle != acknowledge_toggle) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (access_commit) begin
            state <= CHECK;
          end else if (access_write) begin
            release_valid[access_stream] <= access_present && !clear_access;
            acknowledge_toggle           <= !acknowledge_toggle;
            response_ok                  <= 1'b1;
            state                        <= IDLE;
          end else if (access_address[10]) begin
            store_read_start[access_stream] <= 1'b1;
            state                           <= STORE_WAIT;
          end else begin
            response_data      <= register_value;
            acknowledge_toggle <= !acknowledge_toggle;
            response_ok        <= 1'b1;
            state              <= IDLE;
          end
        end

        CHECK: begin
          state <= DECIDE;
        end

        DECIDE: begin
          commit_valid       <= legal;
          config_refused     <= !legal;
          response_data      <= {31'b0, !legal};
          acknowledge_toggle <= !acknowledge_toggle;
          response_ok        <= 1'b1;
          state              <= IDLE;
        end

        STORE_WAIT: begin
          if (store_read_done[access_stream]) begin
            response_data      <= access_address[0] ? store_read_data[access_stream][63:32]
                                                    : store_read_data[access_stream][31:0];
            acknowledge_toggle <= !acknowledge_toggle;
            response_ok        <= 1'b1;
            state              <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // COUNTER_CLEAR takes effect at the edge that answers the write, the same
  // edge at which a STORE_RELEASE write would raise release_valid.
  always_comb begin
    counter_clear = 3'b000;
    if (!rst && !ahb_reset_seen && absorb == 2'd0 && state == ACCESS
        && !access_commit && access_write && clear_access) begin
      counter_clear = access_data[2:0];
    end
  end

  assign drops_clear = counter_clear[2];

  // The held request is copied once the toggle has been seen, so no logic
  // sits on the crossing paths.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_commit  <= request_commit;
      access_data    <= request_data;
    end
  end

  assign release_pointer    = access_data;
  assign store_read_address = access_address[7:1];

  // COMMIT CHECK
  // The shadow configuration is copied in the same way and is the table that
  // is committed when it is legal.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_start  <= '0;
      commit_count  <= '0;
      commit_format <= '0;
      commit_ycbcr  <= '0;
      commit_enable <= 1'b0;
      commit_delay  <= 7'(DELAY_RESET);
    end else if (state == IDLE) begin
      commit_start  <= shadow_start;
      commit_count  <= shadow_count;
      commit_format <= shadow_format;
      commit_ycbcr  <= shadow_ycbcr;
      commit_enable <= shadow_enable;
      commit_delay  <= shadow_delay;
    end
  end

  logic [MAX_STREAMS-1:0]      run_used;
  logic [MAX_STREAMS-1:0]      run_bad;
  logic [MAX_STREAMS-1:0][6:0] run_last;
  logic                        setting_bad;

  always_ff @(posedge clk) begin
    for (int s = 0; s < MAX_STREAMS; s++) begin
      run_used[s] <= commit_count[s] != 6'd0;
      run_last[s] <= {1'b0, commit_start[s]} + {1'b0, commit_count[s]} - 7'd1;
      run_bad[s]  <= commit_format[s] > FORMAT_16
                  || (commit_count[s] != 6'd0
                      && (s >= STREAM_COUNT || commit_start[s] == 6'd0
                          || {1'b0, commit_start[s]} + {1'b0, commit_count[s]} > 7'd64));
    end
    setting_bad <= commit_delay < 7'(DELAY_MIN) || commit_delay > 7'(DELAY_MAX)
                || (active_enable && commit_delay != active_delay);
  end

  always_comb begin
    legal = !setting_bad && run_bad == '0;
    for (int i = 0; i < MAX_STREAMS; i++) begin
      for (int j = i + 1; j < MAX_STREAMS; j++) begin
        if (run_used[i] && run_used[j]
            && {1'b0, commit_start[i]} <= run_last[j]
            && {1'b0, commit_start[j]} <= run_last[i]) begin
          legal = 1'b0;
        end
      end
    end
  end

  // LINK ERRORS
  logic [15:0] loss_total;
  logic [15:0] error_total;
  logic [16:0] error_sum;

  assign error_sum = {1'b0, error_total} + 17'(symbol_error_count) + 17'(partial_discard);

  always_ff @(posedge clk) begin
    if (rst) begin
      loss_total  <= '0;
      error_total <= '0;
    end else begin
      // A clear keeps what is counted at its own edge
      if (counter_clear[0]) begin
        loss_total <= 16'(loss_count);
      end else if (loss_count && loss_total != 16'hFFFF) begin
        loss_total <= loss_total + 16'd1;
      end
      if (counter_clear[1]) begin
        error_total <= 16'(symbol_error_count) + 16'(partial_discard);
      end else begin
        error_total <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
      end
    end
  end

  // REGISTER READ
  always_comb begin
    register_value = '0;
    if (access_address[9:4] == 6'b000100) begin
      case (access_address[1:0])
        2'd0:    register_value = {17'b0, active_delay, 5'b0, active_enable, config_pending, aligned};
        2'd1:    register_value = {error_total, loss_total};
        2'd2:    register_value = {16'b0, event_drops};
        default: register_value = '0;
      endcase
    end else if (access_present) begin
      case (access_address[1:0])
        2'd0:    register_value = crc_last[access_stream][31:0];
        2'd1:    register_value = {frames_ended[access_stream], crc_last[access_stream][47:32]};
        2'd2:    register_value = {drop_count[access_stream], read_pointer[access_stream],
                                   committed_pointer[access_stream]};
        default: register_value = {24'b0, read_pointer[access_stream]};
      endcase
    end
  end

endmodule
