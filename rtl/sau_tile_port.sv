module sau_tile_port (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    write,
  input  logic [63:0]             write_data,
  input  logic                    issue,
  output logic                    credit_ok,
  output logic                    tile_valid,
  input  logic                    tile_ready,
  output logic [63:0]             tile_data,
  output logic                    tile_last,
  output logic                    tile_done
);

  // Eleven credits cover the eleven edges from a sweep issue to the credit
  // returned by its beat, and the fifo and the output register hold eleven
  // beats, so an unready tile port never loses one.
  localparam int DEPTH = 10;
  localparam logic [3:0] CREDITS = 4'(DEPTH + 1);
  localparam logic [3:0] LAST_INDEX = 4'(DEPTH - 1);

  // fifo
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [3:0]  count;
  logic        load;
  logic        taken;
  logic [63:0] entry [DEPTH];

  assign taken = tile_valid && tile_ready;
  assign load = count != 4'd0 && (!tile_valid || tile_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      count <= 4'd0;
    end else begin
      if (write) begin
        write_index <= (write_index == LAST_INDEX) ? 4'd0 : write_index + 4'd1;
      end
      if (load) begin
        read_index <= (read_index == LAST_INDEX) ? 4'd0 : read_index + 4'd1;
      end
      count <= count + 4'(write) - 4'(load);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .en(write && write_index == 4'(e)),
      .test_en(test_mode),
      .gclk(entry_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  // head of the fifo, zero for the unused index codes
  logic [63:0] head;

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_index == 4'(e)) begin
        head = entry[e];
      end
    end
  end

  // output register
  logic [9:0] beat;
  logic       output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_last <= 1'b0;
      beat <= 10'd0;
    end else begin
      if (load) begin
        tile_valid <= 1'b1;
        tile_last <= beat == 10'h3ff;
        beat <= beat + 10'd1;
      end else if (taken) begin
        tile_valid <= 1'b0;
      end
    end
  end

  // STATUS and the sweep see the last beat at the edge that transfers it
  assign tile_done = taken && tile_last;

  clock_gate u_output_gate (
    .clk(clk),
    .en(load),
    .test_en(test_mode),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    tile_data <= head;
  end

  // credits
  logic [3:0] credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= CREDITS;
    end else begin
      credit <= credit - 4'(issue) + 4'(taken);
    end
  end

  assign credit_ok = credit != 4'd0;

endmodule
