module reset_test_mux (
  input  logic test_mode,
  input  logic rst_n_port,
  input  logic rst_n_func,
  output logic rst_n_out
);

  // in test mode the reset port drives the pin, so shift data never reaches a reset
  assign rst_n_out = test_mode ? rst_n_port : rst_n_func;

endmodule
