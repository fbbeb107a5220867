module tical_async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic rd_clk,
  input  logic rd_rst_n,
  output logic rd_valid,
  input  logic rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic wr_full
);

  // reset exchange between the sides
  // These synchronizers carry resets and have none of their own. Resetting them from the local reset
  // would fake or hide the other side's state while the local side is held, and pointers could then
  // clear while the other side still reads them.
  logic rd_reset_n_at_wr;
  logic wr_reset_n_at_rd;
  logic echo_n_at_wr;
  logic echo_n_at_rd;

  tical_sync u_rd_reset_at_wr (
    .clk(wr_clk),
    .rst_n(1'b1),
    .d(rd_rst_n),
    .q(rd_reset_n_at_wr)
  );

  tical_sync u_echo_at_rd (
    .clk(rd_clk),
    .rst_n(1'b1),
    .d(rd_reset_n_at_wr),
    .q(echo_n_at_rd)
  );

  tical_sync u_wr_reset_at_rd (
    .clk(rd_clk),
    .rst_n(1'b1),
    .d(wr_rst_n),
    .q(wr_reset_n_at_rd)
  );

  tical_sync u_echo_at_wr (
    .clk(wr_clk),
    .rst_n(1'b1),
    .d(wr_reset_n_at_rd),
    .q(echo_n_at_wr)
  );

  // a side clears only once it has seen that the other side is held
  logic wr_hold;
  logic wr_clear;
  logic rd_hold;
  logic rd_clear;

  assign wr_clear = !rd_reset_n_at_wr || !echo_n_at_wr;
  assign wr_hold = !wr_rst_n || wr_clear;
  assign rd_clear = !wr_reset_n_at_rd || !echo_n_at_rd;
  assign rd_hold = !rd_rst_n || rd_clear;

  // pointer exchange
  logic [2:0] wr_binary;
  logic [2:0] wr_gray;
  logic [2:0] rd_binary;
  logic [2:0] rd_gray;
  logic [2:0] wr_gray_at_rd;
  logic [2:0] rd_gray_at_wr;

  tical_sync #(
    .WIDTH(3)
  ) u_rd_gray_at_wr (
    .clk(wr_clk),
    .rst_n(!wr_clear),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  tical_sync #(
    .WIDTH(3)
  ) u_wr_gray_at_rd (
    .clk(rd_clk),
    .rst_n(!rd_clear),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  // write side
  logic full;
  logic push;
  logic [2:0] wr_binary_next;
  logic [WIDTH-1:0] storage [4];

  assign full = wr_gray == {~rd_gray_at_wr[2:1], rd_gray_at_wr[0]};
  assign wr_full = !wr_hold && full;
  assign wr_ready = !wr_hold && !full;
  assign push = wr_valid && wr_ready;
  assign wr_binary_next = wr_binary + 3'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      for (int slot = 0; slot < 4; slot++) begin
        storage[slot] <= '0;
      end
    end else if (push) begin
      storage[wr_binary[1:0]] <= wr_data;
    end
  end

  // read side, first word falls through
  logic empty;
  logic pop;
  logic [2:0] rd_binary_next;

  assign empty = rd_gray == wr_gray_at_rd;
  assign rd_valid = !rd_hold && !empty;
  assign pop = rd_valid && rd_ready;
  assign rd_binary_next = rd_binary + 3'd1;
  assign rd_data = storage[rd_binary[1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
