module tical_lane_regs
  import tical_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     tgt_valid,
  input  logic                     tgt_write,
  input  logic [7:0]               tgt_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               tgt_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]               tgt_rdata,
  output logic                     tgt_error,
  output logic                     enable,
  output logic                     dec_lag_write,
  output logic [4:0]               dec_lag_next,
  output logic                     view_shadow,
  output logic [4:0]               view_index,
  input  logic                     locked,
  input  logic                     skew_saturated,
  input  logic                     commit_rejected,
  input  logic [7:0]               commit_count,
  input  logic signed [COEF_W-1:0] view_offset,
  input  logic signed [COEF_W-1:0] view_gain,
  input  logic signed [COEF_W-1:0] view_skew,
  input  logic [7:0]               frame_position
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_DEC_LAG = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_COMMITS = 8'h03;
  localparam logic [7:0] ADDR_COEF_SEL = 8'h04;
  localparam logic [7:0] ADDR_COEF_O = 8'h05;
  localparam logic [7:0] ADDR_COEF_G = 8'h06;
  localparam logic [7:0] ADDR_COEF_S = 8'h07;
  localparam logic [7:0] ADDR_WORD_CNT = 8'h08;

  logic [4:0] dec_lag;
  logic rejected_sticky;
  logic writable;
  logic known;
  logic write_strobe;
  logic status_read;

  // decode
  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    tgt_rdata = 8'h00;
    case (tgt_addr)
      ADDR_CTRL: begin
        writable = 1'b1;
        tgt_rdata = {7'd0, enable};
      end
      ADDR_DEC_LAG: begin
        writable = 1'b1;
        tgt_rdata = {3'd0, dec_lag};
      end
      ADDR_STATUS: tgt_rdata = {5'd0, rejected_sticky, skew_saturated, locked};
      ADDR_COMMITS: tgt_rdata = commit_count;
      ADDR_COEF_SEL: begin
        writable = 1'b1;
        tgt_rdata = {view_shadow, 2'd0, view_index};
      end
      ADDR_COEF_O: tgt_rdata = 8'(view_offset);
      ADDR_COEF_G: tgt_rdata = 8'(view_gain);
      ADDR_COEF_S: tgt_rdata = 8'(view_skew);
      ADDR_WORD_CNT: tgt_rdata = frame_position;
      default: known = 1'b0;
    endcase
  end

  // Writes to read-only or unknown addresses are refused.
  assign tgt_error = !known || (tgt_write && !writable);
  assign write_strobe = tgt_valid && tgt_write && writable;
  assign status_read = tgt_valid && !tgt_write && tgt_addr == ADDR_STATUS;
  assign dec_lag_write = write_strobe && tgt_addr == ADDR_DEC_LAG;

  // The slope tap is registered, so it is fed the value that DEC_LAG takes at the end of the cycle.
  assign dec_lag_next = dec_lag_write ? tgt_wdata[4:0] : dec_lag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      dec_lag <= '0;
      view_shadow <= 1'b0;
      view_index <= '0;
    end else if (write_strobe) begin
      case (tgt_addr)
        ADDR_CTRL: enable <= tgt_wdata[0];
        ADDR_DEC_LAG: dec_lag <= tgt_wdata[4:0];
        ADDR_COEF_SEL: begin
          view_shadow <= tgt_wdata[7];
          view_index <= tgt_wdata[4:0];
        end
        default: ;
      endcase
    end
  end

  // the sticky flag has lost its reset
  always_ff @(posedge clk) begin
    if (commit_rejected) begin
      rejected_sticky <= 1'b1;
    end else if (status_read) begin
      rejected_sticky <= 1'b0;
    end
  end

endmodule
