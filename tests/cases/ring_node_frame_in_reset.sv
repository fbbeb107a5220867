module tical_ring_node (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [7:0] in_data,
  input  logic in_frame,
  output logic [7:0] out_data,
  output logic out_frame,
  input  logic tgt_clk,
  input  logic tgt_rst_n,
  output logic tgt_valid,
  output logic tgt_write,
  output logic [7:0] tgt_addr,
  output logic [7:0] tgt_wdata,
  input  logic [7:0] tgt_rdata,
  input  logic tgt_error
);

  localparam logic [7:0] STATUS_OK = 8'h80;
  localparam logic [7:0] STATUS_BUSY = 8'h81;
  localparam logic [7:0] STATUS_RESET = 8'h82;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'h83;
  localparam logic [7:0] STATUS_TIMEOUT = 8'h84;

  // packet position
  logic in_packet;
  logic [3:0] next_position;
  logic [3:0] position;
  logic packet_symbol;

  assign position = in_frame ? 4'd0 : next_position;
  assign packet_symbol = in_frame || in_packet;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_packet <= 1'b0;
      next_position <= 4'd0;
    end else if (in_frame) begin
      in_packet <= 1'b1;
      next_position <= 4'd1;
    end else if (in_packet) begin
      in_packet <= next_position != 4'd11;
      next_position <= next_position + 4'd1;
    end
  end

  // claim and request fields
  logic claimed;
  logic write;
  logic [7:0] address;
  logic header;
  logic address_byte;
  logic data_byte;
  logic rdata_byte;
  logic status_byte;

  assign header = in_frame;
  assign address_byte = packet_symbol && position == 4'd1;
  assign data_byte = packet_symbol && position == 4'd2;
  assign rdata_byte = packet_symbol && position == 4'd10;
  assign status_byte = packet_symbol && position == 4'd11;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      claimed <= 1'b0;
      write <= 1'b0;
      address <= 8'd0;
    end else begin
      if (header) begin
        claimed <= in_data[6:3] == 4'd0;
        write <= in_data[7];
      end else if (status_byte) begin
        claimed <= 1'b0;
      end
      if (address_byte && claimed) begin
        address <= in_data;
      end
    end
  end

  // handshake into the target domain
  logic start;
  logic busy;
  logic done;
  logic target_in_reset;
  logic [8:0] response;

  tical_cfg_handshake #(
    .REQUEST_W(17),
    .RESPONSE_W(9)
  ) u_handshake (
    .src_clk(ring_clk),
    .src_rst_n(ring_rst_n),
    .start(start),
    .request({write, address, in_data}),
    .busy(busy),
    .done(done),
    .response(response),
    .dst_in_reset(target_in_reset),
    .dst_clk(tgt_clk),
    .dst_rst_n(tgt_rst_n),
    .dst_valid(tgt_valid),
    .dst_request({tgt_write, tgt_addr, tgt_wdata}),
    .dst_response({tgt_error, tgt_rdata})
  );

  assign start = data_byte && claimed && !target_in_reset && !busy;

  // outcome of the claimed packet
  typedef enum logic [2:0] {
    OUTCOME_NONE,
    OUTCOME_PENDING,
    OUTCOME_DONE,
    OUTCOME_BUSY,
    OUTCOME_RESET
  } outcome_t;

  outcome_t outcome;
  logic [7:0] read_data;
  logic target_error;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      outcome <= OUTCOME_NONE;
      read_data <= 8'd0;
      target_error <= 1'b0;
    end else if (header) begin
      outcome <= OUTCOME_NONE;
    end else if (data_byte && claimed) begin
      if (target_in_reset) begin
        outcome <= OUTCOME_RESET;
      end else if (busy) begin
        outcome <= OUTCOME_BUSY;
      end else begin
        outcome <= OUTCOME_PENDING;
      end
    end else if (outcome == OUTCOME_PENDING && !rdata_byte) begin
      // The outcome is fixed at the edge that forwards byte 10, which is built from the outcome as it
      // stands, and byte 11 reports that same outcome.
      if (done) begin
        outcome <= OUTCOME_DONE;
        read_data <= response[7:0];
        target_error <= response[8];
      end else if (target_in_reset) begin
        outcome <= OUTCOME_RESET;
      end
    end
  end

  // returned bytes
  logic [7:0] status;
  logic read_ok;

  assign read_ok = outcome == OUTCOME_DONE && !write && !target_error;

  always_comb begin
    case (outcome)
      OUTCOME_DONE: status = target_error ? STATUS_NO_REGISTER : STATUS_OK;
      OUTCOME_BUSY: status = STATUS_BUSY;
      OUTCOME_RESET: status = STATUS_RESET;
      default: status = STATUS_TIMEOUT;
    endcase
  end

  // forward with one cycle of delay; the frame bit resets to 1
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_data <= 8'd0;
      out_frame <= 1'b1;
    end else begin
      out_frame <= in_frame;
      if (header) begin
        out_data <= {in_data[7], in_data[6:3] - 4'd1, in_data[2:0]};
      end else if (rdata_byte && claimed) begin
        out_data <= read_ok ? read_data : 8'd0;
      end else if (status_byte && claimed) begin
        out_data <= status;
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
