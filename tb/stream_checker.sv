module stream_checker #(
  parameter string NAME = "stream",
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             quiet,
  input  logic             exempt,
  input  logic             freeze,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data,
  output int               transfers,
  output int               errors
);

  logic held;
  logic [WIDTH-1:0] held_data;

  initial begin
    transfers = 0;
    errors = 0;
  end

  task automatic report(input string message);
    errors++;
    $display("[%0.3f ns] ERROR %s port: %s", $realtime, NAME, message);
  endtask

  always @(posedge clk) begin
    if (enable) begin
      // the logic behind the port is in reset
      if (quiet && ready !== 1'b0)
        report($sformatf("ready is %b while the port must take no transfer", ready));

      // bundle port during an unload
      if (freeze && valid && ready)
        report("a transfer after the unload command and before the sweep");

      // master side must hold its beat
      if (held && !exempt && !quiet && (valid !== 1'b1 || data !== held_data))
        report("valid or data changed before the transfer");

      if (valid && ready === 1'b1)
        transfers++;
    end

    held = valid && ready !== 1'b1;
    held_data = data;
  end

endmodule
