module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic held;

  // asserts at once, releases after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  reset_test_mux u_test_mux (
    .test_mode(test_mode),
    .rst_n_port(rst_n),
    .rst_n_func(held),
    .rst_n_out(rst_n_sync)
  );

endmodule
