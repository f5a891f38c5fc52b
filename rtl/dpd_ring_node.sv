// Register ring node
module dpd_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst_seen,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_access_start,
  output logic        ring_access_write,
  output logic [7:0]  ring_access_addr,
  output logic [31:0] ring_access_wdata,
  input  logic        ring_access_done,
  input  logic [1:0]  ring_access_status,
  input  logic [31:0] ring_access_rdata,
  input  logic        ring_access_ready
);

  import dpd_pkg::*;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_PENDING,
    NODE_ACCESS,
    NODE_RESPOND
  } node_state_t;

  node_state_t state;

  // Track frames: a header follows an idle cycle, and an idle cycle ends a frame
  logic       previous_valid;
  logic       in_frame;
  logic [2:0] byte_index;
  logic       header;
  logic       frame_byte;
  logic [2:0] position;
  logic       frame_forward;
  logic       frame_take;
  logic       header_forward;
  logic       header_take;
  logic       header_request;

  assign header = ring_in_valid && !previous_valid;
  assign frame_byte = header || (ring_in_valid && in_frame);
  assign position = header ? 3'd0 : byte_index;
  assign header_request = !ring_in_data[7];
  assign header_take = header_request && ring_in_data[5:0] == 6'd0;
  assign header_forward = !header_take && state != NODE_RESPOND;

  // Reset as if a byte had just arrived, so the node waits for an idle cycle
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      previous_valid <= 1'b1;
      in_frame <= 1'b0;
      byte_index <= 3'd0;
    end else begin
      previous_valid <= ring_in_valid;
      in_frame <= frame_byte && position != 3'd5;
      byte_index <= position + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      frame_forward <= 1'b0;
      frame_take <= 1'b0;
    end else if (header) begin
      frame_forward <= header_forward;
      frame_take <= header_take && state == NODE_IDLE;
    end
  end

  // Collect a request addressed to this node
  logic request_complete;
  logic collect;

  assign request_complete = frame_byte && position == 3'd5 && frame_take;
  assign collect = frame_byte && state == NODE_IDLE && (header ? header_take : frame_take);

  always_ff @(posedge ring_clk) begin
    if (collect) begin
      case (position)
        3'd0: ring_access_write <= ring_in_data[6];
        3'd1: ring_access_addr <= ring_in_data;
        3'd2: ring_access_wdata[7:0] <= ring_in_data;
        3'd3: ring_access_wdata[15:8] <= ring_in_data;
        3'd4: ring_access_wdata[23:16] <= ring_in_data;
        3'd5: ring_access_wdata[31:24] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Run one access, then send the response
  logic        sending;
  logic [2:0]  response_index;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= NODE_IDLE;
      ring_access_start <= 1'b0;
      response_index <= 3'd0;
    end else begin
      ring_access_start <= 1'b0;
      case (state)
        NODE_IDLE: begin
          if (request_complete) begin
            state <= NODE_PENDING;
          end
        end
        NODE_PENDING: begin
          if (core_rst_seen) begin
            state <= NODE_RESPOND;
            response_index <= 3'd0;
          end else if (ring_access_ready) begin
            state <= NODE_ACCESS;
            ring_access_start <= 1'b1;
          end
        end
        NODE_ACCESS: begin
          if (ring_access_done) begin
            state <= NODE_RESPOND;
            response_index <= 3'd0;
          end
        end
        default: begin
          if (response_index == 3'd6) begin
            state <= NODE_IDLE;
          end else if (sending) begin
            response_index <= response_index + 3'd1;
          end
        end
      endcase
    end
  end

  // A core in reset is answered without an access
  always_ff @(posedge ring_clk) begin
    if (state == NODE_PENDING && core_rst_seen) begin
      response_status <= RING_IN_RESET;
      response_data <= ring_access_write ? ring_access_wdata : 32'd0;
    end else if (state == NODE_ACCESS && ring_access_done) begin
      response_status <= ring_access_status;
      if (ring_access_write) begin
        response_data <= ring_access_wdata;
      end else if (ring_access_status == RING_DONE) begin
        response_data <= ring_access_rdata;
      end else begin
        response_data <= 32'd0;
      end
    end
  end

  // Send response bytes, else forward with one cycle of delay
  logic [7:0] response_byte;
  logic       forwarding;

  always_comb begin
    case (response_index)
      3'd0: response_byte = {1'b1, ring_access_write, 4'd0, response_status};
      3'd1: response_byte = ring_access_addr;
      3'd2: response_byte = response_data[7:0];
      3'd3: response_byte = response_data[15:8];
      3'd4: response_byte = response_data[23:16];
      default: response_byte = response_data[31:24];
    endcase
  end

  // Start a response only after an idle output cycle, and leave one idle
  // cycle after it (index 6), so it never runs into a forwarded frame.
  assign sending = state == NODE_RESPOND && response_index != 3'd6 && (response_index != 3'd0 || !ring_out_valid);
  assign forwarding = frame_byte && (header ? header_forward : frame_forward);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= sending || forwarding;
    end
  end

  // Count the hop down in a forwarded request's header
  always_ff @(posedge ring_clk) begin
    if (sending) begin
      ring_out_data <= response_byte;
    end else if (header && header_request) begin
      ring_out_data <= ring_in_data - 8'd1;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Check that a response never overlaps a forwarded frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst) begin
      assert (!(sending && forwarding)) else $error("ring response overlaps a forwarded frame");
    end
  end

endmodule
