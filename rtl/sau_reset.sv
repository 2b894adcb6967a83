module sau_reset import birch_sau_pkg::*; (
  input  logic             clk,
  input  logic             axi_clk,
  input  logic             rst_n,
  input  logic             axi_rst_n,
  input  logic             test_mode,
  output logic             core_rst_n,
  output logic             axi_srst_n,
  output logic [PARTS-1:0] part_rst_n,
  output logic             parts_running
);

  // core domain
  reset_sync u_core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  // distribution along the spine
  logic             spine_stage;
  logic [PARTS-1:0] part_stage;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spine_stage <= 1'b0;
      part_stage <= '0;
      parts_running <= 1'b0;
    end else begin
      spine_stage <= 1'b1;
      part_stage <= {PARTS{spine_stage}};
      parts_running <= &part_stage;
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    reset_test_mux u_test_mux (
      .test_mode(test_mode),
      .rst_n_port(rst_n),
      .rst_n_func(part_stage[p]),
      .rst_n_out(part_rst_n[p])
    );
  end

  // The AXI domain's reset is synchronised at both edges and used
  // synchronously, so an asynchronous assertion never changes a register
  // that the clk domain samples between edges.
  logic axi_request_n;
  logic axi_synced_n;

  assign axi_request_n = axi_rst_n & rst_n;

  sync_2ff u_axi_sync (
    .clk(axi_clk),
    .rst_n(1'b1),
    .d(axi_request_n),
    .q(axi_synced_n)
  );

  reset_test_mux u_axi_test_mux (
    .test_mode(test_mode),
    .rst_n_port(axi_rst_n),
    .rst_n_func(axi_synced_n),
    .rst_n_out(axi_srst_n)
  );

endmodule
