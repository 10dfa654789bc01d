// Register ring node

module sched_ring #(
  parameter NODE_ADDRESS = 8'h01
) (
  input  wire        ring_clk,
  input  wire        reset,
  input  wire        port_reset,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  input  wire        core_ack,
  input  wire [31:0] core_read_data,
  input  wire        core_error,
  output wire        ring_out_valid,
  output reg  [7:0]  ring_out_data,
  output reg         ring_request,
  output reg         ring_write,
  output reg  [7:0]  ring_address,
  output reg  [31:0] ring_write_data
);

  localparam [7:0] NODE = NODE_ADDRESS;

  // Synchronize the acknowledge
  wire ack_seen;

  sched_sync u_ack_sync (
    .clk(ring_clk),
    .d(core_ack),
    .q(ack_seen)
  );

  // Count the bytes of each frame
  reg [2:0] byte_count;
  reg frame_local;

  wire first_byte = byte_count == 3'd0;
  wire last_byte = byte_count == 3'd6;
  wire local_byte = ring_in_valid & (first_byte ? ring_in_data == NODE : frame_local);
  wire forward_byte = ring_in_valid & ~local_byte;

  always @(posedge ring_clk) begin
    if (reset | ~ring_in_valid | last_byte)
      byte_count <= 3'd0;
    else
      byte_count <= byte_count + 3'd1;
  end

  always @(posedge ring_clk) begin
    if (reset)
      frame_local <= 1'b0;
    else if (ring_in_valid & first_byte)
      frame_local <= ring_in_data == NODE;
  end

  // Collect the fields of a frame
  // The fields are staged apart from the request registers, which must hold
  // still while an earlier access is in flight.
  reg frame_write;
  reg frame_response;
  reg [7:0] frame_address;
  reg [23:0] frame_data;

  always @(posedge ring_clk) begin
    if (reset) begin
      frame_write <= 1'b0;
      frame_response <= 1'b0;
      frame_address <= 8'd0;
      frame_data <= 24'd0;
    end
    else if (ring_in_valid) begin
      if (byte_count == 3'd1) begin
        frame_write <= ring_in_data[0];
        frame_response <= ring_in_data[1];
      end
      if (byte_count == 3'd2)
        frame_address <= ring_in_data;
      if (byte_count == 3'd3)
        frame_data[7:0] <= ring_in_data;
      if (byte_count == 3'd4)
        frame_data[15:8] <= ring_in_data;
      if (byte_count == 3'd5)
        frame_data[23:16] <= ring_in_data;
    end
  end

  // Track the access in flight
  // An access is in flight from its request until its response is out and
  // the acknowledge is seen low again.
  reg response_error;
  reg response_waiting;
  reg [2:0] response_index;

  wire response_sending = response_index != 3'd0;
  wire access_done = ring_request & ack_seen;
  wire busy = ring_request | ack_seen | response_waiting | response_sending;
  wire request_done = local_byte & last_byte & ~frame_response;
  wire response_due = response_waiting | access_done;
  wire response_start = response_due & ~response_sending & ~forward_byte;

  always @(posedge ring_clk) begin
    if (reset) begin
      ring_request <= 1'b0;
      ring_write <= 1'b0;
      ring_address <= 8'd0;
      ring_write_data <= 32'd0;
      response_error <= 1'b0;
    end
    else if (request_done & ~busy) begin
      ring_request <= 1'b1;
      ring_write <= frame_write;
      ring_address <= frame_address;
      ring_write_data <= {ring_in_data, frame_data};
    end
    else if (access_done) begin
      ring_request <= 1'b0;
      response_error <= core_error;
      if (~ring_write)
        ring_write_data <= core_read_data;
    end
  end

  // Send the response
  // The write data register carries the response data once the request is
  // low, because the core reads it only while its acknowledge is low.
  reg [7:0] response_byte;

  always @(*) begin
    case (response_index)
      3'd1: response_byte = {5'd0, response_error, 1'b1, ring_write};
      3'd2: response_byte = ring_address;
      3'd3: response_byte = ring_write_data[7:0];
      3'd4: response_byte = ring_write_data[15:8];
      3'd5: response_byte = ring_write_data[23:16];
      3'd6: response_byte = ring_write_data[31:24];
      default: response_byte = NODE;
    endcase
  end

  always @(posedge ring_clk) begin
    if (reset) begin
      response_waiting <= 1'b0;
      response_index <= 3'd0;
    end
    else if (response_start) begin
      response_waiting <= 1'b0;
      response_index <= 3'd1;
    end
    else begin
      if (access_done)
        response_waiting <= 1'b1;
      if (response_sending)
        response_index <= response_index == 3'd6 ? 3'd0 : response_index + 3'd1;
    end
  end

  // Drive the ring output
  // Bytes that arrive for forwarding while the response is being sent are
  // discarded.
  reg out_valid;

  always @(posedge ring_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end
    else if (response_sending) begin
      out_valid <= 1'b1;
      ring_out_data <= response_byte;
    end
    else if (forward_byte) begin
      out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end
    else if (response_start) begin
      out_valid <= 1'b1;
      ring_out_data <= NODE;
    end
    else begin
      out_valid <= 1'b0;
    end
  end

  // Gate by a copy of the reset that falls at once, beside the ring pins
  assign ring_out_valid = out_valid & ~port_reset;

endmodule
