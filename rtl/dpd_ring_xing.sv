// Ring to core access handshake
module dpd_ring_xing (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst_seen,
  input  logic        ring_access_start,
  input  logic        ring_access_write,
  input  logic [7:0]  ring_access_addr,
  input  logic [31:0] ring_access_wdata,
  output logic        ring_access_done,
  output logic [1:0]  ring_access_status,
  output logic [31:0] ring_access_rdata,
  output logic        ring_access_ready,
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_rst_seen,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_unmapped
);

  import dpd_pkg::*;

  // Ring side
  typedef enum logic [1:0] {
    RING_IDLE,
    RING_REQUEST,
    RING_CONFIRM,
    RING_RELEASE
  } ring_state_t;

  ring_state_t ring_state;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] result_rdata;
  logic        result_unmapped;
  logic        confirm_unmapped;
  logic [1:0]  confirm_count;

  dpd_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign ring_access_ready = ring_state == RING_IDLE && !acknowledge_seen;

  // Hold the request fields stable while request is high
  always_ff @(posedge ring_clk) begin
    if (ring_access_start && ring_state == RING_IDLE) begin
      held_write <= ring_access_write;
      held_addr <= ring_access_addr;
      held_wdata <= ring_access_wdata;
    end
  end

  // A core reset before or during the access ends it with status 1
  // An answer that the core gave just before a reset can be seen here an edge
  // or two ahead of core_rst_seen, which is resampled on ring_clk. The answer
  // is therefore held for three edges and reported only if no reset arrives.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
      ring_access_done <= 1'b0;
      ring_access_status <= RING_DONE;
      confirm_count <= 2'd0;
    end else begin
      ring_access_done <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (ring_access_start) begin
            if (core_rst_seen) begin
              ring_access_done <= 1'b1;
              ring_access_status <= RING_IN_RESET;
            end else begin
              ring_state <= RING_REQUEST;
              request <= 1'b1;
            end
          end
        end
        RING_REQUEST: begin
          if (core_rst_seen) begin
            ring_state <= RING_RELEASE;
            request <= 1'b0;
            ring_access_done <= 1'b1;
            ring_access_status <= RING_IN_RESET;
          end else if (acknowledge_seen) begin
            ring_state <= RING_CONFIRM;
            request <= 1'b0;
            confirm_count <= 2'd0;
          end
        end
        RING_CONFIRM: begin
          if (core_rst_seen) begin
            ring_state <= RING_RELEASE;
            ring_access_done <= 1'b1;
            ring_access_status <= RING_IN_RESET;
          end else if (confirm_count == 2'd2) begin
            ring_state <= RING_RELEASE;
            ring_access_done <= 1'b1;
            ring_access_status <= confirm_unmapped ? RING_UNMAPPED : RING_DONE;
          end else begin
            confirm_count <= confirm_count + 2'd1;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // Take the core's result once acknowledge is seen, and clear it for status 1
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_REQUEST && acknowledge_seen && !core_rst_seen) begin
      ring_access_rdata <= result_rdata;
      confirm_unmapped <= result_unmapped;
    end else if (ring_state == RING_IDLE && ring_access_start) begin
      ring_access_rdata <= 32'd0;
    end else if ((ring_state == RING_REQUEST || ring_state == RING_CONFIRM) && core_rst_seen) begin
      ring_access_rdata <= 32'd0;
    end
  end

  // Core side
  typedef enum logic [1:0] {
    CORE_BLOCKED,
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;

  dpd_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Take the held fields only once request is seen
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // After either reset, wait for request low so no access is repeated
  always_ff @(posedge clk) begin
    if (rst || ring_rst_seen) begin
      core_state <= CORE_BLOCKED;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_BLOCKED: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_ACCESS;
            access_valid <= 1'b1;
          end
        end
        CORE_ACCESS: begin
          if (access_done) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold the result stable while acknowledge is high
  always_ff @(posedge clk) begin
    if (core_state == CORE_ACCESS && access_done) begin
      result_rdata <= access_rdata;
      result_unmapped <= access_unmapped;
    end
  end

endmodule
