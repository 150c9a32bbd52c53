// AHB-Lite slave with the shadow configuration and the hclk side of the core access handshake.
module msr_ahb_regs
  import msr_pkg::*;
#(
  parameter int STREAM_COUNT = 4
) (
  input  logic                        clk,
  input  logic                        hresetn,

  // AHB-Lite slave
  input  logic                        hsel,
  input  logic [15:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  /* verilator lint_off UNUSEDSIGNAL */ // reserved register bits
  input  logic [31:0]                 hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        hready,
  output logic [31:0]                 hrdata,
  output logic                        hreadyout,
  output logic                        hresp,

  // to the core, held while the request toggle differs
  output logic                        request_toggle,
  output logic [10:0]                 request_address,  // haddr[12:2]
  output logic                        request_write,
  output logic                        request_commit,
  output logic [7:0]                  request_data,     // STORE_RELEASE or COUNTER_CLEAR value
  output logic                        shadow_enable,
  output logic [6:0]                  shadow_delay,
  output logic [MAX_STREAMS-1:0][5:0] shadow_start,
  output logic [MAX_STREAMS-1:0][5:0] shadow_count,
  output logic [MAX_STREAMS-1:0][2:0] shadow_format,
  output logic [MAX_STREAMS-1:0]      shadow_ycbcr,
  output logic                        ahb_reset_state,

  // from the core
  input  logic                        acknowledge_toggle,
  input  logic [31:0]                 response_data,
  input  logic                        response_ok,
  input  logic                        core_reset_state,
  input  logic                        reset_echo
);

  // SYNCHRONIZERS
  // Not reset by hresetn, so the echo is followed during an AHB reset too
  logic acknowledge_seen;
  logic core_reset_seen;
  logic echo_seen;

  msr_sync #(.WIDTH(3)) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   ({core_reset_state, reset_echo, acknowledge_toggle}),
    .q   ({core_reset_seen, echo_seen, acknowledge_seen})
  );

  // RESYNC AFTER hresetn
  // Core-side accesses wait until the echo has risen and fallen and the
  // toggles agree. The reset state is held until the echo has risen, so a
  // short hresetn cannot slip past the core's synchronizer. A core reset puts
  // the toggles back in step as well.
  logic resync_pending;
  logic echo_rose;
  logic echo_now;
  logic toggles_agree;
  logic issue_ready;

  assign echo_now      = echo_rose || echo_seen || core_reset_seen;
  assign toggles_agree = acknowledge_seen == request_toggle;
  assign issue_ready   = !resync_pending && toggles_agree;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      resync_pending  <= 1'b1;
      echo_rose       <= 1'b0;
      ahb_reset_state <= 1'b1;
    end else begin
      echo_rose       <= echo_now;
      ahb_reset_state <= resync_pending && !echo_now;
      if (echo_rose && !echo_seen && !core_reset_seen && toggles_agree) begin
        resync_pending <= 1'b0;
      end
    end
  end

  // ADDRESS DECODE
  logic       address_phase;
  logic       local_space;
  logic       status_space;
  logic       stream_space;
  logic       window_space;
  logic       clear_space;
  logic [2:0] local_index;
  logic       decode_error;
  logic       core_access;
  logic       local_write;
  logic       commit_write;

  always_comb begin
    address_phase = hsel && hready && (htrans == 2'b10 || htrans == 2'b11);
    local_space   = haddr[15:5] == 11'h000;
    status_space  = haddr[15:6] == 10'h004 && haddr[5:2] <= 4'd2;
    stream_space  = haddr[15:6] == 10'h005;
    window_space  = haddr[15:12] == 4'h1 && 32'(haddr[11:10]) < STREAM_COUNT;
    clear_space   = haddr[15:2] == 14'h0043;
    local_index   = haddr[4:2];

    decode_error  = hsize != 3'b010 || haddr[1:0] != 2'b00
                 || !(local_space || status_space || stream_space || window_space || clear_space)
                 || (hwrite && local_space && local_index == 3'd0)
                 || (hwrite && (status_space || window_space))
                 || (hwrite && stream_space && haddr[3:2] != 2'd3)
                 || (!hwrite && clear_space);

    core_access   = status_space || stream_space || window_space || clear_space;
    commit_write  = hwrite && local_space && local_index == 3'd3;
    local_write   = hwrite && local_space && local_index != 3'd3;
  end

  // SHADOW AND COMMIT REGISTERS
  // A read in the cycle after a write sees the written value
  logic                        pending_write;
  logic [2:0]                  pending_index;
  logic                        enable_next;
  logic [6:0]                  delay_next;
  logic [MAX_STREAMS-1:0][5:0] start_next;
  logic [MAX_STREAMS-1:0][5:0] count_next;
  logic [MAX_STREAMS-1:0][2:0] format_next;
  logic [MAX_STREAMS-1:0]      ycbcr_next;
  logic                        commit_refused;
  logic                        commit_accepted;
  logic [15:0]                 commit_total;

  always_comb begin
    enable_next = shadow_enable;
    delay_next  = shadow_delay;
    start_next  = shadow_start;
    count_next  = shadow_count;
    format_next = shadow_format;
    ycbcr_next  = shadow_ycbcr;
    if (pending_write) begin
      case (pending_index)
        3'd1:    enable_next = hwdata[0];
        3'd2:    delay_next  = hwdata[6:0];
        default: begin
          start_next[pending_index[1:0]]  = hwdata[5:0];
          count_next[pending_index[1:0]]  = hwdata[13:8];
          format_next[pending_index[1:0]] = hwdata[18:16];
          ycbcr_next[pending_index[1:0]]  = hwdata[20];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      shadow_enable <= 1'b0;
      shadow_delay  <= 7'(DELAY_RESET);
      shadow_start  <= '0;
      shadow_count  <= '0;
      shadow_format <= '0;
      shadow_ycbcr  <= '0;
    end else begin
      shadow_enable <= enable_next;
      shadow_delay  <= delay_next;
      shadow_start  <= start_next;
      shadow_count  <= count_next;
      shadow_format <= format_next;
      shadow_ycbcr  <= ycbcr_next;
    end
  end

  logic [31:0] local_value;

  always_comb begin
    case (local_index)
      3'd0:    local_value = BLOCK_ID;
      3'd1:    local_value = {31'b0, enable_next};
      3'd2:    local_value = {25'b0, delay_next};
      3'd3:    local_value = {commit_total, 14'b0, commit_accepted, commit_refused};
      default: local_value = {11'b0, ycbcr_next[local_index[1:0]], 1'b0,
                              format_next[local_index[1:0]], 2'b00,
                              count_next[local_index[1:0]], 2'b00,
                              start_next[local_index[1:0]]};
    endcase
  end

  // TRANSFER SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    ISSUE,
    WAIT_ACK,
    ERROR_FIRST
  } transfer_state_t;

  transfer_state_t state;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      state           <= IDLE;
      hreadyout       <= 1'b1;
      hresp           <= 1'b0;
      hrdata          <= '0;
      pending_write   <= 1'b0;
      pending_index   <= '0;
      request_toggle  <= 1'b0;
      request_address <= '0;
      request_write   <= 1'b0;
      request_commit  <= 1'b0;
      request_data    <= '0;
      commit_refused  <= 1'b0;
      commit_accepted <= 1'b0;
      commit_total    <= '0;
    end else begin
      pending_write <= 1'b0;

      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (address_phase) begin
            if (decode_error || (core_access && core_reset_seen && !hwrite)) begin
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
              state     <= ERROR_FIRST;
            end else if (core_access || commit_write) begin
              request_address <= haddr[12:2];
              request_write   <= hwrite;
              request_commit  <= commit_write;
              hreadyout       <= 1'b0;
              if (hwrite) begin
                state <= WRITE_DATA;
              end else if (issue_ready) begin
                request_toggle <= !request_toggle;
                state          <= WAIT_ACK;
              end else begin
                state <= ISSUE;
              end
            end else if (local_write) begin
              pending_write <= 1'b1;
              pending_index <= local_index;
            end else begin
              hrdata <= local_value;
            end
          end
        end

        WRITE_DATA: begin
          request_data <= hwdata[7:0];
          if (request_commit && !hwdata[0]) begin
            hreadyout <= 1'b1;
            state     <= IDLE;
          end else if (core_reset_seen) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (issue_ready) begin
            request_toggle <= !request_toggle;
            state          <= WAIT_ACK;
          end else begin
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (core_reset_seen) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (issue_ready) begin
            request_toggle <= !request_toggle;
            state          <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          // An answer seen together with the core's reset state is an ERROR,
          // since the core may have gone into reset before the answer was
          // taken. Every input of this decision is a synchronizer output or
          // held by the core, so all of the state takes the same outcome.
          if (toggles_agree && response_ok && !core_reset_seen) begin
            hreadyout <= 1'b1;
            state     <= IDLE;
            if (!request_write && !request_commit) begin
              hrdata <= response_data;
            end
            if (request_commit) begin
              commit_refused  <= response_data[0];
              commit_accepted <= commit_accepted || !response_data[0];
              commit_total    <= commit_total + 16'(!response_data[0]);
            end
          end else if (toggles_agree || core_reset_seen) begin
            // answered by a core that went through reset, or still in it
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end
        end

        ERROR_FIRST: begin
          hreadyout <= 1'b1;
          state     <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (hresetn) begin
      error_two_cycles: assert (state != ERROR_FIRST || (hresp && !hreadyout));
    end
  end

endmodule
