module tical_cfg_handshake #(
  parameter int REQUEST_W = 17,
  parameter int RESPONSE_W = 9
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic start,
  input  logic [REQUEST_W-1:0] request,
  output logic busy,
  output logic done,
  output logic [RESPONSE_W-1:0] response,
  output logic dst_in_reset,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_valid,
  output logic [REQUEST_W-1:0] dst_request,
  input  logic [RESPONSE_W-1:0] dst_response
);

  logic req;
  logic ack;
  logic [REQUEST_W-1:0] request_held;
  logic [RESPONSE_W-1:0] response_held;

  // source side
  // The acknowledge copy comes out of reset high, so a handshake left open by a source reset
  // reads as busy until the real acknowledge has been sampled low.
  logic ack_at_src;
  logic dst_rst_n_at_src;

  tical_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_at_src (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .d(ack),
    .q(ack_at_src)
  );

  tical_sync u_dst_reset_at_src (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .d(dst_rst_n),
    .q(dst_rst_n_at_src)
  );

  assign dst_in_reset = !dst_rst_n_at_src;
  assign busy = req || ack_at_src;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      req <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= req && ack_at_src;
      if (start) begin
        req <= 1'b1;
      end else if (ack_at_src || dst_in_reset) begin
        req <= 1'b0;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request_held <= '0;
    end else if (start) begin
      request_held <= request;
    end
  end

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      response <= '0;
    end else if (req && ack_at_src) begin
      response <= response_held;
    end
  end

  // destination side
  // The request copy comes out of reset high, so a request that is already up when the
  // destination leaves reset is never taken for a new one.
  logic req_at_dst;
  logic req_seen;
  logic capture;

  tical_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_at_dst (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .d(req),
    .q(req_at_dst)
  );

  assign capture = req_at_dst && !req_seen;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      req_seen <= 1'b1;
      dst_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      req_seen <= req_at_dst;
      dst_valid <= capture;
      if (dst_valid) begin
        ack <= 1'b1;
      end else if (!req_at_dst) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_request <= '0;
    end else if (capture) begin
      dst_request <= request_held;
    end
  end

  // no reset, so an answer already acknowledged survives a destination reset that races it
  always_ff @(posedge dst_clk) begin
    if (dst_valid) begin
      response_held <= dst_response;
    end
  end

endmodule
