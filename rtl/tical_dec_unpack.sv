module tical_dec_unpack
  import tical_pkg::*;
(
  input  logic                 half_clk,
  input  logic                 half_rst_n,
  input  logic [6*N_SUB-1:0]   dec_data,
  input  logic                 clk,
  input  logic                 rst_n,
  output logic [3*N_SUB-1:0]   decisions
);

  // rx_hclk side
  logic [6*N_SUB-1:0] captured;
  logic               half_toggle;

  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      captured <= '0;
    end else begin
      captured <= dec_data;
    end
  end

  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      half_toggle <= 1'b0;
    end else begin
      half_toggle <= ~half_toggle;
    end
  end

  // rx_clk side
  // Both clocks rise together, so the toggle sampled on the shared edge is the old one. The toggle
  // therefore changes in the cycle after a capture, and the later word is taken at the end of that cycle.
  logic toggle_sample;
  logic toggle_previous;
  logic take_later;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_sample <= 1'b0;
      toggle_previous <= 1'b0;
    end else begin
      toggle_sample <= half_toggle;
      toggle_previous <= toggle_sample;
    end
  end

  assign take_later = toggle_sample ^ toggle_previous;

  always_ff @(posedge clk) begin
    decisions <= take_later ? captured[6*N_SUB-1:3*N_SUB] : captured[3*N_SUB-1:0];
  end

endmodule
