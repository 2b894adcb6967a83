module control_x_monitor #(
  parameter int N = 1
) (
  input logic         clk,
  input logic         armed,
  input logic [N-1:0] control
);

  int edges = 0;
  int unknown [N] = '{default: 0};
  int first [N] = '{default: -1};

  always @(negedge clk) begin
    if (armed) begin
      for (int i = 0; i < N; i++) begin
        if ($isunknown(control[i])) begin
          unknown[i]++;
          if (first[i] < 0) begin
            first[i] = edges;
          end
        end
      end
      edges++;
    end
  end

  function automatic int report(string names [N]);
    int misses;
    misses = 0;
    for (int i = 0; i < N; i++) begin
      if (unknown[i] != 0) begin
        misses++;
        $display("MISS  %s: unknown on %0d of %0d edges after reset, first at edge %0d", names[i], unknown[i], edges,
                 first[i]);
      end else begin
        $display("ok    %s: known on all %0d edges after reset, now %b", names[i], edges, control[i]);
      end
    end
    return misses;
  endfunction

endmodule
