module tile_checker (
  input  logic        clk,
  input  logic        enable,
  input  logic        quiet,
  input  logic        armed,
  input  logic [31:0] stamp,
  input  logic        tile_valid,
  input  logic        tile_ready,
  input  logic [63:0] tile_data,
  input  logic        tile_last,
  output int          pixel,
  output int          tiles,
  output int          errors,
  output logic [31:0] first_stamp,
  output logic [31:0] last_stamp
);

  typedef enum logic [1:0] {
    IDLE,
    SWEEP,
    DONE
  } state_t;

  state_t state;
  logic compare_values;
  logic [63:0] expected [1024];
  int mismatches;
  logic held;
  logic [64:0] held_beat;

  initial begin
    pixel = 0;
    tiles = 0;
    errors = 0;
    mismatches = 0;
    compare_values = 1'b1;
    state = IDLE;
  end

  task automatic report(input string message);
    errors++;
    $display("[%0.3f ns] ERROR tile port: %s", $realtime, message);
  endtask

  // expected image
  task automatic expect_file(input string file);
    $readmemh(file, expected);
    compare_values = 1'b1;
  endtask

  task automatic expect_zero();
    for (int p = 0; p < 1024; p++)
      expected[p] = '0;
    compare_values = 1'b1;
  endtask

  task automatic expect_add(input int target, input logic [31:0] add_i, input logic [31:0] add_q);
    expected[target][31:0] = expected[target][31:0] + add_i;
    expected[target][63:32] = expected[target][63:32] + add_q;
  endtask

  task automatic expect_unknown();
    compare_values = 1'b0;
  endtask

  always @(posedge clk) begin
    if (!enable) begin
      state = IDLE;
      pixel = 0;
    end else if (quiet) begin
      if (tile_valid !== 1'b0)
        report("tile_valid is high while the core is in reset");
      if (state == SWEEP)
        state = DONE;
      pixel = 0;
    end else begin
      if (held && (tile_valid !== 1'b1 || {tile_last, tile_data} !== held_beat))
        report($sformatf("beat of pixel %0d changed before its transfer", pixel));

      case (state)
        IDLE: begin
          if (tile_valid !== 1'b0)
            report("tile_valid is high with no unload command");
          if (armed)
            state = SWEEP;
        end
        SWEEP: begin
          if (tile_valid && tile_ready) begin
            if (pixel == 0)
              first_stamp = stamp;
            if (tile_last !== (pixel == 1023))
              report($sformatf("tile_last is %b on pixel %0d", tile_last, pixel));
            if (compare_values && tile_data !== expected[pixel]) begin
              mismatches++;
              if (mismatches <= 16)
                report($sformatf("pixel %0d is Q %0d I %0d, expected Q %0d I %0d", pixel,
                                 $signed(tile_data[63:32]), $signed(tile_data[31:0]),
                                 $signed(expected[pixel][63:32]), $signed(expected[pixel][31:0])));
            end
            if (pixel == 1023) begin
              last_stamp = stamp;
              tiles++;
              state = DONE;
              pixel = 0;
            end else begin
              pixel++;
            end
          end
        end
        default: begin
          if (tile_valid !== 1'b0)
            report("a beat after the tile ended");
          if (!armed)
            state = IDLE;
        end
      endcase
    end

    held = enable && !quiet && tile_valid === 1'b1 && tile_ready !== 1'b1;
    held_beat = {tile_last, tile_data};
  end

endmodule
