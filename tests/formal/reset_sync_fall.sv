// Property behind the functional SDC's false path through the falling edge of each reset
// synchronizer's second flop (held): while rst_n stays high, held never falls at a clock edge,
// so it falls only through its clear. The first flop (meta) takes 1 and is cleared with it.
// In functional mode (test_mode 0) the synchronizer's output is held itself, which is observed.
module reset_sync_fall (
  input logic clk,
  input logic rst_n,
  input logic test_mode
);

  logic rst_n_out;

  colesberg_reset_sync dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  logic past_valid = 1'b0;
  logic held_before = 1'b0;
  logic rst_n_before = 1'b0;

  always_ff @(posedge clk) begin
    past_valid   <= 1'b1;
    held_before  <= rst_n_out;
    rst_n_before <= rst_n;
  end

  // The chip starts in reset: rst_n is low at power-up. Functional mode throughout.
  always_comb begin
    assume (!test_mode);
    if (!past_valid) begin
      assume (!rst_n);
    end
  end

  // rst_n high at this edge and the one before, held high after the one before: held is still high.
  always_ff @(posedge clk) begin
    if (past_valid && rst_n_before && rst_n && held_before) begin
      assert (rst_n_out);
    end
  end

endmodule
