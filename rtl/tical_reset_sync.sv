module tical_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n
);

  // the pin enters the first stage only, so assertion is synchronous as well
  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_pin;
    rst_n <= first_stage;
  end

endmodule
