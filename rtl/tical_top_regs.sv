module tical_top_regs
  import tical_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic tgt_valid,
  input  logic tgt_write,
  input  logic [7:0] tgt_addr,
  input  logic [7:0] tgt_wdata,
  output logic [7:0] tgt_rdata,
  output logic tgt_error,
  output logic update_enable,
  output logic [7:0] update_frames,
  output logic [4:0] deadband_offset,
  output logic [4:0] deadband_gain,
  output logic [4:0] deadband_skew,
  output logic [N_LANE-1:0] debug_start,
  output logic [6:0] debug_row,
  input  logic [N_LANE-1:0] debug_done,
  input  logic [N_LANE*64-1:0] debug_data,
  input  logic [N_LANE-1:0] lock_cal,
  input  logic [N_LANE*8-1:0] passes
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_UPDATE_FRAMES = 8'h01;
  localparam logic [7:0] ADDR_DB_OFFSET = 8'h02;
  localparam logic [7:0] ADDR_DB_GAIN = 8'h03;
  localparam logic [7:0] ADDR_DB_SKEW = 8'h04;
  localparam logic [7:0] ADDR_DBG_LANE = 8'h05;
  localparam logic [7:0] ADDR_DBG_ROW = 8'h06;
  localparam logic [7:0] ADDR_DBG_STATUS = 8'h07;
  localparam logic [7:0] ADDR_DBG_DATA = 8'h08;
  localparam logic [7:0] ADDR_LOCK = 8'h10;
  localparam logic [7:0] ADDR_PASSES = 8'h11;

  logic [2:0] debug_lane;
  logic [2:0] debug_lane_taken;
  logic debug_valid;
  logic row_write;

  assign row_write = tgt_valid && tgt_write && tgt_addr == ADDR_DBG_ROW;

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_enable <= 1'b0;
      update_frames <= 8'd1;
      deadband_offset <= 5'd8;
      deadband_gain <= 5'd4;
      deadband_skew <= 5'd3;
      debug_lane <= 3'd0;
      debug_row <= 7'd0;
    end else if (tgt_valid && tgt_write) begin
      case (tgt_addr)
        ADDR_CTRL: update_enable <= tgt_wdata[0];
        ADDR_UPDATE_FRAMES: update_frames <= tgt_wdata;
        ADDR_DB_OFFSET: deadband_offset <= tgt_wdata[4:0];
        ADDR_DB_GAIN: deadband_gain <= tgt_wdata[4:0];
        ADDR_DB_SKEW: deadband_skew <= tgt_wdata[4:0];
        ADDR_DBG_LANE: debug_lane <= tgt_wdata[2:0];
        ADDR_DBG_ROW: debug_row <= tgt_wdata[6:0];
        default: begin
        end
      endcase
    end
  end

  // debug read, answered by the lane that was selected when the row was written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_start <= '0;
      debug_lane_taken <= 3'd0;
      debug_valid <= 1'b0;
    end else begin
      debug_start <= '0;
      if (row_write) begin
        debug_start[debug_lane] <= 1'b1;
        debug_lane_taken <= debug_lane;
        debug_valid <= 1'b0;
      end else if (debug_done[debug_lane_taken]) begin
        debug_valid <= 1'b1;
      end
    end
  end

  // read back
  logic [63:0] debug_row_data;
  logic [7:0] debug_byte;

  assign debug_row_data = debug_data[debug_lane_taken*64 +: 64];
  assign debug_byte = debug_valid ? debug_row_data[tgt_addr[2:0]*8 +: 8] : 8'd0;

  always_comb begin
    tgt_rdata = 8'd0;
    tgt_error = 1'b0;
    case (tgt_addr)
      ADDR_CTRL: tgt_rdata = {7'd0, update_enable};
      ADDR_UPDATE_FRAMES: tgt_rdata = update_frames;
      ADDR_DB_OFFSET: tgt_rdata = {3'd0, deadband_offset};
      ADDR_DB_GAIN: tgt_rdata = {3'd0, deadband_gain};
      ADDR_DB_SKEW: tgt_rdata = {3'd0, deadband_skew};
      ADDR_DBG_LANE: tgt_rdata = {5'd0, debug_lane};
      ADDR_DBG_ROW: tgt_rdata = {1'b0, debug_row};
      ADDR_DBG_STATUS: begin
        tgt_rdata = {7'd0, debug_valid};
        tgt_error = tgt_write;
      end
      ADDR_LOCK: begin
        tgt_rdata = lock_cal;
        tgt_error = tgt_write;
      end
      ADDR_PASSES: begin
        tgt_rdata = passes[debug_lane*8 +: 8];
        tgt_error = tgt_write;
      end
      default: begin
        if (tgt_addr[7:3] == ADDR_DBG_DATA[7:3]) begin
          tgt_rdata = debug_byte;
          tgt_error = tgt_write;
        end else begin
          tgt_error = 1'b1;
        end
      end
    endcase
  end

endmodule
