module sau_transport #(
  parameter int GROUPS = 1,
  parameter int VALIDS = 1,
  parameter int WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [GROUPS*VALIDS-1:0] in_valid,
  input  logic [GROUPS*WIDTH-1:0]  in_data,
  output logic [GROUPS*VALIDS-1:0] out_valid,
  output logic [GROUPS*WIDTH-1:0]  out_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // data of a group moves only with one of its valids
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;

    clock_gate u_gate (
      .clk(clk),
      .en(in_valid[g*VALIDS +: VALIDS] != '0),
      .test_en(test_mode),
      .gclk(group_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge group_clk) begin
      stored <= in_data[g*WIDTH +: WIDTH];
    end

    assign out_data[g*WIDTH +: WIDTH] = stored;
  end

endmodule
